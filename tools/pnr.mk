# ------------------------------------------------------------------
# pnr.mk    Layout tool command for the flow rules
# ------------------------------------------------------------------

PNR ?= laypnr

# laypnr's tree builder trades skew for slack unless -max_skew bounds
# it; OpenROAD's builds balanced trees and takes no such option.
CTS_ARGS ?= -max_skew 0.25
