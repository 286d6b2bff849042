# ============================================================================
# route.tcl : detailed route and violation check
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/route_eco.tcl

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
  repair_antennas_placed
  route
  incr rounds
}
set antenna_nets [check_antennas -report_file $build/reports/route_antennas.rpt]

# A diode at the gate pins of the nets left over needs a legalization and a
# route, which can leave a neighbouring net over the ratio (trial of the
# port registers: a diode on net13480 beside _80574_ left net15725 over at
# that cell's A1), so the step is taken up to three times.
for {set tries 0} {$antenna_nets > 0 && $tries < 3} {incr tries} {
  diode_at_pins $build/reports/route_antennas.rpt route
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
