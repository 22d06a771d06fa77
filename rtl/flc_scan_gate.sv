// ------------------------------------------------------------------
// flc_scan_gate.sv    Scan outputs held low outside test mode
// ------------------------------------------------------------------

module flc_scan_gate #(
  parameter int CHAINS = 16
) (
  input  logic [CHAINS-1:0] chain_end,
  input  logic              scan_mode,
  output logic [CHAINS-1:0] scan_out
);

  // Kit cells keep each gate in place for the scan stitching, which
  // reconnects the A pins to the last flop of each chain.
  for (genvar i = 0; i < CHAINS; i++) begin : g_chain
    sg13g2_and2_1 u_gate (
      .A (chain_end[i]),
      .B (scan_mode),
      .X (scan_out[i])
    );
  end

endmodule
