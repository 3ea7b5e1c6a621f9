module wcg_tag_cam import wcg_pkg::*; (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    head_valid,
  input  logic                    head_flush,
  input  logic                    head_empty_mask,
  input  logic [31:0]             head_line,
  input  logic                    head_half,
  input  logic [7:0]              head_dest,
  input  logic [31:0]             head_mask,
  output logic                    pop,

  input  logic                    row_available,
  input  logic [5:0]              free_row,
  output logic                    row_take,

  output logic                    store_present,
  output logic                    store_write,
  output logic                    store_allocate,
  output logic [5:0]              store_row,

  input  logic [LINE_ENTRIES-1:0] select,
  input  logic                    select_any,
  input  logic [LINE_ENTRIES-1:0] victim,
  input  logic                    victim_ready,
  output logic                    victim_take,
  output logic [LINE_ENTRIES-1:0] entry_written,
  output logic                    request_soon,
  output logic [LINE_ENTRIES-1:0] entry_valid,
  output logic [LINE_ENTRIES-1:0] entry_closing,
  output logic [LINE_ENTRIES-1:0] entry_age_request,
  output logic [LINE_ENTRIES-1:0] entry_fill_request,
  output logic [5:0]              entry_age [LINE_ENTRIES],
  output logic [5:0]              selected_row,
  output logic [63:0]             selected_mask,
  output logic [31:0]             selected_line,
  output logic [7:0]              selected_dest,

  input  logic                    age_tick,
  input  logic [5:0]              age_limit,
  input  logic [6:0]              fill_limit
);

  localparam int N = LINE_ENTRIES;

  logic [N-1:0]  hit;
  logic [N-1:0]  claim;
  logic [N-1:0]  allocate;
  logic [N-1:0]  free;
  logic [N-1:0]  free_first;
  logic [N-1:0]  take;
  logic [N-1:0]  victim_taken;
  logic [N-1:0]  claim_soon;
  logic [N-1:0]  entry_request_soon;
  logic [N-1:0]  stage;
  logic [N-1:0]  written;
  logic [31:0]   entry_line [N];
  logic [7:0]    entry_dest [N];
  logic [5:0]    entry_row [N];
  logic [63:0]   entry_mask [N];

  logic          flush_present;
  logic          flush_go;
  logic          any_closing;
  logic          hit_any;
  logic          take_any;
  logic          allocate_ok;
  logic          miss;
  logic          allocate_go;
  logic [63:0]   store_bits;
  logic [63:0]   matched_mask;
  logic [5:0]    matched_row;
  logic          age_limit_zero;
  logic          fill_limit_zero;

  logic [N-1:0]  written_q;
  logic [63:0]   count_bits;
  logic [2:0]    count_part [16];
  logic [2:0]    count_part_q [16];
  logic [6:0]    count_value;
  logic          count_full;
  logic          count_clk;

  // lowest set bit, log-depth prefix
  function automatic logic [N-1:0] first_one(input logic [N-1:0] request);
    logic [N-1:0] prefix;
    prefix = request;
    for (int shift = 1; shift < N; shift = shift * 2) begin
      prefix = prefix | (prefix << shift);
    end
    return request & ~(prefix << 1);
  endfunction

  assign age_limit_zero = age_limit == '0;
  assign fill_limit_zero = fill_limit == '0;

  // lookup
  assign store_present = head_valid && !head_flush && !head_empty_mask;
  assign flush_present = head_valid && head_flush;
  assign store_bits = head_half ? {head_mask, 32'b0} : {32'b0, head_mask};

  assign any_closing = |entry_closing;
  assign free = ~entry_valid;
  assign free_first = first_one(free);

  // a store meeting its line in the select cycle misses it, and a miss with
  // no free entry takes the selected entry, or else the victim
  assign hit_any = |hit;
  assign take = (|free) ? free_first : select;
  assign take_any = (|free) || select_any || victim_ready;
  assign allocate_ok = take_any && row_available;
  assign miss = store_present && !hit_any;
  assign allocate_go = miss && allocate_ok;
  assign victim_take = allocate_go && !(|free) && !select_any;
  assign victim_taken = {N{victim_take}} & victim;

  // A free or selected entry loads every store, but the victim holds an open
  // line, so it loads only a store that takes it.
  assign claim = ({N{store_present}} & take) | victim_taken;
  assign claim_soon = ({N{store_present}} & take) | ({N{store_present && victim_ready && !(|free) && !select_any}} & victim);
  assign allocate = ({N{allocate_go}} & take) | victim_taken;
  assign written = hit | allocate;
  assign flush_go = flush_present && !any_closing;

  assign pop = (head_valid && head_empty_mask && !head_flush)
            || flush_go
            || (store_present && (hit_any || allocate_ok));

  always_comb begin
    matched_mask = '0;
    matched_row = '0;
    for (int e = 0; e < N; e++) begin
      if (hit[e]) begin
        matched_mask = matched_mask | entry_mask[e];
        matched_row = matched_row | entry_row[e];
      end
    end
  end

  // write stage request
  assign row_take = allocate_go;
  assign store_write = store_present && (hit_any || allocate_ok);
  assign store_allocate = miss;
  assign store_row = miss ? free_row : matched_row;

  // entries
  for (genvar e = 0; e < N; e++) begin : g_entry
    wcg_tag_entry u_entry (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .lookup_line(head_line),
      .hit(hit[e]),
      .store_present(store_present),
      .claim(claim[e]),
      .claim_soon(claim_soon[e]),
      .allocate(allocate[e]),
      .select(select[e]),
      .flush(flush_go),
      .store_dest(head_dest),
      .store_row(free_row),
      .store_bits(store_bits),
      .age_tick(age_tick),
      .age_limit(age_limit),
      .age_limit_zero(age_limit_zero),
      .count_write(written_q[e]),
      .count_value(count_value),
      .count_full(count_full),
      .fill_limit(fill_limit),
      .fill_limit_zero(fill_limit_zero),
      .valid(entry_valid[e]),
      .closing(entry_closing[e]),
      .age_request(entry_age_request[e]),
      .fill_request(entry_fill_request[e]),
      .request_soon(entry_request_soon[e]),
      .age(entry_age[e]),
      .line(entry_line[e]),
      .dest(entry_dest[e]),
      .row(entry_row[e]),
      .mask(entry_mask[e])
    );
  end

  // selected line, or the victim when the select register is empty
  assign stage = select_any ? select : victim;

  always_comb begin
    selected_row = '0;
    selected_mask = '0;
    selected_line = '0;
    selected_dest = '0;
    for (int e = 0; e < N; e++) begin
      if (stage[e]) begin
        selected_row = selected_row | entry_row[e];
        selected_mask = selected_mask | entry_mask[e];
        selected_line = selected_line | entry_line[e];
        selected_dest = selected_dest | entry_dest[e];
      end
    end
  end

  // count stage
  wcg_clock_gate u_count_gate (
    .clk(clk),
    .enable(store_present || reset),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  // a miss matches nothing, so its count starts from the store alone
  assign count_bits = matched_mask | store_bits;

  // the popcount is split over the lookup and count cycles, to leave the
  // count cycle room for the fill compare
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      count_part[i] = 3'(count_bits[4*i]) + 3'(count_bits[4*i+1]) + 3'(count_bits[4*i+2]) + 3'(count_bits[4*i+3]);
    end
  end

  always_ff @(posedge count_clk) begin
    count_part_q <= count_part;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      written_q <= '0;
    end else begin
      written_q <= {N{store_present}} & written;
    end
  end

  always_comb begin
    logic [3:0] sum8 [8];
    logic [4:0] sum16 [4];
    logic [5:0] sum32 [2];
    for (int i = 0; i < 8; i++) begin
      sum8[i] = {1'b0, count_part_q[2*i]} + {1'b0, count_part_q[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum16[i] = {1'b0, sum8[2*i]} + {1'b0, sum8[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum32[i] = {1'b0, sum16[2*i]} + {1'b0, sum16[2*i+1]};
    end
    count_value = {1'b0, sum32[0]} + {1'b0, sum32[1]};
  end

  assign count_full = count_value >= fill_limit;

  assign entry_written = written_q;

  // a limit of zero makes every new line request eviction at once
  assign request_soon = |entry_request_soon || age_limit_zero || fill_limit_zero;

endmodule
