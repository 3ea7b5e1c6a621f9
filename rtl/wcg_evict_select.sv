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
  localparam int TREE = 2 ** $clog2(N);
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
  logic [N-1:0]           choice;
  logic [N-1:0]           pick;
  logic                   pick_any;

  logic [N-1:0]           oldest_q [QUEUE];
  logic [QUEUE-1:0]       oldest_live;
  logic [N-1:0]           oldest_next [QUEUE];
  logic [N-1:0]           search_skip;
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
  // is written per cycle, so one search per cycle keeps the queue filled in a
  // stream of misses that each take the head.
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

  // A miss takes the selected entry while there is one, and a victim only when
  // every entry is valid. The victim is read in the cycle it is taken.
  assign victim_ready = |oldest_live && &entry_valid && credit_available && !select_any && !request_any;

  // search over the entries outside the queue and the select register
  assign search_skip = oldest_q[0] | oldest_q[1] | oldest_q[2] | select;

  always_comb begin
    logic [6:0]            key [2*TREE];
    logic [INDEX_BITS-1:0] index [2*TREE];
    key[0] = '0;
    index[0] = '0;
    for (int i = 0; i < TREE; i++) begin
      key[TREE+i] = (i < N) ? {entry_valid[i] && !search_skip[i], entry_age[i]} : '0;
      index[TREE+i] = INDEX_BITS'(i);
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
    search_valid = key[1][6];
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
    .enable(select_any || victim_ready || reset),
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
