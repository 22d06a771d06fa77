// ------------------------------------------------------------------
// flc_former_label.sv    Event labeller with the two-row label lists
// ------------------------------------------------------------------

module flc_former_label (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                restart,

  input  logic                item_valid,
  output logic                item_ready,
  input  flc_pkg::item_t      item,
  input  logic                ahead_valid,
  input  logic [9:0]          ahead_row,
  input  logic [9:0]          ahead_col,

  input  logic [1:0]          half_busy,
  input  logic [1:0]          half_full,
  input  logic [1:0]          half_matched,
  input  logic [1:0][8:0]     walk_free,
  input  logic                release_valid,
  input  logic                release_half,

  // Row buffers, index 0 is A and 1 is B; bits 15:0 even macro, 31:16 odd macro
  output logic [1:0]          list_men,
  output logic [1:0]          list_wen,
  output logic [1:0][8:0]     list_addr,
  output logic [1:0][31:0]    list_din,
  input  logic [1:0][31:0]    list_dout,

  output logic                token_valid,
  input  logic                token_ready,
  output logic [66:0]         token_data,

  output logic                op_valid,
  input  logic                op_ready,
  output logic [19:0]         op_data,

  output logic                idle
);

  import flc_pkg::*;

  // ----------------------------------------------------------------
  // Formats
  // ----------------------------------------------------------------
  // Token to the accumulator: {kind[1:0], new label, payload[63:0]}
  //   event  : label[8:0], row[18:9], column[28:19], intensity[40:29]
  //   end    : frame[15:0], half[16], labels[25:17]
  //   record : the 64-bit record
  // Parent operation: {kind[1:0], a[8:0], b[8:0]}, with a < b in a union
  localparam logic [1:0] TOKEN_EVENT  = 2'd0;
  localparam logic [1:0] TOKEN_END    = 2'd1;
  localparam logic [1:0] TOKEN_RECORD = 2'd2;

  localparam logic [1:0] OP_INIT  = 2'd0;
  localparam logic [1:0] OP_UNION = 2'd1;
  localparam logic [1:0] OP_END   = 2'd2;

  localparam int DEPTH = 6;
  localparam int HEADS = 4;

  // One list entry: a column pair with the labels of both columns
  typedef struct packed {
    logic [8:0] pair;
    logic       even_valid;
    logic [8:0] even_label;
    logic       odd_valid;
    logic [8:0] odd_label;
  } entry_t;

  // ----------------------------------------------------------------
  // State
  // ----------------------------------------------------------------
  logic              parity_q,        parity_n;
  logic [8:0]        label_count_q,   label_count_n;
  logic              half_q,          half_n;
  logic              half_set_q,      half_set_n;
  logic              last_half_q,     last_half_n;
  logic [1:0][1:0]   ended_q,         ended_n;
  logic [1:0][8:0]   labels_old_q,    labels_old_n;
  logic [1:0]        half_ok_q;
  logic              better_q;
  logic              half_sel;
  logic              release_hold_q;
  logic              release_half_q;

  logic              cur_buf_q,       cur_buf_n;
  logic [1:0]        tag_valid_q,     tag_valid_n;
  logic [1:0]        tag_parity_q,    tag_parity_n;
  logic [1:0][9:0]   tag_row_q,       tag_row_n;
  logic [10:0]       row_next_q,      row_next_n;
  logic [1:0][9:0]   list_count_q,    list_count_n;
  entry_t [1:0][HEADS-1:0] head_q,   head_n;
  entry_t [1:0]      tail_q,          tail_n;

  logic              last_valid_q,    last_valid_n;
  logic [10:0]       last_next_q,     last_next_n;
  logic [8:0]        last_label_q,    last_label_n;
  logic              alias_valid_q,   alias_valid_n;
  logic [8:0]        alias_from_q,    alias_from_n;
  logic [8:0]        alias_to_q,      alias_to_n;

  logic              prev_active_q,   prev_active_n;
  logic              prev_buf_q,      prev_buf_n;
  logic [9:0]        prev_count_q,    prev_count_n;
  logic [9:0]        read_ptr_q,      read_ptr_n;
  logic [9:0]        floor_q,         floor_n;
  logic [2:0]        req_valid_q,     req_valid_n;
  logic [2:0]        req_tail_q,      req_tail_n;
  logic [8:0]        req_addr_q,      req_addr_n;
  entry_t [DEPTH-1:0] fifo_q,         fifo_n;
  logic [2:0]        fifo_count_q,    fifo_count_n;

  logic              write_valid_q,   write_valid_n;
  logic              write_buf_q,     write_buf_n;
  logic [8:0]        write_addr_q,    write_addr_n;
  entry_t            write_entry_q,   write_entry_n;

  // ----------------------------------------------------------------
  // Item fields
  // ----------------------------------------------------------------
  logic        is_event;
  logic        is_end;
  logic        is_record;
  logic [9:0]  row;
  logic [9:0]  col;
  logic [11:0] intensity;
  logic [8:0]  pair;
  logic        odd;
  logic [8:0]  pair_dec;
  logic [9:0]  pair_high;

  assign is_event  = item_valid & (item.kind == ITEM_EVENT);
  assign is_end    = item_valid & (item.kind == ITEM_END);
  assign is_record = item_valid & ~is_event & ~is_end;
  assign row       = item.data[31:22];
  assign col       = item.data[21:12];
  assign intensity = item.data[11:0];
  assign pair      = col[9:1];
  assign odd       = col[0];
  assign pair_dec  = pair - 9'd1;
  assign pair_high = odd ? {1'b0, pair} + 10'd1 : {1'b0, pair};

  // ----------------------------------------------------------------
  // Row change and previous list
  // ----------------------------------------------------------------
  logic       new_row;
  logic       switching;
  logic       prev_ok;
  logic [9:0] head_count;

  assign new_row    = ~tag_valid_q[cur_buf_q] | (tag_row_q[cur_buf_q] != row);
  assign switching  = is_event & new_row;
  assign prev_ok    = tag_valid_q[cur_buf_q] & (tag_parity_q[cur_buf_q] == parity_q) &
                      (row_next_q == {1'b0, row});
  assign head_count = list_count_q[cur_buf_q];

  // ----------------------------------------------------------------
  // Window on the previous list
  // ----------------------------------------------------------------
  // At a row change the window comes straight from the head registers
  // of the row just closed, so the first event of a row costs no cycle.
  // The first HEADS entries of a list live in registers and never in
  // the macro, which also hides the read latency after a row change.
  entry_t win0;
  entry_t win1;
  logic   win0_valid;
  logic   win1_valid;
  logic   win_done;

  assign win0       = switching ? head_q[cur_buf_q][0] : fifo_q[0];
  assign win1       = switching ? head_q[cur_buf_q][1] : fifo_q[1];
  assign win0_valid = switching ? prev_ok & (head_count != 10'd0) : (fifo_count_q != 3'd0);
  assign win1_valid = switching ? prev_ok & (head_count > 10'd1)  : (fifo_count_q > 3'd1);
  assign win_done   = switching ? ~prev_ok | (head_count < 10'd3) :
                      ~prev_active_q | ((read_ptr_q >= prev_count_q) & (req_valid_q == 3'd0));

  logic below0;
  logic below1;
  logic at_low0;
  logic at_high0;
  logic at_high1;
  logic past_high0;

  assign below0     = odd ? (win0.pair < pair) : ((pair != 9'd0) & (win0.pair < pair_dec));
  assign below1     = odd ? (win1.pair < pair) : ((pair != 9'd0) & (win1.pair < pair_dec));
  assign at_low0    = odd ? (win0.pair == pair) : ((pair != 9'd0) & (win0.pair == pair_dec));
  assign at_high0   = {1'b0, win0.pair} == pair_high;
  assign at_high1   = {1'b0, win1.pair} == pair_high;
  assign past_high0 = {1'b0, win0.pair} >= pair_high;

  logic drop0;
  logic drop1;
  logic window_ready;

  assign drop0        = win0_valid & below0;
  assign drop1        = drop0 & win1_valid & below1;
  assign window_ready = ~drop0 & ((win0_valid & past_high0) | win1_valid | win_done);

  // ----------------------------------------------------------------
  // Neighbours
  // ----------------------------------------------------------------
  logic   low_valid;
  logic   high_valid;
  logic       high_even_valid;
  logic [8:0] high_even_label;
  logic       high_odd_valid;
  logic [8:0] high_odd_label;
  logic   left_valid;
  logic   up_left_valid;
  logic   up_valid;
  logic   up_right_valid;
  logic [8:0] up_left_read;
  logic [8:0] up_read;
  logic [8:0] up_right_read;

  assign low_valid  = win0_valid & at_low0;
  assign high_valid = (win0_valid & at_high0) | (win1_valid & at_high1);
  assign high_even_valid = (win0_valid & at_high0) ? win0.even_valid : win1.even_valid;
  assign high_even_label = (win0_valid & at_high0) ? win0.even_label : win1.even_label;
  assign high_odd_valid  = (win0_valid & at_high0) ? win0.odd_valid  : win1.odd_valid;
  assign high_odd_label  = (win0_valid & at_high0) ? win0.odd_label  : win1.odd_label;
  assign left_valid = ~switching & last_valid_q & (last_next_q == {1'b0, col});

  always_comb begin
    if (odd) begin
      up_left_valid  = low_valid & win0.even_valid;
      up_left_read   = win0.even_label;
      up_valid       = low_valid & win0.odd_valid;
      up_read        = win0.odd_label;
      up_right_valid = high_valid & high_even_valid;
      up_right_read  = high_even_label;
    end else begin
      up_left_valid  = low_valid & win0.odd_valid;
      up_left_read   = win0.odd_label;
      up_valid       = high_valid & high_even_valid;
      up_read        = high_even_label;
      up_right_valid = high_valid & high_odd_valid;
      up_right_read  = high_odd_label;
    end
  end

  // The labels of the last union are one set, so the larger one is read
  // as the smaller. Rows after a merge then carry one label and ask for
  // no further unions between the two.
  logic [8:0] left_label;
  logic [8:0] up_left_label;
  logic [8:0] up_label;
  logic [8:0] up_right_label;

  function automatic logic [8:0] known_label(input logic valid, input logic [8:0] from,
                                             input logic [8:0] to, input logic [8:0] label);
    return (valid && label == from) ? to : label;
  endfunction

  assign left_label     = known_label(alias_valid_q, alias_from_q, alias_to_q, last_label_q);
  assign up_left_label  = known_label(alias_valid_q, alias_from_q, alias_to_q, up_left_read);
  assign up_label       = known_label(alias_valid_q, alias_from_q, alias_to_q, up_read);
  assign up_right_label = known_label(alias_valid_q, alias_from_q, alias_to_q, up_right_read);

  // ----------------------------------------------------------------
  // Label decision
  // ----------------------------------------------------------------
  // The left neighbour, the upper-left and the upper one are already in
  // one set, so only an upper-right neighbour without an upper one can
  // join two sets.
  logic [8:0] chosen_label;
  logic [8:0] join_label;
  logic [8:0] low_label;
  logic [8:0] high_label;
  logic       need_new;
  logic       need_union;
  logic       labels_full;
  logic       drop_event;
  logic [8:0] event_label;
  logic       need_op;

  always_comb begin
    if (left_valid) begin
      chosen_label = left_label;
    end else if (up_valid) begin
      chosen_label = up_label;
    end else if (up_left_valid) begin
      chosen_label = up_left_label;
    end else begin
      chosen_label = up_right_label;
    end
  end

  assign join_label  = left_valid ? left_label : up_left_label;
  assign low_label   = (join_label < up_right_label) ? join_label : up_right_label;
  assign high_label  = (join_label < up_right_label) ? up_right_label : join_label;
  assign need_union  = ~up_valid & up_right_valid & (left_valid | up_left_valid) &
                       (join_label != up_right_label);
  assign need_new    = ~left_valid & ~up_valid & ~up_left_valid & ~up_right_valid;
  assign labels_full = label_count_q[8];
  assign drop_event  = need_new & labels_full;
  assign half_sel    = half_set_q ? half_q : better_q;
  assign event_label = need_new   ? {half_sel, label_count_q[7:0]} :
                       need_union ? low_label : chosen_label;
  assign need_op     = (need_new & ~labels_full) | need_union;

  // A wrong hint is caught when a later event needs a pair left of the
  // last skip, and the list is then read again from its start.
  logic       ahead_usable;
  logic [9:0] ahead_low;
  logic [9:0] item_low;
  logic [9:0] threshold;
  logic       rewind;
  logic       reload;
  logic       reload_buf;
  logic [9:0] reload_count;
  logic       reload_ok;

  assign ahead_usable = ahead_valid & (ahead_row == row) & (ahead_col > col);
  assign ahead_low    = {1'b0, ahead_col[9:1]} - {9'd0, ~ahead_col[0]};
  assign item_low     = (odd | (pair == 9'd0)) ? {1'b0, pair} : {1'b0, pair_dec};
  assign threshold    = ahead_usable ? ahead_low : {1'b0, pair};
  assign rewind       = is_event & ~switching & prev_active_q & (item_low < floor_q);
  assign reload       = switching | rewind;
  assign reload_buf   = switching ? cur_buf_q : prev_buf_q;
  assign reload_count = switching ? head_count : prev_count_q;
  assign reload_ok    = switching ? prev_ok : 1'b1;

  // ----------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------
  logic gate_ok;
  logic take_event;
  logic take_end;
  logic take_record;

  assign gate_ok     = ~need_new | labels_full | half_ok_q[half_sel];
  assign take_event  = is_event & ~rewind & window_ready & gate_ok & token_ready & (~need_op | op_ready);
  assign take_end    = is_end & token_ready & op_ready;
  assign take_record = is_record & token_ready;
  assign item_ready  = take_event | take_end | take_record;

  // ----------------------------------------------------------------
  // Token and parent operation
  // ----------------------------------------------------------------
  logic [63:0] error_record;

  assign error_record = {REC_ERROR, ERR_LABELS, 6'd0, KIND_EVENT, item.data[47:0]};

  always_comb begin
    token_valid = take_event | take_end | take_record;
    token_data  = '0;
    if (is_event) begin
      if (drop_event) begin
        token_data = {TOKEN_RECORD, 1'b0, error_record};
      end else begin
        token_data = {TOKEN_EVENT, need_new, 23'd0, intensity, col, row, event_label};
      end
    end else if (is_end) begin
      token_data = {TOKEN_END, 1'b0, 38'd0, label_count_q, half_q, item.data[47:32]};
    end else begin
      token_data = {TOKEN_RECORD, 1'b0, item.data};
    end
  end

  always_comb begin
    op_valid = (take_event & need_op) | take_end;
    if (is_end) begin
      op_data = {OP_END, 16'd0, label_count_q != 9'd0, half_q};
    end else if (need_new) begin
      op_data = {OP_INIT, event_label, event_label};
    end else begin
      op_data = {OP_UNION, low_label, high_label};
    end
  end

  // ----------------------------------------------------------------
  // Previous list reader and window queue
  // ----------------------------------------------------------------
  entry_t             read_entry;
  entry_t [DEPTH-1:0] base;
  logic [2:0]         base_count;
  logic [1:0]         pop_count;
  logic [2:0]         kept;
  logic [3:0]         occupancy;
  logic               issue;

  always_comb begin
    read_entry.pair       = {list_dout[prev_buf_q][21:19], list_dout[prev_buf_q][5:0]};
    read_entry.even_valid = list_dout[prev_buf_q][15];
    read_entry.even_label = list_dout[prev_buf_q][14:6];
    read_entry.odd_valid  = list_dout[prev_buf_q][31];
    read_entry.odd_label  = list_dout[prev_buf_q][30:22];
    if (req_tail_q[2]) begin
      read_entry = tail_q[prev_buf_q];
    end
  end

  always_comb begin
    base = fifo_q;
    base_count = fifo_count_q;
    if (reload) begin
      for (int i = 0; i < HEADS; i++) begin
        base[i] = head_q[reload_buf][i];
      end
      if (!reload_ok) begin
        base_count = 3'd0;
      end else if (reload_count > 10'(HEADS)) begin
        base_count = 3'(HEADS);
      end else begin
        base_count = reload_count[2:0];
      end
    end

    pop_count = 2'd0;
    if (take_event) begin
      if (win0_valid && {1'b0, win0.pair} < threshold) begin
        pop_count = 2'd1;
        if (win1_valid && {1'b0, win1.pair} < threshold) begin
          pop_count = 2'd2;
        end
      end
    end else if (is_event && !rewind) begin
      pop_count = {drop1, drop0 & ~drop1};
    end

    kept = base_count - {1'b0, pop_count};
    for (int i = 0; i < DEPTH; i++) begin
      fifo_n[i] = base[i];
      if (i + int'(pop_count) < DEPTH) begin
        fifo_n[i] = base[i + int'(pop_count)];
      end
    end
    fifo_count_n = kept;
    if (req_valid_q[2] && !reload) begin
      fifo_n[kept] = read_entry;
      fifo_count_n = kept + 3'd1;
    end

    occupancy = {1'b0, fifo_count_q} + {3'd0, req_valid_q[0]} + {3'd0, req_valid_q[1]} +
                {3'd0, req_valid_q[2]};
    issue = prev_active_q & (read_ptr_q < prev_count_q) & (occupancy < 4'(DEPTH));

    prev_active_n = prev_active_q;
    prev_buf_n    = prev_buf_q;
    prev_count_n  = prev_count_q;
    req_valid_n   = {req_valid_q[1:0], issue};
    req_tail_n    = {req_tail_q[1:0], read_ptr_q == prev_count_q - 10'd1};
    req_addr_n    = read_ptr_q[8:0];
    read_ptr_n    = read_ptr_q + {9'd0, issue};
    if (reload) begin
      prev_active_n = reload_ok;
      prev_buf_n    = reload_buf;
      prev_count_n  = reload_count;
      req_valid_n   = {2'b00, reload_ok & (reload_count > 10'(HEADS))};
      req_tail_n    = {2'b00, reload_count == 10'(HEADS + 1)};
      req_addr_n    = 9'(HEADS);
      read_ptr_n    = (reload_ok & (reload_count > 10'(HEADS))) ? 10'(HEADS + 1) : 10'(HEADS);
    end

    floor_n = floor_q;
    if (take_event) begin
      floor_n = threshold;
    end else if (reload) begin
      floor_n = 10'd0;
    end

    if (take_end) begin
      prev_active_n = 1'b0;
      req_valid_n   = 3'd0;
      fifo_count_n  = 3'd0;
      floor_n       = 10'd0;
    end
  end

  // ----------------------------------------------------------------
  // Current row list, tags and frame state
  // ----------------------------------------------------------------
  logic       target;
  logic [9:0] target_count;
  logic       same_pair;
  entry_t     new_entry;
  logic       store;

  assign target       = switching ? ~cur_buf_q : cur_buf_q;
  assign target_count = switching ? 10'd0 : list_count_q[cur_buf_q];
  assign same_pair    = left_valid & odd;
  assign store        = take_event & ~drop_event;

  always_comb begin
    new_entry            = '0;
    new_entry.pair       = pair;
    new_entry.even_valid = ~odd;
    new_entry.even_label = event_label;
    new_entry.odd_valid  = odd;
    new_entry.odd_label  = event_label;
  end

  always_comb begin
    parity_n       = parity_q;
    label_count_n  = label_count_q;
    half_n         = half_q;
    half_set_n     = half_set_q;
    last_half_n    = last_half_q;
    ended_n        = ended_q;
    labels_old_n   = labels_old_q;
    cur_buf_n      = cur_buf_q;
    tag_valid_n    = tag_valid_q;
    tag_parity_n   = tag_parity_q;
    tag_row_n      = tag_row_q;
    row_next_n     = row_next_q;
    list_count_n   = list_count_q;
    head_n         = head_q;
    tail_n         = tail_q;
    last_valid_n   = last_valid_q;
    last_next_n    = last_next_q;
    last_label_n   = last_label_q;
    alias_valid_n  = alias_valid_q;
    alias_from_n   = alias_from_q;
    alias_to_n     = alias_to_q;
    write_valid_n  = 1'b0;
    write_buf_n    = target;
    write_addr_n   = target_count[8:0] - 9'd1;
    write_entry_n  = tail_q[target];

    if (release_hold_q) begin
      ended_n[release_half_q] = ended_q[release_half_q] - 2'd1;
    end

    // Open the row
    if (switching) begin
      cur_buf_n                = ~cur_buf_q;
      tag_valid_n[~cur_buf_q]  = 1'b1;
      tag_parity_n[~cur_buf_q] = parity_q;
      tag_row_n[~cur_buf_q]    = row;
      row_next_n               = {1'b0, row} + 11'd1;
      list_count_n[~cur_buf_q] = 10'd0;
      last_valid_n             = 1'b0;
    end

    // Label the event and append it to the row's list
    if (take_event) begin
      last_valid_n = ~drop_event;
      last_next_n  = {1'b0, col} + 11'd1;
      last_label_n = event_label;
      if (need_new && !labels_full) begin
        label_count_n = label_count_q + 9'd1;
        half_n        = half_sel;
        half_set_n    = 1'b1;
      end
      if (need_union) begin
        alias_valid_n = 1'b1;
        alias_from_n  = high_label;
        alias_to_n    = low_label;
      end
    end

    if (store) begin
      if (same_pair) begin
        if (target_count <= 10'(HEADS)) begin
          head_n[target][target_count[1:0] - 2'd1].odd_valid = 1'b1;
          head_n[target][target_count[1:0] - 2'd1].odd_label = event_label;
        end else begin
          tail_n[target].odd_valid = 1'b1;
          tail_n[target].odd_label = event_label;
        end
      end else begin
        list_count_n[target] = target_count + 10'd1;
        if (target_count < 10'(HEADS)) begin
          head_n[target][target_count[1:0]] = new_entry;
        end else begin
          tail_n[target] = new_entry;
        end
        write_valid_n = target_count > 10'(HEADS);
      end
    end

    // Close the frame
    if (take_end) begin
      parity_n     = ~parity_q;
      label_count_n = 9'd0;
      tag_valid_n  = 2'b00;
      last_valid_n = 1'b0;
      alias_valid_n = 1'b0;
      half_set_n = 1'b0;
      if (label_count_q != 9'd0) begin
        ended_n[half_q]      = ended_n[half_q] + 2'd1;
        labels_old_n[half_q] = label_count_q;
        last_half_n          = half_q;
      end
    end
  end

  // ----------------------------------------------------------------
  // Labels free in each half
  // ----------------------------------------------------------------
  // A frame maps its labels onto its half in the order opposite to the
  // frame before it there, so its label n takes the word of that frame's
  // label 255 - n. Those words are free once the finalizer's walk, which
  // runs downward, has passed them, and walk_free counts them. A frame
  // that ended but is not yet walked leaves the words above its labels
  // free, and a half that still holds two older frames has none free.
  // A frame takes the half other than the last one unless, when its
  // first label is given, the last frame's half offers more labels, or
  // the other half holds the walk that the matcher paces and the last
  // frame's half offers at least an eighth of its labels.
  logic [1:0][8:0] label_limit;
  logic [1:0][2:0] older;
  logic            preferred;
  logic            allocate;
  logic [8:0]      count_next;
  logic [1:0]      half_ok_n;
  logic            take_other;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      older[h] = {1'b0, ended_q[h]} + {2'd0, half_busy[h]} + {2'd0, half_full[h]};
      if (older[h] > 3'd1) begin
        label_limit[h] = 9'd0;
      end else if (ended_q[h] != 2'd0) begin
        label_limit[h] = 9'd256 - labels_old_q[h];
      end else if (half_busy[h]) begin
        label_limit[h] = walk_free[h];
      end else begin
        label_limit[h] = 9'd256;
      end
    end
    preferred  = ~last_half_q;
    take_other = (label_limit[~preferred] > label_limit[preferred]) |
                 (half_matched[preferred] & ~half_matched[~preferred] & (label_limit[~preferred] != 9'd0) &
                  (label_limit[~preferred] >= {3'd0, label_limit[preferred][8:3]}));
  end

  // The limits come from the registered state, so a frame end blocks the
  // next label for a cycle until they count the frame just ended.
  assign allocate   = take_event & need_new & ~labels_full;
  assign count_next = label_count_q + 9'd1;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (take_end) begin
        half_ok_n[h] = 1'b0;
      end else if (allocate) begin
        half_ok_n[h] = count_next < label_limit[h];
      end else begin
        half_ok_n[h] = label_count_q < label_limit[h];
      end
    end
  end

  // ----------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_q       <= 1'b0;
      label_count_q  <= '0;
      half_q         <= 1'b0;
      half_set_q     <= 1'b0;
      last_half_q    <= 1'b1;
      ended_q        <= '0;
      labels_old_q   <= '0;
      half_ok_q      <= 2'b11;
      better_q       <= 1'b0;
      release_hold_q <= 1'b0;
      release_half_q <= 1'b0;
      cur_buf_q      <= 1'b0;
      tag_valid_q    <= '0;
      tag_parity_q   <= '0;
      tag_row_q      <= '0;
      row_next_q     <= '0;
      list_count_q   <= '0;
      last_valid_q   <= 1'b0;
      last_next_q    <= '0;
      last_label_q   <= '0;
      alias_valid_q  <= 1'b0;
      alias_from_q   <= '0;
      alias_to_q     <= '0;
      prev_active_q  <= 1'b0;
      prev_buf_q     <= 1'b0;
      prev_count_q   <= '0;
      read_ptr_q     <= '0;
      floor_q        <= '0;
      req_valid_q    <= '0;
      req_tail_q     <= '0;
      req_addr_q     <= '0;
      fifo_count_q   <= '0;
      write_valid_q  <= 1'b0;
      write_buf_q    <= 1'b0;
      write_addr_q   <= '0;
    end else if (restart) begin
      parity_q       <= 1'b0;
      label_count_q  <= '0;
      half_q         <= 1'b0;
      half_set_q     <= 1'b0;
      last_half_q    <= 1'b1;
      ended_q        <= '0;
      labels_old_q   <= '0;
      half_ok_q      <= 2'b11;
      better_q       <= 1'b0;
      release_hold_q <= 1'b0;
      release_half_q <= 1'b0;
      cur_buf_q      <= 1'b0;
      tag_valid_q    <= '0;
      tag_parity_q   <= '0;
      tag_row_q      <= '0;
      row_next_q     <= '0;
      list_count_q   <= '0;
      last_valid_q   <= 1'b0;
      last_next_q    <= '0;
      last_label_q   <= '0;
      alias_valid_q  <= 1'b0;
      alias_from_q   <= '0;
      alias_to_q     <= '0;
      prev_active_q  <= 1'b0;
      prev_buf_q     <= 1'b0;
      prev_count_q   <= '0;
      read_ptr_q     <= '0;
      floor_q        <= '0;
      req_valid_q    <= '0;
      req_tail_q     <= '0;
      req_addr_q     <= '0;
      fifo_count_q   <= '0;
      write_valid_q  <= 1'b0;
      write_buf_q    <= 1'b0;
      write_addr_q   <= '0;
    end else begin
      parity_q       <= parity_n;
      label_count_q  <= label_count_n;
      half_q         <= half_n;
      half_set_q     <= half_set_n;
      last_half_q    <= last_half_n;
      ended_q        <= ended_n;
      labels_old_q   <= labels_old_n;
      half_ok_q      <= half_ok_n;
      better_q       <= take_other ? ~preferred : preferred;
      release_hold_q <= release_valid;
      release_half_q <= release_half;
      cur_buf_q      <= cur_buf_n;
      tag_valid_q    <= tag_valid_n;
      tag_parity_q   <= tag_parity_n;
      tag_row_q      <= tag_row_n;
      row_next_q     <= row_next_n;
      list_count_q   <= list_count_n;
      last_valid_q   <= last_valid_n;
      last_next_q    <= last_next_n;
      last_label_q   <= last_label_n;
      alias_valid_q  <= alias_valid_n;
      alias_from_q   <= alias_from_n;
      alias_to_q     <= alias_to_n;
      prev_active_q  <= prev_active_n;
      prev_buf_q     <= prev_buf_n;
      prev_count_q   <= prev_count_n;
      read_ptr_q     <= read_ptr_n;
      floor_q        <= floor_n;
      req_valid_q    <= req_valid_n;
      req_tail_q     <= req_tail_n;
      req_addr_q     <= req_addr_n;
      fifo_count_q   <= fifo_count_n;
      write_valid_q  <= write_valid_n;
      write_buf_q    <= write_buf_n;
      write_addr_q   <= write_addr_n;
    end
  end

  always_ff @(posedge clk) begin
    head_q        <= head_n;
    tail_q        <= tail_n;
    fifo_q        <= fifo_n;
    write_entry_q <= write_entry_n;
  end

  // ----------------------------------------------------------------
  // Row buffer macros
  // ----------------------------------------------------------------
  // Writes go to the current row's buffer and reads to the previous
  // one, so the two never meet on one macro.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      list_wen[b]  = write_valid_q & (write_buf_q == 1'(b));
      list_men[b]  = list_wen[b] | (req_valid_q[0] & (prev_buf_q == 1'(b)));
      list_addr[b] = list_wen[b] ? write_addr_q : req_addr_q;
      list_din[b]  = {write_entry_q.odd_valid, write_entry_q.odd_label, write_entry_q.pair[8:6], 3'd0,
                      write_entry_q.even_valid, write_entry_q.even_label, write_entry_q.pair[5:0]};
    end
  end

  assign idle = ~write_valid_q;

endmodule
