# Power recovery on the scan flops of the routed, repaired database: LVT
# scan flops with setup slack to spare become RVT of the same footprint,
# which leaves every wire as it is. One step a session (FLOPS_STEP):
#
#   extract          eco.odb's parasitics, as the final stage extracts them
#   measure VIEW=M_C each LVT scan flop's worst setup slack through its
#                    output (launch) and at its D and SI pins (capture), and
#                    its hold slack at D, SI and SE, in one mode at one corner
#   swap             at SS alone, in func: swap each flop that keeps
#                    FLOPS_LAUNCH_PS at launch, FLOPS_CAPTURE_PS at capture
#                    and FLOPS_HOLD_PS of hold in every view; time again and
#                    swap back each swapped flop whose paths fall under
#                    FLOPS_FLOOR_PS, then each whose output net has a pin
#                    over FLOPS_MAX_SLEW_PS; then, while any path reads
#                    under FLOPS_SETUP_PS (or the setup before the swap,
#                    if lower), swap back the swapped flops that load its
#                    nets; write flops.odb
#   judge VIEW=M_C   flops.odb in one mode at one corner: the stage fails on
#                    a setup or hold miss, or a pin over its slew or
#                    capacitance limit
#
# RVT's clock-to-output at SS is about 18 to 23 ps slower than LVT's at the
# loads these flops drive, and its clock pin has 4% less capacitance
# (asap7sc7p5t SEQ tables, SDFHx1). The scan flops' internal power is the
# block's largest logic group: 9.76 mW of 66.87 at TT on the workload in run
# rel12 (sign-off's power check).
source $::env(FLOW_DIR)/single_corner.tcl
source $::env(FLOW_DIR)/report.tcl

set step $::env(FLOPS_STEP)
set reports $build/reports
set spef $build/flops_input.spef
set from $::env(FLOPS_FROM)
set to $::env(FLOPS_TO)

proc view_sdc {mode} {
  return [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
}

# Worst slack at a pin in the user's unit (ps), or "" where no path meets it
proc pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {$slack eq "INF" || $slack eq "-INF" || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

proc min_slack {pins kind} {
  set worst ""
  foreach pin $pins {
    set s [pin_slack $pin $kind]
    if {$s ne "" && ($worst eq "" || $s < $worst)} {
      set worst $s
    }
  }
  return $worst
}

# name -> STA instance of each cell of a master (names are not glob
# patterns here: they hold brackets)
proc flop_insts {master} {
  set insts [dict create]
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] eq $master} {
      dict set insts [get_full_name $inst] $inst
    }
  }
  return $insts
}

proc flop_pins {inst names} {
  set pins {}
  foreach name $names {
    set pin [$inst find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      stage_fail "[get_full_name $inst] has no pin $name"
    }
    lappend pins $pin
  }
  return $pins
}

