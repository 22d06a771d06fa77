# ------------------------------------------------------------------
# newent_flc8_135.tcl    Layout settings of the 135 MHz speed grade
# ------------------------------------------------------------------

# ==================================================================
# Floorplan
# ==================================================================
# 427 rows: the die of 2455.20 x 1636.74 um, 51.9% at the start for
# revision G's 23 group ends (release 1.5: 418 rows, 2404.32 x 1602.72).
# The pins keep the table of release 1.5's abstract, the east ones moved
# out to the wider die.
set core_rows         427

# ==================================================================
# Clock
# ==================================================================
# Clock to DOUT of the 512-word macros takes nearly the whole 7.407 ns
# cycle, so the seven of them are clocked 0.20 to 0.30 ns before the
# register mean; their inputs leave registers with little logic and can
# give that up. The tree aims 0.07 ns short of the window's middle, since
# routing brought the macros 0.01 to 0.13 ns earlier against the
# registers (0.07 on average, trial K), and the ECO stage then steers
# each by its driver's size.
set early_macros {
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
set macro_early        0.18
set macro_early_window {0.20 0.30}
# The sums' read path was the grade's worst on the first layout of
# revision E (-0.005 ns, DOUT of the high sums straight into its read
# register, the macro 0.20 to 0.22 ns early against an aim of 0.25), so
# the sums are aimed 0.03 ns later in the window.
set macro_early_shift {RM_IHPSG13_1P_512x64_c2_bm_bist 0.03}

# ==================================================================
# Read registers
# ==================================================================
# Each DOUT bit drives one flop within 20 um of its pin. Behind a 10 um
# halo the second row of flops stood 21 to 34 um from the pins (six
# lanes, first placement with read registers held), so the pin edges keep
# 6 um.
set macro_pin_halo    6.0

# ==================================================================
# Post-route ECO
# ==================================================================
# The grade's setup target is 0 in every scene, and its working target
# 0.05 ns, which the final timing holds it to.
set setup_floor       0.05

# On a trial of revision D the final extraction read 25 ps less hold
# than the ECO stage on a bank input (0.0756 ns against the floor of
# 0.08). On the first layout with late branches capped it read 0.065
# ns at the fast corner (scan_row[5] to lane 1's A_DIN[15]) after an
# ECO that repaired to 0.125, so the grade's ECO repairs hold to 0.15.
if {![info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin 0.15
}
