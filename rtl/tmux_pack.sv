// Packet builder from the eighteen quad lanes, with the output register.
module tmux_pack (
  input  logic          clk,
  input  logic          rst,
  input  logic [3:0]    output_rst,    // copies of rst, one a quarter of the beat
  input  logic [521:0]  north_lanes,   // die quads 0 to 8, from the north-east partition
  input  logic [521:0]  south_lanes,   // die quads 9 to 17, from the south-east partition
  input  logic [7:0]    walk_slice,
  output logic          out_valid,
  output logic [1023:0] out_data
);

  localparam int QUADS = 18;

  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_MORE   = 2'd2;

  // LANE REGISTER
  logic [57:0] lane_q [QUADS];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 9; q++) begin
      lane_q[q]     <= north_lanes[58*q +: 58];
      lane_q[q + 9] <= south_lanes[58*q +: 58];
    end
  end

  // BEAT KIND
  logic header;
  logic data;
  logic more;
  logic counted;

  always_comb begin
    header  = 1'b0;
    data    = 1'b0;
    more    = 1'b0;
    counted = 1'b0;
    for (int q = 0; q < QUADS; q++) begin
      header  = header || lane_q[q][57:56] == KIND_HEADER;
      data    = data || lane_q[q][57];
      more    = more || lane_q[q][57:56] == KIND_MORE;
      counted = counted || lane_q[q][9:0] != 10'd0;
    end
  end

  // HEADER COUNT
  // A packet without stubs ends on its last header, so the header counts
  // seen so far are kept to find that case.
  logic [4:0] crossing_q;
  logic       any_count_q;
  logic       last;

  always_ff @(posedge clk) begin
    if (rst || !header) begin
      crossing_q  <= 5'd0;
      any_count_q <= 1'b0;
    end else begin
      crossing_q  <= crossing_q + 5'd1;
      any_count_q <= any_count_q || counted;
    end
  end

  assign last = header ? crossing_q == 5'd17 && !any_count_q && !counted : data && !more;

  // OUTPUT REGISTER
  logic [1023:0] beat;

  always_comb begin
    beat = '0;
    for (int q = 0; q < QUADS; q++) begin
      beat[56*q +: 56] = lane_q[q][55:0];
    end
    beat[1008]      = header;
    beat[1009]      = last;
    beat[1014:1010] = header ? crossing_q : 5'd0;
    beat[1022:1015] = header || data ? walk_slice : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= header || data;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (output_rst[k]) begin
        out_data[256*k +: 256] <= '0;
      end else begin
        out_data[256*k +: 256] <= beat[256*k +: 256];
      end
    end
  end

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

  a_idle_zero: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    !out_valid |-> out_data == '0);

  a_header_run: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    header && crossing_q != 5'd17 |=> header);

  c_empty_packet: cover property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    header && last);

  c_data_last: cover property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    data && last);

endmodule
