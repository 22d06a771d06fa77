// ------------------------------------------------------------------
// flc_former_union.sv    Parent table writer and union engine
// ------------------------------------------------------------------

module flc_former_union (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,

  input  logic        op_valid,
  output logic        op_ready,
  input  logic [19:0] op_data,

  output logic        parent_men,
  output logic        parent_wen,
  output logic [8:0]  parent_addr,
  output logic [15:0] parent_din,
  input  logic [15:0] parent_dout,

  output logic        end_seen,
  output logic        idle
);

  localparam logic [1:0] OP_INIT  = 2'd0;
  localparam logic [1:0] OP_UNION = 2'd1;
  localparam logic [1:0] OP_END   = 2'd2;

  // ----------------------------------------------------------------
  // State
  // ----------------------------------------------------------------
  // The engine runs one union at a time and drives the port straight
  // from its state and the queue head, so a parent write in cycle t is
  // seen by the next union's first read in t+1 and needs no forwarding.
  // Replies come two cycles after each read. The root of the last link
  // is kept, since the next union very often starts from it.
  //
  // A union comes with its smaller label in a. A root is only ever
  // linked below a smaller label, so a union links no label above its b.
  // A label above every b taken in the frame (linked_max_q, on the low
  // eight bits, since a frame's labels share their half) is then still
  // its own root, and a union of two known roots is written in the cycle
  // it is taken, with no find.
  logic       finding_q,   finding_n;
  logic [8:0] node_a_q,    node_a_n;
  logic [8:0] node_b_q,    node_b_n;
  logic       done_a_q,    done_a_n;
  logic       done_b_q,    done_b_n;
  logic       pend_a_q,    pend_a_n;
  logic       pend_b_q,    pend_b_n;
  logic       root_valid_q,   root_valid_n;
  logic [8:0] root_q,         root_n;
  logic [7:0] linked_max_q,   linked_max_n;
  logic [1:0] flight_q;
  logic [1:0] flight_b_q;
  logic       end_seen_q,  end_seen_n;
  logic       read;
  logic       read_b;
  logic [8:0] label_addr;
  logic [1:0] flip_q;

  logic [1:0] op_kind;
  logic [8:0] op_a;
  logic [8:0] op_b;
  logic [8:0] reply;
  logic       known_a;
  logic       known_b;
  logic       above_a;
  logic       above_b;
  logic       root_a;
  logic       root_b;

  assign op_kind = op_data[19:18];
  assign op_a    = op_data[17:9];
  assign op_b    = op_data[8:0];
  assign reply   = parent_dout[8:0];
  assign known_a = root_valid_q & (op_a == root_q);
  assign known_b = root_valid_q & (op_b == root_q);
  assign above_a = op_a[7:0] > linked_max_q;
  assign above_b = op_b[7:0] > linked_max_q;
  assign root_a  = known_a | above_a;
  assign root_b  = known_b | above_b;

  // ----------------------------------------------------------------
  // Replies
  // ----------------------------------------------------------------
  logic       reply_a;
  logic       reply_b;
  logic       at_a;
  logic       at_b;
  logic [8:0] now_a;
  logic [8:0] now_b;
  logic       want_a;
  logic       want_b;

  assign reply_a = flight_q[1] & ~flight_b_q[1];
  assign reply_b = flight_q[1] & flight_b_q[1];
  assign at_a    = done_a_q | (reply_a & (reply == node_a_q));
  assign at_b    = done_b_q | (reply_b & (reply == node_b_q));
  assign now_a   = reply_a ? reply : node_a_q;
  assign now_b   = reply_b ? reply : node_b_q;
  assign want_a  = pend_a_q | (reply_a & ~at_a);
  assign want_b  = pend_b_q | (reply_b & ~at_b);

  // ----------------------------------------------------------------
  // Next state and port
  // ----------------------------------------------------------------
  // While a union waits for a reply, an initialization at the queue
  // head takes the idle port cycle. Its label is newer than both of the
  // union's, so no find of the union can reach it.
  always_comb begin
    finding_n      = finding_q;
    node_a_n       = now_a;
    node_b_n       = now_b;
    done_a_n       = at_a;
    done_b_n       = at_b;
    pend_a_n       = want_a;
    pend_b_n       = want_b;
    root_valid_n   = root_valid_q;
    root_n         = root_q;
    linked_max_n   = linked_max_q;
    end_seen_n     = 1'b0;
    op_ready       = 1'b0;
    read           = 1'b0;
    read_b         = 1'b0;
    parent_men     = 1'b0;
    parent_wen     = 1'b0;
    label_addr     = op_a;
    parent_din     = {7'd0, op_a};

    if (!finding_q) begin
      op_ready = 1'b1;
      if (op_valid) begin
        case (op_kind)
          OP_INIT: begin
            parent_men = 1'b1;
            parent_wen = 1'b1;
          end
          OP_UNION: begin
            if (above_b) begin
              linked_max_n = op_b[7:0];
            end
            if (root_a && root_b) begin
              root_valid_n = 1'b1;
              root_n       = op_a;
              parent_men   = 1'b1;
              parent_wen   = 1'b1;
              label_addr   = op_b;
            end else begin
              finding_n  = 1'b1;
              node_a_n   = op_a;
              node_b_n   = op_b;
              done_a_n   = root_a;
              done_b_n   = root_b;
              pend_a_n   = 1'b0;
              pend_b_n   = ~root_a & ~root_b;
              parent_men = 1'b1;
              read       = 1'b1;
              if (root_a) begin
                label_addr  = op_b;
                read_b      = 1'b1;
              end
            end
          end
          OP_END: begin
            end_seen_n     = 1'b1;
            root_valid_n   = 1'b0;
            linked_max_n   = '0;
          end
          default: begin
          end
        endcase
      end
    end else if (at_a && at_b) begin
      finding_n    = 1'b0;
      root_valid_n = 1'b1;
      root_n       = (now_a > now_b) ? now_b : now_a;
      if (now_a != now_b) begin
        parent_men  = 1'b1;
        parent_wen  = 1'b1;
        label_addr  = (now_a > now_b) ? now_a : now_b;
        parent_din  = {7'd0, root_n};
      end
    end else if (want_a) begin
      pend_a_n    = 1'b0;
      parent_men  = 1'b1;
      label_addr  = now_a;
      read        = 1'b1;
    end else if (want_b) begin
      pend_b_n    = 1'b0;
      parent_men  = 1'b1;
      label_addr  = now_b;
      read        = 1'b1;
      read_b      = 1'b1;
    end else if (op_valid && op_kind == OP_INIT) begin
      op_ready   = 1'b1;
      parent_men = 1'b1;
      parent_wen = 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finding_q      <= 1'b0;
      done_a_q       <= 1'b0;
      done_b_q       <= 1'b0;
      pend_a_q       <= 1'b0;
      pend_b_q       <= 1'b0;
      root_valid_q   <= 1'b0;
      linked_max_q   <= '0;
      flight_q       <= '0;
      flight_b_q     <= '0;
      end_seen_q     <= 1'b0;
    end else if (restart) begin
      finding_q      <= 1'b0;
      done_a_q       <= 1'b0;
      done_b_q       <= 1'b0;
      pend_a_q       <= 1'b0;
      pend_b_q       <= 1'b0;
      root_valid_q   <= 1'b0;
      linked_max_q   <= '0;
      flight_q       <= '0;
      flight_b_q     <= '0;
      end_seen_q     <= 1'b0;
    end else begin
      finding_q      <= finding_n;
      done_a_q       <= done_a_n;
      done_b_q       <= done_b_n;
      pend_a_q       <= pend_a_n;
      pend_b_q       <= pend_b_n;
      root_valid_q   <= root_valid_n;
      linked_max_q   <= linked_max_n;
      flight_q       <= {flight_q[0], read};
      flight_b_q     <= {flight_b_q[0], read_b};
      end_seen_q     <= end_seen_n;
    end
  end

  always_ff @(posedge clk) begin
    node_a_q <= node_a_n;
    node_b_q <= node_b_n;
    root_q   <= root_n;
  end

  // ----------------------------------------------------------------
  // Word order in each half
  // ----------------------------------------------------------------
  // Each frame that labels a half maps its labels onto the words in the
  // order opposite to the frame before it there, so that the next frame
  // can take the words that the finalizer's walk has passed. The order
  // flips at the end of every frame with labels.
  assign parent_addr = {label_addr[8], label_addr[7:0] ^ {8{flip_q[label_addr[8]]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip_q <= '0;
    end else if (restart) begin
      flip_q <= '0;
    end else if (op_ready && op_valid && op_kind == OP_END && op_data[1]) begin
      flip_q[op_data[0]] <= ~flip_q[op_data[0]];
    end
  end

  assign end_seen = end_seen_q;
  assign idle     = ~finding_q;

endmodule
