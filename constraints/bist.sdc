# ------------------------------------------------------------------
# bist.sdc    Memory BIST mode, clk at 120 or 135 MHz
# ------------------------------------------------------------------
# The BIST enable is a register bit inside each memory wrapper, with no
# pin that keeps its name through scan insertion and layout. This mode
# therefore times every path of the functional mode as well.

source [file join [file dirname [info script]] func.sdc]
