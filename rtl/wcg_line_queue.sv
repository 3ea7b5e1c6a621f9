module wcg_line_queue
  import wcg_pkg::*;
#(
  parameter int ENTRIES = 4,
  parameter int WIDTH = 618
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_line,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_line
);

  logic [ENTRIES-1:0] write_select;
  logic [ENTRIES-1:0] read_select;
  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] write_select_next;
  logic [ENTRIES-1:0] read_select_next;
  logic [ENTRIES-1:0] occupied_next;
  logic [ENTRIES-1:0] head_select;
  logic [ENTRIES-1:0] entry_clk;
  logic [WIDTH-1:0]   selected [ENTRIES];

  // one-hot pointers
  assign write_select_next = push ? {write_select[ENTRIES-2:0], write_select[ENTRIES-1]} : write_select;
  assign read_select_next = pop ? {read_select[ENTRIES-2:0], read_select[ENTRIES-1]} : read_select;
  assign occupied_next = (occupied & ~(read_select & {ENTRIES{pop}})) | (write_select & {ENTRIES{push}});

  // empty is registered because it steers the head select across the whole line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= ENTRIES'(1);
      read_select <= ENTRIES'(1);
      occupied <= '0;
      empty <= 1'b1;
    end else begin
      write_select <= write_select_next;
      read_select <= read_select_next;
      occupied <= occupied_next;
      empty <= (occupied_next & read_select_next) == '0;
    end
  end

  // entries
  // A payload is read only while its entry is occupied, so it has no reset.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [WIDTH-1:0] line;

    wcg_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_select[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      line <= push_line;
    end

    assign selected[e] = line & {WIDTH{head_select[e]}};
  end

  // head read, the arriving line when empty
  assign head_select = read_select & {ENTRIES{!empty}};

  always_comb begin
    head_line = push_line & {WIDTH{empty}};
    for (int e = 0; e < ENTRIES; e++) begin
      head_line = head_line | selected[e];
    end
  end

  // a full queue never takes a line, because the eviction side holds one credit per slot

endmodule
