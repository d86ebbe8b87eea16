# Final timing of kiska_irc in one mode at one corner (VIEW=MODE_CORNER)
source $::env(FLOW_DIR)/single_corner.tcl
source $::env(FLOW_DIR)/report.tcl

lassign [split $::env(VIEW) _] mode corner
set reports $build/reports
set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

load_corner $corner
read_constraints_with_parasitics $sdc $corner

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/timing_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/timing_${mode}_${corner}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators \
  > $reports/timing_${mode}_${corner}_checks.rpt

set lines {}
foreach {kind check} {max setup min hold} {
  lappend lines [format "%s %s %-5s: WNS %8.1f ps, TNS %10.1f ps" $mode $corner $check \
    [sta::worst_slack -$kind] [sta::total_negative_slack -$kind]]
}
lappend lines [format "%s %s electrical: slew %d, capacitance %d, fanout %d violations" $mode $corner \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
lappend lines {*}[clock_lines $reports/timing_${mode}_${corner}_clock.rpt]
write_summary $reports/timing_${mode}_${corner}.txt $lines

# Resolved constraints of the main mode for the hand-off
if {$mode eq "func" && $corner eq [lindex $::env(FINAL_CORNERS) 0]} {
  write_sdc -no_timestamp $build/final.sdc
}
