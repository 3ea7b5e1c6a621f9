module wcg_evict_select import wcg_pkg::*; (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic [LINE_ENTRIES-1:0] entry_valid,
  input  logic [LINE_ENTRIES-1:0] entry_closing,
  input  logic [LINE_ENTRIES-1:0] entry_age_request,
  input  logic [LINE_ENTRIES-1:0] entry_fill_request,
  input  logic [5:0]              entry_age [LINE_ENTRIES],
  input  logic [LINE_ENTRIES-1:0] entry_written,
  input  logic                    request_soon,
  input  logic                    line_credit,
  output logic [LINE_ENTRIES-1:0] select,
  output logic                    select_any,
  output logic [LINE_ENTRIES-1:0] victim,
  output logic                    victim_ready,
  input  logic                    victim_take,

  input  logic [5:0]              selected_row,
  input  logic [63:0]             selected_mask,
  input  logic [31:0]             selected_line,
  input  logic [7:0]              selected_dest,

  output logic                    read_enable,
  output logic [5:0]              read_row,
  output logic                    line_valid,
  output logic [63:0]             line_mask,
  output logic [31:0]             line_line,
  output logic [7:0]              line_dest
);

  localparam int N = LINE_ENTRIES;
  localparam int GROUPS = N / 8;
  localparam int TREE = 2 ** $clog2(GROUPS);
  localparam int INDEX_BITS = $clog2(N);
  localparam int CREDIT_BITS = $clog2(RECORD_SLOTS + 1);
  localparam int QUEUE = 3;

  logic [CREDIT_BITS-1:0] credits_q;
  logic                   credit_available;
  logic                   spend;
  logic [N-1:0]           closing_request;
  logic [N-1:0]           age_request;
  logic [N-1:0]           fill_request;
  logic                   request_any;
  logic                   request_near_q;
  logic [N-1:0]           choice;
  logic [N-1:0]           pick;
  logic                   pick_any;

  logic [N-1:0]           oldest_q [QUEUE];
  logic [QUEUE-1:0]       oldest_live;
  logic [N-1:0]           oldest_next [QUEUE];
  logic [N-1:0]           search_skip;
  logic [N-1:0]           search_drop;
  logic [6:0]             first_key [GROUPS];
  logic [INDEX_BITS-1:0]  first_index [GROUPS];
  logic [6:0]             second_key [GROUPS];
  logic [INDEX_BITS-1:0]  second_index [GROUPS];
  logic [6:0]             first_key_q [GROUPS];
  logic [INDEX_BITS-1:0]  first_index_q [GROUPS];
  logic [6:0]             second_key_q [GROUPS];
  logic [INDEX_BITS-1:0]  second_index_q [GROUPS];
  logic [N-1:0]           search_result;
  logic                   search_valid;
  logic [INDEX_BITS-1:0]  search_index;

  logic [63:0]            read_mask_q;
  logic [31:0]            read_line_q;
  logic [7:0]             read_dest_q;
  logic                   read_clk;
  logic                   line_clk;

  function automatic logic [N-1:0] first_one(input logic [N-1:0] request);
    logic [N-1:0] prefix;
    prefix = request;
    for (int shift = 1; shift < N; shift = shift * 2) begin
      prefix = prefix | (prefix << shift);
    end
    return request & ~(prefix << 1);
  endfunction

  // the two oldest of two sorted pairs, the lower half winning ties
  task automatic top_two(
    input  logic [6:0]            low_first_key,
    input  logic [INDEX_BITS-1:0] low_first_index,
    input  logic [6:0]            low_second_key,
    input  logic [INDEX_BITS-1:0] low_second_index,
    input  logic [6:0]            high_first_key,
    input  logic [INDEX_BITS-1:0] high_first_index,
    input  logic [6:0]            high_second_key,
    input  logic [INDEX_BITS-1:0] high_second_index,
    output logic [6:0]            out_first_key,
    output logic [INDEX_BITS-1:0] out_first_index,
    output logic [6:0]            out_second_key,
    output logic [INDEX_BITS-1:0] out_second_index
  );
    if (high_first_key > low_first_key) begin
      out_first_key = high_first_key;
      out_first_index = high_first_index;
      if (high_second_key > low_first_key) begin
        out_second_key = high_second_key;
        out_second_index = high_second_index;
      end else begin
        out_second_key = low_first_key;
        out_second_index = low_first_index;
      end
    end else begin
      out_first_key = low_first_key;
      out_first_index = low_first_index;
      if (high_first_key > low_second_key) begin
        out_second_key = high_first_key;
        out_second_index = high_first_index;
      end else begin
        out_second_key = low_second_key;
        out_second_index = low_second_index;
      end
    end
  endtask

  // record slots
  // a pick and a victim never spend in one cycle, since the victim waits for
  // every request to be served
  assign credit_available = credits_q != '0;
  assign spend = pick_any || victim_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_q <= CREDIT_BITS'(RECORD_SLOTS);
    end else if (spend && !line_credit) begin
      credits_q <= credits_q - 1'b1;
    end else if (line_credit && !spend) begin
      credits_q <= credits_q + 1'b1;
    end
  end

  // decision, cycle 0
  // the entry in the select register still shows its requests until the end of
  // its select cycle, so it is left out of the pick
  assign closing_request = entry_closing & ~select;
  assign age_request = entry_age_request & entry_valid & ~select;
  assign fill_request = entry_fill_request & entry_valid & ~select;

  assign request_any = |closing_request || |age_request || |fill_request;

  always_comb begin
    if (|closing_request) begin
      choice = first_one(closing_request);
    end else if (|age_request) begin
      choice = first_one(age_request);
    end else begin
      choice = first_one(fill_request);
    end
  end

  assign pick = {N{credit_available}} & choice;
  assign pick_any = credit_available && request_any;

  // select register, cycle 1
  always_ff @(posedge clk) begin
    if (reset) begin
      select <= '0;
      select_any <= 1'b0;
    end else begin
      select <= pick;
      select_any <= pick_any;
    end
  end

  // Victim queue, the oldest entries oldest first. An entry leaves it when it is
  // written (age restarted or a new line) or is no longer valid. Every other
  // entry is at most as old as the entries in the queue, because ages only
  // grow together and a written entry starts again at zero. At most one entry
  // is written per cycle, so one search result per cycle keeps the queue
  // filled in a stream of misses that each take the head.
  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      oldest_live[i] = |(oldest_q[i] & entry_valid & ~entry_written);
    end
  end

  always_comb begin
    victim = '0;
    for (int i = QUEUE - 1; i >= 0; i--) begin
      if (oldest_live[i]) begin
        victim = oldest_q[i];
      end
    end
  end

  // The victim waits while any entry requests eviction. The requests are read
  // from a flag registered at the last edge, which is set for every request
  // and sometimes without one, because the flags themselves reach this point
  // too late for the lookup.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_near_q <= 1'b0;
    end else begin
      request_near_q <= request_soon;
    end
  end

  // A miss takes the selected entry while there is one, and the victim only
  // when no entry is free. The victim is read in the cycle it is taken.
  assign victim_ready = |oldest_live && credit_available && !select_any && !request_near_q;

  // Victim search over two cycles. The first keeps the two oldest entries of
  // each group of eight outside the queue and the select register. The
  // second drops those that have since joined the queue, been selected,
  // written or freed, and takes the oldest of what is left. A group that has
  // lost both is not searched further, and that cycle fills no place.
  assign search_skip = oldest_q[0] | oldest_q[1] | oldest_q[2] | select;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [6:0]            key_a [4];
      logic [INDEX_BITS-1:0] index_a [4];
      logic [6:0]            key_b [4];
      logic [INDEX_BITS-1:0] index_b [4];
      logic [6:0]            merge_key_a [2];
      logic [INDEX_BITS-1:0] merge_index_a [2];
      logic [6:0]            merge_key_b [2];
      logic [INDEX_BITS-1:0] merge_index_b [2];
      for (int i = 0; i < 4; i++) begin
        int low;
        logic [6:0] key_low;
        logic [6:0] key_high;
        low = 8 * g + 2 * i;
        key_low = {entry_valid[low] && !search_skip[low], entry_age[low]};
        key_high = {entry_valid[low+1] && !search_skip[low+1], entry_age[low+1]};
        if (key_high > key_low) begin
          key_a[i] = key_high;
          index_a[i] = INDEX_BITS'(low + 1);
          key_b[i] = key_low;
          index_b[i] = INDEX_BITS'(low);
        end else begin
          key_a[i] = key_low;
          index_a[i] = INDEX_BITS'(low);
          key_b[i] = key_high;
          index_b[i] = INDEX_BITS'(low + 1);
        end
      end
      for (int i = 0; i < 2; i++) begin
        top_two(key_a[2*i], index_a[2*i], key_b[2*i], index_b[2*i],
                key_a[2*i+1], index_a[2*i+1], key_b[2*i+1], index_b[2*i+1],
                merge_key_a[i], merge_index_a[i], merge_key_b[i], merge_index_b[i]);
      end
      top_two(merge_key_a[0], merge_index_a[0], merge_key_b[0], merge_index_b[0],
              merge_key_a[1], merge_index_a[1], merge_key_b[1], merge_index_b[1],
              first_key[g], first_index[g], second_key[g], second_index[g]);
    end
  end

  always_ff @(posedge clk) begin
    first_key_q <= first_key;
    first_index_q <= first_index;
    second_key_q <= second_key;
    second_index_q <= second_index;
  end

  assign search_drop = search_skip | entry_written | ~entry_valid;

  always_comb begin
    logic [6:0]            key [2*TREE];
    logic [INDEX_BITS-1:0] index [2*TREE];
    logic                  lost;
    lost = 1'b0;
    key[0] = '0;
    index[0] = '0;
    for (int g = 0; g < TREE; g++) begin
      key[TREE+g] = '0;
      index[TREE+g] = '0;
      if (g < GROUPS) begin
        if (first_key_q[g][6] && !search_drop[first_index_q[g]]) begin
          key[TREE+g] = first_key_q[g];
          index[TREE+g] = first_index_q[g];
        end else if (first_key_q[g][6] && second_key_q[g][6]) begin
          if (!search_drop[second_index_q[g]]) begin
            key[TREE+g] = second_key_q[g];
            index[TREE+g] = second_index_q[g];
          end else begin
            lost = 1'b1;
          end
        end
      end
    end
    for (int i = TREE - 1; i >= 1; i--) begin
      if (key[2*i+1] > key[2*i]) begin
        key[i] = key[2*i+1];
        index[i] = index[2*i+1];
      end else begin
        key[i] = key[2*i];
        index[i] = index[2*i];
      end
    end
    search_valid = key[1][6] && !lost;
    search_index = index[1];
  end

  assign search_result = N'(search_valid) << search_index;

  // live entries move up, and the search result fills the first empty place
  always_comb begin
    int fill;
    fill = 0;
    for (int i = 0; i < QUEUE; i++) begin
      oldest_next[i] = '0;
    end
    for (int i = 0; i < QUEUE; i++) begin
      if (oldest_live[i]) begin
        oldest_next[fill] = oldest_q[i];
        fill = fill + 1;
      end
    end
    if (fill < QUEUE) begin
      oldest_next[fill] = search_result;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      oldest_q <= '{default: '0};
    end else begin
      oldest_q <= oldest_next;
    end
  end

  // read stage, cycle 2
  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      read_enable <= select_any || victim_take;
      line_valid <= read_enable;
    end
  end

  wcg_clock_gate u_read_gate (
    .clk(clk),
    .enable(select_any || (victim_ready && &entry_valid) || reset),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_row <= selected_row;
    read_mask_q <= selected_mask;
    read_line_q <= selected_line;
    read_dest_q <= selected_dest;
  end

  // line stage, cycle 3
  wcg_clock_gate u_line_gate (
    .clk(clk),
    .enable(read_enable || reset),
    .scan_en(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_mask <= read_mask_q;
    line_line <= read_line_q;
    line_dest <= read_dest_q;
  end

  // the record path takes a line only within its slots

endmodule
