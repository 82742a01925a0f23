// Read-out of one quad's bank as headers and a stub stream on its lane.
module tmux_walker #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  // Timeline
  input  logic             walk_start,       // first cycle after tl_walk rose
  input  logic             walk_level,
  input  logic             start_bank,

  // Table reads
  output logic             walk_bank,
  output logic [35:0]      header_select,    // one-hot row, 18 x bank + crossing
  input  logic [9:0]       header_count,
  input  logic [31:0]      header_truncations,
  output logic [35:0]      stream_select,
  input  logic [9:0]       stream_count,
  input  logic [8:0]       stream_tail,
  input  logic [17:0]      occupied,

  // SRAM reads of walk_bank
  output logic                  read_enable,
  output logic [7:0]            read_address,
  output logic                  read_half,        // bit 8 of the read address
  input  logic [1:0][1:0][63:0] read_data,        // bank, half

  // Results
  output logic [57:0]      lane,
  output logic             lost_event,
  output logic [9:0]       lost_count
);

  localparam int DRAIN_CYCLES = 4 * FIFO_DEPTH + 6;
  localparam int STREAM_BUDGET = 576 - 4 - DRAIN_CYCLES - 21;

  // HEADER PHASE
  // One crossing a cycle: its count and truncations are read and the overrun cut is
  // decided from the running total, then the quad header goes to the lane.
  logic        header_active;
  logic [4:0]  header_index;
  logic        header_read;
  logic        idle;
  logic [10:0] running_total;
  logic [10:0] next_total;
  logic        fits;
  logic [9:0]  sent_total;
  logic [4:0]  cut_crossing;
  logic        read_valid;
  logic [9:0]  read_count;
  logic [31:0] read_truncations;
  logic        read_fits;
  logic        stream_active;

  // Crossing 0 is read in the cycle of walk_start, from the bank tracked while idle.
  assign header_read = walk_start | header_active;
  assign idle = ~header_active & ~read_valid & ~stream_active;
  assign next_total = running_total + 11'(header_count);
  assign fits = next_total <= 11'(STREAM_BUDGET);

  always_ff @(posedge clk) begin
    if (rst || !walk_level) begin
      header_active <= 1'b0;
      header_index <= 5'd0;
      read_valid <= 1'b0;
      stream_active <= 1'b0;
    end else if (walk_start) begin
      header_active <= 1'b1;
      header_index <= 5'd1;
      read_valid <= 1'b1;
      stream_active <= 1'b0;
    end else begin
      read_valid <= header_active;

      if (header_active) begin
        header_active <= header_index != 5'd17;
        header_index <= (header_index == 5'd17) ? 5'd0 : header_index + 5'd1;
      end

      if (header_active && header_index == 5'd17) begin
        stream_active <= 1'b1;
      end else if (stream_active && !read_enable) begin
        stream_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_bank <= 1'b0;
    end else if (idle && !walk_start) begin
      walk_bank <= start_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (header_read) begin
      header_select <= header_select << 1;
    end else if (idle) begin
      header_select <= start_bank ? 36'd1 << 18 : 36'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (idle && !walk_start) begin
      running_total <= 11'd0;
      sent_total <= 10'd0;
      cut_crossing <= 5'd18;
    end else if (header_read) begin
      running_total <= next_total;

      if (fits) begin
        sent_total <= sent_total + header_count;
      end else if (cut_crossing == 5'd18) begin
        cut_crossing <= header_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_count <= header_count;
    read_truncations <= header_truncations;
    read_fits <= fits;
  end

  // Overrun losses
  always_ff @(posedge clk) begin
    if (rst) begin
      lost_event <= 1'b0;
    end else begin
      lost_event <= read_valid & ~read_fits & (read_count != 10'd0);
    end
  end

  always_ff @(posedge clk) begin
    lost_count <= read_count;
  end

  // NEXT CROSSING
  // The next crossing with stubs is fetched ahead, so a change of crossing costs no cycle.
  logic [17:0] pending;
  logic [17:0] pending_lowest;
  logic [4:0]  stream_crossing;
  logic        next_valid;
  logic [4:0]  next_crossing;
  logic [9:0]  next_count;
  logic [8:0]  next_tail;
  logic        next_sendable;
  logic        take_next;
  logic        refill;

  always_comb begin
    for (int crossing = 0; crossing < 18; crossing++) begin
      pending_lowest[crossing] = pending[crossing] & ~|(pending & ((18'd1 << crossing) - 18'd1));
    end
  end

  assign stream_select = walk_bank ? {pending_lowest, 18'd0} : {18'd0, pending_lowest};

  always_comb begin
    stream_crossing = 5'd0;

    for (int crossing = 0; crossing < 18; crossing++) begin
      if (pending_lowest[crossing]) begin
        stream_crossing = 5'(crossing);
      end
    end
  end

  assign next_sendable = next_valid & (next_crossing < cut_crossing);
  assign refill = ~next_valid | take_next;

  // Crossings past an overrun cut are never read, so the end of the stream drops them.
  always_ff @(posedge clk) begin
    if (rst || !walk_level || (stream_active && !read_enable)) begin
      pending <= 18'd0;
      next_valid <= 1'b0;
    end else if (walk_start) begin
      pending <= occupied;
      next_valid <= 1'b0;
    end else begin
      if (refill) begin
        pending <= pending & ~pending_lowest;
        next_valid <= pending != 18'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      next_crossing <= stream_crossing;
      next_count <= stream_count;
      next_tail <= stream_tail;
    end
  end

  // STREAM
  // Pointer loop: the back pointer of the entry read in this cycle addresses the next read,
  // unless the crossing ends and the fetched tail of the next crossing takes over.
  logic        more_in_crossing;
  logic        chain;
  logic [9:0]  crossing_left;
  logic [3:0]  entry_select;     // one-hot bank and half of the entry being read
  logic [63:0] entry;
  logic        entry_valid;
  logic        entry_last;
  logic [9:0]  issued;
  logic        next_half;

  always_comb begin
    entry = 64'd0;

    for (int source = 0; source < 4; source++) begin
      entry |= {64{entry_select[source]}} & read_data[source / 2][source % 2];
    end
  end

  assign chain = more_in_crossing;
  assign take_next = stream_active & ~chain & next_sendable;
  assign read_enable = stream_active & (chain | next_sendable);
  assign read_address = chain ? entry[7:0] : next_tail[7:0];
  assign next_half = chain ? entry[8] : next_tail[8];
  assign read_half = next_half;

  always_ff @(posedge clk) begin
    entry_select <= {walk_bank & next_half, walk_bank & ~next_half, ~walk_bank & next_half, ~walk_bank & ~next_half};
  end

  always_ff @(posedge clk) begin
    if (rst || !walk_level || walk_start) begin
      more_in_crossing <= 1'b0;
      entry_valid <= 1'b0;
      issued <= 10'd0;
    end else begin
      more_in_crossing <= read_enable & (chain ? crossing_left > 10'd1 : next_count > 10'd1);
      entry_valid <= read_enable;

      if (read_enable) begin
        issued <= issued + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      crossing_left <= chain ? crossing_left - 10'd1 : next_count - 10'd1;
      entry_last <= issued + 10'd1 == sent_total;
    end
  end

  // LANE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      lane <= 58'd0;
    end else if (entry_valid) begin
      lane <= {entry_last ? 2'd3 : 2'd2, 1'b1, entry[63:9]};
    end else if (read_valid) begin
      lane <= {2'd1, 13'd0, ~read_fits, read_truncations, read_fits ? read_count : 10'd0};
    end else begin
      lane <= 58'd0;
    end
  end

  // ASSERTIONS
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

  // Within a crossing the chain runs from newer to older entries, so every back pointer
  // followed is below the address it was read from.
  a_pointer_older: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    entry_valid && chain |-> entry[8:0] < $past({next_half, read_address}))
    else $error("back pointer does not lead to an older entry");

  a_pointer_known: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    entry_valid && chain |-> !$isunknown(entry[8:0]))
    else $error("pointer loop read an unknown back pointer");

  c_chain: cover property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) entry_valid && chain);

  // A change of crossing while streaming takes the fetched tail in the same cycle.
  a_crossing_change: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    take_next |-> read_address == next_tail[7:0])
    else $error("change of crossing missed the next tail");

  a_crossing_change_half: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    $past(take_next) |-> entry_select[{walk_bank, $past(next_tail[8])}])
    else $error("change of crossing selected the wrong half");

  c_crossing_change: cover property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) take_next && entry_valid);

  a_stream_whole: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on || !walk_level)
    $fell(stream_active) |-> issued == sent_total)
    else $error("stream ended before every sent stub was read");

  a_headers_start: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on || !walk_level)
    walk_start |-> header_index == 5'd0 && walk_bank == start_bank && header_select == (start_bank ? 36'd1 << 18 : 36'd1))
    else $error("header phase did not start at crossing 0 of the walked bank");

  a_headers_then_stream: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on || !walk_level)
    header_active && header_index == 5'd17 |=> stream_active && read_valid && !header_active)
    else $error("header phase is not 18 cycles");

endmodule
