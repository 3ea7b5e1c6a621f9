--- a/tb/wcg_ref_pkg.sv
+++ b/tb/wcg_ref_pkg.sv
@@ -4,6 +4,8 @@ package wcg_ref_pkg;
 
   localparam logic [27:0] CONFIG_PAGE = 28'hFFFFFFF;
   localparam int COUNT_END = 63;
+  localparam logic [6:0] MESH_POOL_REGISTER = 7'h45;
+  localparam int MESH_POOL_RESET = 8;
 
   typedef logic [33:0] line_address_t;
   typedef logic [511:0] line_data_t;
@@ -103,6 +105,7 @@ package wcg_ref_pkg;
     logic [5:0] age_limit;
     logic [15:0] tick_period;
     logic [6:0] fill_limit;
+    logic [3:0] mesh_pool;
 
     // lines that may still be open, for their destination
     bit line_open [line_address_t];
@@ -143,6 +146,7 @@ package wcg_ref_pkg;
       age_limit = 6'(RESET_AGE_LIMIT);
       tick_period = 16'(RESET_TICK_PERIOD);
       fill_limit = 7'(RESET_FILL_LIMIT);
+      mesh_pool = 4'(MESH_POOL_RESET);
       line_open.delete();
       line_dest.delete();
       line_written.delete();
@@ -179,6 +183,7 @@ package wcg_ref_pkg;
         REG_AGE_LIMIT: old_value = 64'(age_limit);
         REG_TICK_PERIOD: old_value = 64'(tick_period);
         REG_FILL_LIMIT: old_value = 64'(fill_limit);
+        MESH_POOL_REGISTER: old_value = 64'(mesh_pool);
         default: old_value = (index < 64) ? 64'(dest_map[index]) : '0;
       endcase
       new_value = old_value;
@@ -197,6 +202,8 @@ package wcg_ref_pkg;
         fill_limit = new_value[6:0];
       else if (index == REG_FLUSH && mask[0])
         flush();
+      else if (index == MESH_POOL_REGISTER && new_value[3:0] != 4'd0)
+        mesh_pool = new_value[3:0];
     endfunction
 
     function void flush();
--- a/tb/wcg_tb.sv
+++ b/tb/wcg_tb.sv
@@ -15,6 +15,12 @@ module wcg_tb;
     line_address_t address;
   } head_t;
 
+  typedef struct {
+    int cycle;
+    int pool;
+    bit settled;
+  } pool_step_t;
+
   logic clk = 1'b0;
   logic rst_n = 1'b0;
   logic st_valid = 1'b0;
@@ -75,13 +81,19 @@ module wcg_tb;
   int stores_taken = 0;
 
   // router state
-  int credit_count = MESH_CREDITS;
+  int outstanding = 0;
   int credit_due [$];
   bit credit_hold = 1'b0;
+  int credit_release = 0;
   int credit_delay_low = 3;
   int credit_delay_high = 3;
   bit pulse_in_reset = 1'b1;
 
+  // pool in force as the router sees it
+  int pool_known = MESH_POOL_RESET;
+  pool_step_t pool_steps [$];
+  bit settled_beat [int];
+
   // receiver state
   bit in_packet = 1'b0;
   logic [255:0] packet_flits [$];
@@ -93,6 +105,8 @@ module wcg_tb;
 
   // flits sent, and cycles in which the router held every credit, up to each cycle
   int flits_at [int];
+  int credits_seen = 0;
+  int credits_at [int];
   int starved_total = 0;
   int starved_at [int];
 
@@ -117,6 +131,41 @@ module wcg_tb;
     return int'($urandom_range(credit_delay_high, credit_delay_low));
   endfunction
 
