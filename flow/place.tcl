# Electrical repair and legalization of kiska_irc, after scan stitching
source $::env(FLOW_DIR)/common.tcl

read_db $build/stitch.odb
set block [ord::get_db_block]

proc setting {name} {
  return $::env(PLACE_$name)
}

# Constraints, with scan_en left switching so that repair sees the shift paths
set ::scan_enable_free 1
read_constraints $::env(FUNC_SDC)
set_parasitics_estimate

# Every register clocked, every endpoint constrained, no loop
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  stage_fail "check_setup found unclocked registers, unconstrained endpoints or loops"
}

# Cells: RVT and LVT, SLVT only for timing repair
set_dont_use $::env(DONT_USE)
if {![setting SLVT]} {
  set_dont_use *_ASAP7_75t_SL
}

# Macros stay legal: inside the core, on the track grid, upright, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [dbu $::env(FLOORPLAN_MACRO_GRID)]
  set problems {}
  set macros [macro_insts]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
      lappend problems "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "$name is off the track grid at ([um [$box xMin]], [um [$box yMin]])"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    foreach other $macros {
      if {$other eq $inst} break
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
          [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  return $problems
}

set problems [check_macros]
if {[llength $problems]} {
  stage_fail "illegal macros: [join $problems {; }]"
}

# Scan enable tree, ahead of repair
source $::env(FLOW_DIR)/scan_enable_tree.tcl
scan_enable_tree scan_en [setting SCAN_ENABLE_TREE]

# Port buffers
# Every switching input gets one buffer beside its pin, so that the driver
# outside sees one known load and the wire into the block is driven from
# inside. Inputs that met only flops kept their pins in run runE, and
# scan_in[8] then met a scan flop 120 um away. Every output is driven by a
# buffer beside its pin, sized at repair for the shift mode's 10 fF: in run
# runE an INVx1 drove inv_tdata[16] at 324.5 ps of slew (limit 320).
proc port_location {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set inset [dbu 1.0]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list $x $y]
}

proc input_port_buffers {cell skip} {
  set added 0
  foreach bterm [sorted_bterms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skip} continue
    set net [$bterm getNet]
    if {[llength [$net getITerms]] == 0} continue
    lassign [port_location $bterm] x y
    insert_buffer -buffer_cell $cell -net [$net getName] -location [list [um $x] [um $y]] \
      -buffer_name input_buffer_$added -net_name input_buffer_net_$added
    incr added
  }
  puts "input buffers: $added inserted"
}

# The buffer takes the port alone, and any loads inside stay on the driver's
# net. Chains' outputs already end in a buffer beside their port.
proc output_port_buffers {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set added 0
  foreach bterm [sorted_bterms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match scan_out_buffer_* [[[lindex $iterms 0] getInst] getName]]} continue
    set port_net [odb::dbNet_create $block output_buffer_net_$added]
    set buffer [odb::dbInst_create $block $master output_buffer_$added]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $bterm disconnect
    $bterm connect $port_net
    lassign [port_location $bterm] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "output buffers: $added inserted"
}

input_port_buffers [setting INPUT_BUFFER] [setting INPUT_BUFFER_SKIP]
output_port_buffers [setting OUTPUT_BUFFER]

# Electrical repair and legalization
estimate_parasitics -placement
set started [clock seconds]
repair_design -slew_margin [setting SLEW_MARGIN] -cap_margin [setting CAP_MARGIN]
puts "repair_design: [expr {[clock seconds] - $started}] s"
set started [clock seconds]
detailed_placement
puts "detailed placement: [expr {[clock seconds] - $started}] s"

# Setup repair before the tree, with ideal clocks: long nets of high fan-out
# (the store's symbol select, the register file's read selects) came out of
# electrical repair as slow buffer chains, 78.6 ps short (run runC). The
# margin leaves room for the tree's skew and the routes.
estimate_parasitics -placement
set started [clock seconds]
repair_timing -setup -setup_margin [setting SETUP_MARGIN_PS] -repair_tns 100 \
  -max_buffer_percent [setting MAX_BUFFER_PERCENT] -verbose
puts "repair_timing: [expr {[clock seconds] - $started}] s"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set problems [check_macros]
if {[llength $problems]} {
  stage_fail "illegal macros after placement: [join $problems {; }]"
}
set problems [check_port_buffers [setting INPUT_BUFFER_SKIP] [setting PORT_BUFFER_DISTANCE]]
if {[llength $problems]} {
  stage_fail "ports without a buffer beside them: [join $problems {; }]"
}

# Results at SS, with derates and uncertainty in
set reports $build/reports
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/place_hold.rpt
set shift_wns [sta::worst_slack -max -corner slow]

# The functional view as sign-off takes it, with scan_en held low
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/place_setup_func.rpt
set wns [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set summary [open $reports/place.txt w]
foreach line [list \
  [format "placed: %d cells (taps and macros aside)" $cells] \
  [format "utilization: %.1f%% of the core (cells, taps and macros)" [expr {100.0 * $used / $core_area}]] \
  [format "slvt: %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]] \
  [format "setup at SS, func with scan_en low: WNS %.1f ps, TNS %.1f ps" $wns $tns] \
  [format "setup at SS, scan_en switching: WNS %.1f ps" $shift_wns]] {
  puts $line
  puts $summary $line
}
close $summary

# Cell list for the placement picture
set listing [open $reports/place_cells.csv w]
puts $listing "kind,name,x0,y0,x1,y1"
proc list_box {listing kind name box} {
  puts $listing [join [list $kind $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] ,]
}
list_box $listing die {} [$block getDieArea]
foreach region {control ingress register_file covariance} {
  set property [odb::dbStringProperty_find $block floorplan_region_$region]
  puts $listing "region,$region,[join [$property getValue] ,]"
}
foreach inst [$block getInsts] {
  list_box $listing [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}] [$inst getName] [$inst getBBox]
}
close $listing

write_db $build/place.odb
