# Power estimate lines, sourced by grt.tcl and the power probe
# Power estimate at SS and FF on the current parasitics, with the tool's
# default activity (0.1 on inputs, propagated), by group in mW. An estimate
# for comparing two states of one session; sign-off's figure comes from a
# simulated workload at TT.
proc report_power_lines {label} {
  foreach scene {slow fast} {
    set total [sta::design_power [sta::find_scene $scene]]
    puts [format "power %s, %s: total %.3f mW" $label $scene [expr {[lindex $total 3] * 1e3}]]
  }
  report_power -scene slow
}
