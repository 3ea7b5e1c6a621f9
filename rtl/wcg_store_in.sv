module wcg_store_in
  import wcg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_port_n,
  input  logic                    rst_local_n,
  input  logic                    scan_en,

  input  logic                    st_valid,
  output logic                    st_ready,
  input  logic [ADDR_BITS-1:0]    st_addr,
  input  logic [BEAT_BYTES-1:0]   st_mask,
  input  logic [8*BEAT_BYTES-1:0] st_data,

  output logic                    config_write,
  output logic [6:0]              config_index,
  output logic [1:0]              config_mask,
  output logic [15:0]             config_data,
  input  logic                    config_flush,
  input  logic [63:0][7:0]        dest_map,
  input  logic [5:0]              map_shift,

  input  logic [3:0]              credit_ok,
  output logic [3:0]              send,
  output logic                    beat_flush,
  output logic [31:0]             beat_line,
  output logic                    beat_half,
  output logic [7:0]              beat_dest,
  output logic [BEAT_BYTES-1:0]   beat_mask,
  output logic [8*BEAT_BYTES-1:0] beat_data
);

  localparam int BEAT_BITS = ADDR_BITS - 5 + BEAT_BYTES + 8 * BEAT_BYTES;

  logic                    head_valid;
  logic                    spare_valid;
  logic [BEAT_BITS-1:0]    head_beat;
  logic [BEAT_BITS-1:0]    spare_beat;
  logic [BEAT_BITS-1:0]    port_beat;
  logic                    head_clk;
  logic                    spare_clk;

  logic [ADDR_BITS-1:5]    head_addr;
  logic [BEAT_BYTES-1:0]   head_mask;
  logic [8*BEAT_BYTES-1:0] head_data;
  logic                    head_config;
  logic [1:0]              head_slice;
  logic [ADDR_BITS-1:0]    byte_addr;
  logic [5:0]              map_index;
  logic                    store_go;
  logic                    config_go;
  logic                    drain;
  logic                    head_free;
  logic                    head_next;
  logic                    spare_next;

  assign port_beat = {st_addr[ADDR_BITS-1:5], st_mask, st_data};
  assign {head_addr, head_mask, head_data} = head_beat;

  // head decode
  assign head_config = &head_addr[ADDR_BITS-1:12];
  assign head_slice = head_addr[7:6];
  assign byte_addr = {head_addr, 5'b0};
  assign map_index = 6'(byte_addr >> map_shift);

  // a flush goes to every slice in one cycle, so it needs a credit of each
  assign store_go = !head_config && credit_ok[head_slice];
  assign config_go = head_config && (!config_flush || &credit_ok);
  assign drain = head_valid && (store_go || config_go);
  assign head_free = !head_valid || drain;

  // configuration
  assign config_index = head_addr[11:5];
  assign config_mask = head_mask[1:0];
  assign config_data = head_data[15:0];
  assign config_write = head_valid && config_go;

  // distribution beat
  for (genvar k = 0; k < 4; k++) begin : g_send
    assign send[k] = drain && (head_config ? config_flush : head_slice == 2'(k));
  end

  assign beat_flush = head_config;
  assign beat_line = head_addr[39:8];
  assign beat_half = head_addr[5];
  assign beat_dest = dest_map[map_index];
  assign beat_mask = head_mask;
  assign beat_data = head_data;

  // skid buffer
  assign head_next = head_free ? (spare_valid || (st_valid && st_ready)) : 1'b1;
  assign spare_next = spare_valid ? !head_free : (!head_free && st_valid && st_ready);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_next;
      spare_valid <= spare_next;
    end
  end

  // ready is cleared from the first reset stage so that it falls a cycle ahead of the logic behind it
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      st_ready <= 1'b0;
    end else if (!rst_local_n) begin
      st_ready <= 1'b1;
    end else begin
      st_ready <= !(head_next && spare_next);
    end
  end

  // beat registers
  wcg_clock_gate u_head_gate (
    .clk(clk),
    .enable((head_free && (spare_valid || st_ready)) || !rst_local_n),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  wcg_clock_gate u_spare_gate (
    .clk(clk),
    .enable((!head_free && st_ready) || !rst_local_n),
    .scan_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_beat <= spare_valid ? spare_beat : port_beat;
  end

  always_ff @(posedge spare_clk) begin
    spare_beat <= port_beat;
  end

endmodule
