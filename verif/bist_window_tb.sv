// ------------------------------------------------------------------
// bist_window_tb.sv    Main bench's idle BIST window, for power
// ------------------------------------------------------------------

`timescale 1ns/1ps

module bist_window_tb;

  newent_flc_tb bench ();

  // The window is the bench's own: from the fall of s_axis_tready to its
  // rise in the first BIST run on good macros, once the bench lets BIST
  // run. It is taken here because the locked BIST power bench runs clk
  // at 120 MHz only. With +stop_at_window_end the run ends at the rise,
  // so that activity recorded from the fall covers the window alone.
  realtime window_start = 0.0;
  realtime window_end   = 0.0;
  longint  cycles       = 0;

  initial begin
    wait (bench.bist_may_run === 1'b1);
    @(negedge bench.s_axis_tready);
    window_start = $realtime;
    @(posedge bench.s_axis_tready);
    window_end = $realtime;
    cycles = longint'((window_end - window_start) / (2.0 * bench.clk_half_ns) + 0.5);
    $display("bist window: %0d ps to %0d ps, %0d clk cycles",
             longint'(window_start * 1000.0), longint'(window_end * 1000.0), cycles);
    if ($test$plusargs("stop_at_window_end")) begin
      $display("BIST STOPPED AT WINDOW END");
      $finish;
    end
  end

endmodule
