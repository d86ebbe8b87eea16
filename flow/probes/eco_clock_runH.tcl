# The ECO clock-slew procedures as run runH ran them (commit 962b0e3), for flow/probes/eco_split.tcl
# Clock pins whose slew at SS is over ECO_CLOCK_SLEW_PS, by the net that
# drives them. Sign-off limits the clock pins' slew to 60 ps at TT. The tree
# builder can give one leaf buffer a cluster with a far group: in run runF
# clkbuf_leaf_216_clk_regs at x = 334 um also drove six flops of the store
# at x = 357 to 360 um, which saw 90 ps at SS and 84.4 ps at TT.
# The SRAM clock pins come back from all_registers too. They are left out:
# a buffer added there would take from the lead their tap was chosen for.
proc clock_slew_misses {limit} {
  set misses {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] > $limit} {
      dict lappend misses [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $misses
}

# The pins of each such net get a buffer of their own, at their centre and
# driven from the leaf, so that the leaf's long wire carries one load
proc split_clock_leaves {misses cell} {
  set added 0
  dict for {net pins} $misses {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [um [expr {$x / $count}]] [um [expr {$y / $count}]]] \
      -buffer_name eco_clock_buffer_$added -net_name eco_clock_net_$added
    puts "eco: $count clock pins of $net moved to a buffer of their own"
    incr added
  }
  return $added
}

