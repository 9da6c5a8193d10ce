# Hand-off timing model of one corner, and the abstract LEF with the slow one
# VIEW_CORNER=slow|fast VIEW_DIR=DIR openroad -exit -no_splash scripts/write_views.tcl
# One corner a session, because with both loaded the fast model takes the
# slow corner's clock-to-output delays.

set results [expr {[info exists ::env(VIEW_RESULTS)] ? $::env(VIEW_RESULTS) : "build/flow/results/asap7/bdof_satd/eco"}]
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
file mkdir $view_dir

# Libraries of the corner, LVT, RVT and SLVT, of the releases that the
# platform names, and the SRAM's only view
set libs {}
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      utl::error FLW 931 "expected one $group $vt $process library, found [llength $found]"
    }
    lappend libs {*}$found
  }
}
lappend libs $lib_dir/fakeram7_64x256.lib
foreach lib $libs {
  read_liberty $lib
}

read_db $results/6_final.odb
read_spef $results/6_final.spef

# The port drivers stay out of the model, which would otherwise count the
# clock port's driving cell into every arc.
set ::views_without_drivers 1
set ::clock_tree_built 1
source flow/bdof_satd_func.sdc

# write_timing_model adds the source latency, which the block does not have
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bdof_satd_$corner $view_dir/bdof_satd_$corner.lib
report_checks -path_delay max -format end -group_path_count 5 > $view_dir/bdof_satd_$corner.timing.rpt
report_checks -path_delay min -format end -group_path_count 5 >> $view_dir/bdof_satd_$corner.timing.rpt

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/bdof_satd.lef

  # Displacement report of the sliced registers on the final layout. A miss
  # is reported here and judged by scripts/check_final.tcl.
  set ::slice_step report
  set ::slice_report $view_dir/slice_place.rpt
  if {[catch {source flow/scripts/slice_place.tcl} message]} {
    puts "write_views: $message"
  }
}
puts "write_views: $corner model in $view_dir/bdof_satd_$corner.lib"
