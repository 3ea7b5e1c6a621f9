module wcg_stage_fifo
  import wcg_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_local_n,

  input  logic                 in_valid,
  input  logic                 in_head,
  input  logic                 in_tail,
  input  logic [FLIT_BITS-1:0] in_data,

  input  logic                 credit_ok,
  output logic                 take,
  output logic                 out_valid,
  output logic                 out_head,
  output logic                 out_tail,
  output logic [FLIT_BITS-1:0] out_data
);

  localparam int DEPTH = 128;

  logic [6:0]           write_row;
  logic [6:0]           read_row;
  logic [7:0]           fill;
  logic                 write;
  logic                 read;
  logic                 bypass;
  logic                 read_pending;
  logic [1:0]           flags [DEPTH];
  logic                 read_head;
  logic                 read_tail;
  logic [FLIT_BITS-1:0] read_data;

  // a read needs a credit in hand because its data is valid for one cycle only
  assign read = fill != '0 && credit_ok;
  assign bypass = in_valid && fill == '0 && !read_pending && credit_ok;
  assign write = in_valid && !bypass;
  assign take = read || bypass;

  // lane groups
  for (genvar g = 0; g < 4; g++) begin : g_lane
    wcg_sram_128x64 u_lane (
      .clk(clk),
      .read_enable(read),
      .read_addr(read_row),
      .read_data(read_data[64*g +: 64]),
      .write_enable(write),
      .write_addr(write_row),
      .write_data(in_data[64*g +: 64]),
      .write_mask('1)
    );
  end

  // head and tail flags
  always_ff @(posedge clk) begin
    if (write) begin
      flags[write_row] <= {in_head, in_tail};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      read_head <= 1'b0;
      read_tail <= 1'b0;
    end else if (read) begin
      {read_head, read_tail} <= flags[read_row];
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      write_row <= '0;
      read_row <= '0;
      fill <= '0;
      read_pending <= 1'b0;
    end else begin
      if (write) begin
        write_row <= write_row + 7'd1;
      end
      if (read) begin
        read_row <= read_row + 7'd1;
      end
      if (write && !read) begin
        fill <= fill + 8'd1;
      end else if (!write && read) begin
        fill <= fill - 8'd1;
      end
      read_pending <= read;
    end
  end

  // output select
  assign out_valid = read_pending || bypass;
  assign out_head = read_pending ? read_head : in_head;
  assign out_tail = read_pending ? read_tail : in_tail;
  assign out_data = read_pending ? read_data : in_data;

endmodule
