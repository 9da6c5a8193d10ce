# OpenROAD-flow-scripts settings for bdof_satd on ASAP7, read from the project root

export DESIGN_NAME     = bdof_satd
export DESIGN_NICKNAME = bdof_satd
export PLATFORM        = asap7
export FLOW_DIR        = flow

# Design
# The flow reads the same RTL list as the rest of the project.
export VERILOG_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export FLOW_SDC        = $(FLOW_DIR)/bdof_satd_func.sdc
export SDC_FILE        = $(FLOW_SDC)

# Macros
export FAKERAM_LEF     = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export FAKERAM_LIB     = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(FAKERAM_LEF)
export ADDITIONAL_LIBS = $(FAKERAM_LIB)

# Libraries and corners
# LVT comes first because the first flavour gives the flops and the clock buffers.
export ASAP7_USE_VT    = LVT RVT SLVT
# The platform's default corner is the fast one, so synthesis is pointed at SS.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIB)

# Synthesis
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
# The stock FAx1/HAxp5 adder map and Yosys's own ABC pass gave slow arithmetic
# on ASAP7, so both are left out and the flow's ABC run maps for delay.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
# The hook maps register arrays to flip-flops before synth can widen them,
# and keeps the zero cost bits 23:22, so that every RTL register has its
# partner in the netlist.
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_memories.tcl

# Floorplan
# initialize_floorplan needs a first outline. floorplan.tcl replaces it with
# one sized from the synthesized netlist, the taps and the macros, places
# the macros and pins, and so stops the flow's own pin placement.
export CORE_UTILIZATION   = 54
export CORE_ASPECT_RATIO  = 0.5
# Eight rows between core and die edge leave the pins room to turn in.
export CORE_MARGIN        = 2.16
export FOOTPRINT_TCL      = $(FLOW_DIR)/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/post_floorplan.tcl
# Rows stop 2.16 um (eight rows) short of every macro.
export MACRO_ROWS_HALO_X  = 2.16
export MACRO_ROWS_HALO_Y  = 2.16
export PDN_TCL            = $(FLOW_DIR)/scripts/pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# Scan and slice scripts called from the hooks
# scan_stitch.tcl links the chains after global placement and
# scan_reorder.tcl orders them by clock leaf after the tree is built.
# slice_place.tcl is sourced twice: with ::slice_step set to "place" before
# global placement, and to "report" after detailed placement.
export SCAN_SWAP_TCL   = $(FLOW_DIR)/scripts/scan_swap.tcl
export SCAN_STITCH_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_REORDER_TCL = $(FLOW_DIR)/scripts/scan_reorder.tcl
export CLOCK_LEAVES_TCL = $(FLOW_DIR)/scripts/clock_leaves.tcl
export SLICE_PLACE_TCL = $(FLOW_DIR)/scripts/slice_place.tcl
export SCAN_CHAINS     = 8

# Placement
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/post_detail_place.tcl

# Placement repair
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/pre_resize.tcl

# Clock tree
# The tree is built from the clk port with its wires estimated on M5. SLVT
# buffers, clusters of at most 12 sinks within 30 um and a buffer every 60 um
# keep the slews sharp, so that insertion delay and skew stay within 350 and
# 80 ps at SS (run record of route2). The SRAM clock pins stay on the tree
# builder's tree for gates and macros, whose latency pass balances them with
# the registers. Timing repair waits until post_cts.tcl has read the
# constraints again.
export CTS_BUF_LIST           = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE       = 12
export CTS_CLUSTER_DIAMETER   = 30
export CTS_BUF_DISTANCE       = 60
export MIN_CLK_ROUTING_LAYER  = M5
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export GATE_BALANCE_TCL       = $(FLOW_DIR)/scripts/gate_balance.tcl
# hold_sram_clock.tcl keeps every SRAM clock pin this far above the earliest
# register clock pin at the tree stage's estimate. In route8 extraction put
# the SRAM pins 27 to 43 ps below their estimates and the registers 27 to 30
# ps below theirs: the u_win_l1 pin came out 3.7 ps under the earliest
# register and 89.1 ps from the latest sink (run record of route8).
export HOLD_SRAM_GUARD_PS     = 15

# Repair
# Extracted slews came out up to 28% over the estimate's on long nets into
# clock gate enables (route3: 22 pins over the 320 ps limit at SS, worst 408
# ps, 28% over), so repair_design aims 30% under the limit at placement and
# global route.
export SLEW_MARGIN = 30
# A little extra hold slack covers the 4 to 6 ps that flat timing loses
# against the flow's own estimate.
export HOLD_SLACK_MARGIN = 10

# Global route
# A full global route after the stage's repairs, so that clock nets that the
# repairs rerouted incrementally keep the clock layers
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_global_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/pre_final_report.tcl

# Reports
# The stock metrics cost about half a minute a stage. post_detail_place.tcl
# writes the placed timing report instead.
export SKIP_REPORT_METRICS = 1
