module wcg_slice import wcg_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [1:0]   slice_id,

  input  logic         dist_valid,
  input  logic         dist_flush,
  input  logic [31:0]  dist_line,
  input  logic         dist_half,
  input  logic [7:0]   dist_dest,
  input  logic [31:0]  dist_mask,
  input  logic [255:0] dist_data,
  output logic         dist_credit,

  output logic         ret_valid,
  output logic         ret_head,
  output logic         ret_tail,
  output logic [255:0] ret_data,
  input  logic         ret_credit,

  input  logic         cfg_age_tick,
  input  logic [5:0]   cfg_age_limit,
  input  logic [6:0]   cfg_fill_limit
);

  localparam int N = LINE_ENTRIES;

  logic         rst_n_q;
  logic         reset;

  logic         beat_valid_q;
  logic         beat_flush_q;
  logic [31:0]  beat_line_q;
  logic         beat_half_q;
  logic [7:0]   beat_dest_q;
  logic [31:0]  beat_mask_q;
  logic [255:0] beat_data_q;
  logic         ret_credit_q;
  logic         age_tick_q;
  logic [5:0]   age_limit_q;
  logic [6:0]   fill_limit_q;
  logic [1:0]   slice_id_q;
  logic         beat_clk;

  logic         head_valid;
  logic         head_flush;
  logic         head_empty_mask;
  logic [31:0]  head_line;
  logic         head_half;
  logic [7:0]   head_dest;
  logic [31:0]  head_mask;
  logic [255:0] head_data;
  logic         pop;

  logic         row_available;
  logic [5:0]   free_row;
  logic         row_take;

  logic         store_present;
  logic         store_write;
  logic         store_allocate;
  logic [5:0]   store_row;

  logic [N-1:0] select;
  logic         select_any;
  logic [N-1:0] entry_valid;
  logic [N-1:0] entry_closing;
  logic [N-1:0] entry_age_request;
  logic [N-1:0] entry_fill_request;
  logic [5:0]   entry_age [N];
  logic [N-1:0] entry_written;
  logic [N-1:0] victim;
  logic         victim_ready;
  logic         victim_take;
  logic         request_soon;
  logic [5:0]   selected_row;
  logic [63:0]  selected_mask;
  logic [31:0]  selected_line;
  logic [7:0]   selected_dest;

  logic         read_enable;
  logic [5:0]   read_row;
  logic         line_valid;
  logic [63:0]  line_mask;
  logic [31:0]  line_line;
  logic [7:0]   line_dest;
  logic [511:0] line_data;
  logic         line_credit;

  // local reset
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // edge registers
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
      ret_credit_q <= 1'b0;
      age_tick_q <= 1'b0;
      dist_credit <= 1'b0;
    end else begin
      beat_valid_q <= dist_valid;
      ret_credit_q <= ret_credit;
      age_tick_q <= cfg_age_tick;
      dist_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    age_limit_q <= cfg_age_limit;
    fill_limit_q <= cfg_fill_limit;
    slice_id_q <= slice_id;
  end

  wcg_clock_gate u_beat_gate (
    .clk(clk),
    .enable(dist_valid || reset),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_flush_q <= dist_flush;
    beat_line_q <= dist_line;
    beat_half_q <= dist_half;
    beat_dest_q <= dist_dest;
    beat_mask_q <= dist_mask;
    beat_data_q <= dist_data;
  end

  assign scan_out = '0;

  // store path
  wcg_in_queue u_in_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(beat_valid_q),
    .push_flush(beat_flush_q),
    .push_line(beat_line_q),
    .push_half(beat_half_q),
    .push_dest(beat_dest_q),
    .push_mask(beat_mask_q),
    .push_data(beat_data_q),
    .pop(pop),
    .head_valid(head_valid),
    .head_flush(head_flush),
    .head_empty_mask(head_empty_mask),
    .head_line(head_line),
    .head_half(head_half),
    .head_dest(head_dest),
    .head_mask(head_mask),
    .head_data(head_data)
  );

  wcg_tag_cam u_tag_cam (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_flush(head_flush),
    .head_empty_mask(head_empty_mask),
    .head_line(head_line),
    .head_half(head_half),
    .head_dest(head_dest),
    .head_mask(head_mask),
    .pop(pop),
    .row_available(row_available),
    .free_row(free_row),
    .row_take(row_take),
    .store_present(store_present),
    .store_write(store_write),
    .store_allocate(store_allocate),
    .store_row(store_row),
    .select(select),
    .select_any(select_any),
    .victim(victim),
    .victim_ready(victim_ready),
    .victim_take(victim_take),
    .entry_written(entry_written),
    .request_soon(request_soon),
    .entry_valid(entry_valid),
    .entry_closing(entry_closing),
    .entry_age_request(entry_age_request),
    .entry_fill_request(entry_fill_request),
    .entry_age(entry_age),
    .selected_row(selected_row),
    .selected_mask(selected_mask),
    .selected_line(selected_line),
    .selected_dest(selected_dest),
    .age_tick(age_tick_q),
    .age_limit(age_limit_q),
    .fill_limit(fill_limit_q)
  );

  wcg_free_rows u_free_rows (
    .clk(clk),
    .reset(reset),
    .row_available(row_available),
    .free_row(free_row),
    .take(row_take),
    .return_valid(read_enable),
    .return_row(read_row)
  );

  wcg_line_buffer u_line_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .store_present(store_present),
    .store_write(store_write),
    .store_allocate(store_allocate),
    .store_row(store_row),
    .store_half(head_half),
    .store_mask(head_mask),
    .store_data(head_data),
    .read_enable(read_enable),
    .read_row(read_row),
    .line_data(line_data)
  );

  // eviction path
  wcg_evict_select u_evict_select (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .entry_valid(entry_valid),
    .entry_closing(entry_closing),
    .entry_age_request(entry_age_request),
    .entry_fill_request(entry_fill_request),
    .entry_age(entry_age),
    .entry_written(entry_written),
    .request_soon(request_soon),
    .line_credit(line_credit),
    .select(select),
    .select_any(select_any),
    .victim(victim),
    .victim_ready(victim_ready),
    .victim_take(victim_take),
    .selected_row(selected_row),
    .selected_mask(selected_mask),
    .selected_line(selected_line),
    .selected_dest(selected_dest),
    .read_enable(read_enable),
    .read_row(read_row),
    .line_valid(line_valid),
    .line_mask(line_mask),
    .line_line(line_line),
    .line_dest(line_dest)
  );

  wcg_record_path u_record_path (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .line_valid(line_valid),
    .line_data(line_data),
    .line_mask(line_mask),
    .line_addr({line_line, slice_id_q}),
    .line_dest(line_dest),
    .line_credit(line_credit),
    .ret_valid(ret_valid),
    .ret_head(ret_head),
    .ret_tail(ret_tail),
    .ret_data(ret_data),
    .ret_credit(ret_credit_q)
  );

endmodule
