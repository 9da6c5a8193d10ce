# Scan flops replace the plain flops before taps and the grid go in
source $::env(SCAN_SWAP_TCL)

# The swap makes new instances, which leaves the crossing exceptions naming
# none. They are dropped and the constraints are read again.
sta::unset_path_exceptions -to [all_clocks]
source $::env(FLOW_SDC)
