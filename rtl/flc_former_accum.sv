// ------------------------------------------------------------------
// flc_former_accum.sv    Per-label sums with the accumulator cache
// ------------------------------------------------------------------

module flc_former_accum #(
  parameter int  SLOTS        = 4,
  parameter int  FORCE_AFTER  = 8,
  parameter int  INSERT_RANK  = SLOTS - 2,
  localparam int SW           = $clog2(SLOTS),
  localparam int DW           = $clog2(FORCE_AFTER)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    restart,
  input  logic                    scan_en,

  input  logic                    token_valid,
  output logic                    token_ready,
  input  logic [66:0]             token_data,

  input  logic                    end_seen,

  output logic                    frame_valid,
  input  logic                    frame_ready,
  output flc_pkg::frame_item_t    frame_item,
  output logic                    release_valid,
  output logic                    release_half,

  // Sums macros, low word in 63:0 and high word in 127:64
  output logic                    sums_men,
  output logic                    sums_wen,
  output logic [8:0]              sums_addr,
  output logic [127:0]            sums_din,
  input  logic [127:0]            sums_dout,

  input  logic                    fin_req,
  input  logic                    fin_wen,
  input  logic [8:0]              fin_addr,
  input  logic [127:0]            fin_wdata,
  output logic                    fin_gnt,

  output logic                    idle
);

  import flc_pkg::*;

  localparam logic [1:0] TOKEN_EVENT  = 2'd0;
  localparam logic [1:0] TOKEN_END    = 2'd1;

  // Sums word: count 31:0, intensity 63:32, weighted row 95:64,
  // weighted column 127:96. A sum that saturates stays at 32'hFFFFFFFF,
  // so the finalizer sets flag S when a folded sum reads all ones.
  function automatic logic [31:0] sat_add(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[32] ? 32'hFFFF_FFFF : total[31:0];
  endfunction

  // ----------------------------------------------------------------
  // Product stage, from the token queue head
  // ----------------------------------------------------------------
  logic        p1_valid_q;
  logic        p1_advance;
  logic [1:0]  p1_kind_q;
  logic        p1_new_q;
  logic [63:0] p1_payload_q;
  logic [16:0] p1_row_low_q;
  logic [16:0] p1_row_high_q;
  logic [16:0] p1_col_low_q;
  logic [16:0] p1_col_high_q;

  logic [11:0] token_intensity;
  logic [9:0]  token_row;
  logic [9:0]  token_col;

  assign token_intensity = token_data[40:29];
  assign token_row       = token_data[18:9];
  assign token_col       = token_data[28:19];
  assign token_ready     = ~p1_valid_q | p1_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid_q <= 1'b0;
    end else if (restart) begin
      p1_valid_q <= 1'b0;
    end else if (token_ready) begin
      p1_valid_q <= token_valid;
    end
  end

  // Products are split in halves of five bits to keep the stage short
  always_ff @(posedge clk) begin
    if (token_ready && token_valid) begin
      p1_kind_q     <= token_data[66:65];
      p1_new_q      <= token_data[64];
      p1_payload_q  <= token_data[63:0];
      p1_row_low_q  <= token_intensity * token_row[4:0];
      p1_row_high_q <= token_intensity * token_row[9:5];
      p1_col_low_q  <= token_intensity * token_col[4:0];
      p1_col_high_q <= token_intensity * token_col[9:5];
    end
  end

  // ----------------------------------------------------------------
  // Cache
  // ----------------------------------------------------------------
  logic [SLOTS-1:0]        slot_valid_q;
  logic [SLOTS-1:0]        slot_pending_q;
  logic [SLOTS-1:0][8:0]   slot_label_q;
  logic [SLOTS-1:0][SW-1:0] slot_rank_q;
  logic [SLOTS-1:0][127:0] slot_sums_q;

  logic [8:0]  p1_label;
  logic [11:0] p1_intensity;
  logic [SLOTS-1:0] hit_vector;
  logic        hit;
  logic [SW-1:0] hit_slot;
  logic        any_free;
  logic [SW-1:0] free_slot;
  logic [SW-1:0] oldest_slot;
  logic [SW-1:0] victim;
  logic        any_valid;
  logic        any_flush;
  logic [SW-1:0] flush_slot;

  assign p1_label     = p1_payload_q[8:0];
  assign p1_intensity = p1_payload_q[40:29];

  always_comb begin
    hit_vector  = '0;
    hit_slot    = '0;
    any_free    = 1'b0;
    free_slot   = '0;
    oldest_slot = '0;
    any_valid   = 1'b0;
    any_flush   = 1'b0;
    flush_slot  = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      hit_vector[s] = slot_valid_q[s] & (slot_label_q[s] == p1_label);
      if (hit_vector[s]) begin
        hit_slot = SW'(s);
      end
      if (!slot_valid_q[s]) begin
        any_free  = 1'b1;
        free_slot = SW'(s);
      end else begin
        any_valid = 1'b1;
      end
      if (slot_valid_q[s] && !slot_pending_q[s]) begin
        any_flush  = 1'b1;
        flush_slot = SW'(s);
      end
      if (slot_rank_q[s] == SW'(SLOTS - 1)) begin
        oldest_slot = SW'(s);
      end
    end
  end

  assign hit    = |hit_vector;
  assign victim = any_free ? free_slot : oldest_slot;

  // ----------------------------------------------------------------
  // Write-back register and fetch, sharing the macros with the finalizer
  // ----------------------------------------------------------------
  logic          wb_valid_q;
  logic          wb_keep_q;
  logic [8:0]    wb_label_q;
  logic [127:0]  wb_sums_q;
  logic          fetch_valid_q;
  logic [8:0]    fetch_label_q;
  logic [SW-1:0] fetch_slot_q;
  logic [1:0]    fetch_flight_q;
  logic [SW-1:0] flight_slot_q;
  logic          fetch_busy;
  logic [DW-1:0] denied_q;
  logic          force_q;
  logic          own_access;
  logic          fetch_go;
  logic          wb_go;
  logic          wb_free;
  logic          fetch_free;

  // The finalizer takes every cycle that the former leaves free, and
  // after FORCE_AFTER refusals in a row it takes one more, so that its
  // walk and group output keep moving through a frame of misses. The
  // forced grant comes from a flop to keep the count off the macro
  // address path. The fetch goes ahead of the write-back, so a slot
  // waits three cycles for its fetched word and two slots can take
  // turns at a miss every two cycles.
  //
  // A label's word in its half runs backwards in every other frame that
  // labels the half, as in the union engine.
  logic [1:0] flip_q;
  logic [8:0] fetch_word;
  logic [8:0] wb_word;

  assign fetch_word = {fetch_label_q[8], fetch_label_q[7:0] ^ {8{flip_q[fetch_label_q[8]]}}};
  assign wb_word    = {wb_label_q[8], wb_label_q[7:0] ^ {8{flip_q[wb_label_q[8]]}}};

  assign own_access = fetch_valid_q | wb_valid_q;
  assign fin_gnt    = fin_req & (~own_access | force_q);
  assign fetch_go   = fetch_valid_q & ~fin_gnt;
  assign wb_go      = wb_valid_q & ~fetch_valid_q & ~fin_gnt;
  assign wb_free    = ~wb_valid_q | wb_go;
  assign fetch_free = ~fetch_valid_q | fetch_go;
  assign fetch_busy = fetch_valid_q | (fetch_flight_q != 2'd0);

  always_comb begin
    if (fin_gnt) begin
      sums_men  = 1'b1;
      sums_wen  = fin_wen;
      sums_addr = fin_addr;
      sums_din  = fin_wdata;
    end else begin
      sums_men  = own_access;
      sums_wen  = ~fetch_valid_q;
      sums_addr = fetch_valid_q ? fetch_word : wb_word;
      sums_din  = wb_sums_q;
    end
  end

  // ----------------------------------------------------------------
  // Lookup stage
  // ----------------------------------------------------------------
  // A miss never waits for the macros. The slot is loaded with the
  // event alone, and when the label has sums in the macros they are
  // fetched and added in later, since saturating sums of non-negative
  // fields may be added in any order. The write-back register keeps its
  // word after the write, and a label still held there is swapped back
  // into the slot instead, so a fetch never finds its label waiting for
  // a write.
  logic          out_free;
  logic          is_event;
  logic          is_end;
  logic          merge_next;
  logic          in_wb;
  logic          miss;
  logic          take_hit;
  logic          take_new;
  logic          take_old;
  logic          take_swap;
  logic          allocate;
  logic          evict;
  logic          flush_one;
  logic          emit_end;
  logic          emit_record;
  logic [3:0]    ends_q;
  logic          touch;
  logic [SW-1:0] touch_slot;
  logic          p2_valid_q;
  logic [SW-1:0] p2_slot_q;
  logic          init_valid_q;
  logic [SW-1:0] init_slot_q;
  logic [11:0]   p2_intensity_q;
  logic [21:0]   p2_row_q;
  logic [21:0]   p2_col_q;

  // The add stage is kept free for a fetched word the cycle it returns,
  // so neither a hit nor a swap is taken the cycle before. A new slot is
  // loaded past the adder, through the swap path a cycle after its miss,
  // so a miss may be taken then and a swap waits for that cycle. The
  // frame end may leave in the cycle of the last write, since the
  // finalizer reads no sums of a frame before it has taken its end.
  assign merge_next  = fetch_flight_q[0];
  assign out_free    = ~frame_valid | frame_ready;
  assign is_event    = p1_valid_q & (p1_kind_q == TOKEN_EVENT);
  assign is_end      = p1_valid_q & (p1_kind_q == TOKEN_END);
  assign in_wb       = wb_keep_q & (wb_label_q == p1_label);
  assign miss        = is_event & ~hit & ~slot_pending_q[victim];
  assign take_hit    = is_event & hit & ~merge_next;
  assign take_swap   = miss & in_wb & ~merge_next & ~init_valid_q;
  assign take_new    = miss & ~in_wb & p1_new_q & (~slot_valid_q[victim] | wb_free);
  assign take_old    = miss & ~in_wb & ~p1_new_q & (~slot_valid_q[victim] | wb_free) & fetch_free;
  assign allocate    = take_new | take_old | take_swap;
  assign evict       = allocate & slot_valid_q[victim];
  assign flush_one   = is_end & ~p2_valid_q & ~init_valid_q & any_flush & wb_free;
  assign emit_end    = is_end & ~p2_valid_q & ~init_valid_q & ~any_valid & wb_free & ~fetch_busy &
                       (ends_q != 4'd0) & out_free;
  assign emit_record = p1_valid_q & ~is_event & ~is_end & out_free;
  assign p1_advance  = take_hit | allocate | emit_end | emit_record;
  assign touch       = take_hit | allocate;
  assign touch_slot  = take_hit ? hit_slot : victim;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid_q   <= 1'b0;
      init_valid_q <= 1'b0;
    end else if (restart) begin
      p2_valid_q   <= 1'b0;
      init_valid_q <= 1'b0;
    end else begin
      p2_valid_q   <= take_hit | take_swap;
      init_valid_q <= take_new | take_old;
    end
  end

  // A fetched word takes the add stage like an event, with its slot
  // loaded a cycle ahead.
  always_ff @(posedge clk) begin
    if (merge_next) begin
      p2_slot_q <= flight_slot_q;
    end
    if (take_hit || take_swap) begin
      p2_slot_q <= touch_slot;
    end
    if (take_new || take_old) begin
      init_slot_q <= victim;
    end
    if (touch) begin
      p2_intensity_q <= p1_intensity;
      p2_row_q       <= {5'd0, p1_row_low_q} + {p1_row_high_q, 5'd0};
      p2_col_q       <= {5'd0, p1_col_low_q} + {p1_col_high_q, 5'd0};
    end
  end

  // ----------------------------------------------------------------
  // Write-back, fetch and end bookkeeping
  // ----------------------------------------------------------------
  logic [SW-1:0] out_slot;

  assign out_slot = flush_one ? flush_slot : victim;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid_q     <= 1'b0;
      wb_keep_q      <= 1'b0;
      fetch_valid_q  <= 1'b0;
      fetch_flight_q <= '0;
      denied_q       <= '0;
      force_q        <= 1'b0;
      ends_q         <= '0;
      flip_q         <= '0;
    end else if (restart) begin
      wb_valid_q     <= 1'b0;
      wb_keep_q      <= 1'b0;
      fetch_valid_q  <= 1'b0;
      fetch_flight_q <= '0;
      denied_q       <= '0;
      force_q        <= 1'b0;
      ends_q         <= '0;
      flip_q         <= '0;
    end else begin
      if (emit_end && p1_payload_q[25:17] != 9'd0) begin
        flip_q[p1_payload_q[16]] <= ~flip_q[p1_payload_q[16]];
      end
      wb_valid_q     <= evict | flush_one | (wb_valid_q & ~wb_go & ~take_swap);
      wb_keep_q      <= evict | flush_one | (wb_keep_q & ~take_swap & ~emit_end);
      fetch_valid_q  <= take_old | (fetch_valid_q & ~fetch_go);
      fetch_flight_q <= {fetch_flight_q[0], fetch_go};
      denied_q       <= (fin_req & ~fin_gnt) ? denied_q + 1'b1 : '0;
      force_q        <= fin_req & ~fin_gnt & (denied_q == DW'(FORCE_AFTER - 1));
      ends_q         <= ends_q + {3'd0, end_seen} - {3'd0, emit_end};
    end
  end

  always_ff @(posedge clk) begin
    if (evict || flush_one) begin
      wb_label_q <= slot_label_q[out_slot];
      wb_sums_q  <= slot_sums_q[out_slot];
    end
    if (take_old) begin
      fetch_label_q <= p1_label;
      fetch_slot_q  <= victim;
    end
    flight_slot_q <= fetch_slot_q;
  end

  // ----------------------------------------------------------------
  // Slot valid bits, pending fetches and ranks
  // ----------------------------------------------------------------
  // A slot in the add stage or being loaded is never the oldest, and a
  // slot waiting for its fetched word is never chosen, so neither is the
  // victim of the lookup stage. A miss on an old label is ranked at
  // INSERT_RANK instead of first, so when more labels take turns than
  // there are slots the ones above it keep hitting. INSERT_RANK must be
  // below SLOTS - 1.
  logic merge;
  logic insert_low;

  assign merge      = fetch_flight_q[1];
  assign insert_low = take_old & (slot_rank_q[victim] >= SW'(INSERT_RANK));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q   <= '0;
      slot_pending_q <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_rank_q[s] <= SW'(s);
      end
    end else if (restart) begin
      slot_valid_q   <= '0;
      slot_pending_q <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_rank_q[s] <= SW'(s);
      end
    end else begin
      if (flush_one) begin
        slot_valid_q[flush_slot] <= 1'b0;
      end
      if (allocate) begin
        slot_valid_q[victim] <= 1'b1;
      end
      if (merge) begin
        slot_pending_q[p2_slot_q] <= 1'b0;
      end
      if (take_old) begin
        slot_pending_q[victim] <= 1'b1;
      end
      if (touch) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_rank_q[s] < slot_rank_q[touch_slot] &&
              (!insert_low || slot_rank_q[s] >= SW'(INSERT_RANK))) begin
            slot_rank_q[s] <= slot_rank_q[s] + 1'b1;
          end
        end
        slot_rank_q[touch_slot] <= insert_low ? SW'(INSERT_RANK) : '0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Add stage
  // ----------------------------------------------------------------
  // One 32-bit saturating add per field, so back-to-back events of one
  // label accumulate every cycle. A fetched word is added from the read
  // register of the macros.
  logic [127:0] add_base;
  logic [127:0] add_term;
  logic [127:0] add_result;
  logic [127:0] event_term;
  logic [127:0] load_word;

  assign event_term = {10'd0, p2_col_q, 10'd0, p2_row_q, 20'd0, p2_intensity_q, 32'd1};
  assign load_word  = init_valid_q ? event_term : wb_sums_q;
  assign add_base   = slot_sums_q[p2_slot_q];
  assign add_term   = merge ? sums_dout : event_term;
  assign add_result = {sat_add(add_base[127:96], add_term[127:96]),
                       sat_add(add_base[95:64],  add_term[95:64]),
                       sat_add(add_base[63:32],  add_term[63:32]),
                       sat_add(add_base[31:0],   add_term[31:0])};

  // ----------------------------------------------------------------
  // Slot labels and sums
  // ----------------------------------------------------------------
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic         swap_in;
    logic         load_in;
    logic         label_enable;
    logic         sums_enable;
    logic         label_clk;
    logic         sums_clk;
    logic [8:0]   label;
    logic [127:0] sums;

    assign swap_in      = take_swap & (victim == SW'(s));
    assign load_in      = swap_in | (init_valid_q & (init_slot_q == SW'(s)));
    assign label_enable = allocate & (victim == SW'(s));
    assign sums_enable  = ((p2_valid_q | merge) & (p2_slot_q == SW'(s))) | load_in;

    flc_clock_gate u_label_clock_gate (
      .clk         (clk),
      .enable      (label_enable),
      .test_enable (scan_en),
      .gated_clk   (label_clk)
    );

    flc_clock_gate u_sums_clock_gate (
      .clk         (clk),
      .enable      (sums_enable),
      .test_enable (scan_en),
      .gated_clk   (sums_clk)
    );

    always_ff @(posedge label_clk) begin
      label <= p1_label;
    end

    always_ff @(posedge sums_clk) begin
      sums <= load_in ? load_word : add_result;
    end

    assign slot_label_q[s] = label;
    assign slot_sums_q[s]  = sums;
  end

  // ----------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_item  <= '0;
    end else if (restart) begin
      frame_valid <= 1'b0;
      frame_item  <= '0;
    end else if (out_free) begin
      frame_valid <= emit_end | emit_record;
      if (emit_end) begin
        frame_item.is_record <= 1'b0;
        frame_item.record    <= '0;
        frame_item.frame     <= p1_payload_q[15:0];
        frame_item.half      <= p1_payload_q[16];
        frame_item.labels    <= p1_payload_q[25:17];
      end else if (emit_record) begin
        frame_item.is_record <= 1'b1;
        frame_item.record    <= p1_payload_q;
        frame_item.frame     <= '0;
        frame_item.half      <= 1'b0;
        frame_item.labels    <= '0;
      end
    end
  end

  assign release_valid = frame_valid & frame_ready & ~frame_item.is_record &
                         (frame_item.labels != 9'd0);
  assign release_half  = frame_item.half;
  assign idle          = ~p1_valid_q & ~p2_valid_q & ~init_valid_q & ~wb_valid_q & ~fetch_busy &
                         ~frame_valid;

endmodule
