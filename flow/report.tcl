# Figures shared by the back-end stages

# Clock arrival at every register (macros aside), by clock and corner, in ps
proc register_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend found [list $clock $corner] [expr {$seconds * 1e12}]
      }
    }
  }
  return $found
}

# Latency of every SRAM clock pin, against its clock's register mean
proc macro_clock_lines {means} {
  set lines {}
  foreach inst [macro_insts] {
    set pin [get_pins [$inst getName]/clk]
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      set parts {}
      dict for {corner seconds} $corners {
        set picoseconds [expr {$seconds * 1e12}]
        lappend parts [format "%s %.1f ps (%+.1f from the registers)" $corner $picoseconds \
          [expr {$picoseconds - [dict get $means $clock $corner]}]]
      }
      lappend lines [format "sram clock: %-40s %s, %s" [$inst getName] $clock [join $parts {, }]]
    }
  }
  return $lines
}

# Insertion delay and skew per clock and corner, and the SRAMs' clock pins
proc clock_lines {report} {
  set lines {}
  set means {}
  dict for {key values} [register_latencies] {
    lassign $key clock corner
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $corner $mean
    lappend lines [format "clock %-4s %-4s: %5d registers, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
  }
  lappend lines {*}[macro_clock_lines $means]

  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  foreach scene [sta::scenes] {
    report_clock_latency -scenes $scene >> $report
    report_clock_skew -setup -scenes $scene >> $report
    report_clock_skew -hold -scenes $scene >> $report
  }
  return $lines
}

# Setup at SS and hold at FF, with the other two for reference
proc slack_lines {} {
  set lines {}
  foreach {kind scene} {max slow min fast max fast min slow} {
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    lappend lines [format "%-5s at %-4s: WNS %8.1f ps, TNS %10.1f ps" $check $scene \
      [sta::worst_slack -$kind -scene $scene] [sta::total_negative_slack -$kind -scene $scene]]
  }
  return $lines
}

proc write_summary {path lines} {
  set channel [open $path w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}

# Cells, buffers and area of the standard cells
proc cell_lines {} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set slvt 0
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match TAPCELL* $name]} continue
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return [list [format "cells: %d standard cells, %.1f um2, slvt %.1f%%" $cells $area [expr {100.0 * $slvt / max($cells, 1)}]]]
}

# Hold repair with its own margin at the scan inputs. A scan link reaches its
# capture flop with only the launch's clock-to-output and a short wire, so the
# common margin would buffer nearly every link. The scan inputs sit out the
# first pass under a false path and are repaired in a second pass to their
# own margin.
proc repair_hold {margin scan_margin max_percent} {
  set scan_inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend scan_inputs [get_pins [$inst getName]/SI]
    }
  }
  set_false_path -hold -to $scan_inputs
  repair_timing -hold -hold_margin $margin -max_buffer_percent $max_percent -verbose
  set added [rsz::hold_buffer_count]
  unset_path_exceptions -hold -to $scan_inputs
  set worst [tcl::mathfunc::min {*}[lmap pin $scan_inputs {get_property $pin slack_min}]]
  if {![string is double -strict $worst] || $worst > 1e6} {
    stage_fail "scan inputs still unconstrained for hold after the first pass ($worst)"
  }
  repair_timing -hold -hold_margin $scan_margin -max_buffer_percent $max_percent -verbose
  return [list $added [rsz::hold_buffer_count]]
}
