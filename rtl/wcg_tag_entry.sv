module wcg_tag_entry import wcg_pkg::*; (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [31:0] lookup_line,
  output logic        hit,

  input  logic        store_present,
  input  logic        claim,
  input  logic        claim_soon,
  input  logic        allocate,
  input  logic        select,
  input  logic        flush,
  input  logic [7:0]  store_dest,
  input  logic [5:0]  store_row,
  input  logic [63:0] store_bits,

  input  logic        age_tick,
  input  logic [5:0]  age_limit,
  input  logic        age_limit_zero,
  input  logic        count_write,
  input  logic [6:0]  count_value,
  input  logic        count_full,
  input  logic [6:0]  fill_limit,
  input  logic        fill_limit_zero,

  output logic        valid,
  output logic        closing,
  output logic        age_request,
  output logic        fill_request,
  output logic        request_soon,
  output logic [5:0]  age,
  output logic [31:0] line,
  output logic [7:0]  dest,
  output logic [5:0]  row,
  output logic [63:0] mask
);

  logic [6:0] count;
  logic       written;
  logic       touched;
  logic [5:0] age_step;
  logic       tag_clk;
  logic       mask_clk;

  // the selected entry leaves at the end of its select cycle, so a store that
  // meets it there misses
  assign hit = valid && !closing && !select && line == lookup_line;

  // the entry that a miss would take (a free or the selected entry) loads every
  // store, and only valid waits for the hit result; this keeps the other state
  // out of the lookup loop, and nothing reads that entry until valid is set
  assign written = hit && store_present;
  assign touched = written || claim;
  assign age_step = (age_tick && age != 6'd63) ? age + 6'd1 : age;

  // Whether the entry requests eviction after this edge, from the state before
  // the lookup, so a store that restarts the age is not seen. It may be set
  // when the request is not, never the other way round.
  assign request_soon = !select && (closing || (flush && valid)
                     || (valid && (age_step >= age_limit || (count_write ? count_full : count >= fill_limit))));

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      closing <= 1'b0;
      age <= '0;
      count <= '0;
      age_request <= 1'b0;
      fill_request <= 1'b0;
    end else begin
      valid <= allocate || (valid && !select);
      closing <= !select && (closing || (flush && valid));

      // requests of an invalid entry are masked at the pick
      if (touched) begin
        age <= '0;
        age_request <= age_limit_zero;
      end else begin
        age <= age_step;
        age_request <= age_step >= age_limit;
      end

      // a count still in flight for the previous line of this entry is dropped
      if (claim) begin
        count <= '0;
        fill_request <= fill_limit_zero;
      end else if (count_write) begin
        count <= count_value;
        fill_request <= count_full;
      end else begin
        fill_request <= count >= fill_limit;
      end
    end
  end

  // tag and mask
  // The gates open for every entry that a store may take in this cycle, since
  // whether the victim is taken is known too late for a gate enable. The
  // registers then hold unless the entry is written.
  wcg_clock_gate u_tag_gate (
    .clk(clk),
    .enable(claim_soon || reset),
    .scan_en(scan_en),
    .gated_clk(tag_clk)
  );

  wcg_clock_gate u_mask_gate (
    .clk(clk),
    .enable(written || claim_soon || reset),
    .scan_en(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (claim) begin
      line <= lookup_line;
      dest <= store_dest;
      row <= store_row;
    end
  end

  always_ff @(posedge mask_clk) begin
    if (claim) begin
      mask <= store_bits;
    end else if (written) begin
      mask <= mask | store_bits;
    end
  end

endmodule
