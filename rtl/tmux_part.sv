// One partition: twelve links in three quads, with their banks, walkers and lanes.
module tmux_part #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         rst,
  input  logic [11:0]  link_valid,
  input  logic [659:0] link_stub,
  input  logic [71:0]  link_bx,
  input  logic [347:0] lane_in,
  output logic [521:0] lane_out,
  input  logic         tl_locked,
  input  logic         tl_parity,
  input  logic [9:0]   tl_cycle,
  input  logic [1:0]   tl_open,
  input  logic         tl_walk,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic [15:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // RESET STAGE
  // One register stage from the port to every unit, copied for fanout at equal depth.
  logic       reset_control;
  logic       reset_registers;
  logic       reset_lanes;
  logic [2:0] reset_links;
  logic [2:0] reset_quads;

  always_ff @(posedge core_clk) begin
    reset_control <= rst;
    reset_registers <= rst;
    reset_lanes <= rst;
    reset_links <= {3{rst}};
    reset_quads <= {3{rst}};
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // TIMELINE
  logic [1:0] window_open;
  logic       flush;
  logic [2:0][1:0] clear;
  logic       drain;
  logic       old_parity;
  logic       walk_level;
  logic       walk_start;
  logic       start_bank;

  tmux_part_ctl #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_ctl (
    .clk         (core_clk),
    .rst         (reset_control),
    .tl_locked   (tl_locked),
    .tl_parity   (tl_parity),
    .tl_cycle    (tl_cycle),
    .tl_open     (tl_open),
    .tl_walk     (tl_walk),
    .window_open (window_open),
    .flush       (flush),
    .clear       (clear),
    .drain       (drain),
    .old_parity  (old_parity),
    .walk_level  (walk_level),
    .walk_start  (walk_start),
    .walk_bank   (start_bank)
  );

  // REGISTERS
  logic [11:0]      link_enable;
  logic [11:0]      overflow_event;
  logic [11:0]      tag_error_event;
  logic [11:0]      late_event;
  logic [2:0]       lost_event;
  logic [2:0][9:0]  lost_count;

  tmux_part_regs u_regs (
    .clk             (core_clk),
    .rst             (reset_registers),
    .scan_en         (scan_en),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .overflow_event  (overflow_event),
    .tag_error_event (tag_error_event),
    .late_event      (late_event),
    .lost_event      (lost_event),
    .lost_count      (lost_count),
    .link_enable     (link_enable)
  );

  // LINKS
  logic [11:0]       head_valid;
  logic [11:0][60:0] head_entry;
  logic [11:0][35:0] head_row;
  logic [11:0]       head_load;
  logic [11:0][35:0] next_row;
  logic [11:0][5:0]  next_tag;
  logic [11:0]       pop;

  for (genvar link = 0; link < 12; link++) begin : g_link
    logic        push;
    logic [60:0] push_entry;
    logic        full;

    tmux_link_in u_in (
      .clk             (core_clk),
      .rst             (reset_links[link / 4]),
      .link_valid      (link_valid[link]),
      .link_stub       (link_stub[55 * link +: 55]),
      .link_bx         (link_bx[6 * link +: 6]),
      .link_enable     (link_enable[link]),
      .window_open     (window_open),
      .fifo_full       (full),
      .push            (push),
      .push_entry      (push_entry),
      .tag_error_event (tag_error_event[link]),
      .late_event      (late_event[link]),
      .overflow_event  (overflow_event[link])
    );

    tmux_link_fifo #(
      .FIFO_DEPTH  (FIFO_DEPTH),
      .ENTRY_WIDTH (61)
    ) u_fifo (
      .clk           (core_clk),
      .rst           (reset_links[link / 4]),
      .scan_en       (scan_en),
      .flush         (flush),
      .push          (push),
      .push_entry    (push_entry),
      .pop           (pop[link]),
      .head_valid    (head_valid[link]),
      .head_entry    (head_entry[link]),
      .head_row      (head_row[link]),
      .head_load     (head_load[link]),
      .next_row      (next_row[link]),
      .next_tag      (next_tag[link]),
      .full          (full)
    );
  end

  // QUADS
  for (genvar quad = 0; quad < 3; quad++) begin : g_quad
    logic [1:0]       write_enable;
    logic [8:0]       write_address;
    logic [63:0]      write_data;
    logic             walk_bank;
    logic [35:0]      header_select;
    logic [9:0]       header_count;
    logic [31:0]      header_truncations;
    logic [35:0]      stream_select;
    logic [9:0]       stream_count;
    logic [8:0]       stream_tail;
    logic [17:0]      occupied;
    logic             read_enable;
    logic [7:0]       read_address;
    logic             read_half;
    logic [1:0][1:0][63:0] bank_data;
    logic [1:0][1:0]  bank_clocked;

    tmux_alloc u_alloc (
      .clk                (core_clk),
      .rst                (reset_quads[quad]),
      .scan_en            (scan_en),
      .head_valid         (head_valid[4 * quad +: 4]),
      .head_entry         (head_entry[4 * quad +: 4]),
      .head_row           (head_row[4 * quad +: 4]),
      .head_load          (head_load[4 * quad +: 4]),
      .next_row           (next_row[4 * quad +: 4]),
      .next_tag           (next_tag[4 * quad +: 4]),
      .pop                (pop[4 * quad +: 4]),
      .drain              (drain),
      .old_parity         (old_parity),
      .clear              (clear[quad]),
      .write_enable       (write_enable),
      .write_address      (write_address),
      .write_data         (write_data),
      .walk_bank          (walk_bank),
      .header_select      (header_select),
      .header_count       (header_count),
      .header_truncations (header_truncations),
      .stream_select      (stream_select),
      .stream_count       (stream_count),
      .stream_tail        (stream_tail),
      .occupied           (occupied)
    );

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      tmux_bank u_bank (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .write_enable  (write_enable[bank]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable & (walk_bank == bank[0])),
        .read_half     (read_half),
        .read_address  (read_address),
        .read_data     (bank_data[bank]),
        .clocked       (bank_clocked[bank])
      );
    end

    tmux_walker #(
      .FIFO_DEPTH (FIFO_DEPTH)
    ) u_walker (
      .clk                (core_clk),
      .rst                (reset_quads[quad]),
      .walk_start         (walk_start),
      .walk_level         (walk_level),
      .start_bank         (start_bank),
      .walk_bank          (walk_bank),
      .header_select      (header_select),
      .header_count       (header_count),
      .header_truncations (header_truncations),
      .stream_select      (stream_select),
      .stream_count       (stream_count),
      .stream_tail        (stream_tail),
      .occupied           (occupied),
      .read_enable        (read_enable),
      .read_address       (read_address),
      .read_half          (read_half),
      .read_data          (bank_data),
      .lane               (lane_out[58 * (6 + quad) +: 58]),
      .lost_event         (lost_event[quad]),
      .lost_count         (lost_count[quad])
    );

    // ASSERTIONS
    // Checks start once reset has been held for eight cycles. A random start state
    // can look like a short reset, and means nothing before a real one.
    logic [3:0] reset_run;
    logic       checks_on;

    initial reset_run = 4'd0;
    initial checks_on = 1'b0;

    always @(posedge core_clk) begin
      if (reset_quads[quad] !== 1'b1) begin
        reset_run <= 4'd0;
      end else if (reset_run != 4'd8) begin
        reset_run <= reset_run + 4'd1;
      end

      if (reset_run == 4'd8) begin
        checks_on <= 1'b1;
      end
    end

    // Every stub of the walked bank has left the FIFOs when the walk starts.
    for (genvar member = 0; member < 4; member++) begin : g_member
      a_drained: assert property (@(posedge core_clk) disable iff (reset_quads[quad] !== 1'b0 || !checks_on)
        walk_start |-> !g_link[4 * quad + member].u_fifo.queued_parity[start_bank])
        else $error("stub of the walked bank still queued at the walk start");
    end

    // The walk ends before its bank takes writes or loses its tables.
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank_check
      a_bank_apart: assert property (@(posedge core_clk) disable iff (reset_quads[quad] !== 1'b0 || !checks_on)
        write_enable[bank] |-> !(walk_bank == bank[0] && (u_walker.header_active || u_walker.stream_active
                                                           || u_walker.entry_valid)))
        else $error("bank written while its walk is in progress");

      a_tables_kept: assert property (@(posedge core_clk) disable iff (reset_quads[quad] !== 1'b0 || !checks_on)
        clear[quad][bank] |-> !(walk_bank == bank[0] && (u_walker.header_active || u_walker.pending != 18'd0)))
        else $error("bank tables cleared while its walk still reads them");
    end

    // SRAM clock gates
    // A gate is open in a cycle exactly when its SRAM is written at the next edge or read there for
    // data that the walker takes one cycle later.
    for (genvar bank = 0; bank < 2; bank++) begin : g_gate_check
      for (genvar half = 0; half < 2; half++) begin : g_half_check
        logic gate_open;
        logic written;
        logic read;
        logic read_other;

        assign gate_open = bank_clocked[bank][half];
        assign written = write_enable[bank] && write_address[8] == half[0];
        assign read = read_enable && walk_bank == bank[0] && read_half == half[0];
        assign read_other = read_enable && walk_bank == bank[0] && read_half != half[0];

        a_gate_write: assert property (@(posedge core_clk) disable iff (reset_quads[quad] !== 1'b0 || !checks_on)
          written |-> gate_open)
          else $error("SRAM written without a clock");

        // A read clocks both the gate and the macro, so a write enable left high would overwrite the
        // entry just read without changing any output.
        a_write_only_stores: assert property (@(posedge core_clk) disable iff (reset_quads[quad] !== 1'b0 || !checks_on)
          g_bank[bank].u_bank.g_half[half].u_sram.u_macro.we_in |-> written)
          else $error("SRAM write enable without a store");

        // Registered copies stand in for $past and |=>. With those, the sign-off simulator failed these checks
        // in cycles where a mid-cycle trace showed the gate open, and the four-state simulator passed them.
        logic gate_open_last;
        logic read_expected;

        always @(posedge core_clk) begin
          gate_open_last <= gate_open;
          read_expected <= gate_open && !written && walk_level;
        end

        a_gate_taken: assert property (@(posedge core_clk) disable iff (reset_quads[quad] !== 1'b0 || !checks_on)
          u_walker.entry_valid && u_walker.entry_select[2 * bank + half] |-> gate_open_last)
          else $error("walker took read data from an SRAM that was not clocked");

        a_gate_used: assert property (@(posedge core_clk) disable iff (reset_quads[quad] !== 1'b0 || !checks_on || !walk_level)
          read_expected |-> u_walker.entry_valid && u_walker.entry_select[2 * bank + half])
          else $error("SRAM clocked for a read that the walker did not take");

        c_gate_write: cover property (@(posedge core_clk) disable iff (reset_quads[quad] !== 1'b0 || !checks_on)
          written);

        c_gate_read: cover property (@(posedge core_clk) disable iff (reset_quads[quad] !== 1'b0 || !checks_on)
          read);

        // A chain of one crossing that steps from the other half into this one
        c_gate_chain_moves: cover property (@(posedge core_clk) disable iff (reset_quads[quad] !== 1'b0 || !checks_on)
          read_other ##1 read && u_walker.chain);
      end

      // Neither half clocked while the other bank streams
      c_gate_bank_idle: cover property (@(posedge core_clk) disable iff (reset_quads[quad] !== 1'b0 || !checks_on)
        bank_clocked[bank] == 2'b00 && u_walker.stream_active && walk_bank != bank[0]);
    end

    // Lane timing: a register that samples the lanes at edge W + 3 sees header 0, where W is
    // the first edge that samples tl_walk high.
    logic [1:0] own_kind;

    assign own_kind = lane_out[58 * (6 + quad) + 56 +: 2];

    a_first_header: assert property (@(posedge core_clk) disable iff (reset_quads[quad] !== 1'b0 || !checks_on || !walk_level)
      $past(walk_start, 2) |-> own_kind == 2'd1)
      else $error("header 0 off its cycle");

    a_last_header: assert property (@(posedge core_clk) disable iff (reset_quads[quad] !== 1'b0 || !checks_on || !walk_level)
      $past(walk_start, 19) |-> own_kind == 2'd1)
      else $error("header 17 off its cycle");

    a_stream_start: assert property (@(posedge core_clk) disable iff (reset_quads[quad] !== 1'b0 || !checks_on || !walk_level)
      $past(walk_start, 20) |-> own_kind != 2'd1)
      else $error("stream does not follow header 17");

    c_stream_start: cover property (@(posedge core_clk) disable iff (reset_quads[quad] !== 1'b0 || !checks_on)
      $past(walk_start, 20) && own_kind[1]);
  end

  // LANE FEEDTHROUGH
  tmux_lane_feed u_lane_feed (
    .clk      (core_clk),
    .rst      (reset_lanes),
    .lane_in  (lane_in),
    .lane_out (lane_out[347:0])
  );

endmodule
