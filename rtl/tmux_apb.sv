// APB3 slave and its toggle crossings to the core domain.
module tmux_apb (
  // APB DOMAIN
  input  logic        apb_clk,
  input  logic        apb_reset_early,  // apb_rst_n low at the port
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_reset_early,
  output logic        request,          // one cycle, fields below held until the next
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_wdata,
  input  logic        response,         // one cycle, fields below held until the next
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_busy         // register bus has a request not yet answered
);

  // Each side tells the other that it is in reset through a synchronized
  // flag, and clears its own toggle only after the other side has echoed the
  // flag back. The receiver ignores the toggle while it sees the flag, so a
  // reset of either side alone never looks like a request or a response.
  // The core echoes the APB flag only once every request it took has been
  // answered, so that the APB side has seen every answer when the echo comes.
  localparam logic [1:0] LINK_RUN   = 2'b00;
  localparam logic [1:0] LINK_LEAVE = 2'b01;
  localparam logic [1:0] LINK_SEND  = 2'b10;
  localparam logic [1:0] LINK_HOLD  = 2'b11;

  // APB RESET HANDSHAKE
  logic [1:0] apb_link_q;
  logic       apb_echo;        // core has seen the APB reset flag
  logic       core_reset_seen; // APB view of the core reset flag
  logic       apb_clear;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_link_q <= apb_echo ? LINK_HOLD : LINK_SEND;
    end else begin
      case (apb_link_q)
        LINK_SEND:  if (apb_echo) apb_link_q <= LINK_HOLD;
        LINK_HOLD:  apb_link_q <= LINK_LEAVE;
        LINK_LEAVE: if (!apb_echo) apb_link_q <= LINK_RUN;
        default:    apb_link_q <= LINK_RUN;
      endcase
    end
  end

  assign apb_clear = (apb_rst || apb_link_q == LINK_SEND) && apb_echo;

  // APB SLAVE
  localparam logic [1:0] SLAVE_IDLE = 2'd0;
  localparam logic [1:0] SLAVE_WAIT = 2'd1;
  localparam logic [1:0] SLAVE_DONE = 2'd2;

  logic [1:0]  slave_q;
  logic        slave_rst;
  logic        launch;
  logic        held_write_q;
  logic        held_write;
  logic        answer_owed_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        request_toggle_q;
  logic        request_write_q;
  logic [11:2] request_address_q;
  logic [31:0] request_wdata_q;
  logic        response_toggle;      // core acknowledge toggle, synchronized
  logic        response_toggle_q;
  logic        response_edge;
  logic        response_toggle_core;

  assign slave_rst     = apb_reset_early || apb_rst || apb_link_q != LINK_RUN;
  assign held_write    = held_write_q && apb_psel && apb_penable;
  assign launch        = !slave_rst && slave_q == SLAVE_IDLE && apb_psel && !held_write && !core_reset_seen
                         && !answer_owed_q;
  assign response_edge = response_toggle != response_toggle_q;

  // The outputs follow the port level, so that no access ends at an edge
  // that samples apb_rst_n low, even one whose pready was set at the edge
  // before.
  assign apb_pready  = pready_q && !apb_reset_early;
  assign apb_pslverr = pslverr_q && !apb_reset_early;
  assign apb_prdata  = prdata_q & {32{!apb_reset_early}};

  always_ff @(posedge apb_clk) begin
    if (slave_rst) begin
      slave_q   <= SLAVE_IDLE;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= 32'd0;
    end else begin
      case (slave_q)
        SLAVE_IDLE: begin
          if (held_write || (apb_psel && core_reset_seen)) begin
            slave_q   <= SLAVE_DONE;
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (launch) begin
            slave_q <= SLAVE_WAIT;
          end
        end
        SLAVE_WAIT: begin
          if (core_reset_seen) begin
            slave_q   <= SLAVE_DONE;
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (response_edge) begin
            slave_q   <= SLAVE_DONE;
            pready_q  <= 1'b1;
            pslverr_q <= response_error;
            prdata_q  <= response_rdata;
          end
        end
        default: begin
          slave_q   <= SLAVE_IDLE;
          pready_q  <= 1'b0;
          pslverr_q <= 1'b0;
          prdata_q  <= 32'd0;
        end
      endcase
    end
  end

  // A write that was sent before the reset and that the master still holds is
  // not sent again, and ends with pslverr once the reset is over. A held read
  // has no effect, so it is sent again and gets its own answer.
  always_ff @(posedge apb_clk) begin
    if (slave_rst) begin
      held_write_q <= (held_write_q || slave_q != SLAVE_IDLE) && apb_psel && apb_penable && apb_pwrite;
    end else begin
      held_write_q <= 1'b0;
    end
  end

  // An APB reset clears this only at the core's echo, which follows the last
  // answer, so the answer to an access sent before the reset can never be
  // taken as the answer to the next one. A core reset answers nothing more,
  // so it clears it.
  always_ff @(posedge apb_clk) begin
    if (launch) begin
      answer_owed_q <= 1'b1;
    end else if (core_reset_seen || response_edge || apb_clear) begin
      answer_owed_q <= 1'b0;
    end
  end

  // Acknowledges that arrive outside a wait belong to abandoned accesses.
  always_ff @(posedge apb_clk) begin
    response_toggle_q <= response_toggle;
  end

  always_ff @(posedge apb_clk) begin
    if (apb_clear) begin
      request_toggle_q <= 1'b0;
    end else if (launch) begin
      request_toggle_q <= !request_toggle_q;
    end
  end

  // Held while the request crosses, so no reset
  always_ff @(posedge apb_clk) begin
    if (launch) begin
      request_write_q   <= apb_pwrite;
      request_address_q <= apb_paddr[11:2];
      request_wdata_q   <= apb_pwdata;
    end
  end

  // INTO THE APB DOMAIN
  logic [1:0] core_link_q;
  logic       apb_reset_seen;   // core view of the APB reset flag
  logic       apb_reset_echo_q; // that view, once every request taken is answered

  tmux_sync #(.WIDTH(3)) u_apb_in (
    .clk      (apb_clk),
    .async_in ({core_link_q[1], apb_reset_echo_q, response_toggle_core}),
    .sync_out ({core_reset_seen, apb_echo, response_toggle})
  );

  // INTO THE CORE DOMAIN
  logic core_echo;        // APB has seen the core reset flag
  logic request_toggle;

  tmux_sync #(.WIDTH(3)) u_core_in (
    .clk      (core_clk),
    .async_in ({apb_link_q[1], core_reset_seen, request_toggle_q}),
    .sync_out ({apb_reset_seen, core_echo, request_toggle})
  );

  // CORE RESET HANDSHAKE
  logic core_reset_any;
  logic core_clear;

  assign core_reset_any = core_reset_early || core_rst;

  always_ff @(posedge core_clk) begin
    if (core_reset_any) begin
      core_link_q <= core_echo ? LINK_HOLD : LINK_SEND;
    end else begin
      case (core_link_q)
        LINK_SEND:  if (core_echo) core_link_q <= LINK_HOLD;
        LINK_HOLD:  core_link_q <= LINK_LEAVE;
        LINK_LEAVE: if (!core_echo) core_link_q <= LINK_RUN;
        default:    core_link_q <= LINK_RUN;
      endcase
    end
  end

  assign core_clear = (core_reset_any || core_link_q == LINK_SEND) && core_echo;

  // The answer's toggle changes at the edge that takes the response, one edge
  // ahead of this register.
  always_ff @(posedge core_clk) begin
    apb_reset_echo_q <= apb_reset_seen && !request && !core_busy;
  end

  // CORE REQUEST
  logic request_toggle_seen_q;
  logic accept;

  assign accept = request_toggle != request_toggle_seen_q && !core_reset_any && !apb_reset_seen;

  always_ff @(posedge core_clk) begin
    request_toggle_seen_q <= request_toggle;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request <= 1'b0;
    end else begin
      request <= accept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      request_write   <= request_write_q;
      request_address <= request_address_q;
      request_wdata   <= request_wdata_q;
    end
  end

  // CORE RESPONSE
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      response_toggle_core <= 1'b0;
    end else if (response) begin
      response_toggle_core <= !response_toggle_core;
    end
  end

  // CHECKS
  // Checks start once reset has been held for eight cycles. A random start state
  // can look like a short reset, and means nothing before a real one.
  logic [3:0] apb_reset_run;
  logic       apb_checks_on;

  initial apb_reset_run = 4'd0;
  initial apb_checks_on = 1'b0;

  always @(posedge apb_clk) begin
    if (slave_rst !== 1'b1) begin
      apb_reset_run <= 4'd0;
    end else if (apb_reset_run != 4'd8) begin
      apb_reset_run <= apb_reset_run + 4'd1;
    end

    if (apb_reset_run == 4'd8) begin
      apb_checks_on <= 1'b1;
    end
  end

  logic [3:0] core_reset_run;
  logic       core_checks_on;

  initial core_reset_run = 4'd0;
  initial core_checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (core_reset_any !== 1'b1) begin
      core_reset_run <= 4'd0;
    end else if (core_reset_run != 4'd8) begin
      core_reset_run <= core_reset_run + 4'd1;
    end

    if (core_reset_run == 4'd8) begin
      core_checks_on <= 1'b1;
    end
  end

  // A master that drops psel in its own reset may leave a completion without
  // an access, which APB allows, so only the single-cycle pulse is checked.
  a_pready_pulse: assert property (@(posedge apb_clk) disable iff (slave_rst !== 1'b0 || !apb_checks_on)
    apb_pready |=> !apb_pready);

  a_one_request: assert property (@(posedge core_clk) disable iff (core_reset_any !== 1'b0 || !core_checks_on)
    request |=> !request);

  // The APB side launches one APB cycle after it sees the core flag fall, so
  // the core's echo has fallen before any request can arrive.
  a_request_after_echo: assert property (@(posedge core_clk) disable iff (core_reset_any !== 1'b0 || !core_checks_on)
    accept |-> core_link_q == LINK_RUN);

  c_request_ignored: cover property (@(posedge core_clk)
    request_toggle != request_toggle_seen_q && (core_reset_any || apb_reset_seen));

  c_abandoned: cover property (@(posedge apb_clk) disable iff (slave_rst !== 1'b0 || !apb_checks_on)
    slave_q == SLAVE_WAIT && core_reset_seen);

  c_held_after_reset: cover property (@(posedge apb_clk) disable iff (!apb_checks_on)
    !slave_rst && slave_q == SLAVE_IDLE && held_write);

  c_setup_in_reset: cover property (@(posedge apb_clk) disable iff (!apb_checks_on)
    slave_rst && apb_psel && !apb_penable);

  c_response: cover property (@(posedge apb_clk) disable iff (slave_rst !== 1'b0 || !apb_checks_on)
    slave_q == SLAVE_WAIT && response_edge && !core_reset_seen);

endmodule
