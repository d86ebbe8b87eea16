# SRAM clock pins back on the register tree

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

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  return {0 0 0}
}

# Each SRAM gets a buffer of its own beside the leaf buffer nearest its clock
# pin, on that buffer's input net. The SRAM is then clocked like the
# registers of that leaf, and its 25 fF pin does not slow them.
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
    lassign [driver_location $net] found x y
    if {!$found} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_location [list [um $x] [um $y]]
    }
  }
  if {$best eq {}} {
    stage_fail "$name: no leaf of the tree below $root_name reaches a register"
  }
  set leaf_buffer {}
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_buffer [$leaf_iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  $iterm connect $parent
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -net [$parent getName] \
    -load_pins [get_pins $name/clk] -location $best_location \
    -buffer_name sram_clkbuf_$count -net_name sram_clknet_$count
  puts [format "sram clock: %s beside %s, %.1f um from the pin" $name [$leaf_buffer getName] [um $best_distance]]
  incr count
}
