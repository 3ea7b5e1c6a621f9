--- a/rtl/wcg_mesh_port.sv
+++ b/rtl/wcg_mesh_port.sv
@@ -6,6 +6,7 @@
   input  logic                 rst_local_n,
   input  logic                 scan_en,
 
+  input  logic [3:0]           pool,
   input  logic                 take,
   input  logic                 flit_valid,
   input  logic                 flit_head,
@@ -20,14 +21,17 @@
   input  logic                 mesh_credit
 );
 
-  logic [3:0] credit_count;
-  logic       credit_q;
-  logic       flit_clk;
+  logic signed [4:0] credit_count;
+  logic [3:0]        pool_near;
+  logic [3:0]        pool_used;
+  logic signed [4:0] pool_change;
+  logic              credit_q;
+  logic              flit_clk;
 
   // The credit pulse is registered at the port: it arrives 300 to 1,100 ps
   // after the clock pin, which leaves no room for the counter's logic between
-  // setup and hold. The extra cycle lengthens the credit loop to MESH_CREDITS
-  // cycles with the router's five-cycle return, so one flit per cycle holds.
+  // setup and hold. The extra cycle is one of the three that the gateway adds
+  // to the credit loop.
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
       credit_q <= 1'b0;
@@ -36,17 +40,32 @@
     end
   end
 
+  // Pool register copies. The pool setting comes from the register bank at the
+  // far end of the spine, so it is registered here once before use, and the
+  // pool in force is kept to move the count by the change of the setting.
+  always_ff @(posedge clk) begin
+    if (!rst_local_n) begin
+      pool_near <= 4'(MESH_CREDITS);
+      pool_used <= 4'(MESH_CREDITS);
+    end else begin
+      pool_near <= pool;
+      pool_used <= pool_near;
+    end
+  end
+
+  assign pool_change = $signed({1'b0, pool_near}) - $signed({1'b0, pool_used});
+
   // credit counter
-  assign credit_ok = credit_count != '0;
+  // The count is the pool in force less the flits outstanding. A lowered pool
+  // can take it below zero, and no flit is committed until it is above zero.
+  assign credit_ok = credit_count > 5'sd0;
 
   // the credit is taken when a flit is committed, which is a cycle before a staged flit leaves
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
-      credit_count <= 4'(MESH_CREDITS);
-    end else if (take && !credit_q) begin
-      credit_count <= credit_count - 4'd1;
-    end else if (!take && credit_q) begin
-      credit_count <= credit_count + 4'd1;
+      credit_count <= 5'(MESH_CREDITS);
+    end else begin
+      credit_count <= credit_count + pool_change - 5'(take) + 5'(credit_q);
     end
   end
 
--- a/rtl/wcg_pkg.sv
+++ b/rtl/wcg_pkg.sv
@@ -32,6 +32,7 @@
   localparam logic [6:0] REG_TICK_PERIOD = 7'h42;
   localparam logic [6:0] REG_FILL_LIMIT = 7'h43;
   localparam logic [6:0] REG_FLUSH = 7'h44;
+  localparam logic [6:0] REG_MESH_CREDITS = 7'h45;
 
   localparam int RESET_MAP_SHIFT = 12;
   localparam int RESET_AGE_LIMIT = 16;
--- a/rtl/wcg_reg_bank.sv
+++ b/rtl/wcg_reg_bank.sv
@@ -13,6 +13,7 @@
   output logic [5:0]      map_shift,
   output logic [5:0]      age_limit,
   output logic [6:0]      fill_limit,
+  output logic [3:0]      mesh_credits,
   output logic            age_tick
 );
 
@@ -53,6 +54,7 @@
       age_limit <= 6'(RESET_AGE_LIMIT);
       fill_limit <= 7'(RESET_FILL_LIMIT);
       tick_period <= 16'(RESET_TICK_PERIOD);
+      mesh_credits <= 4'(MESH_CREDITS);
     end else if (config_write) begin
       if (config_index == 7'(REG_MAP_SHIFT) && config_mask[0]) begin
         map_shift <= config_data[5:0];
@@ -69,6 +71,10 @@
       if (config_index == 7'(REG_TICK_PERIOD) && config_mask[1]) begin
         tick_period[15:8] <= config_data[15:8];
       end
+      // a pool of zero would stop the mesh port for good, so such a write is dropped
+      if (config_index == 7'(REG_MESH_CREDITS) && config_mask[0] && config_data[3:0] != '0) begin
+        mesh_credits <= config_data[3:0];
+      end
     end
   end
 
--- a/rtl/wcg_top.sv
+++ b/rtl/wcg_top.sv
@@ -33,6 +33,7 @@
   logic [5:0]                    map_shift;
   logic [5:0]                    age_limit;
   logic [6:0]                    fill_limit;
+  logic [3:0]                    mesh_credits;
   logic                          age_tick;
 
   logic [3:0]                    credit_ok;
@@ -132,6 +133,7 @@
     .map_shift(map_shift),
     .age_limit(age_limit),
     .fill_limit(fill_limit),
+    .mesh_credits(mesh_credits),
     .age_tick(age_tick)
   );
 
@@ -442,6 +444,7 @@
     .rst_port_n(rst_port_n),
     .rst_local_n(rst_local_n),
     .scan_en(scan_en),
+    .pool(mesh_credits),
     .take(mesh_take),
     .flit_valid(flit_valid),
     .flit_head(flit_head),
