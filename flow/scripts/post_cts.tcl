# Registers that the tree builder left far from their leaf move to a nearer
# leaf of the same clock, before the chains are ordered by leaf
source $::env(CLOCK_LEAVES_TCL)

# Scan chains follow the clock leaves, which leaves fewer hops for hold repair
source $::env(SCAN_REORDER_TCL)

# Delay chains ahead of the block's late end are shortened where the skew
# gains
source [file join [file dirname [info script]] chain_trim.tcl]

# Clock gates whose registers lie well below the median get delay buffers
source $::env(GATE_BALANCE_TCL)

# The SRAMs ask for 50 ps of hold at every input, so their clock pins are
# taken earlier on the delay chains that the tree builder gave them.
source [file join [file dirname [info script]] hold_sram_clock.tcl]

# Port budgets follow the built tree, so the constraints are read again before
# timing repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
