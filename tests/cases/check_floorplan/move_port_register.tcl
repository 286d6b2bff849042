# ============================================================================
# move_port_register.tcl : placed design with one port register moved away
# ============================================================================

source flow/scripts/ports.tcl

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set register [register_driving [[$block findBTerm pkt_out_valid] getNet]]
if {$register eq "NULL"} {
  error "no register drives pkt_out_valid"
}
set status [$register getPlacementStatus]
set core [$block getCoreArea]
$register setPlacementStatus PLACED
$register setLocation [expr {[$core xMin] + 10000}] [expr {[$core yMin] + 10000}]
$register setPlacementStatus $status
write_db $::env(MOVED_DATABASE)
