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
  logic head_free;
  logic body_empty;
  logic head_from_body;
  logic head_from_push;
  logic head_load;
  logic body_write;
  logic head_clk;

  // MOVES
  assign head_free = ~head_valid | pop;
  assign body_empty = body_count == '0;
  assign head_from_body = head_free & ~body_empty;
  assign head_from_push = head_free & body_empty & push;
  assign head_load = head_from_body | head_from_push;
  assign body_write = push & ~head_from_push;
  assign full = head_valid & (body_count == COUNT_WIDTH'(BODY_DEPTH));

  // POINTERS AND OCCUPANCY
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head_valid <= 1'b0;
      body_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      head_valid <= ~head_free | ~body_empty | push;

      if (body_write) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      end

      if (head_from_body) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      end

      body_count <= body_count + COUNT_WIDTH'(body_write) - COUNT_WIDTH'(head_from_body);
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

  always_ff @(posedge head_clk) begin
    head_entry <= head_from_body ? body_head : push_entry;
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

  a_no_push_when_full: assert property (@(posedge clk) disable iff (rst)
    full |-> !push)
    else $error("push into a full FIFO");

  a_head_first: assert property (@(posedge clk) disable iff (rst)
    !head_valid |-> body_empty)
    else $error("FIFO body holds stubs behind an empty head");

  a_pop_needs_head: assert property (@(posedge clk) disable iff (rst)
    pop |-> head_valid)
    else $error("pop of an empty FIFO");

  c_full: cover property (@(posedge clk) disable iff (rst) full);

endmodule
