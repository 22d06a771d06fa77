// ------------------------------------------------------------------
// flc_closer.sv    Ordered output of flash and scan records
// ------------------------------------------------------------------

module flc_closer
  import flc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   restart,
  input  logic                   scan_en,

  // lane queue heads
  input  logic [LANES-1:0]       head_valid,
  input  logic [LANES-1:0]       head_epoch,
  input  logic [LANES-1:0][5:0]  head_slot,
  output logic [LANES-1:0]       pick,
  input  logic [65:0]            close_chain,

  // item ends, in item order
  input  logic                   end_valid,
  input  logic [1:0]             end_beats,
  input  logic [127:0]           end_data,
  output logic                   end_room,

  output logic                   beat_valid,
  input  logic                   beat_ready,
  output logic [63:0]            beat_data,
  output logic                   beat_last,
  output logic                   idle
);

  // ----------------------------------------------------------------
  // Item ends
  // ----------------------------------------------------------------
  // Each item (scan, close-all or forwarded record) leaves one entry.
  // An item may start only while one entry at most is held, so the
  // lane entries never carry more than two epochs.
  logic [1:0]   end_count;
  logic [1:0]   end_push_index;
  logic         end_take;

  assign end_room       = end_count <= 2'd1;
  assign end_push_index = end_count - {1'b0, end_take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_count <= '0;
    end else if (restart) begin
      end_count <= '0;
    end else begin
      end_count <= end_count + {1'b0, end_valid} - {1'b0, end_take};
    end
  end

  // The front entry loads a new end or takes the back one
  logic         front_push;
  logic         back_push;
  logic         front_enable;
  logic         front_clk;
  logic         back_clk;
  logic [1:0]   front_beats;
  logic [127:0] front_data;
  logic [1:0]   back_beats;
  logic [127:0] back_data;

  assign front_push   = end_valid & (end_push_index == 2'd0);
  assign back_push    = end_valid & (end_push_index == 2'd1);
  assign front_enable = front_push | end_take;

  flc_clock_gate u_front_clock_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  flc_clock_gate u_back_clock_gate (
    .clk         (clk),
    .enable      (back_push),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge front_clk) begin
    if (front_push) begin
      front_beats <= end_beats;
      front_data  <= end_data;
    end else begin
      front_beats <= back_beats;
      front_data  <= back_data;
    end
  end

  always_ff @(posedge back_clk) begin
    back_beats <= end_beats;
    back_data  <= end_data;
  end

  // ----------------------------------------------------------------
  // Lowest identifier among the heads of the output epoch
  // ----------------------------------------------------------------
  logic             out_epoch;
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] wins;
  logic [5:0]       win_slot;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      eligible[l] = head_valid[l] & (head_epoch[l] == out_epoch);
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      wins[l] = eligible[l];
      for (int k = 0; k < LANES; k++) begin
        if (k < l && eligible[k] && head_slot[k] <= head_slot[l]) begin
          wins[l] = 1'b0;
        end
        if (k > l && eligible[k] && head_slot[k] < head_slot[l]) begin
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
  assign flash_pending = (|eligible) | picked | word_valid;
  assign end_take      = (end_count != 2'd0) & ~flash_pending &
                         ((front_beats == 2'd0) | record_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick       <= '0;
      picked     <= 1'b0;
      word_valid <= 1'b0;
      out_epoch  <= 1'b0;
      beats_left <= '0;
    end else if (restart) begin
      pick       <= '0;
      picked     <= 1'b0;
      word_valid <= 1'b0;
      out_epoch  <= 1'b0;
      beats_left <= '0;
    end else begin
      pick   <= pick_enable ? wins : '0;
      picked <= pick_enable & (|eligible);
      if (picked) begin
        word_valid <= 1'b1;
      end else if (word_move) begin
        word_valid <= 1'b0;
      end
      if (end_take) begin
        out_epoch <= ~out_epoch;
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
    end else begin
      first_beat <= front_data[63:0];
      last_beat  <= (front_beats == 2'd1) ? front_data[63:0] : front_data[127:64];
    end
  end

  assign beat_valid = beats_left != 2'd0;
  assign beat_last  = beats_left == 2'd1;
  assign beat_data  = (beats_left == 2'd2) ? first_beat : last_beat;

  assign idle = (end_count == 2'd0) & ~(|head_valid) & ~picked & ~word_valid & (beats_left == 2'd0);

endmodule
