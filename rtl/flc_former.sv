// ------------------------------------------------------------------
// flc_former.sv    Group former: labels, unions and per-label sums
// ------------------------------------------------------------------

module flc_former (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 restart,
  input  logic                 scan_en,

  input  logic                 item_valid,
  output logic                 item_ready,
  input  flc_pkg::item_t       item,
  input  logic                 ahead_valid,
  input  logic [9:0]           ahead_row,
  input  logic [9:0]           ahead_col,

  output logic                 frame_valid,
  input  logic                 frame_ready,
  output flc_pkg::frame_item_t frame_item,
  input  logic [1:0]           half_busy,
  input  logic [1:0]           half_full,
  input  logic [1:0]           half_matched,
  input  logic [1:0][8:0]      walk_free,

  input  logic                 sums_req,
  input  logic                 sums_wen,
  input  logic [8:0]           sums_addr,
  input  logic [127:0]         sums_wdata,
  output logic                 sums_gnt,
  output logic [127:0]         sums_rdata,

  input  logic                 parent_men,
  input  logic [8:0]           parent_addr,
  output logic [15:0]          parent_rdata,

  output logic                 idle,

  input  flc_pkg::bist_bus_t   bist,
  output logic [6:0]           bist_fail
);

  import flc_pkg::*;

  // ----------------------------------------------------------------
  // Labeller
  // ----------------------------------------------------------------
  logic [1:0]       list_men;
  logic [1:0]       list_wen;
  logic [1:0][8:0]  list_addr;
  logic [1:0][31:0] list_din;
  logic [1:0][31:0] list_dout;

  logic        token_in_valid;
  logic        token_in_ready;
  logic [66:0] token_in_data;
  logic        token_out_valid;
  logic        token_out_ready;
  logic [66:0] token_out_data;
  logic        token_empty;

  logic        op_in_valid;
  logic        op_in_ready;
  logic [19:0] op_in_data;
  logic        op_out_valid;
  logic        op_out_ready;
  logic [19:0] op_out_data;
  logic        op_empty;

  logic        release_valid;
  logic        release_half;
  logic        label_idle;

  flc_former_label u_labeller (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .item_valid    (item_valid),
    .item_ready    (item_ready),
    .item          (item),
    .ahead_valid   (ahead_valid),
    .ahead_row     (ahead_row),
    .ahead_col     (ahead_col),
    .half_busy     (half_busy),
    .half_full     (half_full),
    .half_matched  (half_matched),
    .walk_free     (walk_free),
    .release_valid (release_valid),
    .release_half  (release_half),
    .list_men      (list_men),
    .list_wen      (list_wen),
    .list_addr     (list_addr),
    .list_din      (list_din),
    .list_dout     (list_dout),
    .token_valid   (token_in_valid),
    .token_ready   (token_in_ready),
    .token_data    (token_in_data),
    .op_valid      (op_in_valid),
    .op_ready      (op_in_ready),
    .op_data       (op_in_data),
    .idle          (label_idle)
  );

  // ----------------------------------------------------------------
  // Queues
  // ----------------------------------------------------------------
  flc_former_fifo #(
    .WIDTH (67),
    .DEPTH (4)
  ) u_token_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (restart),
    .in_valid  (token_in_valid),
    .in_ready  (token_in_ready),
    .in_data   (token_in_data),
    .out_valid (token_out_valid),
    .out_ready (token_out_ready),
    .out_data  (token_out_data),
    .empty     (token_empty)
  );

  flc_former_fifo #(
    .WIDTH (20),
    .DEPTH (6)
  ) u_op_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (restart),
    .in_valid  (op_in_valid),
    .in_ready  (op_in_ready),
    .in_data   (op_in_data),
    .out_valid (op_out_valid),
    .out_ready (op_out_ready),
    .out_data  (op_out_data),
    .empty     (op_empty)
  );

  // ----------------------------------------------------------------
  // Union engine
  // ----------------------------------------------------------------
  logic        parent_a_men;
  logic        parent_a_wen;
  logic [8:0]  parent_a_addr;
  logic [15:0] parent_a_din;
  logic [15:0] parent_a_dout;
  logic        end_seen;
  logic        union_idle;

  flc_former_union u_union (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .op_valid    (op_out_valid),
    .op_ready    (op_out_ready),
    .op_data     (op_out_data),
    .parent_men  (parent_a_men),
    .parent_wen  (parent_a_wen),
    .parent_addr (parent_a_addr),
    .parent_din  (parent_a_din),
    .parent_dout (parent_a_dout),
    .end_seen    (end_seen),
    .idle        (union_idle)
  );

  // ----------------------------------------------------------------
  // Accumulator
  // ----------------------------------------------------------------
  logic         sums_men;
  logic         sums_macro_wen;
  logic [8:0]   sums_macro_addr;
  logic [127:0] sums_din;
  logic [127:0] sums_dout;
  logic         accum_idle;

  flc_former_accum #(
    .SLOTS (4)
  ) u_accum (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .scan_en       (scan_en),
    .token_valid   (token_out_valid),
    .token_ready   (token_out_ready),
    .token_data    (token_out_data),
    .end_seen      (end_seen),
    .frame_valid   (frame_valid),
    .frame_ready   (frame_ready),
    .frame_item    (frame_item),
    .release_valid (release_valid),
    .release_half  (release_half),
    .sums_men      (sums_men),
    .sums_wen      (sums_macro_wen),
    .sums_addr     (sums_macro_addr),
    .sums_din      (sums_din),
    .sums_dout     (sums_dout),
    .fin_req       (sums_req),
    .fin_wen       (sums_wen),
    .fin_addr      (sums_addr),
    .fin_wdata     (sums_wdata),
    .fin_gnt       (sums_gnt),
    .idle          (accum_idle)
  );

  assign sums_rdata = sums_dout;
  assign idle       = label_idle & token_empty & op_empty & union_idle & accum_idle;

  // ----------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------
  flc_sram_1p #(.WORDS(512), .BITS(16)) u_label_a_even (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (list_men[0]),
    .wen       (list_wen[0]),
    .addr      (list_addr[0]),
    .din       (list_din[0][15:0]),
    .dout      (list_dout[0][15:0]),
    .bist      (bist),
    .bist_fail (bist_fail[MACRO_LABEL_A_EVEN])
  );

  flc_sram_1p #(.WORDS(512), .BITS(16)) u_label_a_odd (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (list_men[0]),
    .wen       (list_wen[0]),
    .addr      (list_addr[0]),
    .din       (list_din[0][31:16]),
    .dout      (list_dout[0][31:16]),
    .bist      (bist),
    .bist_fail (bist_fail[MACRO_LABEL_A_ODD])
  );

  flc_sram_1p #(.WORDS(512), .BITS(16)) u_label_b_even (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (list_men[1]),
    .wen       (list_wen[1]),
    .addr      (list_addr[1]),
    .din       (list_din[1][15:0]),
    .dout      (list_dout[1][15:0]),
    .bist      (bist),
    .bist_fail (bist_fail[MACRO_LABEL_B_EVEN])
  );

  flc_sram_1p #(.WORDS(512), .BITS(16)) u_label_b_odd (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (list_men[1]),
    .wen       (list_wen[1]),
    .addr      (list_addr[1]),
    .din       (list_din[1][31:16]),
    .dout      (list_dout[1][31:16]),
    .bist      (bist),
    .bist_fail (bist_fail[MACRO_LABEL_B_ODD])
  );

  flc_sram_2p u_parent (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .a_men     (parent_a_men),
    .a_wen     (parent_a_wen),
    .a_addr    (parent_a_addr),
    .a_din     (parent_a_din),
    .a_dout    (parent_a_dout),
    .b_men     (parent_men),
    .b_wen     (1'b0),
    .b_addr    (parent_addr),
    .b_din     (16'd0),
    .b_dout    (parent_rdata),
    .bist      (bist),
    .bist_fail (bist_fail[MACRO_PARENT])
  );

  // Count and intensity in the low macro, weighted row and column in the high one
  flc_sram_1p #(.WORDS(512), .BITS(64)) u_sums_low (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (sums_men),
    .wen       (sums_macro_wen),
    .addr      (sums_macro_addr),
    .din       (sums_din[63:0]),
    .dout      (sums_dout[63:0]),
    .bist      (bist),
    .bist_fail (bist_fail[MACRO_SUMS_LOW])
  );

  flc_sram_1p #(.WORDS(512), .BITS(64)) u_sums_high (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (sums_men),
    .wen       (sums_macro_wen),
    .addr      (sums_macro_addr),
    .din       (sums_din[127:64]),
    .dout      (sums_dout[127:64]),
    .bist      (bist),
    .bist_fail (bist_fail[MACRO_SUMS_HIGH])
  );

endmodule
