# Libraries, views and helpers shared by the OpenROAD stages
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Physical views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Timing views: SS and FF cells, the macros' typical view at both
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

proc stage_fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db] getDbuPerMicron]}]]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db] getDbuPerMicron])}]
}

proc macro_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return [lsort -command compare_inst_names $macros]
}

proc sorted_bterms {} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [[ord::get_db_block] getBTerms]]
}

# Each port but the clocks and unused inputs meets one buffer within the
# given distance (um)
proc check_port_buffers {skip distance} {
  set problems {}
  foreach bterm [sorted_bterms] {
    set name [$bterm getName]
    if {$name in $skip || [$bterm getSigType] in {POWER GROUND}} continue
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] == 0 && [$bterm getIoType] eq "INPUT"} continue
    if {[llength $iterms] != 1} {
      lappend problems "$name meets [llength $iterms] pins"
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    set box [$bterm getBBox]
    set place [$inst getBBox]
    set gap [expr {max(0, [$place xMin] - [$box xMax], [$box xMin] - [$place xMax]) +
                   max(0, [$place yMin] - [$box yMax], [$box yMin] - [$place yMax])}]
    if {![string match BUF* [[$inst getMaster] getName]] || [um $gap] > $distance} {
      lappend problems "$name meets [$inst getName] ([[$inst getMaster] getName]) [um $gap] um away"
    }
  }
  return $problems
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# A constraint that matches nothing is an error, not a warning
proc refuse_empty_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::sta_query_$command] ne ""} continue
    rename ::$command ::sta_query_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::sta_query_COMMAND {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
}

proc read_constraints {sdc} {
  refuse_empty_queries
  if {[catch {uplevel #0 [list source $sdc]} message]} {
    stage_fail "constraints $sdc: $message"
  }
}

# Parasitics estimate: the platform's layers, M8 and M9 as the extraction
# rules give them, and clock wires on the clock layer
proc set_parasitics_estimate {} {
  source $::env(RC_TCL)
  set_layer_rc -layer M8 -resistance $::env(PDN_M8_RESISTANCE) -capacitance 1e-10
  set_layer_rc -layer M9 -resistance $::env(PDN_M9_RESISTANCE) -capacitance 1e-10
  set_wire_rc -clock -layer $::env(PLACE_CLOCK_WIRE_LAYER)
}
