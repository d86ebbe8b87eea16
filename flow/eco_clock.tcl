# Clock-pin slew repair of the ECO, sourced by eco.tcl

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

# The pins of each such net move to a buffer of their own at their centre,
# a sibling of the leaf: it is driven from the leaf's input net, so the leaf's
# long wire carries the pins no more and they gain no stage of the tree.
# Run runH hung such a buffer below the leaf, and its 25 clock pins became
# the latest of the block on the extraction: u_store/eco_clock_buffer_0 in
# 416.6 ps at SS, 73.7 ps after the median leaf input, its registers at
# 438.8 ps, which set the spread of 93.4 ps (76.0 ps without them). Where the
# leaf is not a buffer, the new buffer hangs below it as before.
proc split_clock_leaves {misses cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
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
    set x [expr {round($x / $count)}]
    set y [expr {round($y / $count)}]
    # By the pin's own net: the database escapes names that hold brackets
    # (clknet_2_3_0_u_solver/u_register_file/g_entry[18].gated_clock of run
    # rel13), so a search by the timer's name finds nothing there
    set leaf_net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
    if {$leaf_net eq "NULL"} {
      stage_fail "eco: no database net for the clock net $net"
    }
    set leaf {}
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq {} || ![string match BUF* [[$leaf getMaster] getName]]} {
      # Named by round as well, so that a later round's names are new
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [um $x] [um $y]] \
        -buffer_name [format "eco_clock_buffer_%d_%d" $::round $added] \
        -net_name [format "eco_clock_net_%d_%d" $::round $added]
      puts "eco: $count clock pins of $net moved to a buffer below it"
      incr added
      continue
    }
    set input [[$leaf findITerm A] getNet]
    set name [format "eco_clock_buffer_%d_%d" $::round $added]
    set buffer [odb::dbInst_create $block $master $name]
    if {$buffer eq "NULL"} {
      stage_fail "eco: can't create $name"
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block [format "eco_clock_net_%d_%d" $::round $added]]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $output
    }
    puts "eco: $count clock pins of $net moved to $name beside [$leaf getName], driven from [$input getName]"
    incr added
  }
  return $added
}
