# ============================================================================
# groute_probe.tcl : global route of the placed design as a congestion probe
# ============================================================================

source flow/scripts/load.tcl

load_checkpoint 6_place

# ---------------------------------------------------------------- route
# Signals stay on met1 to met4; met5 belongs to the grid. The reductions
# leave room for the pins and rails on the lower layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The clock has no tree yet, so its one large net is left out. A few
# rip-up rounds are enough to show where the overflow lies.
global_route -congestion_report_file $build/reports/congestion.rpt -allow_congestion \
  -skip_large_fanout_nets 1000 -congestion_iterations $::env(GROUTE_ITERATIONS) -verbose

# ---------------------------------------------------------------- congestion map
# Usage over capacity of every routing cell, summed over the signal layers,
# for the congestion picture.
set block [ord::get_db_block]
set grid  [$block getGCellGrid]
set xs    [$grid getGridX]
set ys    [$grid getGridY]
set die   [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set layers {}
foreach name {met1 met2 met3 met4} {
  lappend layers [[ord::get_db_tech] findLayer $name]
}
set map [open $build/reports/congestion.csv w]
puts $map "x0,y0,x1,y1,usage,capacity"
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set usage 0.0
    set capacity 0.0
    foreach layer $layers {
      set usage    [expr {$usage + [$grid getUsage $layer $i $j]}]
      set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
    }
    puts $map "[lindex $xs $i],[lindex $ys $j],[lindex $xs [expr {$i + 1}]],[lindex $ys [expr {$j + 1}]],$usage,$capacity"
  }
}
close $map

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
