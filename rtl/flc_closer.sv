// ------------------------------------------------------------------
// flc_closer.sv    Flash records of the flashes closed in one slot
// ------------------------------------------------------------------

module flc_closer
  import flc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,

  input  logic        start,
  input  logic [5:0]  slot,
  input  logic [LANES-1:0]       close,
  input  logic [LANES-1:0][1:0]  close_reason,
  input  logic [LANES-1:0][63:0] close_word,

  output logic        active,
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic        beat_last,
  output logic        finish
);

  // ----------------------------------------------------------------
  // Pending lanes, lowest first
  // ----------------------------------------------------------------
  logic [LANES-1:0] pending;
  logic [LANES-1:0] current;
  logic [LANES-1:0] remaining;
  logic             second;
  logic             taken;

  always_comb begin
    current = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (pending[l]) begin
        current    = '0;
        current[l] = 1'b1;
      end
    end
  end

  assign remaining = pending & ~current;
  assign taken     = beat_valid & beat_ready;
  assign finish    = taken & second & (remaining == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      pending <= '0;
      second  <= 1'b0;
    end else if (restart) begin
      active  <= 1'b0;
      pending <= '0;
      second  <= 1'b0;
    end else if (start) begin
      active  <= 1'b1;
      pending <= close;
      second  <= 1'b0;
    end else if (taken) begin
      second <= ~second;
      if (second) begin
        pending <= remaining;
        active  <= remaining != '0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Record beats
  // ----------------------------------------------------------------
  logic [63:0] word;
  logic [1:0]  reason;
  logic [9:0]  identifier;

  always_comb begin
    word       = '0;
    reason     = '0;
    identifier = '0;
    for (int l = 0; l < LANES; l++) begin
      if (current[l]) begin
        word       = close_word[l];
        reason     = close_reason[l];
        identifier = 10'(slot) * 10'(LANES) + 10'(l);
      end
    end
  end

  assign beat_valid = active;
  assign beat_last  = second;

  always_comb begin
    if (second) begin
      beat_data = {40'd0, word[23:0]};
    end else begin
      beat_data = {REC_FLASH, reason, 2'd0, word[31:24], word[63:48], word[47:32], 6'd0, identifier};
    end
  end

endmodule
