source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds the scan enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode holds the synchronized resets inactive while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ELECTRICAL
set_max_transition 0.75 [current_design]

# SCAN CHAINS ON CLK
set core_arrival [at_mean_arrival clk]
set_input_delay {*}$core_arrival -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_arrival -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# FUNCTIONAL PORTS ON CLK
# Port registers keep shifting, so their outputs are held to the tester's strobe like the scan outputs.
set_input_delay {*}$core_arrival -max 10.0 [get_ports {corr_valid corr_data[*] corr_last corr_carrier[*] corr_slot[*] mf_valid mf_data[*] mf_last mf_carrier[*] mf_slot[*] mf_field soft_ready}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {corr_valid corr_data[*] corr_last corr_carrier[*] corr_slot[*] mf_valid mf_data[*] mf_last mf_carrier[*] mf_slot[*] mf_field soft_ready}]
set_output_delay {*}$core_arrival -max 10.0 [get_ports {corr_ready mf_ready soft_valid soft_data[*] soft_last soft_carrier[*] soft_field}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {corr_ready mf_ready soft_valid soft_data[*] soft_last soft_carrier[*] soft_field}]

# SCAN CHAIN AND PORTS ON RING_CLK
set ring_arrival [at_mean_arrival ring_clk]
set_input_delay {*}$ring_arrival -max 10.0 [get_ports {scan_in[8] ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {scan_in[8] ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_arrival -max 10.0 [get_ports {scan_out[8] ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[8] ring_out_data[*] ring_out_frame}]

# CLOCK CROSSINGS
# Every crossing between clk and ring_clk goes through a synchronizer or is held data qualified by one,
# as in the func mode. Synchronized crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n still reach the data inputs of the reset synchronizers during shift.
# The input delay only gives each reset a start, and the bound below replaces the clock relation.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous reset input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
