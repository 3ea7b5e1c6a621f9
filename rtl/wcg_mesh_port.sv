module wcg_mesh_port
  import wcg_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_port_n,
  input  logic                 rst_local_n,
  input  logic                 scan_en,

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

  logic [3:0] credit_count;
  logic       flit_clk;

  // credit counter
  assign credit_ok = credit_count != '0;

  // the credit is taken when a flit is committed, which is a cycle before a staged flit leaves
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      credit_count <= 4'(MESH_CREDITS);
    end else if (take && !mesh_credit) begin
      credit_count <= credit_count - 4'd1;
    end else if (!take && mesh_credit) begin
      credit_count <= credit_count + 4'd1;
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
