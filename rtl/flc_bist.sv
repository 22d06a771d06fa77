// ------------------------------------------------------------------
// flc_bist.sv    Memory BIST controller, core side
// ------------------------------------------------------------------

module flc_bist #(
  parameter int MACROS = 15
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               tap_rst_n,
  input  logic               scan_mode,
  input  logic               scan_en,

  input  logic               request,
  output logic [1:0]         status_code,
  output logic [MACROS-1:0]  fails,

  output logic               bist_hold,
  input  logic               parked,
  input  logic               former_idle,
  input  logic               finalizer_idle,
  input  logic               matcher_idle,

  output logic               close_all_req,
  input  logic               close_all_done,

  output flc_pkg::bist_bus_t bist,
  input  logic [MACROS-1:0]  macro_fail,

  output logic               restart,
  output logic               restart_record
);

  // ----------------------------------------------------------------
  // Handshake reset
  // ----------------------------------------------------------------
  // The request synchronizer, done, the status code and the TAP's copy
  // of the fail bits belong to the handshake with the TAP, so they
  // follow the TAP reset and are kept over rst_n. A run that has
  // finished is then not repeated after it.
  logic handshake_rst_n;

  flc_reset_sync u_handshake_reset_sync (
    .clk        (clk),
    .rst_n      (tap_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (handshake_rst_n)
  );

  // ----------------------------------------------------------------
  // Request from the TCK domain
  // ----------------------------------------------------------------
  logic request_sync;

  flc_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // ----------------------------------------------------------------
  // Controller
  // ----------------------------------------------------------------
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_CLOSE,
    STATE_RUN,
    STATE_FINISH
  } state_t;

  state_t state_q;
  state_t state_d;
  logic   pending_q;
  logic   pending_start;
  logic   pending_hold;
  logic   finished_q;
  logic   orphan_q;
  logic   hold_q;
  logic   waiting;
  logic   running;
  logic   done;
  logic   done_d;
  logic   sequence_end;
  logic   quiet;

  assign quiet = parked & former_idle & finalizer_idle & matcher_idle;

  always_comb begin
    state_d = state_q;
    unique case (state_q)
      STATE_IDLE: begin
        if (pending_start && !finished_q) begin
          state_d = STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        if (quiet) begin
          state_d = STATE_CLOSE;
        end
      end
      STATE_CLOSE: begin
        if (close_all_done) begin
          state_d = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (sequence_end) begin
          state_d = STATE_FINISH;
        end
      end
      default: begin
        state_d = STATE_IDLE;
      end
    endcase
  end

  // ----------------------------------------------------------------
  // Pending flag from the handshake domain
  // ----------------------------------------------------------------
  // trst_n clears the pending flag at any time, so this domain reads it
  // only through synchronizers. The one for the input hold reads 1
  // during rst_n, so a run due after it still comes before the first
  // beat.
  flc_sync #(
    .RESET_VALUE (1'b0)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pending_q),
    .q     (pending_start)
  );

  flc_sync #(
    .RESET_VALUE (1'b1)
  ) u_pending_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pending_q),
    .q     (pending_hold)
  );

  // The synchronized flag falls two cycles after done is set, so a
  // finished run blocks another start until it has fallen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished_q <= 1'b0;
    end else if (state_q == STATE_FINISH && !orphan_q) begin
      finished_q <= 1'b1;
    end else if (!pending_start) begin
      finished_q <= 1'b0;
    end
  end

  // A request that falls during a run was cleared by trst_n. The run
  // completes without raising done, so a request written during it
  // gets a run of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orphan_q <= 1'b0;
    end else if (state_q == STATE_IDLE) begin
      orphan_q <= 1'b0;
    end else if (!pending_start) begin
      orphan_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= STATE_IDLE;
      waiting        <= 1'b0;
      running        <= 1'b0;
      hold_q         <= 1'b0;
      close_all_req  <= 1'b0;
      restart        <= 1'b0;
      restart_record <= 1'b0;
    end else begin
      state_q        <= state_d;
      waiting        <= (state_d == STATE_WAIT) | (state_d == STATE_CLOSE);
      running        <= (state_d == STATE_RUN) | (state_d == STATE_FINISH);
      hold_q         <= state_d != STATE_IDLE;
      close_all_req  <= state_d == STATE_CLOSE;
      restart        <= state_d == STATE_FINISH;
      restart_record <= state_d == STATE_FINISH;
    end
  end

  assign bist_hold = hold_q | pending_hold;

  // ----------------------------------------------------------------
  // Done and results
  // ----------------------------------------------------------------
  // pending_q falls in the cycle done is set, so a finished run is not
  // repeated.
  assign done_d = ((state_q == STATE_FINISH) & ~orphan_q) | (done & request_sync);

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      done      <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      done      <= done_d;
      pending_q <= request_sync & ~done_d;
    end
  end

  // The wrappers' compare pipeline has settled when the sequence ends.
  // This copy is for the TAP alone. The restart record takes the
  // wrappers' fail flags, which trst_n does not clear.
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      fails <= '0;
    end else if (state_q == STATE_RUN && sequence_end) begin
      fails <= macro_fail;
    end
  end

  // ----------------------------------------------------------------
  // Status code for the TAP
  // ----------------------------------------------------------------
  // The TAP reads the state through one synchronizer, as a Gray code
  // that changes one bit per cycle: idle 00, waiting 01, running 11,
  // done 10. Any sample is then a state that the core has held. The
  // controller's levels are copied into this domain first, so that
  // rst_n cannot move the code's input at a clock edge.
  localparam logic [1:0] CODE_IDLE    = 2'b00;
  localparam logic [1:0] CODE_WAITING = 2'b01;
  localparam logic [1:0] CODE_RUNNING = 2'b11;
  localparam logic [1:0] CODE_DONE    = 2'b10;

  logic       waiting_copy_q;
  logic       running_copy_q;
  logic [1:0] code_target;
  logic [1:0] code_d;

  always_comb begin
    if (done) begin
      code_target = CODE_DONE;
    end else if (running_copy_q) begin
      code_target = CODE_RUNNING;
    end else if (waiting_copy_q || pending_q) begin
      code_target = CODE_WAITING;
    end else begin
      code_target = CODE_IDLE;
    end
  end

  // A target two bits away is reached through the state between, and
  // running falls back through waiting.
  always_comb begin
    if ((status_code ^ code_target) != 2'b11) begin
      code_d = code_target;
    end else if (status_code == CODE_IDLE) begin
      code_d = CODE_WAITING;
    end else begin
      code_d = {~status_code[1], status_code[0]};
    end
  end

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      waiting_copy_q <= 1'b0;
      running_copy_q <= 1'b0;
      status_code    <= CODE_IDLE;
    end else begin
      waiting_copy_q <= waiting;
      running_copy_q <= running;
      status_code    <= code_d;
    end
  end

  // ----------------------------------------------------------------
  // Sequencer clock
  // ----------------------------------------------------------------
  logic sequence_enable;
  logic gate_enable;
  logic sequence_clk;

  assign sequence_enable = state_q == STATE_RUN;

  // The gate stays open during reset, so the sequencer and the BIST bus
  // are cleared even when rst_n is low from power-up and never falls.
  assign gate_enable = sequence_enable | ~rst_n;

  flc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  // ----------------------------------------------------------------
  // March C- sequencer
  // ----------------------------------------------------------------
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0). The whole march runs once per pass, port
  // A of the two-port macro in pass 0 and port B in pass 1.
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_CLEAR,
    PHASE_MARCH,
    PHASE_DRAIN
  } phase_t;

  // Idle cycles after the last read, covering the bus register and the
  // three-stage compare in each wrapper with margin
  localparam logic [2:0] DRAIN_LAST = 3'd7;

  phase_t     phase_q;
  logic       pass_q;
  logic [2:0] element_q;
  logic [8:0] count_q;
  logic       second_q;
  logic [2:0] drain_q;
  logic       single_op;
  logic       operation_write;
  logic       element_down;
  logic       element_end;

  assign single_op       = (element_q == 3'd0) | (element_q == 3'd5);
  assign operation_write = (element_q == 3'd0) | (second_q & ~single_op);
  assign element_down    = (element_q == 3'd3) | (element_q == 3'd4);
  assign element_end     = (count_q == 9'd511) & (single_op | second_q);
  assign sequence_end    = (phase_q == PHASE_DRAIN) & (drain_q == DRAIN_LAST);

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q   <= PHASE_IDLE;
      pass_q    <= 1'b0;
      element_q <= '0;
      count_q   <= '0;
      second_q  <= 1'b0;
      drain_q   <= '0;
    end else if (sequence_enable) begin
      unique case (phase_q)
        PHASE_IDLE: begin
          phase_q <= PHASE_CLEAR;
        end
        PHASE_CLEAR: begin
          phase_q <= PHASE_MARCH;
        end
        PHASE_MARCH: begin
          if (!single_op && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            count_q  <= count_q + 9'd1;
          end
          if (element_end && element_q == 3'd5) begin
            element_q <= '0;
            pass_q    <= ~pass_q;
            if (pass_q) begin
              phase_q <= PHASE_DRAIN;
            end
          end else if (element_end) begin
            element_q <= element_q + 3'd1;
          end
        end
        default: begin
          if (drain_q == DRAIN_LAST) begin
            phase_q <= PHASE_IDLE;
            drain_q <= '0;
          end else begin
            drain_q <= drain_q + 3'd1;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Bus register
  // ----------------------------------------------------------------
  // A read carries the expected bit, a write the background bit. The
  // bus returns to zero on the last clocked edge of the run, because
  // the gated clock stops with it.
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist <= '0;
    end else if (sequence_enable) begin
      bist        <= '0;
      bist.enable <= (phase_q != PHASE_IDLE) & ~sequence_end;
      bist.clear  <= phase_q == PHASE_CLEAR;
      if (phase_q == PHASE_MARCH) begin
        bist.port_b <= pass_q;
        bist.men    <= 1'b1;
        bist.wen    <= operation_write;
        bist.ren    <= ~operation_write;
        bist.check  <= ~operation_write;
        bist.addr   <= element_down ? ~count_q : count_q;
        if (operation_write) begin
          bist.data <= (element_q == 3'd1) | (element_q == 3'd3);
        end else begin
          bist.data <= (element_q == 3'd2) | (element_q == 3'd4);
        end
      end
    end
  end

endmodule
