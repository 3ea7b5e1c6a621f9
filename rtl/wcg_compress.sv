module wcg_compress
  import wcg_pkg::*;
#(
  localparam int LINE_BITS = LINE_BYTES * 8,
  localparam int RECORD_LANES = HEADER_LANES + BITMAP_LANES + LINE_ELEMENTS,
  localparam int RECORD_BITS = RECORD_LANES * LANE_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [LINE_BITS-1:0]   in_data,
  input  logic [LINE_BYTES-1:0]  in_mask,
  input  logic [33:0]            in_addr,
  input  logic [7:0]             in_dest,

  output logic                   next_valid,
  output logic                   record_valid,
  input  logic                   record_take,
  output logic [RECORD_BITS-1:0] record,
  output logic [5:0]             record_lanes,
  output logic [1:0]             record_last_chunk,
  output logic [4:0]             record_last_lanes
);

  localparam int ELEMENT_BITS = LANE_BITS;

  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage1_free;
  logic stage2_free;
  logic stage3_free;
  logic record_free;
  logic stage1_load;
  logic stage2_load;
  logic stage3_load;
  logic record_load;
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic record_clk;

  // stage advance
  assign record_free = !record_valid || record_take;
  assign stage3_free = !stage3_valid || record_free;
  assign stage2_free = !stage2_valid || stage3_free;
  assign stage1_free = !stage1_valid || stage2_free;
  assign in_ready = stage1_free;

  assign stage1_load = in_valid && stage1_free;
  assign stage2_load = stage1_valid && stage2_free;
  assign stage3_load = stage2_valid && stage3_free;
  assign record_load = stage3_valid && record_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (stage1_free) begin
        stage1_valid <= in_valid;
      end
      if (stage2_free) begin
        stage2_valid <= stage1_valid;
      end
      if (stage3_free) begin
        stage3_valid <= stage2_valid;
      end
      if (record_free) begin
        record_valid <= stage3_valid;
      end
    end
  end

  assign next_valid = stage3_valid;

  // nonzero bitmap
  logic [LINE_ELEMENTS-1:0] in_bitmap;

  always_comb begin
    for (int i = 0; i < LINE_ELEMENTS; i++) begin
      in_bitmap[i] = |in_data[ELEMENT_BITS*i +: ELEMENT_BITS];
    end
  end

  // Stage data is read only while its valid bit is set, so it has no reset. Stage 2 and the
  // record are stored inverted, so that a field copied from stage to stage passes from the QN
  // output of one scan flop to the next without an inverter.

  // stage 1: line and bitmap
  logic [LINE_BITS-1:0]     stage1_data;
  logic [LINE_ELEMENTS-1:0] stage1_bitmap;
  logic [LINE_BYTES-1:0]    stage1_mask;
  logic [33:0]              stage1_addr;
  logic [7:0]               stage1_dest;

  wcg_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage1_load),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
    stage1_bitmap <= in_bitmap;
    stage1_mask <= in_mask;
    stage1_addr <= in_addr;
    stage1_dest <= in_dest;
  end

  // zero prefix sums
  // Kogge-Stone tree with each level one bit wider than the last, so no adder is wider than its sum.
  logic [0:0] zero_level0 [LINE_ELEMENTS];
  logic [1:0] zero_level1 [LINE_ELEMENTS];
  logic [2:0] zero_level2 [LINE_ELEMENTS];
  logic [3:0] zero_level3 [LINE_ELEMENTS];
  logic [4:0] zero_level4 [LINE_ELEMENTS];
  logic [5:0] zero_level5 [LINE_ELEMENTS];
  logic [4:0] stage1_shift [LINE_ELEMENTS];
  logic [5:0] stage1_count;

  always_comb begin
    for (int i = 0; i < LINE_ELEMENTS; i++) begin
      zero_level0[i] = !stage1_bitmap[i];
    end
    for (int i = 0; i < LINE_ELEMENTS; i++) begin
      if (i >= 1) begin
        zero_level1[i] = 2'(zero_level0[i]) + 2'(zero_level0[i-1]);
      end else begin
        zero_level1[i] = 2'(zero_level0[i]);
      end
    end
    for (int i = 0; i < LINE_ELEMENTS; i++) begin
      if (i >= 2) begin
        zero_level2[i] = 3'(zero_level1[i]) + 3'(zero_level1[i-2]);
      end else begin
        zero_level2[i] = 3'(zero_level1[i]);
      end
    end
    for (int i = 0; i < LINE_ELEMENTS; i++) begin
      if (i >= 4) begin
        zero_level3[i] = 4'(zero_level2[i]) + 4'(zero_level2[i-4]);
      end else begin
        zero_level3[i] = 4'(zero_level2[i]);
      end
    end
    for (int i = 0; i < LINE_ELEMENTS; i++) begin
      if (i >= 8) begin
        zero_level4[i] = 5'(zero_level3[i]) + 5'(zero_level3[i-8]);
      end else begin
        zero_level4[i] = 5'(zero_level3[i]);
      end
    end
    for (int i = 0; i < LINE_ELEMENTS; i++) begin
      if (i >= 16) begin
        zero_level5[i] = 6'(zero_level4[i]) + 6'(zero_level4[i-16]);
      end else begin
        zero_level5[i] = 6'(zero_level4[i]);
      end
    end
  end

  // each element moves down by the zeros below it
  always_comb begin
    stage1_shift[0] = 5'd0;
    for (int i = 1; i < LINE_ELEMENTS; i++) begin
      stage1_shift[i] = 5'(zero_level5[i-1]);
    end
  end

  assign stage1_count = 6'(LINE_ELEMENTS) - zero_level5[LINE_ELEMENTS-1];

  // stage 2: prefix sums
  logic [LINE_BITS-1:0]     stage2_data_n;
  logic [LINE_ELEMENTS-1:0] stage2_bitmap_n;
  logic [4:0]               stage2_shift [LINE_ELEMENTS];
  logic [5:0]               stage2_count_n;
  logic [LINE_BYTES-1:0]    stage2_mask_n;
  logic [33:0]              stage2_addr_n;
  logic [7:0]               stage2_dest_n;

  wcg_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage2_load),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data_n <= ~stage1_data;
    stage2_bitmap_n <= ~stage1_bitmap;
    for (int i = 0; i < LINE_ELEMENTS; i++) begin
      stage2_shift[i] <= stage1_shift[i];
    end
    stage2_count_n <= ~stage1_count;
    stage2_mask_n <= ~stage1_mask;
    stage2_addr_n <= ~stage1_addr;
    stage2_dest_n <= ~stage1_dest;
  end

  // compaction by 0 to 7 elements
  // Position i takes the element j places above it whose low shift bits equal j. Elements keep
  // their order, so at most one select of a position is set.
  logic [7:0]               low_select [LINE_ELEMENTS];
  logic [ELEMENT_BITS-1:0]  low_element [LINE_ELEMENTS];
  logic [1:0]               low_shift [LINE_ELEMENTS];
  logic [LINE_ELEMENTS-1:0] low_present;

  always_comb begin
    for (int i = 0; i < LINE_ELEMENTS; i++) begin
      low_element[i] = '0;
      low_shift[i] = '0;
      for (int j = 0; j < 8; j++) begin
        low_select[i][j] = 1'b0;
        if (i + j < LINE_ELEMENTS) begin
          low_select[i][j] = !stage2_bitmap_n[i+j] && stage2_shift[i+j][2:0] == 3'(j);
          low_element[i] = low_element[i] | (~stage2_data_n[ELEMENT_BITS*(i+j) +: ELEMENT_BITS] & {ELEMENT_BITS{low_select[i][j]}});
          low_shift[i] = low_shift[i] | (stage2_shift[i+j][4:3] & {2{low_select[i][j]}});
        end
      end
      low_present[i] = low_select[i] != '0;
    end
  end

  // stage 3: half compacted
  logic [ELEMENT_BITS-1:0]  stage3_element [LINE_ELEMENTS];
  logic [1:0]               stage3_shift [LINE_ELEMENTS];
  logic [LINE_ELEMENTS-1:0] stage3_present;
  logic [LINE_ELEMENTS-1:0] stage3_bitmap;
  logic [5:0]               stage3_count;
  logic [LINE_BYTES-1:0]    stage3_mask;
  logic [33:0]              stage3_addr;
  logic [7:0]               stage3_dest;

  wcg_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage3_load),
    .scan_en(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    for (int i = 0; i < LINE_ELEMENTS; i++) begin
      stage3_element[i] <= low_element[i];
      stage3_shift[i] <= low_shift[i];
    end
    stage3_present <= low_present;
    stage3_bitmap <= ~stage2_bitmap_n;
    stage3_count <= ~stage2_count_n;
    stage3_mask <= ~stage2_mask_n;
    stage3_addr <= ~stage2_addr_n;
    stage3_dest <= ~stage2_dest_n;
  end

  // compaction by 0, 8, 16 and 24 elements
  // A position that takes no element becomes all ones, which pads the record past its last element.
  logic [3:0]               high_select [LINE_ELEMENTS];
  logic [ELEMENT_BITS-1:0]  high_element [LINE_ELEMENTS];
  logic [LINE_ELEMENTS-1:0] high_present;

  always_comb begin
    for (int i = 0; i < LINE_ELEMENTS; i++) begin
      high_element[i] = '0;
      for (int j = 0; j < 4; j++) begin
        high_select[i][j] = 1'b0;
        if (i + 8 * j < LINE_ELEMENTS) begin
          high_select[i][j] = stage3_present[i+8*j] && stage3_shift[i+8*j] == 2'(j);
          high_element[i] = high_element[i] | (stage3_element[i+8*j] & {ELEMENT_BITS{high_select[i][j]}});
        end
      end
      high_present[i] = high_select[i] != '0;
      high_element[i] = high_element[i] | {ELEMENT_BITS{!high_present[i]}};
    end
  end

  // record lanes
  logic [RECORD_BITS-1:0] record_next;
  logic [5:0]             lanes_next;

  always_comb begin
    record_next[7:0] = stage3_dest;
    record_next[23:8] = 16'd0;
    record_next[29:24] = stage3_count;
    record_next[63:30] = stage3_addr;
    record_next[127:64] = stage3_mask;
    record_next[159:128] = stage3_bitmap;
    for (int i = 0; i < LINE_ELEMENTS; i++) begin
      record_next[160+ELEMENT_BITS*i +: ELEMENT_BITS] = high_element[i];
    end
  end

  assign lanes_next = 6'(HEADER_LANES + BITMAP_LANES) + stage3_count;

  // stage 4: record
  wcg_clock_gate u_record_gate (
    .clk(clk),
    .enable(record_load),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  logic [RECORD_BITS-1:0] record_n;
  logic [5:0]             record_lanes_n;
  logic [1:0]             record_last_chunk_n;
  logic [4:0]             record_last_lanes_n;

  always_ff @(posedge record_clk) begin
    record_n <= ~record_next;
    record_lanes_n <= ~lanes_next;
    record_last_chunk_n <= ~2'((lanes_next - 6'd1) >> 4);
    record_last_lanes_n <= ~5'(((lanes_next - 6'd1) & 6'd15) + 6'd1);
  end

  assign record = ~record_n;
  assign record_lanes = ~record_lanes_n;
  assign record_last_chunk = ~record_last_chunk_n;
  assign record_last_lanes = ~record_last_lanes_n;

endmodule
