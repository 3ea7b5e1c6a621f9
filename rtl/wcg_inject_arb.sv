module wcg_inject_arb
  import wcg_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_local_n,
  input  logic                       scan_en,

  input  logic [3:0]                 head_valid,
  input  logic [3:0]                 head_first,
  input  logic [3:0]                 head_last,
  input  logic [3:0][FLIT_BITS-1:0]  head_data,
  output logic [3:0]                 pop,

  input  logic                       leave,

  output logic                       out_valid,
  output logic                       out_head,
  output logic                       out_tail,
  output logic [FLIT_BITS-1:0]       out_data
);

  localparam int STAGE_FLITS = 128;

  logic                 locked;
  logic [1:0]           owner;
  logic [1:0]           next_start;
  logic [1:0]           pick;
  logic                 pick_valid;
  logic [1:0]           grant_index;
  logic [3:0]           grant;
  logic                 room;
  logic                 issue;
  logic [7:0]           staged;
  logic                 flit_clk;
  logic                 grant_first;
  logic                 grant_last;
  logic [FLIT_BITS-1:0] grant_data;

  // round robin pick among heads
  always_comb begin
    pick = next_start;
    pick_valid = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      if (head_valid[2'(next_start + 2'(step))]) begin
        pick = 2'(next_start + 2'(step));
        pick_valid = 1'b1;
      end
    end
  end

  // grant held to the tail
  assign grant_index = locked ? owner : pick;

  for (genvar k = 0; k < 4; k++) begin : g_grant
    assign grant[k] = grant_index == 2'(k) && head_valid[k] && (locked || pick_valid);
  end

  // every flit issued has a staging slot reserved, so nothing after this register ever stalls
  assign room = staged < 8'(STAGE_FLITS);
  assign issue = |grant && room;
  assign pop = room ? grant : '0;

  always_comb begin
    grant_first = 1'b0;
    grant_last = 1'b0;
    grant_data = '0;
    for (int k = 0; k < 4; k++) begin
      grant_first = grant_first | (grant[k] & head_first[k]);
      grant_last = grant_last | (grant[k] & head_last[k]);
      grant_data = grant_data | ({FLIT_BITS{grant[k]}} & head_data[k]);
    end
  end

  // packet lock
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      locked <= 1'b0;
      owner <= '0;
      next_start <= '0;
    end else if (issue) begin
      locked <= !grant_last;
      owner <= grant_index;
      if (!locked) begin
        next_start <= grant_index + 2'd1;
      end
    end
  end

  // staging reservation
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      staged <= '0;
    end else if (issue && !leave) begin
      staged <= staged + 8'd1;
    end else if (!issue && leave) begin
      staged <= staged - 8'd1;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= issue;
    end
  end

  wcg_clock_gate u_flit_gate (
    .clk(clk),
    .enable(issue || !rst_local_n),
    .scan_en(scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (!rst_local_n) begin
      out_head <= 1'b0;
      out_tail <= 1'b0;
    end else begin
      out_head <= grant_first;
      out_tail <= grant_last;
    end
  end

  always_ff @(posedge flit_clk) begin
    out_data <= grant_data;
  end

endmodule
