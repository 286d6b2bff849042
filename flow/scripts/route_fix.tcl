# ============================================================================
# route_fix.tcl : timing and slew repair on the routed database
# ============================================================================

source flow/scripts/load.tcl

set ::clock_tree_built 1
load_checkpoint 10_route
set block [ord::get_db_block]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# ---------------------------------------------------------------- parasitics
# Each corner takes its own extraction, slow with maximum and fast with
# minimum RC, as sign-off does.
proc extract_corners {} {
  foreach {corner rc} {slow max fast min} {
    extract_parasitics -ext_model_file $::rules/rules.openrcx.sky130A.$rc.calibre
    write_spef $::build/11_fix_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/11_fix_$corner.spef
  }
}
extract_corners

proc report_state {label} {
  puts "---- $label"
  foreach corner {slow fast} {
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only
  }
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators -format slack_only
}
report_state "routed"
report_checks -path_delay max -group_path_count 20 -format end

# ---------------------------------------------------------------- repair
# Only new and resized cells may move: every other cell is locked while they
# are legalized. The clock tree stays as built.
foreach inst [$block getInsts] {
  if {[regexp {__(clkbuf|dlclkp|sdlclkp)_} [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [string map {\\ ""} [$inst getName]]]
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ---------------------------------------------------------------- rewire
# Nets of new, resized or moved cells lose their wires and are routed again.
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$changed cells new, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_fix.rpt

# ---------------------------------------------------------------- route
detailed_route -output_drc $build/reports/fix_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  detailed_route -output_drc $build/reports/fix_drc.rpt -verbose 1
  incr rounds
}
set antenna_nets [check_antennas -report_file $build/reports/fix_antennas.rpt]
set file [open $build/reports/fix_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "router violations $violations, antenna nets $antenna_nets"

extract_corners
report_state "repaired"

if {$violations > 0 || $antenna_nets > 0} {
  write_db $build/11_fix_failed.odb
  error "the repair's route leaves $violations violations and $antenna_nets antenna nets"
}
write_db $build/11_fix.odb
