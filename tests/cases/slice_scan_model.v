// Shift model of a slice for the top's netlist, in which the slice is a black
// box: each of its chains is one flop that does not invert.
module wcg_slice (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out,
  input  [1:0]   slice_id,
  input          dist_valid,
  input          dist_flush,
  input  [31:0]  dist_line,
  input          dist_half,
  input  [7:0]   dist_dest,
  input  [31:0]  dist_mask,
  input  [255:0] dist_data,
  output         dist_credit,
  output         ret_valid,
  output         ret_head,
  output         ret_tail,
  output [255:0] ret_data,
  input          ret_credit,
  input          cfg_age_tick,
  input  [5:0]   cfg_age_limit,
  input  [6:0]   cfg_fill_limit
);

  reg [7:0] chain_flops;

  always @(posedge clk) begin
    chain_flops <= scan_in;
  end

  assign scan_out = chain_flops;

endmodule
