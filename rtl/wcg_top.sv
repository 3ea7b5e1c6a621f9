module wcg_top
  import wcg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    st_valid,
  output logic                    st_ready,
  input  logic [ADDR_BITS-1:0]    st_addr,
  input  logic [BEAT_BYTES-1:0]   st_mask,
  input  logic [8*BEAT_BYTES-1:0] st_data,

  output logic                    mesh_valid,
  output logic                    mesh_head,
  output logic                    mesh_tail,
  output logic [FLIT_BITS-1:0]    mesh_data,
  input  logic                    mesh_credit,

  input  logic                    scan_en,
  input  logic [39:0]             scan_in,
  output logic [39:0]             scan_out
);

  logic                          rst_port_n;
  logic                          rst_local_n;

  logic                          config_write;
  logic [6:0]                    config_index;
  logic [1:0]                    config_mask;
  logic [15:0]                   config_data;
  logic                          config_flush;
  logic [63:0][7:0]              dest_map;
  logic [5:0]                    map_shift;
  logic [5:0]                    age_limit;
  logic [6:0]                    fill_limit;
  logic [3:0]                    mesh_credits;
  logic                          age_tick;

  logic [3:0]                    credit_ok;
  logic [3:0]                    send;
  logic                          beat_flush;
  logic [31:0]                   beat_line;
  logic                          beat_half;
  logic [7:0]                    beat_dest;
  logic [BEAT_BYTES-1:0]         beat_mask;
  logic [8*BEAT_BYTES-1:0]       beat_data;

  logic [3:0]                    dist_valid;
  logic [3:0]                    dist_flush;
  logic [3:0][31:0]              dist_line;
  logic [3:0]                    dist_half;
  logic [3:0][7:0]               dist_dest;
  logic [3:0][BEAT_BYTES-1:0]    dist_mask;
  logic [3:0][8*BEAT_BYTES-1:0]  dist_data;
  logic [3:0]                    dist_credit;

  logic [3:0]                    ret_valid;
  logic [3:0]                    ret_head;
  logic [3:0]                    ret_tail;
  logic [3:0][FLIT_BITS-1:0]     ret_data;
  logic [3:0]                    ret_credit;

  logic [3:0]                    queue_valid;
  logic [3:0]                    queue_first;
  logic [3:0]                    queue_last;
  logic [3:0][FLIT_BITS-1:0]     queue_data;
  logic [3:0]                    queue_pop;

  logic                          arb_valid;
  logic                          arb_head;
  logic                          arb_tail;
  logic [FLIT_BITS-1:0]          arb_data;

  logic                          stamp_valid;
  logic                          stamp_head;
  logic                          stamp_tail;
  logic [FLIT_BITS-1:0]          stamp_data;

  logic                          mesh_take;
  logic                          mesh_credit_ok;
  logic                          flit_valid;
  logic                          flit_head;
  logic                          flit_tail;
  logic [FLIT_BITS-1:0]          flit_data;

  // reset stages
  always_ff @(posedge clk) begin
    rst_port_n <= rst_n;
    rst_local_n <= rst_port_n;
  end

  // chains of the top are stitched after placement
  assign scan_out[7:0] = '0;

  // store input and configuration
  wcg_store_in u_store_in (
    .clk(clk),
    .rst_port_n(rst_port_n),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_addr(st_addr),
    .st_mask(st_mask),
    .st_data(st_data),
    .config_write(config_write),
    .config_index(config_index),
    .config_mask(config_mask),
    .config_data(config_data),
    .config_flush(config_flush),
    .dest_map(dest_map),
    .map_shift(map_shift),
    .credit_ok(credit_ok),
    .send(send),
    .beat_flush(beat_flush),
    .beat_line(beat_line),
    .beat_half(beat_half),
    .beat_dest(beat_dest),
    .beat_mask(beat_mask),
    .beat_data(beat_data)
  );

  wcg_reg_bank u_reg_bank (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .config_write(config_write),
    .config_index(config_index),
    .config_mask(config_mask),
    .config_data(config_data),
    .config_flush(config_flush),
    .dest_map(dest_map),
    .map_shift(map_shift),
    .age_limit(age_limit),
    .fill_limit(fill_limit),
    .mesh_credits(mesh_credits),
    .age_tick(age_tick)
  );

  // distribution registers
  wcg_dist_port u_dist_port0 (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .send(send[0]),
    .beat_flush(beat_flush),
    .beat_line(beat_line),
    .beat_half(beat_half),
    .beat_dest(beat_dest),
    .beat_mask(beat_mask),
    .beat_data(beat_data),
    .credit_ok(credit_ok[0]),
    .dist_valid(dist_valid[0]),
    .dist_flush(dist_flush[0]),
    .dist_line(dist_line[0]),
    .dist_half(dist_half[0]),
    .dist_dest(dist_dest[0]),
    .dist_mask(dist_mask[0]),
    .dist_data(dist_data[0]),
    .dist_credit(dist_credit[0])
  );

  wcg_dist_port u_dist_port1 (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .send(send[1]),
    .beat_flush(beat_flush),
    .beat_line(beat_line),
    .beat_half(beat_half),
    .beat_dest(beat_dest),
    .beat_mask(beat_mask),
    .beat_data(beat_data),
    .credit_ok(credit_ok[1]),
    .dist_valid(dist_valid[1]),
    .dist_flush(dist_flush[1]),
    .dist_line(dist_line[1]),
    .dist_half(dist_half[1]),
    .dist_dest(dist_dest[1]),
    .dist_mask(dist_mask[1]),
    .dist_data(dist_data[1]),
    .dist_credit(dist_credit[1])
  );

  wcg_dist_port u_dist_port2 (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .send(send[2]),
    .beat_flush(beat_flush),
    .beat_line(beat_line),
    .beat_half(beat_half),
    .beat_dest(beat_dest),
    .beat_mask(beat_mask),
    .beat_data(beat_data),
    .credit_ok(credit_ok[2]),
    .dist_valid(dist_valid[2]),
    .dist_flush(dist_flush[2]),
    .dist_line(dist_line[2]),
    .dist_half(dist_half[2]),
    .dist_dest(dist_dest[2]),
    .dist_mask(dist_mask[2]),
    .dist_data(dist_data[2]),
    .dist_credit(dist_credit[2])
  );

  wcg_dist_port u_dist_port3 (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .send(send[3]),
    .beat_flush(beat_flush),
    .beat_line(beat_line),
    .beat_half(beat_half),
    .beat_dest(beat_dest),
    .beat_mask(beat_mask),
    .beat_data(beat_data),
    .credit_ok(credit_ok[3]),
    .dist_valid(dist_valid[3]),
    .dist_flush(dist_flush[3]),
    .dist_line(dist_line[3]),
    .dist_half(dist_half[3]),
    .dist_dest(dist_dest[3]),
    .dist_mask(dist_mask[3]),
    .dist_data(dist_data[3]),
    .dist_credit(dist_credit[3])
  );

  // slices
  wcg_slice u_slice0 (
    .clk(clk),
    .rst_n(rst_port_n),
    .scan_en(scan_en),
    .slice_id(2'd0),
    .dist_valid(dist_valid[0]),
    .dist_flush(dist_flush[0]),
    .dist_line(dist_line[0]),
    .dist_half(dist_half[0]),
    .dist_dest(dist_dest[0]),
    .dist_mask(dist_mask[0]),
    .dist_data(dist_data[0]),
    .dist_credit(dist_credit[0]),
    .ret_valid(ret_valid[0]),
    .ret_head(ret_head[0]),
    .ret_tail(ret_tail[0]),
    .ret_data(ret_data[0]),
    .ret_credit(ret_credit[0]),
    .cfg_age_tick(age_tick),
    .cfg_age_limit(age_limit),
    .cfg_fill_limit(fill_limit),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  wcg_slice u_slice1 (
    .clk(clk),
    .rst_n(rst_port_n),
    .scan_en(scan_en),
    .slice_id(2'd1),
    .dist_valid(dist_valid[1]),
    .dist_flush(dist_flush[1]),
    .dist_line(dist_line[1]),
    .dist_half(dist_half[1]),
    .dist_dest(dist_dest[1]),
    .dist_mask(dist_mask[1]),
    .dist_data(dist_data[1]),
    .dist_credit(dist_credit[1]),
    .ret_valid(ret_valid[1]),
    .ret_head(ret_head[1]),
    .ret_tail(ret_tail[1]),
    .ret_data(ret_data[1]),
    .ret_credit(ret_credit[1]),
    .cfg_age_tick(age_tick),
    .cfg_age_limit(age_limit),
    .cfg_fill_limit(fill_limit),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  wcg_slice u_slice2 (
    .clk(clk),
    .rst_n(rst_port_n),
    .scan_en(scan_en),
    .slice_id(2'd2),
    .dist_valid(dist_valid[2]),
    .dist_flush(dist_flush[2]),
    .dist_line(dist_line[2]),
    .dist_half(dist_half[2]),
    .dist_dest(dist_dest[2]),
    .dist_mask(dist_mask[2]),
    .dist_data(dist_data[2]),
    .dist_credit(dist_credit[2]),
    .ret_valid(ret_valid[2]),
    .ret_head(ret_head[2]),
    .ret_tail(ret_tail[2]),
    .ret_data(ret_data[2]),
    .ret_credit(ret_credit[2]),
    .cfg_age_tick(age_tick),
    .cfg_age_limit(age_limit),
    .cfg_fill_limit(fill_limit),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  wcg_slice u_slice3 (
    .clk(clk),
    .rst_n(rst_port_n),
    .scan_en(scan_en),
    .slice_id(2'd3),
    .dist_valid(dist_valid[3]),
    .dist_flush(dist_flush[3]),
    .dist_line(dist_line[3]),
    .dist_half(dist_half[3]),
    .dist_dest(dist_dest[3]),
    .dist_mask(dist_mask[3]),
    .dist_data(dist_data[3]),
    .dist_credit(dist_credit[3]),
    .ret_valid(ret_valid[3]),
    .ret_head(ret_head[3]),
    .ret_tail(ret_tail[3]),
    .ret_data(ret_data[3]),
    .ret_credit(ret_credit[3]),
    .cfg_age_tick(age_tick),
    .cfg_age_limit(age_limit),
    .cfg_fill_limit(fill_limit),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32])
  );

  // return queues
  wcg_ret_queue u_ret_queue0 (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .ret_valid(ret_valid[0]),
    .ret_head(ret_head[0]),
    .ret_tail(ret_tail[0]),
    .ret_data(ret_data[0]),
    .ret_credit(ret_credit[0]),
    .head_valid(queue_valid[0]),
    .head_first(queue_first[0]),
    .head_last(queue_last[0]),
    .head_data(queue_data[0]),
    .pop(queue_pop[0])
  );

  wcg_ret_queue u_ret_queue1 (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .ret_valid(ret_valid[1]),
    .ret_head(ret_head[1]),
    .ret_tail(ret_tail[1]),
    .ret_data(ret_data[1]),
    .ret_credit(ret_credit[1]),
    .head_valid(queue_valid[1]),
    .head_first(queue_first[1]),
    .head_last(queue_last[1]),
    .head_data(queue_data[1]),
    .pop(queue_pop[1])
  );

  wcg_ret_queue u_ret_queue2 (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .ret_valid(ret_valid[2]),
    .ret_head(ret_head[2]),
    .ret_tail(ret_tail[2]),
    .ret_data(ret_data[2]),
    .ret_credit(ret_credit[2]),
    .head_valid(queue_valid[2]),
    .head_first(queue_first[2]),
    .head_last(queue_last[2]),
    .head_data(queue_data[2]),
    .pop(queue_pop[2])
  );

  wcg_ret_queue u_ret_queue3 (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .ret_valid(ret_valid[3]),
    .ret_head(ret_head[3]),
    .ret_tail(ret_tail[3]),
    .ret_data(ret_data[3]),
    .ret_credit(ret_credit[3]),
    .head_valid(queue_valid[3]),
    .head_first(queue_first[3]),
    .head_last(queue_last[3]),
    .head_data(queue_data[3]),
    .pop(queue_pop[3])
  );

  // injection and header
  wcg_inject_arb u_inject_arb (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .head_valid(queue_valid),
    .head_first(queue_first),
    .head_last(queue_last),
    .head_data(queue_data),
    .pop(queue_pop),
    .leave(mesh_take),
    .out_valid(arb_valid),
    .out_head(arb_head),
    .out_tail(arb_tail),
    .out_data(arb_data)
  );

  wcg_header_builder u_header_builder (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .in_valid(arb_valid),
    .in_head(arb_head),
    .in_tail(arb_tail),
    .in_data(arb_data),
    .out_valid(stamp_valid),
    .out_head(stamp_head),
    .out_tail(stamp_tail),
    .out_data(stamp_data)
  );

  // staging and mesh port
  wcg_stage_fifo u_stage_fifo (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .in_valid(stamp_valid),
    .in_head(stamp_head),
    .in_tail(stamp_tail),
    .in_data(stamp_data),
    .credit_ok(mesh_credit_ok),
    .take(mesh_take),
    .out_valid(flit_valid),
    .out_head(flit_head),
    .out_tail(flit_tail),
    .out_data(flit_data)
  );

  wcg_mesh_port u_mesh_port (
    .clk(clk),
    .rst_port_n(rst_port_n),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .pool(mesh_credits),
    .take(mesh_take),
    .flit_valid(flit_valid),
    .flit_head(flit_head),
    .flit_tail(flit_tail),
    .flit_data(flit_data),
    .credit_ok(mesh_credit_ok),
    .mesh_valid(mesh_valid),
    .mesh_head(mesh_head),
    .mesh_tail(mesh_tail),
    .mesh_data(mesh_data),
    .mesh_credit(mesh_credit)
  );

endmodule
