# Scan-mode timing at one corner: worst setup and hold from scan_en and over every endpoint
# make -f flow/Makefile tcl SCRIPT=flow/probes/scan_mode_timing.tcl BUILD=<build>/flow CORNER=slow|fast ODB=<odb> [SPEF=<spef>]
# Without SPEF the wires are estimated from the placement. FLOW_VIEW=1 times
# the flow's view instead: the func SDC with scan_en switching.
source $::env(FLOW_DIR)/single_corner.tcl
set corner $::env(CORNER)
define_corners $corner
foreach lib [concat $::env([dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]) $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
if {[info exists ::env(FLOW_VIEW)] && $::env(FLOW_VIEW)} {
  set ::scan_enable_free 1
  read_constraints $::env(FUNC_SDC)
} else {
  read_constraints $::env(SHIFT_SDC)
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef -corner $corner $::env(SPEF)
  set wires "SPEF"
} else {
  set_parasitics_estimate
  estimate_parasitics -placement
  set wires "placement estimate"
}

# Worst slack of the paths that report_checks finds, or "none"
proc worst_of {args} {
  set file /tmp/scan_mode_timing_[pid].rpt
  report_checks {*}$args -group_path_count 1 -format end > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  set found none
  foreach {all value} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$found eq "none" || $value < $found} { set found $value }
  }
  return $found
}

report_checks -from [get_ports scan_en] -path_delay min -group_path_count 3 -format end
report_checks -from [get_ports scan_en] -path_delay max -group_path_count 3 -format end
report_checks -from [get_ports scan_en] -to [get_ports {scan_out[*]}] -path_delay max -format full_clock_expanded
puts [format "scan mode %s (%s): from scan_en setup %s ps, hold %s ps; every endpoint setup %s ps, hold %s ps" \
  $corner $wires \
  [worst_of -from [get_ports scan_en] -path_delay max] [worst_of -from [get_ports scan_en] -path_delay min] \
  [worst_of -path_delay max] [worst_of -path_delay min]]
