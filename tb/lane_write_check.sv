// ------------------------------------------------------------------
// lane_write_check.sv    Lane bank reads and writes against the scan
// ------------------------------------------------------------------

module lane_write_check (
  input logic        clk,
  input logic        rst_n,
  input logic        write_en,
  input logic        write_join,
  input logic        write_open,
  input logic [5:0]  write_slot,
  input logic [15:0] write_first,
  input logic [7:0]  write_count,
  input logic [5:0]  match_slot,
  input logic [15:0] match_first,
  input logic [7:0]  match_count,
  input logic [5:0]  free_slot,
  input logic [15:0] scan_frame
);

  // Decision of this cycle
  logic [5:0]  decided_slot;
  logic [15:0] decided_first;
  logic [7:0]  decided_count;

  assign decided_slot  = write_join ? match_slot : free_slot;
  assign decided_first = write_join ? match_first : scan_frame;
  assign decided_count = !write_join        ? 8'd1 :
                         match_count == 8'hff ? 8'hff : match_count + 8'd1;

  // Write one cycle after it
  property write_takes_decision;
    @(posedge clk) disable iff (!rst_n)
      write_en |-> $past(write_join | write_open) &&
                   write_slot  == $past(decided_slot) &&
                   write_first == $past(decided_first) &&
                   write_count == $past(decided_count);
  endproperty

  write_takes_decision_check: assert property (write_takes_decision)
    else $error("%m: bank write of slot %0d, first %0d, count %0d differs from the decision before it",
                write_slot, write_first, write_count);

endmodule

