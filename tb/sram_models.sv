// ------------------------------------------------------------------
// sram_models.sv    Behavioural models of the SRAM macros
// ------------------------------------------------------------------

`timescale 1ns/1ps

// ------------------------------------------------------------------
// Shared storage with two ports
// ------------------------------------------------------------------

module tb_sram_store #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 16
) (
  input  logic                 a_clk,
  input  logic                 a_men,
  input  logic                 a_wen,
  input  logic                 a_ren,
  input  logic [ADDR_BITS-1:0] a_addr,
  input  logic [DATA_BITS-1:0] a_din,
  input  logic [DATA_BITS-1:0] a_bm,
  output logic [DATA_BITS-1:0] a_dout,
  input  logic                 bist_en,
  input  logic                 b_clk,
  input  logic                 b_men,
  input  logic                 b_wen,
  input  logic                 b_ren,
  input  logic [ADDR_BITS-1:0] b_addr,
  input  logic [DATA_BITS-1:0] b_din,
  input  logic [DATA_BITS-1:0] b_bm,
  output logic [DATA_BITS-1:0] b_dout
);

  localparam int WORDS = 1 << ADDR_BITS;

  // Both ports write the one array, so the two clocked blocks below drive it.
  /* verilator lint_off MULTIDRIVEN */
  logic [DATA_BITS-1:0] words [WORDS];
  /* verilator lint_on MULTIDRIVEN */

  logic [DATA_BITS-1:0] stuck;
  logic [DATA_BITS-1:0] sweep_stuck;
  logic [DATA_BITS-1:0] fault;
  string                path;
  string                sweep [$];
  int                   sweep_runs;
  logic                 sweep_in_run;

  assign fault = stuck | sweep_stuck;

  // ----------------------------------------------------------------
  // Fault injection by instance path
  // ----------------------------------------------------------------

  function automatic bit path_contains(string path, string target);
    if (target.len() == 0 || target.len() > path.len())
      return 1'b0;
    for (int start = 0; start + target.len() <= path.len(); start++) begin
      if (path.substr(start, start + target.len() - 1) == target)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string target;
    string list;
    int    first;

    stuck        = '0;
    sweep_stuck  = '0;
    sweep_runs   = 0;
    sweep_in_run = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("bist_corrupt=%s", target)) begin
      if (path_contains(path, target)) begin
        stuck = DATA_BITS'(1);
        $display("sram model: bit 0 stuck at 1 in %s", path);
      end
    end

    // Names of the sweep, separated by commas
    if ($value$plusargs("bist_sweep=%s", list)) begin
      first = 0;
      for (int index = 0; index <= list.len(); index++) begin
        if (index == list.len() || list[index] == ",") begin
          sweep.push_back(list.substr(first, index - 1));
          first = index + 1;
        end
      end
    end
  end

  // BIST run k of a sweep sticks bit 0 at 1 only in the macros whose path
  // holds name k, and leaves every macro good from the end of that run.
  // The run starts at the first clock edge that sees the BIST enable.
  always @(posedge a_clk) begin
    if (sweep.size() > 0) begin
      if (bist_en && !sweep_in_run) begin
        if (sweep_runs < sweep.size() && path_contains(path, sweep[sweep_runs])) begin
          sweep_stuck <= DATA_BITS'(1);
          $display("sram model: bit 0 stuck at 1 in %s for BIST run %0d", path, sweep_runs + 1);
        end else begin
          sweep_stuck <= '0;
        end
        sweep_runs <= sweep_runs + 1;
      end else if (!bist_en) begin
        sweep_stuck <= '0;
      end
      sweep_in_run <= bist_en;
    end
  end

  function automatic logic [DATA_BITS-1:0] merge(logic [DATA_BITS-1:0] old_word,
                                                 logic [DATA_BITS-1:0] din,
                                                 logic [DATA_BITS-1:0] mask);
    return (old_word & ~mask) | (din & mask);
  endfunction

  // ----------------------------------------------------------------
  // Port A
  // ----------------------------------------------------------------

  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      words[a_addr] <= merge(words[a_addr], a_din, a_bm);
      if (a_ren)
        a_dout <= merge(words[a_addr], a_din, a_bm) | fault;
    end else if (a_men && a_ren) begin
      a_dout <= words[a_addr] | fault;
    end
  end

  // ----------------------------------------------------------------
  // Port B
  // ----------------------------------------------------------------

  always @(posedge b_clk) begin
    if (b_men && b_wen) begin
      words[b_addr] <= merge(words[b_addr], b_din, b_bm);
      if (b_ren)
        b_dout <= merge(words[b_addr], b_din, b_bm) | fault;
    end else if (b_men && b_ren) begin
      b_dout <= words[b_addr] | fault;
    end
  end

endmodule

// ------------------------------------------------------------------
// One port with its BIST multiplexer
// ------------------------------------------------------------------

module tb_sram_port_mux #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 16
) (
  input  logic                 clk,
  input  logic                 men,
  input  logic                 wen,
  input  logic                 ren,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [DATA_BITS-1:0] din,
  input  logic [DATA_BITS-1:0] bm,
  input  logic                 bist_clk,
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic [DATA_BITS-1:0] bist_din,
  input  logic [DATA_BITS-1:0] bist_bm,
  output logic                 sel_clk,
  output logic                 sel_men,
  output logic                 sel_wen,
  output logic                 sel_ren,
  output logic [ADDR_BITS-1:0] sel_addr,
  output logic [DATA_BITS-1:0] sel_din,
  output logic [DATA_BITS-1:0] sel_bm
);

  assign sel_clk  = bist_en ? bist_clk  : clk;
  assign sel_men  = bist_en ? bist_men  : men;
  assign sel_wen  = bist_en ? bist_wen  : wen;
  assign sel_ren  = bist_en ? bist_ren  : ren;
  assign sel_addr = bist_en ? bist_addr : addr;
  assign sel_din  = bist_en ? bist_din  : din;
  assign sel_bm   = bist_en ? bist_bm   : bm;

endmodule

// ------------------------------------------------------------------
// Single-port macro of any size
// ------------------------------------------------------------------

module tb_sram_1p #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 16
) (
  input  logic                 A_CLK,
  input  logic                 A_MEN,
  input  logic                 A_WEN,
  input  logic                 A_REN,
  input  logic [ADDR_BITS-1:0] A_ADDR,
  input  logic [DATA_BITS-1:0] A_DIN,
  input  logic                 A_DLY,
  output logic [DATA_BITS-1:0] A_DOUT,
  input  logic [DATA_BITS-1:0] A_BM,
  input  logic                 A_BIST_CLK,
  input  logic                 A_BIST_EN,
  input  logic                 A_BIST_MEN,
  input  logic                 A_BIST_WEN,
  input  logic                 A_BIST_REN,
  input  logic [ADDR_BITS-1:0] A_BIST_ADDR,
  input  logic [DATA_BITS-1:0] A_BIST_DIN,
  input  logic [DATA_BITS-1:0] A_BIST_BM
);

  logic                 clk;
  logic                 men;
  logic                 wen;
  logic                 ren;
  logic [ADDR_BITS-1:0] addr;
  logic [DATA_BITS-1:0] din;
  logic [DATA_BITS-1:0] bm;
  logic [DATA_BITS-1:0] unused_dout;
  logic                 unused_dly;

  assign unused_dly = A_DLY;

  tb_sram_port_mux #(.ADDR_BITS(ADDR_BITS), .DATA_BITS(DATA_BITS)) u_mux (
    .clk       (A_CLK),
    .men       (A_MEN),
    .wen       (A_WEN),
    .ren       (A_REN),
    .addr      (A_ADDR),
    .din       (A_DIN),
    .bm        (A_BM),
    .bist_clk  (A_BIST_CLK),
    .bist_en   (A_BIST_EN),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_ren  (A_BIST_REN),
    .bist_addr (A_BIST_ADDR),
    .bist_din  (A_BIST_DIN),
    .bist_bm   (A_BIST_BM),
    .sel_clk   (clk),
    .sel_men   (men),
    .sel_wen   (wen),
    .sel_ren   (ren),
    .sel_addr  (addr),
    .sel_din   (din),
    .sel_bm    (bm)
  );

  tb_sram_store #(.ADDR_BITS(ADDR_BITS), .DATA_BITS(DATA_BITS)) u_store (
    .a_clk   (clk),
    .a_men   (men),
    .a_wen   (wen),
    .a_ren   (ren),
    .a_addr  (addr),
    .a_din   (din),
    .a_bm    (bm),
    .a_dout  (A_DOUT),
    .bist_en (A_BIST_EN),
    .b_clk   (1'b0),
    .b_men   (1'b0),
    .b_wen   (1'b0),
    .b_ren   (1'b0),
    .b_addr  ('0),
    .b_din   ('0),
    .b_bm    ('0),
    .b_dout  (unused_dout)
  );

endmodule

// ------------------------------------------------------------------
// Kit macro names
// ------------------------------------------------------------------

module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  tb_sram_1p #(.ADDR_BITS(9), .DATA_BITS(16)) u_model (.*);

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  tb_sram_1p #(.ADDR_BITS(9), .DATA_BITS(64)) u_model (.*);

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  tb_sram_1p #(.ADDR_BITS(6), .DATA_BITS(64)) u_model (.*);

endmodule

module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  logic        a_clk;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_addr;
  logic [15:0] a_din;
  logic [15:0] a_bm;
  logic        b_clk;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_addr;
  logic [15:0] b_din;
  logic [15:0] b_bm;
  logic        unused_dly;

  assign unused_dly = A_DLY ^ B_DLY;

  tb_sram_port_mux #(.ADDR_BITS(9), .DATA_BITS(16)) u_mux_a (
    .clk       (A_CLK),
    .men       (A_MEN),
    .wen       (A_WEN),
    .ren       (A_REN),
    .addr      (A_ADDR),
    .din       (A_DIN),
    .bm        (A_BM),
    .bist_clk  (A_BIST_CLK),
    .bist_en   (A_BIST_EN),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_ren  (A_BIST_REN),
    .bist_addr (A_BIST_ADDR),
    .bist_din  (A_BIST_DIN),
    .bist_bm   (A_BIST_BM),
    .sel_clk   (a_clk),
    .sel_men   (a_men),
    .sel_wen   (a_wen),
    .sel_ren   (a_ren),
    .sel_addr  (a_addr),
    .sel_din   (a_din),
    .sel_bm    (a_bm)
  );

  tb_sram_port_mux #(.ADDR_BITS(9), .DATA_BITS(16)) u_mux_b (
    .clk       (B_CLK),
    .men       (B_MEN),
    .wen       (B_WEN),
    .ren       (B_REN),
    .addr      (B_ADDR),
    .din       (B_DIN),
    .bm        (B_BM),
    .bist_clk  (B_BIST_CLK),
    .bist_en   (B_BIST_EN),
    .bist_men  (B_BIST_MEN),
    .bist_wen  (B_BIST_WEN),
    .bist_ren  (B_BIST_REN),
    .bist_addr (B_BIST_ADDR),
    .bist_din  (B_BIST_DIN),
    .bist_bm   (B_BIST_BM),
    .sel_clk   (b_clk),
    .sel_men   (b_men),
    .sel_wen   (b_wen),
    .sel_ren   (b_ren),
    .sel_addr  (b_addr),
    .sel_din   (b_din),
    .sel_bm    (b_bm)
  );

  tb_sram_store #(.ADDR_BITS(9), .DATA_BITS(16)) u_store (
    .a_clk   (a_clk),
    .a_men   (a_men),
    .a_wen   (a_wen),
    .a_ren   (a_ren),
    .a_addr  (a_addr),
    .a_din   (a_din),
    .a_bm    (a_bm),
    .a_dout  (A_DOUT),
    .bist_en (A_BIST_EN | B_BIST_EN),
    .b_clk   (b_clk),
    .b_men   (b_men),
    .b_wen   (b_wen),
    .b_ren   (b_ren),
    .b_addr  (b_addr),
    .b_din   (b_din),
    .b_bm    (b_bm),
    .b_dout  (B_DOUT)
  );

endmodule
