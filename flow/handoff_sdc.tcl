# Functional constraints of kiska_irc at one corner (CORNER), resolved for the hand-off
source $::env(FLOW_DIR)/single_corner.tcl

set corner $::env(CORNER)
load_corner $corner
read_constraints_with_parasitics $::env(FUNC_SDC) $corner
write_sdc -no_timestamp $build/handoff_func_$corner.sdc

# Full timing update, which the arrival queries below need
report_worst_slack -max
report_worst_slack -min

# Clock arrival at each reference pin of the port budgets, early and late (ps)
set sdc [open $build/handoff_func_$corner.sdc]
set text [read $sdc]
close $sdc
set references {}
foreach {-> clock name} [regexp -all -inline -- \
    {-clock \[get_clocks \{([^\}]+)\}\] -m[a-z]+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $name $clock
}
set arrivals [open $build/handoff_arrival_$corner.txt w]
dict for {name clock} $references {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      stage_fail "no clock arrives at the reference pin $name"
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  puts $arrivals [format "%s %s %.3f %.3f" $clock $name {*}$times]
}
close $arrivals
