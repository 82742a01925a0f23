// Input register and acceptance checks of one link.
module tmux_link_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        link_valid,
  input  logic [54:0] link_stub,
  input  logic [5:0]  link_bx,
  input  logic        link_enable,
  input  logic [1:0]  window_open,     // tl_open sampled at the same edge as the link
  input  logic        fifo_full,
  output logic        push,
  output logic [60:0] push_entry,      // {parity, crossing, stub}
  output logic        tag_error_event,
  output logic        late_event,
  output logic        overflow_event
);

  logic        valid_q;
  logic [54:0] stub_q;
  logic [5:0]  bx_q;
  logic        offered;
  logic        tag_good;
  logic        in_window;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    stub_q <= link_stub;
    bx_q <= link_bx;
  end

  // CHECKS
  assign offered = valid_q & link_enable;
  assign tag_good = bx_q[4:0] < 5'd18;
  assign in_window = window_open[bx_q[5]];

  assign push = offered & tag_good & in_window & ~fifo_full;
  assign push_entry = {bx_q, stub_q};

  // DROP EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_error_event <= 1'b0;
      late_event <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      tag_error_event <= offered & ~tag_good;
      late_event <= offered & tag_good & ~in_window;
      overflow_event <= offered & tag_good & in_window & fifo_full;
    end
  end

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

  a_one_outcome: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    offered |-> $onehot({push, ~tag_good, tag_good & ~in_window, tag_good & in_window & fifo_full}))
    else $error("stub with no single outcome");

endmodule
