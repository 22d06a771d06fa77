// ------------------------------------------------------------------
// bist_power_tb.sv    BIST run on the final netlist for power
// ------------------------------------------------------------------

`timescale 1ns/1ps

`ifdef NEWENT_FLC8
`define NEWENT_FLC_TOP newent_flc8
`define NEWENT_FLC_LANES 8
`else
`define NEWENT_FLC_TOP newent_flc
`define NEWENT_FLC_LANES 6
`endif

module bist_power_tb;

  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE     = 4'b0101;
  localparam int         STATUS_BITS    = 19;
  localparam int         STATE_DONE     = 3;
  localparam int         MACROS         = 7 + `NEWENT_FLC_LANES;
  localparam real        CLK_HIGH_NS    = 4.166;
  localparam real        CLK_LOW_NS     = 4.167;
  localparam real        TCK_HALF_NS    = 25.0;
  localparam real        TCK_PHASE_NS   = 3.719;
  localparam int         RESET_CYCLES   = 8;
  localparam int         START_LIMIT    = 2000;
  localparam int         RUN_LIMIT      = 30000;
  localparam int         POLL_LIMIT     = 200;

  // ----------------------------------------------------------------
  // Design in functional mode, streams idle
  // ----------------------------------------------------------------
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        tck       = 1'b0;
  logic        trst_n    = 1'b0;
  logic        tms       = 1'b1;
  logic        tdi       = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [15:0] scan_out;

  `NEWENT_FLC_TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // The two halves add up to 8.333 ns exactly at 1 ps resolution
  initial begin
    forever begin
      #(CLK_LOW_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    #(TCK_PHASE_NS);
    forever #(TCK_HALF_NS) tck = ~tck;
  end

  // ----------------------------------------------------------------
  // Core BIST state, read from the netlist
  // ----------------------------------------------------------------
  // The controller's running and done flops keep their names through
  // synthesis and layout, and they bound the activity window exactly.
  wire running = dut.\u_bist.running ;
  wire done    = dut.\u_bist.done ;

  // ----------------------------------------------------------------
  // TAP
  // ----------------------------------------------------------------
  // TMS and TDI change on the falling edge of tck, and tdo is taken
  // there too, a half period after the rising edge that launched it.
  task automatic tap_step(input logic mode, input logic data, output logic sample);
    @(negedge tck);
    sample = tdo;
    tms    = mode;
    tdi    = data;
    @(posedge tck);
  endtask

  task automatic tap_shift(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic sample;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], sample);
      data_out[i] = sample;
    end
    tap_step(1'b1, 1'b0, sample);
    tap_step(1'b0, 1'b0, sample);
  endtask

  // From Run-Test/Idle through Shift-IR, back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code);
    logic        sample;
    logic [31:0] captured;
    tap_step(1'b1, 1'b0, sample);
    tap_step(1'b1, 1'b0, sample);
    tap_step(1'b0, 1'b0, sample);
    tap_step(1'b0, 1'b0, sample);
    tap_shift(4, {28'd0, code}, captured);
    if (captured[3:0] !== IR_CAPTURE) begin
      $error("IR capture %b, expected %b", captured[3:0], IR_CAPTURE);
    end
  endtask

  // From Run-Test/Idle through Shift-DR, back to Run-Test/Idle
  task automatic tap_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic sample;
    tap_step(1'b1, 1'b0, sample);
    tap_step(1'b0, 1'b0, sample);
    tap_step(1'b0, 1'b0, sample);
    tap_shift(length, data_in, data_out);
  endtask

  // ----------------------------------------------------------------
  // Activity window
  // ----------------------------------------------------------------
  // The window runs from the start of the March sequence to done. With
  // +stop_at_done the run ends there, so that activity recorded from
  // the window start up to the end of the run covers the window alone.
  realtime window_start  = 0.0;
  realtime window_end    = 0.0;
  longint  window_cycles = 0;
  bit      in_window     = 1'b0;

  always @(posedge clk) begin
    if (in_window) begin
      window_cycles++;
    end
  end

  initial begin
    wait (trst_n === 1'b1 && rst_n === 1'b1);
    @(posedge running);
    window_start = $realtime;
    in_window    = 1'b1;
    @(posedge done);
    window_end = $realtime;
    in_window  = 1'b0;
    $display("bist window: %0d ps to %0d ps, %0d clk cycles", longint'(window_start * 1000.0),
             longint'(window_end * 1000.0), window_cycles);
    if ($test$plusargs("stop_at_done")) begin
      $display("BIST STOPPED AT DONE");
      $finish;
    end
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------
  logic [31:0] status;
  logic [31:0] unused;
  int          polls;

  initial begin
    #(2.0 * TCK_HALF_NS * 3.0);
    trst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    if (s_axis_tready !== 1'b1) begin
      $error("s_axis_tready %b after reset", s_axis_tready);
    end

    tap_step(1'b0, 1'b0, unused[0]);
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 32'd1, unused);
    tap_ir(IR_BIST_STATUS);
    $display("bist requested at %0.3f ns", $realtime);

    status = '0;
    for (polls = 0; polls < POLL_LIMIT; polls++) begin
      tap_dr(STATUS_BITS, 32'd0, status);
      if ($isunknown(status[STATUS_BITS-1:0])) begin
        $error("BIST_STATUS has unknown bits: %b", status[STATUS_BITS-1:0]);
        break;
      end
      if (status[1:0] == STATE_DONE) begin
        break;
      end
    end

    $display("bist status %b after %0d polls at %0.3f ns", status[STATUS_BITS-1:0], polls + 1, $realtime);
    if (status[1:0] != STATE_DONE) begin
      $error("BIST not done after %0d polls, state %0d", POLL_LIMIT, status[1:0]);
    end else if (status[18:4] != '0 || status[3]) begin
      $error("BIST failed: fail bits %b", status[18:4]);
    end else if (window_cycles == 0) begin
      $error("BIST done without a running window");
    end else begin
      $display("BIST PASS: %0d macros, %0d clk cycles from running to done", MACROS, window_cycles);
    end
    $finish;
  end

  // ----------------------------------------------------------------
  // Time-outs
  // ----------------------------------------------------------------
  initial begin
    repeat (START_LIMIT + RUN_LIMIT) @(posedge clk);
    $error("time-out: no BIST result after %0d clk cycles", START_LIMIT + RUN_LIMIT);
    $finish;
  end

endmodule
