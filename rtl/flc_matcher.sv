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
  logic       start_point;
  logic       start_scan;
  logic       start_close_all;
  logic       take_item;
  logic       take_record;
  logic       take_any;

  logic [LANES-1:0] close_blocked;

  assign hold    = c_valid & (|close_blocked);
  assign consume = c_valid & ~hold;

  // ----------------------------------------------------------------
  // Scan parameters
  // ----------------------------------------------------------------
  logic        scan_group;
  logic        scan_sweep;
  logic        scan_close_all;
  logic        scan_epoch;
  logic        next_epoch;
  logic [15:0] scan_frame;
  logic [31:0] scan_count;
  logic [13:0] scan_row;
  logic [13:0] scan_column;
  logic        scan_saturated;
  logic        scan_zero;
  logic [13:0] row_low;
  logic [13:0] row_high;
  logic [13:0] column_low;
  logic [13:0] column_high;
  logic [13:0] reach;

  assign reach = {2'd0, config_q.space_window, 2'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_group     <= 1'b0;
      scan_sweep     <= 1'b0;
      scan_close_all <= 1'b0;
    end else if (restart) begin
      scan_group     <= 1'b0;
      scan_sweep     <= 1'b0;
      scan_close_all <= 1'b0;
    end else if (start_scan) begin
      scan_group     <= group_item.kind == GROUP_ITEM;
      scan_sweep     <= group_item.sweep | (group_item.kind == SWEEP_ITEM);
      scan_close_all <= 1'b0;
    end else if (start_close_all) begin
      scan_group     <= 1'b0;
      scan_sweep     <= 1'b0;
      scan_close_all <= 1'b1;
    end
  end

  // Every item taken gets the next epoch, and the closer steps its own
  // epoch once per item end, so the two count alike.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_epoch <= 1'b0;
      next_epoch <= 1'b0;
    end else if (restart) begin
      scan_epoch <= 1'b0;
      next_epoch <= 1'b0;
    end else if (take_any) begin
      scan_epoch <= next_epoch;
      next_epoch <= ~next_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (start_scan) begin
      scan_frame     <= group_item.frame;
      scan_count     <= group_item.count;
      scan_row       <= group_item.row;
      scan_column    <= group_item.column;
      scan_saturated <= group_item.saturated;
      scan_zero      <= group_item.zero_weight;
    end
  end

  // Bounds are formed one cycle after the start, well before the
  // first word reaches the compare stage.
  always_ff @(posedge clk) begin
    row_low     <= {2'd0, scan_row[13:2]} - reach;
    row_high    <= {2'd0, scan_row[13:2]} + reach;
    column_low  <= {2'd0, scan_column[13:2]} - reach;
    column_high <= {2'd0, scan_column[13:2]} + reach;
  end

  // ----------------------------------------------------------------
  // Read issue
  // ----------------------------------------------------------------
  // A flash to close whose word found no free close entry in its lane
  // holds the scan. The compare stage and the reads behind it are
  // dropped, and the reads start again at that slot.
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
    end else if (start_scan || start_close_all) begin
      issue_on   <= 1'b1;
      issue_slot <= 6'd1;
      read_en    <= 1'b1;
      read_slot  <= 6'd0;
    end else if (hold) begin
      issue_on   <= c_slot != 6'd63;
      issue_slot <= c_slot + 6'd1;
      read_en    <= 1'b1;
      read_slot  <= c_slot;
    end else if (issue_on) begin
      issue_on   <= issue_slot != 6'd63;
      issue_slot <= issue_slot + 6'd1;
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
      s_valid <= consume & (c_slot == 6'd63);
      f_valid <= s_valid;
      w_valid <= f_valid;
      if (start_scan || start_close_all) begin
        scan_busy <= 1'b1;
      end else if (w_valid) begin
        scan_busy <= 1'b0;
      end
    end
  end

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
  logic [LANES-1:0]         head_valid;
  logic [LANES-1:0]         head_epoch;
  logic [LANES-1:0][5:0]    head_slot;
  logic [LANES-1:0]         pick;
  logic [LANES:0][15:0]     first_chain;
  logic [LANES:0][65:0]     close_chain;

  assign first_chain[0] = '0;
  assign close_chain[0] = '0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    flc_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .restart         (restart),
      .read_en         (read_en),
      .read_slot       (read_slot),
      .hold            (hold),
      .consume         (consume),
      .consume_first   (c_slot == 6'd0),
      .consume_slot    (c_slot),
      .scan_group      (scan_group),
      .scan_sweep      (scan_sweep),
      .scan_close_all  (scan_close_all),
      .scan_epoch      (scan_epoch),
      .scan_frame      (scan_frame),
      .scan_row        (scan_row[13:2]),
      .scan_column     (scan_column[13:2]),
      .time_window     (config_q.time_window),
      .timeout         (config_q.timeout),
      .max_duration    (config_q.max_duration),
      .row_low         (row_low),
      .row_high        (row_high),
      .column_low      (column_low),
      .column_high     (column_high),
      .match_valid     (match_valid[l]),
      .match_age       (match_age[l]),
      .match_slot      (match_slot[l]),
      .free_valid      (free_valid[l]),
      .free_slot       (free_slot[l]),
      .write_join      (write_join[l]),
      .write_open      (write_open[l]),
      .first_chain_in  (first_chain[l]),
      .first_chain_out (first_chain[l+1]),
      .close_blocked   (close_blocked[l]),
      .head_valid      (head_valid[l]),
      .head_epoch      (head_epoch[l]),
      .head_slot       (head_slot[l]),
      .pick            (pick[l]),
      .close_chain_in  (close_chain[l]),
      .close_chain_out (close_chain[l+1]),
      .bist            (bist),
      .bist_fail       (bist_fail[l])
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_join <= '0;
      write_open <= '0;
      joined     <= 1'b0;
      opened     <= 1'b0;
    end else if (restart) begin
      write_join <= '0;
      write_open <= '0;
      joined     <= 1'b0;
      opened     <= 1'b0;
    end else begin
      write_join <= (s_valid & scan_group) ? match_wins : '0;
      write_open <= (s_valid & scan_group & ~any_match) ? free_wins : '0;
      joined     <= any_match;
      opened     <= ~any_match & any_free;
    end
  end

  // ----------------------------------------------------------------
  // Group record
  // ----------------------------------------------------------------
  logic [5:0]   winner_slot;
  logic [9:0]   winner_lane;
  logic [9:0]   identifier;
  logic [15:0]  flash_first;
  logic         unmatched;
  logic [127:0] group_record;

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

  assign unmatched   = ~joined & ~opened;
  assign identifier  = unmatched ? 10'd1023 : 10'(winner_slot) * 10'(LANES) + winner_lane;
  assign flash_first = joined ? first_chain[LANES] : (opened ? scan_frame : 16'd0);

  assign group_record[63:0]   = {REC_GROUP, scan_saturated, scan_zero, opened, unmatched, 8'd0,
                                 scan_frame, scan_count};
  assign group_record[127:64] = {6'd0, identifier, flash_first, 4'd0, scan_row, scan_column};

  // ----------------------------------------------------------------
  // Closer
  // ----------------------------------------------------------------
  // Every scan ends with an entry, empty unless it matched a group, so
  // the closer knows when the flash records of the scan are all out.
  logic         end_valid;
  logic [1:0]   end_beats;
  logic [127:0] end_data;
  logic         end_room;
  logic         closer_idle;

  always_comb begin
    end_valid = 1'b0;
    end_beats = 2'd0;
    end_data  = group_record;
    if (f_valid) begin
      end_valid = 1'b1;
      end_beats = scan_group ? 2'd2 : 2'd0;
    end else if (take_record) begin
      end_valid = 1'b1;
      end_beats = 2'd1;
      end_data  = {64'd0, group_item.record};
    end
  end

  flc_closer #(
    .LANES (LANES)
  ) u_closer (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .head_valid  (head_valid),
    .head_epoch  (head_epoch),
    .head_slot   (head_slot),
    .pick        (pick),
    .close_chain (close_chain[LANES]),
    .end_valid   (end_valid),
    .end_beats   (end_beats),
    .end_data    (end_data),
    .end_room    (end_room),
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
  // closer at once and leave behind the scan before them.
  assign start_point = (~scan_busy | w_valid) & end_room;
  assign group_ready = start_point;

  assign take_item   = group_valid & group_ready;
  assign start_scan  = take_item & (group_item.kind != RECORD_ITEM);
  assign take_record = take_item & (group_item.kind == RECORD_ITEM);
  assign take_any    = take_item | start_close_all;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_q.space_window <= RESET_SPACE_WINDOW;
      config_q.time_window  <= RESET_TIME_WINDOW;
      config_q.timeout      <= RESET_TIMEOUT;
      config_q.max_duration <= RESET_MAX_DURATION;
    end else if (take_record && group_item.record[63:60] == REC_ANSWER) begin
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

  assign start_close_all = close_all_req & (close_all_state == CLOSE_ALL_IDLE) & start_point & ~group_valid;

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
