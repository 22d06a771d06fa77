// ------------------------------------------------------------------
// flc_lane.sv    One flash-table lane with its bank
// ------------------------------------------------------------------

module flc_lane
  import flc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,

  // scan control, broadcast
  input  logic        read_en,
  input  logic [5:0]  read_slot,
  input  logic        hold,
  input  logic        consume,
  input  logic        consume_first,
  input  logic [5:0]  consume_slot,

  // scan parameters, broadcast
  input  logic        scan_group,
  input  logic        scan_sweep,
  input  logic        scan_close_all,
  input  logic        scan_epoch,
  input  logic [15:0] scan_frame,
  input  logic [11:0] scan_row,
  input  logic [11:0] scan_column,
  input  logic [7:0]  time_window,
  input  logic [7:0]  timeout,
  input  logic [15:0] max_duration,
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

  // select decision, one cycle before the write
  input  logic        write_join,
  input  logic        write_open,
  input  logic [15:0] first_chain_in,
  output logic [15:0] first_chain_out,

  // close entries
  output logic        close_blocked,
  output logic        head_valid,
  output logic        head_epoch,
  output logic [5:0]  head_slot,
  input  logic        pick,
  input  logic [65:0] close_chain_in,
  output logic [65:0] close_chain_out,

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

  flc_sram_1p #(
    .WORDS (64),
    .BITS  (64)
  ) u_bank (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (read_en | write_en),
    .wen       (write_en),
    .addr      (write_en ? write_slot : read_slot),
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
      valid_a <= valid[read_slot];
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
  logic [15:0] since;
  logic        in_time;
  logic        in_row;
  logic        in_column;
  logic        timed_out;
  logic        too_long;
  logic        expired;
  logic        candidate;

  assign word_first  = read_word[63:48];
  assign word_last   = read_word[47:32];
  assign word_row    = read_word[23:12];
  assign word_column = read_word[11:0];

  assign age   = scan_frame - word_first;
  assign since = scan_frame - word_last;

  assign in_time   = since <= {8'd0, time_window};
  assign in_row    = ($signed({2'b00, word_row}) >= $signed(row_low)) &
                     ($signed({2'b00, word_row}) <= $signed(row_high));
  assign in_column = ($signed({2'b00, word_column}) >= $signed(column_low)) &
                     ($signed({2'b00, word_column}) <= $signed(column_high));
  assign timed_out = since > {8'd0, timeout};
  assign too_long  = age >= max_duration;

  assign expired   = valid_d & (scan_close_all | (scan_sweep & (timed_out | too_long)));
  assign candidate = valid_d & scan_group & ~expired & in_time & in_row & in_column;

  // ----------------------------------------------------------------
  // Compare stage
  // ----------------------------------------------------------------
  logic        stage_close;
  logic [1:0]  stage_reason;
  logic        stage_candidate;
  logic        stage_free;
  logic [15:0] stage_age;
  logic [15:0] stage_first;
  logic [7:0]  stage_count;
  logic        stage_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_close     <= 1'b0;
      stage_reason    <= '0;
      stage_candidate <= 1'b0;
      stage_free      <= 1'b0;
    end else if (!hold) begin
      stage_close     <= expired;
      stage_candidate <= candidate;
      stage_free      <= ~valid_d | expired;
      if (scan_close_all) begin
        stage_reason <= CLOSE_TEST;
      end else if (timed_out) begin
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

  assign close_blocked = stage_close & ~stage_captured;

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

  always_ff @(posedge clk) begin
    if (consume && take_match) begin
      match_age   <= stage_age;
      match_slot  <= consume_slot;
      match_first <= stage_first;
      match_count <= stage_count;
    end
    if (consume && take_free) begin
      free_slot <= consume_slot;
    end
  end

  assign first_chain_out = first_chain_in | (write_join ? match_first : 16'd0);

  // ----------------------------------------------------------------
  // Record update
  // ----------------------------------------------------------------
  // Frame, row and column of the word come straight from the scan
  // registers, which hold until the cycle after the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else if (restart) begin
      write_en <= 1'b0;
    end else begin
      write_en <= write_join | write_open;
    end
  end

  always_ff @(posedge clk) begin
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
      if (consume && stage_close) begin
        valid[consume_slot] <= 1'b0;
      end
      if (write_open) begin
        valid[free_slot] <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Close entries
  // ----------------------------------------------------------------
  // The bank output is replaced by the next read one cycle after the
  // compare, so every word read is loaded into the entry that the next
  // close will fill, if that entry is free by the end of the cycle. A
  // flash due to close whose word was not loaded holds the scan, which
  // reads that slot again. Four entries take the four closes that a
  // storm sweep gives each lane while the closer drains the lanes at
  // one record per two cycles.
  localparam int DEPTH = 4;

  logic        push;
  logic        capture;
  logic [2:0]  entry_count;
  logic [2:0]  count_next;
  logic [63:0] entry_word   [DEPTH];
  logic [1:0]  entry_reason [DEPTH];
  logic [5:0]  entry_slot   [DEPTH];
  logic        entry_epoch  [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  load;

  assign push       = consume & stage_close;
  assign tail       = head + entry_count[1:0];
  assign load       = tail + {1'b0, push};
  assign count_next = entry_count + {2'd0, push} - {2'd0, pick};
  assign capture    = ~hold & (count_next < 3'(DEPTH));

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
        head <= head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (capture && load == 2'(i)) begin
        entry_word[i] <= read_word;
      end
      if (push && tail == 2'(i)) begin
        entry_reason[i] <= stage_reason;
        entry_slot[i]   <= consume_slot;
        entry_epoch[i]  <= scan_epoch;
      end
    end
  end

  // A close is shown to the closer in the cycle it is pushed, so an
  // entry can be picked and free again by the next word of this lane.
  assign head_valid = (entry_count != 3'd0) | push;
  assign head_epoch = (entry_count != 3'd0) ? entry_epoch[head] : scan_epoch;
  assign head_slot  = (entry_count != 3'd0) ? entry_slot[head] : consume_slot;

  // Picked head onto the chain toward the closer
  assign close_chain_out = close_chain_in | (pick ? {entry_reason[head], entry_word[head]} : 66'd0);

endmodule
