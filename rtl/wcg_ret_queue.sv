module wcg_ret_queue
  import wcg_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_local_n,
  input  logic                 scan_en,

  input  logic                 ret_valid,
  input  logic                 ret_head,
  input  logic                 ret_tail,
  input  logic [FLIT_BITS-1:0] ret_data,
  output logic                 ret_credit,

  output logic                 head_valid,
  output logic                 head_first,
  output logic                 head_last,
  output logic [FLIT_BITS-1:0] head_data,
  input  logic                 pop
);

  localparam int SLOTS = RET_CREDITS;

  logic [FLIT_BITS+1:0]       slot [SLOTS];
  logic [SLOTS-1:0]           slot_clk;
  logic [SLOTS-1:0]           write_slot;
  logic [SLOTS-1:0]           read_slot;
  logic [FLIT_BITS+1:0]       head_flit;
  logic [$clog2(SLOTS+1)-1:0] fill;

  // flit slots
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic [FLIT_BITS+1:0] flit;

    wcg_clock_gate u_slot_gate (
      .clk(clk),
      .enable((ret_valid && write_slot[i]) || !rst_local_n),
      .scan_en(scan_en),
      .gated_clk(slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      flit <= {ret_head, ret_tail, ret_data};
    end

    assign slot[i] = flit;
  end

  // one-hot read select keeps the head mux to one and-or level per slot
  always_comb begin
    head_flit = '0;
    for (int i = 0; i < SLOTS; i++) begin
      head_flit = head_flit | ({(FLIT_BITS + 2){read_slot[i]}} & slot[i]);
    end
  end

  assign {head_first, head_last, head_data} = head_flit;
  assign head_valid = fill != '0;

  // pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
      fill <= '0;
    end else begin
      if (ret_valid) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      if (ret_valid && !pop) begin
        fill <= fill + 1'b1;
      end else if (!ret_valid && pop) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ret_credit <= 1'b0;
    end else begin
      ret_credit <= pop;
    end
  end

endmodule
