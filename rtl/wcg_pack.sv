module wcg_pack
  import wcg_pkg::*;
#(
  localparam int RECORD_LANES = HEADER_LANES + BITMAP_LANES + LINE_ELEMENTS,
  localparam int RECORD_BITS = RECORD_LANES * LANE_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   record_valid,
  output logic                   record_take,
  input  logic [RECORD_BITS-1:0] record,
  input  logic [5:0]             record_lanes,
  input  logic [1:0]             record_last_chunk,
  input  logic [4:0]             record_last_lanes,
  input  logic                   next_valid,

  output logic                   ret_valid,
  output logic                   ret_head,
  output logic                   ret_tail,
  output logic [FLIT_BITS-1:0]   ret_data,
  input  logic                   ret_credit
);

  localparam int CHUNKS = (RECORD_LANES + FLIT_LANES - 1) / FLIT_LANES;
  localparam int PACKET_LANES = MAX_PACKET_FLITS * FLIT_LANES;
  localparam int CREDIT_BITS = $clog2(RET_CREDITS + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   go;
  logic [2:0]             chunk;
  // lanes waiting in the partial flit; 16 is a whole flit held back until its tail flag is known
  logic [4:0]             fill;
  logic [3:0]             rotate_low;
  logic [3:0]             rotate_high;
  logic                   head_pending;
  logic [7:0]             packet_dest;
  logic [7:0]             packet_room;
  logic [FLIT_LANES-1:0]  held;
  logic [LANE_BITS-1:0]   partial [FLIT_LANES];
  logic [FLIT_LANES-1:0]  partial_clk;
  logic                   ret_clk;

  // return credits
  assign credits_next = credits - CREDIT_BITS'(ret_valid) + CREDIT_BITS'(ret_credit);
  assign go = credits_next != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(RET_CREDITS);
    end else begin
      credits <= credits_next;
    end
  end

  // current chunk of the record, lanes past the record all ones
  // chunk and the rotate selects are one-hot registers, so that no decode sits ahead of their fanout
  logic [LANE_BITS-1:0] record_lane [CHUNKS*FLIT_LANES];
  logic [LANE_BITS-1:0] chunk_lane [FLIT_LANES];

  always_comb begin
    for (int m = 0; m < CHUNKS * FLIT_LANES; m++) begin
      if (m < RECORD_LANES) begin
        record_lane[m] = record[LANE_BITS*m +: LANE_BITS];
      end else begin
        record_lane[m] = '1;
      end
    end
    for (int l = 0; l < FLIT_LANES; l++) begin
      chunk_lane[l] = '0;
      for (int c = 0; c < CHUNKS; c++) begin
        chunk_lane[l] = chunk_lane[l] | (record_lane[FLIT_LANES*c + l] & {LANE_BITS{chunk[c]}});
      end
    end
  end

  // placement decision
  logic       open;
  logic       first;
  logic       last;
  logic       start;
  logic       same_dest;
  logic       fits;
  logic       append;
  logic       close_with_record;
  logic       close_idle;
  logic       close;
  logic [5:0] total;
  logic       spill;

  assign open = fill != 5'd0;
  assign first = chunk[0];
  assign last = (chunk[0] && record_last_chunk == 2'd0) || (chunk[1] && record_last_chunk == 2'd1) ||
                (chunk[2] && record_last_chunk == 2'd2);
  assign start = record_valid && first;
  assign same_dest = record[7:0] == packet_dest;
  assign fits = 8'(record_lanes) <= packet_room;
  assign append = open && same_dest && fits;
  assign close_with_record = start && open && !append;
  assign close_idle = !record_valid && open;
  assign close = close_with_record || close_idle;
  assign total = 6'(fill) + 6'(record_last_lanes);
  assign spill = total > 6'(FLIT_LANES);

  logic       send;
  logic       send_tail;
  logic       keep_partial;
  logic [4:0] fill_next;

  always_comb begin
    send = 1'b0;
    send_tail = 1'b0;
    keep_partial = 1'b0;
    fill_next = fill;
    if (close) begin
      send = 1'b1;
      send_tail = 1'b1;
      if (!close_with_record) begin
        fill_next = 5'd0;
      end else if (last) begin
        fill_next = record_last_lanes;
      end else begin
        fill_next = 5'(FLIT_LANES);
      end
    end else if (record_valid) begin
      if (!last) begin
        send = 1'b1;
      end else if (spill) begin
        send = 1'b1;
        fill_next = 5'(total - 6'(FLIT_LANES));
      end else if (!next_valid) begin
        // no record follows in the next cycle, so the packet ends with this flit
        send = 1'b1;
        send_tail = 1'b1;
        fill_next = 5'd0;
      end else begin
        // hold the last flit of the record until the next record shows whether the packet goes on
        keep_partial = 1'b1;
        fill_next = 5'(total);
      end
    end
  end

  assign record_take = go && record_valid && last;

  // rotate and merge
  logic [LANE_BITS-1:0]  rotate_quarter [FLIT_LANES];
  logic [LANE_BITS-1:0]  rotate_lane [FLIT_LANES];
  logic [FLIT_LANES-1:0] from_rotate;
  logic [FLIT_LANES-1:0] pad;
  logic [FLIT_LANES-1:0] partial_load;
  logic [LANE_BITS-1:0]  partial_lane [FLIT_LANES];
  logic [FLIT_BITS-1:0]  flit_next;

  // rotate by the fill register only, and give a record that opens a packet the unrotated chunk in the
  // last mux, so that the close decision stays off the select fanout
  always_comb begin
    for (int l = 0; l < FLIT_LANES; l++) begin
      rotate_quarter[l] = '0;
      for (int j = 0; j < 4; j++) begin
        rotate_quarter[l] = rotate_quarter[l] | (chunk_lane[(l - j) & (FLIT_LANES - 1)] & {LANE_BITS{rotate_low[j]}});
      end
    end
    for (int l = 0; l < FLIT_LANES; l++) begin
      rotate_lane[l] = '0;
      for (int j = 0; j < 4; j++) begin
        rotate_lane[l] = rotate_lane[l] | (rotate_quarter[(l - 4 * j) & (FLIT_LANES - 1)] & {LANE_BITS{rotate_high[j]}});
      end
    end
  end

  always_comb begin
    for (int l = 0; l < FLIT_LANES; l++) begin
      from_rotate[l] = !held[l] && !close;
      pad[l] = !held[l] && close;
      flit_next[LANE_BITS*l +: LANE_BITS] = (partial[l] & {LANE_BITS{held[l]}}) |
                                            (rotate_lane[l] & {LANE_BITS{from_rotate[l]}}) |
                                            {LANE_BITS{pad[l]}};
      partial_load[l] = go && record_valid && !(held[l] && keep_partial);
      if (close_with_record) begin
        partial_lane[l] = chunk_lane[l];
      end else begin
        partial_lane[l] = rotate_lane[l];
      end
    end
  end

  // packer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk <= 3'b001;
      fill <= 5'd0;
      rotate_low <= 4'b0001;
      rotate_high <= 4'b0001;
      held <= '0;
      head_pending <= 1'b1;
      packet_dest <= 8'd0;
      packet_room <= 8'd0;
    end else if (go) begin
      fill <= fill_next;
      for (int j = 0; j < 4; j++) begin
        rotate_low[j] <= fill_next[1:0] == 2'(j);
        rotate_high[j] <= fill_next[3:2] == 2'(j);
      end
      for (int l = 0; l < FLIT_LANES; l++) begin
        held[l] <= 5'(l) < fill_next;
      end
      if (record_valid) begin
        chunk <= last ? 3'b001 : {chunk[1:0], 1'b0};
      end
      if (send) begin
        head_pending <= send_tail;
      end
      if (start) begin
        packet_dest <= record[7:0];
        packet_room <= (append ? packet_room : 8'(PACKET_LANES)) - 8'(record_lanes);
      end
    end
  end

  // partial flit, one gate per lane so that held lanes keep their value
  // Partial lanes are read only while held and the return flit only with ret_valid, so neither
  // has a reset.
  for (genvar l = 0; l < FLIT_LANES; l++) begin : g_partial
    logic [LANE_BITS-1:0] lane;

    wcg_clock_gate u_gate (
      .clk(clk),
      .enable(partial_load[l]),
      .scan_en(scan_en),
      .gated_clk(partial_clk[l])
    );

    always_ff @(posedge partial_clk[l]) begin
      lane <= partial_lane[l];
    end

    assign partial[l] = lane;
  end

  // return flit registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_head <= 1'b0;
      ret_tail <= 1'b0;
    end else begin
      ret_valid <= go && send;
      ret_head <= go && send && head_pending;
      ret_tail <= go && send && send_tail;
    end
  end

  wcg_clock_gate u_ret_gate (
    .clk(clk),
    .enable(go && send),
    .scan_en(scan_en),
    .gated_clk(ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_data <= flit_next;
  end

endmodule
