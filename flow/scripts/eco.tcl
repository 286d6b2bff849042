# ============================================================================
# eco.tcl : I/O revision on the routed base database, first round
# ============================================================================
# Moves the packet-out pins on the final base database
# and routes the touched nets again. The base's repair stage, route_fix.tcl,
# follows on the result, and fill in finish.tcl.

source flow/scripts/load.tcl
source flow/scripts/tables.tcl
source flow/scripts/route_eco.tcl

# The revision's port budgets, read by the functional constraints.
foreach {name budget} $::env(ECO_BUDGETS) {
  set ::$name $budget
}
set ::clock_tree_built  1
load_checkpoint final/$::env(DESIGN)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set eco   $build/eco
file mkdir $eco
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------- start state
# Master and place of every cell, against which finish.tcl lists what the
# revision touched. The fill goes first: remove_fillers takes only the
# spacer cells, and the decap fill (121,473 cells) left no room to legalize
# the repair's buffers (DPL-0036), so every cell that filler_placement made
# is destroyed by its name.
remove_fillers
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
set file [open $eco/base_cells.txt w]
foreach inst [$block getInsts] {
  puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $file

# ---------------------------------------------------------------- frozen clock tree
# No clock buffer or gate may change, and the clock nets keep their wires.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[regexp {__(clkbuf|dlclkp|sdlclkp)_} [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [string map {\\ ""} [$inst getName]]]
  }
}
foreach net $clock_nets {
  set_dont_touch [get_nets [string map {\\ ""} [$net getName]]]
}

# ---------------------------------------------------------------- pins
set before [net_signatures]
global_route -start_incremental
set moved_pins {}
dict for {pin location} [pin_locations $::env(ECO_PIN_ORDER) $block] {
  set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {abs($x - [lindex $location 0]) > 0.001} {
    place_pin -pin_name $pin -layer $::env(PIN_LAYER) -force_to_die_boundary \
      -location $location -pin_size [list $::env(PIN_WIDTH) $::env(PIN_DEPTH)]
    lappend moved_pins $pin
  }
}
puts "[llength $moved_pins] pins moved"

# ---------------------------------------------------------------- port cells
# Every cell stays in place, and only the moved pins' nets are routed again.
# The base holds each packet-out register within 100 um of both its slots,
# so the rows at the west end of the north edge are full: in run 020 the
# port buffers, moved to their pins' new x, were legalized 40 to 90 um
# down among those registers, and the detailed route of the 72 changed
# nets still had 4,384 violations after its third iteration. A buffer left
# by its base slot drives about 90 um more wire to its new pin, and the
# repair stage that follows buffers any net that the revision's budgets or
# limits need. No register moves (at most 40 may).

# ---------------------------------------------------------------- route
reroute_changed $before eco_moved
write_db $eco/1_moved.odb
