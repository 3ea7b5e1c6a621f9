module wcg_record_path
  import wcg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         line_valid,
  input  logic [511:0] line_data,
  input  logic [63:0]  line_mask,
  input  logic [33:0]  line_addr,
  input  logic [7:0]   line_dest,
  output logic         line_credit,
  output logic         ret_valid,
  output logic         ret_head,
  output logic         ret_tail,
  output logic [255:0] ret_data,
  input  logic         ret_credit
);

  // four compression stages hold a line each, the queue holds the rest of the slots
  localparam int STAGE_LINES = 4;
  localparam int QUEUE_LINES = RECORD_SLOTS - STAGE_LINES;
  localparam int LINE_BITS = 512 + 64 + 34 + 8;
  localparam int RECORD_BITS = (HEADER_LANES + BITMAP_LANES + LINE_ELEMENTS) * LANE_BITS;

  logic                   queue_empty;
  logic                   queue_push;
  logic                   queue_pop;
  logic [LINE_BITS-1:0]   arriving_line;
  logic [LINE_BITS-1:0]   stage_line;
  logic                   stage_valid;
  logic                   stage_ready;
  logic                   bypass;
  logic                   next_valid;
  logic                   record_valid;
  logic                   record_take;
  logic [RECORD_BITS-1:0] record;
  logic [5:0]             record_lanes;
  logic [1:0]             record_last_chunk;
  logic [4:0]             record_last_lanes;

  // line queue with bypass
  assign arriving_line = {line_dest, line_addr, line_mask, line_data};
  assign bypass = line_valid && queue_empty && stage_ready;
  assign queue_push = line_valid && !bypass;
  assign queue_pop = !queue_empty && stage_ready;
  assign stage_valid = bypass || queue_pop;

  wcg_line_queue #(
    .ENTRIES(QUEUE_LINES),
    .WIDTH(LINE_BITS)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(queue_push),
    .push_line(arriving_line),
    .pop(queue_pop),
    .empty(queue_empty),
    .head_line(stage_line)
  );

  // compressor
  wcg_compress u_compress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(stage_valid),
    .in_ready(stage_ready),
    .in_data(stage_line[511:0]),
    .in_mask(stage_line[575:512]),
    .in_addr(stage_line[609:576]),
    .in_dest(stage_line[617:610]),
    .next_valid(next_valid),
    .record_valid(record_valid),
    .record_take(record_take),
    .record(record),
    .record_lanes(record_lanes),
    .record_last_chunk(record_last_chunk),
    .record_last_lanes(record_last_lanes)
  );

  // packer
  wcg_pack u_pack (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_take(record_take),
    .record(record),
    .record_lanes(record_lanes),
    .record_last_chunk(record_last_chunk),
    .record_last_lanes(record_last_lanes),
    .next_valid(next_valid),
    .ret_valid(ret_valid),
    .ret_head(ret_head),
    .ret_tail(ret_tail),
    .ret_data(ret_data),
    .ret_credit(ret_credit)
  );

  // a slot is free once its record has left the last compaction stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_credit <= 1'b0;
    end else begin
      line_credit <= record_take;
    end
  end

endmodule
