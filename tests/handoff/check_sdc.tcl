# Read the hand-off set in a fresh OpenSTA session (run by check_sdc.py)
set handoff $::env(CHECK_HANDOFF)
set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)

puts "== liberty"
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}

puts "== netlist"
read_verilog $handoff/$design.v
link_design $design

puts "== parasitics"
read_spef $handoff/${design}_$corner.spef

puts "== constraints"
read_sdc $handoff/${design}_$corner.sdc

puts "== timing"
puts "clocks: [llength [all_clocks]]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

puts "== done"
