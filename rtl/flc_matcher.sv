// ------------------------------------------------------------------
// flc_matcher.sv    Flash table scan, match and output records
// ------------------------------------------------------------------

module flc_matcher
  import flc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              restart,
  input  logic              scan_en,

  input  logic              group_valid,
  output logic              group_ready,
  input  group_item_t       group_item,

  output logic              beat_valid,
  input  logic              beat_ready,
  output logic [63:0]       beat_data,
  output logic              beat_last,

  input  logic              close_all_req,
  output logic              close_all_done,
  output logic              idle,

  input  bist_bus_t         bist,
  output logic [LANES-1:0]  bist_fail
);

  // ----------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------
  config_t config_q;

  // ----------------------------------------------------------------
  // Scan pipeline tags
  // ----------------------------------------------------------------
  logic       scan_busy;
  logic       issue_on;
  logic [5:0] issue_slot;
  logic       read_en;
  logic [5:0] read_slot;
  logic       a_valid;
  logic [5:0] a_slot;
  logic       d_valid;
  logic [5:0] d_slot;
  logic       c_valid;
  logic [5:0] c_slot;
  logic       s_valid;
  logic       f_valid;
  logic       w_valid;
  logic       hold;
  logic       consume;
  logic       scan_free;
  logic       start_point;
  logic       start_scan;
  logic       start_close_all;
  logic       start_capture;
  logic       start_again;
  logic       start_any;
  logic       retry;
  logic       retry_write;
  logic       take_item;
  logic       take_record;

  logic       end_room;
  logic       end_last;
  logic       drained;
  logic       sweep_room;
  logic       older_sweep;

  logic [LANES-1:0] close_blocked;

  assign hold    = c_valid & (|close_blocked);
  assign consume = c_valid & ~hold;

  // ----------------------------------------------------------------
  // Scan parameters
  // ----------------------------------------------------------------
  logic        scan_group;
  logic        scan_close_all;
  logic        scan_quiet;
  logic        scan_holds;
  logic        item_sweep;
  logic [15:0] scan_frame;
  logic [15:0] scan_previous;
  logic [15:0] older_previous;
  logic [31:0] scan_count;
  logic [13:0] scan_row;
  logic [13:0] scan_column;
  logic        scan_saturated;
  logic        scan_zero;
  logic        scan_eligible;
  logic [13:0] row_low;
  logic [13:0] row_high;
  logic [13:0] column_low;
  logic [13:0] column_high;
  logic [13:0] reach;
  logic [17:0] lasting;
  logic        counter_wrapped;
  logic        duration_spent;
  logic        duration_wraps;

  assign reach = {2'd0, config_q.space_window, 2'd0};

  assign item_sweep = group_item.sweep | (group_item.kind == SWEEP_ITEM);

  // A scan that only takes flashes waiting in the banks leaves no end,
  // and it holds on a full close entry like close all for test. So does
  // a scan that takes the last free end, since no scan can follow it
  // until the flashes have left.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_group     <= 1'b0;
      scan_close_all <= 1'b0;
      scan_quiet     <= 1'b0;
      scan_holds     <= 1'b0;
    end else if (restart) begin
      scan_group     <= 1'b0;
      scan_close_all <= 1'b0;
      scan_quiet     <= 1'b0;
      scan_holds     <= 1'b0;
    end else if (start_scan) begin
      scan_group     <= group_item.kind == GROUP_ITEM;
      scan_close_all <= 1'b0;
      scan_quiet     <= 1'b0;
      scan_holds     <= end_last;
    end else if (start_close_all) begin
      scan_group     <= 1'b0;
      scan_close_all <= 1'b1;
      scan_quiet     <= 1'b0;
      scan_holds     <= 1'b1;
    end else if (start_capture) begin
      scan_group     <= 1'b0;
      scan_close_all <= 1'b0;
      scan_quiet     <= 1'b1;
      scan_holds     <= 1'b1;
    end
  end

  logic parameter_clk;

  flc_clock_gate u_parameter_clock_gate (
    .clk         (clk),
    .enable      (start_scan),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  // At the sweep the frame before is the previous frame end's time,
  // since every frame end starts a scan. It is kept for the later scans
  // of the frame, which find the flashes the sweep left in the banks.
  // The previous frame end of the sweep before is kept too, for the
  // flashes of that sweep still in the banks (flc_lane, the older sweep).
  always_ff @(posedge parameter_clk) begin
    if (item_sweep) begin
      scan_previous  <= scan_frame;
      older_previous <= scan_previous;
    end
    scan_frame     <= group_item.frame;
    scan_count     <= group_item.count;
    scan_row       <= group_item.row;
    scan_column    <= group_item.column;
    scan_saturated <= group_item.saturated;
    scan_zero      <= group_item.zero_weight;
    // Minimum group size: a group of fewer events neither joins nor
    // opens a flash. Known before the scan, so the write enables gain
    // one AND term only.
    scan_eligible  <= group_item.count >= 32'(config_q.min_size);
  end

  // Bounds are formed one cycle after the start, well before the
  // first word reaches the compare stage.
  always_ff @(posedge clk) begin
    row_low     <= {2'd0, scan_row[13:2]} - reach;
    row_high    <= {2'd0, scan_row[13:2]} + reach;
    column_low  <= {2'd0, scan_column[13:2]} - reach;
    column_high <= {2'd0, scan_column[13:2]} + reach;
  end

  // Maximum duration range
  // The sweep of frame f keeps a flash whose first frame lies from
  // f - duration + 1 up to the previous frame end, not up to f. A flash
  // that has lasted 2^16 frames or more reads as first seen after the
  // previous frame end, since frames advance by at most 2^15 between
  // frame ends, and is closed. The empty and wrap flags of the range are
  // formed by comparisons side by side.
  assign lasting         = {2'd0, scan_frame} - {2'd0, scan_previous} - {2'd0, config_q.max_duration};
  assign counter_wrapped = scan_previous > scan_frame;

  always_ff @(posedge clk) begin
    duration_spent <= counter_wrapped ? (lasting[17:16] != 2'b10) : ~lasting[17];
    duration_wraps <= ~counter_wrapped & (({1'b0, scan_frame} + 17'd1) < {1'b0, config_q.max_duration});
  end

  // Bounds of the older sweep
  // Its frame is the previous frame end of the sweep now, and the range
  // flags are those of its own sweep, taken as the new sweep loads. They
  // hold while it is older, since no sweep and no answer can start then,
  // so the lanes take them as they are.
  logic        older_spent;
  logic        older_wraps;
  logic [15:0] older_timeout_low;
  logic        older_timeout_wraps;
  logic [15:0] older_duration_low;

  always_ff @(posedge parameter_clk) begin
    if (item_sweep) begin
      older_spent <= duration_spent;
      older_wraps <= duration_wraps;
    end
  end

  always_ff @(posedge clk) begin
    {older_timeout_wraps, older_timeout_low} <= {1'b0, scan_previous} - {9'd0, config_q.timeout};
    older_duration_low                       <= scan_previous - (config_q.max_duration - 16'd1);
  end

  // ----------------------------------------------------------------
  // Occupied slot groups
  // ----------------------------------------------------------------
  // A scan reads all of a group of eight slots only when some lane holds
  // an open flash there, and otherwise its first slot, which each lane
  // tests like any other. The flags are a cycle late and miss the flash
  // that the scan before has just opened, but that flash lies in the
  // first slot of its group or just above an open flash of its lane.
  logic [LANES-1:0][7:0] lane_occupied;
  logic [7:0]            any_occupied;
  logic [7:0]            occupied;
  logic [7:0]            scan_occupied;

  always_comb begin
    any_occupied = '0;
    for (int l = 0; l < LANES; l++) begin
      any_occupied = any_occupied | lane_occupied[l];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied      <= '0;
      scan_occupied <= '0;
    end else begin
      occupied <= any_occupied;
      if (start_any) begin
        scan_occupied <= occupied;
      end
    end
  end

  function automatic logic [5:0] next_slot(input logic [5:0] slot, input logic [7:0] groups);
    return (slot[2:0] != 3'd7 && groups[slot[5:3]]) ? slot + 6'd1 : {slot[5:3] + 3'd1, 3'd0};
  endfunction

  function automatic logic final_slot(input logic [5:0] slot, input logic [7:0] groups);
    return (slot[5:3] == 3'd7) & ((slot[2:0] == 3'd7) | ~groups[7]);
  endfunction

  // ----------------------------------------------------------------
  // Read issue
  // ----------------------------------------------------------------
  // In close all for test, and in a scan that only takes the flashes
  // left in the banks, a flash whose word found no free close entry in
  // its lane holds the scan. The compare stage and the reads behind
  // it are dropped, and the reads start again at that slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_on   <= 1'b0;
      issue_slot <= '0;
      read_en    <= 1'b0;
      read_slot  <= '0;
    end else if (restart) begin
      issue_on   <= 1'b0;
      issue_slot <= '0;
      read_en    <= 1'b0;
      read_slot  <= '0;
    end else if (start_any) begin
      issue_on   <= 1'b1;
      issue_slot <= occupied[0] ? 6'd1 : 6'd8;
      read_en    <= 1'b1;
      read_slot  <= 6'd0;
    end else if (hold) begin
      issue_on   <= ~final_slot(c_slot, scan_occupied);
      issue_slot <= next_slot(c_slot, scan_occupied);
      read_en    <= 1'b1;
      read_slot  <= c_slot;
    end else if (issue_on) begin
      issue_on   <= ~final_slot(issue_slot, scan_occupied);
      issue_slot <= next_slot(issue_slot, scan_occupied);
      read_en    <= 1'b1;
      read_slot  <= issue_slot;
    end else begin
      read_en <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid   <= 1'b0;
      d_valid   <= 1'b0;
      c_valid   <= 1'b0;
      s_valid   <= 1'b0;
      f_valid   <= 1'b0;
      w_valid   <= 1'b0;
      scan_busy <= 1'b0;
    end else if (restart) begin
      a_valid   <= 1'b0;
      d_valid   <= 1'b0;
      c_valid   <= 1'b0;
      s_valid   <= 1'b0;
      f_valid   <= 1'b0;
      w_valid   <= 1'b0;
      scan_busy <= 1'b0;
    end else begin
      a_valid <= read_en & ~hold;
      d_valid <= a_valid & ~hold;
      c_valid <= d_valid & ~hold;
      s_valid <= consume & final_slot(c_slot, scan_occupied);
      f_valid <= s_valid;
      w_valid <= f_valid;
      if (start_any) begin
        scan_busy <= 1'b1;
      end else if (w_valid) begin
        scan_busy <= 1'b0;
      end
    end
  end

  // Reads after the scan
  // Four cycles follow the last read of a scan that does not hold, in
  // which the lanes read their waiting flashes.
  logic [3:0] tail_step;
  logic       tail_read;
  logic [1:0] tail_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_step <= '0;
    end else if (restart) begin
      tail_step <= '0;
    end else begin
      tail_step <= {tail_step[2:0], read_en & ~issue_on & ~scan_holds};
    end
  end

  assign tail_read  = |tail_step;
  assign tail_index = {tail_step[2] | tail_step[3], tail_step[1] | tail_step[3]};

  // The lanes take the last of these reads three cycles after they
  // issue, and judge their waiting flags again then. No scan starts to
  // take waiting flashes until that flag is known.
  logic [2:0] tail_late;
  logic       tail_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_late <= '0;
    end else if (restart) begin
      tail_late <= '0;
    end else begin
      tail_late <= {tail_late[1:0], tail_step[3]};
    end
  end

  assign tail_end = tail_late[2];

  always_ff @(posedge clk) begin
    a_slot <= read_slot;
    d_slot <= a_slot;
    c_slot <= d_slot;
  end

  // ----------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------
  // Close words and the first frame of the joined flash pass from lane
  // to lane as OR chains, so only one bus of each leaves the column.
  logic [LANES-1:0]         match_valid;
  logic [LANES-1:0][15:0]   match_age;
  logic [LANES-1:0][5:0]    match_slot;
  logic [LANES-1:0]         free_valid;
  logic [LANES-1:0][5:0]    free_slot;
  logic [LANES-1:0]         write_join;
  logic [LANES-1:0]         write_open;
  logic [LANES-1:0]         free_waiting;
  logic [LANES-1:0]         waiting;
  logic [LANES-1:0]         parked;
  logic [LANES-1:0]         head_valid;
  logic [LANES-1:0]         head_ready;
  logic [LANES-1:0][5:0]    head_slot;
  logic [LANES-1:0]         pick;
  logic [LANES:0][15:0]     first_chain;
  logic [LANES:0][65:0]     close_chain;

  assign first_chain[0] = '0;
  assign close_chain[0] = '0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    flc_lane u_lane (
      .clk                 (clk),
      .rst_n               (rst_n),
      .restart             (restart),
      .scan_en             (scan_en),
      .read_en             (read_en),
      .read_slot           (read_slot),
      .hold                (hold),
      .consume             (consume),
      .consume_first       (c_slot == 6'd0),
      .consume_slot        (c_slot),
      .scan_done           (s_valid),
      .tail_read           (tail_read),
      .tail_index          (tail_index),
      .tail_end            (tail_end),
      .scan_group          (scan_group),
      .scan_close_all      (scan_close_all),
      .scan_holds          (scan_holds),
      .scan_frame          (scan_frame),
      .scan_previous       (scan_previous),
      .older_sweep         (older_sweep),
      .older_previous      (older_previous),
      .older_timeout_low   (older_timeout_low),
      .older_timeout_wraps (older_timeout_wraps),
      .older_duration_low  (older_duration_low),
      .older_spent         (older_spent),
      .older_wraps         (older_wraps),
      .scan_row            (scan_row[13:2]),
      .scan_column         (scan_column[13:2]),
      .time_window         (config_q.time_window),
      .timeout             (config_q.timeout),
      .max_duration        (config_q.max_duration),
      .duration_spent      (duration_spent),
      .duration_wraps      (duration_wraps),
      .row_low             (row_low),
      .row_high            (row_high),
      .column_low          (column_low),
      .column_high         (column_high),
      .match_valid         (match_valid[l]),
      .match_age           (match_age[l]),
      .match_slot          (match_slot[l]),
      .free_valid          (free_valid[l]),
      .free_slot           (free_slot[l]),
      .free_waiting        (free_waiting[l]),
      .write_join          (write_join[l]),
      .write_open          (write_open[l]),
      .first_chain_in      (first_chain[l]),
      .first_chain_out     (first_chain[l+1]),
      .close_blocked       (close_blocked[l]),
      .waiting             (waiting[l]),
      .parked              (parked[l]),
      .head_valid          (head_valid[l]),
      .head_ready          (head_ready[l]),
      .head_slot           (head_slot[l]),
      .pick                (pick[l]),
      .close_chain_in      (close_chain[l]),
      .close_chain_out     (close_chain[l+1]),
      .occupied            (lane_occupied[l]),
      .bist                (bist),
      .bist_fail           (bist_fail[l])
    );
  end

  // ----------------------------------------------------------------
  // Oldest-match select
  // ----------------------------------------------------------------
  // Every pair of lanes is compared at once to keep the select to one
  // comparator and an AND in depth.
  logic [LANES-1:0] match_wins;
  logic [LANES-1:0] free_wins;
  logic             any_match;
  logic             any_free;
  logic             joined;
  logic             opened;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      match_wins[l] = match_valid[l];
      free_wins[l]  = free_valid[l];
      for (int k = 0; k < LANES; k++) begin
        if (k < l) begin
          if (match_valid[k] && (match_age[k] > match_age[l] ||
              (match_age[k] == match_age[l] && match_slot[k] <= match_slot[l]))) begin
            match_wins[l] = 1'b0;
          end
          if (free_valid[k] && free_slot[k] <= free_slot[l]) begin
            free_wins[l] = 1'b0;
          end
        end else if (k > l) begin
          if (match_valid[k] && (match_age[k] > match_age[l] ||
              (match_age[k] == match_age[l] && match_slot[k] < match_slot[l]))) begin
            match_wins[l] = 1'b0;
          end
          if (free_valid[k] && free_slot[k] < free_slot[l]) begin
            free_wins[l] = 1'b0;
          end
        end
      end
    end
  end

  assign any_match = |match_valid;
  assign any_free  = |free_valid;

  // A group that would open a flash in a slot whose closed flash still
  // waits in the bank writes nothing, and its scan runs again, which
  // takes that flash into a close entry once one is free. The table is
  // unchanged in between, so the group finds the same slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_join  <= '0;
      write_open  <= '0;
      joined      <= 1'b0;
      opened      <= 1'b0;
      retry       <= 1'b0;
      retry_write <= 1'b0;
    end else if (restart) begin
      write_join  <= '0;
      write_open  <= '0;
      joined      <= 1'b0;
      opened      <= 1'b0;
      retry       <= 1'b0;
      retry_write <= 1'b0;
    end else begin
      write_join  <= (s_valid & scan_group & scan_eligible) ? match_wins : '0;
      write_open  <= (s_valid & scan_group & scan_eligible & ~any_match) ? (free_wins & ~free_waiting) : '0;
      joined      <= any_match & scan_eligible;
      opened      <= ~any_match & any_free & scan_eligible;
      retry       <= s_valid & scan_group & scan_eligible & ~any_match & (|(free_wins & free_waiting));
      retry_write <= retry;
    end
  end

  // ----------------------------------------------------------------
  // Group record
  // ----------------------------------------------------------------
  logic [5:0]   winner_slot;
  logic [9:0]   winner_lane;
  logic [9:0]   identifier;
  logic [15:0]  flash_first;
  logic         no_flash;
  logic         unmatched;
  logic         filtered;
  logic [79:0]  group_end;

  always_comb begin
    winner_slot = '0;
    winner_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (write_join[l]) begin
        winner_slot = match_slot[l];
        winner_lane = 10'(l);
      end
      if (write_open[l]) begin
        winner_slot = free_slot[l];
        winner_lane = 10'(l);
      end
    end
  end

  assign no_flash    = ~joined & ~opened;
  assign filtered    = ~scan_eligible;
  assign unmatched   = no_flash & scan_eligible;
  assign identifier  = no_flash ? 10'd1023 : 10'(winner_slot) * 10'(LANES) + winner_lane;
  assign flash_first = joined ? first_chain[LANES] : (opened ? scan_frame : 16'd0);

  // A frame holds at most 2^20 events, one a pixel in raster order, so
  // the event count is kept in 21 bits until the record leaves.
  assign group_end = {scan_saturated, scan_zero, opened, unmatched, filtered, identifier, flash_first,
                      scan_row, scan_column, scan_count[20:0]};

  // ----------------------------------------------------------------
  // Closer
  // ----------------------------------------------------------------
  // Every item scan ends with an entry, empty unless it matched a group,
  // so the closer knows when the flash records of the sweep are all out.
  // The entries let the scans of a frame, and of the frame after it,
  // run on while the sweep's flash records leave, two beats each, as
  // every lane reads about four waiting flashes after each scan. A sweep of the whole table, every flash but
  // one in each group of eight slots, leaves in about sixteen scans;
  // 21 entries at six lanes and 23 at eight keep the scans running
  // through it, one entry more than the least that does.
  localparam int ENDS = 21 + (LANES - 6);

  logic         end_valid;
  logic [1:0]   end_beats;
  logic [79:0]  end_data;
  logic         closer_idle;

  always_comb begin
    end_valid = 1'b0;
    end_beats = 2'd0;
    end_data  = group_end;
    if (f_valid) begin
      end_valid = ~scan_quiet & ~retry;
      end_beats = scan_group ? 2'd2 : 2'd0;
    end else if (take_record) begin
      end_valid = 1'b1;
      end_beats = 2'd1;
      end_data  = {16'd0, group_item.record};
    end
  end

  flc_closer #(
    .LANES (LANES),
    .ENDS  (ENDS)
  ) u_closer (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_ready  (head_ready),
    .head_slot   (head_slot),
    .pick        (pick),
    .close_chain (close_chain[LANES]),
    .parked      (parked),
    .end_valid   (end_valid),
    .end_beats   (end_beats),
    .end_data    (end_data),
    .end_frame   (scan_frame),
    .older_frame (scan_previous),
    .sweep_start (start_scan & item_sweep),
    .end_room    (end_room),
    .end_last    (end_last),
    .drained     (drained),
    .sweep_room  (sweep_room),
    .older_sweep (older_sweep),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .idle        (closer_idle)
  );

  // ----------------------------------------------------------------
  // Item intake
  // ----------------------------------------------------------------
  // A scan starts in the cycle of the previous write. Records go to the
  // closer at once and leave behind the scan before them. An answer waits
  // until every end before it has left, so no flash waits in a bank
  // across a change of the configuration. A sweep waits only while the
  // sweep before it is still the older one in the closer, so flashes of
  // at most two sweeps wait in the banks at once. While flashes wait and
  // no item can start, a scan runs to take them.
  logic answer_item;
  logic answered;

  // The older sweep's bounds come from the configuration in force, so
  // the first sweep after an answer waits until the answer has left.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answered <= 1'b0;
    end else if (restart) begin
      answered <= 1'b0;
    end else if (take_record && answer_item) begin
      answered <= 1'b1;
    end else if (start_scan && item_sweep) begin
      answered <= 1'b0;
    end
  end

  assign answer_item = (group_item.kind == RECORD_ITEM) & (group_item.record[63:60] == REC_ANSWER);
  assign scan_free   = ~scan_busy | (w_valid & ~retry_write);
  assign start_point = scan_free & end_room;
  assign group_ready = start_point & (item_sweep ? sweep_room & (~answered | drained) : (~answer_item | drained));

  assign take_item     = group_valid & group_ready;
  assign start_scan    = take_item & (group_item.kind != RECORD_ITEM);
  assign take_record   = take_item & (group_item.kind == RECORD_ITEM);
  assign start_again   = retry_write;
  assign start_capture = scan_free & (|waiting) & ~take_item & ~start_close_all & ~(tail_late[1] | tail_late[2]);
  assign start_any     = start_scan | start_close_all | start_capture | start_again;

  // ----------------------------------------------------------------
  // Configuration register
  // ----------------------------------------------------------------
  logic config_enable;
  logic config_clk;

  // The gate stays open during reset, so the configuration takes its
  // reset values even when rst_n is low from power-up and never falls.
  assign config_enable = (take_record & (group_item.record[63:60] == REC_ANSWER)) | ~rst_n;

  flc_clock_gate u_config_clock_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_q.space_window <= RESET_SPACE_WINDOW;
      config_q.time_window  <= RESET_TIME_WINDOW;
      config_q.timeout      <= RESET_TIMEOUT;
      config_q.max_duration <= RESET_MAX_DURATION;
      config_q.min_size     <= RESET_MIN_SIZE;
    end else begin
      config_q.min_size     <= group_item.record[15:10];
      config_q.max_duration <= group_item.record[47:32];
      config_q.timeout      <= group_item.record[31:24];
      config_q.time_window  <= group_item.record[23:16];
      config_q.space_window <= group_item.record[9:0];
    end
  end

  // ----------------------------------------------------------------
  // Close all for test
  // ----------------------------------------------------------------
  localparam logic [1:0] CLOSE_ALL_IDLE  = 2'd0;
  localparam logic [1:0] CLOSE_ALL_SCAN  = 2'd1;
  localparam logic [1:0] CLOSE_ALL_DRAIN = 2'd2;
  localparam logic [1:0] CLOSE_ALL_DONE  = 2'd3;

  logic [1:0] close_all_state;

  assign start_close_all = close_all_req & (close_all_state == CLOSE_ALL_IDLE) & scan_free & drained & ~group_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_all_state <= CLOSE_ALL_IDLE;
    end else if (restart) begin
      close_all_state <= CLOSE_ALL_IDLE;
    end else begin
      case (close_all_state)
        CLOSE_ALL_IDLE: begin
          if (start_close_all) begin
            close_all_state <= CLOSE_ALL_SCAN;
          end
        end
        CLOSE_ALL_SCAN: begin
          if (w_valid) begin
            close_all_state <= CLOSE_ALL_DRAIN;
          end
        end
        CLOSE_ALL_DRAIN: begin
          if (closer_idle) begin
            close_all_state <= CLOSE_ALL_DONE;
          end
        end
        default: begin
          if (!close_all_req) begin
            close_all_state <= CLOSE_ALL_IDLE;
          end
        end
      endcase
    end
  end

  assign close_all_done = close_all_state == CLOSE_ALL_DONE;

  assign idle = ~scan_busy & closer_idle &
                ((close_all_state == CLOSE_ALL_IDLE) | (close_all_state == CLOSE_ALL_DONE));

endmodule
