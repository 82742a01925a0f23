// Write allocation of one quad into its two event banks.
module tmux_alloc (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // FIFO heads of the quad's four links
  input  logic [3:0]       head_valid,
  input  logic [3:0][60:0] head_entry,     // {parity, crossing, stub}
  input  logic [3:0][35:0] head_row,       // 18 x parity + crossing, one-hot
  input  logic [3:0]       head_load,      // a head register loads next_row
  input  logic [3:0][35:0] next_row,
  input  logic [3:0][5:0]  next_tag,       // parity and crossing of next_row
  output logic [3:0]       pop,

  // Timeline
  input  logic             drain,          // heads of old_parity go first
  input  logic             old_parity,
  input  logic [1:0]       clear,          // bank tables back to empty

  // SRAM writes, one cycle after the allocation
  output logic [1:0]       write_enable,
  output logic [8:0]       write_address,
  output logic [63:0]      write_data,

  // Table reads of the walker, by one-hot rows (18 x bank + crossing)
  input  logic             walk_bank,
  input  logic [35:0]      header_select,
  output logic [9:0]       header_count,
  output logic [31:0]      header_truncations,
  input  logic [35:0]      stream_select,
  output logic [9:0]       stream_count,
  output logic [8:0]       stream_tail,
  output logic [17:0]      occupied        // crossings of walk_bank with stubs
);

  // Table rows are numbered 18 x bank + crossing.
  localparam int ROWS = 36;

  // TABLES
  // Rows are registers of g_row[] below, gathered here for the reads.
  logic [9:0]      count_table [ROWS];
  logic [8:0]      tail_table [ROWS];
  logic [3:0][7:0] truncation_table [ROWS];
  logic [9:0]      bank_pointer [2];

  // TABLE COLUMNS
  // Reads pick one row by a one-hot select and OR each column, which keeps every read a
  // balanced tree.
  logic [9:0][ROWS-1:0]  count_column;
  logic [8:0][ROWS-1:0]  tail_column;
  logic [31:0][ROWS-1:0] truncation_column;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        count_column[bit_index][row] = count_table[row][bit_index];
      end

      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        tail_column[bit_index][row] = tail_table[row][bit_index];
      end

      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        truncation_column[bit_index][row] = truncation_table[row][bit_index / 8][bit_index % 8];
      end
    end
  end

  // HEAD LOOKUPS
  // Each head holds the count of its own row in a register (HEAD COUNTS below) and makes its
  // own truncate decision while the arbiter decides, so the loop only adds the final pick by
  // the grant.
  logic [3:0][9:0] head_count;
  logic [3:0][9:0] head_next_count;
  logic [3:0]      head_truncate;
  logic [1:0]      bank_full;

  for (genvar link = 0; link < 4; link++) begin : g_head
    tmux_alloc_decide u_decide (
      .parity     (head_entry[link][60]),
      .bank_full  (bank_full),
      .count      (head_count[link]),
      .next_count (head_next_count[link]),
      .truncate   (head_truncate[link])
    );
  end

  // ARBITRATION
  logic [3:0]  old_request;
  logic [3:0]  request;
  logic [3:0]  grant;
  logic        granted;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      old_request[link] = head_valid[link] & drain & (head_entry[link][60] == old_parity);
    end

    request = (old_request != 4'd0) ? old_request : head_valid;
  end

  // Round robin in link order, starting after the last link served
  logic [3:0] last_served;

  always_comb begin
    grant = 4'd0;

    for (int link = 0; link < 4; link++) begin
      for (int last = 0; last < 4; last++) begin
        int   distance;
        logic passed_over;

        distance = (link == last) ? 4 : (link - last + 4) % 4;
        passed_over = 1'b0;

        for (int between = 1; between < distance; between++) begin
          passed_over |= request[(last + between) % 4];
        end

        grant[link] |= last_served[last] & request[link] & ~passed_over;
      end
    end
  end

  assign granted = request != 4'd0;

  assign pop = grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_served <= 4'b1000;
    end else if (granted) begin
      last_served <= grant;
    end
  end

  // SELECTED HEAD
  logic            selected_parity;
  logic [54:0]     selected_stub;
  logic [ROWS-1:0] row_select;
  logic [9:0]      selected_count;
  logic [9:0]      next_count;
  logic [9:0]      selected_pointer;
  logic [8:0]      selected_tail;

  always_comb begin
    selected_parity = 1'b0;
    selected_stub = 55'd0;
    row_select = '0;
    selected_count = 10'd0;
    next_count = 10'd0;

    for (int link = 0; link < 4; link++) begin
      selected_parity |= grant[link] & head_entry[link][60];
      selected_stub |= {55{grant[link]}} & head_entry[link][54:0];
      row_select |= {ROWS{grant[link]}} & head_row[link];
      selected_count |= {10{grant[link]}} & head_count[link];
      next_count |= {10{grant[link]}} & head_next_count[link];
    end

    // The tail only feeds the SRAM write register, so it is looked up after the grant.
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      selected_tail[bit_index] = |(tail_column[bit_index] & row_select);
    end

    selected_pointer = selected_parity ? bank_pointer[1] : bank_pointer[0];
  end

  // DECISION
  // The grant picks one head's decision. Row and pointer updates take it per head, ahead of
  // the grant, so the decision never waits for arbitration.
  logic            selected_full;
  logic            truncate;
  logic            store;
  logic            drop;
  logic [ROWS-1:0] row_store;
  logic [1:0]      pointer_step;

  assign selected_full = selected_pointer >= 10'd512;

  always_comb begin
    truncate = 1'b0;
    row_store = '0;
    pointer_step = 2'b00;

    for (int link = 0; link < 4; link++) begin
      truncate |= grant[link] & head_truncate[link];
      row_store |= {ROWS{grant[link] & ~head_truncate[link]}} & head_row[link];
      pointer_step[0] |= grant[link] & ~head_truncate[link] & ~head_entry[link][60];
      pointer_step[1] |= grant[link] & ~head_truncate[link] & head_entry[link][60];
    end
  end

  assign store = granted & ~truncate;
  assign drop = granted & truncate;

  // HEAD COUNTS
  // A head's count follows the stores of every head into its row. Heads of one row are
  // found from the registered parity and crossing, so only the grant is late. A head that
  // loads looks up its new row in the table and adds a store of this cycle into that row.
  logic [3:0][3:0] same_row;          // heads on one row
  logic [3:0][3:0] same_next_row;     // next row of a head against the rows of this cycle
  logic [3:0]      stored_here;
  logic [3:0]      stored_next;
  logic [3:0]      next_parity;
  logic [3:0][9:0] loaded_count;
  logic [3:0][9:0] loaded_next_count;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      for (int other = 0; other < 4; other++) begin
        same_row[link][other] = (link == other) || head_entry[link][60:55] == head_entry[other][60:55];
        same_next_row[link][other] = next_tag[link] == head_entry[other][60:55];
      end

      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        loaded_count[link][bit_index] = |(count_column[bit_index] & next_row[link]);
      end

      loaded_next_count[link] = loaded_count[link] + 10'd1;
      next_parity[link] = next_tag[link][5];
    end

    stored_here = 4'd0;
    stored_next = 4'd0;

    for (int link = 0; link < 4; link++) begin
      for (int other = 0; other < 4; other++) begin
        stored_here[link] |= grant[other] & ~head_truncate[other] & same_row[link][other];
        stored_next[link] |= grant[other] & ~head_truncate[other] & same_next_row[link][other];
      end
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_head_count
    logic [9:0] count;

    always_ff @(posedge clk) begin
      if (head_load[link]) begin
        if (rst || clear[next_parity[link]]) begin
          count <= 10'd0;
        end else begin
          count <= stored_next[link] ? loaded_next_count[link] : loaded_count[link];
        end
      end else if (rst || clear[head_entry[link][60]]) begin
        count <= 10'd0;
      end else begin
        count <= stored_here[link] ? head_next_count[link] : count;
      end
    end

    assign head_count[link] = count;
  end

  // BANK POINTERS
  // The full flag repeats the pointer's top bit in a register of its own, which drives only
  // the four decisions and so reaches them early.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [9:0] pointer;
    logic       full;

    always_ff @(posedge clk) begin
      if (rst || clear[bank]) begin
        pointer <= 10'd0;
        full <= 1'b0;
      end else if (pointer_step[bank]) begin
        pointer <= pointer + 10'd1;
        full <= pointer == 10'd511;
      end
    end

    assign bank_pointer[bank] = pointer;
    assign bank_full[bank] = full;
  end

  // COUNT AND TAIL ROWS
  // A row loads only when a stub is stored in it, so each row sits behind a clock gate. The
  // store enable then ends at one gate instead of a multiplexer at each of the row's bits.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    localparam int BANK = row / 18;

    logic       row_clk;
    logic [9:0] count;
    logic [8:0] tail;

    tmux_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | clear[BANK] | row_store[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (rst || clear[BANK]) begin
        count <= 10'd0;
      end else begin
        count <= next_count;
      end
    end

    // A row is stored only by a stub of its own bank, so the bank's pointer is the new tail.
    // A reset or clear loads a tail as well. It becomes the back pointer of the crossing's
    // oldest entry, which the walker never follows.
    always_ff @(posedge row_clk) begin
      tail <= bank_pointer[BANK][8:0];
    end

    assign count_table[row] = count;
    assign tail_table[row] = tail;
  end

  // TRUNCATION COUNTERS
  // A truncation is counted one cycle after its allocation, by a read and increment of
  // its counter that no later allocation depends on.
  logic            drop_q;
  logic [ROWS-1:0] drop_row_q;
  logic [3:0]      drop_link_q;
  logic [7:0]      drop_count;
  logic [7:0]      drop_next_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= drop;
    end
  end

  always_ff @(posedge clk) begin
    drop_row_q <= row_select;
    drop_link_q <= grant;
  end

  always_comb begin
    drop_count = 8'd0;

    for (int link = 0; link < 4; link++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        drop_count[bit_index] |= drop_link_q[link] & |(truncation_column[8 * link + bit_index] & drop_row_q);
      end
    end

    drop_next_count = (drop_count == 8'd255) ? 8'd255 : drop_count + 8'd1;
  end

  // Truncations are rare, so each row of counters sits behind a clock gate.
  for (genvar row = 0; row < ROWS; row++) begin : g_truncation_row
    localparam int BANK = row / 18;

    logic            row_clk;
    logic [3:0][7:0] truncations;

    tmux_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | clear[BANK] | (drop_q & drop_row_q[row])),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    for (genvar link = 0; link < 4; link++) begin : g_link
      always_ff @(posedge row_clk) begin
        if (rst || clear[BANK]) begin
          truncations[link] <= 8'd0;
        end else if (drop_q && drop_row_q[row] && drop_link_q[link]) begin
          truncations[link] <= drop_next_count;
        end
      end
    end

    assign truncation_table[row] = truncations;
  end

  // SRAM WRITE
  // The write enable follows the bank-full test alone, so a later change of the truncate
  // decision never reaches the SRAM pins.
  logic write_valid_q;
  logic write_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= granted & ~selected_full;
    end
  end

  always_ff @(posedge clk) begin
    write_bank_q <= selected_parity;
    write_address <= selected_pointer[8:0];
    write_data <= {selected_stub, selected_tail};
  end

  assign write_enable[0] = write_valid_q & ~write_bank_q;
  assign write_enable[1] = write_valid_q & write_bank_q;

  // WALKER READS
  always_comb begin
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      header_count[bit_index] = |(count_column[bit_index] & header_select);
      stream_count[bit_index] = |(count_column[bit_index] & stream_select);
    end

    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      header_truncations[bit_index] = |(truncation_column[bit_index] & header_select);
    end

    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      stream_tail[bit_index] = |(tail_column[bit_index] & stream_select);
    end

    for (int crossing = 0; crossing < 18; crossing++) begin
      occupied[crossing] = (walk_bank ? count_table[18 + crossing] : count_table[crossing]) != 10'd0;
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

  // Each valid head's count register equals its row of the table.
  logic [3:0][9:0] head_lookup;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        head_lookup[link][bit_index] = |(count_column[bit_index] & head_row[link]);
      end
    end
  end

  a_head_count: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    (!head_valid[0] || head_count[0] == head_lookup[0]) && (!head_valid[1] || head_count[1] == head_lookup[1])
    && (!head_valid[2] || head_count[2] == head_lookup[2]) && (!head_valid[3] || head_count[3] == head_lookup[3]))
    else $error("a head's count register differs from its table row");

  c_head_count_follows: cover property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    stored_here != 4'd0 && (stored_here & ~grant) != 4'd0);

  c_head_count_loads_stored: cover property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    (head_load & stored_next) != 4'd0);

  // Back-to-back stores of one row see the previous store's table update.
  a_chain_same_crossing: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    store && $past(store) && row_select == $past(row_select) && !(selected_parity ? $past(clear[1]) : $past(clear[0]))
    |-> selected_tail == $past(selected_pointer[8:0]) && selected_count == $past(selected_count) + 10'd1)
    else $error("back-to-back store missed the previous tail or count");

  c_chain_same_crossing: cover property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    store && $past(store) && row_select == $past(row_select));

  // Truncation leaves the entries alone and is counted at the stub's link and crossing.
  a_full_truncates: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    granted && selected_full |-> truncate)
    else $error("store into a full bank");

  a_drop_keeps_pointer: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    drop && !clear[selected_parity]
    |=> ($past(selected_parity) ? $stable(bank_pointer[1]) : $stable(bank_pointer[0])))
    else $error("truncated stub moved the bank pointer");

  a_drop_counted: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    drop_q && $past(drop_q) && drop_row_q == $past(drop_row_q) && drop_link_q == $past(drop_link_q)
    |-> drop_count == ($past(drop_count) == 8'd255 ? 8'd255 : $past(drop_count) + 8'd1))
    else $error("back-to-back truncation missed the previous count");

  c_truncate: cover property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) drop);

  c_truncate_back_to_back: cover property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    drop_q && $past(drop_q) && drop_row_q == $past(drop_row_q) && drop_link_q == $past(drop_link_q));

  // Consecutive stores into different banks leave each other's pointer alone.
  a_bank_swap: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    store && $past(store) && selected_parity != $past(selected_parity) && !(selected_parity ? $past(clear[1]) : $past(clear[0]))
    |-> (selected_parity ? bank_pointer[1] == $past(bank_pointer[1]) : bank_pointer[0] == $past(bank_pointer[0])))
    else $error("store into one bank moved the other bank's pointer");

  c_bank_swap: cover property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    store && $past(store) && selected_parity != $past(selected_parity));

  // The SRAM write follows its allocation by one cycle, gated by the bank-full test only.
  a_write_follows: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    granted |=> write_valid_q == $past(!selected_full) && write_address == $past(selected_pointer[8:0]))
    else $error("SRAM write does not follow its allocation");

  a_clear_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    store |-> !clear[selected_parity])
    else $error("store into a bank in the cycle of its clear");

  a_full_flag: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    bank_full[0] == (bank_pointer[0] >= 10'd512) && bank_full[1] == (bank_pointer[1] >= 10'd512))
    else $error("bank full flag differs from its pointer");

  a_pointer_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    bank_pointer[0] <= 10'd512 && bank_pointer[1] <= 10'd512)
    else $error("bank pointer past the bank");

  a_grant_onehot: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    $onehot0(grant) && (granted == (head_valid != 4'd0)) && (grant & ~request) == 4'd0)
    else $error("arbiter grant is not one of the requests");

endmodule
