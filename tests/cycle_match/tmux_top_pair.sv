// Current and reference RTL side by side, compared at every edge of both clocks.
module tmux_top (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic [71:0]   link_valid,
  input  logic [3959:0] link_stub,
  input  logic [431:0]  link_bx,
  input  logic          mark_valid,
  input  logic [5:0]    mark_bx,
  output logic          out_valid,
  output logic [1023:0] out_data,
  input  logic          apb_clk,
  input  logic          apb_rst_n,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [29:0]   scan_in,
  output logic [29:0]   scan_out
);

  logic          ref_out_valid;
  logic [1023:0] ref_out_data;
  logic [31:0]   ref_apb_prdata;
  logic          ref_apb_pready;
  logic          ref_apb_pslverr;
  logic [29:0]   ref_scan_out;
  int unsigned   core_edges;
  int unsigned   apb_edges;
  int unsigned   misses;

  cur_tmux_top u_current (.*);

  ref_tmux_top u_reference (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .link_valid  (link_valid),
    .link_stub   (link_stub),
    .link_bx     (link_bx),
    .mark_valid  (mark_valid),
    .mark_bx     (mark_bx),
    .out_valid   (ref_out_valid),
    .out_data    (ref_out_data),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (ref_apb_prdata),
    .apb_pready  (ref_apb_pready),
    .apb_pslverr (ref_apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (ref_scan_out)
  );

  // CORE OUTPUTS
  initial core_edges = 0;
  initial apb_edges = 0;
  initial misses = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (out_valid !== ref_out_valid || out_data !== ref_out_data || scan_out !== ref_scan_out) begin
      misses <= misses + 1;
      $error("CYCLE MISMATCH core edge %0d: out_valid %b/%b", core_edges, out_valid, ref_out_valid);
    end
  end

  // APB OUTPUTS
  always @(posedge apb_clk) begin
    apb_edges <= apb_edges + 1;
    if (apb_prdata !== ref_apb_prdata || apb_pready !== ref_apb_pready || apb_pslverr !== ref_apb_pslverr) begin
      misses <= misses + 1;
      $error("CYCLE MISMATCH apb edge %0d: pready %b/%b", apb_edges, apb_pready, ref_apb_pready);
    end
  end

  final $display("CYCLE MATCH core edges %0d apb edges %0d misses %0d", core_edges, apb_edges, misses);

endmodule
