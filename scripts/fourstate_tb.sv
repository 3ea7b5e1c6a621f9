`timescale 1ns/1ps

// rst_n is low at edges 1 to RESET_EDGES, so the logic reset has acted on every
// register by edge 3, and from then on no control output may be unknown. Data
// inputs are driven unknown whenever their valid is low.
module fourstate_top_tb;

  localparam int RESET_EDGES = 6;
  localparam int CHECK_FROM = 3;
  localparam int IDLE_EDGES = 40;
  localparam int DRAIN_EDGES = 400;
  localparam logic [39:0] FLUSH_ADDR = {28'hfffffff, 7'h44, 5'h00};

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         st_valid = 1'b0;
  logic         st_ready;
  logic [39:0]  st_addr = 'x;
  logic [31:0]  st_mask = 'x;
  logic [255:0] st_data = 'x;
  logic         mesh_valid;
  logic         mesh_head;
  logic         mesh_tail;
  logic [255:0] mesh_data;
  logic         mesh_credit = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = 'x;
  logic [39:0]  scan_out;

  int edge_count = 0;
  int errors = 0;
  int flits = 0;
  int heads = 0;
  int ready_edge = 0;
  logic [3:0] credit_delay = '0;

  wcg_top dut (.*);

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("error: after edge %0d: %s", edge_count, message);
    end
  endtask

  // output checks, half a cycle after each edge
  always @(negedge clk) begin
    if (edge_count == 1) begin
      $display("fourstate wcg_top: after edge 1, st_ready %b, mesh_valid %b, mesh_head %b, mesh_tail %b",
               st_ready, mesh_valid, mesh_head, mesh_tail);
    end
    if (edge_count >= CHECK_FROM) begin
      if ($isunknown(st_ready)) report($sformatf("st_ready is %b", st_ready));
      if ($isunknown(mesh_valid)) report($sformatf("mesh_valid is %b", mesh_valid));
      if ($isunknown(mesh_head)) report($sformatf("mesh_head is %b", mesh_head));
      if ($isunknown(mesh_tail)) report($sformatf("mesh_tail is %b", mesh_tail));
      if ($isunknown(scan_out)) report($sformatf("scan_out is %b", scan_out));
      if (mesh_valid === 1'b1 && $isunknown(mesh_data)) report($sformatf("mesh_data is %h with mesh_valid high", mesh_data));
    end
    if (edge_count >= 2 && edge_count <= RESET_EDGES + 1) begin
      if (st_ready !== 1'b0) report($sformatf("st_ready is %b in reset", st_ready));
      if (mesh_valid !== 1'b0) report($sformatf("mesh_valid is %b in reset", mesh_valid));
    end
    if (ready_edge == 0 && edge_count > RESET_EDGES + 2 && st_ready === 1'b1) begin
      ready_edge = edge_count;
    end
    if (edge_count == RESET_EDGES + 6 && ready_edge == 0) begin
      report("st_ready is not high four edges after the logic reset ends");
    end
    if (mesh_valid === 1'b1) begin
      flits++;
      if (mesh_head === 1'b1) heads++;
    end
  end

  // router credits, three cycles after each flit
  always @(posedge clk) begin
    credit_delay <= {credit_delay[2:0], mesh_valid === 1'b1};
    mesh_credit <= credit_delay[2];
  end

  task automatic store(input logic [39:0] addr, input logic [31:0] mask, input logic [255:0] data);
    st_valid <= 1'b1;
    st_addr <= addr;
    st_mask <= mask;
    st_data <= data;
    do @(posedge clk); while (st_ready !== 1'b1);
    st_valid <= 1'b0;
    st_addr <= 'x;
    st_mask <= 'x;
    st_data <= 'x;
  endtask

  function automatic logic [255:0] half_dense(input int seed);
    logic [255:0] data;
    for (int lane = 0; lane < 16; lane++) begin
      data[16*lane +: 16] = lane[0] ? 16'h0 : 16'(16'h3f80 + seed * 16 + lane);
    end
    return data;
  endfunction

  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (IDLE_EDGES) @(posedge clk);

    // a full line in slice 0, evicted by its fill count
    store(40'h00_1234_5000, 32'hffff_ffff, half_dense(1));
    store(40'h00_1234_5020, 32'hffff_ffff, half_dense(2));

    // open halves in slices 1 to 3, then a flush
    store(40'h00_0000_a040, 32'hffff_ffff, half_dense(3));
    store(40'h00_0000_a0a0, 32'h0000_ff0f, half_dense(4));
    store(40'h00_0000_a0c0, 32'hf0f0_f0f0, half_dense(5));
    store(FLUSH_ADDR, 32'h0000_0001, '0);
    repeat (DRAIN_EDGES) @(posedge clk);

    if (flits == 0) report("no flit left the mesh port, so the stimulus was not seen");
    $display("fourstate wcg_top: %0d edges, %0d flits in %0d packets, %0d errors, st_ready high after edge %0d",
             edge_count, flits, heads, errors, ready_edge);
    $display("fourstate wcg_top: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule

module fourstate_slice_tb;

  localparam int RESET_EDGES = 6;
  localparam int CHECK_FROM = 3;
  localparam int IDLE_EDGES = 40;
  localparam int DRAIN_EDGES = 300;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;
  logic [1:0]   slice_id = 2'd0;
  logic         dist_valid = 1'b0;
  logic         dist_flush = 'x;
  logic [31:0]  dist_line = 'x;
  logic         dist_half = 'x;
  logic [7:0]   dist_dest = 'x;
  logic [31:0]  dist_mask = 'x;
  logic [255:0] dist_data = 'x;
  logic         dist_credit;
  logic         ret_valid;
  logic         ret_head;
  logic         ret_tail;
  logic [255:0] ret_data;
  logic         ret_credit = 1'b0;
  logic         cfg_age_tick = 1'b0;
  logic [5:0]   cfg_age_limit = 6'd16;
  logic [6:0]   cfg_fill_limit = 7'd64;

  int edge_count = 0;
  int errors = 0;
  int flits = 0;
  int heads = 0;
  int credits = 6;
  logic [3:0] credit_delay = '0;

  wcg_slice dut (.*);

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("error: after edge %0d: %s", edge_count, message);
    end
  endtask

  // output checks, half a cycle after each edge
  always @(negedge clk) begin
    if (edge_count == 1) begin
      $display("fourstate wcg_slice: after edge 1, ret_valid %b, ret_head %b, ret_tail %b, dist_credit %b",
               ret_valid, ret_head, ret_tail, dist_credit);
    end
    if (edge_count >= CHECK_FROM) begin
      if ($isunknown(ret_valid)) report($sformatf("ret_valid is %b", ret_valid));
      if ($isunknown(ret_head)) report($sformatf("ret_head is %b", ret_head));
      if ($isunknown(ret_tail)) report($sformatf("ret_tail is %b", ret_tail));
      if ($isunknown(dist_credit)) report($sformatf("dist_credit is %b", dist_credit));
      if ($isunknown(scan_out)) report($sformatf("scan_out is %b", scan_out));
      if (ret_valid === 1'b1 && $isunknown(ret_data)) report($sformatf("ret_data is %h with ret_valid high", ret_data));
    end
    if (ret_valid === 1'b1) begin
      flits++;
      if (ret_head === 1'b1) heads++;
    end
  end

  // return queue credits, three cycles after each flit
  always @(posedge clk) begin
    credit_delay <= {credit_delay[2:0], ret_valid === 1'b1};
    ret_credit <= credit_delay[2];
    if (edge_count > RESET_EDGES + 2 && dist_credit === 1'b1) begin
      credits++;
    end
  end

  task automatic send(input logic flush, input logic [39:0] addr, input logic [31:0] mask, input logic [255:0] data);
    while (credits == 0) @(posedge clk);
    dist_valid <= 1'b1;
    dist_flush <= flush;
    dist_line <= addr[39:8];
    dist_half <= addr[5];
    dist_dest <= addr[19:12];
    dist_mask <= mask;
    dist_data <= data;
    credits--;
    @(posedge clk);
    dist_valid <= 1'b0;
    dist_flush <= 'x;
    dist_line <= 'x;
    dist_half <= 'x;
    dist_dest <= 'x;
    dist_mask <= 'x;
    dist_data <= 'x;
  endtask

  function automatic logic [255:0] half_dense(input int seed);
    logic [255:0] data;
    for (int lane = 0; lane < 16; lane++) begin
      data[16*lane +: 16] = lane[0] ? 16'h0 : 16'(16'h3f80 + seed * 16 + lane);
    end
    return data;
  endfunction

  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (IDLE_EDGES) @(posedge clk);

    // a full line, evicted by its fill count
    send(1'b0, 40'h00_1234_5000, 32'hffff_ffff, half_dense(1));
    send(1'b0, 40'h00_1234_5020, 32'hffff_ffff, half_dense(2));

    // open lines, then a flush
    send(1'b0, 40'h00_0000_a000, 32'hffff_ffff, half_dense(3));
    send(1'b0, 40'h00_0000_a120, 32'h0000_ff0f, half_dense(4));
    send(1'b0, 40'h00_0000_a200, 32'hf0f0_f0f0, half_dense(5));
    send(1'b1, 40'h00_0000_0000, 32'h0000_0000, '0);
    repeat (DRAIN_EDGES) @(posedge clk);

    if (flits == 0) report("no flit left the return port, so the stimulus was not seen");
    $display("fourstate wcg_slice: %0d edges, %0d flits in %0d packets, %0d errors",
             edge_count, flits, heads, errors);
    $display("fourstate wcg_slice: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
