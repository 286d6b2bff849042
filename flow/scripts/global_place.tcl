# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source flow/scripts/load.tcl

load_checkpoint 4_pdn
check_constraints

# ---------------------------------------------------------------- SRAM pin registers
# Every register that drives a macro input pin, and every capture register
# of a read port, stands just outside the macro edge in front of its pin,
# held there while the logic is placed around it. The nets between the
# registers and the macros then stay short, which keeps the SRAM paths and
# the antenna diodes on those nets small.
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set core   [$block getCoreArea]
set offset [expr {round(($::env(MACRO_HALO) + 2.0) * $dbu)}]
set capture {}
foreach inst [$block getInsts] {
  if {[regexp {^g_memory\[([0-9]+)\]\.read([01])\[([0-9]+)\]\$} [string map {\\ {}} [$inst getName]] -> index port bit]} {
    dict set capture $index/$port/$bit $inst
  }
}
set pin_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  regexp {g_memory\[([0-9]+)\]} [string map {\\ {}} [$macro getName]] -> index
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getName]
    set register NULL
    if {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] isSequential]} {
          set register [$other getInst]
        }
      }
    } elseif {[regexp {^dout([01])\[([0-9]+)\]$} $pin -> port bit] && [dict exists $capture $index/$port/$bit]} {
      set register [dict get $capture $index/$port/$bit]
    }
    if {$register eq "NULL" || $register in $pin_registers} continue

    # Out from the nearest macro edge; a register whose pin faces the core
    # boundary is left to the placer.
    lassign [$iterm getAvgXY] found pin_x pin_y
    set width  [[$register getMaster] getWidth]
    set height [[$register getMaster] getHeight]
    set gaps [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] \
                   [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
    switch [lindex {west east south north} [lindex [lsort -integer -indices $gaps] 0]] {
      west  { set x [expr {[$box xMin] - $offset - $width}]; set y [expr {$pin_y - $height / 2}] }
      east  { set x [expr {[$box xMax] + $offset}];          set y [expr {$pin_y - $height / 2}] }
      south { set x [expr {$pin_x - $width / 2}];            set y [expr {[$box yMin] - $offset - $height}] }
      north { set x [expr {$pin_x - $width / 2}];            set y [expr {[$box yMax] + $offset}] }
    }
    if {$x < [$core xMin] || $y < [$core yMin] ||
        $x + $width > [$core xMax] || $y + $height > [$core yMax]} continue
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend pin_registers $register
  }
}
puts "[llength $pin_registers] SRAM pin registers placed at their macros"

# ---------------------------------------------------------------- place
global_placement -timing_driven \
  -density $::env(PLACE_DENSITY)

# The legalizer moves the pin registers onto rows.
foreach register $pin_registers {
  $register setPlacementStatus PLACED
}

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
