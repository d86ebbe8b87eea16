# Floorplan of kiska_irc: outline, regions, macros, pins, taps
source $::env(FLOW_DIR)/common.tcl

read_verilog $build/synth.v
link_design $::env(DESIGN)
set block [ord::get_db_block]

proc setting {name} {
  return $::env(FLOORPLAN_$name)
}

# Derived figures go to the log and to the report
set report [open $build/reports/floorplan.txt w]
proc note {line} {
  global report
  puts $line
  puts $report $line
}

# Cell area by region, from the instance names
set region_names {control ingress register_file covariance}
set region_patterns [dict create]
foreach region $region_names {
  dict set region_patterns $region [setting REGION_[string toupper $region]]
}

# The register file's patterns are tried first, since the covariance region
# takes the rest of u_solver. Top-level glue goes to the control region.
proc region_of {name} {
  global region_patterns
  foreach region {register_file control ingress covariance} {
    foreach pattern [dict get $region_patterns $region] {
      if {[string match $pattern $name]} {
        return $region
      }
    }
  }
  return control
}

set cell_area 0.0
set macro_area 0.0
set region_area [dict create control 0.0 ingress 0.0 register_file 0.0 covariance 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    dict set region_area [region_of [$inst getName]] \
      [expr {[dict get $region_area [region_of [$inst getName]]] + $area}]
  }
}
note [format "measured: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
dict for {region area} $region_area {
  note [format "measured: %-13s %.1f um2" $region $area]
}

# Macros by kind, in name order
set ingress_srams {}
set covariance_srams {}
foreach inst [macro_insts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend ingress_srams $inst }
    fakeram_256x128 { lappend covariance_srams $inst }
    default { stage_fail "unexpected macro [$inst getName]" }
  }
}
if {[llength $ingress_srams] != 2 || [llength $covariance_srams] != 4} {
  stage_fail "expected 2 ingress and 4 covariance SRAMs, found [llength $ingress_srams] and [llength $covariance_srams]"
}
set ingress_width [um [[[lindex $ingress_srams 0] getMaster] getWidth]]
set ingress_height [um [[[lindex $ingress_srams 0] getMaster] getHeight]]
set covariance_width [um [[[lindex $covariance_srams 0] getMaster] getWidth]]
set covariance_height [um [[[lindex $covariance_srams 0] getMaster] getHeight]]

# Outline: the cells and macros at the target utilization, no lower than the
# upright covariance SRAMs with their halos
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set halo [setting HALO]
set grid [setting MACRO_GRID]
set margin [setting CORE_MARGIN]

