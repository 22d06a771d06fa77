// ------------------------------------------------------------------
// flc_sram_2p.sv    Two-port 512x16 SRAM wrapper with BIST ports
// ------------------------------------------------------------------

module flc_sram_2p (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               a_men,
  input  logic               a_wen,
  input  logic [8:0]         a_addr,
  input  logic [15:0]        a_din,
  output logic [15:0]        a_dout,

  input  logic               b_men,
  input  logic               b_wen,
  input  logic [8:0]         b_addr,
  input  logic [15:0]        b_din,
  output logic [15:0]        b_dout,

  input  flc_pkg::bist_bus_t bist,
  output logic               bist_fail
);

  // ----------------------------------------------------------------
  // BIST bus, registered beside the macro
  // ----------------------------------------------------------------
  flc_pkg::bist_bus_t bist_q;
  logic               a_bist_men;
  logic               b_bist_men;
  logic               a_bist_read;
  logic               b_bist_read;
  logic               check_1;
  logic               check_2;
  logic               expect_1;
  logic               expect_2;
  logic               port_b_1;
  logic               port_b_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_q <= '0;
    end else begin
      bist_q <= bist;
    end
  end

  // Port A is tested in the first pass and port B in the second
  assign a_bist_men  = bist_q.men & ~bist_q.port_b;
  assign b_bist_men  = bist_q.men & bist_q.port_b;
  assign a_bist_read = bist_q.enable & a_bist_men & bist_q.ren;
  assign b_bist_read = bist_q.enable & b_bist_men & bist_q.ren;

  // ----------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------
  logic [15:0] a_macro_dout;
  logic [15:0] b_macro_dout;
  logic        a_read_1;
  logic        b_read_1;

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (~a_wen),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_macro_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_q.enable),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (bist_q.wen),
    .A_BIST_REN  (bist_q.ren),
    .A_BIST_ADDR (bist_q.addr),
    .A_BIST_DIN  ({16{bist_q.data}}),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (~b_wen),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_macro_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_q.enable),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (bist_q.wen),
    .B_BIST_REN  (bist_q.ren),
    .B_BIST_ADDR (bist_q.addr),
    .B_BIST_DIN  ({16{bist_q.data}}),
    .B_BIST_BM   ({16{1'b1}})
  );

  // ----------------------------------------------------------------
  // Read data registers at the macro pins
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_1 <= 1'b0;
      b_read_1 <= 1'b0;
    end else begin
      a_read_1 <= bist_q.enable ? a_bist_read : (a_men & ~a_wen);
      b_read_1 <= bist_q.enable ? b_bist_read : (b_men & ~b_wen);
    end
  end

  // Each port's read enable gates its register's clock, so that nothing
  // stands between DOUT and D (see flc_sram_1p).
  logic a_dout_clk;
  logic b_dout_clk;

  flc_clock_gate u_a_dout_gate (
    .clk         (clk),
    .enable      (a_read_1),
    .test_enable (scan_en),
    .gated_clk   (a_dout_clk)
  );

  flc_clock_gate u_b_dout_gate (
    .clk         (clk),
    .enable      (b_read_1),
    .test_enable (scan_en),
    .gated_clk   (b_dout_clk)
  );

  always_ff @(posedge a_dout_clk) begin
    a_dout <= a_macro_dout;
  end

  always_ff @(posedge b_dout_clk) begin
    b_dout <= b_macro_dout;
  end

  // ----------------------------------------------------------------
  // Scan observation of the functional inputs
  // ----------------------------------------------------------------
  // No other flop captures these nets in capture mode, so a fault on a
  // macro input would pass both scan and BIST without this register.
  (* keep *) logic observe_q;

  always_ff @(posedge clk) begin
    observe_q <= ^{a_men, a_wen, a_addr, a_din, b_men, b_wen, b_addr, b_din};
  end

  // ----------------------------------------------------------------
  // Comparator, two cycles behind the read
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1   <= 1'b0;
      check_2   <= 1'b0;
      expect_1  <= 1'b0;
      expect_2  <= 1'b0;
      port_b_1  <= 1'b0;
      port_b_2  <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check_1  <= (a_bist_read | b_bist_read) & bist_q.check;
      check_2  <= check_1;
      expect_1 <= bist_q.data;
      expect_2 <= expect_1;
      port_b_1 <= bist_q.port_b;
      port_b_2 <= port_b_1;
      if (bist_q.clear) begin
        bist_fail <= 1'b0;
      end else if (check_2 && (port_b_2 ? b_dout : a_dout) != {16{expect_2}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
