# kiska_irc, functional mode (times in ps, capacitances in fF)

# Core clock
create_clock -name clk -period 889 -waveform {0 444.5} [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB clock
create_clock -name hclk -period 2000 -waveform {0 1000} [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
# Their setup and hold times take the same 10%, since the delay derates
# leave the checks at the typical view's 50 ps
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports {res_* inv_*} -filter "direction == output"]

# Scan enable
# Sign-off holds scan_en low in this mode. The flow sets scan_enable_free to
# leave it switching, so that timing repair also covers the shift paths.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  # Functional operation: scan shift is off
  set_case_analysis 0 [get_ports scan_en]
}

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ahb [at_mean_arrival hclk]

# Residual stream, from the channel estimator on the north edge
set residual_inputs [get_ports {res_tvalid res_tdata[*] res_tuser[*] res_tlast}]
set_input_delay {*}$core -max 355 $residual_inputs
set_input_delay {*}$core -min 0 $residual_inputs
set_output_delay {*}$core -max 355 [get_ports res_tready]
set_output_delay {*}$core -min 0 [get_ports res_tready]

# Weight stream, to the combiner on the south edge
set weight_outputs [get_ports {inv_tvalid inv_tdata[*] inv_tuser[*] inv_tlast}]
set_output_delay {*}$core -max 355 $weight_outputs
set_output_delay {*}$core -min 0 $weight_outputs
set_input_delay {*}$core -max 355 [get_ports inv_tready]
set_input_delay {*}$core -min 0 [get_ports inv_tready]

# AHB-Lite slave
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$ahb -max 1000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 1000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# Resets, each released on an edge of its own clock
set_input_delay {*}$core -max 355 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ahb -max 1000 [get_ports hresetn]
set_input_delay {*}$ahb -min 0 [get_ports hresetn]

# Scan ports, static in this mode and timed as core ports
set_input_delay {*}$core -max 355 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 355 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Scan enable in the flow: it switches only under the tester, which drives it
# 2.0 ns into a 5.0 ns shift cycle and strobes scan_out at 3.0 ns, so these
# paths get that cycle and not one of clk
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
  set_input_delay {*}$core -max 2000 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  # The tester's strobe, moved into one clk period: 889 - 27 + 2,078 ps leave
  # 2,940 ps to scan_out, as the scan mode's 5,000 - 60 - 2,000 do
  set_output_delay {*}$core -max -2078 [get_ports {scan_out[*]}]
  # Bound of one shift cycle from the scan enable to the registers and clock
  # gates, in place of the clk period
  set_max_delay 5000 -from [get_ports scan_en] -to [all_registers -data_pins]
  # Bound of one shift cycle from the scan enable to the clock gates' test enables
  set_max_delay 5000 -from [get_ports scan_en] -to [get_pins -hierarchical */u_icg/SE]
  # Repair sizes every output for the shift mode's load as well
  set_load 10 [all_outputs]
}

# Crossings between clk and hclk
# Every crossing is a two-flop synchronizer, or a handshake word that is held
# from its send until after the acknowledge, so only the spread between the
# bits matters. One clk period keeps a word's bits within one capture edge.

# Bound on the hclk to clk crossings (synchronizer inputs, held config word)
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Bound on the clk to hclk crossings (synchronizer inputs, held status word)
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# No hold check between asynchronous clocks, since the synchronizers take any arrival
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# No hold check between asynchronous clocks, since the synchronizers take any arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