set core_area [expr {($cell_area + $macro_area) / [setting UTILIZATION]}]
set core_height [expr {max([setting MIN_CORE_HEIGHT], $covariance_height + 2 * $halo, sqrt($core_area / 4.0))}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set area_width [expr {$core_area / $core_height}]

# Region widths at their target densities. The ingress and covariance regions
# are at least as wide as their SRAMs, channels and halos.
set register_density [setting DENSITY_REGISTER_FILE]
set other_density [setting DENSITY_OTHER]
set ingress_channel [setting CHANNEL_INGRESS]
set covariance_channel [setting CHANNEL_COVARIANCE]

set ingress_blocked [expr {2 * ($ingress_width + 2 * $halo) * ($ingress_height + 2 * $halo)}]
set covariance_blocked [expr {4 * ($covariance_width + 2 * $halo) * $core_height}]
set ingress_span [expr {2 * $ingress_width + $ingress_channel + 2 * $halo}]
set covariance_span [expr {4 * $covariance_width + 2 * $covariance_channel + 4 * $halo}]

set logic_width [dict create]
dict set logic_width control [expr {[dict get $region_area control] / $other_density / $core_height}]
dict set logic_width ingress [expr {[dict get $region_area ingress] / $other_density / $core_height}]
dict set logic_width register_file [expr {[dict get $region_area register_file] / $register_density / $core_height}]
dict set logic_width covariance [expr {[dict get $region_area covariance] / $other_density / $core_height}]

set least [dict create]
dict set least control [dict get $logic_width control]
dict set least ingress [expr {max($ingress_span, [dict get $logic_width ingress] + $ingress_blocked / $core_height)}]
dict set least register_file [dict get $logic_width register_file]
dict set least covariance [expr {max($covariance_span, [dict get $logic_width covariance] + $covariance_blocked / $core_height)}]
set least_width [tcl::mathop::+ {*}[dict values $least]]

# Whatever the utilization leaves over goes to the regions other than the
# register file, by their logic, so that the register file stays at its density
set core_width [expr {max($area_width, $least_width)}]
set core_width [expr {ceil($core_width / 0.432 - 1e-6) * 0.432}]

# The outline is frozen with the RTL. The frozen core must still hold what
# the regions and the upright SRAMs need.
if {[setting FROZEN_CORE] ne ""} {
  lassign [setting FROZEN_CORE] frozen_width frozen_height
  note [format "outline: frozen core %.3f x %.3f um, derived %.3f x %.3f um" \
    $frozen_width $frozen_height $core_width $core_height]
  if {$frozen_width < $least_width || $frozen_height < $covariance_height + 2 * $halo} {
    stage_fail "the frozen core is smaller than the regions and SRAMs need"
  }
  set core_width $frozen_width
  set core_height $frozen_height
}
set spare [expr {$core_width - $least_width}]
set shared [expr {[dict get $logic_width control] + [dict get $logic_width ingress] + [dict get $logic_width covariance]}]
set region_width [dict create]
foreach region $region_names {
  set width [dict get $least $region]
  if {$region ne "register_file"} {
    set width [expr {$width + $spare * [dict get $logic_width $region] / $shared}]
  }
  dict set region_width $region $width
}

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set region_box [dict create]
set x $core_x0
foreach region $region_names {
  set next [expr {$x + [dict get $region_width $region]}]
  if {$region eq "covariance"} {
    set next $core_x1
  }
  dict set region_box $region [list $x $core_y0 $next $core_y1]
  set x $next
}

note [format "outline: core %.3f x %.3f um (%.1f um2, aspect %.2f), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_width / $core_height}] \
  [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
note [format "outline: width from area %.3f um, least width from regions %.3f um" $area_width $least_width]
foreach region $region_names {
  lassign [dict get $region_box $region] x0 y0 x1 y1
  note [format "region: %-13s x %8.3f to %8.3f, width %7.3f um" $region $x0 $x1 [expr {$x1 - $x0}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(TRACKS_TCL)

foreach region $region_names {
  odb::dbStringProperty_create $block floorplan_region_$region [dict get $region_box $region]
}

# Macros on the grid of the M4 and M5 tracks, so that their M4 pins sit on tracks
proc snap {value direction} {
  global grid
  set steps [expr {$value / $grid}]
  switch $direction {
    up { set steps [expr {ceil($steps - 1e-6)}] }
    down { set steps [expr {floor($steps + 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [format %.3f [expr {$steps * $grid}]]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  note [format "macro: %-40s %-3s at %8.3f %7.3f" [$inst getName] $orientation $x $y]
}

# Ingress SRAMs at the north edge, pins facing their shared channel
lassign [dict get $region_box ingress] x0 y0 x1 y1
set centre [expr {($x0 + $x1) / 2.0}]
set y [snap [expr {$core_y1 - $halo - $ingress_height}] down]
set west_x [snap [expr {$centre - $ingress_channel / 2.0 - $ingress_width}] nearest]
set east_x [snap [expr {$west_x + $ingress_width + $ingress_channel}] nearest]
put_macro [lindex $ingress_srams 0] $west_x $y MY
put_macro [lindex $ingress_srams 1] $east_x $y R0

# Covariance SRAMs upright in two facing pairs, the second flush with the east edge
lassign [dict get $region_box covariance] x0 y0 x1 y1
set y [snap [expr {$core_y0 + $halo}] up]
set first_x [snap [expr {$x0 + $halo}] up]
set last_x [snap [expr {$core_x1 - $halo - $covariance_width}] down]
set positions [list \
  $first_x \
  [snap [expr {$first_x + $covariance_width + $covariance_channel}] nearest] \
  [snap [expr {$last_x - $covariance_channel - $covariance_width}] nearest] \
  $last_x]
foreach inst $covariance_srams x $positions orientation {MY R0 MY R0} {
  put_macro $inst $x $y $orientation
}
set middle [expr {[lindex $positions 2] - [lindex $positions 1] - $covariance_width}]
note [format "covariance: %.3f um between the pairs, halos included" $middle]
if {$middle < 4 * $halo} {
  stage_fail "the covariance pairs overlap"
}

# Taps, with the rows cut around the macros' halos
tapcell -distance [setting TAP_DISTANCE] \
  -tapcell_master [setting TAP_CELL] -endcap_master [setting TAP_CELL] \
  -halo_width_x $halo -halo_width_y $halo

# Pins, in bus order along their edges
suppress_message PPL 70
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc spread_pins {names layer edge from to} {
  global core_x1 core_y1 margin
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set width [um [$tech_layer getWidth]]
  set length [expr {max(0.2, [$tech_layer getArea] / $width)}]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      north { set location [list $position [expr {$core_y1 + $margin}]]; set size [list $width $length] }
      south { set location [list $position 0]; set size [list $width $length] }
      west { set location [list 0 $position]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  note [format "pins: %3d on the %s edge (%s) from %.3f to %.3f um, %.3f um apart" $count $edge $layer $from $to $step]
}

set vertical [setting PIN_LAYER_VERTICAL]
set horizontal [setting PIN_LAYER_HORIZONTAL]
set residual_pins [ports_matching {res_*}]
set weight_pins [ports_matching {inv_*}]
set west_pins [ports_matching {scan_in* scan_en scan_out* rst_n clk hclk hresetn h*}]
set placed [concat $residual_pins $weight_pins $west_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    stage_fail "port [$bterm getName] has no edge"
  }
}
spread_pins $residual_pins $vertical north \
  [lindex [dict get $region_box ingress] 0] [lindex [dict get $region_box register_file] 2]
spread_pins $weight_pins $vertical south \
  [lindex [dict get $region_box register_file] 0] [lindex [dict get $region_box register_file] 2]
spread_pins $west_pins $horizontal west $core_y0 $core_y1

# Utilization as placed so far
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
note [format "utilization: %.1f%% of the core (cells, taps and macros)" [expr {100.0 * $used / ($core_width * $core_height)}]]

close $report

write_db $build/floorplan.odb
