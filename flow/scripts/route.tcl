# ============================================================================
# route.tcl : detailed route and violation check
# ============================================================================

source flow/scripts/load.tcl

set ::clock_tree_built 1
load_checkpoint 9_groute
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)

proc route {} {
  detailed_route \
    -output_drc $::build/reports/route_drc.rpt \
    -output_maze $::build/reports/route_maze.log \
    -drc_report_iter_step 10 \
    -verbose 1
}

# ---------------------------------------------------------------- route
route
write_db $build/10_route_first.odb

# ---------------------------------------------------------------- antennas
# Each repair round moves diodes in and needs another detailed route.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  route
  incr rounds
}
set antenna_nets [check_antennas -report_file $build/reports/route_antennas.rpt]

# A net that the rounds leave is one that repair_antennas no longer takes
# once it holds a diode (GRT-0243): on run 014's tree with the edge strips
# closed, one met3 wire to an o21ai_2 stayed at a side-area ratio of 455
# against 400 after three rounds. Each gate pin that the report names gets
# a diode beside it, only the diodes are legalized, and those nets are
# routed again.
proc diode_at_pins {report} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set pins {}
  set net_name ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    regexp {^Net:\s+(\S+)} $line -> net_name
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name term]} {
      lappend pins [list $net_name $inst_name]
    }
  }
  close $file
  if {[llength $pins] == 0} {
    error "diode_at_pins: no pin read from $report"
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  set count 0
  foreach entry $pins {
    lassign $entry net_name inst_name
    set net  [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "diode_at_pins: $net_name or $inst_name not in the database"
    }
    set diode [odb::dbInst_create $block $master antenna_pin_$count]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "diode antenna_pin_$count at $inst_name on $net_name"
    incr count
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental
  route
}
if {$antenna_nets > 0} {
  diode_at_pins $build/reports/route_antennas.rpt
  set antenna_nets [check_antennas -report_file $build/reports/route_antennas.rpt]
}

# ---------------------------------------------------------------- checks
set file [open $build/reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "router violations $violations, antenna nets $antenna_nets"

if {$violations > 0 || $antenna_nets > 0} {
  write_db $build/10_route_failed.odb
  error "detailed route leaves $violations violations and $antenna_nets antenna nets"
}
write_db $build/10_route.odb
