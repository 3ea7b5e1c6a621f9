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
  logic [BUFFER_ROWS-1:0] prefix;
  logic [BUFFER_ROWS-1:0] first;

  // lowest free row
  always_comb begin
    prefix = free_q;
    for (int shift = 1; shift < BUFFER_ROWS; shift = shift * 2) begin
      prefix = prefix | (prefix << shift);
    end
    first = free_q & ~(prefix << 1);
    free_row = '0;
    for (int row = 0; row < BUFFER_ROWS; row++) begin
      if (first[row]) begin
        free_row = free_row | 6'(row);
      end
    end
  end

  assign row_available = |free_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_q <= '1;
    end else begin
      free_q <= (free_q & ~({BUFFER_ROWS{take}} & first))
              | ({BUFFER_ROWS{return_valid}} & (BUFFER_ROWS'(1) << return_row));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(take && !row_available));
      assert (!(return_valid && free_q[return_row]));
    end
  end

endmodule