+  // For a write accepted at edge c with no beat waiting ahead of it, the count moves at edge c + 3
+  // and every flit committed from cycle c + 4 on counts against the new pool. A flit is on the port
+  // one cycle after its commit through the bypass and two from the staging FIFO, so the old pool
+  // alone holds up to cycle c + 4, either pool in cycle c + 5, and the new pool alone from c + 6.
+  // A write with a beat ahead of it moves the count later, so either pool is then allowed from
+  // cycle c + 5 until both ports have been idle with every credit back. The tests mark the writes
+  // that have no beat ahead of them (settled).
+  localparam int NEW_POOL_FIRST = 5;
+  localparam int NEW_POOL_ONLY = 6;
+
+  function automatic int pool_limit(int at);
+    int limit = pool_known;
+    foreach (pool_steps[i]) begin
+      if (at < pool_steps[i].cycle + NEW_POOL_FIRST)
+        break;
+      if (pool_steps[i].settled && at >= pool_steps[i].cycle + NEW_POOL_ONLY)
+        limit = pool_steps[i].pool;
+      else if (pool_steps[i].pool > limit)
+        limit = pool_steps[i].pool;
+    end
+    return limit;
+  endfunction
+
+  function automatic void retire_pool_steps(bit idle);
+    int last = -1;
+    foreach (pool_steps[i])
+      if (cycle >= pool_steps[i].cycle + NEW_POOL_ONLY && (idle || pool_steps[i].settled))
+        last = i;
+    if (last >= 0) begin
+      pool_known = pool_steps[last].pool;
+      for (int i = 0; i <= last; i++)
+        void'(pool_steps.pop_front());
+    end
+  endfunction
+
   // port monitors, router and receiver
   always @(posedge clk) begin
     bit in_reset;
@@ -138,8 +187,10 @@ module wcg_tb;
       if (mesh_valid)
         fail("flit sent while in reset");
       model.reset();
-      credit_count = MESH_CREDITS;
+      outstanding = 0;
       credit_due.delete();
+      pool_known = MESH_POOL_RESET;
+      pool_steps.delete();
       in_packet = 1'b0;
       packet_flits.delete();
       head_log.delete();
@@ -159,6 +210,13 @@ module wcg_tb;
           if (!model.is_config(beat.address))
             stores_taken++;
           model.accept(beat.address, beat.mask, beat.data);
+          if (model.is_config(beat.address) && beat.address[11:5] == MESH_POOL_REGISTER) begin
+            pool_step_t step;
+            step.cycle = cycle;
+            step.pool = int'(model.mesh_pool);
+            step.settled = settled_beat.exists(beat.id);
+            pool_steps.push_back(step);
+          end
         end
         beat_taken = 1'b1;
         await_first_beat = 1'b0;
@@ -171,9 +229,9 @@ module wcg_tb;
 
       // mesh port
       if (mesh_valid) begin
-        if (credit_count == 0)
-          fail("flit sent without a credit");
-        credit_count--;
+        outstanding++;
+        if (outstanding > pool_limit(cycle))
+          fail($sformatf("flit sent with %0d flits outstanding, pool %0d", outstanding, pool_limit(cycle)));
         credit_due.push_back(cycle + credit_delay());
         flits_seen++;
         last_flit_cycle = cycle;
@@ -212,15 +270,21 @@ module wcg_tb;
           end
         end
       end
-      if (mesh_credit)
-        credit_count++;
-      if (credit_count > MESH_CREDITS)
+      if (mesh_credit) begin
+        outstanding--;
+        credits_seen++;
+      end
+      if (outstanding < 0)
         fail("router model returned more credits than flits");
+
+      // no beat can still wait once both ports have been idle with every credit back
+      retire_pool_steps(outstanding == 0 && cycle - last_flit_cycle >= 64 && cycle - last_accept_cycle >= 64);
     end
 
-    if (credit_count == 0)
+    if (outstanding >= pool_limit(cycle + 1))
       starved_total++;
     flits_at[cycle] = flits_seen;
+    credits_at[cycle] = credits_seen;
     starved_at[cycle] = starved_total;
 
     if (cycle == ready_deadline) begin
@@ -256,9 +320,11 @@ module wcg_tb;
     if (!reset_seen_2) begin
       if (pulse_in_reset)
         mesh_credit = 1'($urandom_range(1, 0));
