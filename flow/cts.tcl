# Clock tree of kiska_irc and timing repair against the built tree
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl

read_db $build/place.odb
set block [ord::get_db_block]
set reports $build/reports

proc setting {name} {
  return $::env(CTS_$name)
}

set ::scan_enable_free 1
read_constraints $::env(FUNC_SDC)
set_parasitics_estimate
set_dont_use $::env(DONT_USE)
if {!$::env(PLACE_SLVT)} {
  set_dont_use *_ASAP7_75t_SL
}

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, which
# clocks them well ahead of the flops that capture their read data. They are
# hung on the register tree once it is built.
set sram_clocks {}
foreach inst [macro_insts] {
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    stage_fail "[$inst getName]/clk is not connected"
  }
  dict set sram_clocks [$inst getName] [$net getName]
  $iterm disconnect
}

# Tree, rooted at the clock ports on the west edge
estimate_parasitics -placement
set options [list -buf_list [setting BUFFERS] -root_buf [setting ROOT_BUFFER] -apply_ndr [setting NDR]]
if {[setting CLUSTER_SIZE] ne ""} {
  lappend options -sink_clustering_size [setting CLUSTER_SIZE] -sink_clustering_max_diameter [setting CLUSTER_DIAMETER]
}
if {[setting BALANCE_LEVELS]} {
  lappend options -balance_levels
}
# Leaf buffer: the tree builder's clusters of registers are driven by this
# cell where it is set, and by the first of CTS_BUFFERS where it is empty
if {[setting SINK_BUFFER] ne ""} {
  lappend options -sink_clustering_buffer [setting SINK_BUFFER]
}
clock_tree_synthesis {*}$options -sink_clustering_enable -repair_clock_nets

# Clock entry trim: the first buffer after the clk port drives the wire to
# the trunk. A larger cell there takes back part of the delay that the SRAM
# taps add to the register mean, which the top is balanced to.
set entry_net [[$block findBTerm clk] getNet]
foreach iterm [$entry_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    puts "clock entry: [$inst getName] from [[$inst getMaster] getName] to [setting ENTRY_BUFFER]"
    $inst swapMaster [[ord::get_db] findMaster [setting ENTRY_BUFFER]]
  }
}

# Leaf sizing: with a small leaf buffer (CTS_SINK_BUFFER), each leaf whose
# register clock pins see more than CTS_SINK_SLEW_PS of slew at SS on the
# placement estimate takes the tree's own buffer (the first of CTS_BUFFERS).
# The tree builder sizes no leaf: with BUFx6f leaves, 7 leaves of 9 to 20
# registers read 56 to 71 ps at SS (run dev_pa), over the ECO's 55 ps.
if {[setting SINK_BUFFER] ne "" && [setting SINK_SLEW_PS] > 0} {
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  set large [[ord::get_db] findMaster [lindex [setting BUFFERS] 0]]
  set leaves 0
  set resized {}
  set to_resize {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [setting SINK_BUFFER]} continue
    # Placement's repair buffers may be of the same cell: only the tree's
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    incr leaves
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > [setting SINK_SLEW_PS]} {
      lappend resized [format "%s (%.1f ps)" [$inst getName] $worst]
      lappend to_resize $inst
    }
  }
  foreach inst $to_resize {
    $inst swapMaster $large
  }
  puts "leaf sizing: [llength $resized] of $leaves leaves to [$large getName]: [join $resized {, }]"
  unset_propagated_clock [all_clocks]
}

source $::env(FLOW_DIR)/cts_balance.tcl
source $::env(FLOW_DIR)/cts_sram_clocks.tcl
source $::env(FLOW_DIR)/scan_reorder.tcl

# Clock entry: the buffers from each west-edge port to the first branch
foreach clock {clk hclk} {
  set net [[$block findBTerm $clock] getNet]
  set steps {}
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lassign [$inst getLocation] x y
    lappend steps [format "%s (%s) at %.1f, %.1f um" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
    set net [[$inst findITerm Y] getNet]
  }
  lappend steps [format "%s with %d loads" [$net getName] [llength [$net getITerms]]]
  puts "clock entry: $clock -> [join $steps { -> }]"
}

# Port budgets against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set before [slack_lines]

# Setup at SS, then hold at FF with a margin
if {[setting REPAIR_SETUP]} {
  repair_timing -setup -setup_margin [setting SETUP_MARGIN_PS] -repair_tns 100 -verbose
}
# With CTS_FLOPS_RVT set, LVT scan flops with setup to spare at SS become
# RVT ahead of hold repair, so that their slower launch takes the place of
# hold buffers (off by default)
if {[info exists ::env(CTS_FLOPS_RVT)] && $::env(CTS_FLOPS_RVT)} {
  set to_cell [lindex [get_lib_cells */SDFHx1_ASAP7_75t_R] 0]
  set swapped 0
  set candidates 0
  set eligible {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ne "SDFHx1_ASAP7_75t_L"} continue
    incr candidates
    set launch [get_property [$inst find_pin QN] slack_max]
    set capture 1e9
    foreach name {D SI} {
      set s [get_property [$inst find_pin $name] slack_max]
      if {[string is double -strict $s] && $s < $capture} { set capture $s }
    }
    if {![string is double -strict $launch]} { set launch 1e9 }
    if {$launch > $::env(CTS_FLOPS_LAUNCH_PS) && $capture > $::env(CTS_FLOPS_CAPTURE_PS)} {
      lappend eligible $inst
    }
  }
  # Swapped after every flop is read, so that timing is updated once
  foreach inst $eligible {
    replace_cell $inst $to_cell
    incr swapped
  }
  puts "flops to RVT before hold repair: $swapped of $candidates"
  puts "after the swap: [join [slack_lines] {; }]"
}
set hold_buffers [repair_hold [setting HOLD_MARGIN_PS] [setting SCAN_HOLD_MARGIN_PS] [setting MAX_BUFFER_PERCENT]]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/cts_hold.rpt
set lines [concat \
  [lmap line $before {string cat "before repair, " $line}] \
  [slack_lines] \
  [clock_lines $reports/cts_clock.rpt] \
  [sram_clock_lines] \
  [cell_lines] \
  [list [format "hold buffers: %d, then %d in the pass at the scan inputs" {*}$hold_buffers]]]
write_summary $reports/cts.txt $lines

write_db $build/cts.odb
