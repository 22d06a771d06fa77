// ------------------------------------------------------------------
// flc_lane.sv    One flash-table lane with its bank
// ------------------------------------------------------------------

module flc_lane
  import flc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        scan_en,

  // scan control, broadcast
  input  logic        read_en,
  input  logic [5:0]  read_slot,
  input  logic        hold,
  input  logic        consume,
  input  logic        consume_first,
  input  logic [5:0]  consume_slot,
  input  logic        scan_done,
  input  logic        tail_read,
  input  logic [1:0]  tail_index,
  input  logic        tail_end,

  // scan parameters, broadcast
  input  logic        scan_group,
  input  logic        scan_close_all,
  input  logic        scan_holds,
  input  logic [15:0] scan_frame,
  input  logic [15:0] scan_previous,
  input  logic        older_sweep,
  input  logic [15:0] older_previous,
  input  logic [15:0] older_timeout_low,
  input  logic        older_timeout_wraps,
  input  logic [15:0] older_duration_low,
  input  logic        older_spent,
  input  logic        older_wraps,
  input  logic [11:0] scan_row,
  input  logic [11:0] scan_column,
  input  logic [7:0]  time_window,
  input  logic [7:0]  timeout,
  input  logic [15:0] max_duration,
  input  logic        duration_spent,
  input  logic        duration_wraps,
  input  logic [13:0] row_low,
  input  logic [13:0] row_high,
  input  logic [13:0] column_low,
  input  logic [13:0] column_high,

  // lane result for the select
  output logic        match_valid,
  output logic [15:0] match_age,
  output logic [5:0]  match_slot,
  output logic        free_valid,
  output logic [5:0]  free_slot,
  output logic        free_waiting,

  // select decision, one cycle before the write
  input  logic        write_join,
  input  logic        write_open,
  input  logic [15:0] first_chain_in,
  output logic [15:0] first_chain_out,

  // close entries and flashes waiting in the bank
  output logic        close_blocked,
  output logic        waiting,
  output logic        parked,
  output logic        head_valid,
  output logic        head_ready,
  output logic [5:0]  head_slot,
  input  logic        pick,
  input  logic [65:0] close_chain_in,
  output logic [65:0] close_chain_out,

  // groups of eight slots holding an open flash
  output logic [7:0]  occupied,

  input  bist_bus_t   bist,
  output logic        bist_fail
);

  // ----------------------------------------------------------------
  // Bank
  // ----------------------------------------------------------------
  logic        write_en;
  logic [5:0]  write_slot;
  logic [15:0] write_first;
  logic [7:0]  write_count;
  logic [63:0] read_word;
  logic        tail_go;
  logic [5:0]  bank_slot;

  flc_sram_1p #(
    .WORDS (64),
    .BITS  (64)
  ) u_bank (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (read_en | tail_go | write_en),
    .wen       (write_en),
    .addr      (write_en ? write_slot : bank_slot),
    .din       ({write_first, scan_frame, write_count, scan_row, scan_column}),
    .dout      (read_word),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  // ----------------------------------------------------------------
  // Valid bits, sampled with the read
  // ----------------------------------------------------------------
  logic [63:0] valid;
  logic        valid_a;
  logic        valid_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_d <= 1'b0;
    end else begin
      valid_a <= valid[bank_slot];
      valid_d <= valid_a;
    end
  end

  // ----------------------------------------------------------------
  // Window and expiry tests on the word read
  // ----------------------------------------------------------------
  logic [15:0] word_first;
  logic [15:0] word_last;
  logic [11:0] word_row;
  logic [11:0] word_column;
  logic [15:0] age;
  logic        in_time;
  logic        in_row;
  logic        in_column;
  logic        timed_out;
  logic        too_long;
  logic        stale;
  logic        expired;
  logic        old_timed_out;
  logic        old_too_long;
  logic        old_expired;
  logic        candidate;

  assign word_first  = read_word[63:48];
  assign word_last   = read_word[47:32];
  assign word_row    = read_word[23:12];
  assign word_column = read_word[11:0];

  // The scan's frame and the time bounds of its tests are registered in
  // the lane. The broadcast from the matcher reached the far lanes too
  // late at 135 MHz, and the compare stage first uses them two cycles
  // after the frame loads; the configuration changes only between scans.
  // A test of the form frame - word <= limit, modulo 2^16, is the word
  // lying in the interval from frame - limit up to frame, which may wrap
  // through 0: two comparisons side by side in place of a subtraction
  // and a comparison in series. The duration range ends at the previous
  // frame end, which comes from the matcher's registers with the range's
  // empty and wrap flags, as the row and column bounds do.
  logic [15:0] lane_frame;
  logic [15:0] time_low;
  logic [15:0] timeout_low;
  logic [15:0] duration_low;
  logic        time_wraps;
  logic        timeout_wraps;

  always_ff @(posedge clk) begin
    lane_frame                     <= scan_frame;
    {time_wraps, time_low}         <= {1'b0, scan_frame} - {9'd0, time_window};
    {timeout_wraps, timeout_low}   <= {1'b0, scan_frame} - {9'd0, timeout};
    duration_low                   <= scan_frame - (max_duration - 16'd1);
  end

  // The older sweep
  // A sweep may start while the flash records of the sweep before it
  // are still leaving (flc_closer). From then until that older sweep's
  // records and its frame's ends have left, the lane finds the older
  // sweep's flashes still in its bank by that sweep's own test: its
  // frame is the previous frame end of the new sweep, and its bounds
  // come from the matcher, which holds them for the whole time. Those
  // flashes are taken as before. The new sweep's own closes are parked:
  // they stay open in the bank, neither joined nor pushed, and once the
  // older sweep is out they count as flashes left in the bank, which
  // later scans of the frame find again. The flag loads with the frame,
  // so a compare sees both change together.
  logic lane_older;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_older <= 1'b0;
    end else if (restart) begin
      lane_older <= 1'b0;
    end else begin
      lane_older <= older_sweep;
    end
  end

  function automatic logic in_window(input logic [15:0] word, input logic [15:0] low, input logic wraps,
                                     input logic [15:0] high);
    return wraps ? (word >= low) | (word <= high) : (word >= low) & (word <= high);
  endfunction

  assign age   = lane_frame - word_first;

  assign in_time   = in_window(word_last, time_low, time_wraps, lane_frame);
  assign in_row    = ($signed({2'b00, word_row}) >= $signed(row_low)) &
                     ($signed({2'b00, word_row}) <= $signed(row_high));
  assign in_column = ($signed({2'b00, word_column}) >= $signed(column_low)) &
                     ($signed({2'b00, word_column}) <= $signed(column_high));
  assign timed_out = ~in_window(word_last, timeout_low, timeout_wraps, lane_frame);
  assign too_long  = duration_spent | ~in_window(word_first, duration_low, duration_wraps, scan_previous);

  // A flash that the sweep closed but left in the bank is found again by
  // every later scan of the frame, since the frame, the previous frame
  // end and the configuration are the same. A flash opened or joined in
  // the frame has its last frame equal to it and is kept.
  assign stale     = word_last != lane_frame;
  assign expired   = valid_d & (scan_close_all | (stale & (timed_out | too_long)));

  // A flash of the older sweep was last seen before its frame and failed
  // its test; one seen in the new frame is the new frame's.
  assign old_timed_out = ~in_window(word_last, older_timeout_low, older_timeout_wraps, scan_previous);
  assign old_too_long  = older_spent | ~in_window(word_first, older_duration_low, older_wraps, older_previous);
  assign old_expired   = valid_d & lane_older & stale & (word_last != scan_previous) & (old_timed_out | old_too_long);

  assign candidate = valid_d & scan_group & ~expired & ~old_expired & in_time & in_row & in_column;

  // ----------------------------------------------------------------
  // Compare stage
  // ----------------------------------------------------------------
  logic        stage_close;
  logic        stage_parked;
  logic [1:0]  stage_reason;
  logic        stage_candidate;
  logic        stage_free;
  logic [15:0] stage_age;
  logic [15:0] stage_first;
  logic [7:0]  stage_count;
  logic        stage_captured;
  logic        push;
  logic        defer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_close     <= 1'b0;
      stage_parked    <= 1'b0;
      stage_reason    <= '0;
      stage_candidate <= 1'b0;
      stage_free      <= 1'b0;
    end else if (!hold) begin
      stage_close     <= lane_older ? old_expired : expired;
      stage_parked    <= lane_older & expired & ~old_expired;
      stage_candidate <= candidate;
      stage_free      <= ~valid_d | expired | old_expired;
      if (scan_close_all) begin
        stage_reason <= CLOSE_TEST;
      end else if (old_expired ? old_timed_out : timed_out) begin
        stage_reason <= CLOSE_TIMEOUT;
      end else begin
        stage_reason <= CLOSE_DURATION;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      stage_age   <= age;
      stage_first <= word_first;
      stage_count <= read_word[31:24];
    end
  end

  // ----------------------------------------------------------------
  // Lane reduction: oldest match, first free slot
  // ----------------------------------------------------------------
  // Slots arrive in increasing order, so a tie in age keeps the match
  // already held, which has the lower slot.
  logic       take_match;
  logic       take_free;
  logic [7:0] match_count;

  assign take_match = stage_candidate & (consume_first | ~match_valid | (stage_age > match_age));
  assign take_free  = stage_free & (consume_first | ~free_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      free_valid  <= 1'b0;
    end else if (restart) begin
      match_valid <= 1'b0;
      free_valid  <= 1'b0;
    end else if (consume) begin
      match_valid <= take_match | (~consume_first & match_valid);
      free_valid  <= take_free | (~consume_first & free_valid);
    end
  end

  logic [15:0] match_first;
  logic        match_enable;
  logic        match_clk;

  assign match_enable = consume & take_match;

  flc_clock_gate u_match_clock_gate (
    .clk         (clk),
    .enable      (match_enable),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_age   <= stage_age;
    match_slot  <= consume_slot;
    match_first <= stage_first;
    match_count <= stage_count;
  end

  always_ff @(posedge clk) begin
    if (consume && take_free) begin
      free_slot    <= consume_slot;
      free_waiting <= defer | park;
    end
  end

  assign first_chain_out = first_chain_in | (write_join ? match_first : 16'd0);

  // ----------------------------------------------------------------
  // Record update
  // ----------------------------------------------------------------
  // Frame, row and column of the word come straight from the scan
  // registers, which hold until the cycle after the write.
  logic write_enable;
  logic write_clk;

  assign write_enable = write_join | write_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else if (restart) begin
      write_en <= 1'b0;
    end else begin
      write_en <= write_enable;
    end
  end

  // The slot, first frame and count are read only in the write cycle,
  // so they load with the decision alone.
  flc_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (write_join) begin
      write_slot  <= match_slot;
      write_first <= match_first;
      write_count <= (match_count == 8'hff) ? 8'hff : match_count + 8'd1;
    end else begin
      write_slot  <= free_slot;
      write_first <= scan_frame;
      write_count <= 8'd1;
    end
  end

  // ----------------------------------------------------------------
  // Valid bit updates
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (restart) begin
      valid <= '0;
    end else begin
      if (push) begin
        valid[take_slot] <= 1'b0;
      end
      if (write_open) begin
        valid[free_slot] <= 1'b1;
      end
    end
  end

  // Slot groups in use
  for (genvar g = 0; g < 8; g++) begin : g_occupied
    assign occupied[g] = |valid[8 * g +: 8];
  end

  // ----------------------------------------------------------------
  // Close entries
  // ----------------------------------------------------------------
  // The bank output is replaced by the next read one cycle after the
  // compare, so every word read is loaded into the entry that the next
  // close will fill, if that entry is free by the end of the cycle.
  // A flash due to close whose word was not loaded stays open in the
  // bank, and the reads after the scan or a later scan of the frame
  // take it. Entries are filled in slot order, so after the first such
  // flash of a scan the lane takes no more until those reads. Close all
  // for test, and a scan that runs only to take the flashes left in the
  // banks, hold the scan instead.
  localparam int DEPTH = 2;
  localparam int INDEX = $clog2(DEPTH);

  logic             early_miss;
  logic             missed;
  logic             capture;
  logic [5:0]       marker;
  logic [INDEX:0]   entry_count;
  logic [INDEX:0]   count_next;
  logic [63:0]      entry_word   [DEPTH];
  logic [1:0]       entry_reason [DEPTH];
  logic [5:0]       entry_slot   [DEPTH];
  logic [INDEX-1:0] head;
  logic [INDEX-1:0] tail;
  logic [INDEX-1:0] load;
  logic             take;
  logic             take_first;
  logic [5:0]       take_slot;
  logic             park;

  assign early_miss = missed & ~take_first;
  assign push       = take & stage_close & stage_captured & ~early_miss;
  assign defer      = take & stage_close & ~push;
  assign park       = take & stage_parked;

  assign close_blocked = scan_holds & stage_close & ~stage_captured;

  assign tail       = head + entry_count[INDEX-1:0];
  assign load       = tail + INDEX'(push);
  assign count_next = entry_count + (INDEX + 1)'(push) - (INDEX + 1)'(pick);
  assign capture    = ~hold & (count_next < (INDEX + 1)'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count    <= '0;
      head           <= '0;
      stage_captured <= 1'b0;
    end else if (restart) begin
      entry_count    <= '0;
      head           <= '0;
      stage_captured <= 1'b0;
    end else begin
      entry_count    <= count_next;
      stage_captured <= capture;
      if (pick) begin
        head <= head + INDEX'(1);
      end
    end
  end

  // Flashes waiting in the bank
  // The marker is the slot of the first flash a scan left in the bank,
  // or the slot after the last one passed, so no waiting flash of the
  // lane lies below it. A scan that leaves none clears the flag at its
  // end. A held scan needs the marker to follow it, so that the closer
  // can send the entries below. The reads after a scan end three cycles
  // after it, and the flag is judged again then: it clears when they
  // took every flash left, none of which lay four or more slots above
  // the marker, so no scan runs only to find the bank empty.
  //
  // Closes of the new sweep parked while the older sweep leaves join the
  // flashes left in the bank once the older sweep is out. The lane then
  // takes nothing more until a scan or the reads after it find them
  // again, and the marker goes back to slot 0, since where they lie is
  // not kept. Only a sweep's own scan finds closes that were never
  // parked, and it does not hold while an older sweep leaves
  // (flc_closer), so here the marker need not follow a held scan.
  logic       beyond;
  logic [6:0] beyond_slot;
  logic       unpark;

  assign beyond_slot = {1'b0, marker} + 7'd4;
  assign unpark      = ~lane_older & (parked | park);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parked <= 1'b0;
    end else if (restart) begin
      parked <= 1'b0;
    end else begin
      parked <= lane_older & (parked | park);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed  <= 1'b0;
      waiting <= 1'b0;
      marker  <= '0;
      beyond  <= 1'b0;
    end else if (restart) begin
      missed  <= 1'b0;
      waiting <= 1'b0;
      marker  <= '0;
      beyond  <= 1'b0;
    end else begin
      if (take) begin
        missed <= defer | early_miss;
      end
      if (consume && consume_first) begin
        beyond <= 1'b0;
      end else if (defer && early_miss && {1'b0, take_slot} >= beyond_slot) begin
        beyond <= 1'b1;
      end
      if (defer) begin
        waiting <= 1'b1;
      end else if (scan_done) begin
        waiting <= missed;
      end else if (tail_end) begin
        waiting <= missed | beyond;
      end
      if (defer && !early_miss) begin
        marker <= take_slot;
      end else if (take && !early_miss && take_slot >= marker && take_slot != 6'd63) begin
        marker <= take_slot + 6'd1;
      end
      if (unpark) begin
        missed  <= 1'b1;
        waiting <= 1'b1;
        beyond  <= 1'b1;
        marker  <= '0;
      end
    end
  end

  // Reads after the scan
  // The bank is idle from the scan's last read to its write. A lane
  // that left a flash in the bank reads the four slots from its marker
  // in that time and takes them as the scan would, since its entries
  // have mostly drained by then. The marker holds while these reads
  // issue, because the lane takes nothing more in a scan after its first
  // miss, and the last of them is compared before the next scan's
  // parameters load.
  logic       tail_lane;
  logic [5:0] tail_base;
  logic [6:0] tail_next;
  logic       tail_a;
  logic       tail_d;
  logic       tail_c;
  logic [1:0] tail_a_index;
  logic [1:0] tail_d_index;
  logic [1:0] tail_c_index;

  assign tail_next = {1'b0, marker} + 7'(tail_index);
  assign tail_go   = tail_read & ((tail_index == 2'd0) ? missed : tail_lane) & ~tail_next[6];
  assign bank_slot = tail_go ? tail_next[5:0] : read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_a <= 1'b0;
      tail_d <= 1'b0;
      tail_c <= 1'b0;
    end else if (restart) begin
      tail_a <= 1'b0;
      tail_d <= 1'b0;
      tail_c <= 1'b0;
    end else begin
      tail_a <= tail_go;
      tail_d <= tail_a;
      tail_c <= tail_d;
    end
  end

  always_ff @(posedge clk) begin
    tail_a_index <= tail_index;
    tail_d_index <= tail_a_index;
    tail_c_index <= tail_d_index;
    if (tail_read && tail_index == 2'd0) begin
      tail_lane <= missed;
      tail_base <= marker;
    end
  end

  assign take       = consume | tail_c;
  assign take_first = consume ? consume_first : (tail_c_index == 2'd0);
  assign take_slot  = consume ? consume_slot : tail_base + 6'(tail_c_index);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        word_enable;
    logic        tag_enable;
    logic        word_clk;
    logic        tag_clk;
    logic [63:0] word;
    logic [1:0]  reason;
    logic [5:0]  slot;

    assign word_enable = capture & (load == INDEX'(i));
    assign tag_enable  = push & (tail == INDEX'(i));

    flc_clock_gate u_word_clock_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    flc_clock_gate u_tag_clock_gate (
      .clk         (clk),
      .enable      (tag_enable),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= read_word;
    end

    always_ff @(posedge tag_clk) begin
      reason <= stage_reason;
      slot   <= take_slot;
    end

    assign entry_word[i]   = word;
    assign entry_reason[i] = reason;
    assign entry_slot[i]   = slot;
  end

  // Head toward the closer
  // The head is taken from registers alone, so the closer sees every
  // lane as of the same cycle. A lane with flashes waiting in the bank
  // and no entry shows the marker, which the closer may not pass but
  // cannot pick.
  assign head_ready = entry_count != '0;
  assign head_valid = head_ready | waiting;
  assign head_slot  = head_ready ? entry_slot[head] : marker;

  // Picked head onto the chain toward the closer
  assign close_chain_out = close_chain_in | (pick ? {entry_reason[head], entry_word[head]} : 66'd0);

endmodule
