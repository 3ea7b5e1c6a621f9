`timescale 1ns/1ps

// The chain table (chains.svh, written by check_scan.tcl) gives the design, the
// scan port width and, for each port bit, the expected length (chain_length)
// and whether the chain inverts (chain_inverts). A length of 0 marks a bit that
// carries no chain.
module scan_shift_tb;

  `include "chains.svh"

  localparam int HEAD_BITS = 8;
  localparam logic [HEAD_BITS-1:0] HEAD = 8'b0110_1000;
  localparam int RANDOM_BITS = 56;
  localparam int PATTERN_BITS = 96;

  // the clock starts high, so that the first pattern bit is set up before edge 1
  logic             clk = 1'b1;
  logic             rst_n = 1'b1;
  logic             scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;

  int                      max_length;
  int                      edge_count = 0;
  int                      seed = SEED;
  int                      length [WIDTH];
  bit                      invert [WIDTH];
  int                      first_known [WIDTH];
  int                      compared [WIDTH];
  int                      mismatches [WIDTH];
  logic [PATTERN_BITS-1:0] pattern [WIDTH];
  int                      failures = 0;

  `SCAN_DESIGN dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clock, 100 MHz
  always #5 clk = !clk;

  // Each pattern is the head, random bits and then zeros, so only the part of a
  // chain that holds the pattern toggles. That keeps the functional logic
  // behind the flops quiet and the simulation short.
  initial begin
    max_length = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      length[chain] = chain_length(chain);
      invert[chain] = chain_inverts(chain);
      if (length[chain] > max_length) max_length = length[chain];
      pattern[chain] = '0;
      for (int bit_index = 0; bit_index < HEAD_BITS + RANDOM_BITS; bit_index++) begin
        pattern[chain][bit_index] = bit_index < HEAD_BITS ? HEAD[HEAD_BITS-1-bit_index] : $random(seed) & 1;
      end
      first_known[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
  end

  // Bit t of a pattern is applied in cycle t, before edge t + 1, and leaves a
  // chain of length L in cycle t + L, after edge t + L.
  always @(negedge clk) begin
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (length[chain] == 0) continue;
      if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = edge_count;
      if (edge_count >= length[chain] && edge_count < length[chain] + PATTERN_BITS) begin
        compared[chain]++;
        if (scan_out[chain] !== (pattern[chain][edge_count - length[chain]] ^ invert[chain])) begin
          mismatches[chain]++;
        end
      end
      scan_in[chain] <= edge_count < PATTERN_BITS ? pattern[chain][edge_count] : 1'b0;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  initial begin
    @(negedge clk);
    wait (edge_count == max_length + PATTERN_BITS + 1);
    @(negedge clk);
    for (int chain = 0; chain < WIDTH; chain++) begin
      string verdict;
      if (length[chain] == 0) continue;
      verdict = "ok";
      if (first_known[chain] != length[chain] || mismatches[chain] != 0 || compared[chain] != PATTERN_BITS) begin
        verdict = "FAIL";
        failures++;
      end
      $display("chain %0d: length %0d, %s, first known output after edge %0d, %0d of %0d bits wrong, %s",
               chain, length[chain], invert[chain] ? "inverting" : "not inverting", first_known[chain],
               mismatches[chain], compared[chain], verdict);
    end
    $display("scan shift: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
