# Scan chains in leaf order
#
# The chains were stitched by location before the tree existed, so most links
# cross from one leaf to another, and a link whose capture leaf comes later
# than its launch leaf needs hold buffers. Inside each chain, and inside each
# clock's piece of it, the flops are put in order of their leaf's arrival at
# FF, latest first, so that a link between leaves has its capture clock
# earlier than its launch clock. Each piece keeps its first and last flop, so
# the ports, the lockup latch and the chain ends stay where stitching put
# them, and the chains keep their lengths.

estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port_point {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    stage_fail "scan port [$bterm getName] is not placed"
  }
  return [list $x $y]
}

# Scan elements fed by a net, through buffers: scan flops at SI, lockup
# latches at D, and the AND gates in front of the scan_out ports
proc scan_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[string match DLLx* $master] && $pin eq "D"} {
        lappend sinks [list latch $inst]
      } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        lappend sinks [list end $inst]
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $sinks
}

proc next_element {net where} {
  set sinks [scan_sinks $net]
  if {[llength $sinks] != 1} {
    stage_fail "scan chain after $where reaches [llength $sinks] scan elements"
  }
  return [lindex $sinks 0]
}

# Buffers left without loads once their scan input has moved
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Clock arrival of each register at FF, and its domain
set arrival {}
set domain {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    dict set arrival $name [expr {[dict get $corners fast] * 1e12}]
    dict set domain $name $clock
  }
}

# Trace every chain from its scan_in port
set chains {}
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set pieces {}
  set piece {}
  set latches {}
  set where "scan_in\[$k\]"
  while {1} {
    lassign [next_element $net $where] kind inst
    if {$kind eq "end"} break
    if {$kind eq "latch"} {
      lappend pieces $piece
      lappend latches $inst
      set piece {}
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend piece $inst
      set net [[$inst findITerm QN] getNet]
    }
    set where [$inst getName]
  }
  lappend pieces $piece
  dict set chains $k [list $pieces $latches $inst]
}

# Leaf order inside each piece
set links_before 0
set links_after 0
set crossings_before 0
set crossings_after 0
set late_before 0
set late_after 0
proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc count_links {order} {
  upvar arrival arrival
  set crossings 0
  set late 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set launch [lindex $order [expr {$i - 1}]]
    set capture [lindex $order $i]
    if {[leaf_of $launch] ne [leaf_of $capture]} {
      incr crossings
      if {[dict get $arrival [$capture getName]] > [dict get $arrival [$launch getName]]} {
        incr late
      }
    }
  }
  return [list [expr {[llength $order] - 1}] $crossings $late]
}

proc leaf_order {piece} {
  upvar arrival arrival
  if {[llength $piece] < 4} {
    return $piece
  }
  set first [lindex $piece 0]
  set last [lindex $piece end]
  set groups {}
  foreach inst [lrange $piece 1 end-1] {
    dict lappend groups [leaf_of $inst] $inst
  }
  set ranked {}
  dict for {leaf members} $groups {
    set total 0.0
    foreach inst $members {
      set total [expr {$total + [dict get $arrival [$inst getName]]}]
    }
    lappend ranked [list $leaf [expr {$total / [llength $members]}]]
  }

  # Latest leaf first; inside a leaf, nearest neighbour from the last flop
  set order [list $first]
  set point [center $first]
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    set members [dict get $groups [lindex $entry 0]]
    while {[llength $members]} {
      set best 0
      set best_distance {}
      for {set i 0} {$i < [llength $members]} {incr i} {
        set step [distance $point [center [lindex $members $i]]]
        if {$best_distance eq {} || $step < $best_distance} {
          set best $i
          set best_distance $step
        }
      }
      set inst [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $inst
      set point [center $inst]
    }
  }
  lappend order $last
  return $order
}

