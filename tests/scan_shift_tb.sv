`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count, lengths, output polarity and clock of each chain, traced from the netlist
  `include "scan_chains.svh"

  localparam real PERIOD  = 10.0;
  localparam int  CHECKED = 128;  // bits compared at each output once its chain is full

  logic              core_clk = 1'b0;
  logic              apb_clk  = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
  // Shift holds scan_en and scan_mode at 1 and every other input at rest.
`ifdef TOP_LEVEL
  tmux_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .link_valid  ('0),
    .link_stub   ('0),
    .link_bx     ('0),
    .mark_valid  (1'b0),
    .mark_bx     ('0),
    .out_valid   (),
    .out_data    (),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  tmux_part dut (
    .core_clk   (core_clk),
    .rst        (1'b0),
    .link_valid ('0),
    .link_stub  ('0),
    .link_bx    ('0),
    .lane_in    ('0),
    .lane_out   (),
    .tl_locked  (1'b0),
    .tl_parity  (1'b0),
    .tl_cycle   ('0),
    .tl_open    ('0),
    .tl_walk    (1'b0),
    .reg_valid  (1'b0),
    .reg_write  (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // CLOCKS
  // Both run at the shift rate. The APB clock rises a quarter period after the core clock, and inputs
  // change and outputs are read between the two clocks' falling and rising edges.
  initial begin
    #(PERIOD / 2);
    forever begin
      core_clk = 1'b1;
      #(PERIOD / 4);
      apb_clk = 1'b1;
      #(PERIOD / 4);
      core_clk = 1'b0;
      #(PERIOD / 4);
      apb_clk = 1'b0;
      #(PERIOD / 4);
    end
  end

  // PATTERNS
  // Each chain gets a pseudo-random sequence of its own, so that a chain joined to another shows the
  // wrong bits as well as the wrong length.
  logic [31:0] state [CHAINS];
  bit          sent  [CHAINS][$];

  function automatic bit next_bit(int chain);
    state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
    return state[chain][0];
  endfunction

  // SHIFT AND COMPARE
  // All flops start unknown, so an output must stay unknown until exactly its chain's length of edges has
  // passed, and from then on show the bit sent that many edges earlier, inverted where the chain inverts.
  int longest;
  int known_from [CHAINS];
  int mismatches [CHAINS];
  int compared   [CHAINS];
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      state[chain] = 32'h6A09_E667 ^ (32'h9E37_79B9 * (chain + 1));
      known_from[chain] = -1;
      mismatches[chain] = 0;
      compared[chain] = 0;
      sent[chain].push_back(next_bit(chain));
      scan_in[chain] = sent[chain][0];
    end

    for (int edges = 1; edges <= longest + CHECKED; edges++) begin
      #(PERIOD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        logic expected;

        value = scan_out[chain];
        if (known_from[chain] < 0 && !$isunknown(value)) begin
          known_from[chain] = edges;
        end

        if (edges < LENGTH[chain]) begin
          expected = 1'bx;
        end else begin
          expected = sent[chain][edges - LENGTH[chain]] ^ INVERTED[chain];
        end

        if (value !== expected) begin
          if (mismatches[chain] < 3) begin
            $display("chain %0d after %0d edges: scan_out %b, expected %b", chain, edges, value, expected);
          end
          mismatches[chain]++;
        end

        if (edges >= LENGTH[chain]) begin
          compared[chain]++;
        end

        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][edges];
      end
    end

    // REPORT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %s  length %5d  known after %s edges  %s  %4d bits compared  %0d mismatches",
               chain, CLOCK[chain] == 1 ? "apb_clk " : "core_clk", LENGTH[chain],
               known_from[chain] < 0 ? "never" : $sformatf("%5d", known_from[chain]),
               INVERTED[chain] ? "inverted" : "true    ", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || known_from[chain] != LENGTH[chain]) begin
        failed++;
      end
    end

    if (failed != 0) begin
      $error("%0d of %0d chains fail", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
