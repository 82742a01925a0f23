// Flop FIFO of one link with a registered head.
module tmux_link_fifo #(
  parameter int FIFO_DEPTH = 8,
  parameter int ENTRY_WIDTH = 61
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   flush,
  input  logic                   push,
  input  logic [ENTRY_WIDTH-1:0] push_entry,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [ENTRY_WIDTH-1:0] head_entry,
  output logic [35:0]            head_row,       // 18 x parity + crossing, one-hot
  output logic                   head_load,      // head register takes next_row this cycle
  output logic [35:0]            next_row,
  output logic [5:0]             next_tag,       // parity and crossing of next_row
  output logic                   full
);

  localparam int BODY_DEPTH = FIFO_DEPTH - 1;
  localparam int POINTER_WIDTH = (BODY_DEPTH > 1) ? $clog2(BODY_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(BODY_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(BODY_DEPTH - 1);

  logic [ENTRY_WIDTH-1:0] body [BODY_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0] body_count;
  logic body_empty;
  logic body_write;
  logic body_read;
  logic head_clk;

  // MOVES
  // The body holds stubs only behind a valid head. With that, pop (late, from the
  // allocator) only picks between two next states that are ready early.
  assign body_empty = body_count == '0;
  assign body_write = push & (pop ? ~body_empty : head_valid);
  assign body_read = pop & ~body_empty;
  assign head_load = pop ? (~body_empty | push) : (~head_valid & push);
  assign full = head_valid & (body_count == COUNT_WIDTH'(BODY_DEPTH));

  // POINTERS AND OCCUPANCY
  logic                   body_drops;
  logic                   body_grows;
  logic [COUNT_WIDTH-1:0] count_after_pop;
  logic [COUNT_WIDTH-1:0] count_after_hold;

  assign body_drops = ~body_empty & ~push;
  assign body_grows = push & head_valid;
  assign count_after_pop = body_count - COUNT_WIDTH'(body_drops);
  assign count_after_hold = body_count + COUNT_WIDTH'(body_grows);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head_valid <= 1'b0;
      body_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      head_valid <= pop ? (~body_empty | push) : (head_valid | push);
      body_count <= pop ? count_after_pop : count_after_hold;

      if (body_write) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      end

      if (body_read) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // BODY STORAGE
  // Each slot loads about once in FIFO_DEPTH stubs, so it sits behind its own clock gate.
  for (genvar slot = 0; slot < BODY_DEPTH; slot++) begin : g_slot
    logic slot_clk;
    logic [ENTRY_WIDTH-1:0] entry;

    tmux_clock_gate u_gate (
      .clk         (clk),
      .enable      (body_write & (write_pointer == POINTER_WIDTH'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= push_entry;
    end

    assign body[slot] = entry;
  end

  // HEAD REGISTER
  tmux_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  logic [ENTRY_WIDTH-1:0] body_head;

  always_comb begin
    body_head = '0;

    for (int slot = 0; slot < BODY_DEPTH; slot++) begin
      body_head |= {ENTRY_WIDTH{read_pointer == POINTER_WIDTH'(slot)}} & body[slot];
    end
  end

  // A head loaded while the body holds stubs always takes the oldest of them.
  logic [ENTRY_WIDTH-1:0] next_head;

  assign next_head = body_empty ? push_entry : body_head;

  always_ff @(posedge head_clk) begin
    head_entry <= next_head;
  end

  // The table row of the head is decoded as the head loads, so that the allocator's table
  // lookups start from a register and not from a decoder.
  always_comb begin
    for (int row = 0; row < 36; row++) begin
      next_row[row] = next_head[ENTRY_WIDTH-1 -: 6] == {1'(row / 18), 5'(row % 18)};
    end
  end

  assign next_tag = next_head[ENTRY_WIDTH-1 -: 6];

  always_ff @(posedge head_clk) begin
    head_row <= next_row;
  end

  // ASSERTIONS
  // Stubs of each parity anywhere in the FIFO, for the drain check of the partition.
  logic [1:0] queued_parity;

  always_comb begin
    queued_parity = '0;

    if (head_valid) begin
      queued_parity[head_entry[ENTRY_WIDTH-1]] = 1'b1;
    end

    for (int slot = 0; slot < BODY_DEPTH; slot++) begin
      int distance;

      distance = (slot >= int'(read_pointer)) ? slot - int'(read_pointer) : slot + BODY_DEPTH - int'(read_pointer);

      if (distance < int'(body_count)) begin
        queued_parity[body[slot][ENTRY_WIDTH-1]] = 1'b1;
      end
    end
  end

  // Checks start once reset has been held for eight cycles. A random start state
  // can look like a short reset, and means nothing before a real one.
  logic [3:0] reset_run;
  logic       checks_on;

  initial reset_run = 4'd0;
  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst !== 1'b1) begin
      reset_run <= 4'd0;
    end else if (reset_run != 4'd8) begin
      reset_run <= reset_run + 4'd1;
    end

    if (reset_run == 4'd8) begin
      checks_on <= 1'b1;
    end
  end

  a_no_push_when_full: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    full |-> !push)
    else $error("push into a full FIFO");

  a_head_first: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    !head_valid |-> body_empty)
    else $error("FIFO body holds stubs behind an empty head");

  a_pop_needs_head: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    pop |-> head_valid)
    else $error("pop of an empty FIFO");

  a_head_row: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    head_valid |-> head_row == 36'(1) << (18 * int'(head_entry[ENTRY_WIDTH-1]) + int'(head_entry[ENTRY_WIDTH-2 -: 5])))
    else $error("one-hot row of the head differs from its entry");

  c_full: cover property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) full);

endmodule
