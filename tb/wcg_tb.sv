module wcg_tb;

  import wcg_pkg::*;
  import wcg_ref_pkg::*;

  typedef struct {
    logic [39:0] address;
    logic [31:0] mask;
    logic [255:0] data;
    int id;
  } beat_t;

  typedef struct {
    int head_cycle;
    line_address_t address;
  } head_t;

  typedef struct {
    int cycle;
    int pool;
    bit settled;
  } pool_step_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic st_valid = 1'b0;
  logic st_ready;
  logic [39:0] st_addr = '0;
  logic [31:0] st_mask = '0;
  logic [255:0] st_data = '0;
  logic mesh_valid;
  logic mesh_head;
  logic mesh_tail;
  logic [255:0] mesh_data;
  logic mesh_credit = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  wcg_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_addr(st_addr),
    .st_mask(st_mask),
    .st_data(st_data),
    .mesh_valid(mesh_valid),
    .mesh_head(mesh_head),
    .mesh_tail(mesh_tail),
    .mesh_data(mesh_data),
    .mesh_credit(mesh_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wcg_ref_model model = new();

  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  int cycle = 0;
  int max_cycles = 40000;
  int errors = 0;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // store port driver state
  beat_t beats [$];
  int beat_serial = 0;
  int accept_cycle [int];
  bit beat_taken = 1'b0;
  int gap_percent = 0;
  bit hold_stores = 1'b0;
  int last_accept_cycle = 0;
  int stores_taken = 0;

  // router state
  int outstanding = 0;
  int credit_due [$];
  bit credit_hold = 1'b0;
  int credit_release = 0;
  int credit_delay_low = 3;
  int credit_delay_high = 3;
  bit pulse_in_reset = 1'b1;

  // pool in force as the router sees it
  int pool_known = MESH_POOL_RESET;
  pool_step_t pool_steps [$];
  bit settled_beat [int];

  // receiver state
  bit in_packet = 1'b0;
  logic [255:0] packet_flits [$];
  int packet_head_cycle = 0;
  int last_flit_cycle = 0;
  head_t head_log [$];
  int packets_seen = 0;
  int flits_seen = 0;

  // flits sent, and cycles in which the router held every credit, up to each cycle
  int flits_at [int];
  int credits_seen = 0;
  int credits_at [int];
  int starved_total = 0;
  int starved_at [int];
  int stores_at [int];

  // reset tracking
  logic reset_seen_1 = 1'b0;
  logic reset_seen_2 = 1'b0;
  int ready_deadline = -1;
  int resets_done = 0;
  bit await_first_beat = 1'b0;
  int ready_low_cycles = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (test %s, cycle %0d)", message, test_name, cycle);
    if (errors >= 5) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int credit_delay();
    return int'($urandom_range(credit_delay_high, credit_delay_low));
  endfunction

  // For a write accepted at edge c with no beat waiting ahead of it, the count moves at edge c + 3
  // and every flit committed from cycle c + 4 on counts against the new pool. A flit is on the port
  // one cycle after its commit through the bypass and two from the staging FIFO, so the old pool
  // alone holds up to cycle c + 4, either pool in cycle c + 5, and the new pool alone from c + 6.
  // A write with a beat ahead of it moves the count later, so either pool is then allowed from
  // cycle c + 5 until both ports have been idle with every credit back. The tests mark the writes
  // that have no beat ahead of them (settled).
  localparam int NEW_POOL_FIRST = 5;
  localparam int NEW_POOL_ONLY = 6;

  function automatic int pool_limit(int at);
    int limit = pool_known;
    foreach (pool_steps[i]) begin
      if (at < pool_steps[i].cycle + NEW_POOL_FIRST)
        break;
      if (pool_steps[i].settled && at >= pool_steps[i].cycle + NEW_POOL_ONLY)
        limit = pool_steps[i].pool;
      else if (pool_steps[i].pool > limit)
        limit = pool_steps[i].pool;
    end
    return limit;
  endfunction

  function automatic void retire_pool_steps(bit idle);
    int last = -1;
    foreach (pool_steps[i])
      if (cycle >= pool_steps[i].cycle + NEW_POOL_ONLY && (idle || pool_steps[i].settled))
        last = i;
    if (last >= 0) begin
      pool_known = pool_steps[last].pool;
      for (int i = 0; i <= last; i++)
        void'(pool_steps.pop_front());
    end
  endfunction

  // port monitors, router and receiver
  always @(posedge clk) begin
    bit in_reset;
    cycle++;
    in_reset = !reset_seen_2;
    if (cycle > max_cycles) begin
      fail("watchdog expired");
      $finish;
    end

    // outputs are judged only once the power-up reset can have acted on them
    if (in_reset && cycle <= 2) begin
      model.reset();
    end else if (in_reset) begin
      if (st_valid && st_ready)
        fail("store beat transferred while in reset");
      if (st_ready)
        fail("st_ready high while in reset");
      if (mesh_valid)
        fail("flit sent while in reset");
      model.reset();
      outstanding = 0;
      credit_due.delete();
      pool_known = MESH_POOL_RESET;
      pool_steps.delete();
      in_packet = 1'b0;
      packet_flits.delete();
      head_log.delete();
    end else begin

      // store port
      if (st_valid && st_ready) begin
        beat_t beat;
        string problem;
        if (beats.size() == 0) begin
          fail("transfer with no beat offered");
        end else begin
          beat = beats.pop_front();
          if (beat.address != st_addr || beat.mask != st_mask || beat.data != st_data)
            fail("driver out of step with its queue");
          accept_cycle[beat.id] = cycle;
          last_accept_cycle = cycle;
          if (!model.is_config(beat.address))
            stores_taken++;
          problem = model.accept(beat.address, beat.mask, beat.data, cycle);
          if (problem != "")
            fail(problem);
          if (model.is_config(beat.address) && beat.address[11:5] == MESH_POOL_REGISTER) begin
            pool_step_t step;
            step.cycle = cycle;
            step.pool = int'(model.mesh_pool);
            step.settled = settled_beat.exists(beat.id);
            pool_steps.push_back(step);
          end
        end
        beat_taken = 1'b1;
        await_first_beat = 1'b0;
      end else if (await_first_beat && st_ready) begin
        fail("first cycle of st_ready after reset took no beat");
        await_first_beat = 1'b0;
      end
      if (!st_ready)
        ready_low_cycles++;

      // mesh port
      if (mesh_valid) begin
        outstanding++;
        if (outstanding > pool_limit(cycle))
          fail($sformatf("flit sent with %0d flits outstanding, pool %0d", outstanding, pool_limit(cycle)));
        credit_due.push_back(cycle + credit_delay());
        flits_seen++;
        last_flit_cycle = cycle;
        if (mesh_head) begin
          if (in_packet)
            fail("head flit inside a packet");
          in_packet = 1'b1;
          packet_flits.delete();
          packet_head_cycle = cycle;
        end else if (!in_packet) begin
          fail("flit outside a packet");
        end
        packet_flits.push_back(mesh_data);
        if (packet_flits.size() > MAX_PACKET_FLITS) begin
          fail("packet longer than eight flits");
          packet_flits.delete();
          in_packet = 1'b0;
        end
        if (mesh_tail && in_packet) begin
          string problem;
          in_packet = 1'b0;
          packets_seen++;
          problem = model.parse_packet(packet_flits);
          if (problem != "") begin
            fail($sformatf("packet: %s", problem));
          end else begin
            head_t head;
            head.head_cycle = packet_head_cycle;
            head.address = model.records[0].address;
            head_log.push_back(head);
            foreach (model.records[i]) begin
              problem = model.take_record(model.records[i], i == 0, cycle);
              if (problem != "")
                fail($sformatf("record: %s", problem));
            end
          end
        end
      end
      if (mesh_credit) begin
        outstanding--;
        credits_seen++;
      end
      if (outstanding < 0)
        fail("router model returned more credits than flits");

      // no beat can still wait once both ports have been idle with every credit back
      retire_pool_steps(outstanding == 0 && cycle - last_flit_cycle >= 64 && cycle - last_accept_cycle >= 64);
    end

    if (outstanding >= pool_limit(cycle + 1))
      starved_total++;
    flits_at[cycle] = flits_seen;
    stores_at[cycle] = stores_taken;
    credits_at[cycle] = credits_seen;
    starved_at[cycle] = starved_total;

    if (cycle == ready_deadline) begin
      if (!st_ready)
        fail("st_ready still low four cycles after the logic reset ended");
      ready_deadline = -1;
    end

    if (rst_n && !reset_seen_1 && cycle > 1) begin
      ready_deadline = cycle - 1 + 7;
      await_first_beat = st_valid;
      resets_done++;
    end
    reset_seen_2 = reset_seen_1;
    reset_seen_1 = rst_n;
  end

  // store and credit drivers
  always @(negedge clk) begin
    if (!st_valid || beat_taken) begin
      beat_taken = 1'b0;
      if (beats.size() > 0 && !hold_stores && int'($urandom_range(99, 0)) >= gap_percent) begin
        st_valid = 1'b1;
        st_addr = beats[0].address;
        st_mask = beats[0].mask;
        st_data = beats[0].data;
      end else begin
        st_valid = 1'b0;
      end
    end

    mesh_credit = 1'b0;
    if (!reset_seen_2) begin
      if (pulse_in_reset)
        mesh_credit = 1'($urandom_range(1, 0));
    end else if ((!credit_hold || credit_release > 0) && credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
      mesh_credit = 1'b1;
      void'(credit_due.pop_front());
      if (credit_hold)
        credit_release--;
    end
  end

  // stimulus tasks
  function automatic int push_beat(logic [39:0] address, logic [31:0] mask, logic [255:0] data);
    beat_t beat;
    beat.address = address;
    beat.mask = mask;
    beat.data = data;
    beat.id = beat_serial;
    beat_serial++;
    beats.push_back(beat);
    return beat.id;
  endfunction

  function automatic int store(logic [39:0] address, logic [31:0] mask, logic [255:0] data);
    if (model.is_config(address))
      $fatal(1, "stimulus error: store to the configuration page");
    return push_beat(address, mask, data);
  endfunction

  function automatic int write_register(int index, logic [63:0] value, logic [7:0] byte_mask = 8'hFF);
    logic [255:0] data;
    logic [31:0] mask;
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    data[63:0] = value;
    mask = {24'($urandom), byte_mask};
    return push_beat(config_address(index), mask, data);
  endfunction

  function automatic int flush_all();
    return write_register(REG_FLUSH, {$urandom, $urandom}, 8'h01 | 8'($urandom));
  endfunction

  function automatic logic [39:0] line_at(int page, int index, int slice, int half = 0);
    logic [27:0] page_bits = 28'(page);
    return {page_bits, 4'(index), 2'(slice), 1'(half), 5'd0};
  endfunction

  function automatic line_address_t line_of(logic [39:0] address);
    return address[39:6];
  endfunction

  function automatic logic [15:0] nonzero_element();
    logic [15:0] value = 16'($urandom);
    case ($urandom_range(7, 0))
      0: value = 16'h8000;
      1: value = 16'h0080;
      2: value = 16'(1 << $urandom_range(15, 0));
      default: ;
    endcase
    if (value == 16'h0000)
      value = 16'h8000;
    return value;
  endfunction

  function automatic logic [255:0] half_density(int percent);
    logic [255:0] data = '0;
    for (int i = 0; i < 16; i++)
      if (int'($urandom_range(99, 0)) < percent)
        data[16*i +: 16] = nonzero_element();
    return data;
  endfunction

  function automatic logic [255:0] half_with(int nonzero);
    logic [255:0] data = '0;
    int placed = 0;
    while (placed < nonzero && placed < 16) begin
      int i = int'($urandom_range(15, 0));
      if (data[16*i +: 16] == 16'h0000) begin
        data[16*i +: 16] = nonzero_element();
        placed++;
      end
    end
    return data;
  endfunction

  function automatic logic [31:0] random_mask();
    logic [31:0] mask;
    case ($urandom_range(9, 0))
      0: mask = '1;
      1: mask = 32'h0000FFFF;
      2: mask = 32'hFFFF0000;
      3: mask = 32'hAAAAAAAA;
      4: mask = 32'h55555555;
      5: mask = 32'(1 << $urandom_range(31, 0));
      6: mask = $urandom & $urandom;
      default: mask = $urandom;
    endcase
    return mask;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent();
    while (beats.size() != 0 || st_valid)
      @(negedge clk);
  endtask

  task automatic wait_quiet(int count);
    wait_sent();
    while (cycle - last_flit_cycle < count || cycle - last_accept_cycle < count || in_packet)
      @(negedge clk);
  endtask

  task automatic drain();
    void'(flush_all());
    wait_quiet(200);
  endtask

  task automatic set_credit_delay(int low, int high);
    credit_delay_low = low;
    credit_delay_high = high;
  endtask

  task automatic expect_records(logic [39:0] address, int count, string what);
    int seen = model.records_of(line_of(address));
    if (seen != count)
      fail($sformatf("%s: line %09h has %0d records, expected %0d", what, line_of(address), seen, count));
  endtask

  task automatic compare(string what);
    string problem = model.compare();
    if (problem != "")
      fail($sformatf("%s: %s", what, problem));
  endtask

  function automatic real store_rate(int first_id, int last_id);
    return real'(last_id - first_id) / real'(accept_cycle[last_id] - accept_cycle[first_id]);
  endfunction

  task automatic finish_test();
    drain();
    if (in_packet)
      fail("packet left open");
    if (outstanding != 0)
      fail($sformatf("router holds %0d credits after the drain", outstanding));
    compare("final contents");
    $display("stores %0d, configuration beats %0d, packets %0d, flits %0d, records %0d",
             model.stores_accepted, model.configs_accepted, packets_seen, flits_seen, model.records_received);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // lines filled by two whole stores at a given number of nonzero elements per half
  task automatic stream_lines(logic [39:0] base, int lines, int stride, int nonzero,
                              output int first_id, output int last_id);
    for (int k = 0; k < lines; k++) begin
      logic [39:0] address = base + 40'(k * stride);
      int id0 = store(address, '1, half_with(nonzero));
      int id1 = store(address | 40'h20, '1, half_with(nonzero));
      if (k == 0)
        first_id = id0;
      last_id = id1;
    end
  endtask

  // a byte mask with exactly the given number of bits set
  function automatic logic [31:0] mask_with(int bits);
    logic [31:0] mask = '0;
    int placed = 0;
    while (placed < bits && placed < 32) begin
      int j = int'($urandom_range(31, 0));
      if (!mask[j]) begin
        mask[j] = 1'b1;
        placed++;
      end
    end
    return mask;
  endfunction

  function automatic int count_between(ref int counts [int], input int first, input int last);
    int low = (first < 0) ? 0 : first;
    int high = (last >= cycle) ? cycle - 1 : last;
    if (high < low || !counts.exists(low) || !counts.exists(high))
      return 0;
    return counts[high] - counts[low];
  endfunction

  // the age reaches the limit at the limit-th tick after lookup, which is at most five cycles after
  // acceptance as in the fill timing. the decision follows a cycle later, the head flit within 15
  // cycles and the tail of its packet within 7 flits more.
  localparam int AGE_REACH = 6 + 15 + 7;

  task automatic check_age_window(logic [39:0] address, int id, int limit, int period, string what);
    int arrival = model.first_cycle_of(line_of(address));
    int start;
    int earliest;
    int latest;
    expect_records(address, 1, what);
    if (arrival < 0 || !accept_cycle.exists(id))
      return;
    start = accept_cycle[id];
    earliest = start + (limit - 1) * period + 1;
    latest = start + limit * period + AGE_REACH;
    // lines that age out together queue for the mesh port, so allow the cycles with every credit
    // held and a shared credit round trip for each flit sent ahead
    latest += count_between(starved_at, earliest, arrival)
            + (count_between(flits_at, earliest, arrival) * (credit_delay_high + 4) + MESH_CREDITS - 1) / MESH_CREDITS;
    if (arrival < earliest || arrival > latest)
      fail($sformatf("%s: line %09h left %0d cycles after its store, allowed %0d to %0d",
                     what, line_of(address), arrival - start, earliest - start, latest - start));
  endtask

  // one line in every entry of every slice, aged out at the given AGE_LIMIT
  task automatic age_windows(int limit, int period, int page, int spacing, int nonzero, bit stall);
    logic [39:0] address [4 * LINE_ENTRIES];
    int ids [4 * LINE_ENTRIES];
    int deadline;
    drain();
    void'(write_register(REG_FILL_LIMIT, 64));
    void'(write_register(REG_AGE_LIMIT, 64'(limit)));
    void'(write_register(REG_TICK_PERIOD, 64'(period)));
    wait_sent();
    wait_cycles(8);

    // full lines behind a held mesh fill the staging FIFO and the return queues, so the aged lines
    // then wait in their entries at age 63 across several ticks
    if (stall) begin
      int first_id;
      int last_id;
      credit_hold = 1'b1;
      stream_lines(line_at(page + 8, 0, 0), 56, 64, 16, first_id, last_id);
      wait_sent();
      wait_cycles(100);
    end
    for (int k = 0; k < 4 * LINE_ENTRIES; k++) begin
      address[k] = line_at(page + k / 64, (k / 4) % 16, k % 4, (k / 2) % 2);
      ids[k] = store(address[k], '1, half_with(nonzero));
      if (spacing > 0) begin
        wait_sent();
        wait_cycles(spacing - 1);
      end
    end
    wait_sent();
    if (stall) begin
      wait_cycles(limit * period + 3 * period);
      credit_hold = 1'b0;
    end
    deadline = last_accept_cycle + limit * period + AGE_REACH + 600;
    while (cycle < deadline && model.records_of(line_of(address[4 * LINE_ENTRIES - 1])) == 0)
      @(negedge clk);
    wait_quiet(40);
    for (int k = 0; k < 4 * LINE_ENTRIES; k++)
      check_age_window(address[k], ids[k], limit, period,
                       $sformatf("AGE_LIMIT %0d, TICK_PERIOD %0d", limit, period));
    begin
      int low = 1 << 30;
      int high = 0;
      for (int k = 0; k < 4 * LINE_ENTRIES; k++) begin
        int spread = model.first_cycle_of(line_of(address[k])) - accept_cycle[ids[k]];
        low = (spread < low) ? spread : low;
        high = (spread > high) ? spread : high;
      end
      $display("AGE_LIMIT %0d, TICK_PERIOD %0d: lines left %0d to %0d cycles after their stores",
               limit, period, low, high);
    end
  endtask

  // lines of distinct ages in every entry of one slice, then misses that must take them oldest first
  task automatic victim_order(int slice, int page, int delay);
    int order [$];
    logic [39:0] old_lines [LINE_ENTRIES];
    bit is_old [line_address_t];
    line_address_t seen [$];
    int first_arrival;
    int period = 6;

    // hit order, oldest first, with neighbouring lines of nearly equal age
    for (int r = 0; r < 4; r++)
      for (int g = 0; g < (LINE_ENTRIES + 7) / 8; g++) begin
        if (8 * g + 4 + r < LINE_ENTRIES)
          order.push_back(8 * g + 4 + r);
        if (8 * g + r < LINE_ENTRIES)
          order.push_back(8 * g + r);
      end

    drain();
    first_arrival = model.arrivals.size();
    void'(write_register(REG_FILL_LIMIT, 64));
    void'(write_register(REG_AGE_LIMIT, 63));
    void'(write_register(REG_TICK_PERIOD, 64'(period)));
    for (int e = 0; e < LINE_ENTRIES; e++) begin
      old_lines[e] = line_at(page + e / 16, e % 16, slice);
      is_old[line_of(old_lines[e])] = 1'b1;
      void'(store(old_lines[e], 32'h000000FF, half_density(50)));
    end
    wait_sent();
    wait_cycles(4);
    for (int j = 0; j < LINE_ENTRIES; j++) begin
      void'(store(old_lines[order[j]], 32'h0000FF00, half_density(50)));
      wait_sent();
      wait_cycles(period);
    end
    wait_cycles(period + 2 + delay);
    for (int j = 0; j < LINE_ENTRIES; j++)
      void'(store(line_at(page + 2 + j / 16, j % 16, slice), 32'h00FF0000, half_density(50)));
    wait_sent();
    wait_quiet(60);
    for (int i = first_arrival; i < model.arrivals.size(); i++)
      if (is_old.exists(model.arrivals[i].address))
        seen.push_back(model.arrivals[i].address);
    if (seen.size() != LINE_ENTRIES)
      fail($sformatf("slice %0d: %0d victims for %0d misses", slice, seen.size(), LINE_ENTRIES));
    for (int j = 0; j < seen.size() && j < LINE_ENTRIES; j++)
      if (seen[j] != line_of(old_lines[order[j]])) begin
        fail($sformatf("slice %0d: victim %0d is line %09h, not the oldest line %09h", slice, j,
                       seen[j], line_of(old_lines[order[j]])));
        break;
      end
  endtask

  // Ages one tick period and more apart, with stores to the lines that set them sent alone, so
  // their lookups lie exactly as far apart as their acceptances.
  localparam int AGE_TICK = 8;

  // Lines of distinct ages in every entry of one slice, then a stream of misses. In the pattern M is
  // a miss and a digit k a store to the line that was k-th oldest before the stream, which may have
  // left by then. The victim check replays the slice and knows every age from the tick period.
  task automatic victim_ages(int slice, int page, int ranking, string pattern);
    logic [39:0] lines [LINE_ENTRIES];
    int order [LINE_ENTRIES];
    int groups = LINE_ENTRIES / 8;
    int fillers [4] = '{7, 7, 3, 7};
    int leads [4][3] = '{'{0, 4, 1}, '{0, 2, 1}, '{4, 6, 5}, '{0, 1, 2}};
    int rest [8] = '{5, 2, 6, 3, 7, 0, 1, 4};
    int fresh = 0;
    int first_victims;
    string problem;

    // Entries are taken lowest first, so line e is in entry e. One line of each group is oldest and
    // fills the victim queue before the stream. Three lines of each group follow, ranked so that as
    // the first of them joins the queue, one merge of the search's two oldest must take the higher
    // side's oldest as its second: the merge of the group's halves, of the lower half's pairs, of
    // the higher half's pairs, or of the lower half's first pair. The rest of each group is last.
    for (int g = 0; g < groups; g++) begin
      int placed = 4 * groups + 4 * g;
      order[g] = 8 * g + fillers[ranking];
      for (int k = 0; k < 3; k++)
        order[groups + 3 * g + k] = 8 * g + leads[ranking][k];
      foreach (rest[k])
        if (rest[k] != fillers[ranking] && rest[k] != leads[ranking][0] && rest[k] != leads[ranking][1] &&
            rest[k] != leads[ranking][2]) begin
          order[placed] = 8 * g + rest[k];
          placed++;
        end
    end

    wait_quiet(20);
    model.watch(slice);
    first_victims = model.victims_checked;
    for (int e = 0; e < LINE_ENTRIES; e++) begin
      lines[e] = line_at(page + e / 16, e % 16, slice);
      void'(store(lines[e], 32'h000000FF, half_density(50)));
    end
    wait_sent();
    wait_cycles(4);

    // oldest first
    model.lookup_spread = 0;
    for (int j = 0; j < LINE_ENTRIES; j++) begin
      void'(store(lines[order[j]], 32'h0000FF00, half_density(50)));
      wait_sent();
      wait_cycles(AGE_TICK);
    end
    model.lookup_spread = LOOKUP_SPREAD;

    // the pattern, then misses to four past the entries
    for (int i = 0; i < pattern.len(); i++) begin
      if (pattern[i] == "M") begin
        void'(store(line_at(page + 2 + fresh / 16, fresh % 16, slice), 32'h0F0F0F0F, half_density(50)));
        fresh++;
      end else begin
        void'(store(lines[order[pattern.substr(i, i).atoi() - 1]], 32'h00FF0000, half_density(50)));
      end
    end
    while (fresh < LINE_ENTRIES + 4) begin
      void'(store(line_at(page + 2 + fresh / 16, fresh % 16, slice), 32'h0F0F0F0F, half_density(50)));
      fresh++;
    end
    wait_sent();
    void'(flush_all());
    wait_quiet(40);
    problem = model.unwatch(slice);
    if (problem != "")
      fail($sformatf("slice %0d, ranking %0d, pattern '%s': %s", slice, ranking, pattern, problem));
    $display("slice %0d, ranking %0d, pattern '%s': %0d victims judged", slice, ranking, pattern,
             model.victims_checked - first_victims);
  endtask

  // lines one byte short of FILL_LIMIT stay, and leave once that byte is written
  task automatic fill_edges(int limit, int page, int filler);
    logic [39:0] short_lines [8];
    logic [31:0] short_masks [8];
    drain();
    void'(write_register(REG_TICK_PERIOD, 0));
    void'(write_register(REG_FILL_LIMIT, 64'(limit)));
    for (int k = 0; k < 4 * filler; k++)
      void'(store(line_at(page + 4 + k / 64, (k / 4) % 16, k % 4, 1), 32'h00000003, half_density(50)));
    for (int k = 0; k < 8; k++) begin
      int bytes = limit - 1;
      short_lines[k] = line_at(page, k, k % 4);
      if (bytes >= 32) begin
        short_masks[k] = mask_with(bytes - 32);
        void'(store(short_lines[k], '1, half_density(50)));
        if (bytes > 32)
          void'(store(short_lines[k] | 40'h20, short_masks[k], half_density(50)));
      end else begin
        short_masks[k] = mask_with(bytes);
        void'(store(short_lines[k], short_masks[k], half_density(50)));
      end
    end
    wait_sent();
    wait_cycles(40);
    for (int k = 0; k < 8; k++)
      expect_records(short_lines[k], 0, $sformatf("line of %0d bytes under FILL_LIMIT %0d", limit - 1, limit));
    for (int k = 0; k < 8; k++) begin
      logic [31:0] missing = ~short_masks[k];
      logic [31:0] one = missing & ~(missing - 32'd1);
      void'(store(short_lines[k] | ((limit > 32) ? 40'h20 : 40'h0), one, half_density(50)));
    end
    if (limit <= 32)
      for (int k = 0; k < 8; k++)
        void'(store(line_at(page + 2, k, k % 4, k % 2), mask_with(limit), half_density(50)));
    wait_sent();
    wait_cycles(40);
    for (int k = 0; k < 8; k++) begin
      expect_records(short_lines[k], 1, $sformatf("line of %0d bytes at FILL_LIMIT %0d", limit, limit));
      if (limit <= 32)
        expect_records(line_at(page + 2, k, k % 4, k % 2), 1,
                       $sformatf("first store of %0d bytes at FILL_LIMIT %0d", limit, limit));
    end
  endtask

  // sustained workload, one destination then one destination per line
  task automatic test_workload();
    int first_id;
    int last_id;
    real rate_one;
    real rate_all;
    real rate;
    max_cycles = 20000;
    set_credit_delay(5, 5);
    gap_percent = 0;
    void'(write_register(REG_MAP_SHIFT, 34));
    wait_sent();

    stream_lines(line_at(16'h0100, 0, 0), 1000, 64, 8, first_id, last_id);
    wait_sent();
    rate_one = store_rate(first_id + 200, last_id - 200);
    $display("one destination: %0d stores, rate %.3f", last_id - first_id + 1, rate_one);

    void'(flush_all());
    void'(write_register(REG_MAP_SHIFT, 6));
    stream_lines(line_at(16'h0200, 0, 0), 1000, 64, 8, first_id, last_id);
    wait_sent();
    rate_all = store_rate(first_id + 200, last_id - 200);
    $display("one destination per line: %0d stores, rate %.3f", last_id - first_id + 1, rate_all);

    rate = (rate_one < rate_all) ? rate_one : rate_all;
    $display("FIGURE store_rate %.3f", rate);
    if (rate < 1.0)
      fail($sformatf("store rate %.3f below one store per cycle", rate));
    finish_test();
  endtask

  // eviction decision to head flit, quiet gateway
  task automatic test_latency();
    int worst = 0;
    int densities [3] = '{0, 8, 16};
    logic [39:0] aged = line_at(16'h0280, 0, 1);
    int aged_id;
    int spread;
    max_cycles = 10000;
    set_credit_delay(2, 4);
    aged_id = store(aged, 32'h0000FFFF, half_density(50));
    wait_quiet(20);
    for (int sample = 0; sample < 12; sample++) begin
      logic [39:0] address = line_at(16'h0200 + sample, sample % 16, sample % 4);
      int id;
      int head_cycle = -1;
      int latency;
      void'(store(address, '1, half_with(densities[sample / 4])));
      wait_sent();
      wait_cycles(30);
      id = store(address | 40'h20, '1, half_with(densities[sample / 4]));
      wait_quiet(60);
      foreach (head_log[i])
        if (head_log[i].address == line_of(address))
          head_cycle = head_log[i].head_cycle;
      expect_records(address, 1, "line filled to FILL_LIMIT");
      if (head_cycle < 0) begin
        fail($sformatf("no packet for line %09h", line_of(address)));
      end else begin
        latency = head_cycle - accept_cycle[id] - 6;
        $display("slice %0d, %0d nonzero: eviction latency %0d cycles", sample % 4,
                 2 * densities[sample / 4], latency);
        if (latency > worst)
          worst = latency;
      end
    end
    $display("FIGURE evict_latency_cycles %0d", worst);
    if (worst > 15)
      fail($sformatf("eviction latency %0d cycles exceeds 15", worst));

    // reset values of AGE_LIMIT and TICK_PERIOD
    while (cycle < accept_cycle[aged_id] + 17 * RESET_TICK_PERIOD + 60)
      @(negedge clk);
    spread = model.first_cycle_of(line_of(aged)) - accept_cycle[aged_id];
    expect_records(aged, 1, "line at the reset AGE_LIMIT");
    if (spread < 15 * RESET_TICK_PERIOD || spread > 17 * RESET_TICK_PERIOD + 60)
      fail($sformatf("line aged out %0d cycles after its store", spread));
    finish_test();
  endtask

  // the filling store is taken at edge 0 and its line is decided in cycle 6. stores taken at edges
  // 1 and 2 look up before and in that cycle and merge, the one at edge 3 looks up in the select
  // cycle and opens a new line, and the one at edge 4 hits the new line.
  task automatic select_cycle_stores(int slice, int page);
    logic [39:0] x = line_at(page, 9, slice);
    logic [39:0] addresses [6];
    logic [31:0] masks [6];
    logic [255:0] data [6];
    int ids [6];
    line_mask_t expect_mask [2] = '{'0, '0};
    line_data_t expect_data [2] = '{'0, '0};
    record_t found [$];
    int first_arrival;

    addresses = '{x, x | 40'h20, x, x | 40'h20, x, x | 40'h20};
    masks = '{'1, '1, 32'h000000FF, 32'h0000FF00, 32'h00FF0000, 32'hFF000000};
    data[0] = half_density(100);
    data[1] = half_density(100);
    data[2] = ~data[0];
    data[3] = ~data[1];
    data[4] = data[0] ^ {16{16'h5A5A}};
    data[5] = data[1] ^ {16{16'hA5A5}};

    wait_quiet(30);
    first_arrival = model.arrivals.size();
    for (int k = 0; k < 6; k++) begin
      int part = (k < 4) ? 0 : 1;
      ids[k] = store(addresses[k], masks[k], data[k]);
      expect_data[part] = merge_bytes(expect_data[part], beat_line_data(addresses[k], data[k]),
                                      beat_line_mask(addresses[k], masks[k]));
      expect_mask[part] |= beat_line_mask(addresses[k], masks[k]);
    end
    wait_sent();
    for (int k = 2; k < 6; k++)
      if (accept_cycle[ids[k]] != accept_cycle[ids[1]] + k - 1)
        fail($sformatf("slice %0d: store %0d taken at edge %0d after the filling store, not %0d", slice, k,
                       accept_cycle[ids[k]] - accept_cycle[ids[1]], k - 1));
    wait_cycles(40);
    expect_records(x, 1, "line filled with stores around its select cycle");
    drain();

    for (int i = first_arrival; i < model.arrivals.size(); i++)
      if (model.arrivals[i].address == line_of(x))
        found.push_back(model.arrivals[i]);
    if (found.size() != 2) begin
      fail($sformatf("slice %0d: %0d records of the line stored in its select cycle, expected 2", slice, found.size()));
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (found[r].mask != expect_mask[r])
          fail($sformatf("slice %0d: record %0d of the line has mask %016h, expected %016h", slice, r,
                         found[r].mask, expect_mask[r]));
        else if (found[r].data != mask_bytes(expect_data[r], expect_mask[r]))
          fail($sformatf("slice %0d: record %0d of the line has wrong bytes", slice, r));
      end
    end
  endtask

  // partial masks, merge order, zeros and configuration beats among stores
  task automatic test_merge();
    logic [39:0] a = line_at(16'h0300, 1, 0);
    logic [39:0] b = line_at(16'h0300, 2, 1);
    logic [39:0] c = line_at(16'h0300, 3, 2);
    logic [39:0] d = line_at(16'h0300, 4, 3);
    logic [39:0] e = line_at(16'h0300, 5, 0);
    logic [39:0] pool [16];
    logic [255:0] signed_zero;
    max_cycles = 20000;
    set_credit_delay(1, 5);
    void'(write_register(REG_TICK_PERIOD, 0));

    // stores around the select cycle of a filled line
    for (int s = 0; s < 4; s++)
      select_cycle_stores(s, 16'h0350 + s);

    // two stores in consecutive cycles, overlapping bytes
    void'(store(a, 32'h0000FFFF, half_density(100)));
    void'(store(a, 32'h00FFFF00, half_density(100)));
    void'(store(a | 40'h20, 32'hAAAAAAAA, half_density(100)));
    void'(store(a | 40'h20, 32'h5555FFFF, half_density(50)));

    // zero over nonzero
    void'(store(b, '1, half_density(100)));
    void'(store(b, 32'h000000F0, '0));
    void'(store(b, 32'h0F000000, '0));

    // negative zero is a nonzero element
    for (int i = 0; i < 16; i++)
      signed_zero[16*i +: 16] = (i % 3 == 0) ? 16'h8000 : ((i % 3 == 1) ? 16'h0080 : 16'h0000);
    void'(store(c, '1, signed_zero));
    void'(store(c | 40'h20, 32'hAAAAAAAA, {16{16'h8000}}));

    // all-zero masks open nothing and change nothing
    void'(store(d, '0, '1));
    void'(store(a, '0, '1));
    wait_sent();
    wait_cycles(60);
    expect_records(a, 0, "open line before the flush");
    expect_records(d, 0, "all-zero-mask store");
    drain();
    expect_records(a, 1, "merged line");
    expect_records(b, 1, "zero over nonzero");
    expect_records(c, 1, "negative zero");
    expect_records(d, 0, "all-zero-mask store");

    // configuration beats in port order among stores
    void'(write_register(REG_FILL_LIMIT, 16));
    void'(store(e, 32'h0000FFFF, half_density(60)));
    wait_sent();
    wait_cycles(60);
    expect_records(e, 1, "line at FILL_LIMIT 16");
    void'(write_register(REG_FILL_LIMIT, 64));
    void'(store(e + 40'h100, 32'h0000FFFF, half_density(60)));
    wait_sent();
    wait_cycles(60);
    expect_records(e + 40'h100, 0, "line under FILL_LIMIT 64");
    for (int k = 0; k < 8; k++) begin
      void'(write_register(REG_DEST_MAP + 16'h31, 64'(40 + k)));
      void'(store(line_at(16'h0331, k, k % 4), random_mask() | 32'h1, half_density(60)));
    end
    void'(write_register(REG_MAP_SHIFT, 6));
    void'(store(line_at(16'h0332, 5, 1), 32'hFFFF, half_density(60)));
    void'(write_register(REG_MAP_SHIFT, 12));
    void'(store(line_at(16'h0332, 6, 1), 32'hFFFF, half_density(60)));
    void'(store(e + 40'h300, 32'h00FF00FF, half_density(60)));
    void'(write_register(7'h55, '1));
    void'(store(e + 40'h300, 32'hFF00FF00, half_density(60)));
    void'(write_register(7'h7F, '1));
    void'(store(e + 40'h320, 32'h0F0F0F0F, half_density(60)));
    wait_sent();
    wait_cycles(80);
    expect_records(e + 40'h300, 0, "line among unlisted register writes");
    drain();

    // random merges on a small pool of lines
    for (int i = 0; i < 16; i++)
      pool[i] = line_at(16'h0310 + i / 8, i % 4, (i % 8 < 4) ? 0 : i % 4);
    gap_percent = 20;
    for (int n = 0; n < 600; n++) begin
      if ($urandom_range(40, 0) == 0) begin
        void'(flush_all());
      end else begin
        logic [39:0] address = pool[$urandom_range(15, 0)] | (40'($urandom_range(1, 0)) << 5);
        logic [31:0] mask = ($urandom_range(20, 0) == 0) ? '0 : random_mask();
        void'(store(address, mask, half_density(int'($urandom_range(100, 0)))));
      end
    end
    wait_sent();
    gap_percent = 0;
    finish_test();
  endtask

  // lines evicted between their two halves
  task automatic test_split();
    logic [39:0] victim = line_at(16'h0410, 0, 0);
    logic [39:0] address;
    max_cycles = 40000;
    set_credit_delay(1, 4);

    // by age
    void'(write_register(REG_TICK_PERIOD, 4));
    void'(write_register(REG_AGE_LIMIT, 3));
    for (int s = 0; s < 4; s++)
      void'(store(line_at(16'h0400, 2, s), '1, half_density(50)));
    wait_sent();
    wait_cycles(120);
    for (int s = 0; s < 4; s++)
      expect_records(line_at(16'h0400, 2, s), 1, "first half aged out");
    for (int s = 0; s < 4; s++)
      void'(store(line_at(16'h0400, 2, s, 1), random_mask(), half_density(50)));
    wait_sent();
    wait_cycles(120);
    for (int s = 0; s < 4; s++)
      expect_records(line_at(16'h0400, 2, s), 2, "second half aged out");

    // by victim, with the first half the oldest line of slice 0
    void'(write_register(REG_AGE_LIMIT, 63));
    void'(write_register(REG_TICK_PERIOD, 32));
    void'(store(victim, 32'hF0F0F0F0, half_density(50)));
    wait_sent();
    wait_cycles(200);
    for (int k = 1; k <= LINE_ENTRIES; k++)
      void'(store(line_at(16'h0420 + k / 16, k % 16, 0), 32'h00FF00FF, half_density(50)));
    wait_sent();
    wait_cycles(60);
    expect_records(victim, 1, "oldest line taken as the victim");
    if (model.records_received > 0 && model.arrivals[model.arrivals.size() - 1].address != line_of(victim))
      fail("the victim is not the oldest line");
    void'(store(victim | 40'h20, 32'h0F0F0F0F, half_density(50)));
    drain();
    expect_records(victim, 2, "victim line and its second half");

    // by flush
    void'(write_register(REG_TICK_PERIOD, 0));
    for (int s = 0; s < 4; s++)
      void'(store(line_at(16'h0430, 3, s), 32'h3C3C3C3C, half_density(70)));
    void'(flush_all());
    for (int s = 0; s < 4; s++)
      void'(store(line_at(16'h0430, 3, s, 1), 32'hC3C3C3C3, half_density(70)));
    drain();
    for (int s = 0; s < 4; s++)
      expect_records(line_at(16'h0430, 3, s), 2, "halves split by a flush");

    // by fill limit
    void'(write_register(REG_FILL_LIMIT, 32));
    for (int s = 0; s < 4; s++)
      void'(store(line_at(16'h0440, 4, s), '1, half_density(50)));
    wait_sent();
    wait_cycles(40);
    for (int s = 0; s < 4; s++)
      void'(store(line_at(16'h0440, 4, s, 1), '1, half_density(50)));
    for (int s = 0; s < 4; s++) begin
      void'(store(line_at(16'h0440, 6, s), '1, half_density(50)));
      void'(store(line_at(16'h0440, 6, s, 1), '1, half_density(50)));
    end
    wait_sent();
    wait_cycles(40);
    void'(write_register(REG_FILL_LIMIT, 20));
    for (int s = 0; s < 4; s++)
      void'(store(line_at(16'h0440, 5, s), 32'h00FFFFFF, half_density(50)));
    wait_sent();
    wait_cycles(40);
    for (int s = 0; s < 4; s++)
      void'(store(line_at(16'h0440, 5, s, 1), 32'h000000FF, half_density(50)));
    wait_sent();
    wait_cycles(80);
    for (int s = 0; s < 4; s++) begin
      expect_records(line_at(16'h0440, 4, s), 2, "halves at FILL_LIMIT 32");
      expect_records(line_at(16'h0440, 5, s), 1, "first half at FILL_LIMIT 20");
    end
    drain();
    for (int s = 0; s < 4; s++)
      expect_records(line_at(16'h0440, 5, s), 2, "second half after the flush");

    // victims among lines of distinct ages
    for (int s = 0; s < 4; s++) begin
      victim_order(s, 16'h0480 + 8 * s, 0);
      victim_order(s, 16'h04A0 + 8 * s, 6);
    end

    // Victims judged by their ages, first with the misses alone in each ranking of the oldest lines.
    // Four patterns then store to the second, third and fourth oldest lines among the first
    // misses, so that some look up as the search places their line in the victim queue. The last
    // three store to the oldest lines just before and just after a miss. A store before the miss
    // restarts the age of its line, which the miss then must not take, and one after it to the line
    // that the miss took opens a new line.
    drain();
    void'(write_register(REG_FILL_LIMIT, 64));
    void'(write_register(REG_AGE_LIMIT, 63));
    void'(write_register(REG_TICK_PERIOD, AGE_TICK));
    wait_sent();
    wait_cycles(2 * AGE_TICK);
    begin
      string patterns [7] = '{"2M3M4", "M2M3M4", "M4M3M2", "MM34", "1M1", "M1", "M12"};
      for (int s = 0; s < 4; s++) begin
        for (int ranking = 0; ranking < 4; ranking++)
          victim_ages(s, 16'h04C0 + 4 * ranking, ranking, "");
        foreach (patterns[p])
          victim_ages(s, 16'h04D0 + 4 * p, 0, patterns[p]);
      end
    end
    finish_test();
  endtask

  // a flush of a full slice of one-flit records to different destinations, with every credit
  // back five cycles after its flit, must send a flit in every cycle
  task automatic flush_burst(int slice, int page);
    int first_head;
    int first_flit;
    int first_packet;
    set_credit_delay(5, 5);
    wait_quiet(30);
    for (int e = 0; e < LINE_ENTRIES; e++)
      void'(store(line_at(page + e, e % 16, slice), '1, half_with(int'($urandom_range(6, 0)))));
    wait_sent();
    wait_cycles(20);
    expect_records(line_at(page, 0, slice), 0, "open line before the burst flush");
    first_head = head_log.size();
    first_flit = flits_seen;
    first_packet = packets_seen;
    void'(flush_all());

    // the upper entries are still closing when these stores look up, so each opens a new line
    for (int e = LINE_ENTRIES - 1; e >= LINE_ENTRIES / 3; e--)
      void'(store(line_at(page + e, e % 16, slice, 1), '1, half_with(3)));
    wait_quiet(40);

    if (packets_seen - first_packet != LINE_ENTRIES || flits_seen - first_flit != LINE_ENTRIES) begin
      fail($sformatf("slice %0d: burst flush sent %0d packets in %0d flits, expected %0d one-flit packets",
                     slice, packets_seen - first_packet, flits_seen - first_flit, LINE_ENTRIES));
    end else begin
      int span = head_log[first_head + LINE_ENTRIES - 1].head_cycle - head_log[first_head].head_cycle + 1;
      $display("slice %0d: %0d one-flit packets of a flush in %0d cycles", slice, LINE_ENTRIES, span);
      if (span != LINE_ENTRIES)
        fail($sformatf("slice %0d: %0d one-flit packets took %0d cycles", slice, LINE_ENTRIES, span));
    end
    for (int e = 0; e < LINE_ENTRIES; e++)
      expect_records(line_at(page + e, e % 16, slice), 1, "line of the burst flush");
    drain();
    for (int e = LINE_ENTRIES / 3; e < LINE_ENTRIES; e++)
      expect_records(line_at(page + e, e % 16, slice), 2, "line stored again while closing");
  endtask

  // flushes, two flushes around a store with the mesh stalled, credit starvation
  task automatic test_flush();
    logic [39:0] x = line_at(16'h0510, 7, 0);
    int first_id;
    int last_id;
    int low_before;
    max_cycles = 30000;
    set_credit_delay(2, 6);
    void'(write_register(REG_TICK_PERIOD, 0));

    // one flush of lines in every slice
    for (int k = 0; k < 40; k++)
      void'(store(line_at(16'h0500 + k / 16, k % 16, k % 4), random_mask(), half_density(40)));
    wait_sent();
    wait_cycles(40);
    for (int k = 0; k < 40; k++)
      expect_records(line_at(16'h0500 + k / 16, k % 16, k % 4), 0, "open line before the flush");
    drain();
    for (int k = 0; k < 40; k++)
      expect_records(line_at(16'h0500 + k / 16, k % 16, k % 4), 1, "line after the flush");

    // every entry of a slice flushed at one line per cycle
    for (int s = 0; s < 4; s++)
      flush_burst(s, 16'h05C0 + 64 * s);
    set_credit_delay(2, 6);

    // lines pile up behind a stalled mesh
    credit_hold = 1'b1;
    low_before = ready_low_cycles;
    for (int k = 0; k < 60; k++)
      void'(store(line_at(16'h0520 + k / 16, k % 16, k % 4), random_mask(), half_density(50)));
    void'(store(x, '1, half_density(100)));
    void'(flush_all());
    void'(store(x, 32'h00FFFF00, half_density(100)));
    void'(flush_all());
    void'(store(x, 32'h0FF00FF0, half_density(100)));
    void'(store(x | 40'h20, 32'hFFFF0000, half_density(100)));
    void'(flush_all());
    void'(store(x, 32'h000FF000, half_density(100)));
    stream_lines(line_at(16'h0540, 0, 0), 150, 64, 8, first_id, last_id);
    wait_cycles(700);
    if (ready_low_cycles == low_before)
      fail("st_ready never fell with the mesh stalled");
    if (outstanding != pool_limit(cycle))
      fail($sformatf("gateway stalled with %0d credits unused", pool_limit(cycle) - outstanding));
    credit_hold = 1'b0;
    wait_sent();
    drain();
    expect_records(x, 4, "line reopened between flushes");
    compare("after the stalled flushes");

    // a second flush waits behind closing lines that cannot leave, and the stores behind it fill
    // every input queue
    credit_hold = 1'b1;
    low_before = ready_low_cycles;
    stream_lines(line_at(16'h0590, 0, 0), 120, 64, 16, first_id, last_id);
    for (int k = 0; k < 32; k++)
      void'(store(line_at(16'h05A0 + k / 16, k % 16, k % 4), random_mask() | 32'h1, half_density(50)));
    void'(flush_all());
    for (int k = 0; k < 8; k++)
      void'(store(line_at(16'h05A0, k, k % 4), 32'hFF000000, half_density(50)));
    void'(flush_all());
    for (int k = 0; k < 48; k++)
      void'(store(line_at(16'h05A0 + k / 16, k % 16, k % 4), random_mask() | 32'h2, half_density(50)));
    wait_cycles(600);
    if (ready_low_cycles == low_before)
      fail("st_ready never fell behind the waiting flush");
    credit_hold = 1'b0;
    wait_sent();
    drain();
    for (int k = 0; k < 8; k++)
      expect_records(line_at(16'h05A0, k, k % 4), 3, "line stored across two flushes");
    compare("after flushes behind full input queues");

    // credits returned late, then starved and recovered
    set_credit_delay(20, 40);
    stream_lines(line_at(16'h0560, 0, 0), 100, 64, 8, first_id, last_id);
    wait_cycles(300);
    credit_hold = 1'b1;
    stream_lines(line_at(16'h0580, 0, 0), 100, 64, 6, first_id, last_id);
    wait_cycles(400);
    credit_hold = 1'b0;
    set_credit_delay(1, 3);
    wait_sent();
    finish_test();
  endtask

  // Victims piling up behind a held mesh. Old lines of distinct ages fill one slice while full lines
  // of another fill the staging FIFO, and then misses and stores to the lines that they have taken
  // go on well past the slice's record slots. A held store waits at the slice for as long as the
  // hold lasts and as long again for the backlog to drain, which the lookup spread covers.
  localparam int STALL_TICK = 32;
  localparam int STALL_HOLD = 300;
  localparam int STALL_SPREAD = 1000;
  localparam int STALL_MISSES = 16;

  task automatic victims_stalled(int slice, int page);
    logic [39:0] old_lines [LINE_ENTRIES];
    logic [39:0] new_lines [STALL_MISSES];
    int first_id;
    int last_id;
    int low_before;
    int held;
    int first_victims;
    string problem;

    drain();
    void'(write_register(REG_FILL_LIMIT, 64));
    void'(write_register(REG_AGE_LIMIT, 63));
    void'(write_register(REG_TICK_PERIOD, STALL_TICK));
    wait_sent();
    wait_cycles(2 * STALL_TICK);
    model.watch(slice);
    first_victims = model.victims_checked;
    credit_hold = 1'b1;
    stream_lines(line_at(page + 8, 0, (slice + 2) % 4), 56, 256, 16, first_id, last_id);
    wait_sent();
    wait_cycles(100);

    // 63 bytes of 32 nonzero elements, three flits each
    model.lookup_spread = 0;
    for (int e = 0; e < LINE_ENTRIES; e++) begin
      old_lines[e] = line_at(page + e / 16, e % 16, slice);
      void'(store(old_lines[e], '1, half_density(100)));
      void'(store(old_lines[e] | 40'h20, 32'h7FFFFFFF, half_density(100)));
      wait_sent();
      wait_cycles(STALL_TICK);
    end

    // each miss takes the next oldest line, and the store after it reopens the line taken before
    model.lookup_spread = STALL_SPREAD;
    low_before = ready_low_cycles;
    for (int k = 0; k < STALL_MISSES; k++) begin
      new_lines[k] = line_at(page + 2, k, slice);
      void'(store(new_lines[k], '1, half_density(100)));
      void'(store(old_lines[k] | 40'h20, 32'h80000000, half_density(100)));
    end
    wait_cycles(STALL_HOLD);
    held = ready_low_cycles - low_before;
    if (ready_low_cycles == low_before)
      fail($sformatf("slice %0d: victims never held the store port with the mesh stalled", slice));
    for (int e = 0; e < LINE_ENTRIES; e++)
      expect_records(old_lines[e], 0, "victim behind the held mesh");
    credit_hold = 1'b0;
    wait_sent();
    drain();
    model.lookup_spread = LOOKUP_SPREAD;
    problem = model.unwatch(slice);
    if (problem != "")
      fail($sformatf("victims behind the held mesh: %s", problem));
    $display("slice %0d: %0d victims judged behind the held mesh, store port held for %0d cycles", slice,
             model.victims_checked - first_victims, held);
    for (int e = 0; e < LINE_ENTRIES; e++)
      expect_records(old_lines[e], (e < STALL_MISSES) ? 2 : 1, "line taken behind the held mesh");
    for (int k = 0; k < STALL_MISSES; k++)
      expect_records(new_lines[k], 1, "miss behind the held mesh");
  endtask

  // The oldest line of a full slice reaches AGE_LIMIT about when a miss takes it. TICK_PERIOD is
  // written once for all trials, so the ticks keep one phase, and the oldest line is accepted in
  // the same phase every time. Offsets of the miss over a whole tick period then cover the miss
  // one cycle after the tick that ages the line. The miss's new line must stay, and a store to it
  // two cycles later must merge.
  localparam int TAKE_TICK = 4;
  localparam int TAKE_LIMIT = 10;

  task automatic age_at_take(int slice, int page, int offset);
    logic [39:0] oldest = line_at(page, 0, slice);
    logic [39:0] fresh = line_at(page + 2, 0, slice);
    int oldest_id;
    int miss_id;
    int late_id;
    int lead;

    void'(flush_all());
    wait_quiet(40);
    while (cycle % TAKE_TICK != 0)
      @(negedge clk);
    lead = cycle;
    oldest_id = store(oldest, 32'h0000FFFF, half_density(50));
    wait_sent();
    lead = accept_cycle[oldest_id] - lead;

    // a tick and more younger than the oldest line, and filling the slice
    wait_cycles(TAKE_TICK + 1);
    for (int e = 1; e < LINE_ENTRIES; e++)
      void'(store(line_at(page + e / 16, e % 16, slice), 32'h000000FF, half_density(50)));
    wait_sent();

    // an empty store to another slice between the miss and the store to its new line
    while (cycle < accept_cycle[oldest_id] + offset - lead)
      @(negedge clk);
    miss_id = store(fresh, 32'h0000FF00, half_density(50));
    void'(store(line_at(page + 3, 0, (slice + 1) % 4), '0, half_density(50)));
    late_id = store(fresh, 32'h00FF0000, half_density(50));
    wait_sent();
    if (accept_cycle[miss_id] != accept_cycle[oldest_id] + offset || accept_cycle[late_id] != accept_cycle[miss_id] + 2)
      fail($sformatf("slice %0d: miss taken %0d cycles after the oldest line and its next store %0d after it, not %0d and 2",
                     slice, accept_cycle[miss_id] - accept_cycle[oldest_id], accept_cycle[late_id] - accept_cycle[miss_id],
                     offset));
    wait_cycles(20);
    expect_records(fresh, 0, $sformatf("new line of a miss %0d cycles after the oldest line", offset));
    void'(flush_all());
    wait_quiet(40);
    expect_records(oldest, 1, "oldest line at AGE_LIMIT");
    expect_records(fresh, 1, $sformatf("new line of a miss %0d cycles after the oldest line", offset));
    $display("slice %0d: miss %0d cycles after the oldest line, whose record came %0d cycles after the miss",
             slice, offset, model.first_cycle_of(line_of(oldest)) - accept_cycle[miss_id]);
  endtask

  // age, fill and victim eviction
  task automatic test_evict();
    int first_id;
    int last_id;
    int ids [8];
    logic [39:0] aged [8];
    int spread;
    int low_before;
    max_cycles = 40000;
    set_credit_delay(2, 5);

    // age eviction timing
    void'(write_register(REG_TICK_PERIOD, 20));
    void'(write_register(REG_AGE_LIMIT, 5));
    for (int s = 0; s < 4; s++) begin
      aged[s] = line_at(16'h0600, 1, s);
      ids[s] = store(aged[s], random_mask() | 32'h1, half_density(50));
    end
    wait_sent();
    wait_cycles(260);
    for (int s = 0; s < 4; s++) begin
      spread = model.first_cycle_of(line_of(aged[s])) - accept_cycle[ids[s]];
      expect_records(aged[s], 1, "line at AGE_LIMIT");
      if (spread < 4 * 20 || spread > 6 * 20 + 40)
        fail($sformatf("line aged out %0d cycles after its store", spread));
    end

    // fill eviction
    void'(write_register(REG_TICK_PERIOD, 0));
    void'(write_register(REG_FILL_LIMIT, 48));
    for (int s = 0; s < 4; s++)
      void'(store(line_at(16'h0610, 2, s), '1, half_density(50)));
    wait_sent();
    wait_cycles(50);
    for (int s = 0; s < 4; s++)
      expect_records(line_at(16'h0610, 2, s), 0, "line under FILL_LIMIT 48");
    for (int s = 0; s < 4; s++)
      void'(store(line_at(16'h0610, 2, s, 1), 32'h0000FFFF, half_density(50)));
    wait_sent();
    wait_cycles(50);
    for (int s = 0; s < 4; s++)
      expect_records(line_at(16'h0610, 2, s), 1, "line at FILL_LIMIT 48");
    void'(write_register(REG_FILL_LIMIT, 1));
    for (int k = 0; k < 16; k++)
      void'(store(line_at(16'h0611, k, k % 4), 32'(1 << k), half_density(50)));
    wait_sent();
    wait_cycles(60);
    for (int k = 0; k < 16; k++)
      expect_records(line_at(16'h0611, k, k % 4), 1, "line at FILL_LIMIT 1");
    void'(write_register(REG_FILL_LIMIT, 64));
    drain();

    // victims in slice 0 and slice 2
    for (int s = 0; s <= 2; s += 2) begin
      int total = 0;
      for (int k = 0; k < LINE_ENTRIES + 12; k++)
        void'(store(line_at(16'h0620 + s * 4 + k / 16, k % 16, s), 32'h0FF00FF0, half_density(50)));
      wait_sent();
      wait_cycles(80);
      for (int k = 0; k < LINE_ENTRIES + 12; k++)
        total += model.records_of(line_of(line_at(16'h0620 + s * 4 + k / 16, k % 16, s)));
      if (total != 12)
        fail($sformatf("slice %0d: %0d victims for 12 lines beyond its entries", s, total));
      drain();
    end

    // aged lines under a saturating stream of full lines
    low_before = ready_low_cycles;
    void'(write_register(REG_TICK_PERIOD, 16));
    void'(write_register(REG_AGE_LIMIT, 8));
    for (int s = 0; s < 4; s++) begin
      aged[s] = line_at(16'h0630, 3, s);
      ids[s] = store(aged[s], 32'h000F000F, half_density(50));
    end
    stream_lines(line_at(16'h0700, 0, 0), 300, 64, 16, first_id, last_id);
    for (int s = 0; s < 4; s++) begin
      aged[4 + s] = line_at(16'h0631, 3, s);
      ids[4 + s] = store(aged[4 + s], 32'h00F000F0, half_density(50));
    end
    stream_lines(line_at(16'h0800, 0, 0), 300, 64, 16, first_id, last_id);
    wait_sent();
    wait_quiet(100);
    for (int i = 0; i < 8; i++) begin
      spread = model.first_cycle_of(line_of(aged[i])) - accept_cycle[ids[i]];
      expect_records(aged[i], 1, "aged line under a saturating stream");
      if (spread > 9 * 16 + 300)
        fail($sformatf("aged line left %0d cycles after its store", spread));
    end
    if (ready_low_cycles == low_before)
      fail("the full-line stream never held back the store port");

    // age windows at limits of 32 and more in every entry
    set_credit_delay(2, 5);
    age_windows(33, 20, 16'h0E00, 3, 4, 1'b0);
    age_windows(46, 12, 16'h0E10, 3, 2, 1'b0);

    // age 63 held across ticks behind a stalled mesh
    age_windows(63, 32, 16'h0E20, 0, 8, 1'b1);

    // more victims than record slots behind a held mesh
    victims_stalled(1, 16'h0F00);
    victims_stalled(3, 16'h0F20);

    // a tick ages the oldest line just before a miss takes it
    drain();
    void'(write_register(REG_FILL_LIMIT, 64));
    void'(write_register(REG_AGE_LIMIT, TAKE_LIMIT));
    void'(write_register(REG_TICK_PERIOD, TAKE_TICK));
    wait_sent();
    wait_cycles(2 * TAKE_TICK);
    for (int s = 0; s < 4; s++)
      for (int offset = (TAKE_LIMIT - 1) * TAKE_TICK - 1; offset <= TAKE_LIMIT * TAKE_TICK + 2; offset++)
        age_at_take(s, 16'h1000 + 64 * s + 4 * offset, offset);
    finish_test();
  endtask

  // every configuration register and destination map changes
  task automatic test_config();
    logic [39:0] address;
    int id;
    int spread;
    max_cycles = 30000;

    // the reset pool, before the sweep of unlisted indices below writes all ones to MESH_CREDITS
    pool_reset_value(16'hC000);

    set_credit_delay(1, 6);
    void'(write_register(REG_TICK_PERIOD, 0));

    // every map entry
    for (int i = 0; i < 64; i++)
      void'(write_register(REG_DEST_MAP + i, 64'((i * 37 + 11) & 255) | 64'hABCD_0000_0000_5500));
    for (int i = 0; i < 64; i++)
      void'(store(line_at(i + 64 * (i % 3) + 16'h1000, i % 16, i % 4, i % 2), random_mask() | 32'h8, half_density(50)));
    drain();

    // byte enables and bits beyond a register
    void'(write_register(REG_DEST_MAP + 5, 64'h77, 8'h00));
    void'(write_register(REG_DEST_MAP + 6, 64'hAA00, 8'h02));
    void'(write_register(REG_DEST_MAP + 7, 64'h1234_5699, 8'h01));
    for (int i = 5; i < 8; i++)
      void'(store(line_at(16'h2000 + i, 1, i % 4), '1, half_density(50)));
    drain();

    // map shifts
    for (int n = 0; n < 7; n++) begin
      int shifts [7] = '{6, 20, 8'hE2, 8, 0, 39, 12};
      void'(flush_all());
      void'(write_register(REG_MAP_SHIFT, 64'(shifts[n])));
      for (int k = 0; k < 16; k++) begin
        logic [27:0] page = 28'({$urandom, $urandom}) & 28'h7FFFFFF;
        void'(store(line_at(int'(page), k, k % 4, k % 2), random_mask() | 32'h10, half_density(50)));
      end
    end
    drain();

    // an open line keeps its destination across a map write
    address = line_at(16'h3009, 2, 1);
    void'(store(address, 32'h0000FFFF, half_density(50)));
    void'(write_register(REG_DEST_MAP + 9, 200));
    void'(store(address | 40'h20, 32'h00FF0000, half_density(50)));
    void'(store(line_at(16'h3009, 3, 1), 32'h0000FFFF, half_density(50)));
    wait_sent();
    wait_cycles(40);
    expect_records(address, 0, "open line across a map write");
    drain();

    // tick period by byte, age limit with bits beyond its width
    void'(write_register(REG_TICK_PERIOD, 64'h0100));
    void'(write_register(REG_TICK_PERIOD, 64'hFF20, 8'h01));
    void'(write_register(REG_AGE_LIMIT, 64'hC2));
    address = line_at(16'h3100, 4, 2);
    id = store(address, 32'h00FF00FF, half_density(50));
    wait_sent();
    wait_cycles(3 * 288 + 80);
    spread = model.first_cycle_of(line_of(address)) - accept_cycle[id];
    expect_records(address, 1, "line at AGE_LIMIT 2, period 288");
    if (spread < 288 || spread > 3 * 288 + 60)
      fail($sformatf("line aged out %0d cycles after its store", spread));

    // ticks stopped, then restarted
    void'(write_register(REG_TICK_PERIOD, 0));
    address = line_at(16'h3100, 5, 3);
    void'(store(address, 32'h0000F00F, half_density(50)));
    wait_sent();
    wait_cycles(1200);
    expect_records(address, 0, "line with ticks stopped");
    void'(write_register(REG_TICK_PERIOD, 3));
    void'(write_register(REG_AGE_LIMIT, 1));
    wait_sent();
    wait_cycles(60);
    expect_records(address, 1, "line after ticks restarted");
    void'(write_register(REG_TICK_PERIOD, 0));
    void'(write_register(REG_AGE_LIMIT, 16));

    // fill limit with bits beyond its width, and a limit that never matches
    void'(write_register(REG_FILL_LIMIT, 64'h8A));
    void'(store(line_at(16'h3200, 1, 0), 32'h000003FF, half_density(80)));
    void'(store(line_at(16'h3200, 2, 0), 32'h000001FF, half_density(80)));
    wait_sent();
    wait_cycles(40);
    void'(write_register(REG_FILL_LIMIT, 100));
    address = line_at(16'h3200, 3, 1);
    void'(store(address, '1, half_density(50)));
    void'(store(address | 40'h20, '1, half_density(50)));
    wait_sent();
    wait_cycles(80);
    expect_records(line_at(16'h3200, 1, 0), 1, "line at FILL_LIMIT 10");
    expect_records(line_at(16'h3200, 2, 0), 0, "line under FILL_LIMIT 10");
    expect_records(address, 0, "full line under FILL_LIMIT 100");
    void'(write_register(REG_FILL_LIMIT, 64));
    wait_sent();
    wait_cycles(60);
    expect_records(address, 1, "full line after FILL_LIMIT returned to 64");

    // flush needs byte 0, unlisted registers do nothing
    address = line_at(16'h3300, 6, 0);
    void'(store(address, 32'hFF, half_density(50)));
    void'(write_register(REG_FLUSH, '1, 8'hFE));
    for (int index = REG_FLUSH + 1; index < 128; index++)
      void'(write_register(index, '1));
    void'(store(address, 32'hFF00, half_density(50)));
    wait_sent();
    wait_cycles(80);
    expect_records(address, 0, "flush without byte 0, unlisted writes");
    void'(write_register(REG_FLUSH, 0, 8'h01));
    wait_sent();
    wait_cycles(60);
    expect_records(address, 1, "flush");

    // age windows at small limits in every entry
    age_windows(6, 40, 16'h3400, 3, 4, 1'b0);
    age_windows(9, 27, 16'h3410, 3, 4, 1'b0);

    // written-byte counts around odd and even limits
    fill_edges(33, 16'h3500, 0);
    fill_edges(31, 16'h3510, 2);
    fill_edges(63, 16'h3520, 4);
    fill_edges(32, 16'h3530, 6);
    fill_edges(64, 16'h3540, 8);
    fill_edges(17, 16'h3550, 10);
    fill_edges(47, 16'h3560, 12);
    fill_edges(2, 16'h3570, 14);
    fill_edges(49, 16'h3580, 16);
    fill_edges(1, 16'h3590, 20);
    void'(write_register(REG_FILL_LIMIT, 64));

    // pool 15 from the sweep, writes that leave it, and the pool's limits
    pool_start();
    pool_ignored_writes(15, 16'hC010);
    pool_limits();
    finish_test();
  endtask

  // reset in mid traffic, a beat in the first cycle after it, credits during reset
  task automatic test_reset();
    int lengths [3] = '{1, 3, 9};
    logic [39:0] probe;
    max_cycles = 20000;
    pulse_in_reset = 1'b1;
    set_credit_delay(1, 6);
    for (int iteration = 0; iteration < 3; iteration++) begin
      int first_id;
      int last_id;
      void'(write_register(REG_MAP_SHIFT, 6));
      void'(write_register(REG_FILL_LIMIT, 32));
      void'(write_register(REG_TICK_PERIOD, 8));
      void'(write_register(REG_AGE_LIMIT, 4));
      for (int k = 0; k < 150; k++)
        void'(store(line_at(16'h4000 + iteration * 16 + k / 64, (k / 4) % 16, k % 4, k % 2),
                    random_mask(), half_density(60)));
      stream_lines(line_at(16'h4800 + iteration * 16, 0, 0), 80, 64, 12, first_id, last_id);
      if (iteration == 2)
        credit_hold = 1'b1;
      wait_cycles(120 + 37 * iteration);
      rst_n = 1'b0;
      wait_cycles(lengths[iteration]);
      rst_n = 1'b1;
      credit_hold = 1'b0;
      if (beats.size() == 0)
        fail("stimulus ran dry before the reset");
      for (int k = 0; k < 40; k++)
        void'(store(line_at(16'h5000 + iteration * 16, k % 16, k % 4, k % 2), random_mask(), half_density(50)));
      wait_sent();
      drain();
      compare($sformatf("after reset %0d", iteration));

      // limits back at their reset values
      probe = line_at(16'h5800 + iteration, 3, iteration);
      void'(store(probe, '1, half_density(50)));
      wait_sent();
      wait_cycles(150);
      expect_records(probe, 0, "half line after reset");
      drain();
    end

    // a reset right after packets to 64 destinations, then the first packet of each starts at tag 0
    for (int round = 0; round < 2; round++) begin
      void'(write_register(REG_MAP_SHIFT, 6));
      void'(write_register(REG_FILL_LIMIT, 32));
      for (int pass = 0; pass < 3; pass++)
        for (int k = 0; k < 64; k++)
          void'(store(line_at(16'h5A00 + 4 * round + pass, k / 4, k % 4, pass % 2), '1,
                      half_with(int'($urandom_range(4, 0)))));
      wait_sent();
      while (!mesh_valid)
        @(negedge clk);
      if (round == 0) begin
        while (mesh_valid || in_packet || cycle - last_flit_cycle < 2)
          @(negedge clk);
      end else begin
        wait_cycles(12);
      end
      rst_n = 1'b0;
      wait_cycles(1 + round);
      rst_n = 1'b1;
      wait_cycles(8);
      void'(write_register(REG_MAP_SHIFT, 6));
      void'(write_register(REG_FILL_LIMIT, 32));
      for (int k = 0; k < 64; k++)
        void'(store(line_at(16'h5A10 + round, k / 4, k % 4), 32'hFFFF, half_with(2)));
      wait_sent();
      drain();
    end

    pool_start();
    pool_across_reset();
    finish_test();
  endtask

  // back-to-back packets and tag rows, packer offsets, every slice
  task automatic test_packets();
    max_cycles = 30000;
    set_credit_delay(2, 4);
    void'(write_register(REG_TICK_PERIOD, 0));
    void'(write_register(REG_FILL_LIMIT, 32));

    // one-flit packets to one destination
    for (int k = 0; k < 256; k++)
      void'(store(line_at(16'h7003 + 64 * (k / 64), (k / 4) % 16, k % 4, k % 2), '1,
                  half_with(int'($urandom_range(6, 0)))));
    drain();

    // one-flit packets to the four destinations of one tag row, then rows A, B, A
    for (int pattern = 0; pattern < 3; pattern++) begin
      void'(flush_all());
      void'(write_register(REG_MAP_SHIFT, 6));
      for (int j = 0; j < 64; j++) begin
        logic [7:0] dest;
        case (pattern)
          0: dest = 8'(4 + j % 4);
          1: dest = (j % 2 == 0) ? 8'd4 : 8'd8;
          default: dest = 8'(4 * $urandom_range(3, 1) + $urandom_range(3, 0));
        endcase
        void'(write_register(REG_DEST_MAP + j, 64'(dest)));
      end
      for (int k = 0; k < 256; k++)
        void'(store(line_at(16'h7100 + 16 * pattern + k / 64, (k / 4) % 16, k % 4, k % 2), '1,
                    half_with(int'($urandom_range(6, 0)))));
      drain();
    end

    // records A (destination 1), B and C (destination 2) in consecutive cycles in slice 0
    void'(write_register(REG_MAP_SHIFT, 12));
    void'(write_register(REG_DEST_MAP + 1, 1));
    void'(write_register(REG_DEST_MAP + 2, 2));
    for (int rep = 0; rep < 48; rep++) begin
      int half = rep % 2;
      void'(store(line_at(64 * rep + 16'h1001, 0, 0, half), '1, half_with(int'($urandom_range(16, 0)))));
      void'(store(line_at(64 * rep + 16'h1002, 0, 0, half), '1, half_with(int'($urandom_range(16, 0)))));
      void'(store(line_at(64 * rep + 16'h1002, 1, 0, half), '1, half_with(int'($urandom_range(16, 0)))));
      if (rep % 3 == 0) begin
        wait_sent();
        wait_cycles(int'($urandom_range(20, 0)));
      end
    end
    drain();

    // records of 23 to 32 nonzero elements back to back with shorter ones to one destination
    void'(write_register(REG_MAP_SHIFT, 34));
    void'(write_register(REG_FILL_LIMIT, 64));
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 20; k++) begin
        logic [39:0] address = line_at(16'h7600 + 16 * s + k / 16, k % 16, s);
        int nonzero = (k % 3 == 2) ? int'($urandom_range(4, 0)) : 23 + (k % 10);
        void'(store(address, '1, half_with((nonzero > 16) ? 16 : nonzero)));
        void'(store(address | 40'h20, '1, half_with((nonzero > 16) ? nonzero - 16 : 0)));
      end
      wait_sent();
      wait_cycles(int'($urandom_range(10, 0)));
    end
    drain();

    // line addresses of every slice across the whole address range
    void'(write_register(REG_FILL_LIMIT, 64));
    for (int k = 0; k < 200; k++) begin
      logic [27:0] page = 28'({$urandom, $urandom});
      if (page == 28'hFFFFFFF)
        page = 28'hFFFFFFE;
      void'(store(line_at(int'(page), int'($urandom_range(15, 0)), k % 4, $urandom_range(1, 0)),
                  random_mask(), half_density(int'($urandom_range(100, 0)))));
    end
    drain();

    // whole lines of 16 nonzero elements to destinations 1, 1 and 2, back to back in every slice
    void'(write_register(REG_MAP_SHIFT, 12));
    void'(write_register(REG_DEST_MAP + 1, 1));
    void'(write_register(REG_DEST_MAP + 2, 2));
    for (int s = 0; s < 4; s++)
      one_one_two(s, 16'h2001);
    finish_test();
  endtask

  // two records of 26 lanes to destination 1 leave 4 lanes in the partial flit, so the record to
  // destination 2 closes the packet with those lanes as its tail while its own first chunk is placed
  task automatic one_one_two(int slice, int page);
    logic [39:0] lines [$];
    int first_arrival;
    int appended = 0;

    wait_quiet(30);
    first_arrival = model.arrivals.size();
    for (int rep = 0; rep < 24; rep++) begin
      lines.push_back(line_at(page + 64 * rep, 0, slice));
      lines.push_back(line_at(page + 64 * rep, 1, slice));
      lines.push_back(line_at(page + 64 * rep + 1, 0, slice));
      for (int k = lines.size() - 3; k < lines.size(); k++) begin
        int low = int'($urandom_range(16, 0));
        void'(store(lines[k], '1, half_with(low)));
        void'(store(lines[k] | 40'h20, '1, half_with(16 - low)));
      end
      if (rep % 4 == 3) begin
        wait_sent();
        wait_cycles(int'($urandom_range(20, 0)));
      end
    end
    drain();

    foreach (lines[k])
      expect_records(lines[k], 1, "line of 16 nonzero elements to destination 1, 1 or 2");
    for (int i = first_arrival; i < model.arrivals.size(); i++) begin
      if (model.arrivals[i].count != 16)
        fail($sformatf("slice %0d: line %09h has %0d nonzero elements, expected 16", slice,
                       model.arrivals[i].address, model.arrivals[i].count));
      if (model.arrivals[i].lane == 26)
        appended++;
    end
    $display("slice %0d: %0d of 24 second records to destination 1 packed behind the first", slice, appended);
  endtask

  // one slice at a 256-byte stride
  task automatic test_stride();
    int first_id;
    int last_id;
    real rate;
    max_cycles = 60000;
    set_credit_delay(5, 5);
    gap_percent = 0;
    wait_sent();
    stream_lines(line_at(16'h0900, 0, 0), 1200, 256, 8, first_id, last_id);
    wait_sent();
    rate = store_rate(first_id + 200, last_id - 200);
    $display("FIGURE stride_store_rate %.3f", rate);
    if (rate < 1.0)
      fail($sformatf("one-slice store rate %.3f below one store per cycle", rate));
    slow_router_rate();
    pool_rule_rates();

    // the victim streams, on the reset pool
    pool_start();
    void'(write_pool(MESH_POOL_RESET, 1'b1));
    set_credit_delay(3, 3);
    wait_quiet(40);
    victim_phases();
    finish_test();
  endtask

  // Mesh rate with a router that returns each credit six cycles after its flit.
  // Full lines give more flits than stores, so the port always has a flit
  // waiting and the credit loop alone sets the rate. Once the counter runs dry,
  // a credit goes round in the return time plus four cycles (input register,
  // counter, and the staged flit committed a cycle before it leaves), so eight
  // credits give 8 flits in 10 cycles.
  localparam int SLOW_ROUTER_RETURN = 6;
  localparam real SLOW_ROUTER_RATE = real'(MESH_CREDITS) / real'(SLOW_ROUTER_RETURN + 4);
  localparam real SLOW_ROUTER_TOLERANCE = 0.005;

  task automatic slow_router_rate();
    int first_id;
    int last_id;
    int start;
    int stop;
    real rate;
    wait_quiet(50);
    set_credit_delay(SLOW_ROUTER_RETURN, SLOW_ROUTER_RETURN);
    stream_lines(line_at(16'h0A00, 0, 0), 400, 64, 16, first_id, last_id);
    wait_sent();
    start = accept_cycle[first_id] + 100;
    stop = accept_cycle[last_id];
    rate = real'(flits_at[stop] - flits_at[start]) / real'(stop - start);
    $display("six-cycle credit return: %0d flits in %0d cycles", flits_at[stop] - flits_at[start], stop - start);
    $display("FIGURE slow_router_flit_rate %.3f", rate);
    if (rate < SLOW_ROUTER_RATE - SLOW_ROUTER_TOLERANCE || rate > SLOW_ROUTER_RATE + SLOW_ROUTER_TOLERANCE)
      fail($sformatf("flit rate %.3f with a six-cycle credit return, expected %.3f within %.3f",
                     rate, SLOW_ROUTER_RATE, SLOW_ROUTER_TOLERANCE));
    set_credit_delay(5, 5);
  endtask

  // random mixed traffic
  task automatic test_random();
    logic [39:0] pool [64];
    max_cycles = 60000;
    for (int i = 0; i < 64; i++) begin
      int slice = (i < 24) ? 0 : int'($urandom_range(3, 0));
      pool[i] = line_at(16'hA000 + int'($urandom_range(3, 0)) * 64 + int'($urandom_range(63, 0)),
                        int'($urandom_range(15, 0)), slice);
    end
    void'(write_register(REG_TICK_PERIOD, 64'($urandom_range(64, 8))));
    void'(write_register(REG_AGE_LIMIT, 64'($urandom_range(20, 2))));
    void'(write_register(REG_FILL_LIMIT, 64'($urandom_range(64, 16))));
    for (int chunk = 0; chunk < 30; chunk++) begin
      gap_percent = int'($urandom_range(3, 0)) * 10;
      set_credit_delay(1, int'($urandom_range(10, 1)));
      for (int n = 0; n < 100; n++) begin
        int choice = int'($urandom_range(999, 0));
        if (choice < 15) begin
          void'(flush_all());
        end else if (choice < 30) begin
          void'(write_register(REG_AGE_LIMIT, 64'($urandom_range(63, 1)), 8'h01 | 8'($urandom)));
        end else if (choice < 40) begin
          void'(write_register(REG_TICK_PERIOD, ($urandom_range(5, 0) == 0) ? 64'd0 : 64'($urandom_range(100, 1))));
        end else if (choice < 55) begin
          void'(write_register(REG_FILL_LIMIT, 64'($urandom_range(127, 1))));
        end else if (choice < 62) begin
          int shifts [6] = '{6, 7, 8, 12, 13, 34};
          void'(flush_all());
          if ($urandom_range(1, 0) == 0)
            void'(write_register(REG_MAP_SHIFT, 64'(shifts[$urandom_range(5, 0)])));
          else
            void'(write_register(REG_DEST_MAP + int'($urandom_range(63, 0)), 64'($urandom)));
        end else if (choice < 66) begin
          void'(write_register(int'($urandom_range(127, REG_FLUSH + 1)), {$urandom, $urandom}, 8'($urandom)));
        end else begin
          logic [39:0] address;
          logic [31:0] mask;
          if ($urandom_range(9, 0) == 0)
            address = line_at(16'hB000 + int'($urandom_range(4095, 0)), int'($urandom_range(15, 0)),
                              int'($urandom_range(3, 0)));
          else
            address = pool[$urandom_range(63, 0)];
          address[5] = 1'($urandom_range(1, 0));
          mask = ($urandom_range(30, 0) == 0) ? '0 : random_mask();
          void'(store(address, mask, half_density(int'($urandom_range(100, 0)))));
        end
      end
      if ($urandom_range(5, 0) == 0) begin
        credit_hold = 1'b1;
        wait_cycles(int'($urandom_range(300, 50)));
        credit_hold = 1'b0;
      end
      while (beats.size() > 50)
        @(negedge clk);
    end
    wait_sent();

    pool_start();
    pool_changes();
    finish_test();
  endtask

  // pool writes, settled when the test knows that no beat waits ahead of the write
  function automatic int write_pool(logic [63:0] value, bit settled, logic [7:0] byte_mask = 8'hFF);
    int id = write_register(MESH_POOL_REGISTER, value, byte_mask);
    if (settled)
      settled_beat[id] = 1'b1;
    return id;
  endfunction

  // Lines of 32 nonzero elements, about three flits each. Thirty-two of them fit in the gateway
  // with the router holding every credit, so no beat waits for a slice, and the pool writes that
  // follow are settled. A store port held back would show that this no longer holds.
  task automatic load_lines(int page, int lines);
    int first_id;
    int last_id;
    int low_before = ready_low_cycles;
    stream_lines(line_at(page, 0, 0), lines, 64, 16, first_id, last_id);
    wait_sent();
    if (ready_low_cycles != low_before)
      fail("store port held back while lines were loaded");
  endtask

  // with the router holding its credits, the gateway sends until exactly the pool is outstanding
  task automatic expect_held(int pool, string what);
    wait_sent();
    wait_cycles(40);
    while (cycle - last_flit_cycle < 40)
      @(negedge clk);
    if (outstanding != pool)
      fail($sformatf("%s: %0d flits outstanding against a router holding its credits, expected %0d",
                     what, outstanding, pool));
  endtask

  task automatic return_credits(int count);
    credit_release = count;
    while (credit_release > 0)
      @(negedge clk);
  endtask

  localparam real POOL_RATE_TOLERANCE = 0.005;

  // Mesh rate with flits waiting in the staging FIFO. The router returns each credit delay cycles
  // after its flit, and with the count at zero a pulse sampled at edge e brings the next flit from
  // the FIFO onto the port in cycle e + 4, so a pool below delay + 4 carries pool / (delay + 4).
  function automatic real predicted_rate(int pool, int delay);
    if (pool >= delay + 4)
      return 1.0;
    return real'(pool) / real'(delay + 4);
  endfunction

  // Flit rate with the mesh port held busy by full lines. With staged set, the router first holds
  // its credits until sixteen lines wait in the staging FIFO, and the stream keeps it from emptying.
  task automatic pool_flit_rate(int pool, int delay, int page, int lines, bit staged, output real rate);
    int first_id;
    int last_id;
    int start;
    int stop;
    wait_quiet(50);
    void'(write_pool(64'(pool), 1'b1));
    set_credit_delay(delay, delay);
    if (staged) begin
      credit_hold = 1'b1;
      load_lines(page + 16'h0080, 16);
      expect_held(pool, $sformatf("pool %0d before the rate", pool));
    end
    stream_lines(line_at(page, 0, 0), lines, 64, 16, first_id, last_id);
    credit_hold = 1'b0;
    wait_sent();
    start = accept_cycle[first_id] + 100;
    stop = start + 700;
    while (cycle <= stop)
      @(negedge clk);
    rate = real'(flits_at[stop] - flits_at[start]) / real'(stop - start);
    $display("pool %0d, %0d-cycle credit return: %0d flits in %0d cycles, rate %.3f", pool, delay,
             flits_at[stop] - flits_at[start], stop - start, rate);
  endtask

  task automatic check_flit_rate(int pool, int delay, real expected, real rate);
    if (rate < expected - POOL_RATE_TOLERANCE || rate > expected + POOL_RATE_TOLERANCE)
      fail($sformatf("pool %0d, %0d-cycle credit return: flit rate %.3f, expected %.3f within %.3f",
                     pool, delay, rate, expected, POOL_RATE_TOLERANCE));
  endtask

  // store rate of whole lines at half density, one destination per line
  task automatic pool_store_rate(int pool, int delay, int page, int lines, output real rate);
    int first_id;
    int last_id;
    wait_quiet(50);
    void'(write_pool(64'(pool), 1'b1));
    void'(write_register(REG_MAP_SHIFT, 6));
    set_credit_delay(delay, delay);
    stream_lines(line_at(page, 0, 0), lines, 64, 8, first_id, last_id);
    wait_sent();
    rate = store_rate(first_id + 200, last_id - 200);
    $display("pool %0d, %0d-cycle credit return: store rate %.3f", pool, delay, rate);
    void'(flush_all());
    void'(write_register(REG_MAP_SHIFT, 12));
  endtask

  // registers at their reset values with the gateway quiet, so that whole lines leave as they fill
  task automatic pool_start();
    credit_hold = 1'b0;
    gap_percent = 0;
    set_credit_delay(3, 6);
    drain();
    void'(write_register(REG_MAP_SHIFT, RESET_MAP_SHIFT));
    void'(write_register(REG_AGE_LIMIT, RESET_AGE_LIMIT));
    void'(write_register(REG_TICK_PERIOD, RESET_TICK_PERIOD));
    void'(write_register(REG_FILL_LIMIT, RESET_FILL_LIMIT));
    wait_quiet(40);
  endtask

  // reset pool against a router that holds its credits
  task automatic pool_reset_value(int page);
    set_credit_delay(3, 6);
    credit_hold = 1'b1;
    load_lines(page, 32);
    expect_held(MESH_POOL_RESET, "reset pool");
    credit_hold = 1'b0;
    wait_quiet(40);
  endtask

  // a write of 0, one without st_mask[0], and two with bits above [3:0] only
  task automatic pool_ignored_writes(int pool, int page);
    void'(write_pool(0, 1'b1));
    void'(write_pool(64'h3, 1'b1, 8'hFE));
    void'(write_pool(64'h10, 1'b1));
    void'(write_pool(64'h1F0, 1'b1));
    credit_hold = 1'b1;
    load_lines(page, 32);
    expect_held(pool, "after writes that leave the pool");
    credit_hold = 1'b0;
    wait_quiet(40);
  endtask

  // integration rule for the pool, at two return times
  task automatic pool_rule_rates();
    real rate;
    pool_flit_rate(10, 6, 16'hC100, 400, 1'b1, rate);
    $display("FIGURE pool_rule_flit_rate %.3f", rate);
    check_flit_rate(10, 6, predicted_rate(10, 6), rate);
    pool_flit_rate(9, 6, 16'hC200, 400, 1'b1, rate);
    $display("FIGURE pool_short_flit_rate %.3f", rate);
    check_flit_rate(9, 6, predicted_rate(9, 6), rate);
    pool_flit_rate(12, 8, 16'hC300, 400, 1'b1, rate);
    check_flit_rate(12, 8, predicted_rate(12, 8), rate);
    pool_flit_rate(11, 8, 16'hC400, 400, 1'b1, rate);
    check_flit_rate(11, 8, predicted_rate(11, 8), rate);

    // With the staging FIFO empty, a pulse sampled at edge e brings the next flit onto the port in
    // cycle e + 3 through the bypass, so one credit less still keeps up.
    pool_flit_rate(9, 6, 16'hC500, 400, 1'b0, rate);
    check_flit_rate(9, 6, 1.0, rate);

    pool_store_rate(10, 6, 16'hC600, 2500, rate);
    $display("FIGURE pool_rule_store_rate %.3f", rate);
    if (rate < 1.0)
      fail($sformatf("store rate %.3f below one store per cycle with pool 10 and a six-cycle return", rate));
  endtask

  // raised and lowered with flits outstanding
  task automatic pool_changes();
    int id;
    int first_id;
    int last_id;
    int values [5] = '{8, 3, 15, 1, 8};
    set_credit_delay(2, 7);
    void'(write_pool(8, 1'b1));

    // held credits returned one group at a time
    credit_hold = 1'b1;
    load_lines(16'hC600, 32);
    expect_held(8, "pool 8");
    void'(write_pool(3, 1'b1));
    expect_held(8, "pool lowered to 3 with 8 outstanding");
    return_credits(5);
    expect_held(3, "five credits back under pool 3");
    return_credits(1);
    expect_held(3, "a sixth credit back under pool 3");
    void'(write_pool(15, 1'b1));
    expect_held(15, "pool raised to 15");
    void'(write_pool(1, 1'b1));
    expect_held(15, "pool lowered to 1 with 15 outstanding");
    return_credits(14);
    expect_held(1, "pool lowered to 1 and fourteen credits back");
    return_credits(1);
    expect_held(1, "one more credit back under pool 1");
    void'(write_pool(8, 1'b1));
    expect_held(8, "pool back to 8");
    credit_hold = 1'b0;
    wait_quiet(40);

    // a write at an edge with a flit sent and a credit counted, the port running at one flit per cycle
    set_credit_delay(4, 4);
    void'(write_pool(12, 1'b1));
    credit_hold = 1'b1;
    load_lines(16'hC700, 32);
    expect_held(12, "pool 12");
    credit_hold = 1'b0;
    wait_cycles(30);
    id = write_pool(10, 1'b1);
    wait_sent();
    wait_cycles(8);
    if (count_between(flits_at, accept_cycle[id], accept_cycle[id] + 5) != 5 ||
        count_between(credits_at, accept_cycle[id], accept_cycle[id] + 5) != 5)
      fail("the pool write did not meet a flit and a credit in every cycle");
    credit_hold = 1'b1;
    expect_held(10, "pool 10 written at one flit per cycle");
    credit_hold = 1'b0;
    wait_quiet(40);

    // lowered below the flits outstanding at one flit per cycle, then raised
    credit_hold = 1'b1;
    load_lines(16'hC780, 32);
    expect_held(10, "pool 10");
    credit_hold = 1'b0;
    wait_cycles(30);
    void'(write_pool(5, 1'b1));
    wait_cycles(20);
    credit_hold = 1'b1;
    expect_held(5, "pool 5 written at one flit per cycle");
    void'(write_pool(14, 1'b1));
    expect_held(14, "pool 14 with 5 outstanding");
    credit_hold = 1'b0;
    wait_quiet(40);

    // writes among stores, where beats may wait ahead of them
    set_credit_delay(2, 9);
    foreach (values[v]) begin
      stream_lines(line_at(16'hC800 + 16 * v, 0, 0), 40, 64, int'($urandom_range(16, 4)), first_id, last_id);
      void'(write_pool(64'(values[v]), 1'b0));
      stream_lines(line_at(16'hC808 + 16 * v, 0, 0), 40, 64, int'($urandom_range(16, 4)), first_id, last_id);
    end
    wait_sent();
  endtask

  // pools of 1 and 15, and writes of 0
  task automatic pool_limits();
    real rate;

    // one flit outstanding at a time
    pool_flit_rate(1, 3, 16'hCA00, 80, 1'b1, rate);
    check_flit_rate(1, 3, predicted_rate(1, 3), rate);
    credit_hold = 1'b1;
    load_lines(16'hCA10, 16);
    expect_held(1, "pool 1");
    void'(write_pool(0, 1'b1));
    expect_held(1, "write of 0 with 1 outstanding");
    return_credits(1);
    expect_held(1, "write of 0 under pool 1");
    credit_hold = 1'b0;
    wait_quiet(40);

    // fifteen outstanding
    set_credit_delay(3, 6);
    void'(write_pool(15, 1'b1));
    credit_hold = 1'b1;
    load_lines(16'hCA20, 32);
    expect_held(15, "pool 15");
    void'(write_pool(0, 1'b1));
    void'(write_pool(64'h30, 1'b1));
    void'(write_pool(64'h7, 1'b1, 8'h00));
    expect_held(15, "writes of 0 with 15 outstanding");
    return_credits(4);
    expect_held(15, "writes of 0 under pool 15");

    // neighbouring indices leave the pool
    void'(write_register(REG_FLUSH, 64'h2, 8'hFE));
    void'(write_register(7'h47, 64'h2));
    void'(write_register(7'h4D, 64'h2));
    void'(write_register(7'h55, 64'h2));
    void'(write_register(7'h65, 64'h2));
    void'(write_register(7'h05, 64'h2));
    expect_held(15, "writes to other indices with 15 outstanding");
    return_credits(4);
    expect_held(15, "writes to other indices");

    // bits above the register are ignored
    void'(write_pool(64'hF3, 1'b1));
    expect_held(15, "pool 3 written as 0xF3 with 15 outstanding");
    return_credits(12);
    expect_held(3, "pool 3 written as 0xF3");
    credit_hold = 1'b0;
    wait_quiet(40);
    pool_flit_rate(15, 11, 16'hCB00, 400, 1'b1, rate);
    check_flit_rate(15, 11, predicted_rate(15, 11), rate);
  endtask

  // reset in mid traffic under a written pool, around a write, and a write in the first cycle after reset
  task automatic pool_across_reset();
    int id;
    int first_id;
    int last_id;
    pulse_in_reset = 1'b1;
    set_credit_delay(2, 6);
    void'(write_pool(13, 1'b1));
    credit_hold = 1'b1;
    load_lines(16'hCC00, 32);
    expect_held(13, "pool 13");
    credit_hold = 1'b0;

    // the reset comes with stores still queued and 13 flits outstanding
    stream_lines(line_at(16'hCC10, 0, 0), 40, 64, 12, first_id, last_id);
    wait_cycles(60);
    credit_hold = 1'b1;
    wait_cycles(30);
    if (outstanding != 13)
      fail($sformatf("%0d flits outstanding before the reset, expected 13", outstanding));
    rst_n = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    credit_hold = 1'b0;
    wait_sent();
    wait_quiet(40);
    credit_hold = 1'b1;
    load_lines(16'hCC20, 32);
    expect_held(MESH_POOL_RESET, "after a reset in mid traffic");
    credit_hold = 1'b0;
    drain();

    // With rst_n first sampled low at edge c + 1, where c is the write's edge, the logic reset meets
    // the count at edge c + 3, the edge at which the write would move it. Later resets find it moved.
    for (int delay = 1; delay <= 3; delay++) begin
      int pool = (delay == 2) ? 14 : 3;
      credit_hold = 1'b1;
      load_lines(16'hCD00 + 32 * delay, 32);
      expect_held(MESH_POOL_RESET, "reset pool before the write");
      id = write_pool(64'(pool), 1'b1);
      while (!accept_cycle.exists(id))
        @(negedge clk);
      wait_cycles(delay - 1);
      rst_n = 1'b0;
      wait_cycles(2);
      rst_n = 1'b1;
      credit_hold = 1'b0;
      wait_quiet(40);
      credit_hold = 1'b1;
      load_lines(16'hCD10 + 32 * delay, 32);
      expect_held(MESH_POOL_RESET, $sformatf("reset sampled %0d edges after a write of %0d", delay, pool));
      credit_hold = 1'b0;
      drain();
    end

    // the write waits through the reset and is taken in the first cycle st_ready is high
    rst_n = 1'b0;
    wait_cycles(2);
    id = write_pool(3, 1'b1);
    credit_hold = 1'b1;
    stream_lines(line_at(16'hCC30, 0, 0), 32, 64, 16, first_id, last_id);
    wait_cycles(2);
    rst_n = 1'b1;
    expect_held(3, "write in the first cycle after reset");
    if (!accept_cycle.exists(id))
      fail("pool write offered through the reset was never taken");
    credit_hold = 1'b0;
  endtask

  // Victim streams. Every store writes half 0 of a new line, so no line fills or is stored twice
  // (the hit stream aside). With two nonzero elements every record is one flit.
  localparam int VICTIM_WINDOW = 2500;
  localparam int VICTIM_QUEUE = 8;

  // The window counts whole cycles from an acceptance while st_valid stays high, so a port that takes
  // a store in every cycle gives exactly 1.000. The one store allowed over the window covers where
  // its two ends fall in the stream and nothing more.
  localparam real VICTIM_TOLERANCE = 1.0 / VICTIM_WINDOW;

  // records of two chunks halve the rate, and a stream that keeps to it lies within this of 0.500
  localparam real LANES_TOLERANCE = 0.005;

  typedef enum int {ONE_SLICE, TWO_SLICES, HIT_BETWEEN} victim_stream_t;

  int victim_next = 0;
  int victim_nonzero = 2;

  // new lines of slice 0, of slices 0 and 1 in turn, or of slice 0 with a hit to the line just opened
  // after each miss
  function automatic logic [39:0] victim_address(victim_stream_t stream, logic [39:0] base, int k);
    case (stream)
      ONE_SLICE: return base + 40'(256 * k);
      TWO_SLICES: return base + 40'(256 * (k / 2) + 64 * (k % 2));
      default: return base + 40'(256 * (k / 2));
    endcase
  endfunction

  function automatic void victim_top_up(victim_stream_t stream, logic [39:0] base);
    while (beats.size() < VICTIM_QUEUE) begin
      void'(store(victim_address(stream, base, victim_next), '1, half_with(victim_nonzero)));
      victim_next++;
    end
  endfunction

  function automatic logic [39:0] old_line(logic [39:0] old_base, int slices, int n);
    return old_base + 40'(256 * (n / slices) + 64 * (n % slices));
  endfunction

  // the window opens after 4 * LINE_ENTRIES stores, when every slice of the stream is full and has
  // taken at least LINE_ENTRIES victims
  task automatic victim_phase(victim_stream_t stream, logic [39:0] base, logic [39:0] old_base,
                              string name, int nonzero, real expected, real tolerance);
    int slices = (stream == TWO_SLICES) ? 2 : 1;
    int first_count;
    int start = -1;
    int stores;
    int flits;
    real store_rate;
    real flit_rate;
    string problem;

    for (int s = 0; s < slices; s++)
      model.watch(s);
    victim_nonzero = nonzero;

    // Lines that fill the slices and then age three ticks, still far below AGE_LIMIT. The stream's
    // first victims must be these lines and not its own, which the victim check sees.
    if (old_base != '0) begin
      for (int n = 0; n < slices * LINE_ENTRIES; n++)
        void'(store(old_line(old_base, slices, n), '1, half_with(2)));
      wait_sent();
      wait_cycles(3 * int'(model.tick_period));
      for (int n = 0; n < slices * LINE_ENTRIES; n++)
        expect_records(old_line(old_base, slices, n), 0, $sformatf("%s: aged line before the stream", name));
    end

    first_count = stores_taken;
    while (start < 0 || cycle < start + VICTIM_WINDOW) begin
      victim_top_up(stream, base);
      if (start < 0 && stores_taken - first_count >= 4 * LINE_ENTRIES)
        start = last_accept_cycle;
      @(negedge clk);
    end
    stores = stores_at[start + VICTIM_WINDOW] - stores_at[start];
    flits = flits_at[start + VICTIM_WINDOW] - flits_at[start];
    store_rate = real'(stores) / real'(VICTIM_WINDOW);
    flit_rate = real'(flits) / real'(VICTIM_WINDOW);
    $display("%s: %0d stores and %0d flits in %0d cycles from cycle %0d", name, stores, flits, VICTIM_WINDOW, start);
    $display("FIGURE %s_store_rate %.3f", name, store_rate);
    $display("FIGURE %s_flit_rate %.3f", name, flit_rate);
    if (store_rate < expected - tolerance || store_rate > expected + tolerance)
      fail($sformatf("%s: store rate %.4f, expected %.3f within %.4f", name, store_rate, expected, tolerance));
    wait_sent();
    drain();
    victim_next = 0;
    victim_nonzero = 2;
    if (old_base != '0)
      for (int n = 0; n < slices * LINE_ENTRIES; n++)
        expect_records(old_line(old_base, slices, n), 1, $sformatf("%s: aged line after the stream", name));
    for (int s = 0; s < slices; s++) begin
      problem = model.unwatch(s);
      if (problem != "")
        fail($sformatf("%s: %s", name, problem));
    end
  endtask

  // Registers at their reset values and a router that returns each credit three cycles after its
  // flit. The last two streams hold six and eight nonzero elements in each victim, records of 16
  // and 18 lanes that the packer places in one and two chunks.
  task automatic victim_phases();
    victim_phase(ONE_SLICE, 40'h40000, '0, "victim", 2, 1.0, VICTIM_TOLERANCE);
    victim_phase(TWO_SLICES, 40'h200000, 40'h300000, "victim_two_slice", 2, 1.0, VICTIM_TOLERANCE);
    victim_phase(HIT_BETWEEN, 40'h400000, 40'h500000, "victim_hit", 2, 1.0, VICTIM_TOLERANCE);
    victim_phase(ONE_SLICE, 40'h600000, '0, "victim_lanes16", 6, 1.0, VICTIM_TOLERANCE);
    victim_phase(ONE_SLICE, 40'h700000, '0, "victim_lanes18", 8, 0.5, LANES_TOLERANCE);
  endtask

  task automatic test_victims();
    max_cycles = 25000;
    pulse_in_reset = 1'b0;
    set_credit_delay(3, 3);
    gap_percent = 0;

    // the power-up reset is held while the first stores are queued, so st_valid is high in the
    // first cycle after it
    rst_n = 1'b0;
    victim_top_up(ONE_SLICE, 40'h40000);
    wait_cycles(3);
    rst_n = 1'b1;

    victim_phases();
    finish_test();
  endtask

  // run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rst_n = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "merge": test_merge();
      "split": test_split();
      "flush": test_flush();
      "evict": test_evict();
      "config": test_config();
      "reset": test_reset();
      "packets": test_packets();
      "stride": test_stride();
      "random": test_random();
      "victims": test_victims();
      "pool_reset": begin
        pool_reset_value(16'hC000);
        pool_ignored_writes(MESH_POOL_RESET, 16'hC010);
        finish_test();
      end
      "pool_rule": begin
        pool_rule_rates();
        finish_test();
      end
      "pool_change": begin
        pool_changes();
        finish_test();
      end
      "pool_limits": begin
        pool_limits();
        finish_test();
      end
      "pool_after_reset": begin
        pool_across_reset();
        finish_test();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  end

endmodule
