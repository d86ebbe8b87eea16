# SRAM clock pins back on the register tree, early by a chosen amount

# Leaf nets of the tree below a net: nets driven by the tree's buffers that
# reach register clock pins, without passing a clock gate
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Nets from a leaf up to the tree's root: the leaf buffer's input net first
proc tree_branches {leaf root} {
  set branches {}
  set net $leaf
  while {$net ne $root} {
    set driver [net_driver $net]
    if {$driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    lappend branches $net
  }
  return $branches
}

# Clock pins of the registers whose outputs reach the SRAM's inputs
proc launching_registers {inst} {
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set clock_pins {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [[[$db_pin getInst] getMaster] isBlock]} continue
    if {[[[$db_pin getInst] getMaster] isSequential]} {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

# Rising-edge arrival of clk at a pin, {corner ps}
proc clock_arrival_ps {pin} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found clk]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $found clk] {expr {$seconds * 1e12}}]
}

# E per corner: how far the SRAM's clock leads its launching registers, on
# their mean and on the earliest and latest of them
proc sram_lead {inst registers} {
  sta::worst_slack_cmd max
  set sram [clock_arrival_ps [get_pins [$inst getName]/clk]]
  set times {}
  foreach pin $registers {
    dict for {corner time} [clock_arrival_ps $pin] {
      dict lappend times $corner $time
    }
  }
  set lead {}
  dict for {corner values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set at [dict get $sram $corner]
    dict set lead $corner [list [expr {$mean - $at}] \
      [expr {[tcl::mathfunc::min {*}$values] - $at}] [expr {[tcl::mathfunc::max {*}$values] - $at}]]
  }
  return $lead
}

proc worst_slack_ps {kind scene args} {
  set ends [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return {}
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Each SRAM gets a buffer of its own beside its clock pin, first on the
# input net of the leaf buffer nearest the pin
set halo [dbu $::env(FLOORPLAN_HALO)]
set sram_taps {}
set count 0
dict for {name root_name} $sram_clocks {
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  set root [$block findNet $root_name]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach net [leaf_nets $root] {
    lassign [[net_driver $net] getAvgXY] found x y
    if {!$found} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    stage_fail "$name: no leaf of the tree below $root_name reaches a register"
  }
  set branches [tree_branches $best $root]

  # Just outside the macro's halo, on the side of the pin
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - $halo - [dbu 1.0]}]
  } else {
    set buffer_x [expr {[$box xMax] + $halo + [dbu 0.5]}]
  }
  $iterm connect [lindex $branches 0]
  insert_buffer -buffer_cell [setting SRAM_BUFFER] -net [[lindex $branches 0] getName] \
    -load_pins [get_pins $name/clk] -location [list [um $buffer_x] [um $pin_y]] \
    -buffer_name sram_clkbuf_$count -net_name sram_clknet_$count

  # A second buffer on the branch, beside the tree's own buffer that the
  # branch feeds on the way to the nearest leaf, carries the wire to the
  # macro. Hung straight on a branch near the trunk, that wire made every
  # register below the branch 34 ps later at SS and doubled the spread.
  set buffer [[net_driver [$iterm getNet]] getInst]
  set path [list [[net_driver $best] getInst]]
  foreach branch [lrange $branches 0 end-1] {
    lappend path [[net_driver $branch] getInst]
  }
  lassign [[lindex $path 0] getLocation] x y
  insert_buffer -buffer_cell [setting SRAM_TAP_BUFFER] -net [[lindex $branches 0] getName] \
    -load_pins [get_pins [$buffer getName]/A] -location [list [um $x] [um $y]] \
    -buffer_name sram_tap_$count -net_name sram_tapnet_$count
  dict set sram_taps $name [list $branches $path [[[net_driver $best] getInst] getName]]
  incr count
}

