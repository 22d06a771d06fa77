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
  // The engine runs one operation at a time. A parent write in cycle t
  // is seen by a read in t+1, so every find reads current parents and
  // needs no forwarding.
  logic       finding_q,   finding_n;
  logic [8:0] node_a_q,    node_a_n;
  logic [8:0] node_b_q,    node_b_n;
  logic       done_a_q,    done_a_n;
  logic       done_b_q,    done_b_n;
  logic       pend_a_q,    pend_a_n;
  logic       pend_b_q,    pend_b_n;
  logic       men_q,       men_n;
  logic       wen_q,       wen_n;
  logic [8:0] addr_q,      addr_n;
  logic [8:0] din_q,       din_n;
  logic       read_b_q,    read_b_n;
  logic [1:0] flight_q;
  logic [1:0] flight_b_q;
  logic       end_seen_q,  end_seen_n;

  logic [1:0] op_kind;
  logic [8:0] op_a;
  logic [8:0] op_b;
  logic [8:0] reply;

  assign op_kind  = op_data[19:18];
  assign op_a     = op_data[17:9];
  assign op_b     = op_data[8:0];
  assign reply    = parent_dout[8:0];
  assign op_ready = ~finding_q;

  // ----------------------------------------------------------------
  // Next state
  // ----------------------------------------------------------------
  always_comb begin
    finding_n  = finding_q;
    node_a_n   = node_a_q;
    node_b_n   = node_b_q;
    done_a_n   = done_a_q;
    done_b_n   = done_b_q;
    pend_a_n   = pend_a_q;
    pend_b_n   = pend_b_q;
    men_n      = 1'b0;
    wen_n      = 1'b0;
    addr_n     = addr_q;
    din_n      = din_q;
    read_b_n   = 1'b0;
    end_seen_n = 1'b0;

    if (!finding_q) begin
      if (op_valid) begin
        case (op_kind)
          OP_INIT: begin
            men_n  = 1'b1;
            wen_n  = 1'b1;
            addr_n = op_a;
            din_n  = op_a;
          end
          OP_UNION: begin
            finding_n = 1'b1;
            node_a_n  = op_a;
            node_b_n  = op_b;
            done_a_n  = 1'b0;
            done_b_n  = 1'b0;
            pend_a_n  = 1'b0;
            pend_b_n  = 1'b1;
            men_n     = 1'b1;
            addr_n    = op_a;
          end
          OP_END: begin
            end_seen_n = 1'b1;
          end
          default: begin
          end
        endcase
      end
    end else begin
      // Replies, two cycles after each read
      if (flight_q[1]) begin
        if (flight_b_q[1]) begin
          if (reply == node_b_q) begin
            done_b_n = 1'b1;
          end else begin
            node_b_n = reply;
            pend_b_n = 1'b1;
          end
        end else begin
          if (reply == node_a_q) begin
            done_a_n = 1'b1;
          end else begin
            node_a_n = reply;
            pend_a_n = 1'b1;
          end
        end
      end

      // Next read, or the link once both roots are known
      if (pend_a_q) begin
        pend_a_n = 1'b0;
        men_n    = 1'b1;
        addr_n   = node_a_q;
      end else if (pend_b_q) begin
        pend_b_n = 1'b0;
        men_n    = 1'b1;
        addr_n   = node_b_q;
        read_b_n = 1'b1;
      end else if (done_a_q && done_b_q) begin
        finding_n = 1'b0;
        if (node_a_q != node_b_q) begin
          men_n  = 1'b1;
          wen_n  = 1'b1;
          addr_n = (node_a_q > node_b_q) ? node_a_q : node_b_q;
          din_n  = (node_a_q > node_b_q) ? node_b_q : node_a_q;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finding_q  <= 1'b0;
      done_a_q   <= 1'b0;
      done_b_q   <= 1'b0;
      pend_a_q   <= 1'b0;
      pend_b_q   <= 1'b0;
      men_q      <= 1'b0;
      wen_q      <= 1'b0;
      read_b_q   <= 1'b0;
      flight_q   <= '0;
      flight_b_q <= '0;
      end_seen_q <= 1'b0;
    end else if (restart) begin
      finding_q  <= 1'b0;
      done_a_q   <= 1'b0;
      done_b_q   <= 1'b0;
      pend_a_q   <= 1'b0;
      pend_b_q   <= 1'b0;
      men_q      <= 1'b0;
      wen_q      <= 1'b0;
      read_b_q   <= 1'b0;
      flight_q   <= '0;
      flight_b_q <= '0;
      end_seen_q <= 1'b0;
    end else begin
      finding_q  <= finding_n;
      done_a_q   <= done_a_n;
      done_b_q   <= done_b_n;
      pend_a_q   <= pend_a_n;
      pend_b_q   <= pend_b_n;
      men_q      <= men_n;
      wen_q      <= wen_n;
      read_b_q   <= read_b_n;
      flight_q   <= {flight_q[0], men_q & ~wen_q};
      flight_b_q <= {flight_b_q[0], read_b_q};
      end_seen_q <= end_seen_n;
    end
  end

  always_ff @(posedge clk) begin
    node_a_q <= node_a_n;
    node_b_q <= node_b_n;
    addr_q   <= addr_n;
    din_q    <= din_n;
  end

  assign parent_men  = men_q;
  assign parent_wen  = wen_q;
  assign parent_addr = addr_q;
  assign parent_din  = {7'd0, din_q};
  assign end_seen    = end_seen_q;
  assign idle        = ~finding_q & ~men_q;

endmodule
