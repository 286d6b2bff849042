# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source flow/scripts/load.tcl

load_checkpoint 4_pdn
check_constraints

# ---------------------------------------------------------------- place
global_placement -timing_driven \
  -density $::env(PLACE_DENSITY)

# ---------------------------------------------------------------- checks
# Macros must stay fixed, inside the core, on the manufacturing grid and
# apart from each other.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "macros $name and $other overlap"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

global_connect
check_supplies -floorplanning

write_db $build/5_global_place.odb

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
