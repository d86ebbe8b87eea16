# kiska_irc, scan mode: shift and capture under the tester (times in ps, capacitances in fF)

# Tester clocks
# The tester drives clk and hclk at 200 MHz on one edge, so the two domains
# are synchronous here and the chains pass between them through lockup latches.
create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name hclk -period 5000 -waveform {0 2500} [get_ports hclk]
set_clock_uncertainty -setup 60 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# Shift mode: the tester holds both resets released
set_case_analysis 1 [get_ports {rst_n hresetn}]

# Tester budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ahb [at_mean_arrival hclk]

# Scan enable, switched by the tester between shift and capture
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Scan chains
set_input_delay {*}$core -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Core ports, driven and strobed by the tester
set core_inputs [get_ports {res_tvalid res_tdata[*] res_tuser[*] res_tlast inv_tready}]
set core_outputs [get_ports {res_tready inv_tvalid inv_tdata[*] inv_tuser[*] inv_tlast}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB ports, driven and strobed by the tester
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$ahb -max 2000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 2000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# Functional crossings between the two tester clocks
# In shift every flop takes its scan input, and in a capture cycle the tester
# pulses clk and hclk in separate cycles, so the D inputs of the
# synchronizers' first stages and of the handshakes' held-word captures never
# take data launched by the other clock in the same cycle. Their bounds are
# those of the func mode. Paths into them from their own clock, and the scan
# paths between the clocks through the lockup latches, keep their hold checks.
set clk_crossing_captures [get_pins {
  u_ahb_regs/u_ahb_reset_sync/u_sync/meta_reg/D
  u_ahb_regs/u_config_handshake/u_request_sync/meta_reg/D
  u_ahb_regs/u_status_handshake/u_acknowledge_sync/meta_reg/D
  u_ahb_regs/u_config_handshake/dst_data[*]_reg/D
}]
set hclk_crossing_captures [get_pins {
  u_ahb_regs/u_core_reset_sync/u_sync/meta_reg/D
  u_ahb_regs/u_config_handshake/u_acknowledge_sync/meta_reg/D
  u_ahb_regs/u_status_handshake/u_request_sync/meta_reg/D
  u_ahb_regs/u_status_handshake/dst_data[*]_reg/D
}]
# No hold check from hclk on the clk crossing captures (see above)
set_false_path -hold -from [get_clocks hclk] -to $clk_crossing_captures
# No hold check from clk on the hclk crossing captures (see above)
set_false_path -hold -from [get_clocks clk] -to $hclk_crossing_captures
