# ============================================================================
# route_fix.tcl : timing and slew repair on the routed database
# ============================================================================
# An ECO round on a routed database (FIX_FROM, a checkpoint under the build
# folder): repair with the parasitics that the sign-off command extracted
# from it (FIX_PARASITICS, one SPEF a corner), then the changed nets routed
# again, written to FIX_TO. FIX_BUDGETS gives a revision's port budgets, and
# FIX_CLOCK_PIN 1 buffers the clock pin, which only the base revision may,
# and only in its first round.

source flow/scripts/load.tcl

if {[info exists ::env(FIX_BUDGETS)]} {
  foreach {name budget} $::env(FIX_BUDGETS) {
    set ::$name $budget
  }
}
set from $::env(FIX_FROM)
set to   $::env(FIX_TO)
set tag  [string map {/ _} $to]
set ::clock_tree_built 1
load_checkpoint $from
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)

# scan_en is a constant in both signed-off modes, so repair leaves it alone.
# The scan ports take the functional mode's budgets of the sign-off modes.
proc constrain_repair {} {
  set_false_path -from [get_ports scan_en]
  uplevel #0 [list source $::env(SDC_FUNC_SCAN)]
}
constrain_repair

# ---------------------------------------------------------------- parasitics
# The layout is flat, so a slash can be part of a name: the SPEF then names
# its own divider, which the reader must take for the file.
# Each file is named after its corner's Liberty view.
proc read_parasitics {} {
  foreach corner {slow fast} {
    set spef $::env(FIX_PARASITICS)/$::env([string toupper $corner]_CORNER).spef
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    sta::set_path_divider $divider
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}
read_parasitics

proc report_state {label} {
  puts "---- $label"
  foreach corner {slow fast} {
    puts "setup and hold at $corner"
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only
  }
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators -format slack_only
}
report_state "routed, sign-off parasitics"
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end

# ---------------------------------------------------------------- connections
# A net's signature: each of its pins with the cell's master and place. A
# net whose signature changes lost or gained a pin, or one of its cells was
# resized, moved or swapped pins, and is routed again.
proc net_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                      [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# ---------------------------------------------------------------- repair
# The clock tree stays as built: its buffers and gates, the cells that
# drive clock nets. A repair buffer may be a clkbuf too, and stays free.
foreach inst [$block getInsts] {
  if {![regexp {__(clkbuf|dlclkp|sdlclkp)_} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set_dont_touch [get_cells [string map {\\ ""} [$inst getName]]]
    }
  }
}

global_route -start_incremental

# The tree's roots stand near the middle of the die, a millimetre from the
# clock pin, and that wire alone took the pin's slew over the limit. A
# clock buffer just inside the pin drives it instead.
if {$::env(FIX_CLOCK_PIN)} {
  set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
  set pin_box [$clock_pin getBBox]
  set core [$block getCoreArea]
  set dbu [$block getDefUnits]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set inset 15.0
  if {$y <= [$core yMin] / $dbu} {
    set y [expr {[$core yMin] / $dbu + $inset}]
  } elseif {$y >= [$core yMax] / $dbu} {
    set y [expr {[$core yMax] / $dbu - $inset}]
  } elseif {$x <= [$core xMin] / $dbu} {
    set x [expr {[$core xMin] / $dbu + $inset}]
  } else {
    set x [expr {[$core xMax] / $dbu - $inset}]
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets clk] \
    -location [list $x $y] -buffer_name clkbuf_pin -net_name clk_pin
  puts "clock pin buffer at ($x, $y)"

  # The port budgets count from the mean clock arrival, which the buffer
  # moved: the constraints are read again, and the parasitics after them,
  # since loads set after a SPEF are timed wrongly until it is read again.
  read_flow_sdc
  constrain_repair
  read_parasitics
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Only new and resized cells may move, and the tie cells, which need their
# padding against a new neighbour: every other cell is locked while they
# are legalized.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $master
      && $master ne "sky130_fd_sc_hd__conb_1" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ---------------------------------------------------------------- rewire
set after [net_signatures]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} { incr added }
}
puts "$added cells added, $touched nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/${tag}_congestion.rpt
global_connect

# ---------------------------------------------------------------- route
proc route {} {
  detailed_route -output_drc $::build/reports/${::tag}_drc.rpt -verbose 1
}
route
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  route
  incr rounds
}
set antenna_nets [check_antennas -report_file $build/reports/${tag}_antennas.rpt]
set file [open $build/reports/${tag}_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "router violations $violations, antenna nets $antenna_nets"

# The new wires have no extracted parasitics here: the sign-off run on the
# final database judges the result.
if {$violations > 0 || $antenna_nets > 0} {
  write_db $build/${to}_failed.odb
  error "the repair's route leaves $violations violations and $antenna_nets antenna nets"
}
write_db $build/$to.odb
