# ============================================================================
# eco.tcl : I/O revision on the routed base database, first round
# ============================================================================
# Moves the packet-out pins and their port cells on the final base database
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

# ---------------------------------------------------------------- port registers
# The cells from a pin to its register: the port buffer and any repair
# buffers, then the register itself. An input that fans out before a
# register, as pkt_out_ready does, takes its buffers only.
proc port_cells {pin} {
  set bterm [$::block findBTerm $pin]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set net [$bterm getNet]
  set cells {}
  while {1} {
    set iterms {}
    foreach iterm [$net getITerms] {
      if {!$output || [$iterm isOutputSignal]} { lappend iterms $iterm }
    }
    if {[llength $iterms] != 1} {
      if {$output || [llength $cells] == 0} {
        error "$pin meets [llength $iterms] cells on [$net getName]"
      }
      return $cells
    }
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return [concat $cells [list $inst]]
    }
    if {![regexp {__(clk)?buf_[0-9]+$} [$master getName]]} {
      if {$output} { error "$pin reaches [$inst getName] before a register" }
      return $cells
    }
    lappend cells $inst
    set net [[$inst findITerm [expr {$output ? "A" : "X"}]] getNet]
  }
}

# Each moved pin takes its port buffers along: they go to the pin's new x
# and keep their rows, while every other cell is locked. The port registers
# stay where they are. A register keeps its clock leaf, and the tree is
# frozen, so a register moved with its pin drags its leaf's wire along: in
# run 017 the packet-out registers moved to their pins, up to 673 um, the
# wire of clknet_leaf_162_clk_regs and its neighbours followed them, and
# 21 clock pins saw up to 266.61 ps of slew at tt_025C_1v80 (bar 150 ps),
# where the base has none over. The wire from the register to its moved
# port buffer is the repair stage's to buffer, within the revision's
# 6.8 ns packet-out budget. At most 40 registers may move; none does.
set movers {}
set registers 0
foreach pin $moved_pins {
  set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach inst [port_cells $pin] {
    if {[[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    dict set movers $inst [list [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y]
  }
}
puts "[dict size $movers] port cells move, $registers of them registers"
if {$registers > 40} {
  error "$registers port registers would move, at most 40 may"
}

foreach inst [$block getInsts] {
  if {![dict exists $movers $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
dict for {inst location} $movers {
  $inst setLocation {*}$location
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ---------------------------------------------------------------- route
reroute_changed $before eco_moved
write_db $eco/1_moved.odb
