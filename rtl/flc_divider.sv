// ------------------------------------------------------------------
// flc_divider.sv    Restoring centroid divider, one bit per cycle
// ------------------------------------------------------------------

module flc_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        scan_en,

  input  logic        start,
  input  logic [31:0] dividend,
  input  logic [31:0] divisor,
  output logic        busy,
  output logic [13:0] quotient
);

  // ----------------------------------------------------------------
  // State
  // ----------------------------------------------------------------
  logic [31:0] remainder;
  logic [13:0] low_bits;
  logic [13:0] quotient_q;
  logic [3:0]  steps;
  logic        zero;
  logic        limit;

  // ----------------------------------------------------------------
  // Restoring step
  // ----------------------------------------------------------------
  // Two chained 33-bit steps do not fit the cycle at the slow corner,
  // so one quotient bit is formed per cycle. The divisor is not copied,
  // and the caller must hold it from the start until busy falls.
  logic [32:0] trial;
  logic [32:0] difference;
  logic        take;

  assign trial      = {remainder, low_bits[13]};
  assign difference = trial - {1'b0, divisor};
  assign take       = ~difference[32];

  // ----------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------
  // The quotient of 16 * dividend / divisor fits in 14 bits only when
  // dividend / 1024 is below the divisor, which is checked at the start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      steps <= '0;
    end else if (restart) begin
      busy  <= 1'b0;
      steps <= '0;
    end else if (start) begin
      busy  <= 1'b1;
      steps <= 4'd13;
    end else if (busy) begin
      busy  <= steps != 4'd0;
      steps <= steps - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      zero  <= divisor == 32'd0;
      limit <= {10'd0, dividend[31:10]} >= divisor;
    end
  end

  logic step_enable;
  logic step_clk;

  assign step_enable = start | busy;

  flc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (start) begin
      remainder  <= {10'd0, dividend[31:10]};
      low_bits   <= {dividend[9:0], 4'd0};
      quotient_q <= '0;
    end else begin
      remainder  <= take ? difference[31:0] : trial[31:0];
      low_bits   <= {low_bits[12:0], 1'b0};
      quotient_q <= {quotient_q[12:0], take};
    end
  end

  // ----------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------
  always_comb begin
    if (zero) begin
      quotient = '0;
    end else if (limit) begin
      quotient = 14'h3fff;
    end else begin
      quotient = quotient_q;
    end
  end

endmodule
