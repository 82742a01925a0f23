// Timeline levels of the partition and what they decode to.
module tmux_part_ctl #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            tl_locked,
  input  logic            tl_parity,
  input  logic [9:0]      tl_cycle,
  input  logic [1:0]      tl_open,
  input  logic            tl_walk,
  output logic [1:0]      window_open,   // same edge as the link input registers
  output logic            flush,
  output logic [2:0][1:0] clear,         // one copy a quad
  output logic            drain,
  output logic            old_parity,
  output logic            walk_level,
  output logic            walk_start,
  output logic            walk_bank
);

  localparam int DRAIN_CYCLES = 4 * FIFO_DEPTH + 6;

  logic       locked_q;
  logic       parity_q;
  logic [9:0] cycle_q;
  logic [1:0] open_q;
  logic       walk_q;
  logic       walk_before;

  // LEVEL REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      locked_q <= 1'b0;
      parity_q <= 1'b0;
      cycle_q <= 10'd0;
      open_q <= 2'd0;
      walk_q <= 1'b0;
      walk_before <= 1'b0;
    end else begin
      locked_q <= tl_locked;
      parity_q <= tl_parity;
      cycle_q <= tl_cycle;
      open_q <= tl_open;
      walk_q <= tl_walk;
      walk_before <= walk_q;
    end
  end

  // WINDOWS AND TABLE CLEAR
  assign window_open = open_q;
  assign flush = ~locked_q;

  // The clear reaches every table row, so it is taken from the port and registered in the
  // edge that first samples tl_open high, which keeps its timing with a full cycle of fanout.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear <= '0;
    end else begin
      clear <= {3{tl_open & ~open_q}};
    end
  end

  // DRAIN PHASE
  // The allocator sees a stub one cycle after its input register, so the drain flag is
  // registered once more to stay in step with the stubs.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= 1'b0;
      old_parity <= 1'b0;
    end else begin
      drain <= locked_q & (cycle_q < 10'(DRAIN_CYCLES));
      old_parity <= ~parity_q;
    end
  end

  // WALK START
  assign walk_level = walk_q;
  assign walk_start = walk_q & ~walk_before;
  assign walk_bank = ~parity_q;

  // ASSERTIONS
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

  // The top starts each column's walk between DRAIN_CYCLES + 1 and DRAIN_CYCLES + 3, once
  // every stub of the walked bank has been allocated.
  a_walk_start_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    walk_start |-> cycle_q >= 10'(DRAIN_CYCLES + 1) && cycle_q <= 10'(DRAIN_CYCLES + 3))
    else $error("tl_walk rose at timeline cycle %0d", cycle_q);

  c_walk_start: cover property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) walk_start);

  c_clear: cover property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) clear[0] != 2'd0);

endmodule
