// Reset synchronizers and the equal-depth core reset pipeline.
module tmux_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       apb_clk,
  input  logic       apb_rst_n,
  input  logic       scan_mode,
  output logic       core_reset_early,  // synchronized level, ahead of the pipeline
  output logic [5:0] partition_rst,     // one per partition, one stage before its registers
  output logic [2:0] column_rst,        // top registers of the west, middle and east column
  output logic [3:0] output_rst,        // output register, a quarter of the beat each
  output logic       apb_reset_early,   // port level, timed as an APB input
  output logic       apb_rst
);

  // CORE DOMAIN
  logic core_rst_n_sync;
  logic core_rst_n_used;
  logic core_stage;
  logic top_stage;

  tmux_sync u_core_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (core_rst_n_sync)
  );

  // The bypass takes the raw reset through a gate of its own, kept whole by
  // synthesis, so that no merged term passes it in functional mode where
  // case analysis could not cut it.
  logic core_rst_n_test;

  tmux_test_gate u_core_test (
    .test_mode  (scan_mode),
    .signal_in  (core_rst_n),
    .signal_out (core_rst_n_test)
  );

  assign core_rst_n_used = core_rst_n_test | (!scan_mode & core_rst_n_sync);

  assign core_reset_early = !core_rst_n_used;

  // The partitions register rst once more inside, and the top copies below
  // stand in for that stage, so every core register leaves reset at one edge.
  always_ff @(posedge core_clk) begin
    core_stage    <= !core_rst_n_used;
    partition_rst <= {6{core_stage}};
    top_stage     <= core_stage;
    column_rst    <= {3{top_stage}};
    output_rst    <= {4{top_stage}};
  end

  // APB DOMAIN
  logic apb_rst_n_sync;
  logic apb_rst_n_used;

  tmux_sync u_apb_sync (
    .clk      (apb_clk),
    .async_in (apb_rst_n),
    .sync_out (apb_rst_n_sync)
  );

  logic apb_rst_n_test;

  tmux_test_gate u_apb_test (
    .test_mode  (scan_mode),
    .signal_in  (apb_rst_n),
    .signal_out (apb_rst_n_test)
  );

  assign apb_rst_n_used = apb_rst_n_test | (!scan_mode & apb_rst_n_sync);

  // The APB slave is held from the first edge that samples the port low, ahead
  // of the synchronizer, so that no access starts or ends in the edges that the
  // synchronizer takes. Only the release needs the synchronizer.
  assign apb_reset_early = !apb_rst_n;

  always_ff @(posedge apb_clk) begin
    apb_rst <= !apb_rst_n_used;
  end

endmodule
