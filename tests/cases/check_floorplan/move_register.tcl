# ============================================================================
# move_register.tcl : placed design with one capture register moved away
# ============================================================================

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[string match {g_memory\\\[4\\\].read0\\\[7\\\]*} [$inst getName]]} {
    set core [$block getCoreArea]
    $inst setLocation [expr {[$core xMin] + 10000}] [expr {[$core yMin] + 10000}]
    incr moved
  }
}
if {$moved != 1} {
  error "found $moved capture registers for work0 bit 7"
}
write_db $::env(MOVED_DATABASE)