# The two masters must share their outline and pin shapes, or a swap would
# need new routes
proc same_footprint {a b} {
  set db [ord::get_db]
  set ma [$db findMaster $a]
  set mb [$db findMaster $b]
  if {$ma eq "NULL" || $mb eq "NULL"} {
    stage_fail "master $a or $b is not in the library"
  }
  if {[$ma getWidth] != [$mb getWidth] || [$ma getHeight] != [$mb getHeight]} {
    return 0
  }
  foreach mterm [$ma getMTerms] {
    set other [$mb findMTerm [$mterm getName]]
    if {$other eq "NULL"} { return 0 }
    set boxes_a {}
    set boxes_b {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes_a [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes_b [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $boxes_a] ne [lsort $boxes_b]} { return 0 }
  }
  return 1
}

switch $step {
  extract {
    define_corners slow
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
      read_liberty -corner slow $lib
    }
    read_db $build/eco.odb
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
    file delete -force $spef
    write_spef $spef
    if {![file exists $spef]} {
      stage_fail "no parasitics written"
    }
    file delete -force $::env(DESIGN).totCap
    puts "flops extract: written [file tail $spef]"
  }
  measure {
    lassign [split $::env(VIEW) _] mode corner
    load_corner $corner $build/eco.odb $spef
    read_constraints_with_parasitics [view_sdc $mode] $corner
    set channel [open $reports/flops_measure_$::env(VIEW).tsv w]
    set count 0
    dict for {name inst} [flop_insts $from] {
      set out [flop_pins $inst QN]
      set ins [flop_pins $inst {D SI SE}]
      puts $channel [join [list $name [pin_slack $out max] [min_slack $ins max] [min_slack $ins min]] \t]
      incr count
    }
    close $channel
    puts [format "flops measure %s: %d flops, setup WNS %.1f ps, hold WNS %.1f ps" \
      $::env(VIEW) $count [sta::worst_slack -max] [sta::worst_slack -min]]
  }
  swap {
    set launch_ps $::env(FLOPS_LAUNCH_PS)
    set capture_ps $::env(FLOPS_CAPTURE_PS)
    set hold_ps $::env(FLOPS_HOLD_PS)
    set floor_ps $::env(FLOPS_FLOOR_PS)
    # Each view's measures; a flop is kept LVT if any view rules it out.
    # An empty slack (no path) rules nothing out.
    set views {}
    foreach mode $::env(FINAL_MODES) {
      foreach corner $::env(FINAL_CORNERS) {
        lappend views ${mode}_$corner
      }
    }
    set excluded [dict create]
    set measured [dict create]
    foreach view $views {
      set file $reports/flops_measure_$view.tsv
      if {![file exists $file]} {
        stage_fail "no measures of $view"
      }
      set channel [open $file r]
      while {[gets $channel line] >= 0} {
        lassign [split $line \t] name launch capture hold
        dict set measured $name 1
        set reason ""
        if {[string match *_slow $view]} {
          if {$launch ne "" && $launch < $launch_ps} { set reason "launch $launch in $view" }
          if {$capture ne "" && $capture < $capture_ps} { set reason "capture $capture in $view" }
        }
        if {$hold ne "" && $hold < $hold_ps} { set reason "hold $hold in $view" }
        if {$reason ne "" && ![dict exists $excluded $name]} {
          dict set excluded $name $reason
        }
      }
      close $channel
    }

    load_corner slow $build/eco.odb $spef
    read_constraints_with_parasitics [view_sdc func] slow
    if {![same_footprint $from $to]} {
      stage_fail "$from and $to differ in outline or pin shapes"
    }
    set setup_before [sta::worst_slack -max]
    set flops [flop_insts $from]
    if {[dict size $flops] != [dict size $measured]} {
      stage_fail "[dict size $flops] flops in the database, [dict size $measured] measured"
    }
    set to_cell [get_lib_cells */$to]
    set from_cell [get_lib_cells */$from]
    set swapped {}
    dict for {name inst} $flops {
      if {[dict exists $excluded $name]} continue
      replace_cell $inst $to_cell
      lappend swapped $name
    }
    set first [llength $swapped]
    # Swap back each swapped flop whose paths now read under the floor, until
    # none does
    set reverted 0
    for {set pass 1} {$pass <= 5} {incr pass} {
      set back {}
      set kept {}
      foreach name $swapped {
        set inst [dict get $flops $name]
        set launch [pin_slack [flop_pins $inst QN] max]
        set capture [min_slack [flop_pins $inst {D SI}] max]
        if {($launch ne "" && $launch < $floor_ps) || ($capture ne "" && $capture < $floor_ps)} {
          replace_cell $inst $from_cell
          lappend back $name
        } else {
          lappend kept $name
        }
      }
      set swapped $kept
      incr reverted [llength $back]
      puts "flops swap pass $pass: [llength $back] swapped back"
      if {[llength $back] == 0} break
    }
    if {$pass > 5} {
      stage_fail "flops still fall under $floor_ps ps after 5 passes"
    }
    # Swap back each swapped flop whose output net now has a pin over
    # FLOPS_MAX_SLEW_PS at SS: RVT drives its net more slowly, and the
    # register file's read-mux inputs sat within 10.4% of the 320 ps limit
    # after the ECO of run rel12c, whose flops then broke it on 84 pins
    set slew_ps $::env(FLOPS_MAX_SLEW_PS)
    set slew_back 0
    for {set pass 1} {$pass <= 5} {incr pass} {
      set back {}
      set kept {}
      foreach name $swapped {
        set inst [dict get $flops $name]
        set out [flop_pins $inst QN]
        set worst 0
        foreach pin [get_pins -of_objects [get_nets -of_objects $out]] {
          set slew [get_property $pin slew_max]
          if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
        }
        if {$worst > $slew_ps} {
          replace_cell $inst $from_cell
          lappend back $name
        } else {
          lappend kept $name
        }
      }
      set swapped $kept
      incr slew_back [llength $back]
      puts "flops slew pass $pass: [llength $back] swapped back"
      if {[llength $back] == 0} break
    }
    if {$pass > 5} {
      stage_fail "flops still drive pins over $slew_ps ps after 5 passes"
    }
    # Swap back the swapped flops that load a net of each path now under
    # the guard at SS: on its data path, its launch clock path or its
    # capture clock path. A swapped flop also loads the net that drives its
    # D, SI or CLK pin, and that moves paths to other endpoints, which the
    # floor above does not look at: after run rel15's ECO, which left
    # +0.1 ps, the floor alone gave -0.1 ps. The guard is FLOPS_SETUP_PS,
    # or the setup before the swap where that is lower, so that the swap
    # never makes the worst path worse.
    set guard_ps [expr {min($setup_before, $::env(FLOPS_SETUP_PS))}]
    set swapped_set [dict create]
    foreach name $swapped { dict set swapped_set $name 1 }
    set guard_back 0
    for {set pass 1} {$pass <= 10} {incr pass} {
      set ends [find_timing_paths -path_delay max -slack_max [expr {$guard_ps - 0.001}] \
        -group_path_count 500 -endpoint_path_count 1]
      if {![llength $ends]} break
      set back [dict create]
      foreach end $ends {
        set pins [[$end path] pins]
        set clock_path [$end target_clk_path]
        if {$clock_path ne "NULL" && $clock_path ne ""} {
          set pins [concat $pins [$clock_path pins]]
        }
        set found 0
        foreach pin $pins {
          # A port's pin has no net here; it loads no flop
          if {[catch {get_nets -quiet -of_objects $pin} net] || $net eq ""} continue
          foreach load [get_pins -quiet -of_objects $net] {
            set name [get_full_name [get_cells -of_objects $load]]
            if {[dict exists $swapped_set $name]} {
              dict set back $name 1
              set found 1
            }
          }
        }
        if {!$found} {
          stage_fail [format "flops guard: a path to %s reads %.1f ps, under %.1f ps, and loads no swapped flop" \
            [get_full_name [$end pin]] [expr {[$end slack] * 1e12}] $guard_ps]
        }
      }
      foreach name [dict keys $back] {
        replace_cell [dict get $flops $name] $from_cell
        dict unset swapped_set $name
      }
      incr guard_back [dict size $back]
      puts [format "flops guard pass %d: %d paths under %.1f ps, %d swapped back" \
        $pass [llength $ends] $guard_ps [dict size $back]]
    }
    if {$pass > 10} {
      stage_fail "flops guard: paths still under $guard_ps ps after 10 passes"
    }
    set kept {}
    foreach name $swapped {
      if {[dict exists $swapped_set $name]} { lappend kept $name }
    }
    set swapped $kept
    set setup_after [sta::worst_slack -max]
    set channel [open $reports/flops_swapped.txt w]
    foreach name $swapped {
      puts $channel $name
    }
    close $channel
    write_db $build/flops.odb
    write_summary $reports/flops.txt [list \
      [format "flops swap: %d of %d %s to %s (%d ruled out by the measures, %d swapped back on setup, %d on slew, %d by the guard)" \
        [llength $swapped] [dict size $flops] $from $to [dict size $excluded] $reverted $slew_back $guard_back] \
      [format "flops swap: slew within %.1f%%, capacitance within %.1f%% of their limits at SS" \
        [expr {100 * [sta::max_slew_check_slack_limit]}] [expr {100 * [sta::max_capacitance_check_slack_limit]}]] \
      [format "flops swap: func SS setup WNS %.1f ps before, %.1f ps after" $setup_before $setup_after]]
  }
  judge {
    lassign [split $::env(VIEW) _] mode corner
    load_corner $corner $build/flops.odb $spef
    read_constraints_with_parasitics [view_sdc $mode] $corner
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set slew_share [sta::max_slew_check_slack_limit]
    set cap_share [sta::max_capacitance_check_slack_limit]
    puts [format "flops judge %s: setup WNS %.1f ps, hold WNS %.1f ps, slew within %.1f%%, capacitance within %.1f%% of their limits" \
      $::env(VIEW) $setup $hold [expr {100 * $slew_share}] [expr {100 * $cap_share}]]
    if {$setup < 0 || $hold < 0 || $slew_share < 0 || $cap_share < 0} {
      stage_fail [format "flops judge %s: setup %.1f ps, hold %.1f ps, slew share %.3f, capacitance share %.3f" \
        $::env(VIEW) $setup $hold $slew_share $cap_share]
    }
  }
  default {
    stage_fail "unknown FLOPS_STEP $step"
  }
}
