// ------------------------------------------------------------------
// flc_finalizer.sv    Label folding and group centroids
// ------------------------------------------------------------------

module flc_finalizer
  import flc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          restart,

  input  logic          frame_valid,
  output logic          frame_ready,
  input  frame_item_t   frame_item,

  output logic          group_valid,
  input  logic          group_ready,
  output group_item_t   group_item,

  output logic [1:0]    half_busy,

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
  assign parent_men    = walk_active & prefetch_more & (parent_credit < 3'(PARENT_DEPTH));
  assign parent_addr   = {walk_half, prefetch_label};
  assign parent_push   = parent_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parent_1     <= 1'b0;
      parent_2     <= 1'b0;
      parent_count <= '0;
      parent_read  <= '0;
      parent_write <= '0;
    end else if (restart) begin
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
    if (parent_push) begin
      parent_fifo_label[parent_write]  <= parent_label_2;
      parent_fifo_parent[parent_write] <= parent_rdata[7:0];
      parent_fifo_root[parent_write]   <= parent_rdata[7:0] == parent_label_2;
    end
  end

  // ----------------------------------------------------------------
  // Sums access issue
  // ----------------------------------------------------------------
  // At most one fold may wait for its write, and that write goes ahead
  // of any read. A read issued before the write of its address is then
  // corrected from the fold register when its data returns.
  logic         head_valid;
  logic [7:0]   head_label;
  logic [7:0]   head_parent;
  logic         head_root;
  logic         parent_phase;
  logic         fold_busy;
  logic         write_pending;
  logic         fold_valid;
  logic         fold_hit;
  logic [8:0]   fold_addr;
  logic [127:0] fold_data;
  logic [127:0] child_data;
  logic [1:0]   tag_1;
  logic [1:0]   tag_2;
  logic [8:0]   tag_addr_1;
  logic [8:0]   tag_addr_2;
  logic [1:0]   issue_tag;
  logic [1:0]   queue_count;
  logic [2:0]   roots_in_flight;
  logic         root_room;
  logic         read_granted;
  logic [127:0] read_data;
  logic         queue_push_root;

  assign head_valid  = parent_count != 3'd0;
  assign head_label  = parent_fifo_label[parent_read];
  assign head_parent = parent_fifo_parent[parent_read];
  assign head_root   = parent_fifo_root[parent_read];

  assign roots_in_flight = {2'd0, tag_1 == TAG_ROOT} + {2'd0, tag_2 == TAG_ROOT};
  assign root_room       = ({1'b0, queue_count} + roots_in_flight) < 3'(QUEUE_DEPTH);

  always_comb begin
    sums_req   = 1'b0;
    sums_wen   = 1'b0;
    sums_addr  = fold_addr;
    sums_wdata = fold_data;
    issue_tag  = TAG_NONE;
    if (write_pending) begin
      sums_req = 1'b1;
      sums_wen = 1'b1;
    end else if (head_valid && !parent_phase) begin
      sums_addr = {walk_half, head_label};
      if (!head_root) begin
        sums_req  = 1'b1;
        issue_tag = TAG_CHILD;
      end else if (root_room) begin
        sums_req  = 1'b1;
        issue_tag = TAG_ROOT;
      end
    end else if (head_valid && !fold_busy) begin
      sums_addr = {walk_half, head_parent};
      sums_req  = 1'b1;
      issue_tag = TAG_PARENT;
    end
  end

  assign read_granted = sums_gnt & sums_req & ~sums_wen;
  assign parent_pop   = read_granted & (issue_tag != TAG_CHILD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parent_phase  <= 1'b0;
      fold_busy     <= 1'b0;
      write_pending <= 1'b0;
      fold_valid    <= 1'b0;
      fold_hit      <= 1'b0;
      tag_1         <= TAG_NONE;
      tag_2         <= TAG_NONE;
    end else if (restart || accept) begin
      parent_phase  <= 1'b0;
      fold_busy     <= 1'b0;
      write_pending <= 1'b0;
      fold_valid    <= 1'b0;
      fold_hit      <= 1'b0;
      tag_1         <= TAG_NONE;
      tag_2         <= TAG_NONE;
    end else begin
      tag_1 <= read_granted ? issue_tag : TAG_NONE;
      tag_2 <= tag_1;
      if (tag_2 == TAG_PARENT) begin
        fold_hit <= tag_addr_2 == tag_addr_1;
      end else begin
        fold_hit <= fold_valid & (fold_addr == tag_addr_1);
      end
      if (read_granted && issue_tag == TAG_CHILD) begin
        parent_phase <= 1'b1;
      end else if (read_granted && issue_tag == TAG_PARENT) begin
        parent_phase <= 1'b0;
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

  // ----------------------------------------------------------------
  // Returned data
  // ----------------------------------------------------------------
  // The address match with the fold register is formed a cycle ahead,
  // against the fold address as it will be when the data returns.
  assign read_data       = fold_hit ? fold_data : sums_rdata;
  assign queue_push_root = tag_2 == TAG_ROOT;

  always_ff @(posedge clk) begin
    tag_addr_1 <= sums_addr;
    tag_addr_2 <= tag_addr_1;
    if (tag_2 == TAG_CHILD) begin
      child_data <= read_data;
    end
    if (tag_2 == TAG_PARENT) begin
      fold_addr <= tag_addr_2;
      fold_data <= fold(child_data, read_data);
    end
  end

  // ----------------------------------------------------------------
  // Frame intake
  // ----------------------------------------------------------------
  assign walk_done   = walk_active & ~prefetch_more & ~parent_1 & ~parent_2 & ~head_valid &
                       ~fold_busy & ~write_pending & (tag_1 == TAG_NONE) & (tag_2 == TAG_NONE);
  assign frame_ready = ~walk_active & queue_space;
  assign accept      = frame_valid & frame_ready & ~frame_item.is_record & (frame_item.labels != 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active    <= 1'b0;
      walk_half      <= 1'b0;
      walk_sweep     <= 1'b0;
      prefetch_more  <= 1'b0;
      prefetch_label <= '0;
      half_busy      <= '0;
    end else if (restart) begin
      walk_active    <= 1'b0;
      walk_half      <= 1'b0;
      walk_sweep     <= 1'b0;
      prefetch_more  <= 1'b0;
      prefetch_label <= '0;
      half_busy      <= '0;
    end else begin
      if (accept) begin
        walk_active    <= 1'b1;
        walk_half      <= frame_item.half;
        walk_sweep     <= 1'b1;
        prefetch_more  <= 1'b1;
        prefetch_label <= 8'(frame_item.labels - 9'd1);
        half_busy      <= frame_item.half ? 2'b10 : 2'b01;
      end else if (walk_done) begin
        walk_active <= 1'b0;
        half_busy   <= '0;
      end
      if (parent_men) begin
        prefetch_more  <= prefetch_label != 8'd0;
        prefetch_label <= prefetch_label - 8'd1;
      end
      if (queue_push_root) begin
        walk_sweep <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      walk_frame <= frame_item.frame;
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
    queue_data_in  = read_data;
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

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_kind[queue_write]  <= queue_kind_in;
      queue_data[queue_write]  <= queue_data_in;
      queue_sweep[queue_write] <= queue_sweep_in;
      queue_frame[queue_write] <= queue_frame_in;
    end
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

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_kind[out_write]    <= head_kind;
      out_sweep[out_write]   <= queue_sweep[queue_read];
      out_frame[out_write]   <= queue_frame[queue_read];
      out_payload[out_write] <= out_payload_in;
    end
  end

  assign idle = ~walk_active & (queue_count == 2'd0) & ~divide_active & (out_count == 2'd0);

endmodule