# Each tap then moves up the tree, one branch at a time, until its SRAM
# leads the registers that launch into it by CTS_SRAM_LEAD_PS at FF, or it
# reaches CTS_SRAM_MAX_LEVEL
set lead_target [setting SRAM_LEAD_PS]
set top_level [setting SRAM_MAX_LEVEL]
set sram_launches {}
dict for {name tap} $sram_taps {
  lassign $tap branches path leaf_buffer
  set inst [$block findInst $name]
  set buffer [[net_driver [[$inst findITerm clk] getNet]] getInst]
  set tap [[net_driver [[$buffer findITerm A] getNet]] getInst]
  set tap_input [$tap findITerm A]
  set registers [launching_registers $inst]
  if {![llength $registers]} {
    stage_fail "$name: no register launches into its inputs"
  }
  dict set sram_launches $name $registers
  set level 1
  while {1} {
    estimate_parasitics -placement
    set lead [sram_lead $inst $registers]
    if {[lindex [dict get $lead fast] 0] >= $lead_target || $level >= min($top_level, [llength $branches])} break
    set branch [lindex $branches $level]
    $tap_input disconnect
    $tap_input connect $branch
    $tap setLocation {*}[[lindex $path $level] getLocation]
    incr level
  }
  puts [format "sram clock: %s through %s and %s on %s, %d levels above the leaves (nearest leaf buffer %s)" \
    $name [$tap getName] [$buffer getName] [[$tap_input getNet] getName] $level $leaf_buffer]
  puts [format "sram clock: %s leads %d launching registers by %.1f ps at SS and %.1f ps at FF" \
    $name [llength $registers] [lindex [dict get $lead slow] 0] [lindex [dict get $lead fast] 0]]
  if {[lindex [dict get $lead fast] 0] < $lead_target} {
    puts "WARNING: $name reaches its top level short of its lead"
  }
  # A tap that leads by less than CTS_SRAM_SHORT_LEAD_PS at FF at its top
  # level drives its wire with CTS_SRAM_SHORT_BUFFER. On the tree of run
  # dev_i every SRAM-input hold buffer lay on the store's two east SRAMs,
  # which led by 24 to 29 ps at FF; the ingress SRAMs led by 40 to 46 ps and
  # took none. Only the short taps take the larger cell, since each one's
  # input loads the register tree and moves the register mean.
  set short_lead [setting SRAM_SHORT_LEAD_PS]
  if {$short_lead > 0 && [lindex [dict get $lead fast] 0] < $short_lead} {
    $tap swapMaster [[ord::get_db] findMaster [setting SRAM_SHORT_BUFFER]]
    estimate_parasitics -placement
    set lead [sram_lead $inst $registers]
    puts [format "sram clock: %s tap %s to %s, leads by %.1f ps at SS and %.1f ps at FF" \
      $name [$tap getName] [setting SRAM_SHORT_BUFFER] [lindex [dict get $lead slow] 0] [lindex [dict get $lead fast] 0]]
  }
}

# Lead and timing sums of each SRAM, for the stage summary. The SRAMs have a
# typical view only, derated 10% at both corners, so the sums are estimates.
proc sram_clock_lines {} {
  set lines {}
  dict for {name registers} $::sram_launches {
    set inst [[ord::get_db_block] findInst $name]
    set lead [sram_lead $inst $registers]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set parts {}
    foreach corner {slow fast} {
      lassign [dict get $lead $corner] mean earliest latest
      lappend parts [format "%s %.1f ps (%.1f to %.1f)" $corner $mean $earliest $latest]
    }
    lappend lines [format "sram lead: %-40s over %d launching registers' mean, %s" \
      $name [llength $registers] [join $parts {, }]]
    lappend lines [format "sram sums: %-40s write setup at slow %.1f ps, write hold at fast %.1f ps, read setup at slow %.1f ps, read hold at fast %.1f ps (estimates)" \
      $name [worst_slack_ps max slow -to $inputs] [worst_slack_ps min fast -to $inputs] \
      [worst_slack_ps max slow -through $outputs] [worst_slack_ps min fast -through $outputs]]
  }
  return $lines
}
