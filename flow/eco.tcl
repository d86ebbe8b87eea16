# Timing ECO on the routed database of kiska_irc, one round (ECO_ROUND)
# Setup at SS and hold at FF are judged on extracted parasitics. Where either
# misses, the repairs go in, the cells are legalized, and only the nets whose
# pins changed or moved are routed again. A routed design that meets both is
# passed on unchanged.
#
# The repairs' own figures rest on estimates for the nets that they touch:
# in run runF the round read +11.1 ps of setup at SS where the extraction of
# its result read -3.0 ps, as did the final timing. So each round ends with
# the extraction of its result, and the next round, in a session of its own,
# judges that extraction afresh and repairs again if it misses. Round 1 starts
# from the routed database; a round after ECO_ROUNDS only judges.
# eco_rounds.sh runs the rounds.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl

set round $::env(ECO_ROUND)
if {$round == 1} {
  set input_odb $build/route.odb
  set input_spef $build/route.spef
} else {
  set input_odb $build/eco_round[expr {$round - 1}].odb
  set input_spef $build/eco_round[expr {$round - 1}].spef
}
set output_odb $build/eco_round$round.odb
set output_spef $build/eco_round$round.spef
read_db $input_odb
set block [ord::get_db_block]
set reports $build/reports

proc setting {name} {
  return $::env(ECO_$name)
}

# Both modes' paths and loads, as at the earlier stages
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE)
if {![setting SLVT]} {
  set_dont_use *_ASAP7_75t_SL
}
set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set_parasitics_estimate
read_spef $input_spef
set before [slack_lines]
set setup [sta::worst_slack -max -scene slow]
set hold [sta::worst_slack -min -scene fast]

# Slew and capacitance within their margins: the least slack over limit of
# any pin, as a share of its limit
set slew_share [sta::max_slew_check_slack_limit]
set cap_share [sta::max_capacitance_check_slack_limit]
set electrical [expr {$slew_share < [setting SLEW_MARGIN] / 100.0 || $cap_share < [setting CAP_MARGIN] / 100.0}]
puts [format "eco: slew within %.1f%% and capacitance within %.1f%% of their limits" \
  [expr {100 * $slew_share}] [expr {100 * $cap_share}]]

source $::env(FLOW_DIR)/eco_clock.tcl

set clock_misses [clock_slew_misses [setting CLOCK_SLEW_PS]]
set clock_pins_over 0
dict for {net pins} $clock_misses {
  incr clock_pins_over [llength $pins]
}
puts "eco: $clock_pins_over clock pins on [dict size $clock_misses] nets over [setting CLOCK_SLEW_PS] ps of slew"

# Hold endpoints that the judge of the round before found under its margin in
# views of their own, one mode and one corner a session (eco_judge.tcl); each
# gets a buffer of its own in this round
set endpoint_pins {}
if {[info exists ::env(ECO_ENDPOINTS)] && $::env(ECO_ENDPOINTS) ne ""} {
  set channel [open $::env(ECO_ENDPOINTS)]
  set names {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)$} [string trim $line] -> name slack]} {
      stage_fail "eco: unreadable line in $::env(ECO_ENDPOINTS): $line"
    }
    if {$name in $names} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      stage_fail "eco: no pin $name, listed in $::env(ECO_ENDPOINTS)"
    }
    lappend names $name
    lappend endpoint_pins $pin
  }
  close $channel
}
puts "eco: [llength $endpoint_pins] hold endpoints from the views of their own"

# Masters by their shapes on routing and cut layers. The R, L and SL
# variants of a cell differ only in their implant layers, so a threshold swap
# leaves every wire legal and its nets need no routing.
proc master_shapes {} {
  set classes {}
  set first {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set shapes [list [$master getWidth] [$master getHeight]]
      foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend boxes [box_shape $box]
          }
        }
        lappend shapes [list [$mterm getName] [lsort $boxes]]
      }
      set obstructions {}
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
        lappend obstructions [box_shape $box]
      }
      set shapes [list [lsort -index 0 $shapes] [lsort $obstructions]]
      if {![dict exists $first $shapes]} {
        dict set first $shapes [$master getName]
      }
      dict set classes [$master getName] [dict get $first $shapes]
    }
  }
  return $classes
}

