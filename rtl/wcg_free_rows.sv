module wcg_free_rows import wcg_pkg::*; (
  input  logic       clk,
  input  logic       reset,

  output logic       row_available,
  output logic [5:0] free_row,
  input  logic       take,

  input  logic       return_valid,
  input  logic [5:0] return_row
);

  logic [BUFFER_ROWS-1:0] free_q;
  logic [5:0]             taken_row_q;
  logic [BUFFER_ROWS-1:0] available;
  logic [BUFFER_ROWS-1:0] prefix;
  logic [BUFFER_ROWS-1:0] first;
  logic                   take_q;

  // a taken row leaves the list one edge late, so the take stays off the
  // list's wide update, and the row is hidden from the search in between
  assign available = free_q & ~({BUFFER_ROWS{take_q}} & (BUFFER_ROWS'(1) << taken_row_q));

  // lowest free row
  always_comb begin
    prefix = available;
    for (int shift = 1; shift < BUFFER_ROWS; shift = shift * 2) begin
      prefix = prefix | (prefix << shift);
    end
    first = available & ~(prefix << 1);
    free_row = '0;
    for (int row = 0; row < BUFFER_ROWS; row++) begin
      if (first[row]) begin
        free_row = free_row | 6'(row);
      end
    end
  end

  assign row_available = |available;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_q <= '1;
      take_q <= 1'b0;
    end else begin
      free_q <= available | ({BUFFER_ROWS{return_valid}} & (BUFFER_ROWS'(1) << return_row));
      take_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    taken_row_q <= free_row;
  end

endmodule
