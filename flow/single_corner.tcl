# One corner alone in a session, for final timing and the hand-off views
# common.tcl loads both corners, and with two loaded the timing views mix
# them (the fast view gets the slow clock-to-output). Its library reads are
# skipped here and the corner's own are read below; its helpers stay.
foreach command {read_lef read_liberty define_corners} {
  rename $command loaded_$command
  proc $command {args} {}
}
source $::env(FLOW_DIR)/common.tcl
foreach command {read_lef read_liberty define_corners} {
  rename $command {}
  rename loaded_$command $command
}

proc load_corner {corner} {
  global build
  define_corners $corner
  set libs [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]
  foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
  read_db $build/final.odb
  read_spef -corner $corner $build/final_$corner.spef
}

# The SDC's set_load is timed wrongly until the parasitics are read again
proc read_constraints_with_parasitics {sdc corner} {
  global build
  set ::clock_tree_built 1
  read_constraints $sdc
  read_spef -corner $corner $build/final_$corner.spef
}
