# Late leaves and early clock gates of the built tree

estimate_parasitics -placement

# Arrival at a pin, at SS; the path iterator needs timing brought up to date
proc slow_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [sta::Pin_vertices [sta::find_pin $pin_name]] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    return [list $clock [expr {[dict get $corners slow] * 1e12}]]
  }
  return {}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Leaf buffers and their input arrival at SS
set leaves {}
set arrivals {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      incr registers
    }
  }
  if {!$registers} continue
  set found [slow_arrival [$inst getName]/A]
  if {![llength $found]} continue
  lassign $found clock time
  lappend leaves [list $inst $clock $time]
  dict lappend arrivals $clock $time
}

# Late leaves onto a buffer of their own
# A branch buffer that the tree builder pushed off a macro can sit 60 um from
# some of its leaves. Those leaves move to a copy of the branch buffer at their
# centre, driven from the branch buffer's input, so the long wire carries one
# pin instead of several.
set medians [dict map {clock times} $arrivals {
  lindex [lsort -real $times] [expr {[llength $times] / 2}]
}]
set late_window [setting LATE_LEAF_PS]
set late {}
foreach leaf $leaves {
  lassign $leaf inst clock time
  if {$time - [dict get $medians $clock] <= $late_window} continue
  set branch [net_driver [[$inst findITerm A] getNet]]
  if {$branch eq {} || ![string match BUF* [[$branch getMaster] getName]]} continue
  dict lappend late $branch $inst
}
set splits {}
dict for {branch moved} $late {
  set net [[$branch findITerm Y] getNet]
  set siblings [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  if {[llength $moved] >= $siblings} {
    puts "clock balance: [$branch getName] has all $siblings leaves late, left as built"
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach inst $moved {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $moved]}]
  set y [expr {$sum_y / [llength $moved]}]
  foreach macro [macro_insts] {
    set box [$macro getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set gap [dbu 1]
    set sides [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
  }
  set input [[$branch findITerm A] getNet]
  set pins {}
  foreach inst $moved {
    set iterm [$inst findITerm A]
    $iterm disconnect
    $iterm connect $input
    lappend pins [$inst getName]/A
  }
  lappend splits [list $branch $siblings $input $pins $x $y]
}

# The long wire now hangs on the net above the branch, so its driver takes
# the root buffer's cell
set root [[ord::get_db] findMaster [setting ROOT_BUFFER]]
foreach split $splits {
  set driver [net_driver [lindex $split 2]]
  if {$driver ne {} && [string match BUF* [[$driver getMaster] getName]] && [$driver getMaster] ne $root} {
    puts "clock balance: [$driver getName] from [[$driver getMaster] getName] to [$root getName]"
    $driver swapMaster $root
  }
}

# The moved pins were rewired in the database, which the buffer insertion
# refuses until the estimate is redone
estimate_parasitics -placement
set count 0
foreach split $splits {
  lassign $split branch siblings input pins x y
  insert_buffer -buffer_cell [[$branch getMaster] getName] -net [$input getName] \
    -load_pins [lmap pin $pins {sta::find_pin $pin}] -location [list [um $x] [um $y]] \
    -buffer_name clkbuf_split_$count -net_name clknet_split_$count
  puts [format "clock balance: %d of %d leaves of %s to clkbuf_split_%d at %.1f, %.1f um" \
    [llength $pins] $siblings [$branch getName] $count [um $x] [um $y]]
  incr count
}

# Early clock gates: a buffer ahead of the gate
# The tree builder matches the gated branches with whole delay buffers, and
# a gate it left without one clocks its registers a buffer delay early.
set early_window [setting EARLY_GATE_PS]
set buffer [lindex [setting BUFFERS] 0]
set count 0
for {set pass 0} {$pass < 3} {incr pass} {
  set means {}
  dict for {key times} [register_latencies] {
    lassign $key clock corner
    if {$corner eq "slow"} {
      dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  set added 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set times {}
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
          lappend pending [[$load findITerm Y] getNet]
        } elseif {[is_register $load]} {
          set found [slow_arrival [$load getName]/[[$iterm getMTerm] getName]]
          if {[llength $found]} {
            lassign $found clock time
            lappend times $time
          }
        }
      }
    }
    if {![llength $times]} continue
    set early [expr {[dict get $means $clock] - [tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$early <= $early_window} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $buffer -net [[[$inst findITerm CLK] getNet] getName] \
      -load_pins [sta::find_pin [$inst getName]/CLK] -location [list [um $x] [um $y]] \
      -buffer_name clkbuf_gate_$count -net_name clknet_gate_$count
    puts [format "clock balance: %s registers %.1f ps early, clkbuf_gate_%d ahead of the gate" \
      [$inst getName] $early $count]
    incr count
    incr added
  }
  if {!$added} break
}

# Long wires from the moves, repaired as the tree's own
# The repair also leaves the parasitics estimate as the tree builder left it,
# so that the SRAM hook-up may rewire pins before its buffer insertion.
repair_clock_nets
