module wcg_reg_bank
  import wcg_pkg::*;
(
  input  logic            clk,
  input  logic            rst_local_n,
  input  logic            scan_en,
  input  logic            config_write,
  input  logic [6:0]      config_index,
  input  logic [1:0]      config_mask,
  input  logic [15:0]     config_data,
  output logic            config_flush,
  output logic [63:0][7:0] dest_map,
  output logic [5:0]      map_shift,
  output logic [5:0]      age_limit,
  output logic [6:0]      fill_limit,
  output logic [3:0]      mesh_credits,
  output logic            age_tick
);

  logic [15:0] tick_period;
  logic [15:0] tick_count;
  logic [16:0] tick_count_next;

  // command decode
  assign config_flush = config_index == 7'(REG_FLUSH) && config_mask[0];

  // destination map
  for (genvar i = 0; i < 64; i++) begin : g_dest_map
    logic       entry_clk;
    logic [7:0] entry;

    wcg_clock_gate u_entry_gate (
      .clk(clk),
      .enable((config_write && config_index == 7'(REG_DEST_MAP + i) && config_mask[0]) || !rst_local_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_local_n) begin
        entry <= 8'(i);
      end else begin
        entry <= config_data[7:0];
      end
    end

    assign dest_map[i] = entry;
  end

  // settings
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      map_shift <= 6'(RESET_MAP_SHIFT);
      age_limit <= 6'(RESET_AGE_LIMIT);
      fill_limit <= 7'(RESET_FILL_LIMIT);
      tick_period <= 16'(RESET_TICK_PERIOD);
      mesh_credits <= 4'(MESH_CREDITS);
    end else if (config_write) begin
      if (config_index == 7'(REG_MAP_SHIFT) && config_mask[0]) begin
        map_shift <= config_data[5:0];
      end
      if (config_index == 7'(REG_AGE_LIMIT) && config_mask[0]) begin
        age_limit <= config_data[5:0];
      end
      if (config_index == 7'(REG_FILL_LIMIT) && config_mask[0]) begin
        fill_limit <= config_data[6:0];
      end
      if (config_index == 7'(REG_TICK_PERIOD) && config_mask[0]) begin
        tick_period[7:0] <= config_data[7:0];
      end
      if (config_index == 7'(REG_TICK_PERIOD) && config_mask[1]) begin
        tick_period[15:8] <= config_data[15:8];
      end
      // a pool of zero would stop the mesh port for good, so such a write is dropped
      if (config_index == 7'(REG_MESH_CREDITS) && config_mask[0] && config_data[3:0] != '0) begin
        mesh_credits <= config_data[3:0];
      end
    end
  end

  // age tick prescaler
  assign tick_count_next = {1'b0, tick_count} + 17'd1;

  // the compare is against the count after the increment, so a period lowered below the current count wraps at once
  always_ff @(posedge clk) begin
    if (!rst_local_n || tick_period == '0) begin
      tick_count <= '0;
      age_tick <= 1'b0;
    end else if (tick_count_next >= {1'b0, tick_period}) begin
      tick_count <= '0;
      age_tick <= 1'b1;
    end else begin
      tick_count <= tick_count_next[15:0];
      age_tick <= 1'b0;
    end
  end

endmodule
