# Detailed routing of kiska_irc
source $::env(FLOW_DIR)/common.tcl

read_db $build/grt.odb
set block [ord::get_db_block]
set reports $build/reports

proc setting {name} {
  return $::env(DRT_$name)
}

if {![grt::have_routes]} {
  stage_fail "grt.odb holds no global routes"
}

detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $build/logs/route_maze.log \
  -droute_end_iter [setting END_ITERATION] \
  -drc_report_iter_step 10 \
  -verbose 1

# Violations left by the router, from its own report
proc drc_count {report} {
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    while {[gets $channel line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

set violations [drc_count $reports/route_drc.rpt]
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
set routed [design_is_routed -verbose]
report_wire_length -detailed_route -summary > $reports/route_wire_length.rpt

set summary [open $reports/route.txt w]
foreach line [list \
  "router violations: $violations" \
  "antenna violations: $antennas" \
  "every net routed: [expr {$routed ? {yes} : {no}}]"] {
  puts $line
  puts $summary $line
}
close $summary

if {$violations > 0 || $antennas > 0 || !$routed} {
  write_db $build/route_failed.odb
  stage_fail "detailed routing left $violations violations, $antennas antenna violations, routed [expr {$routed ? {all} : {not all}}] nets"
}

write_db $build/route.odb

# Parasitics for the timing ECO. Extraction drops the router's patches from the
# database in memory, so it comes after the database is written.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
file delete -force $build/route.spef
write_spef $build/route.spef
if {![file exists $build/route.spef]} {
  stage_fail "no parasitics written for the routed database"
}
