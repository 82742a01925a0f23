// Free-running slice timeline of one partition column, locked by the crossing marker.
module tmux_timeline #(
  parameter int DRAIN_CYCLES = 38,
  parameter int WALK_LEAD    = 0    // edges ahead of the east column
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       mark_valid,      // marker register, one edge after the port
  input  logic [5:0] mark_bx,
  input  logic       relock,          // CTRL.RELOCK written
  output logic       tl_locked,
  output logic       tl_parity,
  output logic [9:0] tl_cycle,
  output logic [1:0] tl_open,
  output logic       tl_walk,
  output logic       unlocking,       // this edge is the one that a relock unlocked
  output logic [7:0] slice,
  output logic [7:0] walk_slice       // slice whose packet the walk sends
);

  // Every register holds the state of the edge that samples it, so the next
  // state computed here belongs to the edge after next.
  localparam int SLICE_LAST   = 575;
  localparam int OPEN_CYCLE   = 572;
  localparam int UNLOCK_CYCLE = 571;
  localparam int WALK_RISE    = DRAIN_CYCLES + 3 - WALK_LEAD;
  localparam int WALK_LENGTH  = 576 - DRAIN_CYCLES - 3;

  logic       locked_q;
  logic       parity_q;
  logic [9:0] cycle_q;
  logic [7:0] slice_q;
  logic [1:0] open_q;
  logic       walk_q;
  logic [9:0] walk_count_q;
  logic       walk_due_q;
  logic       unlock_q;
  logic       relock_pending_q;
  logic [7:0] walk_slice_q;

  // NEXT CYCLE
  logic       slice_end;
  logic [9:0] cycle_next;

  assign slice_end  = cycle_q == 10'(SLICE_LAST);
  assign cycle_next = slice_end ? 10'd0 : cycle_q + 10'd1;

  // LOCK AND RELOCK
  logic marker_locked;
  logic lock;
  logic unlock;

  // A marker is judged against the edge it came at, which is still locked
  // on the unlock edge itself.
  assign marker_locked = locked_q || unlock_q;
  assign lock          = mark_valid && mark_bx[4:0] < 5'd18 && !marker_locked;
  assign unlock        = relock_pending_q && locked_q && cycle_next == 10'(UNLOCK_CYCLE);

  // WINDOWS
  logic [1:0] open_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (unlock) begin
        open_next[p] = 1'b0;
      end else if (cycle_next == 10'(OPEN_CYCLE) && parity_q != 1'(p) && locked_q) begin
        open_next[p] = 1'b1;
      end else if (slice_end && parity_q == 1'(p)) begin
        open_next[p] = 1'b0;
      end else begin
        open_next[p] = open_q[p];
      end
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      locked_q   <= 1'b0;
      parity_q   <= 1'b0;
      cycle_q    <= 10'd0;
      slice_q    <= 8'd0;
      open_q     <= 2'b00;
      walk_due_q <= 1'b0;
      unlock_q   <= 1'b0;
    end else if (lock) begin
      locked_q           <= 1'b1;
      parity_q           <= mark_bx[5];
      cycle_q            <= {mark_bx[4:0], 5'd2};
      slice_q            <= {7'd0, mark_bx[5]};
      open_q             <= 2'b00;
      open_q[mark_bx[5]] <= mark_bx[4:0] == 5'd0;
      walk_due_q         <= 1'b0;
      unlock_q           <= 1'b0;
    end else begin
      locked_q <= locked_q && !unlock;
      cycle_q  <= cycle_next;
      open_q   <= open_next;
      unlock_q <= unlock;

      if (slice_end) begin
        parity_q   <= !parity_q;
        slice_q    <= slice_q + 8'd1;
        walk_due_q <= open_q[parity_q];
      end
    end
  end

  // WALK
  // The walk level runs its full length even when a relock and a new lock
  // move the timeline under it, because the partitions end a walk when it
  // falls and a started packet is always sent in full.
  logic walk_start;

  assign walk_start = !lock && cycle_next == 10'(WALK_RISE) && walk_due_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_q       <= 1'b0;
      walk_count_q <= 10'd0;
      walk_slice_q <= 8'd0;
    end else if (walk_start) begin
      walk_q       <= 1'b1;
      walk_count_q <= 10'(WALK_LENGTH - 1);
      walk_slice_q <= slice_q - 8'd1;
    end else if (walk_q) begin
      walk_q       <= walk_count_q != 10'd0;
      walk_count_q <= walk_count_q - 10'd1;
    end
  end

  // A relock written while unlocked has no effect
  always_ff @(posedge clk) begin
    if (rst || unlock) begin
      relock_pending_q <= 1'b0;
    end else if (relock && (marker_locked || lock)) begin
      relock_pending_q <= 1'b1;
    end else if (!marker_locked && !lock) begin
      relock_pending_q <= 1'b0;
    end
  end

  assign tl_locked  = locked_q;
  assign tl_parity  = parity_q;
  assign tl_cycle   = cycle_q;
  assign tl_open    = open_q;
  assign tl_walk    = walk_q;
  assign unlocking  = unlock_q;
  assign slice      = slice_q;
  assign walk_slice = walk_slice_q;

  // CHECKS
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

  a_cycle_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    cycle_q <= 10'(SLICE_LAST));

  a_open_needs_lock: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    open_q != 2'b00 |-> locked_q);

  a_slice_parity: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    locked_q |-> slice_q[0] == parity_q);

  a_walk_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    walk_start |-> !walk_q);

  c_relock: cover property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    unlock);

endmodule
