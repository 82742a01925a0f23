// Write allocation of one quad into its two event banks.
module tmux_alloc (
  input  logic             clk,
  input  logic             rst,

  // FIFO heads of the quad's four links
  input  logic [3:0]       head_valid,
  input  logic [3:0][60:0] head_entry,     // {parity, crossing, stub}
  output logic [3:0]       pop,

  // Timeline
  input  logic             drain,          // heads of old_parity go first
  input  logic             old_parity,
  input  logic [1:0]       clear,          // bank tables back to empty

  // SRAM writes, one cycle after the allocation
  output logic [1:0]       write_enable,
  output logic [8:0]       write_address,
  output logic [63:0]      write_data,

  // Table reads of the walker
  input  logic             walk_bank,
  input  logic [4:0]       header_crossing,
  output logic [9:0]       header_count,
  output logic [31:0]      header_truncations,
  input  logic [4:0]       stream_crossing,
  output logic [9:0]       stream_count,
  output logic [8:0]       stream_tail,
  output logic [17:0]      occupied        // crossings of walk_bank with stubs
);

  // TABLES
  // Rows are registers of g_bank[].g_row[] below, gathered here for the reads.
  logic [9:0]      count_table [2][18];
  logic [8:0]      tail_table [2][18];
  logic [3:0][7:0] truncation_table [2][18];
  logic [9:0]      bank_pointer [2];
  logic [1:0]      last_served;

  // ARBITRATION
  logic [3:0]  old_request;
  logic [3:0]  request;
  logic [3:0]  grant;
  logic [1:0]  grant_index;
  logic        granted;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      old_request[link] = head_valid[link] & drain & (head_entry[link][60] == old_parity);
    end

    request = (old_request != 4'd0) ? old_request : head_valid;
  end

  // Round robin in link order, starting after the last link served
  always_comb begin
    logic [1:0] candidate;

    grant = 4'd0;
    grant_index = last_served;
    granted = 1'b0;

    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last_served + 2'(offset);

      if (!granted && request[candidate]) begin
        grant[candidate] = 1'b1;
        grant_index = candidate;
        granted = 1'b1;
      end
    end
  end

  assign pop = grant;

  // SELECTED HEAD
  logic        selected_parity;
  logic [4:0]  selected_crossing;
  logic [54:0] selected_stub;

  always_comb begin
    selected_parity = 1'b0;
    selected_crossing = 5'd0;
    selected_stub = 55'd0;

    for (int link = 0; link < 4; link++) begin
      selected_parity |= grant[link] & head_entry[link][60];
      selected_crossing |= {5{grant[link]}} & head_entry[link][59:55];
      selected_stub |= {55{grant[link]}} & head_entry[link][54:0];
    end
  end

  // LOOKUP AT THE HEAD'S CROSSING
  logic [17:0] crossing_select;
  logic [1:0][17:0] row_select;
  logic [9:0]  selected_count;
  logic [8:0]  selected_tail;
  logic [7:0]  selected_truncations;
  logic [9:0]  selected_pointer;

  always_comb begin
    for (int crossing = 0; crossing < 18; crossing++) begin
      crossing_select[crossing] = selected_crossing == 5'(crossing);
    end

    row_select[0] = {18{granted & ~selected_parity}} & crossing_select;
    row_select[1] = {18{granted & selected_parity}} & crossing_select;
  end

  always_comb begin
    selected_count = 10'd0;
    selected_tail = 9'd0;
    selected_truncations = 8'd0;

    for (int bank = 0; bank < 2; bank++) begin
      for (int crossing = 0; crossing < 18; crossing++) begin
        selected_count |= {10{row_select[bank][crossing]}} & count_table[bank][crossing];
        selected_tail |= {9{row_select[bank][crossing]}} & tail_table[bank][crossing];

        for (int link = 0; link < 4; link++) begin
          selected_truncations |= {8{row_select[bank][crossing] & grant[link]}} & truncation_table[bank][crossing][link];
        end
      end
    end

    selected_pointer = selected_parity ? bank_pointer[1] : bank_pointer[0];
  end

  // DECISION
  logic bank_full;
  logic truncate;
  logic store;
  logic drop;

  assign bank_full = selected_pointer >= 10'd512;

  tmux_alloc_decide u_decide (
    .selected_count (selected_count),
    .bank_pointer   (selected_pointer),
    .truncate       (truncate)
  );

  assign store = granted & ~truncate;
  assign drop = granted & truncate;

  // TABLE UPDATE
  logic [9:0] next_count;
  logic [7:0] next_truncations;

  assign next_count = selected_count + 10'd1;
  assign next_truncations = (selected_truncations == 8'd255) ? 8'd255 : selected_truncations + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_served <= 2'd3;
    end else if (granted) begin
      last_served <= grant_index;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_store;
    logic [9:0] pointer;

    assign bank_store = store & (selected_parity == bank[0]);

    always_ff @(posedge clk) begin
      if (rst || clear[bank]) begin
        pointer <= 10'd0;
      end else if (bank_store) begin
        pointer <= selected_pointer + 10'd1;
      end
    end

    assign bank_pointer[bank] = pointer;

    for (genvar crossing = 0; crossing < 18; crossing++) begin : g_row
      logic            row_store;
      logic            row_drop;
      logic [9:0]      count;
      logic [8:0]      tail;
      logic [3:0][7:0] truncations;

      assign row_store = row_select[bank][crossing] & ~truncate;
      assign row_drop = row_select[bank][crossing] & truncate;

      always_ff @(posedge clk) begin
        if (rst || clear[bank]) begin
          count <= 10'd0;
        end else if (row_store) begin
          count <= next_count;
        end
      end

      always_ff @(posedge clk) begin
        if (row_store) begin
          tail <= selected_pointer[8:0];
        end
      end

      for (genvar link = 0; link < 4; link++) begin : g_link
        always_ff @(posedge clk) begin
          if (rst || clear[bank]) begin
            truncations[link] <= 8'd0;
          end else if (row_drop && grant[link]) begin
            truncations[link] <= next_truncations;
          end
        end
      end

      assign count_table[bank][crossing] = count;
      assign tail_table[bank][crossing] = tail;
      assign truncation_table[bank][crossing] = truncations;
    end
  end

  // SRAM WRITE
  // The write enable follows the bank-full test alone, so a later change of the truncate
  // decision never reaches the SRAM pins.
  logic       write_valid_q;
  logic       write_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= granted & ~bank_full;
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
    header_count = 10'd0;
    header_truncations = 32'd0;
    stream_count = 10'd0;
    stream_tail = 9'd0;

    for (int crossing = 0; crossing < 18; crossing++) begin
      header_count |= {10{header_crossing == 5'(crossing)}} & count_table[walk_bank][crossing];
      header_truncations |= {32{header_crossing == 5'(crossing)}} & truncation_table[walk_bank][crossing];
      stream_count |= {10{stream_crossing == 5'(crossing)}} & count_table[walk_bank][crossing];
      stream_tail |= {9{stream_crossing == 5'(crossing)}} & tail_table[walk_bank][crossing];
      occupied[crossing] = count_table[walk_bank][crossing] != 10'd0;
    end
  end

  // ASSERTIONS
  // Back-to-back stores of one crossing see the previous store's table update.
  a_chain_same_crossing: assert property (@(posedge clk) disable iff (rst)
    store && $past(store) && !$past(clear[selected_parity])
    && selected_parity == $past(selected_parity) && selected_crossing == $past(selected_crossing)
    |-> selected_tail == $past(selected_pointer[8:0]) && selected_count == $past(next_count))
    else $error("back-to-back store missed the previous tail or count");

  c_chain_same_crossing: cover property (@(posedge clk) disable iff (rst)
    store && $past(store)
    && selected_parity == $past(selected_parity) && selected_crossing == $past(selected_crossing));

  // Truncation leaves the entries alone and counts at the stub's link and crossing.
  a_full_truncates: assert property (@(posedge clk) disable iff (rst)
    granted && bank_full |-> truncate)
    else $error("store into a full bank");

  a_drop_counted: assert property (@(posedge clk) disable iff (rst)
    drop && $past(drop) && !$past(clear[selected_parity]) && grant == $past(grant)
    && selected_parity == $past(selected_parity) && selected_crossing == $past(selected_crossing)
    |-> selected_truncations == $past(next_truncations))
    else $error("back-to-back truncation missed the previous count");

  a_drop_keeps_pointer: assert property (@(posedge clk) disable iff (rst)
    drop && !clear[selected_parity]
    |=> ($past(selected_parity) ? $stable(bank_pointer[1]) : $stable(bank_pointer[0])))
    else $error("truncated stub moved the bank pointer");

  c_truncate: cover property (@(posedge clk) disable iff (rst) drop);

  c_truncate_back_to_back: cover property (@(posedge clk) disable iff (rst)
    drop && $past(drop) && grant == $past(grant)
    && selected_parity == $past(selected_parity) && selected_crossing == $past(selected_crossing));

  // Consecutive stores into different banks leave each other's pointer alone.
  a_bank_swap: assert property (@(posedge clk) disable iff (rst)
    store && $past(store) && selected_parity != $past(selected_parity) && !$past(clear[selected_parity])
    |-> (selected_parity ? bank_pointer[1] == $past(bank_pointer[1]) : bank_pointer[0] == $past(bank_pointer[0])))
    else $error("store into one bank moved the other bank's pointer");

  c_bank_swap: cover property (@(posedge clk) disable iff (rst)
    store && $past(store) && selected_parity != $past(selected_parity));

  // The SRAM write follows its allocation by one cycle, gated by the bank-full test only.
  a_write_follows: assert property (@(posedge clk) disable iff (rst)
    granted |=> write_valid_q == $past(!bank_full) && write_address == $past(selected_pointer[8:0]))
    else $error("SRAM write does not follow its allocation");

  a_clear_apart: assert property (@(posedge clk) disable iff (rst)
    store |-> !clear[selected_parity])
    else $error("store into a bank in the cycle of its clear");

  a_pointer_bound: assert property (@(posedge clk) disable iff (rst)
    bank_pointer[0] <= 10'd512 && bank_pointer[1] <= 10'd512)
    else $error("bank pointer past the bank");

  a_grant_onehot: assert property (@(posedge clk) disable iff (rst)
    $onehot0(grant) && (granted == (head_valid != 4'd0)) && (grant & ~request) == 4'd0)
    else $error("arbiter grant is not one of the requests");

endmodule
