module wcg_mesh_port
  import wcg_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_port_n,
  input  logic                 rst_local_n,
  input  logic                 scan_en,

  input  logic [3:0]           pool,
  input  logic                 take,
  input  logic                 flit_valid,
  input  logic                 flit_head,
  input  logic                 flit_tail,
  input  logic [FLIT_BITS-1:0] flit_data,
  output logic                 credit_ok,

  output logic                 mesh_valid,
  output logic                 mesh_head,
  output logic                 mesh_tail,
  output logic [FLIT_BITS-1:0] mesh_data,
  input  logic                 mesh_credit
);

  logic signed [4:0] credit_count;
  logic [3:0]        pool_near;
  logic [3:0]        pool_used;
  logic signed [4:0] pool_change;
  logic              credit_q;
  logic              flit_clk;

  // The credit pulse is registered at the port: it arrives 300 to 1,100 ps
  // after the clock pin, which leaves no room for the counter's logic between
  // setup and hold. The extra cycle is one of the three that the gateway adds
  // to the credit loop.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= mesh_credit;
    end
  end

  // Pool register copies. The pool setting comes from the register bank at the
  // far end of the spine, so it is registered here once before use, and the
  // pool in force is kept to move the count by the change of the setting.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      pool_near <= 4'(MESH_CREDITS);
      pool_used <= 4'(MESH_CREDITS);
    end else begin
      pool_near <= pool;
      pool_used <= pool_near;
    end
  end

  assign pool_change = $signed({1'b0, pool_near}) - $signed({1'b0, pool_used});

  // credit counter
  // The count is the pool in force less the flits outstanding. A lowered pool
  // can take it below zero, and no flit is committed until it is above zero.
  assign credit_ok = credit_count > 5'sd0;

  // the credit is taken when a flit is committed, which is a cycle before a staged flit leaves
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      credit_count <= 5'(MESH_CREDITS);
    end else begin
      credit_count <= credit_count + pool_change - 5'(take) + 5'(credit_q);
    end
  end

  // output registers
  // valid is held low while either reset stage is low, so that a reset of one
  // cycle cannot pass a flit that the logic behind it has not yet dropped
  always_ff @(posedge clk) begin
    if (!rst_port_n || !rst_local_n) begin
      mesh_valid <= 1'b0;
    end else begin
      mesh_valid <= flit_valid;
    end
  end

  wcg_clock_gate u_flit_gate (
    .clk(clk),
    .enable(flit_valid || !rst_local_n),
    .scan_en(scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (!rst_local_n) begin
      mesh_head <= 1'b0;
      mesh_tail <= 1'b0;
    end else begin
      mesh_head <= flit_head;
      mesh_tail <= flit_tail;
    end
  end

  always_ff @(posedge flit_clk) begin
    mesh_data <= flit_data;
  end

endmodule
