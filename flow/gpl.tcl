# Timing-driven global placement of kiska_irc
source $::env(FLOW_DIR)/common.tcl

read_db $build/scan.odb

# Scan flops swapped after the grid take their supplies from the stored rules
global_connect
set block [ord::get_db_block]

proc setting {name} {
  return $::env(PLACE_$name)
}

# Constraints, with scan_en left switching so that repair sees the shift paths
set ::scan_enable_free 1
read_constraints $::env(FUNC_SDC)
set_parasitics_estimate

# The scan inputs are open until stitching, so check_setup runs in the
# placement stage after it

# Cells: RVT and LVT, SLVT only for timing repair
set_dont_use $::env(DONT_USE)
if {![setting SLVT]} {
  set_dont_use *_ASAP7_75t_SL
}

# Macros stay legal: inside the core, on the track grid, upright, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [dbu $::env(FLOORPLAN_MACRO_GRID)]
  set problems {}
  set macros [macro_insts]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
      lappend problems "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "$name is off the track grid at ([um [$box xMin]], [um [$box yMin]])"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    foreach other $macros {
      if {$other eq $inst} break
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
          [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  return $problems
}

set problems [check_macros]
if {[llength $problems]} {
  stage_fail "illegal macros: [join $problems {; }]"
}

# Register-file density guide. The placer fills a partial blockage with
# dummies for its blocked share and counts them against the target density,
# so the cells there get the target less that share. A guide set at 45%
# would leave the cells about 5%, and the placer diverged with it.
lassign [odb::dbStringProperty_find $block floorplan_region_register_file] region
lassign [$region getValue] x0 y0 x1 y1
set blocked [expr {[setting DENSITY] - $::env(FLOORPLAN_DENSITY_REGISTER_FILE)}]
set guide [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density [expr {100 * (1 - $blocked)}]]

# Global placement, driven by timing from the first iteration
set started [clock seconds]
global_placement -timing_driven -density [setting DENSITY]
puts "global placement: [expr {[clock seconds] - $started}] s"

estimate_parasitics -placement
puts "global placement: worst setup slack at SS [format %.1f [sta::worst_slack -max -corner slow]] ps"

# The legalizer takes every blockage as hard
odb::dbBlockage_destroy $guide

write_db $build/gpl.odb