-    end else if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
+    end else if ((!credit_hold || credit_release > 0) && credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
       mesh_credit = 1'b1;
       void'(credit_due.pop_front());
+      if (credit_hold)
+        credit_release--;
     end
   end
 
@@ -396,8 +462,8 @@ module wcg_tb;
     drain();
     if (in_packet)
       fail("packet left open");
-    if (credit_count != MESH_CREDITS)
-      fail($sformatf("router holds %0d credits after the drain", credit_count));
+    if (outstanding != 0)
+      fail($sformatf("router holds %0d credits after the drain", outstanding));
     compare("final contents");
     $display("stores %0d, configuration beats %0d, packets %0d, flits %0d, records %0d",
              model.stores_accepted, model.configs_accepted, packets_seen, flits_seen, model.records_received);
@@ -1025,8 +1091,8 @@ module wcg_tb;
     wait_cycles(700);
     if (ready_low_cycles == low_before)
       fail("st_ready never fell with the mesh stalled");
-    if (credit_count != 0)
-      fail($sformatf("gateway stalled with %0d credits unused", credit_count));
+    if (outstanding != pool_limit(cycle))
+      fail($sformatf("gateway stalled with %0d credits unused", pool_limit(cycle) - outstanding));
     credit_hold = 1'b0;
     wait_sent();
     drain();
@@ -1176,6 +1242,10 @@ module wcg_tb;
     int id;
     int spread;
     max_cycles = 30000;
+
+    // the reset pool, before the sweep of unlisted indices below writes all ones to MESH_CREDITS
+    pool_reset_value(16'hC000);
+
     set_credit_delay(1, 6);
     void'(write_register(REG_TICK_PERIOD, 0));
 
@@ -1296,6 +1366,11 @@ module wcg_tb;
     fill_edges(49, 16'h3580, 16);
     fill_edges(1, 16'h3590, 20);
     void'(write_register(REG_FILL_LIMIT, 64));
+
+    // pool 15 from the sweep, writes that leave it, and the pool's limits
+    pool_start();
+    pool_ignored_writes(15, 16'hC010);
+    pool_limits();
     finish_test();
   endtask
 
@@ -1369,6 +1444,9 @@ module wcg_tb;
       wait_sent();
       drain();
     end
+
+    pool_start();
+    pool_across_reset();
     finish_test();
   endtask
 
@@ -1497,7 +1575,7 @@ module wcg_tb;
     int first_id;
     int last_id;
     real rate;
-    max_cycles = 20000;
+    max_cycles = 30000;
     set_credit_delay(5, 5);
     gap_percent = 0;
     wait_sent();
@@ -1508,6 +1586,7 @@ module wcg_tb;
     if (rate < 1.0)
       fail($sformatf("one-slice store rate %.3f below one store per cycle", rate));
     slow_router_rate();
+    pool_rule_rates();
     finish_test();
   endtask
 
@@ -1598,10 +1677,368 @@ module wcg_tb;
         @(negedge clk);
     end
     wait_sent();
-    gap_percent = 0;
+
+    pool_start();
+    pool_changes();
     finish_test();
   endtask
 
+  // pool writes, settled when the test knows that no beat waits ahead of the write
+  function automatic int write_pool(logic [63:0] value, bit settled, logic [7:0] byte_mask = 8'hFF);
+    int id = write_register(MESH_POOL_REGISTER, value, byte_mask);
+    if (settled)
+      settled_beat[id] = 1'b1;
+    return id;
+  endfunction
+
+  // Lines of 32 nonzero elements, about three flits each. Thirty-two of them fit in the gateway
+  // with the router holding every credit, so no beat waits for a slice, and the pool writes that
+  // follow are settled. A store port held back would show that this no longer holds.
+  task automatic load_lines(int page, int lines);
+    int first_id;
+    int last_id;
+    int low_before = ready_low_cycles;
+    stream_lines(line_at(page, 0, 0), lines, 64, 16, first_id, last_id);
+    wait_sent();
+    if (ready_low_cycles != low_before)
+      fail("store port held back while lines were loaded");
+  endtask
+
+  // with the router holding its credits, the gateway sends until exactly the pool is outstanding
+  task automatic expect_held(int pool, string what);
+    wait_sent();
+    wait_cycles(40);
+    while (cycle - last_flit_cycle < 40)
+      @(negedge clk);
+    if (outstanding != pool)
+      fail($sformatf("%s: %0d flits outstanding against a router holding its credits, expected %0d",
+                     what, outstanding, pool));
+  endtask
+
+  task automatic return_credits(int count);
+    credit_release = count;
+    while (credit_release > 0)
+      @(negedge clk);
+  endtask
+
+  localparam real POOL_RATE_TOLERANCE = 0.005;
+
+  // Mesh rate with flits waiting in the staging FIFO. The router returns each credit delay cycles
+  // after its flit, and with the count at zero a pulse sampled at edge e brings the next flit from
+  // the FIFO onto the port in cycle e + 4, so a pool below delay + 4 carries pool / (delay + 4).
+  function automatic real predicted_rate(int pool, int delay);
+    if (pool >= delay + 4)
+      return 1.0;
+    return real'(pool) / real'(delay + 4);
+  endfunction
+
+  // Flit rate with the mesh port held busy by full lines. With staged set, the router first holds
+  // its credits until sixteen lines wait in the staging FIFO, and the stream keeps it from emptying.
+  task automatic pool_flit_rate(int pool, int delay, int page, int lines, bit staged, output real rate);
+    int first_id;
+    int last_id;
+    int start;
+    int stop;
+    wait_quiet(50);
+    void'(write_pool(64'(pool), 1'b1));
+    set_credit_delay(delay, delay);
+    if (staged) begin
+      credit_hold = 1'b1;
+      load_lines(page + 16'h0080, 16);
+      expect_held(pool, $sformatf("pool %0d before the rate", pool));
+    end
+    stream_lines(line_at(page, 0, 0), lines, 64, 16, first_id, last_id);
+    credit_hold = 1'b0;
+    wait_sent();
+    start = accept_cycle[first_id] + 100;
+    stop = start + 700;
+    while (cycle <= stop)
+      @(negedge clk);
+    rate = real'(flits_at[stop] - flits_at[start]) / real'(stop - start);
+    $display("pool %0d, %0d-cycle credit return: %0d flits in %0d cycles, rate %.3f", pool, delay,
+             flits_at[stop] - flits_at[start], stop - start, rate);
+  endtask
+
+  task automatic check_flit_rate(int pool, int delay, real expected, real rate);
+    if (rate < expected - POOL_RATE_TOLERANCE || rate > expected + POOL_RATE_TOLERANCE)
+      fail($sformatf("pool %0d, %0d-cycle credit return: flit rate %.3f, expected %.3f within %.3f",
+                     pool, delay, rate, expected, POOL_RATE_TOLERANCE));
+  endtask
+
+  // store rate of whole lines at half density, one destination per line
+  task automatic pool_store_rate(int pool, int delay, int page, int lines, output real rate);
+    int first_id;
+    int last_id;
+    wait_quiet(50);
+    void'(write_pool(64'(pool), 1'b1));
+    void'(write_register(REG_MAP_SHIFT, 6));
+    set_credit_delay(delay, delay);
+    stream_lines(line_at(page, 0, 0), lines, 64, 8, first_id, last_id);
+    wait_sent();
+    rate = store_rate(first_id + 200, last_id - 200);
+    $display("pool %0d, %0d-cycle credit return: store rate %.3f", pool, delay, rate);
+    void'(flush_all());
+    void'(write_register(REG_MAP_SHIFT, 12));
+  endtask
+
+  // registers at their reset values with the gateway quiet, so that whole lines leave as they fill
+  task automatic pool_start();
+    credit_hold = 1'b0;
+    gap_percent = 0;
+    set_credit_delay(3, 6);
+    drain();
+    void'(write_register(REG_MAP_SHIFT, RESET_MAP_SHIFT));
+    void'(write_register(REG_AGE_LIMIT, RESET_AGE_LIMIT));
+    void'(write_register(REG_TICK_PERIOD, RESET_TICK_PERIOD));
+    void'(write_register(REG_FILL_LIMIT, RESET_FILL_LIMIT));
+    wait_quiet(40);
+  endtask
+
+  // reset pool against a router that holds its credits
+  task automatic pool_reset_value(int page);
+    set_credit_delay(3, 6);
+    credit_hold = 1'b1;
+    load_lines(page, 32);
+    expect_held(MESH_POOL_RESET, "reset pool");
+    credit_hold = 1'b0;
+    wait_quiet(40);
+  endtask
+
+  // a write of 0, one without st_mask[0], and two with bits above [3:0] only
+  task automatic pool_ignored_writes(int pool, int page);
+    void'(write_pool(0, 1'b1));
+    void'(write_pool(64'h3, 1'b1, 8'hFE));
+    void'(write_pool(64'h10, 1'b1));
+    void'(write_pool(64'h1F0, 1'b1));
+    credit_hold = 1'b1;
+    load_lines(page, 32);
+    expect_held(pool, "after writes that leave the pool");
+    credit_hold = 1'b0;
+    wait_quiet(40);
+  endtask
+
+  // integration rule for the pool, at two return times
+  task automatic pool_rule_rates();
+    real rate;
+    pool_flit_rate(10, 6, 16'hC100, 400, 1'b1, rate);
+    $display("FIGURE pool_rule_flit_rate %.3f", rate);
+    check_flit_rate(10, 6, predicted_rate(10, 6), rate);
+    pool_flit_rate(9, 6, 16'hC200, 400, 1'b1, rate);
+    $display("FIGURE pool_short_flit_rate %.3f", rate);
+    check_flit_rate(9, 6, predicted_rate(9, 6), rate);
+    pool_flit_rate(12, 8, 16'hC300, 400, 1'b1, rate);
+    check_flit_rate(12, 8, predicted_rate(12, 8), rate);
+    pool_flit_rate(11, 8, 16'hC400, 400, 1'b1, rate);
+    check_flit_rate(11, 8, predicted_rate(11, 8), rate);
+
+    // With the staging FIFO empty, a pulse sampled at edge e brings the next flit onto the port in
+    // cycle e + 3 through the bypass, so one credit less still keeps up.
+    pool_flit_rate(9, 6, 16'hC500, 400, 1'b0, rate);
+    check_flit_rate(9, 6, 1.0, rate);
+
+    pool_store_rate(10, 6, 16'hC600, 2500, rate);
+    $display("FIGURE pool_rule_store_rate %.3f", rate);
+    if (rate < 1.0)
+      fail($sformatf("store rate %.3f below one store per cycle with pool 10 and a six-cycle return", rate));
+  endtask
+
+  // raised and lowered with flits outstanding
+  task automatic pool_changes();
+    int id;
+    int first_id;
+    int last_id;
+    int values [5] = '{8, 3, 15, 1, 8};
+    set_credit_delay(2, 7);
+    void'(write_pool(8, 1'b1));
+
+    // held credits returned one group at a time
+    credit_hold = 1'b1;
+    load_lines(16'hC600, 32);
+    expect_held(8, "pool 8");
+    void'(write_pool(3, 1'b1));
+    expect_held(8, "pool lowered to 3 with 8 outstanding");
+    return_credits(5);
+    expect_held(3, "five credits back under pool 3");
+    return_credits(1);
+    expect_held(3, "a sixth credit back under pool 3");
+    void'(write_pool(15, 1'b1));
+    expect_held(15, "pool raised to 15");
+    void'(write_pool(1, 1'b1));
+    expect_held(15, "pool lowered to 1 with 15 outstanding");
+    return_credits(14);
+    expect_held(1, "pool lowered to 1 and fourteen credits back");
+    return_credits(1);
+    expect_held(1, "one more credit back under pool 1");
+    void'(write_pool(8, 1'b1));
+    expect_held(8, "pool back to 8");
+    credit_hold = 1'b0;
+    wait_quiet(40);
+
+    // a write at an edge with a flit sent and a credit counted, the port running at one flit per cycle
+    set_credit_delay(4, 4);
+    void'(write_pool(12, 1'b1));
+    credit_hold = 1'b1;
+    load_lines(16'hC700, 32);
+    expect_held(12, "pool 12");
+    credit_hold = 1'b0;
+    wait_cycles(30);
+    id = write_pool(10, 1'b1);
+    wait_sent();
+    wait_cycles(8);
+    if (count_between(flits_at, accept_cycle[id], accept_cycle[id] + 5) != 5 ||
+        count_between(credits_at, accept_cycle[id], accept_cycle[id] + 5) != 5)
+      fail("the pool write did not meet a flit and a credit in every cycle");
+    credit_hold = 1'b1;
+    expect_held(10, "pool 10 written at one flit per cycle");
+    credit_hold = 1'b0;
+    wait_quiet(40);
+
+    // lowered below the flits outstanding at one flit per cycle, then raised
+    credit_hold = 1'b1;
+    load_lines(16'hC780, 32);
+    expect_held(10, "pool 10");
+    credit_hold = 1'b0;
+    wait_cycles(30);
+    void'(write_pool(5, 1'b1));
+    wait_cycles(20);
+    credit_hold = 1'b1;
+    expect_held(5, "pool 5 written at one flit per cycle");
+    void'(write_pool(14, 1'b1));
+    expect_held(14, "pool 14 with 5 outstanding");
+    credit_hold = 1'b0;
+    wait_quiet(40);
+
+    // writes among stores, where beats may wait ahead of them
+    set_credit_delay(2, 9);
+    foreach (values[v]) begin
+      stream_lines(line_at(16'hC800 + 16 * v, 0, 0), 40, 64, int'($urandom_range(16, 4)), first_id, last_id);
+      void'(write_pool(64'(values[v]), 1'b0));
+      stream_lines(line_at(16'hC808 + 16 * v, 0, 0), 40, 64, int'($urandom_range(16, 4)), first_id, last_id);
+    end
+    wait_sent();
+  endtask
+
+  // pools of 1 and 15, and writes of 0
+  task automatic pool_limits();
+    real rate;
+
+    // one flit outstanding at a time
+    pool_flit_rate(1, 3, 16'hCA00, 80, 1'b1, rate);
+    check_flit_rate(1, 3, predicted_rate(1, 3), rate);
+    credit_hold = 1'b1;
+    load_lines(16'hCA10, 16);
+    expect_held(1, "pool 1");
+    void'(write_pool(0, 1'b1));
+    expect_held(1, "write of 0 with 1 outstanding");
+    return_credits(1);
+    expect_held(1, "write of 0 under pool 1");
+    credit_hold = 1'b0;
+    wait_quiet(40);
+
+    // fifteen outstanding
+    set_credit_delay(3, 6);
+    void'(write_pool(15, 1'b1));
+    credit_hold = 1'b1;
+    load_lines(16'hCA20, 32);
+    expect_held(15, "pool 15");
+    void'(write_pool(0, 1'b1));
+    void'(write_pool(64'h30, 1'b1));
+    void'(write_pool(64'h7, 1'b1, 8'h00));
+    expect_held(15, "writes of 0 with 15 outstanding");
+    return_credits(4);
+    expect_held(15, "writes of 0 under pool 15");
+
+    // neighbouring indices leave the pool
+    void'(write_register(REG_FLUSH, 64'h2, 8'hFE));
+    void'(write_register(7'h47, 64'h2));
+    void'(write_register(7'h4D, 64'h2));
+    void'(write_register(7'h55, 64'h2));
+    void'(write_register(7'h65, 64'h2));
+    void'(write_register(7'h05, 64'h2));
+    expect_held(15, "writes to other indices with 15 outstanding");
+    return_credits(4);
+    expect_held(15, "writes to other indices");
+
+    // bits above the register are ignored
+    void'(write_pool(64'hF3, 1'b1));
+    expect_held(15, "pool 3 written as 0xF3 with 15 outstanding");
+    return_credits(12);
+    expect_held(3, "pool 3 written as 0xF3");
+    credit_hold = 1'b0;
+    wait_quiet(40);
+    pool_flit_rate(15, 11, 16'hCB00, 400, 1'b1, rate);
+    check_flit_rate(15, 11, predicted_rate(15, 11), rate);
+  endtask
+
+  // reset in mid traffic under a written pool, around a write, and a write in the first cycle after reset
+  task automatic pool_across_reset();
+    int id;
+    int first_id;
+    int last_id;
+    pulse_in_reset = 1'b1;
+    set_credit_delay(2, 6);
+    void'(write_pool(13, 1'b1));
+    credit_hold = 1'b1;
+    load_lines(16'hCC00, 32);
+    expect_held(13, "pool 13");
+    credit_hold = 1'b0;
+
+    // the reset comes with stores still queued and 13 flits outstanding
+    stream_lines(line_at(16'hCC10, 0, 0), 40, 64, 12, first_id, last_id);
+    wait_cycles(60);
+    credit_hold = 1'b1;
+    wait_cycles(30);
+    if (outstanding != 13)
+      fail($sformatf("%0d flits outstanding before the reset, expected 13", outstanding));
+    rst_n = 1'b0;
+    wait_cycles(3);
+    rst_n = 1'b1;
+    credit_hold = 1'b0;
+    wait_sent();
+    wait_quiet(40);
+    credit_hold = 1'b1;
+    load_lines(16'hCC20, 32);
+    expect_held(MESH_POOL_RESET, "after a reset in mid traffic");
+    credit_hold = 1'b0;
+    drain();
+
+    // With rst_n first sampled low at edge c + 1, where c is the write's edge, the logic reset meets
+    // the count at edge c + 3, the edge at which the write would move it. Later resets find it moved.
+    for (int delay = 1; delay <= 3; delay++) begin
+      int pool = (delay == 2) ? 14 : 3;
+      credit_hold = 1'b1;
+      load_lines(16'hCD00 + 32 * delay, 32);
+      expect_held(MESH_POOL_RESET, "reset pool before the write");
+      id = write_pool(64'(pool), 1'b1);
+      while (!accept_cycle.exists(id))
+        @(negedge clk);
+      wait_cycles(delay - 1);
+      rst_n = 1'b0;
+      wait_cycles(2);
+      rst_n = 1'b1;
+      credit_hold = 1'b0;
+      wait_quiet(40);
+      credit_hold = 1'b1;
+      load_lines(16'hCD10 + 32 * delay, 32);
+      expect_held(MESH_POOL_RESET, $sformatf("reset sampled %0d edges after a write of %0d", delay, pool));
+      credit_hold = 1'b0;
+      drain();
+    end
+
+    // the write waits through the reset and is taken in the first cycle st_ready is high
+    rst_n = 1'b0;
+    wait_cycles(2);
+    id = write_pool(3, 1'b1);
+    credit_hold = 1'b1;
+    stream_lines(line_at(16'hCC30, 0, 0), 32, 64, 16, first_id, last_id);
+    wait_cycles(2);
+    rst_n = 1'b1;
+    expect_held(3, "write in the first cycle after reset");
+    if (!accept_cycle.exists(id))
+      fail("pool write offered through the reset was never taken");
+    credit_hold = 1'b0;
+  endtask
+
   // run selection
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1622,6 +2059,27 @@ module wcg_tb;
       "packets": test_packets();
       "stride": test_stride();
       "random": test_random();
+      "pool_reset": begin
+        pool_reset_value(16'hC000);
+        pool_ignored_writes(MESH_POOL_RESET, 16'hC010);
+        finish_test();
+      end
+      "pool_rule": begin
+        pool_rule_rates();
+        finish_test();
+      end
+      "pool_change": begin
+        pool_changes();
+        finish_test();
+      end
+      "pool_limits": begin
+        pool_limits();
+        finish_test();
+      end
+      "pool_after_reset": begin
+        pool_across_reset();
+        finish_test();
+      end
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $finish;
