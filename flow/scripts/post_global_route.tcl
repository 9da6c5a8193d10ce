# Global route again, in full, after the stage's repairs
# The stage's repairs add and move cells and route the nets that they touch
# again, incrementally, and some clock nets routed that way took the signal
# layers: in route10 the row-fetch distribution gate's level-2 net, on the
# block's latest clock path, had 77.5 um of M4 guides below the clock layers
# M5 to M7, and 47 um of M4 wire after detailed routing. A full global route
# of the repaired database put that net on M5 and M6 (run record of route11).
# Six other level nets kept M4 guides in a full route as well, where the M6
# power straps left a gcell row no free track (pdn.tcl).
# The detailed router reads the guides that this route saves in the database,
# so the guide file is written again as well.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_full_reroute.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route.guide
