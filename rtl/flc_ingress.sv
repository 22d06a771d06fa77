// ------------------------------------------------------------------
// flc_ingress.sv    Input register, order checks and answers
// ------------------------------------------------------------------

module flc_ingress (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            restart,
  input  logic            scan_en,

  input  logic [63:0]     s_axis_tdata,
  input  logic            s_axis_tvalid,
  output logic            s_axis_tready,

  output logic            item_valid,
  input  logic            item_ready,
  output flc_pkg::item_t  item,

  output logic            ahead_valid,
  output logic [9:0]      ahead_row,
  output logic [9:0]      ahead_col,

  input  logic            bist_hold,
  output logic            parked
);

  import flc_pkg::*;

  localparam int DEPTH = 4;

  // ----------------------------------------------------------------
  // Pin register
  // ----------------------------------------------------------------
  // The stream pins go straight into flops because the input delay
  // leaves little of the cycle. The handshake is resolved behind them.
  logic [63:0] pin_data_q;
  logic        pin_valid_q;
  logic        pin_ready_q;
  logic        pin_beat;

  always_ff @(posedge clk) begin
    pin_data_q <= s_axis_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      pin_ready_q <= 1'b0;
    end else begin
      pin_valid_q <= s_axis_tvalid;
      pin_ready_q <= s_axis_tready;
    end
  end

  assign pin_beat = pin_valid_q & pin_ready_q;

  // ----------------------------------------------------------------
  // Beat queue
  // ----------------------------------------------------------------
  logic [63:0] queue_data [DEPTH];
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [2:0]  count_q;
  logic        pop;
  logic [63:0] beat;
  logic        beat_present;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [63:0] data;

    assign entry_enable = pin_beat & (write_pointer_q == 2'(i));

    flc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= pin_data_q;
    end

    assign queue_data[i] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else if (restart) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (pin_beat) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_q + 3'(pin_beat) - 3'(pop);
    end
  end

  assign beat         = queue_data[read_pointer_q];
  assign beat_present = count_q != 3'd0;

  // ----------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------
  // A beat accepted now and one more accepted next cycle must still
  // fit in the queue without any pop.
  logic open_q;
  logic held_q;
  logic ready_d;

  always_comb begin
    if (bist_hold) begin
      // One beat at a time, until no frame is open and none is held
      ready_d = ~s_axis_tready & ~pin_beat & (count_q == 3'd0) & (open_q | held_q);
    end else begin
      ready_d = ({1'b0, count_q} + 4'(pin_beat) + 4'(s_axis_tready)) <= 4'(DEPTH - 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else if (restart) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_d;
    end
  end

  // ----------------------------------------------------------------
  // Order state
  // ----------------------------------------------------------------
  // frame_time holds the open frame inside a frame and the last
  // closed frame between frames.
  logic        known_q;
  logic [15:0] frame_time_q;
  logic        end_lost_q;
  logic [19:0] last_position_q;
  logic [63:0] held_data_q;

  // ----------------------------------------------------------------
  // Beat fields
  // ----------------------------------------------------------------
  logic [1:0]  beat_kind;
  logic [15:0] beat_time;
  logic [19:0] beat_position;
  logic        beat_timed;
  logic [1:0]  held_kind;
  logic [15:0] held_time;
  logic [15:0] difference;
  logic        confirm;
  logic        in_order;
  logic        is_next;
  logic        is_same;
  logic        ahead_between;
  logic        ahead_inside;

  assign beat_kind     = beat[63:62];
  assign beat_time     = beat[47:32];
  assign beat_position = beat[31:12];
  assign beat_timed    = (beat_kind == KIND_EVENT) | (beat_kind == KIND_END);
  assign held_kind     = held_data_q[63:62];
  assign held_time     = held_data_q[47:32];

  assign difference    = beat_time - frame_time_q;
  assign is_same       = difference == 16'd0;
  assign is_next       = difference == 16'd1;
  assign ahead_between = (difference >= 16'd2) & (difference <= 16'h8000);
  assign ahead_inside  = ~is_same & ~difference[15];
  assign confirm       = held_q & beat_timed & (beat_time == held_time);
  assign in_order      = beat_position > last_position_q;

  // ----------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------
  function automatic logic [63:0] error_record(logic [3:0] code, logic [1:0] kind, logic [47:0] payload);
    return {REC_ERROR, code, 6'd0, kind, payload};
  endfunction

  function automatic logic [63:0] end_beat(logic [15:0] time_value);
    return {KIND_END, 14'd0, time_value, 32'd0};
  endfunction

  // ----------------------------------------------------------------
  // Step
  // ----------------------------------------------------------------
  // Each step sends at most one item. A held beat is settled by the
  // beat behind it over one to three steps before that beat is taken,
  // and the beat stays at the queue head until its own step.
  logic        output_free;
  logic        step;
  logic        send;
  logic [1:0]  send_kind;
  logic [63:0] send_data;
  logic        open_d;
  logic        held_d;
  logic        known_d;
  logic        end_lost_d;
  logic [15:0] frame_time_d;
  logic [19:0] last_position_d;
  logic        hold_beat;

  assign output_free = ~item_valid | item_ready;
  assign step        = beat_present & output_free;

  always_comb begin
    send            = 1'b0;
    send_kind       = ITEM_RECORD;
    send_data       = '0;
    pop             = 1'b0;
    hold_beat       = 1'b0;
    open_d          = open_q;
    held_d          = held_q;
    known_d         = known_q;
    end_lost_d      = end_lost_q;
    frame_time_d    = frame_time_q;
    last_position_d = last_position_q;

    if (held_q && !confirm) begin
      // Held beat not confirmed
      send      = 1'b1;
      send_data = error_record(ERR_JUMP, held_kind, held_data_q[47:0]);
      held_d    = 1'b0;
    end else if (held_q && open_q && !end_lost_q) begin
      // Confirmed ahead of the open frame: its end is lost
      send       = 1'b1;
      send_data  = error_record(ERR_ENDLOST, KIND_END, {frame_time_q, 32'd0});
      end_lost_d = 1'b1;
    end else if (held_q && open_q) begin
      send       = 1'b1;
      send_kind  = ITEM_END;
      send_data  = end_beat(frame_time_q);
      open_d     = 1'b0;
      end_lost_d = 1'b0;
    end else if (held_q) begin
      // Confirmed held beat taken between frames
      send         = 1'b1;
      held_d       = 1'b0;
      known_d      = 1'b1;
      frame_time_d = held_time;
      if (held_kind == KIND_EVENT) begin
        send_kind       = ITEM_EVENT;
        send_data       = held_data_q;
        open_d          = 1'b1;
        last_position_d = held_data_q[31:12];
      end else begin
        send_kind = ITEM_END;
        send_data = end_beat(held_time);
      end
    end else begin
      pop = 1'b1;
      unique case (beat_kind)
        KIND_BAD: begin
          send      = 1'b1;
          send_data = error_record(ERR_KIND, beat_kind, beat[47:0]);
        end
        KIND_CONFIG: begin
          send = 1'b1;
          if (open_q) begin
            send_data = error_record(ERR_CONFIG, beat_kind, beat[47:0]);
          end else begin
            send_data = {REC_ANSWER, 12'd0, beat[47:0]};
          end
        end
        default: begin
          if (!open_q) begin
            if (!known_q || is_next) begin
              send         = 1'b1;
              known_d      = 1'b1;
              frame_time_d = beat_time;
              if (beat_kind == KIND_EVENT) begin
                send_kind       = ITEM_EVENT;
                send_data       = beat;
                open_d          = 1'b1;
                last_position_d = beat_position;
              end else begin
                send_kind = ITEM_END;
                send_data = end_beat(beat_time);
              end
            end else if (ahead_between) begin
              hold_beat = 1'b1;
            end else begin
              send      = 1'b1;
              send_data = error_record(ERR_LATE, beat_kind, beat[47:0]);
            end
          end else begin
            if (is_same && beat_kind == KIND_END) begin
              send      = 1'b1;
              send_kind = ITEM_END;
              send_data = end_beat(beat_time);
              open_d    = 1'b0;
            end else if (is_same && in_order) begin
              send            = 1'b1;
              send_kind       = ITEM_EVENT;
              send_data       = beat;
              last_position_d = beat_position;
            end else if (is_same) begin
              send      = 1'b1;
              send_data = error_record(ERR_ORDER, beat_kind, beat[47:0]);
            end else if (ahead_inside) begin
              hold_beat = 1'b1;
            end else begin
              send      = 1'b1;
              send_data = error_record(ERR_LATE, beat_kind, beat[47:0]);
            end
          end
        end
      endcase
      held_d = hold_beat;
    end

    if (!step) begin
      send = 1'b0;
      pop  = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      known_q      <= 1'b0;
      frame_time_q <= '0;
    end else if (step) begin
      known_q      <= known_d;
      frame_time_q <= frame_time_d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q     <= 1'b0;
      held_q     <= 1'b0;
      end_lost_q <= 1'b0;
    end else if (restart) begin
      open_q     <= 1'b0;
      held_q     <= 1'b0;
      end_lost_q <= 1'b0;
    end else if (step) begin
      open_q     <= open_d;
      held_q     <= held_d;
      end_lost_q <= end_lost_d;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      last_position_q <= last_position_d;
    end
    if (step && hold_beat) begin
      held_data_q <= beat;
    end
  end

  // ----------------------------------------------------------------
  // Item register
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (restart) begin
      item_valid <= 1'b0;
    end else if (output_free) begin
      item_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      item.kind <= send_kind;
      item.data <= send_data;
    end
  end

  // ----------------------------------------------------------------
  // Next event hint
  // ----------------------------------------------------------------
  // A confirmed held event is sent before the beat at the queue head.
  // The hint may name an event that is then dropped.
  always_comb begin
    if (confirm && held_kind == KIND_EVENT) begin
      ahead_valid = 1'b1;
      ahead_row   = held_data_q[31:22];
      ahead_col   = held_data_q[21:12];
    end else begin
      ahead_valid = beat_present & (beat_kind == KIND_EVENT);
      ahead_row   = beat[31:22];
      ahead_col   = beat[21:12];
    end
  end

  // ----------------------------------------------------------------
  // Parking for BIST
  // ----------------------------------------------------------------
  assign parked = bist_hold & ~s_axis_tready & ~pin_beat & ~beat_present
                & ~open_q & ~held_q & ~item_valid;

endmodule
