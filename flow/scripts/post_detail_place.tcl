# Supplies of the buffers that placement repair added
# Repair leaves new cells off the supply nets until the final stage, so they are
# joined here and the placed database can be checked for unconnected supplies.
global_connect

# Displacement of the sliced registers
set ::slice_step report
source $::env(SLICE_PLACE_TCL)

# Placed timing, setup at the slow corner and hold at the fast one
sta::redirect_file_begin $::env(REPORTS_DIR)/3_place_timing.rpt
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 2 -digits 1
sta::redirect_file_end
