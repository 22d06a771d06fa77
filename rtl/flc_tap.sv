// ------------------------------------------------------------------
// flc_tap.sv    IEEE 1149.1 TAP with BIST registers
// ------------------------------------------------------------------

module flc_tap #(
  parameter int MACROS = 15
) (
  input  logic              tck,
  input  logic              trst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  output logic              tdo_en,

  output logic              bist_request,
  input  logic [1:0]        bist_code,
  input  logic              core_in_reset,
  input  logic [MACROS-1:0] bist_fails
);

  // ----------------------------------------------------------------
  // Instructions and registers
  // ----------------------------------------------------------------
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE   = 32'h20F1_C001;

  localparam int STATUS_BITS = 4 + MACROS;
  localparam int DR_BITS     = STATUS_BITS > 32 ? STATUS_BITS : 32;
  localparam int INDEX_BITS  = $clog2(DR_BITS);

  // ----------------------------------------------------------------
  // Controller
  // ----------------------------------------------------------------
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t         state_q;
  tap_state_t         state_d;
  logic [DR_BITS-1:0] dr_q;

  always_comb begin
    unique case (state_q)
      TEST_LOGIC_RESET: state_d = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_d = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_d = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_d = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_d = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_d = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_d = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_d = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_d = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_d = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_d = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_d = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_d = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_d = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_d = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_d = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state_d = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_d;
    end
  end

  // ----------------------------------------------------------------
  // Core levels
  // ----------------------------------------------------------------
  // The BIST state comes as a Gray code, one bit changing at a time,
  // so the two bits can resolve on different edges.
  localparam logic [1:0] CODE_RUNNING = 2'b11;
  localparam logic [1:0] CODE_DONE    = 2'b10;

  logic [1:0] code_sync;
  logic       reset_sync;

  for (genvar i = 0; i < 2; i++) begin : g_code_sync
    flc_sync #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (bist_code[i]),
      .q     (code_sync[i])
    );
  end

  flc_sync #(.RESET_VALUE(1'b1)) u_reset_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (core_in_reset),
    .q     (reset_sync)
  );

  // ----------------------------------------------------------------
  // Instruction register
  // ----------------------------------------------------------------
  logic [3:0] ir_q;
  logic [3:0] ir_shift_q;
  logic [3:0] ir_shift_d;
  logic       select_idcode;
  logic       select_control;
  logic       select_status;

  always_comb begin
    ir_shift_d = ir_shift_q;
    if (state_q == CAPTURE_IR) begin
      ir_shift_d = IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_d = {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q       <= IR_IDCODE;
      ir_shift_q <= '0;
    end else begin
      ir_shift_q <= ir_shift_d;
      if (state_q == TEST_LOGIC_RESET) begin
        ir_q <= IR_IDCODE;
      end else if (state_q == UPDATE_IR) begin
        ir_q <= ir_shift_q;
      end
    end
  end

  assign select_idcode  = ir_q == IR_IDCODE;
  assign select_control = ir_q == IR_BIST_CTRL;
  assign select_status  = ir_q == IR_BIST_STATUS;

  // ----------------------------------------------------------------
  // BIST request and results
  // ----------------------------------------------------------------
  // A start raises the request on the edge that leaves Update-DR. One
  // written while the last run's done is still seen waits in start_q
  // until done falls, so the old done cannot end the new run. The
  // fails are stable while the core holds done, so they are sampled
  // directly once the synchronized code reads done.
  logic              start_q;
  logic              results_q;
  logic              running_seen_q;
  logic [MACROS-1:0] fails_q;
  logic              start_write;
  logic              code_done;

  assign code_done   = code_sync == CODE_DONE;
  assign start_write = (state_q == UPDATE_DR) & select_control & dr_q[0]
                     & ~bist_request & ~start_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
      start_q      <= 1'b0;
      results_q    <= 1'b0;
      fails_q      <= '0;
    end else begin
      if (start_write) begin
        start_q      <= code_done;
        bist_request <= ~code_done;
        results_q    <= 1'b0;
        fails_q      <= '0;
      end else if (start_q && !code_done) begin
        start_q      <= 1'b0;
        bist_request <= 1'b1;
      end else if (bist_request && code_done) begin
        bist_request <= 1'b0;
        results_q    <= 1'b1;
        fails_q      <= bist_fails;
      end
    end
  end

  // Once running is seen for a request, the state does not fall back
  // to waiting, even when rst_n cuts the run and it starts again.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      running_seen_q <= 1'b0;
    end else if (start_write) begin
      running_seen_q <= 1'b0;
    end else if (code_sync == CODE_RUNNING) begin
      running_seen_q <= 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------
  // Done is shown from the edge that takes the fails. A run that trst_n
  // has cut off from its request shows its own state until it ends,
  // since bit 0 of the code is high while the core waits or runs.
  logic [1:0]             status_state;
  logic [STATUS_BITS-1:0] status;

  always_comb begin
    if (results_q) begin
      status_state = 2'd3;
    end else if (start_q) begin
      status_state = 2'd1;
    end else if (bist_request || code_sync[0]) begin
      status_state = (code_sync[1] || running_seen_q) ? 2'd2 : 2'd1;
    end else begin
      status_state = 2'd0;
    end
  end

  assign status = {fails_q, |fails_q, reset_sync, status_state};

  // ----------------------------------------------------------------
  // Data registers
  // ----------------------------------------------------------------
  // The version field of IDCODE comes from the revision cells.
  logic [3:0] version;

  flc_revision u_revision (
    .version (version)
  );

  // One shift register serves every data register. Its length is set
  // by the instruction, and tdi enters at the top bit of that length.
  logic [DR_BITS-1:0]    dr_d;
  logic [DR_BITS-1:0]    capture;
  logic [INDEX_BITS-1:0] dr_top;

  always_comb begin
    capture = '0;
    dr_top  = '0;
    if (select_idcode) begin
      capture = DR_BITS'({version, IDCODE_VALUE[27:0]});
      dr_top  = INDEX_BITS'(31);
    end else if (select_control) begin
      capture = DR_BITS'(bist_request | start_q);
    end else if (select_status) begin
      capture = DR_BITS'(status);
      dr_top  = INDEX_BITS'(STATUS_BITS - 1);
    end
  end

  always_comb begin
    dr_d = dr_q;
    if (state_q == CAPTURE_DR) begin
      dr_d = capture;
    end else if (state_q == SHIFT_DR) begin
      for (int i = 0; i < DR_BITS; i++) begin
        if (i == int'(dr_top)) begin
          dr_d[i] = tdi;
        end else if (i < DR_BITS - 1) begin
          dr_d[i] = dr_q[i+1];
        end else begin
          dr_d[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_q <= '0;
    end else begin
      dr_q <= dr_d;
    end
  end

  // ----------------------------------------------------------------
  // TDO
  // ----------------------------------------------------------------
  // Launched on the rising edge, so the edge that enters a shift state
  // already shows bit 0 of the register just captured.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= (state_d == SHIFT_IR) | (state_d == SHIFT_DR);
      if (state_d == SHIFT_IR) begin
        tdo <= ir_shift_d[0];
      end else if (state_d == SHIFT_DR) begin
        tdo <= dr_d[0];
      end else begin
        tdo <= 1'b0;
      end
    end
  end

endmodule
