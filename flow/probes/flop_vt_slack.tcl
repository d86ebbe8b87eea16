# Probe: how many LVT scan flops have the setup slack at SS to become RVT.
# For each SDFHx1_L, the worst setup slack through its QN pin (launch) and
# at its D and SI pins (capture), in func, on the final database at SS
# alone. RVT's clock-to-output at SS is about 18 to 23 ps slower at the
# loads these flops drive (asap7sc7p5t SEQ SS tables), so a flop counts as
# eligible at launch slack over LAUNCH_PS and capture slack over CAPTURE_PS.
# make -f flow/Makefile tcl SCRIPT=flow/probes/flop_vt_slack.tcl BUILD=<build>/flow
source $::env(FLOW_DIR)/single_corner.tcl
load_corner slow
read_constraints_with_parasitics $::env(FUNC_SDC) slow
set launch_ps [expr {[info exists ::env(LAUNCH_PS)] ? $::env(LAUNCH_PS) : 40}]
set capture_ps [expr {[info exists ::env(CAPTURE_PS)] ? $::env(CAPTURE_PS) : 20}]
set total 0
set eligible 0
set out [open $build/reports/flop_vt_slack.tsv w]
puts $out "flop\tlaunch_ps\tcapture_ps"
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ne "SDFHx1_ASAP7_75t_L"} continue
  incr total
  set name [get_full_name $inst]
  set launch [get_property [get_pins $name/QN] slack_max]
  set capture 1e9
  foreach pin {D SI} {
    set s [get_property [get_pins $name/$pin] slack_max]
    if {$s ne "INF" && $s < $capture} { set capture $s }
  }
  if {$launch eq "INF"} { set launch 1e9 }
  # slack_max is in the user's time unit (ps in this SDC)
  puts $out "$name\t$launch\t$capture"
  if {$launch > $launch_ps && $capture > $capture_ps} { incr eligible }
}
close $out
puts "scan flops $total, eligible for RVT at launch > $launch_ps ps and capture > $capture_ps ps: $eligible"
