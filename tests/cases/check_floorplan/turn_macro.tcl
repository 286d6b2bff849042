# ============================================================================
# turn_macro.tcl : placed design with ring0 turned by 90 degrees
# ============================================================================

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {g_memory\\\[0\\\].*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(TURNED_DATABASE)
