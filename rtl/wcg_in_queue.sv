module wcg_in_queue import wcg_pkg::*; (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         push,
  input  logic         push_flush,
  input  logic [31:0]  push_line,
  input  logic         push_half,
  input  logic [7:0]   push_dest,
  input  logic [31:0]  push_mask,
  input  logic [255:0] push_data,

  input  logic         pop,
  output logic         head_valid,
  output logic         head_flush,
  output logic         head_empty_mask,
  output logic [31:0]  head_line,
  output logic         head_half,
  output logic [7:0]   head_dest,
  output logic [31:0]  head_mask,
  output logic [255:0] head_data
);

  localparam int DEPTH = DIST_CREDITS;
  localparam int KEY = 35;
  localparam int WORD = KEY + 8 + 32 + 256;

  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [DEPTH-1:0] slot_valid;

  logic [DEPTH-1:0] next_slot;
  logic [KEY-1:0]   push_key;
  logic [WORD-1:0]  push_word;
  logic [WORD-1:0]  slot_term [DEPTH];
  logic [WORD-1:0]  head_word;
  logic [KEY-1:0]   next_term [DEPTH];
  logic [KEY-1:0]   next_key;
  logic             next_stored;
  logic             head_valid_q;
  logic [KEY-1:0]   head_key_q;

  // slot pointers, one-hot rings
  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      slot_valid <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      slot_valid <= (slot_valid & ~({DEPTH{pop}} & read_slot)) | ({DEPTH{push}} & write_slot);
    end
  end

  // slot storage
  assign push_key = {push_flush, ~|push_mask, push_line, push_half};
  assign push_word = {push_key, push_dest, push_mask, push_data};

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic            slot_clk;
    logic [WORD-1:0] word;

    wcg_clock_gate u_gate (
      .clk(clk),
      .enable((push && write_slot[slot]) || reset),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= push_word;
    end

    assign slot_term[slot] = {WORD{read_slot[slot]}} & word;
    assign next_term[slot] = {KEY{next_slot[slot]}} & word[WORD-1-:KEY];
  end

  // head read
  always_comb begin
    head_word = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_word = head_word | slot_term[slot];
    end
  end

  assign {head_dest, head_mask, head_data} = head_word[WORD-KEY-1:0];

  // head key register
  // the lookup compares from a register rather than through the slot mux, so
  // the key of the next entry is loaded ahead of each pop
  assign next_slot = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
  assign next_stored = |(slot_valid & next_slot);

  always_comb begin
    next_key = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      next_key = next_key | next_term[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
    end else if (!head_valid_q || pop) begin
      head_valid_q <= (head_valid_q && next_stored) || push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid_q && pop && next_stored) begin
      head_key_q <= next_key;
    end else if (!head_valid_q || pop) begin
      head_key_q <= push_key;
    end
  end

  assign head_valid = head_valid_q;
  assign {head_flush, head_empty_mask, head_line, head_half} = head_key_q;

  // the top sends a beat only with a credit in hand

endmodule
