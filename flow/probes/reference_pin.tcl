# The reference registers that the port budgets count from, with both
# corners loaded (CORNER unset) or with one (CORNER=slow|fast), on the final
# database and its SPEF
# make -f flow/Makefile tcl SCRIPT=flow/probes/reference_pin.tcl BUILD=<build>/flow [CORNER=slow]
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  source $::env(FLOW_DIR)/single_corner.tcl
  load_corner $::env(CORNER)
  read_constraints_with_parasitics $::env(FUNC_SDC) $::env(CORNER)
} else {
  source $::env(FLOW_DIR)/common.tcl
  read_db $build/final.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $build/final_$corner.spef
  }
  set ::clock_tree_built 1
  read_constraints $::env(FUNC_SDC)
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "reference: $key"
}
foreach end [find_timing_paths -path_delay min -to [get_pins {u_solver/u_register_file/g_entry\[13\].value\[23\]_reg/SI}] -group_path_count 1] {
  puts [format "scan_in\[9\] to g_entry\[13\].value\[23\]_reg/SI: hold slack %.1f ps" [expr {[$end slack] * 1e12}]]
}
