# ============================================================================
# func.sdc : functional mode constraints of kohat_acq
# ============================================================================

# ---------------------------------------------------------------- clock
create_clock -name clk -period 12.5 [get_ports clk]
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
# Functional mode: scan shift is off, the clock gates follow their enables
# and the synchronized reset drives the reset tree.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.0 [current_design]

# ---------------------------------------------------------------- port budgets
# The I/O revision reads this file with its own budgets in sample_budget,
# packet_in_budget and packet_out_budget; the base budgets are the defaults.
foreach {name budget} {sample_budget 4.4 packet_in_budget 5.0 packet_out_budget 5.0} {
  if {![info exists ::$name]} {
    set ::$name $budget
  }
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sample stream
set_input_delay  {*}$outside -max $::sample_budget [get_ports {sample_data[*] sample_valid}]
set_input_delay  {*}$outside -min 0.0 [get_ports {sample_data[*] sample_valid}]
set_output_delay {*}$outside -max $::packet_in_budget [get_ports sample_ready]
set_output_delay {*}$outside -min 0.0 [get_ports sample_ready]

# packet in
set_input_delay  {*}$outside -max $::packet_in_budget [get_ports {pkt_in_data[*] pkt_in_valid}]
set_input_delay  {*}$outside -min 0.0 [get_ports {pkt_in_data[*] pkt_in_valid}]
set_output_delay {*}$outside -max $::packet_in_budget [get_ports pkt_in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports pkt_in_ready]

# packet out
set_output_delay {*}$outside -max $::packet_out_budget [get_ports {pkt_out_data[*] pkt_out_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {pkt_out_data[*] pkt_out_valid}]
set_input_delay  {*}$outside -max $::packet_out_budget [get_ports pkt_out_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports pkt_out_ready]

# ---------------------------------------------------------------- reset
# rst_n is asynchronous and feeds only the first stage of the reset
# synchronizer, so its wire to that flop is bounded instead of timed to clk.
# The zero input delay only gives the bound a start.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
