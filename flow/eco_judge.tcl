# Judge of an ECO round's result in one mode at one corner (VIEW=MODE_CORNER,
# ECO_ROUND), one view a session, as the final timing and sign-off judge it
#
# The ECO's rounds load both corners in one session. Its port budgets count
# from a reference register nearest the clk mean at every corner loaded,
# where a session with one corner picks the register nearest that corner's
# mean, so port paths time differently there. Release 1.2's build (run
# rel12) ended its ECO with hold at SS +13.8 ps in the two-corner session,
# while its final timing and sign-off read -0.2 ps at SS on one path, from
# scan_in[9] to a scan input of the register file, in func and shift.
#
# Writes eco_round<N>_endpoints_<VIEW>.txt: each hold endpoint under
# ECO_ENDPOINT_HOLD_MARGIN_PS, as "pin slack_ps", and its summary line. The
# next round buffers them (eco.tcl). A setup miss here stops the stage when
# JUDGE_SETUP is 1: the round's own two-corner timing found setup met, or no
# round follows, so no round would repair it. After a round that repaired
# (JUDGE_SETUP 0) the next round times the same extraction and repairs what
# is left: build rel14's first round repaired to +10.3 ps on its estimate and
# its routes read -4.4 ps at SS here, where the stage used to stop.
source $::env(FLOW_DIR)/single_corner.tcl
source $::env(FLOW_DIR)/report.tcl

lassign [split $::env(VIEW) _] mode corner
set round $::env(ECO_ROUND)
set reports $build/reports
set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

load_corner $corner $build/eco_round$round.odb $build/eco_round$round.spef
read_constraints_with_parasitics $sdc $corner

set margin $::env(ECO_ENDPOINT_HOLD_MARGIN_PS)
set lines {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $margin] {
  lappend lines [format "%s %.2f" [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set channel [open $reports/eco_round${round}_endpoints_$::env(VIEW).txt w]
foreach line $lines {
  puts $channel $line
}
close $channel
puts [format "eco judge %s round %d: setup WNS %.1f ps, hold WNS %.1f ps, %d hold endpoints under %s ps" \
  $::env(VIEW) $round $setup $hold [llength $lines] $margin]
if {$setup < 0} {
  if {![info exists ::env(JUDGE_SETUP)] || $::env(JUDGE_SETUP) ni {0 1}} {
    stage_fail "eco judge $::env(VIEW): JUDGE_SETUP must be 0 or 1"
  }
  if {$::env(JUDGE_SETUP)} {
    stage_fail [format "eco judge %s: setup misses by %.1f ps in a session of its own" $::env(VIEW) $setup]
  }
  puts [format "eco judge %s round %d: setup misses by %.1f ps, left to the next round" $::env(VIEW) $round $setup]
}
