// ------------------------------------------------------------------
// workload_power_tb.sv    Workload run of the final netlist for power
// ------------------------------------------------------------------

`timescale 1ns/1ps

module workload_power_tb;

  newent_flc_tb bench ();

  // ----------------------------------------------------------------
  // Activity window
  // ----------------------------------------------------------------
  // The window is the bench's own for cycles per event: from the clock
  // edge that takes the first event beat to the edge that takes the
  // last event beat before the measurement mark, seen at the design's
  // ports. The quiet drain at the mark and the group-rate part after
  // it are left out. With +stop_after_events=N the run ends at the Nth
  // event beat, so that activity recorded from the window start up to
  // the end of the run covers the window alone.
  realtime window_start  = 0.0;
  realtime window_end    = 0.0;
  longint  clock_count   = 0;
  longint  window_cycles = 0;
  longint  event_count   = 0;
  longint  stop_count    = 0;
  bit      reported      = 1'b0;

  initial begin
    void'($value$plusargs("stop_after_events=%d", stop_count));
  end

  function automatic void report_window();
    if (reported)
      return;
    reported = 1'b1;
    $display("workload window: %0d ps to %0d ps, %0d clk cycles, %0d event beats",
             longint'(window_start * 1000.0), longint'(window_end * 1000.0), window_cycles, event_count);
  endfunction

  always @(posedge bench.clk) begin
    if (event_count > 0)
      clock_count++;
    if (bench.rst_n === 1'b1 && bench.in_enable && !bench.mark_passed &&
        bench.s_axis_tvalid === 1'b1 && bench.s_axis_tready === 1'b1 &&
        bench.s_axis_tdata[63:62] === 2'b00) begin
      if (event_count == 0)
        window_start = $realtime;
      window_end    = $realtime;
      window_cycles = clock_count;
      event_count++;
      if (event_count == stop_count) begin
        report_window();
        $display("WORKLOAD STOPPED AT LAST EVENT");
        $finish;
      end
    end
  end

  final begin
    report_window();
  end

endmodule
