// Registered feedthrough of the lanes from the west neighbour.
module tmux_lane_feed (
  input  logic         clk,
  input  logic         rst,
  input  logic [347:0] lane_in,
  output logic [347:0] lane_out
);

  // LANE REGISTERS
  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    logic [1:0]  kind_q;
    logic [55:0] slot_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        kind_q <= 2'd0;
      end else begin
        kind_q <= lane_in[58 * lane + 56 +: 2];
      end
    end

    always_ff @(posedge clk) begin
      slot_q <= lane_in[58 * lane +: 56];
    end

    assign lane_out[58 * lane +: 58] = {kind_q, slot_q};
  end

endmodule
