`timescale 1ns / 100fs

// The APB slave and its reset under a reset of the APB side alone.
module apb_reset_tb;

  localparam real CORE_PERIOD       = 0.7794;
  localparam real APB_PERIOD        = 10.0;
  localparam int  CORE_RESET_CYCLES = 128;
  localparam int  APB_RESET_CYCLES  = 8;     // minimum, with 16 core cycles
  localparam int  RELEASE_EDGE      = 8;     // high edge at which the slave leaves reset
  localparam int  RELEASE_OFFSET    = APB_RESET_CYCLES + RELEASE_EDGE - 1;   // from the first low edge
  localparam int  WAIT_LIMIT        = 16;
  localparam int  ACCESS_LIMIT      = 200;   // edges before an access counts as hung, at the functional core_clk
  localparam int  SHORT_LATENCY     = 6;     // core cycles from request to response
  localparam int  LONG_LATENCY      = 60;
  localparam int  RISE_LATENCY      = 140;   // answer after apb_rst_n rises
  localparam int  LATE_LATENCY      = 250;   // answer after the slave leaves reset
  localparam int  RANDOM_CASES      = 400;

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        apb_clk;
  logic        apb_rst_n;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        core_reset_early;
  logic [5:0]  partition_rst;
  logic [2:0]  column_rst;
  logic [3:0]  output_rst;
  logic        apb_reset_early;
  logic        apb_rst;

  logic        request;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_wdata;
  logic        response       = 1'b0;
  logic [31:0] response_rdata = '0;
  logic        response_error = 1'b0;
  logic        core_busy      = 1'b0;   // a request taken and not yet answered, as the register bus gives it

  tmux_reset u_reset (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .scan_mode        (1'b0),
    .core_reset_early (core_reset_early),
    .partition_rst    (partition_rst),
    .column_rst       (column_rst),
    .output_rst       (output_rst),
    .apb_reset_early  (apb_reset_early),
    .apb_rst          (apb_rst)
  );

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
    .core_busy        (core_busy)
  );

  // CLOCKS
  // Core rising edges fall on odd multiples of 100 fs and APB edges on even ones, so no core edge
  // shares a time step with an APB edge and the checks by time are exact.
  // A slow core clock can be moved by an extra delay, which shifts every later edge.
  realtime core_half  = CORE_PERIOD / 2;
  realtime core_extra = 0.0;
  realtime core_rise  = 0.0;

  initial begin
    realtime delay;

    #0.2;
    core_clk = 1'b0;
    forever begin
      delay      = core_half + core_extra;
      core_extra = 0.0;
      #(delay);
      core_clk = ~core_clk;
      if (core_clk) begin
        core_rise = $realtime;
      end
    end
  end

  initial begin
    #3.3;
    apb_clk = 1'b0;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // VIOLATIONS
  int violations = 0;

  task automatic violation(string text);
    if (violations < 40) begin
      $display("%t: %s", $realtime, text);
    end
    violations++;
  endtask

  // CORE-SIDE RESPONDER
  // Read data names the request and its address, so a stale answer shows. Writes are answered with
  // read data 0, because the slave passes response_rdata to prdata whatever the direction.
  typedef struct {
    realtime     arrival;
    bit          write;
    logic [11:2] address;
    logic [31:0] wdata;
    realtime     answered;   // -1 until the response
  } request_t;

  request_t requests [$];
  int       pending  [$];
  int       due_edge [$];
  int       latency        = SHORT_LATENCY;
  int       core_edge      = 0;
  bit       request_window = 1'b0;   // from the first low edge to the release edge

  function automatic logic [31:0] answer_data(int serial);
    return requests[serial].write ? '0 : {20'(serial), requests[serial].address, 2'b01};
  endfunction

  always @(posedge core_clk) begin
    request_t entry;
    int       serial;

    core_edge++;
    if (column_rst[0] !== 1'b0) begin
      response  <= 1'b0;
      core_busy <= 1'b0;
      pending.delete();
      due_edge.delete();
    end else begin
      if (request === 1'b1) begin
        if ($isunknown({request_write, request_address}) || (request_write && $isunknown(request_wdata))) begin
          violation("request with unknown fields");
        end
        // A slow core can take a request sent before the fall after it, so then only sending is checked.
        if (request_window && core_half == CORE_PERIOD / 2) begin
          violation($sformatf("request for 0x%03h reached the core while the slave was in reset",
                              {request_address, 2'b00}));
        end
        if (pending.size() != 0) begin
          violation($sformatf("request for 0x%03h while the answer to request %0d was owed",
                              {request_address, 2'b00}, pending[0]));
        end
        entry.arrival  = $realtime;
        entry.write    = request_write;
        entry.address  = request_address;
        entry.wdata    = request_wdata;
        entry.answered = -1;
        requests.push_back(entry);
        pending.push_back(requests.size() - 1);
        due_edge.push_back(core_edge + latency);
      end else if (request !== 1'b0) begin
        violation("request unknown");
      end

      response <= 1'b0;
      if (pending.size() != 0 && core_edge >= due_edge[0]) begin
        serial = pending.pop_front();
        void'(due_edge.pop_front());
        requests[serial].answered = $realtime;
        response       <= 1'b1;
        response_rdata <= answer_data(serial);
        response_error <= 1'b0;
        core_busy      <= 1'b1;
      end else begin
        core_busy <= pending.size() != 0;
      end
    end
  end

  // APB EDGES AND OUTPUTS
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    int          setup_edge;
    realtime     setup_time;
    bit          setup_in_reset;
    bit          ended;
    int          end_edge;
    realtime     end_time;
    logic [31:0] rdata;
    logic        error;
    bit          dropped;
  } access_t;

  access_t accesses [$];
  int      current        = -1;     // access on the bus
  int      apb_edge       = 0;
  realtime edge_time      [$];      // time of each APB edge, by number
  bit      low_sampled    = 1'b0;
  bit      apb_in_reset   = 1'b0;
  int      high_edges     = 0;
  int      first_low_edge = -1;
  int      release_edge   = -1;
  bit      quiet          = 1'b0;   // from the fall of apb_rst_n to the release edge
  bit      apb_checked    = 1'b0;
  bit      end_masked     = 1'b0;   // at the first low edge the slave had set pready and pslverr
  bit      owed_at_fall   = 1'b0;   // at the first low edge an answer was owed

  initial edge_time.push_back(0.0);

  always @(posedge apb_clk) begin
    bit read_end;

    apb_edge++;
    edge_time.push_back($realtime);

    // Reset edges
    // Every fall starts a new count, also one that comes before the slave has left the last reset.
    if (apb_rst_n === 1'b0) begin
      if (!low_sampled) begin
        first_low_edge = apb_edge;
        end_masked     = u_apb.pready_q === 1'b1 && u_apb.pslverr_q === 1'b1;
        owed_at_fall   = u_apb.answer_owed_q === 1'b1;
      end
      low_sampled    = 1'b1;
      apb_in_reset   = 1'b1;
      request_window = 1'b1;
      high_edges     = 0;
    end else begin
      low_sampled = 1'b0;
      if (apb_in_reset) begin
        high_edges++;
      end
    end

    // Sampled outputs
    if (apb_checked) begin
      if ($isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
        violation("APB output unknown");
      end
      if (quiet && {apb_pready, apb_pslverr, apb_prdata} !== '0) begin
        violation($sformatf("pready %b, pslverr %b, prdata 0x%08h sampled before the slave left reset",
                            apb_pready, apb_pslverr, apb_prdata));
      end
      read_end = apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0 && apb_pready === 1'b1
                 && apb_pslverr === 1'b0;
      if (!read_end && apb_prdata !== '0) begin
        violation($sformatf("prdata 0x%08h outside the last cycle of a read", apb_prdata));
      end
    end

    // Release
    if (apb_in_reset && high_edges == RELEASE_EDGE) begin
      apb_in_reset   = 1'b0;
      release_edge   = apb_edge;
      request_window = 1'b0;
      quiet          = 1'b0;
    end

    // Requests sent
    if (u_apb.launch === 1'b1 && apb_in_reset) begin
      violation($sformatf("request for 0x%03h sent at %s", apb_paddr, edge_name(apb_edge)));
    end

    // Access phases
    if (current >= 0 && apb_psel === 1'b1) begin
      if (apb_penable === 1'b0) begin
        accesses[current].setup_edge     = apb_edge;
        accesses[current].setup_time     = $realtime;
        accesses[current].setup_in_reset = apb_in_reset;
      end else if (apb_pready === 1'b1 && !accesses[current].ended) begin
        accesses[current].ended    = 1'b1;
        accesses[current].end_edge = apb_edge;
        accesses[current].end_time = $realtime;
        accesses[current].rdata    = apb_prdata;
        accesses[current].error    = apb_pslverr;
      end
    end
  end

  always @(apb_pready or apb_pslverr or apb_prdata) begin
    if (quiet && {apb_pready, apb_pslverr, apb_prdata} !== '0) begin
      violation($sformatf("pready %b, pslverr %b, prdata 0x%08h between the fall of apb_rst_n and the release",
                          apb_pready, apb_pslverr, apb_prdata));
    end
  end

  // APB MASTER
  int access_limit = ACCESS_LIMIT;

  // Inputs change at falling edges of apb_clk, apb_rst_n included.
  function automatic int new_access(bit write);
    access_t entry;

    entry.write      = write;
    entry.address    = 12'(accesses.size() * 4);
    entry.wdata      = {8'h5A, 12'(accesses.size()), entry.address};
    entry.setup_edge = -1;
    entry.ended      = 1'b0;
    entry.end_edge   = -1;
    entry.end_time   = -1;
    entry.dropped    = 1'b0;
    accesses.push_back(entry);
    return accesses.size() - 1;
  endfunction

  task automatic wait_before(int edge_number);
    while (apb_edge < edge_number - 1) begin
      @(negedge apb_clk);
    end
    if (apb_edge != edge_number - 1) begin
      violation($sformatf("bench missed its edge %0d", edge_number));
    end
  endtask

  // drop_edge is the first edge at which psel is low again, or -1 to hold the access until pready
  task automatic access(int index, int setup_edge, int drop_edge);
    wait_before(setup_edge);
    current     = index;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = accesses[index].write;
    apb_paddr   = accesses[index].address;
    apb_pwdata  = accesses[index].write ? accesses[index].wdata : 'x;
    @(negedge apb_clk);

    while (!accesses[index].ended) begin
      if (apb_edge + 1 == drop_edge) begin
        accesses[index].dropped = 1'b1;
        break;
      end
      if (apb_edge - setup_edge > access_limit) begin
        violation($sformatf("access to 0x%03h never ended", accesses[index].address));
        break;
      end
      apb_penable = 1'b1;
      @(negedge apb_clk);
    end

    current     = -1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 'x;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
  endtask

  int low_cycles = APB_RESET_CYCLES;   // length of the last reset

  task automatic reset_pulse(int first_low, int cycles = APB_RESET_CYCLES);
    wait_before(first_low);
    low_cycles = cycles;
    apb_rst_n = 1'b0;
    quiet     = 1'b1;
    #0.01;
    if ({apb_pready, apb_pslverr, apb_prdata} !== '0) begin
      violation("pready, pslverr or prdata not 0 at the fall of apb_rst_n");
    end

    wait_before(first_low + cycles);
    apb_rst_n = 1'b1;
  endtask

  // CHECKS
  function automatic int count_sent(logic [11:0] address, realtime from_time, realtime to_time);
    int count = 0;

    foreach (requests[serial]) begin
      if (requests[serial].address == address[11:2] && requests[serial].arrival > from_time
          && requests[serial].arrival < to_time) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int first_sent(logic [11:0] address, realtime from_time);
    foreach (requests[serial]) begin
      if (requests[serial].address == address[11:2] && requests[serial].arrival > from_time) begin
        return serial;
      end
    end
    return -1;
  endfunction

  function automatic int last_sent(logic [11:0] address, realtime limit);
    int found = -1;

    foreach (requests[serial]) begin
      if (requests[serial].address == address[11:2] && requests[serial].arrival < limit) begin
        found = serial;
      end
    end
    return found;
  endfunction

  function automatic bit owed_at(realtime moment);
    foreach (requests[serial]) begin
      if (requests[serial].arrival < moment
          && (requests[serial].answered < 0 || requests[serial].answered > moment)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Empty when the access ended without an error and with the answer to its own last request
  function automatic string answer_fault(int index);
    access_t entry;
    int      serial;

    entry  = accesses[index];
    serial = last_sent(entry.address, entry.end_time);
    if (!entry.ended) begin
      return "never ended";
    end
    if (entry.error !== 1'b0) begin
      return "ended with pslverr 1";
    end
    if (serial < 0) begin
      return "ended without reaching the core";
    end
    if (requests[serial].write != entry.write || (entry.write && requests[serial].wdata !== entry.wdata)) begin
      return $sformatf("reached the core as request %0d with the wrong direction or data", serial);
    end
    if (requests[serial].answered < 0 || requests[serial].answered > entry.end_time) begin
      return $sformatf("ended before the answer to its request %0d", serial);
    end
    if (!entry.write && entry.rdata !== answer_data(serial)) begin
      return $sformatf("ended with 0x%08h, the answer to request %0d, not with that to its request %0d",
                       entry.rdata, entry.rdata[31:12], serial);
    end
    if (entry.write && entry.rdata !== '0) begin
      return "write ended with prdata not 0";
    end
    return "";
  endfunction

  // Low edge n and high edge n count the edges that sample apb_rst_n low and high from its last fall.
  function automatic string edge_name(int edge_number);
    if (edge_number < 0) begin
      return "no edge";
    end
    if (edge_number < first_low_edge) begin
      return $sformatf("%0d before low edge 1", first_low_edge - edge_number);
    end
    if (edge_number < first_low_edge + low_cycles) begin
      return $sformatf("low edge %0d", edge_number - first_low_edge + 1);
    end
    return $sformatf("high edge %0d", edge_number - first_low_edge - low_cycles + 1);
  endfunction

  function automatic int edge_before(realtime moment);
    int found = 0;

    foreach (edge_time[number]) begin
      if (edge_time[number] < moment) begin
        found = number;
      end
    end
    return found;
  endfunction

  function automatic string wait_fault(int index);
    access_t entry;

    entry = accesses[index];
    if (entry.ended && !owed_at(entry.setup_time) && entry.end_edge - entry.setup_edge - 1 > WAIT_LIMIT) begin
      return $sformatf("%0d wait states", entry.end_edge - entry.setup_edge - 1);
    end
    return "";
  endfunction

  // CASES
  int cases  = 0;
  int failed = 0;

  function automatic void report(string name, string outcome, string faults, int violations_before);
    if (violations != violations_before) begin
      faults = {faults, $sformatf("; %0d violations above", violations - violations_before)};
    end
    cases++;
    if (faults == "") begin
      $display("case %0d %s: %s, ok", cases, name, outcome);
    end else begin
      failed++;
      $display("case %0d %s: %s, FAILED%s", cases, name, outcome, faults);
    end
  endfunction

  function automatic string add_fault(string faults, string fault);
    return fault == "" ? faults : {faults, "; ", fault};
  endfunction

  task automatic drain();
    while (pending.size() != 0 || current >= 0) begin
      @(negedge apb_clk);
    end
    repeat (3) @(negedge apb_clk);
  endtask

  function automatic string times(int count);
    return count == 0 ? "0 times" : count == 1 ? "once" : count == 2 ? "twice" : $sformatf("%0d times", count);
  endfunction

  // Read and write after both resets, each sent once and ended with its own answer
  function automatic string follow_faults(int follow [2], bit timed);
    access_t entry;
    string   faults = "";

    foreach (follow[index]) begin
      entry = accesses[follow[index]];
      if (count_sent(entry.address, entry.setup_time - 1.0, $realtime + 1.0) != 1) begin
        faults = add_fault(faults, $sformatf("%s at %s sent %s", entry.write ? "write" : "read",
                                             edge_name(entry.setup_edge),
                                             times(count_sent(entry.address, entry.setup_time - 1.0,
                                                              $realtime + 1.0))));
      end
      if (answer_fault(follow[index]) != "") begin
        faults = add_fault(faults, $sformatf("%s at %s %s", entry.write ? "write" : "read",
                                             edge_name(entry.setup_edge), answer_fault(follow[index])));
      end
      if (timed) begin
        faults = add_fault(faults, wait_fault(follow[index]));
      end
    end
    return faults == "" ? "" : faults.substr(2, faults.len() - 1);
  endfunction

  // Offset counts from the first low edge. LEAD_OWED starts the access behind an answer that an earlier
  // reset left owed, and LEAD_AGAIN in an earlier reset that has not ended, both 2 edges before the fall.
  localparam int LEAD_NONE  = 0;
  localparam int LEAD_OWED  = 1;
  localparam int LEAD_AGAIN = 2;

  // A dropped access has psel low from the edge drop_offset after the first low edge.
  task automatic run_case(bit write, int offset, bit hold, int main_latency, int lead = LEAD_NONE,
                          int drop_offset = 0);
    int      violations_before;
    realtime case_start;
    int      earlier_low;
    int      first_low;
    int      main_setup;
    int      earlier;
    int      main;
    int      follow [2];
    int      owner;
    access_t entry;
    realtime low_time;
    realtime release_time;
    realtime ninth_time;
    int      sent_before;
    int      sent_inside;
    int      sent_after;
    int      resent;
    bit      owed;
    bit      unsent;
    string   arrival;
    string   name;
    string   outcome;
    string   faults;

    violations_before = violations;
    case_start        = $realtime;
    @(negedge apb_clk);
    earlier     = -1;
    earlier_low = -1;
    first_low   = apb_edge + 6;
    main_setup  = first_low + offset;
    if (lead == LEAD_OWED) begin
      earlier_low = first_low;
      first_low   = earlier_low + RELEASE_OFFSET + 2;
      main_setup  = earlier_low + RELEASE_OFFSET;
      earlier     = new_access(1'b0);
    end else if (lead == LEAD_AGAIN) begin
      earlier_low = first_low;
      first_low   = earlier_low + APB_RESET_CYCLES + 4;
      main_setup  = earlier_low + APB_RESET_CYCLES + 2;
    end
    main = new_access(write);

    fork
      begin
        if (earlier_low >= 0) begin
          reset_pulse(earlier_low);
        end
        reset_pulse(first_low);
      end
      begin
        if (earlier >= 0) begin
          latency = LATE_LATENCY;
          access(earlier, earlier_low - 1, earlier_low);
        end
        latency = main_latency;
        access(main, main_setup, hold ? -1 : first_low + drop_offset);
      end
    join

    latency   = SHORT_LATENCY;
    follow[0] = new_access(1'b0);
    follow[1] = new_access(1'b1);
    access(follow[0], apb_edge + 1 > first_low + RELEASE_OFFSET ? apb_edge + 1 : first_low + RELEASE_OFFSET, -1);
    access(follow[1], apb_edge + 1, -1);
    drain();

    // Reset edges
    faults = "";
    if (first_low_edge != first_low || release_edge != first_low + RELEASE_OFFSET) begin
      faults = add_fault(faults, $sformatf("reset edges %0d and %0d, planned %0d", first_low_edge, release_edge,
                                           first_low));
    end
    low_time     = edge_time[first_low_edge];
    release_time = edge_time[release_edge];
    ninth_time   = edge_time[release_edge + 1];
    owed         = owed_at(release_time);

    // Main access
    entry       = accesses[main];
    sent_before = count_sent(entry.address, case_start, low_time);
    sent_inside = count_sent(entry.address, low_time, release_time);
    sent_after  = count_sent(entry.address, release_time, $realtime + 1.0);
    resent      = first_sent(entry.address, release_time);
    arrival     = resent < 0 ? "" : $sformatf(", at the core after %s",
                                             edge_name(edge_before(requests[resent].arrival)));
    name        = $sformatf("%s, setup at %s, %s, latency %0d%s", write ? "write" : "read",
                            edge_name(entry.setup_edge),
                            hold ? "held" : $sformatf("dropped at %s", edge_name(first_low + drop_offset)), main_latency,
                            lead == LEAD_OWED ? ", behind an owed answer" :
                            lead == LEAD_AGAIN ? ", in an earlier reset" : "");

    // The interface has every access in progress at the reset sent already. One that was still
    // waiting, in an earlier reset or behind an owed answer, is judged like one that starts in the reset.
    unsent = entry.setup_edge >= 0 && entry.setup_edge < first_low_edge && sent_before == 0
             && (entry.setup_in_reset || owed_at(entry.setup_time));

    if (entry.setup_edge < 0) begin
      outcome = "setup never sampled";
      faults  = add_fault(faults, outcome);
    end else if (entry.setup_edge < first_low_edge && entry.ended && entry.end_edge < first_low_edge) begin
      outcome = $sformatf("ended at %s", edge_name(entry.end_edge));
      if (sent_before != 1 || sent_inside + sent_after != 0) begin
        faults = add_fault(faults, $sformatf("sent %s before the reset and %s after", times(sent_before),
                                             times(sent_inside + sent_after)));
      end
      faults = add_fault(faults, answer_fault(main));
    end else if (entry.setup_edge < first_low_edge && !unsent) begin
      outcome = $sformatf("in progress, sent %s before", times(sent_before));
      if (sent_before != 1) begin
        faults = add_fault(faults, $sformatf("reached the core %s before the reset", times(sent_before)));
      end
      if (sent_inside != 0) begin
        faults = add_fault(faults, "sent while the slave was in reset");
      end
      if (entry.dropped) begin
        outcome = {outcome, $sformatf(" and %s after", times(sent_inside + sent_after))};
        if (sent_after != 0) begin
          faults = add_fault(faults, "dropped access sent again");
        end
      end else if (write) begin
        outcome = {outcome, $sformatf(" and %s after, ended at %s with pslverr %b", times(sent_inside + sent_after),
                                      edge_name(entry.end_edge), entry.error)};
        if (sent_after != 0) begin
          faults = add_fault(faults, "held write sent again");
        end
        // With a slow core the slave leaves reset only after the core has answered, so
        // the write must end after that answer rather than at a fixed edge.
        if (!entry.ended || entry.error !== 1'b1 || entry.rdata !== '0) begin
          faults = add_fault(faults, "held write did not end with pslverr 1 and prdata 0");
        end else if (main_latency < RISE_LATENCY && entry.end_edge != release_edge + 1) begin
          faults = add_fault(faults, $sformatf("held write did not end at high edge %0d", RELEASE_EDGE + 1));
        end else if (main_latency >= RISE_LATENCY && first_sent(entry.address, case_start) >= 0
                     && entry.end_time <= requests[first_sent(entry.address, case_start)].answered) begin
          faults = add_fault(faults, "held write ended before the core answered it");
        end
      end else begin
        outcome = {outcome, $sformatf(" and %s after%s, ended at %s", times(sent_inside + sent_after), arrival,
                                      edge_name(entry.end_edge))};
        if (sent_after != 1) begin
          faults = add_fault(faults, "held read not sent again exactly once");
        end else if (main_latency >= RISE_LATENCY) begin
          if (requests[resent].arrival <= requests[first_sent(entry.address, case_start)].answered) begin
            faults = add_fault(faults, "held read sent again before the core answered it");
          end
        end else if (!owed && requests[resent].arrival > ninth_time) begin
          faults = add_fault(faults, "held read not sent again when the slave left reset");
        end
        faults = add_fault(faults, answer_fault(main));
      end
    end else if (entry.setup_edge < release_edge) begin
      outcome = $sformatf("%s, sent %s after%s", unsent ? "in progress but not yet sent" : "started in the reset",
                          times(sent_after), arrival);
      if (sent_before + sent_inside != 0) begin
        faults = add_fault(faults, "sent before the slave left reset");
      end
      if (entry.dropped) begin
        if (sent_after != 0) begin
          faults = add_fault(faults, "dropped access sent after the reset");
        end
      end else begin
        outcome = {outcome, $sformatf(", ended at %s with pslverr %b", edge_name(entry.end_edge), entry.error)};
        if (sent_after != 1) begin
          faults = add_fault(faults, "not sent exactly once after the reset");
        end else if (!owed && requests[resent].arrival > ninth_time) begin
          faults = add_fault(faults, "not sent when the slave left reset");
        end
        faults = add_fault(faults, answer_fault(main));
      end
    end else begin
      outcome = $sformatf("started after the reset, ended at %s", edge_name(entry.end_edge));
      if (sent_before + sent_inside + sent_after != 1) begin
        faults = add_fault(faults, $sformatf("sent %s", times(sent_before + sent_inside + sent_after)));
      end
      faults = add_fault(faults, answer_fault(main));
      if (main_latency == SHORT_LATENCY) begin
        faults = add_fault(faults, wait_fault(main));
      end
    end

    // Accesses after the reset
    faults = add_fault(faults, follow_faults(follow, 1'b1));
    entry   = accesses[follow[0]];
    outcome = {outcome, $sformatf("; next read at %s, %s%s", edge_name(entry.setup_edge),
                                  entry.ended ? $sformatf("%0d wait states", entry.end_edge - entry.setup_edge - 1)
                                              : "not ended",
                                  owed_at(entry.setup_time) ? " behind an owed answer" : "")};

    // Every request of the case belongs to one of its accesses
    foreach (requests[serial]) begin
      if (requests[serial].arrival > case_start) begin
        owner = -1;
        foreach (accesses[index]) begin
          if ((index == earlier || index == main || index == follow[0] || index == follow[1])
              && accesses[index].address[11:2] == requests[serial].address) begin
            owner = index;
          end
        end
        if (owner < 0) begin
          faults = add_fault(faults, $sformatf("request %0d for no access of the case", serial));
        end else if (requests[serial].write != accesses[owner].write
                     || (requests[serial].write && requests[serial].wdata !== accesses[owner].wdata)) begin
          faults = add_fault(faults, $sformatf("request %0d with the wrong direction or data", serial));
        end
      end
    end

    report(name, outcome, faults, violations_before);
  endtask

  // Core reset under a held access, with apb_rst_n falling fall_offset edges after core_rst_n. The
  // answer comes late, so the slave ends the access with pslverr once it sees the core reset, and at
  // some offset the fall of apb_rst_n masks that end and the master keeps holding the access.
  localparam int CORE_RESET_APB_CYCLES = 14;   // 128 core cycles and more than 8 apb_clk cycles

  int masked_writes = 0;

  task automatic run_core_case(bit write, int fall_offset);
    int      violations_before;
    realtime case_start;
    int      setup;
    int      core_fall;
    int      first_low;
    int      main;
    int      follow [2];
    access_t entry;
    bit      masked;
    int      sent;
    int      sent_after;
    string   name;
    string   outcome;
    string   faults;

    violations_before = violations;
    case_start        = $realtime;
    @(negedge apb_clk);
    setup     = apb_edge + 2;
    core_fall = setup + 2;
    first_low = core_fall + fall_offset;
    main      = new_access(write);

    fork
      begin
        wait_before(core_fall);
        core_rst_n = 1'b0;
        wait_before(core_fall + CORE_RESET_APB_CYCLES);
        core_rst_n = 1'b1;
      end
      reset_pulse(first_low);
      begin
        latency = LATE_LATENCY;
        access(main, setup, -1);
      end
    join
    masked = end_masked;

    // Both resets over and the core reset no longer seen on the APB side
    wait (column_rst[0] === 1'b0 && !apb_in_reset);
    repeat (8) @(negedge apb_clk);
    latency   = SHORT_LATENCY;
    follow[0] = new_access(1'b0);
    follow[1] = new_access(1'b1);
    access(follow[0], apb_edge + 1, -1);
    access(follow[1], apb_edge + 1, -1);
    drain();

    entry      = accesses[main];
    sent       = count_sent(entry.address, case_start, $realtime + 1.0);
    sent_after = count_sent(entry.address, edge_time[release_edge], $realtime + 1.0);
    name       = $sformatf("%s held through a core reset, apb_rst_n falling %0d edges after core_rst_n",
                           write ? "write" : "read", fall_offset);
    outcome    = $sformatf("ended at %s with pslverr %b, sent %s%s", edge_name(entry.end_edge), entry.error,
                           times(sent), masked ? ", its pslverr masked at the fall" : "");
    faults     = "";
    if (!entry.ended) begin
      faults = add_fault(faults, "never ended");
    end else if (write) begin
      if (sent > 1) begin
        faults = add_fault(faults, $sformatf("write reached the core %s", times(sent)));
      end
      if (entry.error !== 1'b1 || entry.rdata !== '0) begin
        faults = add_fault(faults, "write did not end with pslverr 1 and prdata 0");
      end
      if (masked) begin
        masked_writes++;
        if (entry.end_edge != release_edge + 1) begin
          faults = add_fault(faults, $sformatf("masked write did not end at high edge %0d", RELEASE_EDGE + 1));
        end
      end
    end else begin
      if (sent_after > 1) begin
        faults = add_fault(faults, $sformatf("read sent %s after the reset", times(sent_after)));
      end
      if (entry.error === 1'b0) begin
        faults = add_fault(faults, answer_fault(main));
      end
    end
    faults = add_fault(faults, follow_faults(follow, 1'b1));
    report(name, outcome, faults, violations_before);
  endtask

  // A held read set up at the edge before the fall, with core_clk slowed to 45 ns and its first rising
  // edge after the setup edge 5 ns x phase later. At some phases the core sees the APB reset flag with
  // the request toggle and refuses the request, so no answer to it ever comes. At the others it takes the
  // request just before it sees the flag, and with a late answer the slave must stay in reset until that
  // answer has come. The reset lasts its minimum of 16 core cycles.
  localparam realtime SLOW_HALF         = 22.4999;   // odd in 100 fs steps, so rising edges stay on odd steps
  localparam int      SLOW_RESET_CYCLES = 72;
  localparam int      SLOW_ACCESS_LIMIT = 5000;      // two late answers at 45 ns take about 2,250 edges

  int refusals = 0;

  function automatic longint steps(realtime moment);
    return longint'(moment * 10000.0);
  endfunction

  task automatic run_slow_case(int phase, int main_latency);
    int      violations_before;
    realtime case_start;
    int      setup;
    int      main;
    int      follow [2];
    access_t entry;
    longint  period;
    longint  shift;
    bit      refused;
    string   outcome;
    string   faults;

    violations_before = violations;
    case_start        = $realtime;
    @(negedge apb_clk);
    setup = apb_edge + 30;

    // Move every later core edge by one shift, applied at the toggle after the pending one
    period     = steps(2.0 * core_half);
    shift      = (steps(edge_time[apb_edge] + APB_PERIOD * (setup - apb_edge) + 5.0 * phase) + 1
                  - steps(core_rise)) % period;
    core_extra = (shift < 0 ? shift + period : shift) / 10000.0;
    main       = new_access(1'b0);

    fork
      reset_pulse(setup + 1, SLOW_RESET_CYCLES);
      begin
        latency = main_latency;
        access(main, setup, -1);
      end
    join
    latency = SHORT_LATENCY;

    follow[0] = new_access(1'b0);
    follow[1] = new_access(1'b1);
    access(follow[0], apb_edge + 1, -1);
    access(follow[1], apb_edge + 1, -1);
    drain();

    entry   = accesses[main];
    refused = owed_at_fall && count_sent(entry.address, case_start, edge_time[release_edge]) == 0;
    outcome = $sformatf("%s, ended at %s", refused ? "refused by the core" : "taken by the core",
                        edge_name(entry.end_edge));
    faults  = "";
    if (refused) begin
      refusals++;
    end
    faults = add_fault(faults, answer_fault(main));
    faults = add_fault(faults, follow_faults(follow, 1'b0));
    report($sformatf("held read at core_clk 45 ns, phase %0d ns, latency %0d", 5 * phase, main_latency), outcome, faults,
           violations_before);
  endtask

  // Random cases: an access of random kind, setup edge, hold or drop and answer latency around an APB
  // reset of random length, with a minimum core reset at a random edge in a quarter of them. Each case
  // must keep the interface's rules, whatever its outcome.
  int unsigned random_state = 32'h2545_F491;

  function automatic int draw(int low, int high);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return low + int'((random_state >> 8) % (high - low + 1));
  endfunction

  task automatic run_random_case();
    int      violations_before;
    realtime case_start;
    bit      write;
    bit      hold;
    int      main_latency;
    int      cycles;
    int      first_low;
    int      setup;
    int      last_drop;
    int      drop_edge;
    bit      core_reset;
    int      core_fall;
    int      core_rise;
    int      main;
    int      follow [2];
    access_t entry;
    int      sent_before;
    int      sent;
    int      choices [6] = '{2, SHORT_LATENCY, 20, LONG_LATENCY, RISE_LATENCY, LATE_LATENCY};
    string   name;
    string   outcome;
    string   faults;

    violations_before = violations;
    case_start        = $realtime;
    @(negedge apb_clk);
    write        = draw(0, 1);
    main_latency = choices[draw(0, 5)];
    cycles       = draw(APB_RESET_CYCLES, APB_RESET_CYCLES + 4);
    first_low    = apb_edge + 10;
    setup        = first_low + draw(-6, cycles + RELEASE_EDGE);
    last_drop    = first_low + cycles + RELEASE_EDGE - 1;

    // A master may drop an access only while the reset holds the slave
    hold      = setup >= last_drop || draw(0, 3) != 0;
    drop_edge = hold ? -1 : draw(setup + 1 > first_low ? setup + 1 : first_low, last_drop);

    core_reset = draw(0, 3) == 0;
    core_fall  = first_low + draw(-8, 12);
    core_rise  = core_fall + CORE_RESET_APB_CYCLES + draw(0, 4);
    main       = new_access(write);

    fork
      reset_pulse(first_low, cycles);
      begin
        if (core_reset) begin
          wait_before(core_fall);
          core_rst_n = 1'b0;
          wait_before(core_rise);
          core_rst_n = 1'b1;
        end
      end
      begin
        latency = main_latency;
        access(main, setup, drop_edge);
      end
    join

    wait (column_rst[0] === 1'b0 && !apb_in_reset);
    repeat (8) @(negedge apb_clk);
    latency   = SHORT_LATENCY;
    follow[0] = new_access(1'b0);
    follow[1] = new_access(1'b1);
    access(follow[0], apb_edge + 1, -1);
    access(follow[1], apb_edge + 1, -1);
    drain();

    entry       = accesses[main];
    sent_before = count_sent(entry.address, case_start, edge_time[first_low_edge]);
    sent        = count_sent(entry.address, case_start, $realtime + 1.0);
    name        = $sformatf("random %s, setup at %s, %s, latency %0d, reset of %0d cycles%s", write ? "write" : "read",
                            edge_name(entry.setup_edge),
                            hold ? "held" : $sformatf("dropped at %s", edge_name(drop_edge)), main_latency, cycles,
                            core_reset ? $sformatf(", core reset from %s", edge_name(core_fall)) : "");
    outcome     = entry.ended ? $sformatf("ended at %s with pslverr %b, sent %s", edge_name(entry.end_edge),
                                          entry.error, times(sent))
                              : $sformatf("not ended, sent %s", times(sent));
    faults      = "";
    if (hold && !entry.ended) begin
      faults = add_fault(faults, "held access never ended");
    end
    if (entry.ended && entry.error === 1'b0) begin
      faults = add_fault(faults, answer_fault(main));
    end
    if (entry.ended && entry.error === 1'b1 && !core_reset && !(write && sent_before != 0)) begin
      faults = add_fault(faults, "pslverr without a core reset or a held write sent before the reset");
    end
    if (entry.ended && entry.error === 1'b1 && entry.rdata !== '0) begin
      faults = add_fault(faults, "pslverr with prdata not 0");
    end
    if (write && sent > 1) begin
      faults = add_fault(faults, $sformatf("write reached the core %s", times(sent)));
    end
    if (!hold && entry.setup_edge >= first_low_edge && sent != 0) begin
      faults = add_fault(faults, "access started in the reset and dropped there reached the core");
    end
    faults = add_fault(faults, follow_faults(follow, 1'b1));
    foreach (requests[serial]) begin
      if (requests[serial].arrival > case_start
          && requests[serial].address != entry.address[11:2]
          && requests[serial].address != accesses[follow[0]].address[11:2]
          && requests[serial].address != accesses[follow[1]].address[11:2]) begin
        faults = add_fault(faults, $sformatf("request %0d for no access of the case", serial));
      end
      if (requests[serial].arrival > case_start && requests[serial].address == entry.address[11:2]
          && (requests[serial].write != write || (write && requests[serial].wdata !== entry.wdata))) begin
        faults = add_fault(faults, $sformatf("request %0d with the wrong direction or data", serial));
      end
    end
    report(name, outcome, faults, violations_before);
  endtask

  // WATCHDOG
  initial begin
    #10ms;
    $display("APB RESET FAIL: the run hung after %0d cases", cases);
    $fatal(1, "the run hung");
  end

  // SEQUENCE
  // Offsets count edges from the first low edge, so 8 is high edge 1 and 15 the release edge.
  int latencies       [2] = '{SHORT_LATENCY, LONG_LATENCY};
  int release_offsets [4] = '{8, 14, 15, 16};
  int late_latencies  [2] = '{RISE_LATENCY, LATE_LATENCY};

  initial begin
    int    violations_before;
    int    read_access;
    int    write_access;
    string faults;

    $timeformat(-9, 2, " ns", 10);
    core_rst_n  = 1'b0;
    apb_rst_n   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 'x;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;

    // Both resets together, each at its minimum length
    fork
      begin
        wait (core_edge >= CORE_RESET_CYCLES && apb_edge >= APB_RESET_CYCLES);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        wait (apb_edge >= APB_RESET_CYCLES && core_edge >= 16);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join
    wait (release_edge > 0 && column_rst[0] === 1'b0);
    repeat (4) @(negedge apb_clk);
    apb_checked = 1'b1;

    // No reset
    violations_before = violations;
    read_access       = new_access(1'b0);
    write_access      = new_access(1'b1);
    access(read_access, apb_edge + 1, -1);
    access(write_access, apb_edge + 1, -1);
    drain();

    faults = "";
    foreach (accesses[index]) begin
      faults = add_fault(faults, answer_fault(index));
      faults = add_fault(faults, wait_fault(index));
    end
    report("read and write without reset", $sformatf("%0d and %0d wait states",
           accesses[read_access].end_edge - accesses[read_access].setup_edge - 1,
           accesses[write_access].end_edge - accesses[write_access].setup_edge - 1), faults, violations_before);

    // Setup phase around the fall
    // From 5 edges before, so that one short access has pready high at the fall.
    foreach (latencies[choice]) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = -5; offset <= 2; offset++) begin
          run_case(write, offset, 1'b1, latencies[choice]);
          if (offset < 0) begin
            run_case(write, offset, 1'b0, latencies[choice]);
          end
        end
      end
    end

    // Setup phase around the release
    for (int write = 0; write < 2; write++) begin
      foreach (release_offsets[choice]) begin
        run_case(write, release_offsets[choice], 1'b1, SHORT_LATENCY);
      end
    end

    // Answer before the reset arrives after it
    foreach (late_latencies[choice]) begin
      for (int write = 0; write < 2; write++) begin
        run_case(write, -1, 1'b1, late_latencies[choice]);
        run_case(write, -1, 1'b0, late_latencies[choice]);
      end
    end

    // Access that starts in the reset and is dropped before the slave leaves it
    for (int write = 0; write < 2; write++) begin
      run_case(write, 0, 1'b0, SHORT_LATENCY, LEAD_NONE, 2);
      run_case(write, 1, 1'b0, SHORT_LATENCY, LEAD_NONE, 3);
      run_case(write, 6, 1'b0, SHORT_LATENCY, LEAD_NONE, 9);
      run_case(write, 0, 1'b0, SHORT_LATENCY, LEAD_NONE, RELEASE_OFFSET);
      run_case(write, 12, 1'b0, SHORT_LATENCY, LEAD_NONE, RELEASE_OFFSET);
      run_case(write, 14, 1'b0, SHORT_LATENCY, LEAD_NONE, RELEASE_OFFSET);
    end

    // Access waiting when the reset comes
    for (int write = 0; write < 2; write++) begin
      for (int hold = 1; hold >= 0; hold--) begin
        run_case(write, 0, hold, SHORT_LATENCY, LEAD_OWED);
        run_case(write, 0, hold, SHORT_LATENCY, LEAD_AGAIN);
      end
    end

    // Core reset under a held access, APB reset falling around the slave's pslverr
    violations_before = violations;
    for (int write = 0; write < 2; write++) begin
      for (int fall_offset = 0; fall_offset <= 8; fall_offset++) begin
        run_core_case(write, fall_offset);
      end
    end
    report("core reset's pslverr masked by the fall of apb_rst_n", $sformatf("%0d held writes", masked_writes),
           masked_writes == 0 ? "no offset masked the end of a held write" : "", violations_before);

    // Slow core_clk, request crossing with the APB reset flag
    violations_before = violations;
    core_half         = SLOW_HALF;
    access_limit      = SLOW_ACCESS_LIMIT;
    repeat (2) @(posedge core_clk);
    for (int late = 0; late < 2; late++) begin
      for (int phase = 0; phase < 9; phase++) begin
        run_slow_case(phase, late ? LATE_LATENCY : SHORT_LATENCY);
      end
    end
    core_half    = CORE_PERIOD / 2;
    access_limit = ACCESS_LIMIT;
    repeat (4) @(posedge core_clk);
    report("request refused by a slow core at the fall of apb_rst_n", $sformatf("%0d of 18 cases", refusals),
           refusals == 0 ? "no phase had the core refuse the request" : "", violations_before);

    // Answer-owed flag set with nothing owed, as a random power-up state can leave it
    // An APB reset alone must clear it, or no access after it is ever sent.
    violations_before = violations;
    @(negedge apb_clk);
    u_apb.answer_owed_q = 1'b1;
    reset_pulse(apb_edge + 2);
    wait (!apb_in_reset);
    @(negedge apb_clk);
    read_access  = new_access(1'b0);
    write_access = new_access(1'b1);
    access(read_access, apb_edge + 1, -1);
    access(write_access, apb_edge + 1, -1);
    drain();
    faults = "";
    for (int index = read_access; index <= write_access; index++) begin
      faults = add_fault(faults, accesses[index].ended ? "" : "access never ended");
      faults = add_fault(faults, answer_fault(index));
      faults = add_fault(faults, wait_fault(index));
    end
    report("answer owed with nothing sent, APB reset alone",
           accesses[read_access].ended ? $sformatf("read ended after %0d wait states",
                                                   accesses[read_access].end_edge - accesses[read_access].setup_edge - 1)
                                       : "read not ended", faults, violations_before);

    // Random cases
    for (int serial = 0; serial < RANDOM_CASES; serial++) begin
      run_random_case();
    end

    // SUMMARY
    $display("%0d accesses, %0d requests at the core, %0d violations", accesses.size(), requests.size(), violations);
    if (failed != 0 || violations != 0) begin
      $error("%0d of %0d cases failed, %0d violations", failed, cases, violations);
      $display("APB RESET FAIL: %0d of %0d cases", failed, cases);
    end else begin
      $display("APB RESET PASS: %0d cases", cases);
    end
    $finish;
  end

endmodule