// Slots a scan passes over hold no open flash
module lane_read_check (
  input logic        clk,
  input logic        rst_n,
  input logic        read_en,
  input logic [5:0]  read_slot,
  input logic [63:0] valid
);

  logic       reading;
  logic [5:0] last_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else begin
      reading <= read_en;
      if (read_en) begin
        last_slot <= read_slot;
      end
    end
  end

  function automatic logic [63:0] between(input logic [5:0] low, input logic [6:0] high);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[i] = (i > low) && (i < high);
    end
    return mask;
  endfunction

  property skipped_slots_free;
    @(posedge clk) disable iff (!rst_n)
      reading && read_en && read_slot > last_slot |-> (valid & between(last_slot, 7'(read_slot))) == '0;
  endproperty

  property slots_after_scan_free;
    @(posedge clk) disable iff (!rst_n)
      reading && !read_en |-> (valid & between(last_slot, 7'd64)) == '0;
  endproperty

  skipped_slots_free_check: assert property (skipped_slots_free)
    else $error("%m: read of slot %0d after slot %0d passes over an open flash", read_slot, last_slot);

  slots_after_scan_free_check: assert property (slots_after_scan_free)
    else $error("%m: scan ends at slot %0d below an open flash", last_slot);

endmodule

bind flc_lane lane_read_check u_lane_read_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .read_en   (read_en),
  .read_slot (read_slot),
  .valid     (valid)
);

bind flc_lane lane_write_check u_lane_write_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .write_en    (write_en),
  .write_join  (write_join),
  .write_open  (write_open),
  .write_slot  (write_slot),
  .write_first (write_first),
  .write_count (write_count),
  .match_slot  (match_slot),
  .match_first (match_first),
  .match_count (match_count),
  .free_slot   (free_slot),
  .scan_frame  (scan_frame)
);

// The reads after a scan never meet a scan read or a write on the bank
module lane_tail_check (
  input logic clk,
  input logic rst_n,
  input logic read_en,
  input logic write_en,
  input logic tail_go
);
  property tail_alone;
    @(posedge clk) disable iff (!rst_n)
      tail_go |-> !read_en && !write_en;
  endproperty
  tail_alone_check: assert property (tail_alone)
    else $error("%m: read after the scan meets a %s on the bank", write_en ? "write" : "scan read");
endmodule

bind flc_lane lane_tail_check u_lane_tail_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .read_en  (read_en),
  .write_en (write_en),
  .tail_go  (tail_go)
);

// ------------------------------------------------------------------
// Tail read cover counts
// ------------------------------------------------------------------

// Counts summed over the lanes
package tail_cover_pkg;
  // First flash left in the bank at slot 61 to 63
  int defer_end_count         = 0;
  int defer_end_slot [61:63]  = '{0, 0, 0};
  // Tail reads and beyond bounds past slot 63
  int tail_past_count         = 0;
  int beyond_past_count       = 0;
  // Restarts, and those during tail reads
  int restart_count           = 0;
  int restart_tail_count      = 0;
  // Closest restart after tail reads, -1 for none
  int restart_gap_least       = -1;
endpackage

// Late deferrals and restarts during tail reads
module lane_tail_cover (
  input logic       clk,
  input logic       rst_n,
  input logic       restart,
  input logic       read_en,
  input logic [5:0] read_slot,
  input logic       consume,
  input logic       defer,
  input logic       early_miss,
  input logic [5:0] take_slot,
  input logic       tail_read,
  input logic [1:0] tail_index,
  input logic       tail_end,
  input logic       tail_past,
  input logic       beyond_past,
  input logic       tail_a,
  input logic       tail_d,
  input logic       tail_c
);

  // Slots read in this scan
  logic        reading;
  logic [63:0] scan_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      scan_read <= '0;
    end else begin
      reading <= read_en;
      if (read_en) begin
        scan_read <= (reading ? scan_read : 64'd0) | (64'd1 << read_slot);
      end
    end
  end

  // Copy of the matcher's tail_late
  logic [2:0] late;
  logic       tail_busy;
  int         since_tail;
  bit         tail_past_seen   = 1'b0;
  bit         beyond_past_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late <= '0;
    end else if (restart) begin
      late <= '0;
    end else begin
      late <= {late[1:0], tail_read && tail_index == 2'd3};
    end
  end

  assign tail_busy = tail_read | (|late) | tail_a | tail_d | tail_c;

  property late_follows_tail_end;
    @(posedge clk) disable iff (!rst_n)
      late[2] == tail_end;
  endproperty

  late_follows_tail_end_check: assert property (late_follows_tail_end)
    else $error("%m: tail_end %b differs from the cover's copy of tail_late[2] %b", tail_end, late[2]);

  always @(posedge clk) begin
    if (rst_n) begin
      if (consume && defer && !early_miss && take_slot >= 6'd61 && scan_read == '1) begin
        tail_cover_pkg::defer_end_count++;
        tail_cover_pkg::defer_end_slot[take_slot]++;
        $display("cover sweep_defer_end: %m leaves its first flash of a scan of all 64 slots at slot %0d, count %0d",
                 take_slot, tail_cover_pkg::defer_end_count);
      end
      if (tail_past) begin
        tail_cover_pkg::tail_past_count++;
        if (!tail_past_seen)
          $display("cover sweep_defer_end: %m drops a read after a scan past slot 63 for the first time");
        tail_past_seen = 1'b1;
      end
      if (beyond_past) begin
        tail_cover_pkg::beyond_past_count++;
        if (!beyond_past_seen)
          $display("cover sweep_defer_end: %m judges a later flash left in its bank against a bound past slot 63 for the first time");
        beyond_past_seen = 1'b1;
      end
      if (restart) begin
        tail_cover_pkg::restart_count++;
        if (tail_busy) begin
          tail_cover_pkg::restart_tail_count++;
          $error("%m: a restart met reads after a scan, which a BIST run after close all for test and an idle matcher rules out");
        end
        if (since_tail >= 0 && (tail_cover_pkg::restart_gap_least < 0 ||
                                (tail_busy ? 0 : since_tail) < tail_cover_pkg::restart_gap_least)) begin
          tail_cover_pkg::restart_gap_least = tail_busy ? 0 : since_tail;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_tail <= -1;
    end else if (tail_busy) begin
      since_tail <= 1;
    end else if (since_tail >= 0) begin
      since_tail <= since_tail + 1;
    end
  end

endmodule

bind flc_lane lane_tail_cover u_lane_tail_cover (
  .clk         (clk),
  .rst_n       (rst_n),
  .restart     (restart),
  .read_en     (read_en),
  .read_slot   (read_slot),
  .consume     (consume),
  .defer       (defer),
  .early_miss  (early_miss),
  .take_slot   (take_slot),
  .tail_read   (tail_read),
  .tail_index  (tail_index),
  .tail_end    (tail_end),
  .tail_past   (tail_read & ((tail_index == 2'd0) ? missed : tail_lane) & tail_next[6]),
  .beyond_past (defer & early_miss & beyond_slot[6]),
  .tail_a      (tail_a),
  .tail_d      (tail_d),
  .tail_c      (tail_c)
);

// A test named in +test or +cover_expect needs its cover reached. The
// counts are printed as they grow and the judgement only fails, because
// the lane check takes BENCH PASS on the last line. A restart comes only
// at the end of a BIST run, which starts after close all for test with
// the matcher idle, so it never meets reads after a scan; every run
// asserts that, and bist_after_defer needs a restart soon after a sweep
// that left flashes in the banks.
module tail_cover_judge (
  input logic clk,
  input logic restart
);

  bit   expect_defer_end    = 1'b0;
  bit   expect_restart_tail = 1'b0;
  logic restart_seen        = 1'b0;

  function automatic void expect_from(input string list);
    int first;

    first = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (list.substr(first, index - 1) == "sweep_defer_end")
          expect_defer_end = 1'b1;
        if (list.substr(first, index - 1) == "bist_after_defer")
          expect_restart_tail = 1'b1;
        first = index + 1;
      end
    end
  endfunction

  initial begin
    string list;

    if ($value$plusargs("test=%s", list))
      expect_from(list);
    if ($value$plusargs("cover_expect=%s", list))
      expect_from(list);
  end

  // Report after each restart
  always @(posedge clk) begin
    restart_seen <= restart;
    if (restart_seen) begin
      $display("cover bist_after_defer: %0d lane restarts, %0d met reads after a scan; fewest cycles from such reads to a restart %0d",
               tail_cover_pkg::restart_count, tail_cover_pkg::restart_tail_count, tail_cover_pkg::restart_gap_least);
    end
  end

  final begin
    if (expect_defer_end && tail_cover_pkg::defer_end_count == 0)
      $error("cover sweep_defer_end never reached: no lane left its first flash of a scan of all 64 slots at slot 61, 62 or 63 (%0d reads after a scan and %0d bounds past slot 63)",
             tail_cover_pkg::tail_past_count, tail_cover_pkg::beyond_past_count);
    if (expect_restart_tail && tail_cover_pkg::restart_count == 0)
      $error("cover bist_after_defer never reached: no lane restarted after reads after a scan");
  end

endmodule

bind flc_matcher tail_cover_judge u_tail_cover_judge (
  .clk     (clk),
  .restart (restart)
);
