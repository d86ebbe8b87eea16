# Register tree balance on the global routes
# The tree stage balances the tree on the placement estimate, which the
# routes don't follow: run runH read 35.2 ps of clk spread at SS there and
# 93.4 ps on its extraction. Its latest registers lost their time on a few
# nets of the tree that are much slower on the routes than the other nets
# of their level: clknet_3_6_0_clk_regs took 60 ps from its driver's input
# to its six loads, over 110 um, where its level's median is about 30 ps.
#
# This step reads the global-route parasitics at SS. Each register more
# than GRT_BALANCE_LATE_PS after the register median is followed up the
# tree, and the stage on its path that is slowest against the median of its
# level is taken as the cause, if it is more than GRT_BALANCE_EXCESS_PS over
# that median. The net of that stage keeps its near loads, and its far loads
# move to a copy of its driver placed at their centre and fed from the
# driver's input, so that each half carries half the wire. SRAM taps and
# clock gates stay as the tree stage left them.

proc gb_setting {name} {
  return $::env(GRT_BALANCE_$name)
}

# Arrival at SS of a pin, in ps, or {} where the pin has no clock arrival
proc gb_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return {}
  }
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    if {$clock ne "clk"} {
      return {}
    }
    return [expr {[dict get $corners slow] * 1e12}]
  }
  return {}
}

proc gb_input_term {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return CLK
  }
  return A
}

proc gb_output_term {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return GCLK
  }
  return Y
}

proc gb_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# The clk tree from the port down: for each tree cell its
# level, parent, child cells and register pins
proc gb_tree {} {
  set block [ord::get_db_block]
  set tree {}
  set port [$block findBTerm clk]
  if {$port eq "NULL"} {
    stage_fail "grt balance: no clk port"
  }
  set root_net [$port getNet]
  set pending [list [list $root_net {} 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parent level
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$parent ne {}} {
        if {[gb_is_register $inst]} {
          dict set tree $parent registers [linsert [dict get $tree $parent registers] end "[$inst getName]/[[$iterm getMTerm] getName]"]
          continue
        }
      }
      if {![string match BUF* $master] && ![string match INV* $master] && ![string match ICG* $master]} continue
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      set name [$inst getName]
      dict set tree $name level $level
      dict set tree $name parent $parent
      dict set tree $name children {}
      dict set tree $name registers {}
      if {$parent ne {}} {
        dict set tree $parent children [linsert [dict get $tree $parent children] end $name]
      }
      set out [[$inst findITerm [gb_output_term $inst]] getNet]
      if {$out ne "NULL"} {
        lappend pending [list $out $name [expr {$level + 1}]]
      }
    }
  }
  return $tree
}

