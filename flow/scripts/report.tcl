# ============================================================================
# report.tcl : placed timing, utilization and electrical checks by mode
# ============================================================================

source flow/scripts/load.tcl

set mode $::env(MODE)
read_db $build/6_place.odb
source $::env(RC_TCL)
read_checked_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
check_constraints
estimate_parasitics -placement

set out $build/reports/place_$mode
set count $::env(REPORT_PATHS)

# ---------------------------------------------------------------- timing
# Setup at the slow corner and hold at the fast one, with the SDC's derates
# and uncertainty, on ideal clocks and placement parasitics.
report_checks -path_delay max -corner slow -group_path_count $count \
  -fields {slew cap fanout} -digits 3 > $out.setup.txt
report_checks -path_delay min -corner fast -group_path_count $count \
  -fields {slew cap fanout} -digits 3 > $out.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.txt

# Worst endpoints, each with the unit that owns it.
proc endpoint_table {corner side limit} {
  set rows {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count $limit \
                  -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set unit  [lindex [split [string map {\\ ""} $end] .] 0]
    lappend rows [format "%9.3f  %-18s %s <- %s" [get_property $path slack] $unit $end $start]
  }
  return $rows
}

set summary [open $out.summary.txt w]
# The slow corner binds setup and the fast one hold, so the worst over both
# corners is that corner's figure.
foreach side {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $summary [format "%-5s worst %8.3f ns  total %10.3f ns" \
                   [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
}
puts $summary ""
puts $summary "worst setup endpoints at the slow corner"
puts $summary [join [endpoint_table slow max $count] "\n"]
puts $summary ""
puts $summary "worst hold endpoints at the fast corner"
puts $summary [join [endpoint_table fast min $count] "\n"]

# ---------------------------------------------------------------- utilization
# Standard cells over the core that macros and their halos leave.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {$::env(MACRO_HALO) * $dbu}]
set cell_area 0.0
set macro_area 0.0
set taken 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
    set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
    set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
    set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
    set taken [expr {$taken + double($x1 - $x0) * ($y1 - $y0)}]
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set free [expr {$core_area - $taken}]
puts $summary ""
puts $summary [format "core          %10.0f um2  (%.2f x %.2f um)" [expr {$core_area / $dbu / $dbu}] \
                 [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "macros        %10.0f um2" [expr {$macro_area / $dbu / $dbu}]]
puts $summary [format "free          %10.0f um2  (core less macros and halos)" [expr {$free / $dbu / $dbu}]]
puts $summary [format "cells         %10.0f um2  (%d instances, taps included)" [expr {$cell_area / $dbu / $dbu}] $cells]
puts $summary [format "utilization   %10.1f %%" [expr {100.0 * $cell_area / $free}]]
close $summary

puts [exec cat $out.summary.txt]
