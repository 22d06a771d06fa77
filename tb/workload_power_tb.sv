// ------------------------------------------------------------------
// workload_power_tb.sv    Workload run of the final netlist for power
// ------------------------------------------------------------------

`timescale 1ns/1ps

module workload_power_tb;

  newent_flc_tb bench ();

  // ----------------------------------------------------------------
  // Activity windows
  // ----------------------------------------------------------------
  // Two windows, each the bench's own, seen at the design's ports. The
  // event window runs from the clock edge that takes the first event
  // beat to the edge that takes the last event beat before the
  // measurement mark, as the bench measures cycles per event. The group
  // window runs from the first to the last group record after the mark,
  // as the bench measures cycles per group. With +stop_after_events=N
  // or +stop_after_groups=N the run ends at the Nth event beat or group
  // record, so that activity recorded from the window start up to the
  // end of the run covers that window alone.
  realtime event_start       = 0.0;
  realtime event_end         = 0.0;
  longint  event_clocks      = 0;
  longint  event_cycles      = 0;
  longint  event_count       = 0;
  longint  event_stop        = 0;
  realtime group_start       = 0.0;
  realtime group_end         = 0.0;
  longint  group_clocks      = 0;
  longint  group_cycles      = 0;
  longint  group_count       = 0;
  longint  group_stop        = 0;
  bit      first_beat        = 1'b1;
  bit      reported          = 1'b0;

  initial begin
    void'($value$plusargs("stop_after_events=%d", event_stop));
    void'($value$plusargs("stop_after_groups=%d", group_stop));
  end

  function automatic void report_windows();
    if (reported)
      return;
    reported = 1'b1;
    $display("workload window: %0d ps to %0d ps, %0d clk cycles, %0d event beats",
             longint'(event_start * 1000.0), longint'(event_end * 1000.0), event_cycles, event_count);
    $display("groups window: %0d ps to %0d ps, %0d clk cycles, %0d group records",
             longint'(group_start * 1000.0), longint'(group_end * 1000.0), group_cycles, group_count);
  endfunction

  // Event beats before the mark
  always @(posedge bench.clk) begin
    if (event_count > 0)
      event_clocks++;
    if (bench.rst_n === 1'b1 && bench.in_enable && !bench.mark_passed &&
        bench.s_axis_tvalid === 1'b1 && bench.s_axis_tready === 1'b1 &&
        bench.s_axis_tdata[63:62] === 2'b00) begin
      if (event_count == 0)
        event_start = $realtime;
      event_end    = $realtime;
      event_cycles = event_clocks;
      event_count++;
      if (event_count == event_stop) begin
        report_windows();
        $display("WORKLOAD STOPPED AT LAST EVENT");
        $finish;
      end
    end
  end

  // Group records after the mark
  always @(posedge bench.clk) begin
    if (group_count > 0)
      group_clocks++;
    if (bench.rst_n !== 1'b1) begin
      first_beat = 1'b1;
    end else if (bench.m_axis_tvalid === 1'b1 && bench.m_axis_tready === 1'b1) begin
      if (first_beat && bench.group_measure && bench.m_axis_tdata[63:60] === 4'd1) begin
        if (group_count == 0)
          group_start = $realtime;
        group_end    = $realtime;
        group_cycles = group_clocks;
        group_count++;
        if (group_count == group_stop) begin
          report_windows();
          $display("WORKLOAD STOPPED AT LAST GROUP");
          $finish;
        end
      end
      first_beat = bench.m_axis_tlast;
    end
  end

  final begin
    report_windows();
  end

endmodule
