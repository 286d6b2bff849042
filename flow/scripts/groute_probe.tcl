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

# ---------------------------------------------------------------- overflow by region
# Each routing cell counts toward the macro that covers its centre, or else
# toward the band, tier gap or edge strip where it lies, split into west,
# centre and east thirds of the core.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set tiers {}
foreach box [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $macro_boxes] {
  if {[llength $tiers] && [$box yMin] < [lindex $tiers end 1]} {
    lset tiers end [list [expr {min([lindex $tiers end 0], [$box yMin])}] \
                         [expr {max([lindex $tiers end 1], [$box yMax])}]]
  } else {
    lappend tiers [list [$box yMin] [$box yMax]]
  }
}
set core [$block getCoreArea]
proc region_of {x y} {
  global macro_boxes tiers core
  foreach box $macro_boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return "over macros"
    }
  }
  set third [lindex {west centre east} [expr {min(2, max(0, int(3.0 * ($x - [$core xMin]) / [$core dx])))}]]
  foreach tier $tiers tier_name {south middle north} below {{south edge} {south band} {north band}} {
    lassign $tier y0 y1
    if {$y < $y0} { return "$below $third" }
    if {$y < $y1} { return "$tier_name tier gaps $third" }
  }
  return "north edge $third"
}
array set overflow {}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set region [region_of [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}] \
                          [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]]
    foreach layer $layers {
      set excess [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
      if {$excess > 0} {
        set key "$region,[$layer getName]"
        set overflow($key) [expr {[info exists overflow($key)] ? $overflow($key) + $excess : $excess}]
      }
    }
  }
}
set regions [lsort -unique [lmap key [array names overflow] {lindex [split $key ,] 0}]]
set table [open $build/reports/overflow_regions.txt w]
puts $table [format "%-26s %8s %8s %8s %8s %8s" region met1 met2 met3 met4 total]
foreach region $regions {
  set line [format "%-26s" $region]
  set sum 0
  foreach name {met1 met2 met3 met4} {
    set value [expr {[info exists overflow($region,$name)] ? $overflow($region,$name) : 0}]
    append line [format " %8.0f" $value]
    set sum [expr {$sum + $value}]
  }
  puts $table [format "%s %8.0f" $line $sum]
}
close $table
puts [exec cat $build/reports/overflow_regions.txt]

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