set records {}
set total_wire_before 0
set total_wire_after 0
dict for {k chain} $chains {
  lassign $chain pieces latches gate
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set new_pieces {}
  foreach piece $pieces {
    lassign [count_links $piece] links crossings late
    incr links_before $links
    incr crossings_before $crossings
    incr late_before $late
    set order [leaf_order $piece]
    lassign [count_links $order] links crossings late
    incr links_after $links
    incr crossings_after $crossings
    incr late_after $late
    lappend new_pieces $order
  }

  # Reconnect the interior of each piece
  foreach order $new_pieces {
    for {set i 1} {$i < [llength $order]} {incr i} {
      set inst [lindex $order $i]
      set scan_input [$inst findITerm SI]
      set old [$scan_input getNet]
      $scan_input disconnect
      remove_dead_buffers $old
    }
    for {set i 1} {$i < [llength $order]} {incr i} {
      set launch [lindex $order [expr {$i - 1}]]
      set scan_input [[lindex $order $i] findITerm SI]
      if {[$scan_input getNet] eq "NULL"} {
        $scan_input connect [[$launch findITerm QN] getNet]
      }
    }
  }

  # Wire, from port to port, before and after
  foreach {key list_of_pieces} [list before $pieces after $new_pieces] {
    set point [port_point $scan_in]
    set wire 0
    foreach piece $list_of_pieces {
      foreach inst $piece {
        set wire [expr {$wire + [distance $point [center $inst]]}]
        set point [center $inst]
      }
    }
    set wire [expr {$wire + [distance $point [port_point $scan_out]]}]
    set wire_$key $wire
  }
  incr total_wire_before $wire_before
  incr total_wire_after $wire_after

  set flops {}
  set piece_domains {}
  set lockups {}
  foreach order $new_pieces latch [concat $latches {{}}] {
    lappend piece_domains [dict get $domain [[lindex $order 0] getName]]
    foreach inst $order {
      lappend flops [plain [$inst getName]]
    }
    if {$latch ne {}} {
      lappend lockups [list [$latch getName] [dict get $domain [[lindex $order end] getName]] [plain [[lindex $order end] getName]]]
    }
  }
  lappend records [list $k $flops $piece_domains $lockups [um $wire_after]]
}

# Chain list for the scan checks and the shift test
proc json_list {items} {
  return "\[[join [lmap item $items {string cat \" $item \"}] {, }]\]"
}

set flop_total 0
set lockup_total 0
set domain_counts {}
set entries {}
foreach record $records {
  lassign $record k flops piece_domains lockups wire
  incr flop_total [llength $flops]
  incr lockup_total [llength $lockups]
  set lockup_entries [lmap lockup $lockups {
    lassign $lockup name clock after
    format {{"lockup": "%s", "clock": "%s", "after": "%s"}} $name $clock $after
  }]
  lappend entries [format {{"index": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d, "inverted": %d, "domains": %s, "flops": %s, "lockups": [%s], "wire_um": %s}} \
    $k $k $k [llength $flops] [expr {[llength $flops] % 2}] [json_list $piece_domains] [json_list $flops] \
    [join $lockup_entries {, }] $wire]
}
dict for {name clock} $domain {
  if {[string match SDFH* [[[$block findInst $name] getMaster] getName]]} {
    dict incr domain_counts $clock
  }
}
set channel [open $build/cts_scan_chains.json w]
puts $channel [format {{"design": "%s", "scan_enable": "scan_en", "chains": [%s], "lockups": %d, "flops": %d, "domains": {%s}}} \
  [$block getName] [join $entries ",\n"] $lockup_total $flop_total \
  [join [lmap {clock count} $domain_counts {format {"%s": %d} $clock $count}] {, }]]
close $channel

set scan_lines [list \
  [format "scan order: %d links, %d between leaves before and %d after, %d of them to a later leaf before and %d after" \
    $links_before $crossings_before $crossings_after $late_before $late_after] \
  [format "scan order: chain wire %.0f um before, %.0f um after" [um $total_wire_before] [um $total_wire_after]]]
foreach line $scan_lines {
  puts $line
}
