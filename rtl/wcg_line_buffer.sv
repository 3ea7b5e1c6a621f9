module wcg_line_buffer import wcg_pkg::*; (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         store_present,
  input  logic         store_write,
  input  logic         store_allocate,
  input  logic [5:0]   store_row,
  input  logic         store_half,
  input  logic [31:0]  store_mask,
  input  logic [255:0] store_data,

  input  logic         read_enable,
  input  logic [5:0]   read_row,
  output logic [511:0] line_data
);

  logic         write_valid_q;
  logic         write_allocate_q;
  logic         write_half_q;
  logic [5:0]   write_row_q;
  logic [31:0]  write_mask_q;
  logic [255:0] write_data_q;
  logic [255:0] store_bits;
  logic         write_clk;

  for (genvar byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin : g_bits
    assign store_bits[8*byte_index+:8] = {8{store_mask[byte_index]}};
  end

  // write stage
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= store_write;
    end
  end

  wcg_clock_gate u_write_gate (
    .clk(clk),
    .enable(store_present || reset),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  // unwritten bytes are zero so that an allocating store clears them
  always_ff @(posedge write_clk) begin
    write_allocate_q <= store_allocate;
    write_half_q <= store_half;
    write_row_q <= store_row;
    write_mask_q <= store_mask;
    write_data_q <= store_data & store_bits;
  end

  // banks, bytes 8b to 8b+7 of the line in bank b
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam int LANE = bank % 4;
    localparam logic HALF = 1'(bank / 4);

    logic        addressed;
    logic        write_enable;
    logic [63:0] write_data;
    logic [63:0] write_mask;
    logic [63:0] lane_bits;

    assign addressed = write_half_q == HALF;
    assign write_enable = write_valid_q && (write_allocate_q || addressed);
    assign write_data = addressed ? write_data_q[64*LANE+:64] : '0;
    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_lane_bits
      assign lane_bits[8*byte_index+:8] = {8{write_mask_q[8*LANE+byte_index]}};
    end

    assign write_mask = write_allocate_q ? '1 : lane_bits;

    wcg_sram_64x64 u_bank (
      .clk(clk),
      .read_enable(read_enable),
      .read_addr(read_row),
      .read_data(line_data[64*bank+:64]),
      .write_enable(write_enable),
      .write_addr(write_row_q),
      .write_data(write_data),
      .write_mask(write_mask)
    );
  end

endmodule
