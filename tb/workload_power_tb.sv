// ------------------------------------------------------------------
// workload_power_tb.sv    Workload run of the final netlist for power
// ------------------------------------------------------------------

`timescale 1ns/1ps

module workload_power_tb;

  newent_flc_tb bench ();

  // ----------------------------------------------------------------
  // Activity window
  // ----------------------------------------------------------------
  // The window runs from the clock edge that takes the first input
  // beat to the edge that sends the last output beat, both seen at the
  // design's ports. With +stop_after_beats=N the run ends at the Nth
  // output beat, so that activity recorded from the window start up to
  // the end of the run covers the window alone.
  realtime window_start  = 0.0;
  realtime window_end    = 0.0;
  longint  clock_count   = 0;
  longint  window_cycles = 0;
  longint  in_count      = 0;
  longint  out_count     = 0;
  longint  stop_count    = 0;
  bit      reported      = 1'b0;

  initial begin
    void'($value$plusargs("stop_after_beats=%d", stop_count));
  end

  function automatic void report_window();
    if (reported)
      return;
    reported = 1'b1;
    $display("workload window: %0d ps to %0d ps, %0d clk cycles, %0d input beats, %0d output beats",
             longint'(window_start * 1000.0), longint'(window_end * 1000.0), window_cycles,
             in_count, out_count);
  endfunction

  always @(posedge bench.clk) begin
    if (in_count > 0)
      clock_count++;
    if (bench.rst_n === 1'b1 && bench.s_axis_tvalid === 1'b1 && bench.s_axis_tready === 1'b1) begin
      if (in_count == 0)
        window_start = $realtime;
      in_count++;
    end
    if (bench.rst_n === 1'b1 && bench.m_axis_tvalid === 1'b1 && bench.m_axis_tready === 1'b1) begin
      window_end    = $realtime;
      window_cycles = clock_count;
      out_count++;
      if (out_count == stop_count) begin
        report_window();
        $display("WORKLOAD STOPPED AT LAST BEAT");
        $finish;
      end
    end
  end

  final begin
    report_window();
  end

endmodule
