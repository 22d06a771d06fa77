// ------------------------------------------------------------------
// newent_flc.sv    Newent-FLC lightning event clusterer, top
// ------------------------------------------------------------------

// The eight-lane block is the same design under its own cell name, so
// that a chip cannot mix the two. The bench and sign-off define
// NEWENT_FLC8 for it, since neither may override a parameter of the top.
`ifdef NEWENT_FLC8
module newent_flc8 #(
  parameter int LANES  = 8,
`else
module newent_flc #(
  parameter int LANES  = 6,
`endif
  parameter int MACROS = 7 + LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  input  logic        scan_mode,
  input  logic        scan_en,
  // Read by the scan chains once they are stitched in
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // ----------------------------------------------------------------
  // Resets and TAP clock
  // ----------------------------------------------------------------
  logic core_rst_n;
  logic tap_clk;
  logic tap_rst_n;

  flc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  flc_clock_mux u_tap_clock_mux (
    .clock_0 (tck),
    .clock_1 (clk),
    .select  (scan_mode),
    .clock   (tap_clk)
  );

  // The TAP reset takes the same kit mux cell as the clock, so its
  // select cannot glitch the reset net.
  flc_clock_mux u_tap_reset_mux (
    .clock_0 (trst_n),
    .clock_1 (rst_n),
    .select  (scan_mode),
    .clock   (tap_rst_n)
  );

  // ----------------------------------------------------------------
  // Nets
  // ----------------------------------------------------------------
  logic                        restart;
  logic                        restart_record;
  logic                        bist_hold;
  logic                        parked;
  flc_pkg::bist_bus_t          bist;
  logic [6:0]                  former_fail;
  logic [LANES-1:0]            matcher_fail;
  logic [MACROS-1:0]           macro_fail;
  logic [MACROS-1:0]           bist_fails;

  logic                        item_valid;
  logic                        item_ready;
  flc_pkg::item_t              item;
  logic                        ahead_valid;
  logic [9:0]                  ahead_row;
  logic [9:0]                  ahead_col;

  logic                        frame_valid;
  logic                        frame_ready;
  flc_pkg::frame_item_t        frame_item;
  logic [1:0]                  half_busy;
  logic [1:0]                  half_full;
  logic [1:0]                  half_matched;
  logic [1:0][8:0]             walk_free;

  logic                        sums_req;
  logic                        sums_wen;
  logic [8:0]                  sums_addr;
  logic [127:0]                sums_wdata;
  logic                        sums_gnt;
  logic [127:0]                sums_rdata;
  logic                        parent_men;
  logic [8:0]                  parent_addr;
  logic [15:0]                 parent_rdata;

  logic                        group_valid;
  logic                        group_ready;
  flc_pkg::group_item_t        group_item;

  logic                        beat_valid;
  logic                        beat_ready;
  logic [63:0]                 beat_data;
  logic                        beat_last;

  logic                        former_idle;
  logic                        finalizer_idle;
  logic                        matcher_idle;
  logic                        close_all_req;
  logic                        close_all_done;

  logic                        bist_request;
  logic [1:0]                  bist_code;

  // ----------------------------------------------------------------
  // Stream path
  // ----------------------------------------------------------------
  flc_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .restart       (restart),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .item_valid    (item_valid),
    .item_ready    (item_ready),
    .item          (item),
    .ahead_valid   (ahead_valid),
    .ahead_row     (ahead_row),
    .ahead_col     (ahead_col),
    .bist_hold     (bist_hold),
    .parked        (parked)
  );

  flc_former u_former (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .restart      (restart),
    .scan_en      (scan_en),
    .item_valid   (item_valid),
    .item_ready   (item_ready),
    .item         (item),
    .ahead_valid  (ahead_valid),
    .ahead_row    (ahead_row),
    .ahead_col    (ahead_col),
    .frame_valid  (frame_valid),
    .frame_ready  (frame_ready),
    .frame_item   (frame_item),
    .half_busy    (half_busy),
    .half_full    (half_full),
    .half_matched (half_matched),
    .walk_free    (walk_free),
    .sums_req     (sums_req),
    .sums_wen     (sums_wen),
    .sums_addr    (sums_addr),
    .sums_wdata   (sums_wdata),
    .sums_gnt     (sums_gnt),
    .sums_rdata   (sums_rdata),
    .parent_men   (parent_men),
    .parent_addr  (parent_addr),
    .parent_rdata (parent_rdata),
    .idle         (former_idle),
    .bist         (bist),
    .bist_fail    (former_fail)
  );

  flc_finalizer u_finalizer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .restart      (restart),
    .scan_en      (scan_en),
    .frame_valid  (frame_valid),
    .frame_ready  (frame_ready),
    .frame_item   (frame_item),
    .group_valid  (group_valid),
    .group_ready  (group_ready),
    .group_item   (group_item),
    .half_busy    (half_busy),
    .half_full    (half_full),
    .half_matched (half_matched),
    .walk_free    (walk_free),
    .sums_req     (sums_req),
    .sums_wen     (sums_wen),
    .sums_addr    (sums_addr),
    .sums_wdata   (sums_wdata),
    .sums_gnt     (sums_gnt),
    .sums_rdata   (sums_rdata),
    .parent_men   (parent_men),
    .parent_addr  (parent_addr),
    .parent_rdata (parent_rdata),
    .idle         (finalizer_idle)
  );

  flc_matcher #(
    .LANES (LANES)
  ) u_matcher (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .restart        (restart),
    .scan_en        (scan_en),
    .group_valid    (group_valid),
    .group_ready    (group_ready),
    .group_item     (group_item),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .close_all_req  (close_all_req),
    .close_all_done (close_all_done),
    .idle           (matcher_idle),
    .bist           (bist),
    .bist_fail      (matcher_fail)
  );

  // The egress empty flag has no user at the top. The restart record
  // takes the comparators' fail flags, which trst_n does not clear.
  /* verilator lint_off PINCONNECTEMPTY */
  flc_egress u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .restart_record (restart_record),
    .restart_fails  (15'(macro_fail)),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .empty          ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ----------------------------------------------------------------
  // Memory BIST
  // ----------------------------------------------------------------
  assign macro_fail = {matcher_fail, former_fail};

  flc_bist #(
    .MACROS (MACROS)
  ) u_bist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tap_rst_n      (tap_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .request        (bist_request),
    .status_code    (bist_code),
    .fails          (bist_fails),
    .bist_hold      (bist_hold),
    .parked         (parked),
    .former_idle    (former_idle),
    .finalizer_idle (finalizer_idle),
    .matcher_idle   (matcher_idle),
    .close_all_req  (close_all_req),
    .close_all_done (close_all_done),
    .bist           (bist),
    .macro_fail     (macro_fail),
    .restart        (restart),
    .restart_record (restart_record)
  );

  // BIST_STATUS keeps fifteen fail bits whatever the lane count, so its
  // length stays 19; bits of absent banks read 0.
  flc_tap #(
    .MACROS (15)
  ) u_tap (
    .tck           (tap_clk),
    .trst_n        (tap_rst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .bist_request  (bist_request),
    .bist_code     (bist_code),
    .core_in_reset (~core_rst_n),
    .bist_fails    (15'(bist_fails))
  );

  // ----------------------------------------------------------------
  // Scan outputs
  // ----------------------------------------------------------------
  flc_scan_gate #(
    .CHAINS (16)
  ) u_scan_gate (
    .chain_end ('0),
    .scan_mode (scan_mode),
    .scan_out  (scan_out)
  );

endmodule
