// Top level of the stub time-multiplexer: six partitions and the shared control.
module tmux_top (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic [71:0]    link_valid,
  input  logic [3959:0]  link_stub,
  input  logic [431:0]   link_bx,
  input  logic           mark_valid,
  input  logic [5:0]     mark_bx,
  output logic           out_valid,
  output logic [1023:0]  out_data,
  input  logic           apb_clk,
  input  logic           apb_rst_n,
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [11:0]    apb_paddr,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,
  input  logic           scan_en,
  input  logic           scan_mode,
  input  logic [29:0]    scan_in,
  output logic [29:0]    scan_out
);

  // Must match the partitions' own FIFO_DEPTH default
  localparam int FIFO_DEPTH   = 8;
  localparam int DRAIN_CYCLES = 4 * FIFO_DEPTH + 6;

  // RESETS
  logic       core_reset_early;
  logic [5:0] partition_rst;
  logic [2:0] column_rst;
  logic [3:0] output_rst;
  logic       apb_reset_early;
  logic       apb_rst;

  tmux_reset u_reset (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .scan_mode        (scan_mode),
    .core_reset_early (core_reset_early),
    .partition_rst    (partition_rst),
    .column_rst       (column_rst),
    .output_rst       (output_rst),
    .apb_reset_early  (apb_reset_early),
    .apb_rst          (apb_rst)
  );

  // MARKER
  logic       marker_valid;
  logic [5:0] marker_bx;
  logic       marker_error;

  logic       tl_locked    [3];
  logic       tl_parity    [3];
  logic [9:0] tl_cycle     [3];
  logic [1:0] tl_open      [3];
  logic       tl_walk      [3];
  logic       tl_unlocking [3];
  logic [7:0] tl_slice     [3];
  logic [7:0] walk_slice   [3];
  logic       relock;

  tmux_marker u_marker (
    .clk          (core_clk),
    .rst          (column_rst[0]),
    .mark_valid   (mark_valid),
    .mark_bx      (mark_bx),
    .tl_locked    (tl_locked[0]),
    .tl_unlocking (tl_unlocking[0]),
    .tl_parity    (tl_parity[0]),
    .tl_cycle     (tl_cycle[0]),
    .marker_valid (marker_valid),
    .marker_bx    (marker_bx),
    .marker_error (marker_error)
  );

  // TIMELINES
  // One copy next to each partition column. The west column walks two edges
  // and the middle one edge ahead of the east, as their lanes pass through
  // one and two more registers on the way to the packer.
  tmux_timeline #(
    .DRAIN_CYCLES (DRAIN_CYCLES),
    .WALK_LEAD    (2)
  ) u_timeline_west (
    .clk        (core_clk),
    .rst        (column_rst[0]),
    .mark_valid (marker_valid),
    .mark_bx    (marker_bx),
    .relock     (relock),
    .tl_locked  (tl_locked[0]),
    .tl_parity  (tl_parity[0]),
    .tl_cycle   (tl_cycle[0]),
    .tl_open    (tl_open[0]),
    .tl_walk    (tl_walk[0]),
    .unlocking  (tl_unlocking[0]),
    .slice      (tl_slice[0]),
    .walk_slice (walk_slice[0])
  );

  tmux_timeline #(
    .DRAIN_CYCLES (DRAIN_CYCLES),
    .WALK_LEAD    (1)
  ) u_timeline_middle (
    .clk        (core_clk),
    .rst        (column_rst[1]),
    .mark_valid (marker_valid),
    .mark_bx    (marker_bx),
    .relock     (relock),
    .tl_locked  (tl_locked[1]),
    .tl_parity  (tl_parity[1]),
    .tl_cycle   (tl_cycle[1]),
    .tl_open    (tl_open[1]),
    .tl_walk    (tl_walk[1]),
    .unlocking  (tl_unlocking[1]),
    .slice      (tl_slice[1]),
    .walk_slice (walk_slice[1])
  );

  tmux_timeline #(
    .DRAIN_CYCLES (DRAIN_CYCLES),
    .WALK_LEAD    (0)
  ) u_timeline_east (
    .clk        (core_clk),
    .rst        (column_rst[2]),
    .mark_valid (marker_valid),
    .mark_bx    (marker_bx),
    .relock     (relock),
    .tl_locked  (tl_locked[2]),
    .tl_parity  (tl_parity[2]),
    .tl_cycle   (tl_cycle[2]),
    .tl_open    (tl_open[2]),
    .tl_walk    (tl_walk[2]),
    .unlocking  (tl_unlocking[2]),
    .slice      (tl_slice[2]),
    .walk_slice (walk_slice[2])
  );

  // REGISTER ACCESS
  logic        request;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_wdata;
  logic        response;
  logic [31:0] response_rdata;
  logic        response_error;
  logic [5:0]  reg_valid;
  logic        reg_write;
  logic        regbus_busy;
  logic [5:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [95:0] reg_rdata;

  tmux_apb u_apb (
    .apb_clk          (apb_clk),
    .apb_reset_early  (apb_reset_early),
    .apb_rst          (apb_rst),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_clk         (core_clk),
    .core_rst         (column_rst[0]),
    .core_reset_early (core_reset_early),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .response         (response),
    .response_rdata   (response_rdata),
    .response_error   (response_error),
    .core_busy        (regbus_busy)
  );

  tmux_regbus u_regbus (
    .clk             (core_clk),
    .rst             (column_rst[0]),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response        (response),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .busy            (regbus_busy),
    .tl_locked       (tl_locked[0]),
    .slice           (tl_slice[0]),
    .marker_error    (marker_error),
    .relock          (relock),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata)
  );

  // PARTITIONS
  // North row 0 to 2 and south row 3 to 5, west to east. Lanes 3 to 8 of
  // each partition feed lanes 0 to 5 of its east neighbour.
  logic [521:0] lane_out [6];

  tmux_part u_part0 (
    .core_clk    (core_clk),
    .rst         (partition_rst[0]),
    .link_valid  (link_valid[11:0]),
    .link_stub   (link_stub[659:0]),
    .link_bx     (link_bx[71:0]),
    .lane_in     (348'd0),
    .lane_out    (lane_out[0]),
    .tl_locked   (tl_locked[0]),
    .tl_parity   (tl_parity[0]),
    .tl_cycle    (tl_cycle[0]),
    .tl_open     (tl_open[0]),
    .tl_walk     (tl_walk[0]),
    .reg_valid   (reg_valid[0]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[15:0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  tmux_part u_part1 (
    .core_clk    (core_clk),
    .rst         (partition_rst[1]),
    .link_valid  (link_valid[23:12]),
    .link_stub   (link_stub[1319:660]),
    .link_bx     (link_bx[143:72]),
    .lane_in     (lane_out[0][521:174]),
    .lane_out    (lane_out[1]),
    .tl_locked   (tl_locked[1]),
    .tl_parity   (tl_parity[1]),
    .tl_cycle    (tl_cycle[1]),
    .tl_open     (tl_open[1]),
    .tl_walk     (tl_walk[1]),
    .reg_valid   (reg_valid[1]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[31:16]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  tmux_part u_part2 (
    .core_clk    (core_clk),
    .rst         (partition_rst[2]),
    .link_valid  (link_valid[35:24]),
    .link_stub   (link_stub[1979:1320]),
    .link_bx     (link_bx[215:144]),
    .lane_in     (lane_out[1][521:174]),
    .lane_out    (lane_out[2]),
    .tl_locked   (tl_locked[2]),
    .tl_parity   (tl_parity[2]),
    .tl_cycle    (tl_cycle[2]),
    .tl_open     (tl_open[2]),
    .tl_walk     (tl_walk[2]),
    .reg_valid   (reg_valid[2]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[47:32]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  tmux_part u_part3 (
    .core_clk    (core_clk),
    .rst         (partition_rst[3]),
    .link_valid  (link_valid[47:36]),
    .link_stub   (link_stub[2639:1980]),
    .link_bx     (link_bx[287:216]),
    .lane_in     (348'd0),
    .lane_out    (lane_out[3]),
    .tl_locked   (tl_locked[0]),
    .tl_parity   (tl_parity[0]),
    .tl_cycle    (tl_cycle[0]),
    .tl_open     (tl_open[0]),
    .tl_walk     (tl_walk[0]),
    .reg_valid   (reg_valid[3]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[63:48]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  tmux_part u_part4 (
    .core_clk    (core_clk),
    .rst         (partition_rst[4]),
    .link_valid  (link_valid[59:48]),
    .link_stub   (link_stub[3299:2640]),
    .link_bx     (link_bx[359:288]),
    .lane_in     (lane_out[3][521:174]),
    .lane_out    (lane_out[4]),
    .tl_locked   (tl_locked[1]),
    .tl_parity   (tl_parity[1]),
    .tl_cycle    (tl_cycle[1]),
    .tl_open     (tl_open[1]),
    .tl_walk     (tl_walk[1]),
    .reg_valid   (reg_valid[4]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[79:64]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  tmux_part u_part5 (
    .core_clk    (core_clk),
    .rst         (partition_rst[5]),
    .link_valid  (link_valid[71:60]),
    .link_stub   (link_stub[3959:3300]),
    .link_bx     (link_bx[431:360]),
    .lane_in     (lane_out[4][521:174]),
    .lane_out    (lane_out[5]),
    .tl_locked   (tl_locked[2]),
    .tl_parity   (tl_parity[2]),
    .tl_cycle    (tl_cycle[2]),
    .tl_open     (tl_open[2]),
    .tl_walk     (tl_walk[2]),
    .reg_valid   (reg_valid[5]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[95:80]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[29:24] = 6'd0;

  // PACKER
  tmux_pack u_pack (
    .clk         (core_clk),
    .rst         (column_rst[2]),
    .output_rst  (output_rst),
    .north_lanes (lane_out[2]),
    .south_lanes (lane_out[5]),
    .walk_slice  (walk_slice[2]),
    .out_valid   (out_valid),
    .out_data    (out_data)
  );

endmodule
