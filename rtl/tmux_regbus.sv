// Core-domain register access: top registers and the partitions' register bus.
module tmux_regbus (
  input  logic        clk,
  input  logic        rst,
  input  logic        request,
  input  logic        request_write,
  input  logic [11:2] request_address,
  input  logic [31:0] request_wdata,
  output logic        response,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        busy,         // a request taken and not yet answered
  input  logic        tl_locked,
  input  logic [7:0]  slice,
  input  logic        marker_error,
  output logic        relock,
  output logic [5:0]  reg_valid,
  output logic        reg_write,
  output logic [5:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [95:0] reg_rdata     // partition p at bits 16p+15 to 16p
);

  localparam logic [31:0] ID_VALUE = 32'h544D5831;

  localparam logic [5:0] INDEX_ID          = 6'd0;
  localparam logic [5:0] INDEX_CTRL        = 6'd1;
  localparam logic [5:0] INDEX_STATUS      = 6'd2;
  localparam logic [5:0] INDEX_MARK_ERRORS = 6'd3;
  localparam logic [5:0] INDEX_LINK_ENABLE = 6'd48;
  localparam logic [5:0] INDEX_CLEAR       = 6'd63;

  // DECODE
  logic [3:0] page;
  logic [5:0] index;
  logic       top_page;
  logic       partition_page;
  logic       partition_mapped;
  logic       mapped;

  assign page             = request_address[11:8];
  assign index            = request_address[7:2];
  assign top_page         = page == 4'd0;
  assign partition_page   = page >= 4'd1 && page <= 4'd6;
  assign partition_mapped = index[5:4] == 2'd3 ? index[3:0] <= 4'd3 : index[3:0] <= 4'd11;
  assign mapped           = top_page ? index <= INDEX_MARK_ERRORS : partition_page && partition_mapped;

  // Decoded one cycle after the request, for timing
  logic       decoded_q;
  logic       top_read_q;
  logic       partition_read_q;
  logic       partition_write_q;
  logic       error_q;
  logic       clear_q;
  logic       relock_q;
  logic [5:0] index_q;
  logic [5:0] partition_q;   // one-hot

  always_ff @(posedge clk) begin
    if (rst) begin
      decoded_q <= 1'b0;
    end else begin
      decoded_q <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      top_read_q        <= top_page && mapped && !request_write;
      partition_read_q  <= partition_page && mapped && !request_write;
      partition_write_q <= partition_page && mapped && request_write && index == INDEX_LINK_ENABLE;
      error_q           <= !mapped;
      clear_q           <= top_page && request_write && index == INDEX_CTRL && request_wdata[1];
      relock_q          <= top_page && request_write && index == INDEX_CTRL && request_wdata[0];
      index_q           <= index;
      for (int p = 0; p < 6; p++) begin
        partition_q[p] <= page == 4'(p + 1);
      end
    end
  end

  logic clear;

  assign clear = decoded_q && clear_q;

  // MARKER ERRORS
  logic [15:0] mark_errors_q;
  logic        mark_error_q;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      mark_errors_q <= 16'd0;
      mark_error_q  <= 1'b0;
    end else if (marker_error) begin
      mark_errors_q <= mark_errors_q + {15'd0, mark_errors_q != 16'hFFFF};
      mark_error_q  <= 1'b1;
    end
  end

  // TOP READ DATA
  logic [31:0] top_rdata;

  always_comb begin
    case (index_q)
      INDEX_ID:          top_rdata = ID_VALUE;
      INDEX_STATUS:      top_rdata = {16'd0, slice, 6'd0, mark_error_q, tl_locked};
      INDEX_MARK_ERRORS: top_rdata = {16'd0, mark_errors_q};
      default:           top_rdata = 32'd0;
    endcase
  end

  // PARTITION READ
  // The partitions answer two cycles after they sample reg_valid.
  logic [2:0]  read_stage_q;
  logic [15:0] partition_rdata;

  always_comb begin
    partition_rdata = 16'd0;
    for (int p = 0; p < 6; p++) begin
      if (partition_q[p]) begin
        partition_rdata = partition_rdata | reg_rdata[16*p +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage_q <= 3'd0;
    end else begin
      read_stage_q <= {read_stage_q[1:0], decoded_q && partition_read_q};
    end
  end

  // REGISTER BUS
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_valid <= 6'd0;
      reg_write <= 1'b0;
      reg_addr  <= 6'd0;
      reg_wdata <= 16'd0;
    end else if (clear) begin
      reg_valid <= 6'h3F;
      reg_write <= 1'b1;
      reg_addr  <= INDEX_CLEAR;
    end else if (decoded_q && (partition_read_q || partition_write_q)) begin
      reg_valid <= partition_q;
      reg_write <= partition_write_q;
      reg_addr  <= index_q;
      reg_wdata <= request_wdata[15:0];
    end else begin
      reg_valid <= 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      relock <= 1'b0;
    end else begin
      relock <= decoded_q && relock_q;
    end
  end

  // RESPONSE
  logic immediate;

  assign immediate = decoded_q && !partition_read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      response <= 1'b0;
    end else begin
      response <= immediate || read_stage_q[2];
    end
  end

  assign busy = decoded_q || read_stage_q != 3'd0 || response;

  // Held through a core reset, because the APB side may still be taking
  // the last response when the reset arrives.
  always_ff @(posedge clk) begin
    if (immediate) begin
      response_rdata <= top_read_q ? top_rdata : 32'd0;
      response_error <= error_q;
    end else if (read_stage_q[2]) begin
      response_rdata <= {16'd0, partition_rdata};
      response_error <= 1'b0;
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

  a_one_at_a_time: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    request |-> !decoded_q && read_stage_q == 3'd0);

  c_clear_with_error: cover property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    clear && marker_error);

endmodule
