// ------------------------------------------------------------------
// flc_former_accum.sv    Per-label sums with the accumulator cache
// ------------------------------------------------------------------

module flc_former_accum #(
  parameter int  SLOTS = 4,
  localparam int SW    = $clog2(SLOTS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    restart,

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
        any_valid  = 1'b1;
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
  logic [8:0]    wb_label_q;
  logic [127:0]  wb_sums_q;
  logic          fetch_valid_q;
  logic [8:0]    fetch_label_q;
  logic [SW-1:0] fetch_slot_q;
  logic [1:0]    fetch_flight_q;
  logic          fetch_busy;
  logic [1:0]    denied_q;
  logic          own_access;
  logic          fetch_go;
  logic          wb_go;
  logic          wb_free;

  // The finalizer is refused for at most two cycles in a row: after two
  // refusals it takes the macros and the former's access waits.
  assign own_access = fetch_valid_q | wb_valid_q;
  assign fin_gnt    = fin_req & (~own_access | (denied_q == 2'd2));
  assign fetch_go   = fetch_valid_q & ~fin_gnt;
  assign wb_go      = wb_valid_q & ~fetch_valid_q & ~fin_gnt;
  assign wb_free    = ~wb_valid_q | wb_go;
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
      sums_addr = fetch_valid_q ? fetch_label_q : wb_label_q;
      sums_din  = wb_sums_q;
    end
  end

  // ----------------------------------------------------------------
  // Lookup stage
  // ----------------------------------------------------------------
  logic          out_free;
  logic          is_event;
  logic          is_end;
  logic          take_hit;
  logic          take_new;
  logic          start_fetch;
  logic          evict;
  logic          flush_one;
  logic          emit_end;
  logic          emit_record;
  logic [3:0]    ends_q;
  logic          touch;
  logic [SW-1:0] touch_slot;
  logic          p2_valid_q;
  logic [SW-1:0] p2_slot_q;
  logic          p2_init_q;
  logic [11:0]   p2_intensity_q;
  logic [21:0]   p2_row_q;
  logic [21:0]   p2_col_q;

  assign out_free    = ~frame_valid | frame_ready;
  assign is_event    = p1_valid_q & (p1_kind_q == TOKEN_EVENT);
  assign is_end      = p1_valid_q & (p1_kind_q == TOKEN_END);
  assign take_hit    = is_event & hit;
  assign take_new    = is_event & ~hit & p1_new_q & (~slot_valid_q[victim] | wb_free);
  assign start_fetch = is_event & ~hit & ~p1_new_q & ~fetch_busy & wb_free;
  assign evict       = (take_new | start_fetch) & slot_valid_q[victim];
  assign flush_one   = is_end & ~p2_valid_q & any_valid & wb_free;
  assign emit_end    = is_end & ~p2_valid_q & ~any_valid & ~wb_valid_q & ~fetch_busy &
                       (ends_q != 4'd0) & out_free;
  assign emit_record = p1_valid_q & ~is_event & ~is_end & out_free;
  assign p1_advance  = take_hit | take_new | emit_end | emit_record;
  assign touch       = take_hit | take_new;
  assign touch_slot  = take_hit ? hit_slot : victim;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid_q <= 1'b0;
    end else if (restart) begin
      p2_valid_q <= 1'b0;
    end else begin
      p2_valid_q <= touch;
    end
  end

  always_ff @(posedge clk) begin
    if (touch) begin
      p2_slot_q      <= touch_slot;
      p2_init_q      <= take_new;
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
      fetch_valid_q  <= 1'b0;
      fetch_flight_q <= '0;
      denied_q       <= '0;
      ends_q         <= '0;
    end else if (restart) begin
      wb_valid_q     <= 1'b0;
      fetch_valid_q  <= 1'b0;
      fetch_flight_q <= '0;
      denied_q       <= '0;
      ends_q         <= '0;
    end else begin
      wb_valid_q     <= evict | flush_one | (wb_valid_q & ~wb_go);
      fetch_valid_q  <= start_fetch | (fetch_valid_q & ~fetch_go);
      fetch_flight_q <= {fetch_flight_q[0], fetch_go};
      denied_q       <= (fin_req & ~fin_gnt) ? denied_q + 2'd1 : 2'd0;
      ends_q         <= ends_q + {3'd0, end_seen} - {3'd0, emit_end};
    end
  end

  always_ff @(posedge clk) begin
    if (evict || flush_one) begin
      wb_label_q <= slot_label_q[out_slot];
      wb_sums_q  <= slot_sums_q[out_slot];
    end
    if (start_fetch) begin
      fetch_label_q <= p1_label;
      fetch_slot_q  <= victim;
    end
  end

  // ----------------------------------------------------------------
  // Slot tags, ranks and sums
  // ----------------------------------------------------------------
  // A new label starts from zero and never reads the macros. The slot
  // in the add stage is always the most recent one, so it is never the
  // victim of the lookup stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_rank_q[s] <= SW'(s);
      end
    end else if (restart) begin
      slot_valid_q <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_rank_q[s] <= SW'(s);
      end
    end else begin
      if (evict) begin
        slot_valid_q[victim] <= 1'b0;
      end
      if (flush_one) begin
        slot_valid_q[flush_slot] <= 1'b0;
      end
      if (take_new) begin
        slot_valid_q[victim] <= 1'b1;
      end
      if (fetch_flight_q[1]) begin
        slot_valid_q[fetch_slot_q] <= 1'b1;
      end
      if (touch) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_rank_q[s] < slot_rank_q[touch_slot]) begin
            slot_rank_q[s] <= slot_rank_q[s] + 1'b1;
          end
        end
        slot_rank_q[touch_slot] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_new) begin
      slot_label_q[victim] <= p1_label;
    end
    if (fetch_flight_q[1]) begin
      slot_label_q[fetch_slot_q] <= fetch_label_q;
    end
  end

  // ----------------------------------------------------------------
  // Add stage
  // ----------------------------------------------------------------
  // One 32-bit saturating add per field, so back-to-back events of one
  // label accumulate every cycle.
  logic [127:0] add_base;
  logic [127:0] add_result;

  assign add_base   = p2_init_q ? 128'd0 : slot_sums_q[p2_slot_q];
  assign add_result = {sat_add(add_base[127:96], {10'd0, p2_col_q}),
                       sat_add(add_base[95:64],  {10'd0, p2_row_q}),
                       sat_add(add_base[63:32],  {20'd0, p2_intensity_q}),
                       sat_add(add_base[31:0],   32'd1)};

  always_ff @(posedge clk) begin
    if (p2_valid_q) begin
      slot_sums_q[p2_slot_q] <= add_result;
    end
    if (fetch_flight_q[1]) begin
      slot_sums_q[fetch_slot_q] <= sums_dout;
    end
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
  assign idle          = ~p1_valid_q & ~p2_valid_q & ~wb_valid_q & ~fetch_busy & ~frame_valid;

endmodule
