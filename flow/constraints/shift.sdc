# ============================================================================
# shift.sdc : scan shift mode constraints of kohat_acq
# ============================================================================

# ---------------------------------------------------------------- clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, which every corner uses, so their
# arcs carry a 10% derate in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ---------------------------------------------------------------- mode
# Shift mode: every flop takes its scan input, the clock gates are held open
# and the reset pin drives the reset tree directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.0 [current_design]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every data port gets a fifth of the shift period on either side, the scan
# ports as well as the functional ones, whose registers shift too.
set shift_inputs  [get_ports {scan_in[*] sample_data[*] sample_valid pkt_in_data[*] pkt_in_valid pkt_out_ready}]
set shift_outputs [get_ports {scan_out[*] sample_ready pkt_in_ready pkt_out_data[*] pkt_out_valid}]
set_input_delay  {*}$outside -max 10.0 $shift_inputs
set_input_delay  {*}$outside -min 0.0  $shift_inputs
set_output_delay {*}$outside -max 10.0 $shift_outputs
set_output_delay {*}$outside -min 0.0  $shift_outputs

# ---------------------------------------------------------------- reset
# In test mode rst_n drives the reset tree through the bypass mux. It is held
# inactive while shifting, so its arrival at the clears is bounded instead of
# timed to clk.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
