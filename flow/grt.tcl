# Global routing of kiska_irc, with repair against its parasitics
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/power_lines.tcl

proc setting {name} {
  return $::env(GRT_$name)
}

# With GRT_BALANCE, a session of its own (GRT_STEP=balance) balances the tree
# on a first global route and writes grt_balanced.odb, which this session
# routes afresh and repairs. In one session the repairs stopped on the
# balance's edits (EST-0104, inconsistent parasitics state).
set step [expr {[info exists ::env(GRT_STEP)] ? $::env(GRT_STEP) : "route"}]
if {$step eq "route" && [setting BALANCE]} {
  read_db $build/grt_balanced.odb
} else {
  read_db $build/cts.odb
}
set block [ord::get_db_block]
set reports $build/reports

set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitics_estimate
set_dont_use $::env(DONT_USE)
if {![setting SLVT]} {
  set_dont_use *_ASAP7_75t_SL
}

# Layers and their capacity adjustments
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_LAYERS]
foreach {layer adjustment} [setting ADJUSTMENT] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow from the router's congestion report: gcells and tracks over
# capacity. The congested gcells also go to a CSV for the congestion picture.
proc overflow_of {report table} {
  set gcells 0
  set tracks 0
  set die [[ord::get_db_block] getDieArea]
  set csv [open $table w]
  puts $csv "kind,x0,y0,x1,y1,usage"
  puts $csv "die,[um [$die xMin]],[um [$die yMin]],[um [$die xMax]],[um [$die yMax]],0"
  if {[file exists $report]} {
    set channel [open $report]
    while {[gets $channel line] >= 0} {
      if {[regexp {capacity:([0-9]+) usage:([0-9]+) overflow:([0-9]+)} $line -> capacity usage count]} {
        incr gcells
        incr tracks $count
        set percent [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 200.0}]
      } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        puts $csv [format "gcell,%s,%s,%s,%s,%.1f" $x0 $y0 $x1 $y1 $percent]
      }
    }
    close $channel
  }
  close $csv
  return [list $gcells $tracks]
}

proc route_or_stop {label args} {
  global build reports
  set report $reports/grt_congestion_$label.rpt
  file delete -force $report
  global_route {*}$args -congestion_report_file $report -allow_congestion -verbose
  lassign [overflow_of $report $reports/grt_congestion_$label.csv] gcells tracks
  puts "overflow after $label: $tracks tracks in $gcells gcells"
  if {$gcells > 0} {
    write_db $build/grt_failed.odb
    stage_fail "global routing overflows by $tracks tracks in $gcells gcells after $label, see $report"
  }
}

pin_access
route_or_stop first -congestion_iterations [setting CONGESTION_ITERATIONS]

# Register tree balance against the global routes
set balance_lines {}
if {$step eq "balance"} {
  source $::env(FLOW_DIR)/grt_balance.tcl
  write_summary $reports/grt_balance.txt $balance_lines
  write_db $build/grt_balanced.odb
  exit
}
if {[setting BALANCE]} {
  set channel [open $reports/grt_balance.txt]
  set balance_lines [split [string trim [read $channel]] \n]
  close $channel
}

# Antennas
set antennas [check_antennas -report_file $reports/grt_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -iterations [setting ANTENNA_ITERATIONS] -ratio_margin [setting ANTENNA_MARGIN]
  set antennas [check_antennas -report_file $reports/grt_antennas.rpt]
}

# Electrical and timing repair against the routes, at both corners
estimate_parasitics -global_routing
set before [slack_lines]
# Slew and capacitance are repaired to within a margin of their limits: the
# extracted routes of run runC put 67 register-file pins over the 320 ps
# limit that the global routes had met.
repair_design -slew_margin [setting SLEW_MARGIN] -cap_margin [setting CAP_MARGIN]
global_route -start_incremental
detailed_placement
route_or_stop repair_design -end_incremental

estimate_parasitics -global_routing
if {[setting REPAIR_SETUP]} {
  repair_timing -setup -setup_margin [setting SETUP_MARGIN_PS] -repair_tns 100 -verbose
}
# Power recovery: cells on paths with setup slack beyond the margin are
# downsized or moved to a higher threshold, ahead of hold repair, which the
# slower cells help
if {[setting RECOVER_POWER_PCT] > 0} {
  report_power_lines "before power recovery"
  repair_timing -recover_power [setting RECOVER_POWER_PCT] -setup_margin [setting SETUP_MARGIN_PS] -verbose
  report_power_lines "after power recovery"
}
repair_hold [setting HOLD_MARGIN_PS] [setting SCAN_HOLD_MARGIN_PS] [setting MAX_BUFFER_PERCENT]
global_route -start_incremental
detailed_placement
route_or_stop repair_timing -end_incremental

# Setup once more against the new routes: hold buffers, legalization and the
# rerouted nets took run runC from -9.6 ps after setup repair to -80.0 ps
estimate_parasitics -global_routing
if {[setting REPAIR_SETUP] && [sta::worst_slack -max -scene slow] < 0} {
  repair_timing -setup -setup_margin [setting SETUP_MARGIN_PS] -repair_tns 100 -verbose
  global_route -start_incremental
  detailed_placement
  route_or_stop setup_again -end_incremental
}
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
report_wire_length -global_route -summary > $reports/grt_wire_length.rpt

set lines [concat \
  [lmap line $before {string cat "before repair, " $line}] \
  [slack_lines] \
  $balance_lines \
  [clock_lines $reports/grt_clock.rpt] \
  [cell_lines] \
  [list "overflow: 0 after every route" "antenna violations: $antennas"]]
write_summary $reports/grt.txt $lines

set problems [check_port_buffers $::env(PLACE_INPUT_BUFFER_SKIP) $::env(PLACE_PORT_BUFFER_DISTANCE_REPAIRED)]
if {[llength $problems]} {
  stage_fail "ports without a buffer beside them: [join $problems {; }]"
}

# Detailed routing starts only from a clean global route and near timing
set wns [sta::worst_slack -max -scene slow]
if {$antennas > 0 || $wns < [setting WNS_LIMIT_PS]} {
  write_db $build/grt_failed.odb
  stage_fail [format "not fit for detailed routing: setup WNS %.1f ps at SS, %d antenna violations" $wns $antennas]
}

write_db $build/grt.odb
