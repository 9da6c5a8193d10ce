# Trial global route of the placed bdof_satd, for its congestion
# openroad -exit -no_splash scripts/trial_route.tcl with TRIAL_ODB and TRIAL_REPORT set

read_db $::env(TRIAL_ODB)

# Same layers and adjustment as the flow
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The router keeps going past overflow, so the congestion can be read
global_route -allow_congestion -congestion_report_file $::env(TRIAL_REPORT) -verbose
