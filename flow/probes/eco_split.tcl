# The ECO's clock-slew split on a routed database (route.odb, route.spef), with the split procedures of PROCS
# PROCS=flow/eco_clock.tcl (or flow/probes/eco_clock_runH.tcl) make -f flow/Makefile tcl SCRIPT=flow/probes/eco_split.tcl BUILD=<build>/flow
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
set round 1
read_db $build/route.odb
set block [ord::get_db_block]
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)
set_parasitics_estimate
read_spef $build/route.spef
source $::env(PROCS)
set misses [clock_slew_misses 55]
puts "probe: [dict size $misses] nets"
proc ss {pin} {
  set v [lindex [sta::Pin_vertices [sta::find_pin $pin]] 0]
  dict for {c corners} [::clock_arrival::at_vertex $v rise 1] { return [format %.1f [expr {[dict get $corners slow]*1e12}]] }
}
sta::worst_slack_cmd max
set names {}
dict for {net pins} $misses { foreach p $pins { lappend names [get_full_name $p] } }
foreach n $names { puts "probe before: $n [ss $n] slew [get_property [get_pins $n] slew_max]" }
global_route -start_incremental
est::set_parasitics_src placement
split_clock_leaves $misses BUFx12f_ASAP7_75t_L
detailed_placement
check_placement -verbose
sta::worst_slack_cmd max
foreach n $names { puts "probe after: $n [ss $n] slew [get_property [get_pins $n] slew_max]" }
foreach line [clock_lines /tmp/eco_probe_clock_[file tail $::env(PROCS)].rpt] { puts "probe: $line" }
