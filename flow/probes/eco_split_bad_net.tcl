# Bad input for the ECO clock split's net check: a clock pin whose net is gone
# make -f flow/Makefile tcl SCRIPT=flow/probes/eco_split_bad_net.tcl BUILD=<build>/flow ODB=<odb>
# The probe takes the first register clock pin off the SRAMs, disconnects it in the database and
# hands it to split_clock_leaves as a miss. The stage must stop with
# "eco: no database net for the clock net ..." (exit 1); any other end of the
# run is a failure of the check.
source $::env(FLOW_DIR)/common.tcl
set round 1
read_db $::env(ODB)
source $::env(FLOW_DIR)/eco_clock.tcl
set pin {}
foreach candidate [all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $candidate] getInst] getMaster] isBlock]} {
    set pin $candidate
    break
  }
}
if {$pin eq {}} { puts "probe: no flop clock pin"; exit 2 }
set net [get_full_name [get_nets -of_objects $pin]]
puts "probe: [get_full_name $pin] on $net, disconnected"
[sta::sta_to_db_pin $pin] disconnect
split_clock_leaves [dict create $net [list $pin]] BUFx12f_ASAP7_75t_L
puts "probe: the split went on without a net"
exit 3
