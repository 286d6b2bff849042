# ============================================================================
# finish.tcl : fill cells and the final database, DEF and netlist
# ============================================================================

source flow/scripts/load.tcl

set ::clock_tree_built 1
load_checkpoint 11_fix
file mkdir $build/final

# ---------------------------------------------------------------- fill
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8
                  sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
                  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2
                  sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies

# ---------------------------------------------------------------- views
write_db      $build/final/$::env(DESIGN).odb
write_def     $build/final/$::env(DESIGN).def
write_verilog $build/final/$::env(DESIGN).v
