module wcg_dist_port
  import wcg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_local_n,
  input  logic                    scan_en,

  input  logic                    send,
  input  logic                    beat_flush,
  input  logic [31:0]             beat_line,
  input  logic                    beat_half,
  input  logic [7:0]              beat_dest,
  input  logic [BEAT_BYTES-1:0]   beat_mask,
  input  logic [8*BEAT_BYTES-1:0] beat_data,
  output logic                    credit_ok,

  output logic                    dist_valid,
  output logic                    dist_flush,
  output logic [31:0]             dist_line,
  output logic                    dist_half,
  output logic [7:0]              dist_dest,
  output logic [BEAT_BYTES-1:0]   dist_mask,
  output logic [8*BEAT_BYTES-1:0] dist_data,
  input  logic                    dist_credit
);

  logic [2:0] credit_count;
  logic       beat_clk;

  // credit counter
  assign credit_ok = credit_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      credit_count <= 3'(DIST_CREDITS);
    end else if (send && !dist_credit) begin
      credit_count <= credit_count - 3'd1;
    end else if (!send && dist_credit) begin
      credit_count <= credit_count + 3'd1;
    end
  end

  // distribution register
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      dist_valid <= 1'b0;
    end else begin
      dist_valid <= send;
    end
  end

  wcg_clock_gate u_beat_gate (
    .clk(clk),
    .enable(send || !rst_local_n),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_local_n) begin
      dist_flush <= 1'b0;
    end else begin
      dist_flush <= beat_flush;
    end
  end

  always_ff @(posedge beat_clk) begin
    dist_line <= beat_line;
    dist_half <= beat_half;
    dist_dest <= beat_dest;
    dist_mask <= beat_mask;
    dist_data <= beat_data;
  end

endmodule
