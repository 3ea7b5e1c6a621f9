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

  // stage 1: line and bitmap
  logic [LINE_BITS-1:0]     stage1_data;
  logic [LINE_ELEMENTS-1:0] stage1_bitmap;
  logic [LINE_BYTES-1:0]    stage1_mask;
  logic [33:0]              stage1_addr;
  logic [7:0]               stage1_dest;

  wcg_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage1_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (!rst_n) begin
      stage1_data <= '0;
      stage1_bitmap <= '0;
      stage1_mask <= '0;
      stage1_addr <= '0;
      stage1_dest <= '0;
    end else begin
      stage1_data <= in_data;
      stage1_bitmap <= in_bitmap;
      stage1_mask <= in_mask;
      stage1_addr <= in_addr;
      stage1_dest <= in_dest;
    end
  end

  // zero prefix sums
  logic [5:0] zero_count [LINE_ELEMENTS];
  logic [5:0] zero_scan [6][LINE_ELEMENTS];
  logic [LINE_ELEMENTS-1:0][4:0] stage1_shift;
  logic [5:0] stage1_count;

  always_comb begin
    for (int i = 0; i < LINE_ELEMENTS; i++) begin
      zero_scan[0][i] = {5'd0, !stage1_bitmap[i]};
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < LINE_ELEMENTS; i++) begin
        if (i >= (1 << level)) begin
          zero_scan[level+1][i] = zero_scan[level][i] + zero_scan[level][i-(1<<level)];
        end else begin
          zero_scan[level+1][i] = zero_scan[level][i];
        end
      end
    end
    for (int i = 0; i < LINE_ELEMENTS; i++) begin
      zero_count[i] = zero_scan[5][i];
    end
  end

  // each element moves down by the zeros below it
  always_comb begin
    stage1_shift[0] = 5'd0;
    for (int i = 1; i < LINE_ELEMENTS; i++) begin
      stage1_shift[i] = zero_count[i-1][4:0];
    end
  end

  assign stage1_count = 6'(LINE_ELEMENTS) - zero_count[LINE_ELEMENTS-1];

  // stage 2: prefix sums
  logic [LINE_BITS-1:0]     stage2_data;
  logic [LINE_ELEMENTS-1:0] stage2_bitmap;
  logic [LINE_ELEMENTS-1:0][4:0] stage2_shift;
  logic [5:0]               stage2_count;
  logic [LINE_BYTES-1:0]    stage2_mask;
  logic [33:0]              stage2_addr;
  logic [7:0]               stage2_dest;

  wcg_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage2_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (!rst_n) begin
      stage2_data <= '0;
      stage2_bitmap <= '0;
      stage2_shift <= '0;
      stage2_count <= '0;
      stage2_mask <= '0;
      stage2_addr <= '0;
      stage2_dest <= '0;
    end else begin
      stage2_data <= stage1_data;
      stage2_bitmap <= stage1_bitmap;
      stage2_shift <= stage1_shift;
      stage2_count <= stage1_count;
      stage2_mask <= stage1_mask;
      stage2_addr <= stage1_addr;
      stage2_dest <= stage1_dest;
    end
  end

  // compaction by 1, 2 and 4 elements
  logic [ELEMENT_BITS-1:0]  low_element [4][LINE_ELEMENTS];
  logic [4:0]               low_shift [4][LINE_ELEMENTS];
  logic [LINE_ELEMENTS-1:0] low_present [4];

  always_comb begin
    for (int i = 0; i < LINE_ELEMENTS; i++) begin
      low_element[0][i] = stage2_data[ELEMENT_BITS*i +: ELEMENT_BITS];
      low_shift[0][i] = stage2_shift[i];
    end
    low_present[0] = stage2_bitmap;
    for (int step = 0; step < 3; step++) begin
      for (int i = 0; i < LINE_ELEMENTS; i++) begin
        logic take;
        logic keep;
        take = 1'b0;
        if (i + (1 << step) < LINE_ELEMENTS) begin
          take = low_present[step][i+(1<<step)] && low_shift[step][i+(1<<step)][step];
        end
        keep = low_present[step][i] && !low_shift[step][i][step];
        low_present[step+1][i] = take || keep;
        if (take) begin
          low_element[step+1][i] = low_element[step][i+(1<<step)];
          low_shift[step+1][i] = low_shift[step][i+(1<<step)];
        end else begin
          low_element[step+1][i] = low_element[step][i];
          low_shift[step+1][i] = low_shift[step][i];
        end
      end
    end
  end

  // stage 3: half compacted
  logic [LINE_ELEMENTS-1:0][ELEMENT_BITS-1:0] stage3_element;
  logic [LINE_ELEMENTS-1:0][1:0] stage3_shift;
  logic [LINE_ELEMENTS-1:0] stage3_present;
  logic [LINE_ELEMENTS-1:0] stage3_bitmap;
  logic [5:0]               stage3_count;
  logic [LINE_BYTES-1:0]    stage3_mask;
  logic [33:0]              stage3_addr;
  logic [7:0]               stage3_dest;

  wcg_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage3_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    if (!rst_n) begin
      stage3_element <= '0;
      stage3_shift <= '0;
      stage3_present <= '0;
      stage3_bitmap <= '0;
      stage3_count <= '0;
      stage3_mask <= '0;
      stage3_addr <= '0;
      stage3_dest <= '0;
    end else begin
      for (int i = 0; i < LINE_ELEMENTS; i++) begin
        stage3_element[i] <= low_element[3][i];
        stage3_shift[i] <= low_shift[3][i][4:3];
      end
      stage3_present <= low_present[3];
      stage3_bitmap <= stage2_bitmap;
      stage3_count <= stage2_count;
      stage3_mask <= stage2_mask;
      stage3_addr <= stage2_addr;
      stage3_dest <= stage2_dest;
    end
  end

  // compaction by 8 and 16 elements
  logic [ELEMENT_BITS-1:0]  high_element [3][LINE_ELEMENTS];
  logic [1:0]               high_shift [3][LINE_ELEMENTS];
  logic [LINE_ELEMENTS-1:0] high_present [3];

  always_comb begin
    for (int i = 0; i < LINE_ELEMENTS; i++) begin
      high_element[0][i] = stage3_element[i];
      high_shift[0][i] = stage3_shift[i];
    end
    high_present[0] = stage3_present;
    for (int step = 0; step < 2; step++) begin
      for (int i = 0; i < LINE_ELEMENTS; i++) begin
        logic take;
        logic keep;
        take = 1'b0;
        if (i + (8 << step) < LINE_ELEMENTS) begin
          take = high_present[step][i+(8<<step)] && high_shift[step][i+(8<<step)][step];
        end
        keep = high_present[step][i] && !high_shift[step][i][step];
        high_present[step+1][i] = take || keep;
        if (take) begin
          high_element[step+1][i] = high_element[step][i+(8<<step)];
          high_shift[step+1][i] = high_shift[step][i+(8<<step)];
        end else begin
          high_element[step+1][i] = high_element[step][i];
          high_shift[step+1][i] = high_shift[step][i];
        end
      end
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
    // lanes past the last nonzero element are all ones, which pads the flit
    for (int i = 0; i < LINE_ELEMENTS; i++) begin
      record_next[160+ELEMENT_BITS*i +: ELEMENT_BITS] = high_element[2][i] | {ELEMENT_BITS{!high_present[2][i]}};
    end
  end

  assign lanes_next = 6'(HEADER_LANES + BITMAP_LANES) + stage3_count;

  // stage 4: record
  wcg_clock_gate u_record_gate (
    .clk(clk),
    .enable(record_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!rst_n) begin
      record <= '0;
      record_lanes <= '0;
      record_last_chunk <= '0;
      record_last_lanes <= '0;
    end else begin
      record <= record_next;
      record_lanes <= lanes_next;
      record_last_chunk <= 2'((lanes_next - 6'd1) >> 4);
      record_last_lanes <= 5'(((lanes_next - 6'd1) & 6'd15) + 6'd1);
    end
  end

endmodule
