// ------------------------------------------------------------------
// reset_check_tb.sv    Four-state check of outputs after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

`ifdef NEWENT_FLC8
`define NEWENT_FLC_TOP newent_flc8
`define NEWENT_FLC_LANES 8
`else
`define NEWENT_FLC_TOP newent_flc
`define NEWENT_FLC_LANES 6
`endif

module reset_check_tb;

  logic        clk       = 1'b0;
  logic        tck       = 1'b0;
  logic        rst_n     = 1'bx;
  logic        trst_n    = 1'bx;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        tms       = 1'b1;
  logic        tdi       = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        scan_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;
  int          failures  = 0;

  `NEWENT_FLC_TOP dut (.*);

  always #4.1665 clk = ~clk;
  always #25.0   tck = ~tck;

  // ----------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------
  // Data outputs may stay unknown until a record is formed; every
  // handshake and TAP output must be 0 or 1.
  task automatic check_known(input string where);
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, tdo, tdo_en, scan_out})) begin
      $display("unknown control output %s: tready %b tvalid %b tlast %b tdo %b tdo_en %b scan_out %b",
               where, s_axis_tready, m_axis_tvalid, m_axis_tlast, tdo, tdo_en, scan_out);
      failures++;
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------
  // Power-up with the resets unknown, then both asserted at their
  // minimum lengths, the stream data unknown
  // throughout, then 200 cycles with no traffic.
  initial begin
    s_axis_tdata = 'x;
    #0.5;
    rst_n  = 1'b0;
    trst_n = 1'b0;
    #1.0;
    check_known("during reset");
    #98.5;
    trst_n = 1'b1;
    #33.4;
    rst_n = 1'b1;
    repeat (200) begin
      @(posedge clk);
      #1.0;
      check_known("after reset");
    end
    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d samples with an unknown control output", failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
