// ------------------------------------------------------------------
// flc_closer.sv    Ordered output of flash and scan records
// ------------------------------------------------------------------

module flc_closer
  import flc_pkg::*;
#(
  parameter int LANES = 8,
  parameter int ENDS  = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   restart,
  input  logic                   scan_en,

  // lane heads
  input  logic [LANES-1:0]       head_valid,
  input  logic [LANES-1:0]       head_ready,
  input  logic [LANES-1:0][5:0]  head_slot,
  output logic [LANES-1:0]       pick,
  input  logic [65:0]            close_chain,
  input  logic [LANES-1:0]       parked,

  // item ends, in item order
  input  logic                   end_valid,
  input  logic [1:0]             end_beats,
  input  logic [79:0]            end_data,
  input  logic [15:0]            end_frame,
  input  logic [15:0]            older_frame,
  input  logic                   sweep_start,
  output logic                   end_room,
  output logic                   end_last,
  output logic                   drained,
  output logic                   sweep_room,
  output logic                   older_sweep,

  output logic                   beat_valid,
  input  logic                   beat_ready,
  output logic [63:0]            beat_data,
  output logic                   beat_last,
  output logic                   idle
);

  // ----------------------------------------------------------------
  // Item ends
  // ----------------------------------------------------------------
  // Each item (scan, close-all or forwarded record) leaves one entry,
  // and a group entry keeps what the group record needs but its frame.
  // The entries held are of at most two frames: a sweep may start while
  // the ends of the frame before are held and its flash records leave.
  // Those older ends lie at the front, and their frame is the previous
  // frame end that the matcher keeps.
  localparam int POINTER = $clog2(ENDS);

  logic [POINTER:0]   end_count;
  logic [POINTER-1:0] end_write;
  logic [POINTER-1:0] end_read;
  logic               end_take;
  logic [1:0]         end_beats_held [ENDS];
  logic [79:0]        end_data_held  [ENDS];
  logic [1:0]         front_beats;
  logic [79:0]        front_data;
  logic [POINTER:0]   older_count;
  logic               older;
  logic               older_late;
  logic               parked_seen;

  assign end_room    = end_count < (POINTER + 1)'(ENDS);
  assign end_last    = end_count == (POINTER + 1)'(ENDS - 1);
  assign drained     = end_count == '0;
  assign front_beats = end_beats_held[end_read];
  assign front_data  = end_data_held[end_read];

  function automatic logic [POINTER-1:0] step(input logic [POINTER-1:0] pointer);
    return (pointer == POINTER'(ENDS - 1)) ? '0 : pointer + POINTER'(1);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_count <= '0;
      end_write <= '0;
      end_read  <= '0;
    end else if (restart) begin
      end_count <= '0;
      end_write <= '0;
      end_read  <= '0;
    end else begin
      end_count <= end_count + (POINTER + 1)'(end_valid) - (POINTER + 1)'(end_take);
      if (end_valid) begin
        end_write <= step(end_write);
      end
      if (end_take) begin
        end_read <= step(end_read);
      end
    end
  end

  for (genvar i = 0; i < ENDS; i++) begin : g_end
    logic        end_enable;
    logic        end_clk;
    logic [1:0]  beats;
    logic [79:0] data;

    assign end_enable = end_valid & (end_write == POINTER'(i));

    flc_clock_gate u_end_clock_gate (
      .clk         (clk),
      .enable      (end_enable),
      .test_enable (scan_en),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge end_clk) begin
      beats <= end_beats;
      data  <= end_data;
    end

    assign end_beats_held[i] = beats;
    assign end_data_held[i]  = data;
  end

  // ----------------------------------------------------------------
  // Lowest identifier among the lane heads
  // ----------------------------------------------------------------
  // A lane whose lowest flash still waits in its bank shows that slot
  // as a head that is not ready, and the closer waits for it.
  logic [LANES-1:0] wins;
  logic [5:0]       win_slot;
  logic             win_ready;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      wins[l] = head_valid[l];
      for (int k = 0; k < LANES; k++) begin
        if (k < l && head_valid[k] && head_slot[k] <= head_slot[l]) begin
          wins[l] = 1'b0;
        end
        if (k > l && head_valid[k] && head_slot[k] < head_slot[l]) begin
          wins[l] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    win_slot = '0;
    for (int l = 0; l < LANES; l++) begin
      if (wins[l]) begin
        win_slot = head_slot[l];
      end
    end
  end

  assign win_ready = |(wins & head_ready);

  // ----------------------------------------------------------------
  // Pick, chain word, record register
  // ----------------------------------------------------------------
  // A picked lane drives its head onto the chain in the next cycle and
  // drops it, so its head is stale for that cycle and no pick is made.
  logic        picked;
  logic        word_valid;
  logic [65:0] word;
  logic [9:0]  word_identifier;
  logic [5:0]  pick_slot;
  logic [9:0]  pick_lane;
  logic [1:0]  beats_left;
  logic [63:0] first_beat;
  logic [63:0] last_beat;
  logic        record_free;
  logic        word_move;
  logic        pick_enable;
  logic        flash_pending;

  assign record_free   = (beats_left == 2'd0) | ((beats_left == 2'd1) & beat_ready);
  assign word_move     = word_valid & record_free;
  assign pick_enable   = ~picked & (~word_valid | word_move);
  assign flash_pending = (|head_valid) | picked | word_valid;
  assign end_take      = (end_count != '0) & ~flash_pending & (older | ~(|parked)) &
                         ((front_beats == 2'd0) | record_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick       <= '0;
      picked     <= 1'b0;
      word_valid <= 1'b0;
      beats_left <= '0;
    end else if (restart) begin
      pick       <= '0;
      picked     <= 1'b0;
      word_valid <= 1'b0;
      beats_left <= '0;
    end else begin
      pick   <= (pick_enable & win_ready) ? wins : '0;
      picked <= pick_enable & win_ready;
      if (picked) begin
        word_valid <= 1'b1;
      end else if (word_move) begin
        word_valid <= 1'b0;
      end
      if (word_move) begin
        beats_left <= 2'd2;
      end else if (end_take && front_beats != 2'd0) begin
        beats_left <= front_beats;
      end else if (beat_valid && beat_ready) begin
        beats_left <= beats_left - 2'd1;
      end
    end
  end

  // The older sweep
  // A sweep may start while the ends of the frame before are held and
  // their flash records leave. Those ends are counted; until they have
  // left, the lanes take only the older sweep's flashes and park the new
  // sweep's closes, so every flash record due is older than the ends,
  // which leave once none is due. The new frame's ends then wait for
  // the parked closes as well. One sweep at a time may be older: the
  // next waits until the lanes have seen the older one leave and have
  // turned their parked closes into flashes left in the bank. The
  // parked flags are registered to keep the lanes out of the intake.
  // A sweep that would take the last free end holds its scan on a full
  // close entry, and may not meet older ends: if they left during the
  // scan, a lane whose closes were parked would stop the closer at slot
  // 0 while another lane holds the scan, and neither would move.
  assign older       = older_count != '0;
  assign older_sweep = older;
  assign sweep_room  = ~older & ~older_late & ~parked_seen & (drained | ~end_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_count <= '0;
      older_late  <= 1'b0;
      parked_seen <= 1'b0;
    end else if (restart) begin
      older_count <= '0;
      older_late  <= 1'b0;
      parked_seen <= 1'b0;
    end else begin
      older_late  <= older;
      parked_seen <= |parked;
      if (sweep_start) begin
        older_count <= end_count + (POINTER + 1)'(end_valid) - (POINTER + 1)'(end_take);
      end else if (end_take && older) begin
        older_count <= older_count - (POINTER + 1)'(1);
      end
    end
  end

  always_comb begin
    pick_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (pick[l]) begin
        pick_lane = 10'(l);
      end
    end
  end

  logic word_clk;
  logic record_enable;
  logic record_clk;

  always_ff @(posedge clk) begin
    pick_slot <= win_slot;
  end

  flc_clock_gate u_word_clock_gate (
    .clk         (clk),
    .enable      (picked),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word            <= close_chain;
    word_identifier <= 10'(pick_slot) * 10'(LANES) + pick_lane;
  end

  assign record_enable = word_move | (end_take & (front_beats != 2'd0));

  flc_clock_gate u_record_clock_gate (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (word_move) begin
      first_beat <= {REC_FLASH, word[65:64], 2'd0, word[31:24], word[63:48], word[47:32],
                     6'd0, word_identifier};
      last_beat  <= {40'd0, word[23:0]};
    end else if (front_beats == 2'd1) begin
      first_beat <= front_data[63:0];
      last_beat  <= front_data[63:0];
    end else begin
      first_beat <= {REC_GROUP, front_data[79:75], 7'd0, older ? older_frame : end_frame,
                     11'd0, front_data[20:0]};
      last_beat  <= {6'd0, front_data[74:49], 4'd0, front_data[48:21]};
    end
  end

  assign beat_valid = beats_left != 2'd0;
  assign beat_last  = beats_left == 2'd1;
  assign beat_data  = (beats_left == 2'd2) ? first_beat : last_beat;

  assign idle = drained & ~(|head_valid) & ~(|parked) & ~picked & ~word_valid & (beats_left == 2'd0);

endmodule
