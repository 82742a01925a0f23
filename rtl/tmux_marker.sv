// Crossing marker input register and the marker check against the locked timeline.
module tmux_marker (
  input  logic       clk,
  input  logic       rst,
  input  logic       mark_valid,
  input  logic [5:0] mark_bx,
  input  logic       tl_locked,       // timeline of the edge after the registered marker
  input  logic       tl_unlocking,
  input  logic       tl_parity,
  input  logic [9:0] tl_cycle,
  output logic       marker_valid,
  output logic [5:0] marker_bx,
  output logic       marker_error
);

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      marker_valid <= 1'b0;
      marker_bx    <= 6'd0;
    end else begin
      marker_valid <= mark_valid;
      marker_bx    <= mark_bx;
    end
  end

  // CHECK
  // The timeline already shows the edge after the marker, so a marker is
  // due where that edge is cycle 1 of a crossing.
  logic       checked;
  logic       expected;
  logic [5:0] expected_bx;
  logic       error;

  assign checked     = tl_locked || tl_unlocking;
  assign expected    = tl_cycle[4:0] == 5'd1;
  assign expected_bx = {tl_parity, tl_cycle[9:5]};
  assign error       = checked && (expected ? !marker_valid || marker_bx != expected_bx : marker_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_error <= 1'b0;
    end else begin
      marker_error <= error;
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

  c_marker_error: cover property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    error);

endmodule
