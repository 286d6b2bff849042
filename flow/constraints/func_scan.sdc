# ============================================================================
# func_scan.sdc : the scan ports in the functional mode, read after func.sdc
# ============================================================================
# Scan stitching adds the chains after synthesis, so the flow's functional
# constraints leave these ports free. In the functional mode scan_en is 0:
# no scan input is selected, and each scan output follows its chain's last
# flop, which is a functional register. Both are timed like the packet
# links, against the tester or a neighbour that may sample them.

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk]
set_input_delay  {*}$scan_outside -max 5.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]
