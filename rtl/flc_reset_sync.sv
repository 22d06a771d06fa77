// ------------------------------------------------------------------
// flc_reset_sync.sv    Core reset with synchronized release
// ------------------------------------------------------------------

module flc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  // ----------------------------------------------------------------
  // Release synchronizer
  // ----------------------------------------------------------------
  logic meta_q;
  logic release_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q    <= 1'b0;
      release_q <= 1'b0;
    end else begin
      meta_q    <= 1'b1;
      release_q <= meta_q;
    end
  end

  // ----------------------------------------------------------------
  // Test bypass
  // ----------------------------------------------------------------
  // A kit mux cell is instantiated so that synthesis cannot rebuild
  // the select into logic that glitches on the reset net.
  sg13g2_mux2_2 u_bypass (
    .A0 (release_q),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (sync_rst_n)
  );

endmodule
