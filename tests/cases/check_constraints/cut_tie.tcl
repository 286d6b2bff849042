# ============================================================================
# cut_tie.tcl : the flow's constraint check on a database, then with one
#               tied SRAM clk1 pin cut from its tie cell
# ============================================================================
# The check lets through register clock pins held at a constant (the tied
# second-port clocks) and nothing else. Cut from the tie, the pin has no
# clock and no constant value, and the check must stop.

source flow/scripts/load.tcl

read_db $::env(CHECK_DATABASE)
source $::env(RC_TCL)
read_flow_sdc

if {[catch check_constraints message]} {
  puts "RESULT placed rejected: $message"
} else {
  puts "RESULT placed accepted"
}

set block [ord::get_db_block]
set cut ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk1]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set pin [get_pins -quiet "[string map {\\ ""} [$inst getName]]/clk1"]
  if {[llength $pin] == 1 && [sta::pin_sim_logic_value $pin] eq "1"} {
    set cut [$inst getName]
    $iterm disconnect
    break
  }
}
if {$cut eq ""} {
  puts "RESULT cut none: no tied clk1 pin found"
} elseif {[catch check_constraints message]} {
  puts "RESULT cut rejected: $message"
} else {
  puts "RESULT cut accepted"
}
