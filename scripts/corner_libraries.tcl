# Standard cell libraries of a corner (ss, tt or ff): LVT, RVT and SLVT of
# the releases that the platform names

proc corner_libraries {corner} {
  set process [dict get {ss SS tt TT ff FF} $corner]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs {}
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {LVT RVT SLVT} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        error "expected one $group $vt $process library, found [llength $found]"
      }
      lappend libs {*}$found
    }
  }
  return $libs
}
