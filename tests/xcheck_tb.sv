`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD       = 0.7794;
  localparam real APB_PERIOD        = 10.0;
  localparam int  CORE_RESET_CYCLES = 128;   // minimum core reset, with 8 APB cycles
  localparam int  CORE_RESET_APB    = 8;
  localparam int  APB_RESET_CYCLES  = 8;     // minimum APB reset, with 16 core cycles
  localparam int  APB_RESET_CORE    = 16;
  localparam int  CORE_SETTLE       = 6;     // core outputs known from this edge after core_rst_n falls
  localparam int  APB_SETTLE        = 4;     // APB outputs known from this edge after apb_rst_n falls
  localparam int  IDLE_CYCLES       = 300;
  localparam int  MARKED_CYCLES     = 1300;
  localparam int  APB_WAIT_LIMIT    = 64;

  // PORTS
  // Every input starts unknown. Data inputs stay unknown whenever their valid or select is low, and
  // only the static test pins are held at 0 from the start.
  logic          core_clk;
  logic          core_rst_n;
  logic [71:0]   link_valid;
  logic [3959:0] link_stub;
  logic [431:0]  link_bx;
  logic          mark_valid;
  logic [5:0]    mark_bx;
  logic          out_valid;
  logic [1023:0] out_data;
  logic          apb_clk;
  logic          apb_rst_n;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [29:0]   scan_in;
  logic [29:0]   scan_out;

  tmux_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .link_valid  (link_valid),
    .link_stub   (link_stub),
    .link_bx     (link_bx),
    .mark_valid  (mark_valid),
    .mark_bx     (mark_bx),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Unknown for the first nanoseconds, then free running and unrelated to each other
  initial begin
    #2.0;
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    apb_clk = 1'b0;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // EDGES SINCE EACH RESET FELL
  int core_edges = -1;
  int apb_edges  = -1;

  always @(posedge core_clk) begin
    if (core_edges >= 0) begin
      core_edges++;
    end
  end

  always @(posedge apb_clk) begin
    if (apb_edges >= 0) begin
      apb_edges++;
    end
  end

  // CHECKS
  // Outputs are read in the middle of their clock's cycle. Each must be unknown when its reset falls,
  // since everything starts unknown, and known at every read from the edge at which the reset has acted.
  localparam int OUTPUTS = 5;
  localparam string NAMES [OUTPUTS] = '{"out_valid", "out_data", "apb_pready", "apb_pslverr", "apb_prdata"};

  int core_samples = 0;
  int apb_samples  = 0;
  int unknowns     = 0;
  int beats        = 0;
  int headers      = 0;
  int known_from   [OUTPUTS] = '{default: -1};
  bit unknown_at_fall [OUTPUTS];

  task automatic sample(int index, int bits, int edges, int settle, string clock);
    if (bits == 0 && known_from[index] < 0) begin
      known_from[index] = edges;
    end
    if (bits != 0 && edges >= settle) begin
      if (unknowns < 10) begin
        $display("%t: %s has %0d unknown bits, %0d %s edges after its reset fell", $realtime, NAMES[index], bits,
                 edges, clock);
      end
      unknowns++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= 0) begin
      sample(0, $countbits(out_valid, 1'bx, 1'bz), core_edges, CORE_SETTLE, "core_clk");
      sample(1, $countbits(out_data, 1'bx, 1'bz), core_edges, CORE_SETTLE, "core_clk");
      core_samples += core_edges >= CORE_SETTLE;
      if (out_valid === 1'b1) begin
        beats++;
        headers += out_data[1008] === 1'b1;
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_edges >= 0) begin
      sample(2, $countbits(apb_pready, 1'bx, 1'bz), apb_edges, APB_SETTLE, "apb_clk");
      sample(3, $countbits(apb_pslverr, 1'bx, 1'bz), apb_edges, APB_SETTLE, "apb_clk");
      sample(4, $countbits(apb_prdata, 1'bx, 1'bz), apb_edges, APB_SETTLE, "apb_clk");
      apb_samples += apb_edges >= APB_SETTLE;
    end
  end

  // APB MASTER
  int apb_failures = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits;

    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 'x;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT);
    rdata = apb_prdata;
    error = apb_pslverr;
    if (waits >= APB_WAIT_LIMIT) begin
      $display("%t: access to 0x%03h never ended", $realtime, address);
      apb_failures++;
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 'x;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, logic error_expected);
    logic [31:0] rdata;
    logic        error;

    apb_access(1'b0, address, 'x, rdata, error);
    if (error !== error_expected || (!error && (rdata & mask) !== (expected & mask))) begin
      $display("%t: read of 0x%03h gave 0x%08h, error %b", $realtime, address, rdata, error);
      apb_failures++;
    end
  endtask

  // MARKERS
  // One every crossing, from crossing 0 of an even slice, so that the first one locks the timeline and
  // that slice gets a packet.
  task automatic send_markers(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      if (cycle % 32 == 0) begin
        mark_valid = 1'b1;
        mark_bx    = {1'((cycle / 576) % 2), 5'((cycle / 32) % 18)};
      end else begin
        mark_valid = 1'b0;
        mark_bx    = 'x;
      end
    end
    mark_valid = 1'b0;
    mark_bx    = 'x;
  endtask

  // SEQUENCE
  logic [31:0] ignored_rdata;
  logic        ignored_error;
  int          failed;

  initial begin
    $timeformat(-9, 2, " ns", 10);
    scan_in = 'x;
    #5.0;

    // Both resets fall together and are released after their minimum lengths.
    core_rst_n  = 1'b0;
    apb_rst_n   = 1'b0;
    core_edges  = 0;
    apb_edges   = 0;
    unknown_at_fall = '{$isunknown(out_valid), $isunknown(out_data), $isunknown(apb_pready),
                        $isunknown(apb_pslverr), $isunknown(apb_prdata)};
    link_valid  = '0;
    mark_valid  = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    fork
      begin
        wait (core_edges >= CORE_RESET_CYCLES && apb_edges >= CORE_RESET_APB);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        wait (apb_edges >= APB_RESET_CYCLES && core_edges >= APB_RESET_CORE);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join

    // Idle traffic, then the markers with a few register accesses beside them
    repeat (IDLE_CYCLES) @(posedge core_clk);
    fork
      send_markers(MARKED_CYCLES);
      begin
        expect_read(12'h000, 32'h544D_5831, 32'hFFFF_FFFF, 1'b0);
        apb_access(1'b1, 12'h1C0, 32'h0000_0FFF, ignored_rdata, ignored_error);
        expect_read(12'h1C0, 32'h0000_0FFF, 32'hFFFF_FFFF, 1'b0);
        expect_read(12'hFF0, 32'h0, 32'h0, 1'b1);
        repeat (200) @(posedge core_clk);
        expect_read(12'h008, 32'h0000_0001, 32'h0000_0001, 1'b0);
      end
    join
    repeat (20) @(posedge core_clk);

    // REPORT
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%s %s when its reset fell, known from edge %0d, required from edge %0d", NAMES[index],
               unknown_at_fall[index] ? "unknown" : "known", known_from[index], index < 2 ? CORE_SETTLE : APB_SETTLE);
    end
    $display("core outputs read %0d times and APB outputs %0d times once required, %0d unknown", core_samples,
             apb_samples, unknowns);
    $display("%0d beats out, %0d of them headers, %0d register accesses wrong", beats, headers, apb_failures);
    failed = unknowns != 0 || apb_failures != 0;

    // Without an unknown start, a packet and the accesses the run would prove little
    for (int index = 0; index < OUTPUTS; index++) begin
      if (!unknown_at_fall[index]) begin
        $display("%s was already known when its reset fell", NAMES[index]);
        failed = 1;
      end
    end

    if (headers < 18) begin
      $display("no whole packet was sent");
      failed = 1;
    end

    if (failed) begin
      $error("an output was unknown after its reset acted, or the run proved too little");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
