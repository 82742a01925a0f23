// Passes a signal only in test mode.
module tmux_test_gate (
  input  logic test_mode,
  input  logic signal_in,
  output logic signal_out
);

  assign signal_out = test_mode & signal_in;

endmodule
