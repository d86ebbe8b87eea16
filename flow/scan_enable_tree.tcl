# Buffer tree of the scan enable
# Left to repair_design, the net of some 7,600 scan-enable pins becomes one
# long chain of buffers, about 3.9 ns deep, which misses the 5 ns shift cycle.
# We cluster the pins by location and build the tree level by level instead,
# leaves first, each buffer at the centre of its loads.

# Groups of {pin x y} items, by tile of the given size, each cut into runs of
# at most max_loads along x
proc scan_enable_groups {items tile_width tile_height max_loads} {
  set tiles {}
  foreach item $items {
    lassign $item pin x y
    set key [list [expr {int($x / $tile_width)}] [expr {int($y / $tile_height)}]]
    dict lappend tiles $key $item
  }
  set groups {}
  foreach key [lsort [dict keys $tiles]] {
    set members [lsort -real -index 1 [dict get $tiles $key]]
    set count [llength $members]
    set parts [expr {($count + $max_loads - 1) / $max_loads}]
    set size [expr {($count + $parts - 1) / $parts}]
    for {set first 0} {$first < $count} {incr first $size} {
      lappend groups [lrange $members $first [expr {$first + $size - 1}]]
    }
  }
  return $groups
}

# Buffers that earlier repairs hung on the net go first, their loads back on
# the port's net
proc scan_enable_unbuffer {net} {
  set buffers {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match INV* $master]} {
        stage_fail "scan enable: inverter [$inst getName] on the net"
      } elseif {$current ne $net} {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return [llength $buffers]
}

proc scan_enable_tree {port levels} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set net_name [$net getName]
  set removed [scan_enable_unbuffer $net]

  set level 0
  set summary {}
  foreach {cell tile_width tile_height max_loads} $levels {
    # Loads: every input pin now on the port's net, by location
    set items {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend items [list $pin [um $x] [um $y]]
    }
    if {$level == 0} {
      set loads [llength $items]
    }

    set index 0
    foreach group [scan_enable_groups $items $tile_width $tile_height $max_loads] {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach item $group {
        lassign $item pin x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins $pin
      }
      set x [format %.3f [expr {$sum_x / [llength $group]}]]
      set y [format %.3f [expr {$sum_y / [llength $group]}]]
      insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins -location [list $x $y] \
        -buffer_name scan_enable_buffer_${level}_$index -net_name scan_enable_net_${level}_$index
      incr index
    }
    lappend summary "$index $cell"
    incr level
  }
  set remaining [llength [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]]
  puts "scan enable tree: $removed buffers removed, $loads loads, [join $summary {, }] buffers by level, $remaining loads on $net_name"
}
