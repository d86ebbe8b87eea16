# Fill, final database, DEF, netlist and parasitics of kiska_irc
source $::env(FLOW_DIR)/common.tcl

read_db $build/flops.odb
set block [ord::get_db_block]
set reports $build/reports

# Fill every row, so that each n-well reaches a tap
filler_placement $::env(FINAL_FILL_CELLS)
check_placement -verbose

# Supplies of every cell, the tree's and the repairs' included
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  stage_fail "$unconnected supply pins are not on their nets"
}

# Net names. The netlist writer names a port's wire after the port, so a net
# that holds a port's name without meeting that port becomes a second driver
# of the port's wire. The place stage's output buffers left the port's name
# on the driver's side: the closing run's first netlist had 174 loops, each
# through one output buffer (hand-off SDC check, kiska_irc_slow.sdc). Each
# port's net takes the port's name here, after routing, so that the routed
# stages stay as they were; a net that held the name gets a new one.
set renamed 0
foreach bterm [sorted_bterms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq $name} continue
  if {[llength [$net getBTerms]] != 1} {
    stage_fail "net [$net getName] meets more than one port"
  }
  set holder [$block findNet $name]
  if {$holder ne "NULL" && $holder ne ""} {
    set other port_name_net_$renamed
    if {![$holder rename $other]} {
      stage_fail "net $name could not be renamed to $other"
    }
  }
  if {![$net rename $name]} {
    stage_fail "net [$net getName] could not take the name of port $name"
  }
  incr renamed
}
puts "net names: $renamed port nets renamed"
set problems {}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne "" && $net ne [$bterm getNet]} {
    lappend problems [$bterm getName]
  }
}
if {[llength $problems]} {
  stage_fail "nets that hold a port's name without meeting it: [join $problems {, }]"
}

# Database, DEF and netlist go out before extraction, which drops the
# router's patches from the database
write_db $build/final.odb
write_def $build/final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# Parasitics: the platform has one set of extraction rules, so the slow and
# the fast corner get the same extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
foreach corner $::env(FINAL_CORNERS) {
  file delete -force $build/final_$corner.spef
  write_spef $build/final_$corner.spef
  if {![file exists $build/final_$corner.spef]} {
    stage_fail "no parasitics written for $corner"
  }
}
file delete -force $::env(DESIGN).totCap

report_design_area
