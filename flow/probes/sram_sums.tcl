# Setup and hold into and out of each SRAM on the final database and SPEF, at one corner (CORNER)
# make -f flow/Makefile tcl SCRIPT=flow/probes/sram_sums.tcl BUILD=<build>/flow CORNER=slow|fast
source $::env(FLOW_DIR)/single_corner.tcl
set corner $::env(CORNER)
load_corner $corner
read_constraints_with_parasitics $::env(FUNC_SDC) $corner
set kind [expr {$corner eq "slow" ? "max" : "min"}]
proc worst_of {args} {
  set file /tmp/sram_sums_[pid].rpt
  report_checks {*}$args -group_path_count 1 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  foreach {all value} [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
    if {$found eq {} || $value < $found} { set found $value }
  }
  set start [expr {[regexp {Startpoint: (\S+)} $text -> s] ? $s : ""}]
  set end [expr {[regexp {Endpoint: (\S+)} $text -> e] ? $e : ""}]
  return [list $found $start $end]
}
foreach inst [macro_insts] {
  set name [$inst getName]
  set ins {}
  foreach p [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {![string match */clk [get_full_name $p]]} { lappend ins $p }
  }
  set outs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  lassign [worst_of -to $ins -path_delay $kind] ws wstart wend
  lassign [worst_of -from $outs -path_delay $kind] rs rstart rend
  puts "sram $corner $kind: $name write $ws ps ($wstart to $wend), read $rs ps ($rstart to $rend)"
}
