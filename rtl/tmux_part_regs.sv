// Drop counters, link enables and the partition end of the register bus.
module tmux_part_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Register bus
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,

  // Events
  input  logic [11:0] overflow_event,
  input  logic [11:0] tag_error_event,
  input  logic [11:0] late_event,
  input  logic [2:0]  lost_event,
  input  logic [2:0][9:0] lost_count,

  output logic [11:0] link_enable
);

  // REQUEST REGISTER
  logic        request_valid;
  logic        request_write;
  logic [5:0]  request_address;
  logic [11:0] request_data;
  logic        clear_counters;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_data <= reg_wdata[11:0];
  end

  // The clear is registered once more because it reaches every counter.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_counters <= 1'b0;
    end else begin
      clear_counters <= request_valid & request_write & (request_address == 6'd63);
    end
  end

  // LINK COUNTERS
  logic [11:0][15:0] overflow_count;
  logic [11:0][15:0] tag_error_count;
  logic [11:0][15:0] late_count;

  // Drops are rare, so each link's counters sit behind a clock gate.
  for (genvar link = 0; link < 12; link++) begin : g_link
    logic        link_clk;
    logic [15:0] overflow;
    logic [15:0] tag_error;
    logic [15:0] late;

    tmux_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | clear_counters | overflow_event[link] | tag_error_event[link] | late_event[link]),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      if (rst || clear_counters) begin
        overflow <= 16'd0;
        tag_error <= 16'd0;
        late <= 16'd0;
      end else begin
        if (overflow_event[link] && overflow != 16'hFFFF) begin
          overflow <= overflow + 16'd1;
        end

        if (tag_error_event[link] && tag_error != 16'hFFFF) begin
          tag_error <= tag_error + 16'd1;
        end

        if (late_event[link] && late != 16'hFFFF) begin
          late <= late + 16'd1;
        end
      end
    end

    assign overflow_count[link] = overflow;
    assign tag_error_count[link] = tag_error;
    assign late_count[link] = late;
  end

  // LOST COUNTERS
  logic [2:0][15:0] lost_total;

  for (genvar quad = 0; quad < 3; quad++) begin : g_quad
    logic [16:0] sum;

    assign sum = 17'(lost_total[quad]) + 17'(lost_count[quad]);

    always_ff @(posedge clk) begin
      if (rst || clear_counters) begin
        lost_total[quad] <= 16'd0;
      end else if (lost_event[quad]) begin
        lost_total[quad] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // LINK ENABLES
  always_ff @(posedge clk) begin
    if (rst) begin
      link_enable <= 12'hFFF;
    end else if (request_valid && request_write && request_address == 6'd48) begin
      link_enable <= request_data;
    end
  end

  // READ DATA
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'd0;

    for (int link = 0; link < 12; link++) begin
      if (request_address == 6'(link)) begin
        read_value = overflow_count[link];
      end

      if (request_address == 6'(16 + link)) begin
        read_value = tag_error_count[link];
      end

      if (request_address == 6'(32 + link)) begin
        read_value = late_count[link];
      end
    end

    if (request_address == 6'd48) begin
      read_value = {4'd0, link_enable};
    end

    for (int quad = 0; quad < 3; quad++) begin
      if (request_address == 6'(49 + quad)) begin
        read_value = lost_total[quad];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= 16'd0;
    end else if (request_valid && !request_write) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= 16'd0;
    end
  end

endmodule
