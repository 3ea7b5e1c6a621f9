module wcg_evict_select import wcg_pkg::*; (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic [LINE_ENTRIES-1:0] entry_valid,
  input  logic [LINE_ENTRIES-1:0] entry_closing,
  input  logic [LINE_ENTRIES-1:0] entry_age_request,
  input  logic [LINE_ENTRIES-1:0] entry_fill_request,
  input  logic [5:0]              entry_age [LINE_ENTRIES],
  input  logic                    victim_wanted,
  input  logic                    line_credit,
  output logic [LINE_ENTRIES-1:0] select,
  output logic                    select_any,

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

  logic [CREDIT_BITS-1:0] credits_q;
  logic                   credit_available;
  logic [N-1:0]           victim_q;
  logic [N-1:0]           victim_pick;
  logic [N-1:0]           closing_request;
  logic [N-1:0]           age_request;
  logic [N-1:0]           fill_request;
  logic [N-1:0]           choice;
  logic [N-1:0]           pick;
  logic                   pick_any;

  logic [6:0]             group_key [GROUPS];
  logic [INDEX_BITS-1:0]  group_index [GROUPS];
  logic [6:0]             group_key_q [GROUPS];
  logic [INDEX_BITS-1:0]  group_index_q [GROUPS];
  logic                   victim_valid;
  logic [INDEX_BITS-1:0]  victim_index;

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
  assign credit_available = credits_q != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_q <= CREDIT_BITS'(RECORD_SLOTS);
    end else if (pick_any && !line_credit) begin
      credits_q <= credits_q - 1'b1;
    end else if (line_credit && !pick_any) begin
      credits_q <= credits_q + 1'b1;
    end
  end

  // decision, cycle 0
  // the entry in the select register still shows its requests until the end of
  // its select cycle, so it is left out of the pick
  assign closing_request = entry_closing & ~select;
  assign age_request = entry_age_request & entry_valid & ~select;
  assign fill_request = entry_fill_request & entry_valid & ~select;

  // a victim is not needed while a selected entry can take the waiting miss
  assign victim_pick = victim_q & {N{victim_wanted && &entry_valid && !select_any}};

  always_comb begin
    if (|closing_request) begin
      choice = first_one(closing_request);
    end else if (|age_request) begin
      choice = first_one(age_request);
    end else if (|fill_request) begin
      choice = first_one(fill_request);
    end else begin
      choice = victim_pick;
    end
  end

  assign pick = {N{credit_available}} & choice;
  assign pick_any = credit_available && (|closing_request || |age_request || |fill_request || |victim_pick);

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

  // victim search, pairwise tree over two cycles
  // each stage carries the ages it compared, so both stages judge one snapshot
  always_comb begin
    logic [6:0]            key1 [N/2];
    logic [INDEX_BITS-1:0] index1 [N/2];
    logic [6:0]            key2 [N/4];
    logic [INDEX_BITS-1:0] index2 [N/4];
    for (int i = 0; i < N/2; i++) begin
      if ({entry_valid[2*i+1], entry_age[2*i+1]} > {entry_valid[2*i], entry_age[2*i]}) begin
        key1[i] = {entry_valid[2*i+1], entry_age[2*i+1]};
        index1[i] = INDEX_BITS'(2*i+1);
      end else begin
        key1[i] = {entry_valid[2*i], entry_age[2*i]};
        index1[i] = INDEX_BITS'(2*i);
      end
    end
    for (int i = 0; i < N/4; i++) begin
      if (key1[2*i+1] > key1[2*i]) begin
        key2[i] = key1[2*i+1];
        index2[i] = index1[2*i+1];
      end else begin
        key2[i] = key1[2*i];
        index2[i] = index1[2*i];
      end
    end
    for (int i = 0; i < GROUPS; i++) begin
      if (key2[2*i+1] > key2[2*i]) begin
        group_key[i] = key2[2*i+1];
        group_index[i] = index2[2*i+1];
      end else begin
        group_key[i] = key2[2*i];
        group_index[i] = index2[2*i];
      end
    end
  end

  always_ff @(posedge clk) begin
    group_key_q <= group_key;
    group_index_q <= group_index;
  end

  always_comb begin
    logic [6:0]            key [2*TREE];
    logic [INDEX_BITS-1:0] index [2*TREE];
    key[0] = '0;
    index[0] = '0;
    for (int i = 0; i < TREE; i++) begin
      key[TREE+i] = (i < GROUPS) ? group_key_q[i] : '0;
      index[TREE+i] = (i < GROUPS) ? group_index_q[i] : '0;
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
    victim_valid = key[1][6];
    victim_index = index[1];
  end

  always_ff @(posedge clk) begin
    victim_q <= N'(victim_valid) << victim_index;
  end

  // read stage, cycle 2
  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      read_enable <= select_any;
      line_valid <= read_enable;
    end
  end

  wcg_clock_gate u_read_gate (
    .clk(clk),
    .enable(select_any || reset),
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
