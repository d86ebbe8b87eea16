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

if {$corner ne [lindex $::env(FINAL_CORNERS) 0]} {
  exit
}

# Supply pins drawn again on the M9 straps as they stand in the final
# database, since the grid stage's pins keep the width the straps had then.
# Run runE's final stage widened the straps to 2.0 um and left 1.6 um pins.
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  set bterms [$net getBTerms]
  if {[llength $bterms] == 0} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType $type
  } elseif {[llength $bterms] == 1} {
    set bterm [lindex $bterms 0]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  } else {
    stage_fail "$name has [llength $bterms] pins"
  }
  set straps 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps == 0} {
    stage_fail "$name has no M9 strap"
  }
  puts "$name: $straps M9 straps as pins"
}

write_abstract_lef -bloat_occupied_layers $handoff/$::env(DESIGN).lef
