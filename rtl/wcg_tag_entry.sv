module wcg_tag_entry import wcg_pkg::*; (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [31:0] lookup_line,
  output logic        match,

  input  logic        hit,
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
  output logic [5:0]  age,
  output logic [31:0] line,
  output logic [7:0]  dest,
  output logic [5:0]  row,
  output logic [63:0] mask
);

  logic [6:0] count;
  logic       valid_next;
  logic       touched;
  logic [5:0] age_step;
  logic       tag_clk;
  logic       mask_clk;

  assign match = valid && !closing && line == lookup_line;

  // status
  assign valid_next = allocate || (valid && !select);
  assign touched = hit || allocate;
  assign age_step = (age_tick && age != 6'd63) ? age + 6'd1 : age;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      closing <= 1'b0;
      age <= '0;
      count <= '0;
      age_request <= 1'b0;
      fill_request <= 1'b0;
    end else begin
      valid <= valid_next;
      closing <= !allocate && !select && (closing || (flush && valid));

      if (touched) begin
        age <= '0;
        age_request <= valid_next && age_limit_zero;
      end else begin
        age <= age_step;
        age_request <= valid_next && age_step >= age_limit;
      end

      // a count still in flight for the previous line of this entry is dropped
      if (allocate) begin
        count <= '0;
        fill_request <= fill_limit_zero;
      end else if (count_write) begin
        count <= count_value;
        fill_request <= valid_next && count_full;
      end else begin
        fill_request <= valid_next && count >= fill_limit;
      end
    end
  end

  // tag and mask
  wcg_clock_gate u_tag_gate (
    .clk(clk),
    .enable(allocate || reset),
    .scan_en(scan_en),
    .gated_clk(tag_clk)
  );

  wcg_clock_gate u_mask_gate (
    .clk(clk),
    .enable(touched || reset),
    .scan_en(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge tag_clk) begin
    line <= lookup_line;
    dest <= store_dest;
    row <= store_row;
  end

  always_ff @(posedge mask_clk) begin
    if (allocate) begin
      mask <= store_bits;
    end else begin
      mask <= mask | store_bits;
    end
  end

endmodule
