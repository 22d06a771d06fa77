// ------------------------------------------------------------------
// flc_sram_1p.sv    Single-port SRAM macro wrapper with BIST port
// ------------------------------------------------------------------

module flc_sram_1p #(
  parameter int WORDS = 512,
  parameter int BITS  = 16,
  localparam int AW   = $clog2(WORDS)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               men,
  input  logic               wen,
  input  logic [AW-1:0]      addr,
  input  logic [BITS-1:0]    din,
  output logic [BITS-1:0]    dout,

  input  flc_pkg::bist_bus_t bist,
  output logic               bist_fail
);

  // ----------------------------------------------------------------
  // BIST bus, registered beside the macro
  // ----------------------------------------------------------------
  flc_pkg::bist_bus_t bist_q;
  logic               bist_active;
  logic               bist_read;
  logic               check_1;
  logic               check_2;
  logic               expect_1;
  logic               expect_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_q <= '0;
    end else begin
      bist_q <= bist;
    end
  end

  // A shallow macro takes part only in the low addresses of the sweep
  assign bist_active = (bist_q.addr >> AW) == 0;
  assign bist_read   = bist_q.enable & bist_q.men & bist_q.ren & bist_active;

  // ----------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------
  logic [BITS-1:0] macro_dout;
  logic            read_1;

  generate
    if (WORDS == 512 && BITS == 16) begin : g_512x16
      RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (~wen),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({BITS{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_q.enable),
        .A_BIST_MEN  (bist_q.men & bist_active),
        .A_BIST_WEN  (bist_q.wen),
        .A_BIST_REN  (bist_q.ren),
        .A_BIST_ADDR (bist_q.addr[AW-1:0]),
        .A_BIST_DIN  ({BITS{bist_q.data}}),
        .A_BIST_BM   ({BITS{1'b1}})
      );
    end else if (WORDS == 512 && BITS == 64) begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (~wen),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({BITS{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_q.enable),
        .A_BIST_MEN  (bist_q.men & bist_active),
        .A_BIST_WEN  (bist_q.wen),
        .A_BIST_REN  (bist_q.ren),
        .A_BIST_ADDR (bist_q.addr[AW-1:0]),
        .A_BIST_DIN  ({BITS{bist_q.data}}),
        .A_BIST_BM   ({BITS{1'b1}})
      );
    end else begin : g_64x64
      RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (~wen),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({BITS{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_q.enable),
        .A_BIST_MEN  (bist_q.men & bist_active),
        .A_BIST_WEN  (bist_q.wen),
        .A_BIST_REN  (bist_q.ren),
        .A_BIST_ADDR (bist_q.addr[AW-1:0]),
        .A_BIST_DIN  ({BITS{bist_q.data}}),
        .A_BIST_BM   ({BITS{1'b1}})
      );
    end
  endgenerate

  // ----------------------------------------------------------------
  // Read data register at the macro pins
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
    end else begin
      read_1 <= bist_q.enable ? bist_read : (men & ~wen);
    end
  end

  // The read enable gates the register's clock, so that nothing stands
  // between A_DOUT and D: clock to DOUT of a 512-word macro leaves too
  // little of the 135 MHz cycle for a load mux.
  logic dout_clk;

  flc_clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (read_1),
    .test_enable (scan_en),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout <= macro_dout;
  end

  // ----------------------------------------------------------------
  // Scan observation of the functional inputs
  // ----------------------------------------------------------------
  // No other flop captures these nets in capture mode, so a fault on a
  // macro input would pass both scan and BIST without this register.
  (* keep *) logic observe_q;

  always_ff @(posedge clk) begin
    observe_q <= ^{men, wen, addr, din};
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
      bist_fail <= 1'b0;
    end else begin
      check_1  <= bist_read & bist_q.check;
      check_2  <= check_1;
      expect_1 <= bist_q.data;
      expect_2 <= expect_1;
      if (bist_q.clear) begin
        bist_fail <= 1'b0;
      end else if (check_2 && dout != {BITS{expect_2}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
