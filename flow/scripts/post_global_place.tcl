# Chains follow the placed flops
source $::env(SCAN_STITCH_TCL)
