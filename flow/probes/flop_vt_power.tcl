# Probe: workload power at TT of a routed database, and what swapping its
# LVT scan flops to RVT would change, as an upper bound before any timing
# is judged. Reads a TT SPEF and a per-pin activity file of the form that
# the sign-off run's activity step writes (set ::so::activity(pin) ...).
#   openroad -exit flow/probes/flop_vt_power.tcl
#   env: DB, SPEF (TT), ACTIVITY, SDC, PLATFORM_DIR, MACRO_LIBS, SWAP (0/1)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set lib $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib
    if {![file exists $lib]} { set lib $lib.gz }
    read_liberty $lib
  }
}
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::scan_enable_free 0
source $::env(SDC)
namespace eval ::so {}
source $::env(ACTIVITY)

proc power_total {label} {
  set total 0.0
  set groups [dict create]
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set p [sta::instance_power $inst [sta::cmd_scene]]
    set w [lindex $p 3]
    set total [expr {$total + $w}]
    if {[string match SDF* $cell]} {
      dict incr groups flops_uW [expr {int($w * 1e9)}]
    }
  }
  puts [format "%s: total %.3f mW, scan flops %.3f mW" $label [expr {$total * 1e3}] \
    [expr {[dict get $groups flops_uW] / 1e6}]]
}

power_total before
set swapped 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] eq "SDFHx1_ASAP7_75t_L"} {
    replace_cell $inst SDFHx1_ASAP7_75t_R
    incr swapped
  }
}
puts "swapped $swapped flops to RVT"
power_total after