proc box_shape {box} {
  set layer [$box getTechLayer]
  set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
  return [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Connections, places and pin shapes of every net, to find what the repairs
# touched
proc net_signatures {classes} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[$inst getOrient]@[dict get $classes [[$inst getMaster] getName]]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Worker borders of a router pass, as gcell lines every size gcells from
# offset, with the die edges
proc worker_lines {grid_lines die_max offset size} {
  set lines {0}
  for {set i $offset} {$i < [llength $grid_lines]} {incr i $size} {
    if {$i > 0} {
      lappend lines [lindex $grid_lines $i]
    }
  }
  lappend lines $die_max
  return $lines
}

# Workers that hold a coordinate; one on a border is in both
proc worker_spans {lines value} {
  set last [expr {[llength $lines] - 2}]
  set i [lsearch -integer -sorted -bisect $lines $value]
  if {$i < 0} {
    return 0
  }
  if {$i > $last} {
    return $last
  }
  if {$i > 0 && [lindex $lines $i] == $value} {
    return [list [expr {$i - 1}] $i]
  }
  return $i
}

set changed {}
set missed [expr {$setup < 0 || $hold < 0 || $electrical || $clock_pins_over > 0 || [llength $endpoint_pins] > 0}]
if {![setting ENABLE]} {
  puts "eco: off (ECO_ENABLE = 0), the routed database is passed on unchanged"
  set outcome "eco round $round: off"
  file copy -force $input_odb $output_odb
  file copy -force $input_spef $output_spef
} elseif {$missed && $round > [setting ROUNDS]} {
  puts "eco: round $round misses and no repair round is left"
  set outcome "eco round $round: missed after [setting ROUNDS] repair rounds"
  file copy -force $input_odb $output_odb
  file copy -force $input_spef $output_spef
} elseif {$missed} {
  set classes [master_shapes]
  set old [net_signatures $classes]
  # The repairs work on the extracted parasitics. The global routes'
  # estimate read -80 ps where extraction read -34 ps (run runC), on other
  # endpoints, so repairs against it went to the wrong paths.
  global_route -start_incremental
  # Nets that the repairs touch are estimated from placement (their global
  # routes are no longer whole), and the rest keep their extracted parasitics
  est::set_parasitics_src placement
  set clock_buffers [split_clock_leaves $clock_misses [setting CLOCK_BUFFER]]
  # The extracted routes of run runE put an egress output 4.5 ps over the
  # 320 ps slew limit in shift mode, where the global routes had met it
  repair_design -slew_margin [setting SLEW_MARGIN] -cap_margin [setting CAP_MARGIN]
  if {$setup < 0} {
    # Rebuffering, buffer removal and cloning rebuild nets from their global
    # routes, which the routed database no longer holds whole: cloning stopped
    # with RSZ-0074 on run runC. Setup is repaired by sizing, threshold swaps
    # and pin swaps, which keep every net's pins.
    repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal \
      -setup_margin [setting SETUP_MARGIN_PS] -repair_tns 100 \
      -max_buffer_percent [setting MAX_BUFFER_PERCENT] -verbose
  }
  repair_hold [setting HOLD_MARGIN_PS] [setting SCAN_HOLD_MARGIN_PS] [setting MAX_BUFFER_PERCENT]
  set count 0
  foreach pin $endpoint_pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell [setting ENDPOINT_BUFFER] -load_pins [list $pin] \
      -location [list [um $x] [um $y]] \
      -buffer_name [format "eco_hold_%d_%d" $round $count] -net_name [format "eco_hold_net_%d_%d" $round $count]
    puts "eco: [get_full_name $pin] buffered by eco_hold_${round}_$count"
    incr count
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  # Wires of every net whose pins changed or moved go, so that the router
  # connects them afresh
  set new [net_signatures $classes]
  dict for {name pins} $new {
    if {[dict exists $old $name] && [dict get $old $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $name
  }
  puts "eco: [llength $changed] nets to route again"

  file delete -force $reports/eco_round${round}_drc.rpt
  set violations 0
  if {[llength $changed] > 0} {
    # Wires split on a pin at a worker border
    # A worker that reroutes part of a wire ends it on its border. Where that
    # end lies on a pin of the net, the whole-die pass's worker past the
    # border takes the pin as its own, finds none of its access points and
    # stops with DRT-1231, so such nets are routed again. The repair passes,
    # on other borders, met such ends in route.odb without stopping.
    set worker_size 7
    set worker_offset 0
    set gcells [$block getGCellGrid]
    set die [$block getDieArea]
    set xs [worker_lines [$gcells getGridX] [$die xMax] $worker_offset $worker_size]
    set ys [worker_lines [$gcells getGridY] [$die yMax] $worker_offset $worker_size]
    set borders {}
    foreach line $xs {
      dict set borders x$line 1
    }
    foreach line $ys {
      dict set borders y$line 1
    }
    set decoder [odb::dbWireDecoder]
    set split {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      # Pin shapes across a border, with the workers of their access points
      set shapes {}
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[worker_spans $xs [$box xMin]] eq [worker_spans $xs [$box xMax]]
            && [worker_spans $ys [$box yMin]] eq [worker_spans $ys [$box yMax]]} continue
        set access_points [$iterm getPrefAccessPoints]
        if {[llength $access_points] == 0} continue
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set cells {}
        foreach access_point $access_points {
          lassign [$access_point getPoint] ap_x ap_y
          foreach column [worker_spans $xs [expr {$inst_x + $ap_x}]] {
            foreach row [worker_spans $ys [expr {$inst_y + $ap_y}]] {
              dict set cells $column,$row 1
            }
          }
        }
        foreach geometry [$iterm getGeometries] {
          lassign $geometry layer rect
          set x0 [$rect xMin]
          set y0 [$rect yMin]
          set x1 [$rect xMax]
          set y1 [$rect yMax]
          if {[worker_spans $xs $x0] ne [worker_spans $xs $x1] || [worker_spans $ys $y0] ne [worker_spans $ys $y1]} {
            dict lappend shapes [$layer getName] [list $x0 $y0 $x1 $y1 $cells]
          }
        }
      }
      if {[dict size $shapes] == 0} continue
      # Wire points on a border inside such a shape
      $decoder begin $wire
      set layer ""
      set point {}
      set on_pin 0
      while {!$on_pin} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
          set layer [[$decoder getLayer] getName]
          continue
        }
        if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
          set point [lrange [$decoder getPoint] 0 1]
        } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
          set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
          set bottom [[$via getBottomLayer] getName]
          set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        } else {
          continue
        }
        if {$point eq {} || ![dict exists $shapes $layer]} continue
        lassign $point px py
        if {![dict exists $borders x$px] && ![dict exists $borders y$py]} continue
        foreach shape [dict get $shapes $layer] {
          lassign $shape x0 y0 x1 y1 cells
          if {$px < $x0 || $px > $x1 || $py < $y0 || $py > $y1} continue
          foreach column [worker_spans $xs $px] {
            foreach row [worker_spans $ys $py] {
              if {![dict exists $cells $column,$row]} {
                set on_pin 1
              }
            }
          }
        }
      }
      if {$on_pin} {
        puts "eco: [$net getName] split on a pin at ([um $px], [um $py]) on $layer, routed again"
        odb::dbWire_destroy $wire
        lappend split [$net getName]
      }
    }
    puts "eco: [llength $split] nets split on a pin at a worker border"
    set changed [concat $changed $split]

    # Only the nets without wires are routed, in one pass over the die that
    # leaves every other wire alone (ripup mode 3). The later passes rip up
    # and reroute where violations lie. The router's own schedule makes three
    # such whole-die passes before its repair passes, 12 minutes and 30 GB
    # each on run runG's round of 4 nets. Where the short schedule leaves
    # violations, the router's own schedule runs on its result.
    detailed_route -single_step_dr \
      -output_drc $reports/eco_round${round}_drc.rpt \
      -verbose 1
    drt::step_dr $worker_size $worker_offset 3 8 0 8 0.95 3 1
    set iteration 1
    foreach {drc_cost marker_cost fixed_cost} {8 32 16 16 32 24 32 32 80 64 64 80} {
      foreach offset {0 -1 -2 -3 -4 -5 -6} {
        if {[detailed_route_num_drvs] == 0 || $iteration >= $::env(DRT_END_ITERATION)} break
        drt::step_dr 7 $offset 8 $drc_cost $marker_cost $fixed_cost 0.95 0 0
        incr iteration
      }
    }
    drt::step_end
    set violations [detailed_route_num_drvs]
    puts "eco: $violations violations after $iteration routing passes over the touched nets"
    if {$violations != 0} {
      detailed_route \
        -output_drc $reports/eco_round${round}_drc.rpt \
        -droute_end_iter $::env(DRT_END_ITERATION) \
        -verbose 1
      set violations [detailed_route_num_drvs]
      puts "eco: $violations violations after the router's own schedule"
    }
  }
  if {$violations != 0 || ![design_is_routed -verbose]} {
    write_db $build/eco_failed.odb
    stage_fail "the eco's routing left $violations violations or open nets"
  }

  # Extraction drops the router's patches, so the database goes out first.
  # The next round judges this extraction.
  write_db $output_odb
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
  file delete -force $output_spef
  write_spef $output_spef
  if {![file exists $output_spef]} {
    stage_fail "no parasitics written for round $round"
  }
  set outcome "eco round $round: repaired"
} else {
  set outcome "eco round $round: met"
  file copy -force $input_odb $output_odb
  file copy -force $input_spef $output_spef
}