proc gb_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# One pass: returns the list of splits made
proc gb_pass {pass} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set tree [gb_tree]

  # Arrivals at each tree cell's input and at each register
  set in {}
  dict for {name cell} $tree {
    set inst [$block findInst $name]
    set time [gb_arrival $name/[gb_input_term $inst]]
    if {$time ne {}} {
      dict set in $name $time
    }
  }
  set reg {}
  dict for {name cell} $tree {
    foreach pin [dict get $cell registers] {
      set time [gb_arrival $pin]
      if {$time ne {}} {
        dict set reg $pin [list $name $time]
      }
    }
  }
  if {![dict size $reg]} {
    stage_fail "grt balance: no register arrival read"
  }

  # Stage delays: driver's input to each child's input, or to each register
  set stages {}
  dict for {name cell} $tree {
    if {![dict exists $in $name]} continue
    set level [dict get $cell level]
    foreach child [dict get $cell children] {
      if {[dict exists $in $child]} {
        dict lappend stages $level [expr {[dict get $in $child] - [dict get $in $name]}]
      }
    }
  }
  dict for {pin found} $reg {
    lassign $found leaf time
    if {[dict exists $in $leaf]} {
      dict lappend stages leaf [expr {$time - [dict get $in $leaf]}]
    }
  }
  set medians [dict map {level delays} $stages {gb_median $delays}]

  set times [lmap {pin found} $reg {lindex $found 1}]
  set median [gb_median $times]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "grt balance pass %d: %d registers, %.1f to %.1f ps at SS (spread %.1f, median %.1f)" \
    $pass [llength $times] $low $high [expr {$high - $low}] $median]

  # Each late register's path: the stage most over its level's median
  set causes {}
  dict for {pin found} $reg {
    lassign $found leaf time
    if {$time - $median <= [gb_setting LATE_PS]} continue
    set best {}
    set best_excess [gb_setting EXCESS_PS]
    if {[dict exists $in $leaf]} {
      set excess [expr {$time - [dict get $in $leaf] - [dict get $medians leaf]}]
      if {$excess > $best_excess} {
        set best [list $leaf $pin]
        set best_excess $excess
      }
    }
    set child $leaf
    set parent [dict get $tree $leaf parent]
    while {$parent ne {}} {
      if {[dict exists $in $parent] && [dict exists $in $child]} {
        set level [dict get $tree $parent level]
        set excess [expr {[dict get $in $child] - [dict get $in $parent] - [dict get $medians $level]}]
        if {$excess > $best_excess} {
          set best [list $parent $child]
          set best_excess $excess
        }
      }
      set child $parent
      set parent [dict get $tree $parent parent]
    }
    if {[llength $best]} {
      lassign $best driver load
      dict set causes $driver $load 1
    }
  }

  # Split each causing net: its far loads onto a copy of its driver
  set splits {}
  set count 0
  dict for {driver late_loads} $causes {
    set inst [$block findInst $driver]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      puts "grt balance: $driver ($master) left as built"
      continue
    }
    set out [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    set loads {}
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match sram_* [$load getName]] || [[$load getMaster] isBlock]} continue
      lappend loads $iterm
    }
    if {[llength $loads] < 2} {
      puts "grt balance: $driver has [llength $loads] movable loads, left as built"
      continue
    }
    # Far loads: those further from the driver than the loads' median
    # distance, and the late loads among the rest
    lassign [$inst getLocation] dx dy
    set distances {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend distances [expr {abs($x - $dx) + abs($y - $dy)}]
    }
    set cut [gb_median $distances]
    set moved {}
    foreach iterm $loads distance $distances {
      set load [$iterm getInst]
      set key [expr {[gb_is_register $load] ? "[$load getName]/[[$iterm getMTerm] getName]" : [$load getName]}]
      if {$distance > $cut || ($distance == $cut && [dict exists $late_loads $key])} {
        lappend moved $iterm
      }
    }
    if {![llength $moved] || [llength $moved] == [llength $loads]} {
      puts "grt balance: $driver loads can't be parted, left as built"
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $moved {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $moved]}]
    set y [expr {$sum_y / [llength $moved]}]
    # Out of a macro, to its nearest edge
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
    # The copy is made in the database and legalized with the repairs'
    # cells: insert_buffer stops here in the placer's legality check
    # (SIGFPE in dpl::Opendp::pointOffMacro) before any legalization has run.
    set name grt_clkbuf_${pass}_$count
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    if {$copy eq "NULL"} {
      stage_fail "grt balance: can't create $name"
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block grt_clknet_${pass}_$count]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $net
    }
    puts [format "grt balance: %d of %d loads of %s to %s (%s) at %.1f, %.1f um" \
      [llength $moved] [llength $loads] $driver $name $master [um $x] [um $y]]
    lappend splits $name
    incr count
  }
  return $splits
}

set balance_lines {}
estimate_parasitics -global_routing
sta::worst_slack_cmd max
foreach line [clock_lines $reports/grt_balance_before_clock.rpt] {
  if {[string match "clock *" $line]} {
    lappend balance_lines "before the balance, $line"
    puts "grt balance: before, $line"
  }
}
# The router follows the new nets only inside its incremental mode, which
# starts ahead of the edits: a copy made before it stopped the placer's
# update of the routes (SIGSEGV in grt::GlobalRouter::addDirtyNet).
#
# With GRT_BALANCE_FRESH each pass judges a fresh global route of the whole
# design, as the next session makes of grt_balanced.odb, and not the
# incremental routes of the pass before: on the incremental routes runs dev_ps and dev_pa read 52.5 ps
# of spread at SS after the balance, and the next session's fresh route of
# the same database 75.5 and 75.6 ps, with the mean 9 to 12 ps later.
for {set pass 0} {$pass < [gb_setting PASSES]} {incr pass} {
  if {$pass > 0 && [gb_setting FRESH]} {
    route_or_stop fresh_$pass -congestion_iterations [setting CONGESTION_ITERATIONS]
    estimate_parasitics -global_routing
  }
  global_route -start_incremental
  set splits [gb_pass $pass]
  lappend balance_lines "grt balance pass $pass: [llength $splits] nets split"
  detailed_placement
  route_or_stop balance_$pass -end_incremental
  if {![gb_setting FRESH]} {
    estimate_parasitics -global_routing
  }
  if {![llength $splits]} break
}
# The figures after the balance are read on a fresh route too
if {[gb_setting FRESH]} {
  route_or_stop balanced -congestion_iterations [setting CONGESTION_ITERATIONS]
  estimate_parasitics -global_routing
}
sta::worst_slack_cmd max
foreach line [clock_lines $reports/grt_balance_clock.rpt] {
  lappend balance_lines "after the balance, $line"
}
