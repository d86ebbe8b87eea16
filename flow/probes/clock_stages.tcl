# Where the latest registers lose their clock time, on the final database and SPEF at one corner (CORNER)
# make -f flow/Makefile tcl SCRIPT=flow/probes/clock_stages.tcl BUILD=<build>/flow CORNER=slow|fast
source $::env(FLOW_DIR)/single_corner.tcl
set corner $::env(CORNER)
load_corner $corner
read_constraints_with_parasitics $::env(FUNC_SDC) $corner
set block [ord::get_db_block]
sta::worst_slack_cmd max
proc arr {pin} {
  set v [lindex [sta::Pin_vertices [sta::find_pin $pin]] 0]
  set found [::clock_arrival::at_vertex $v rise 1]
  dict for {c corners} $found {
    set t [dict get $corners $::corner]
    if {![string is double -strict $t]} { if {[incr ::bad] < 5} { puts "odd arrival at $pin: $found" }; return {} }
    return [expr {$t*1e12}]
  }
  return {}
}
proc driver {net} { foreach it [$net getITerms] { if {[$it isOutputSignal]} { return [$it getInst] } }; return {} }
proc wl {net} {
  set xs {}; set ys {}
  foreach it [$net getITerms] { lassign [[$it getInst] getLocation] x y; lappend xs $x; lappend ys $y }
  if {[llength $xs] < 2} { return 0.0 }
  return [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]+[tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])/1000.0}]
}
# leaves: clock buffers/ICGs driving registers
set rows {}
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {![string match BUF* $m] && ![string match ICG* $m]} continue
  set out [expr {[string match ICG* $m] ? "GCLK" : "Y"}]
  set net [[$inst findITerm $out] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set regs {}
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set l [$it getInst]
    if {[[$l getMaster] isSequential] && ![string match ICG* [[$l getMaster] getName]]} { lappend regs "[$l getName]/[[$it getMTerm] getName]" }
  }
  if {![llength $regs]} continue
  set in [expr {[string match ICG* $m] ? "CLK" : "A"}]
  set ain [arr [$inst getName]/$in]
  if {$ain eq {}} continue
  set times [lmap r $regs {arr $r}]
  set times [lsearch -all -inline -not $times {}]
  if {![llength $times]} continue
  if {[catch {tcl::mathop::+ {*}$times}]} { puts "bad times at [$inst getName]: [lrange $times 0 3]"; continue }
  set mean [expr {[tcl::mathop::+ {*}$times]/[llength $times]}]
  lappend rows [list [$inst getName] $m $ain [expr {$mean-$ain}] [tcl::mathfunc::max {*}$times] [llength $regs] [wl $net]]
}
set all {}
foreach r $rows { lappend all [lindex $r 4] }
set sorted [lsort -real $all]
set median [lindex $sorted [expr {[llength $sorted]/2}]]
set ins [lsort -real [lmap r $rows {lindex $r 2}]]
set med_in [lindex $ins [expr {[llength $ins]/2}]]
set ds [lsort -real [lmap r $rows {lindex $r 3}]]
set med_d [lindex $ds [expr {[llength $ds]/2}]]
puts [format "leaves %d, median leaf max %.1f, median input %.1f, median leaf stage %.1f" [llength $rows] $median $med_in $med_d]
foreach r [lrange [lsort -real -decreasing -index 4 $rows] 0 40] {
  lassign $r name m ain d mx n w
  puts [format "leaf %-40s %-22s in %6.1f (%+5.1f) stage %5.1f (%+5.1f) max %6.1f regs %3d wire %6.1f um hpwl" $name $m $ain [expr {$ain-$med_in}] $d [expr {$d-$med_d}] $mx $n $w]
}
# ancestry of the 12 latest leaves
foreach r [lrange [lsort -real -decreasing -index 4 $rows] 0 11] {
  set inst [$block findInst [lindex $r 0]]
  puts "chain of [lindex $r 0]:"
  while {1} {
    set m [[$inst getMaster] getName]
    set in [expr {[string match ICG* $m] ? "CLK" : "A"}]
    set it [$inst findITerm $in]
    if {$it eq "NULL"} break
    set net [$it getNet]
    set d [driver $net]
    set a [arr [$inst getName]/$in]
    puts [format "   %-40s %-22s in %6.1f  input net %-30s fanout %3d wire %6.1f um" [$inst getName] $m $a [$net getName] [expr {[llength [$net getITerms]]-1}] [wl $net]]
    if {$d eq {}} break
    set inst $d
  }
}
