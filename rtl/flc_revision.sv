// ------------------------------------------------------------------
// flc_revision.sv    Version field on kit tie cells
// ------------------------------------------------------------------

// One tie cell per bit, so that a metal-only revision can move a bit to
// a neighbouring tie of the other value. Instantiated cells keep
// synthesis from folding the constant into the capture logic.
module flc_revision #(
  parameter logic [3:0] VERSION = 4'h2
) (
  output logic [3:0] version
);

  for (genvar index = 0; index < 4; index++) begin : g_bit
    if (VERSION[index]) begin : g_high
      sg13g2_tiehi u_tie (
        .L_HI (version[index])
      );
    end else begin : g_low
      sg13g2_tielo u_tie (
        .L_LO (version[index])
      );
    end
  end

endmodule