set problems [check_port_buffers $::env(PLACE_INPUT_BUFFER_SKIP) $::env(PLACE_PORT_BUFFER_DISTANCE_REPAIRED)]
if {[llength $problems]} {
  stage_fail "ports without a buffer beside them: [join $problems {; }]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_round${round}_electrical.rpt

report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/eco_round${round}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/eco_round${round}_hold.rpt
# The input's figures are on its extraction; after repairs, the touched nets
# are estimated, and the next round gives their extracted figures
set after [expr {[llength $changed] > 0 ? "after the repairs, touched nets estimated" : "unchanged"}]
set lines [concat \
  [lmap line $before {string cat "input, extracted: " $line}] \
  [lmap line [slack_lines] {string cat "$after: " $line}] \
  [cell_lines] \
  [list "clock pins over [setting CLOCK_SLEW_PS] ps of slew at SS: $clock_pins_over" \
    "hold endpoints from the views of their own: [llength $endpoint_pins]" \
    "nets routed again: [llength $changed]" \
    [format "slew within %.1f%%, capacitance within %.1f%% of their limits" \
      [expr {100 * [sta::max_slew_check_slack_limit]}] [expr {100 * [sta::max_capacitance_check_slack_limit]}]] \
    $outcome]]
write_summary $reports/eco_round$round.txt $lines
