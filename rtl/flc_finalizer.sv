// ------------------------------------------------------------------
// flc_finalizer.sv    Label folding and group centroids
// ------------------------------------------------------------------

module flc_finalizer
  import flc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          restart,
  input  logic          scan_en,

  input  logic          frame_valid,
  output logic          frame_ready,
  input  frame_item_t   frame_item,

  output logic          group_valid,
  input  logic          group_ready,
  output group_item_t   group_item,

  output logic [1:0]    half_busy,
  output logic [1:0]    half_full,
  output logic [1:0]    half_matched,
  output logic [1:0][8:0] walk_free,

  output logic          sums_req,
  output logic          sums_wen,
  output logic [8:0]    sums_addr,
  output logic [127:0]  sums_wdata,
  input  logic          sums_gnt,
  input  logic [127:0]  sums_rdata,

  output logic          parent_men,
  output logic [8:0]    parent_addr,
  // Parent word bits 15:8 carry only the half and zeros
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   parent_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic          idle
);

  // ----------------------------------------------------------------
  // Sums word fields
  // ----------------------------------------------------------------
  localparam int COUNT_LSB     = 0;
  localparam int INTENSITY_LSB = 32;
  localparam int ROW_LSB       = 64;
  localparam int COLUMN_LSB    = 96;

  localparam int PARENT_DEPTH = 4;
  localparam int QUEUE_DEPTH  = 2;
  localparam int OUT_DEPTH    = 2;

  localparam logic [1:0] TAG_NONE   = 2'd0;
  localparam logic [1:0] TAG_CHILD  = 2'd1;
  localparam logic [1:0] TAG_PARENT = 2'd2;
  localparam logic [1:0] TAG_ROOT   = 2'd3;

  function automatic logic [127:0] fold(input logic [127:0] a, input logic [127:0] b);
    logic [32:0] sum;
    for (int i = 0; i < 4; i++) begin
      sum = {1'b0, a[32*i +: 32]} + {1'b0, b[32*i +: 32]};
      fold[32*i +: 32] = sum[32] ? 32'hffff_ffff : sum[31:0];
    end
  endfunction

  // ----------------------------------------------------------------
  // Frame walk
  // ----------------------------------------------------------------
  logic        walk_active;
  logic        walk_half;
  logic [15:0] walk_frame;
  logic        walk_sweep;
  logic        walk_done;
  logic        walk_flip;
  logic [1:0]  flip_q;
  logic        held_valid;
  logic        held_older;
  logic        held_half;
  logic        held_flip;
  logic        held_sweep;
  logic [7:0]  held_label;
  logic [15:0] held_frame;
  logic        hold_roots;
  logic        parking;
  logic        park_start;
  logic        park_done;
  logic        park_only;
  logic        swap;
  logic        resume;
  logic        load;
  logic        frame_walk;
  logic        prefetch_more;
  logic [7:0]  prefetch_label;
  logic        accept;
  logic        queue_space;

  // ----------------------------------------------------------------
  // Parent prefetch
  // ----------------------------------------------------------------
  logic       parent_1;
  logic       parent_2;
  logic [7:0] parent_label_1;
  logic [7:0] parent_label_2;
  logic [2:0] parent_count;
  logic [7:0] parent_fifo_label  [PARENT_DEPTH];
  logic [7:0] parent_fifo_parent [PARENT_DEPTH];
  logic       parent_fifo_root   [PARENT_DEPTH];
  logic [1:0] parent_read;
  logic [1:0] parent_write;
  logic       parent_push;
  logic       parent_pop;
  logic [2:0] parent_credit;

  assign parent_credit = parent_count + {2'd0, parent_1} + {2'd0, parent_2};
  assign parent_men    = walk_active & prefetch_more & (parent_credit < 3'(PARENT_DEPTH)) &
                         ~parking & ~park_start;
  assign parent_addr   = {walk_half, prefetch_label ^ {8{walk_flip}}};
  assign parent_push   = parent_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parent_1     <= 1'b0;
      parent_2     <= 1'b0;
      parent_count <= '0;
      parent_read  <= '0;
      parent_write <= '0;
    end else if (restart || park_done) begin
      parent_1     <= 1'b0;
      parent_2     <= 1'b0;
      parent_count <= '0;
      parent_read  <= '0;
      parent_write <= '0;
    end else begin
      parent_1 <= parent_men;
      parent_2 <= parent_1;
      if (parent_push) begin
        parent_write <= parent_write + 2'd1;
      end
      if (parent_pop) begin
        parent_read <= parent_read + 2'd1;
      end
      parent_count <= parent_count + {2'd0, parent_push} - {2'd0, parent_pop};
    end
  end

  always_ff @(posedge clk) begin
    parent_label_1 <= prefetch_label;
    parent_label_2 <= parent_label_1;
  end

  for (genvar i = 0; i < PARENT_DEPTH; i++) begin : g_parent
    logic       entry_enable;
    logic       entry_clk;
    logic [7:0] label;
    logic [7:0] parent;
    logic       root;

    assign entry_enable = parent_push & (parent_write == 2'(i));

    flc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      label  <= parent_label_2;
      parent <= parent_rdata[7:0];
      root   <= parent_rdata[7:0] == parent_label_2;
    end

    assign parent_fifo_label[i]  = label;
    assign parent_fifo_parent[i] = parent;
    assign parent_fifo_root[i]   = root;
  end

  // ----------------------------------------------------------------
  // Sums access issue
  // ----------------------------------------------------------------
  // The child register sums the labels passed so far whose parent is
  // child_parent. A label that is child_parent, or whose parent it is,
  // costs one read, after which child_parent is the label's parent.
  // A label with another parent first folds the register into the
  // macros with a read and a write of child_parent.
  // At most one fold may wait for its write, and that write goes ahead
  // of any read. A read issued before the write of its address is then
  // corrected from the fold register when its data returns.
  logic         head_valid;
  logic [7:0]   head_label;
  logic [7:0]   head_parent;
  logic         head_root;
  logic         head_joins;
  logic         head_closes;
  logic         child_valid;
  logic [7:0]   child_parent;
  logic [127:0] child_sums;
  logic         fold_busy;
  logic         write_pending;
  logic         fold_valid;
  logic         fold_hit;
  logic [8:0]   fold_addr;
  logic [127:0] fold_data;
  logic [1:0]   tag_1;
  logic [1:0]   tag_2;
  logic         add_1;
  logic         add_2;
  logic         root_3;
  logic [8:0]   tag_addr_1;
  logic [8:0]   tag_addr_2;
  logic [1:0]   issue_tag;
  logic         issue_add;
  logic [1:0]   queue_count;
  logic [2:0]   roots_in_flight;
  logic         root_room;
  logic         root_gap;
  logic         root_late;
  logic         read_granted;
  logic [127:0] read_data;
  logic [127:0] read_sum;
  logic         queue_push_root;
  logic [8:0]   label_addr;

  assign sums_addr = {label_addr[8], label_addr[7:0] ^ {8{walk_flip}}};

  assign head_valid  = parent_count != 3'd0;
  assign head_label  = parent_fifo_label[parent_read];
  assign head_parent = parent_fifo_parent[parent_read];
  assign head_root   = parent_fifo_root[parent_read];
  assign head_joins  = ~child_valid | (child_parent == head_label) | (child_parent == head_parent);
  assign head_closes = child_valid & (child_parent == head_label);

  assign roots_in_flight = {2'd0, tag_1 == TAG_ROOT} + {2'd0, tag_2 == TAG_ROOT} + {2'd0, root_3};
  assign root_room       = ({1'b0, queue_count} + roots_in_flight) < 3'(QUEUE_DEPTH);
  assign root_gap        = (tag_1 == TAG_ROOT) & add_1;

  always_comb begin
    sums_req   = 1'b0;
    sums_wen   = 1'b0;
    label_addr = fold_addr;
    sums_wdata = fold_data;
    issue_tag  = TAG_NONE;
    issue_add  = child_valid;
    if (write_pending) begin
      sums_req = 1'b1;
      sums_wen = 1'b1;
    end else if (parking) begin
      label_addr = {walk_half, child_parent};
      if (child_valid && !fold_busy) begin
        sums_req  = 1'b1;
        issue_tag = TAG_PARENT;
      end
    end else if (head_valid && head_root) begin
      label_addr = {walk_half, head_label};
      issue_add  = head_closes;
      if (root_room && !root_gap && !hold_roots) begin
        sums_req  = 1'b1;
        issue_tag = TAG_ROOT;
      end
    end else if (head_valid && head_joins) begin
      label_addr = {walk_half, head_label};
      sums_req   = 1'b1;
      issue_tag = TAG_CHILD;
    end else if (head_valid && !fold_busy) begin
      label_addr = {walk_half, child_parent};
      sums_req  = 1'b1;
      issue_tag = TAG_PARENT;
    end
  end

  assign read_granted = sums_gnt & sums_req & ~sums_wen;
  assign parent_pop   = read_granted & (issue_tag != TAG_PARENT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      child_valid   <= 1'b0;
      fold_busy     <= 1'b0;
      write_pending <= 1'b0;
      fold_valid    <= 1'b0;
      fold_hit      <= 1'b0;
      tag_1         <= TAG_NONE;
      tag_2         <= TAG_NONE;
      root_3        <= 1'b0;
    end else if (restart || load) begin
      child_valid   <= 1'b0;
      fold_busy     <= 1'b0;
      write_pending <= 1'b0;
      fold_valid    <= 1'b0;
      fold_hit      <= 1'b0;
      tag_1         <= TAG_NONE;
      tag_2         <= TAG_NONE;
      root_3        <= 1'b0;
    end else begin
      tag_1  <= read_granted ? issue_tag : TAG_NONE;
      tag_2  <= tag_1;
      root_3 <= root_late;
      if (tag_2 == TAG_PARENT) begin
        fold_hit <= tag_addr_2 == tag_addr_1;
      end else begin
        fold_hit <= fold_valid & (fold_addr == tag_addr_1);
      end
      if (read_granted && issue_tag == TAG_CHILD) begin
        child_valid <= 1'b1;
      end else if (read_granted && issue_add) begin
        child_valid <= 1'b0;
      end
      if (read_granted && issue_tag == TAG_PARENT) begin
        fold_busy <= 1'b1;
      end else if (sums_gnt && sums_wen) begin
        fold_busy <= 1'b0;
      end
      if (tag_2 == TAG_PARENT) begin
        write_pending <= 1'b1;
        fold_valid    <= 1'b1;
      end else if (sums_gnt && sums_wen) begin
        write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_granted && issue_tag == TAG_CHILD) begin
      child_parent <= head_parent;
    end
  end

  // ----------------------------------------------------------------
  // Returned data
  // ----------------------------------------------------------------
  // The address match with the fold register is formed a cycle ahead,
  // against the fold address as it will be when the data returns.
  // A root that closes the child register is summed into it and queued
  // a cycle later, so that no adder stands between the read data and
  // the queue. The root read after it waits a cycle to keep the order.
  logic [127:0] child_term;

  assign read_data       = fold_hit ? fold_data : sums_rdata;
  assign child_term      = child_sums & {128{add_2}};
  assign read_sum        = fold(child_term, read_data);
  assign root_late       = (tag_2 == TAG_ROOT) & add_2;
  assign queue_push_root = ((tag_2 == TAG_ROOT) & ~add_2) | root_3;

  logic child_enable;
  logic fold_enable;
  logic child_clk;
  logic fold_clk;

  assign child_enable = (tag_2 == TAG_CHILD) | root_late;
  assign fold_enable  = tag_2 == TAG_PARENT;

  always_ff @(posedge clk) begin
    add_1      <= issue_add;
    add_2      <= add_1;
    tag_addr_1 <= label_addr;
    tag_addr_2 <= tag_addr_1;
  end

  flc_clock_gate u_child_clock_gate (
    .clk         (clk),
    .enable      (child_enable),
    .test_enable (scan_en),
    .gated_clk   (child_clk)
  );

  flc_clock_gate u_fold_clock_gate (
    .clk         (clk),
    .enable      (fold_enable),
    .test_enable (scan_en),
    .gated_clk   (fold_clk)
  );

  always_ff @(posedge child_clk) begin
    child_sums <= read_sum;
  end

  always_ff @(posedge fold_clk) begin
    fold_addr <= tag_addr_2;
    fold_data <= read_sum;
  end

  // ----------------------------------------------------------------
  // Frame intake
  // ----------------------------------------------------------------
  // A walk that waits at a root for room in the queue is parked when the
  // next frame's end is waiting, and that frame is walked up to its first
  // root, so that its half is free but for its roots while the matcher
  // still takes the older groups. Parking folds the child register into
  // its parent's word and keeps only the root's label. The younger walk
  // is parked in turn at its first root, and goes on once the older one
  // is done, so roots still leave in frame order.
  assign walk_done   = walk_active & ~prefetch_more & ~parent_1 & ~parent_2 & ~head_valid &
                       ~fold_busy & ~write_pending & (tag_1 == TAG_NONE) & (tag_2 == TAG_NONE) & ~root_3;
  assign frame_walk  = frame_valid & ~frame_item.is_record & (frame_item.labels != 9'd0);
  assign frame_ready = ~walk_active & queue_space & (~held_valid | (held_older & frame_walk));
  assign accept      = frame_walk & frame_ready;
  assign hold_roots  = held_valid & held_older;

  assign park_start = walk_active & ~parking & head_valid & head_root &
                      ((~held_valid & ~root_room & frame_walk) | hold_roots);
  assign park_done  = parking & ~child_valid & ~fold_busy & ~write_pending & ~parent_1 & ~parent_2 &
                      (tag_1 == TAG_NONE) & (tag_2 == TAG_NONE) & ~root_3;
  assign park_only  = park_done & ~held_valid;
  assign swap       = park_done & held_valid;
  assign resume     = walk_done & held_valid & ~held_older;
  assign load       = accept | swap | resume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active    <= 1'b0;
      walk_half      <= 1'b0;
      walk_sweep     <= 1'b0;
      prefetch_more  <= 1'b0;
      prefetch_label <= '0;
      walk_flip      <= 1'b0;
      flip_q         <= '0;
      parking        <= 1'b0;
      held_valid     <= 1'b0;
      held_older     <= 1'b0;
      held_half      <= 1'b0;
      held_flip      <= 1'b0;
      held_sweep     <= 1'b0;
      held_label     <= '0;
    end else if (restart) begin
      walk_active    <= 1'b0;
      walk_half      <= 1'b0;
      walk_sweep     <= 1'b0;
      prefetch_more  <= 1'b0;
      prefetch_label <= '0;
      walk_flip      <= 1'b0;
      flip_q         <= '0;
      parking        <= 1'b0;
      held_valid     <= 1'b0;
      held_older     <= 1'b0;
      held_half      <= 1'b0;
      held_flip      <= 1'b0;
      held_sweep     <= 1'b0;
      held_label     <= '0;
    end else begin
      if (parent_men) begin
        prefetch_more  <= prefetch_label != 8'd0;
        prefetch_label <= prefetch_label - 8'd1;
      end
      if (queue_push_root) begin
        walk_sweep <= 1'b0;
      end
      if (park_start) begin
        parking <= 1'b1;
      end
      if (park_done) begin
        parking    <= 1'b0;
        held_valid <= 1'b1;
        held_older <= ~held_valid;
        held_half  <= walk_half;
        held_flip  <= walk_flip;
        held_sweep <= walk_sweep;
        held_label <= head_label;
      end
      if (park_only) begin
        walk_active <= 1'b0;
      end
      if (resume) begin
        held_valid <= 1'b0;
      end
      if (accept) begin
        walk_flip               <= flip_q[frame_item.half];
        flip_q[frame_item.half] <= ~flip_q[frame_item.half];
        walk_active             <= 1'b1;
        walk_half               <= frame_item.half;
        walk_sweep              <= 1'b1;
        prefetch_more           <= 1'b1;
        prefetch_label          <= 8'(frame_item.labels - 9'd1);
      end else if (swap || resume) begin
        walk_active    <= 1'b1;
        walk_half      <= held_half;
        walk_flip      <= held_flip;
        walk_sweep     <= held_sweep;
        prefetch_more  <= 1'b1;
        prefetch_label <= held_label;
      end else if (walk_done) begin
        walk_active <= 1'b0;
      end
    end
  end

  // Words of each half that its walk has passed
  // The next frame in a half maps its label n onto the word of this
  // frame's label 255 - n. Every label above the highest one still in
  // the prefetch, or not yet fetched, is done with, and a parked walk
  // has done every label above its root. A fold's write may still be
  // due to a label that the walk has just passed: at most two labels
  // leave the prefetch between the fold's read and its write, so one
  // more label is held while the fold is busy.
  logic [8:0] walk_next;
  logic [8:0] walk_top;
  logic [1:0] active_in;
  logic [1:0] held_in;

  assign walk_next = prefetch_more ? {1'b0, prefetch_label} : 9'h1FF;
  assign walk_top  = walk_next + {6'd0, parent_credit} + {8'd0, fold_busy};

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      active_in[h] = walk_active & (walk_half == 1'(h));
      held_in[h]   = held_valid & (held_half == 1'(h));
      if (active_in[h]) begin
        walk_free[h] = 9'd255 - walk_top;
      end else if (held_in[h]) begin
        walk_free[h] = 9'd255 - {1'b0, held_label};
      end else begin
        walk_free[h] = 9'd256;
      end
    end
  end

  assign half_busy    = active_in | held_in;
  assign half_matched = hold_roots ? held_in : active_in;
  assign half_full    = active_in & held_in;

  logic frame_clk;
  logic frame_enable;

  assign frame_enable = accept | swap | resume | park_done;

  flc_clock_gate u_frame_clock_gate (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (accept) begin
      walk_frame <= frame_item.frame;
    end else if (swap || resume) begin
      walk_frame <= held_frame;
    end
    if (park_done) begin
      held_frame <= walk_frame;
    end
  end

  // ----------------------------------------------------------------
  // Result queue: roots, sweeps and records in order
  // ----------------------------------------------------------------
  logic         queue_push;
  logic         queue_pop;
  logic [1:0]   queue_kind_in;
  logic [127:0] queue_data_in;
  logic         queue_sweep_in;
  logic [15:0]  queue_frame_in;
  logic [1:0]   queue_kind  [QUEUE_DEPTH];
  logic [127:0] queue_data  [QUEUE_DEPTH];
  logic         queue_sweep [QUEUE_DEPTH];
  logic [15:0]  queue_frame [QUEUE_DEPTH];
  logic         queue_read;
  logic         queue_write;
  logic         frame_taken;

  assign frame_taken = frame_valid & frame_ready;
  assign queue_space = queue_count != 2'(QUEUE_DEPTH);
  assign queue_push  = queue_push_root | (frame_taken & ~accept);

  always_comb begin
    queue_kind_in  = GROUP_ITEM;
    queue_data_in  = root_3 ? child_sums : read_data;
    queue_sweep_in = walk_sweep;
    queue_frame_in = walk_frame;
    if (!queue_push_root) begin
      queue_kind_in  = frame_item.is_record ? RECORD_ITEM : SWEEP_ITEM;
      queue_data_in  = {64'd0, frame_item.record};
      queue_sweep_in = ~frame_item.is_record;
      queue_frame_in = frame_item.frame;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read  <= 1'b0;
      queue_write <= 1'b0;
    end else if (restart) begin
      queue_count <= '0;
      queue_read  <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= ~queue_write;
      end
      if (queue_pop) begin
        queue_read <= ~queue_read;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic         entry_enable;
    logic         entry_clk;
    logic [1:0]   kind;
    logic [127:0] data;
    logic         sweep;
    logic [15:0]  frame;

    assign entry_enable = queue_push & (queue_write == 1'(i));

    flc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind  <= queue_kind_in;
      data  <= queue_data_in;
      sweep <= queue_sweep_in;
      frame <= queue_frame_in;
    end

    assign queue_kind[i]  = kind;
    assign queue_data[i]  = data;
    assign queue_sweep[i] = sweep;
    assign queue_frame[i] = frame;
  end

  // ----------------------------------------------------------------
  // Centroid division
  // ----------------------------------------------------------------
  logic         divide_start;
  logic         divide_active;
  logic         divide_done;
  logic         row_busy;
  logic         column_busy;
  logic [13:0]  row_quotient;
  logic [13:0]  column_quotient;
  logic         out_push;
  logic [1:0]   out_count;
  logic         out_room;
  logic [1:0]   head_kind;
  logic [127:0] head_data;
  logic         head_saturated;
  logic         head_zero;
  logic [63:0]  out_payload_in;

  assign head_kind = queue_kind[queue_read];
  assign head_data = queue_data[queue_read];
  assign out_room  = out_count < 2'(OUT_DEPTH);

  assign head_saturated = (head_data[COUNT_LSB +: 32] == 32'hffff_ffff) |
                          (head_data[INTENSITY_LSB +: 32] == 32'hffff_ffff) |
                          (head_data[ROW_LSB +: 32] == 32'hffff_ffff) |
                          (head_data[COLUMN_LSB +: 32] == 32'hffff_ffff);
  assign head_zero      = head_data[INTENSITY_LSB +: 32] == 32'd0;

  // A group stays at the head of the queue while it is divided, so the
  // dividers read the divisor and the item fields from there.
  assign divide_start = (queue_count != 2'd0) & ~divide_active & out_room & (head_kind == GROUP_ITEM);
  assign divide_done  = divide_active & ~row_busy & ~column_busy;
  assign queue_pop    = divide_done |
                        ((queue_count != 2'd0) & ~divide_active & out_room & (head_kind != GROUP_ITEM));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_active <= 1'b0;
    end else if (restart) begin
      divide_active <= 1'b0;
    end else if (divide_start) begin
      divide_active <= 1'b1;
    end else if (divide_done) begin
      divide_active <= 1'b0;
    end
  end

  flc_divider u_row_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .restart  (restart),
    .scan_en  (scan_en),
    .start    (divide_start),
    .dividend (head_data[ROW_LSB +: 32]),
    .divisor  (head_data[INTENSITY_LSB +: 32]),
    .busy     (row_busy),
    .quotient (row_quotient)
  );

  flc_divider u_column_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .restart  (restart),
    .scan_en  (scan_en),
    .start    (divide_start),
    .dividend (head_data[COLUMN_LSB +: 32]),
    .divisor  (head_data[INTENSITY_LSB +: 32]),
    .busy     (column_busy),
    .quotient (column_quotient)
  );

  assign out_push = queue_pop;

  // The count of a group and a record share the low half of the word
  assign out_payload_in[31:0]  = head_data[31:0];
  assign out_payload_in[63:32] = (head_kind == RECORD_ITEM) ? head_data[63:32] :
                                 {2'd0, head_saturated, head_zero, row_quotient, column_quotient};

  // ----------------------------------------------------------------
  // Output queue
  // ----------------------------------------------------------------
  // Entries hold one payload word, so the fields of the item that its
  // kind does not use carry parts of the other fields, not zeros.
  logic [1:0]  out_kind    [OUT_DEPTH];
  logic        out_sweep   [OUT_DEPTH];
  logic [15:0] out_frame   [OUT_DEPTH];
  logic [63:0] out_payload [OUT_DEPTH];
  logic        out_read;
  logic        out_write;
  logic        out_pop;

  assign group_valid            = out_count != 2'd0;
  assign group_item.kind        = out_kind[out_read];
  assign group_item.sweep       = out_sweep[out_read];
  assign group_item.frame       = out_frame[out_read];
  assign group_item.record      = out_payload[out_read];
  assign group_item.count       = out_payload[out_read][31:0];
  assign group_item.column      = out_payload[out_read][45:32];
  assign group_item.row         = out_payload[out_read][59:46];
  assign group_item.zero_weight = out_payload[out_read][60];
  assign group_item.saturated   = out_payload[out_read][61];
  assign out_pop                = group_valid & group_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= '0;
      out_read  <= 1'b0;
      out_write <= 1'b0;
    end else if (restart) begin
      out_count <= '0;
      out_read  <= 1'b0;
      out_write <= 1'b0;
    end else begin
      if (out_push) begin
        out_write <= ~out_write;
      end
      if (out_pop) begin
        out_read <= ~out_read;
      end
      out_count <= out_count + {1'b0, out_push} - {1'b0, out_pop};
    end
  end

  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_out
    logic        entry_enable;
    logic        entry_clk;
    logic [1:0]  kind;
    logic        sweep;
    logic [15:0] frame;
    logic [63:0] payload;

    assign entry_enable = out_push & (out_write == 1'(i));

    flc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind    <= head_kind;
      sweep   <= queue_sweep[queue_read];
      frame   <= queue_frame[queue_read];
      payload <= out_payload_in;
    end

    assign out_kind[i]    = kind;
    assign out_sweep[i]   = sweep;
    assign out_frame[i]   = frame;
    assign out_payload[i] = payload;
  end

  assign idle = ~walk_active & ~held_valid & (queue_count == 2'd0) & ~divide_active & (out_count == 2'd0);

endmodule
