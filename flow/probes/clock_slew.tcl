# Register clock pins over a slew at SS (LIMIT_PS) on a stage's database
# (DB), with global-route parasitics where the name holds grt and placement
# estimates otherwise: the pins that the ECO's clock-slew step would split off
# make -f flow/Makefile tcl SCRIPT=flow/probes/clock_slew.tcl BUILD=<build>/flow DB=<odb> LIMIT_PS=55
source $::env(FLOW_DIR)/common.tcl
read_db $::env(DB)
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitics_estimate
set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)
if {[string match *grt* [file tail $::env(DB)]]} {
  foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set round 0
source $::env(FLOW_DIR)/eco_clock.tcl
set worst 0.0
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set slew [get_property $pin slew_max]
  if {$slew > $worst} { set worst $slew }
}
set misses [clock_slew_misses $::env(LIMIT_PS)]
set pins 0
dict for {net list} $misses { incr pins [llength $list] }
puts [format "clock slew at SS: worst register clock pin %.1f ps; %d pins on %d nets over %s ps" \
  $worst $pins [dict size $misses] $::env(LIMIT_PS)]
dict for {net list} $misses { puts "  $net: [llength $list] pins" }
