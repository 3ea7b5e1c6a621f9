module wcg_header_builder
  import wcg_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_local_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic                 in_head,
  input  logic                 in_tail,
  input  logic [FLIT_BITS-1:0] in_data,

  output logic                 out_valid,
  output logic                 out_head,
  output logic                 out_tail,
  output logic [FLIT_BITS-1:0] out_data
);

  logic                 read_enable;
  logic [5:0]           in_row;
  logic [63:0]          read_row;
  logic [63:0]          write_mask;

  logic                 lookup_valid;
  logic                 lookup_head;
  logic                 lookup_tail;
  logic [FLIT_BITS-1:0] lookup_data;
  logic                 lookup_clk;
  logic [7:0]           lookup_dest;
  logic [5:0]           lookup_row;
  logic [1:0]           lookup_lane;

  logic                 pending_valid;
  logic [5:0]           pending_row;
  logic [1:0]           pending_lane;
  logic [63:0]          pending_tags;
  logic                 written_valid;
  logic [5:0]           written_row;
  logic [63:0]          written_tags;

  logic [255:0]         tag_known;
  logic [63:0]          source_tags;
  logic [15:0]          tag;
  logic [15:0]          next_tag;
  logic [63:0]          updated_tags;
  logic [FLIT_BITS-1:0] stamped_data;
  logic                 stamp_clk;

  // tag read
  assign in_row = in_data[7:2];

  // a row that is written at the next edge must not be read at it, so the read is skipped and the row comes from the holding register
  assign read_enable = in_valid && in_head && !(pending_valid && pending_row == in_row);

  assign write_mask = 64'hffff << (16 * pending_lane);

  wcg_sram_64x64 u_tag_sram (
    .clk(clk),
    .read_enable(read_enable),
    .read_addr(in_row),
    .read_data(read_row),
    .write_enable(pending_valid),
    .write_addr(pending_row),
    .write_data(pending_tags),
    .write_mask(write_mask)
  );

  // lookup stage
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= in_valid;
    end
  end

  wcg_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(in_valid || !rst_local_n),
    .scan_en(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    if (!rst_local_n) begin
      lookup_head <= 1'b0;
      lookup_tail <= 1'b0;
    end else begin
      lookup_head <= in_head;
      lookup_tail <= in_tail;
    end
  end

  always_ff @(posedge lookup_clk) begin
    lookup_data <= in_data;
  end

  assign lookup_dest = lookup_data[7:0];
  assign lookup_row = lookup_dest[7:2];
  assign lookup_lane = lookup_dest[1:0];

  // newest copy of the row
  always_comb begin
    if (pending_valid && pending_row == lookup_row) begin
      source_tags = pending_tags;
    end else if (written_valid && written_row == lookup_row) begin
      source_tags = written_tags;
    end else begin
      source_tags = read_row;
    end
  end

  // stamp and increment
  assign tag = tag_known[lookup_dest] ? source_tags[16*lookup_lane +: 16] : '0;
  assign next_tag = tag + 16'd1;

  always_comb begin
    updated_tags = source_tags;
    for (int lane = 0; lane < 4; lane++) begin
      if (lookup_lane == 2'(lane)) begin
        updated_tags[16*lane +: 16] = next_tag;
      end
    end
  end

  always_comb begin
    stamped_data = lookup_data;
    if (lookup_head) begin
      stamped_data[23:8] = tag;
    end
  end

  // tag write-back holding registers
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      pending_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      pending_valid <= lookup_valid && lookup_head;
      written_valid <= pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid && lookup_head) begin
      pending_row <= lookup_row;
      pending_lane <= lookup_lane;
      pending_tags <= updated_tags;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid) begin
      written_row <= pending_row;
      written_tags <= pending_tags;
    end
  end

  // tag valid bits
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      tag_known <= '0;
    end else if (lookup_valid && lookup_head) begin
      tag_known[lookup_dest] <= 1'b1;
    end
  end

  // stamped flit register
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= lookup_valid;
    end
  end

  wcg_clock_gate u_stamp_gate (
    .clk(clk),
    .enable(lookup_valid || !rst_local_n),
    .scan_en(scan_en),
    .gated_clk(stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    if (!rst_local_n) begin
      out_head <= 1'b0;
      out_tail <= 1'b0;
    end else begin
      out_head <= lookup_head;
      out_tail <= lookup_tail;
    end
  end

  always_ff @(posedge stamp_clk) begin
    out_data <= stamped_data;
  end

endmodule
