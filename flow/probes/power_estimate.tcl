# Power estimate of a stage's database (DB, a path), with the tool's default
# activity, at SS and FF, on global-route parasitics where the database has
# routes and on placement estimates otherwise
# make -f flow/Makefile tcl SCRIPT=flow/probes/power_estimate.tcl BUILD=<build>/flow DB=<odb>
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/power_lines.tcl
read_db $::env(DB)
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitics_estimate
set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)
set routed [expr {[string match *grt* [file tail $::env(DB)]]}]
if {$routed} {
  foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_power_lines [file tail $::env(DB)]
