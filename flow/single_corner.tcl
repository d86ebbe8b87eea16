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

# The final database and its corner's SPEF, or the database and SPEF named
proc load_corner {corner {odb ""} {spef ""}} {
  global build
  define_corners $corner
  set libs [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]
  foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
  if {$odb eq ""} {
    set odb $build/final.odb
  }
  if {$spef eq ""} {
    set spef $build/final_$corner.spef
  }
  set ::corner_spef $spef
  read_db $odb
  read_spef -corner $corner $spef
}

# The SDC's set_load is timed wrongly until the parasitics are read again
proc read_constraints_with_parasitics {sdc corner} {
  set ::clock_tree_built 1
  read_constraints $sdc
  read_spef -corner $corner $::corner_spef
}
