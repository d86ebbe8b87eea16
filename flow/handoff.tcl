# Hand-off views of kiska_irc at one corner (CORNER), and its abstract
source $::env(FLOW_DIR)/single_corner.tcl

set corner $::env(CORNER)
set handoff $::env(HANDOFF)
file mkdir $handoff

load_corner $corner

# The clock port's driving cell would go into every arc of the model (about
# 25 ps), so the integrator would read hold better than it is. The views are
# written from the functional constraints without it.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_constraints_with_parasitics $::env(FUNC_SDC) $corner
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

# The model carries the tree's own latency; the source latency is the top's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $handoff/$::env(DESIGN)_$corner.lib

if {$corner eq [lindex $::env(FINAL_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $handoff/$::env(DESIGN).lef
}
