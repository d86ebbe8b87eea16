# Power grid of kiska_irc
source $::env(FLOW_DIR)/common.tcl

read_db $build/floorplan.odb
set block [ord::get_db_block]

proc setting {name} {
  return $::env(PDN_$name)
}

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, fed at its M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width [setting RAIL_WIDTH] -followpins
add_pdn_stripe -grid core -layer M2 -width [setting RAIL_WIDTH] -followpins
add_pdn_stripe -grid core -layer M5 -width [setting M5_WIDTH] -spacing [setting M5_SPACING] \
  -pitch [setting M5_PITCH] -offset [setting M5_OFFSET]
add_pdn_stripe -grid core -layer M6 -width [setting M6_WIDTH] -spacing [setting M6_SPACING] \
  -pitch [setting M6_PITCH] -offset [setting M6_OFFSET]

# M7 straps lie over the M5 straps, so that every M5 and M7 crossing of an M6
# strap carries vias. M5 once went to M8 in stacked vias, whose M6 and M7 pads
# (the M5 strap's width by the M8 strap's) broke M6.W.2 (M6 at most 640 nm
# tall) and V7.M7.EN.1 (run runC).
add_pdn_stripe -grid core -layer M7 -width [setting M7_WIDTH] -spacing [setting M7_SPACING] \
  -pitch [setting M7_PITCH] -offset [setting M7_OFFSET]
add_pdn_stripe -grid core -layer M8 -width [setting M8_WIDTH] -spacing [setting M8_SPACING] \
  -pitch [setting M8_PITCH] -offset [setting M8_OFFSET]
add_pdn_stripe -grid core -layer M9 -width [setting M9_WIDTH] -spacing [setting M9_SPACING] \
  -pitch [setting M9_PITCH] -offset [setting M9_OFFSET]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default cut arrays break the deck's via spacing above M5
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [setting UPPER_CUT_PITCH]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [setting UPPER_CUT_PITCH]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [setting M8_M9_CUT_PITCH]

# SRAMs: their M4 supply bars run east to west in R0 and MY, under the M5 straps
define_pdn_grid -name sram -macro -cells $::env(MACROS) -orient {R0 MY} \
  -halo [lrepeat 4 $::env(FLOORPLAN_HALO)] -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every supply pin on its net, every instance on the grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      puts "unconnected: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  stage_fail "$unconnected supply pins are not on their nets"
}

set_layer_rc -layer M8 -resistance [setting M8_RESISTANCE] -capacitance 1e-10
set_layer_rc -layer M9 -resistance [setting M9_RESISTANCE] -capacitance 1e-10
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/reports/pdn_$net.rpt} result] || !$result} {
    stage_fail "$net: instances or shapes not reached by the grid, see $build/reports/pdn_$net.rpt"
  }
}

write_db $build/pdn.odb
