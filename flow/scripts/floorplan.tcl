# ============================================================================
# floorplan.tcl : core size, macro tiers, pins and rows
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/tables.tcl

read_db $build/2_scan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  $::env(MACRO_HALO)

# ---------------------------------------------------------------- macros by query
set macros [read_macro_table $::env(MACRO_TABLE)]
set found {}
foreach row $macros {
  set pattern [literal_brackets [dict get $row instance]]
  set match {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match $pattern $inst_name]} {
      lappend match $inst
    }
  }
  if {[llength $match] != 1} {
    error "[dict get $row name]: [llength $match] macros match [dict get $row instance]"
  }
  set master [[lindex $match 0] getMaster]
  dict set found [dict get $row name] [dict create inst [lindex $match 0] \
    width [expr {[$master getWidth] / double($dbu)}] \
    height [expr {[$master getHeight] / double($dbu)}]]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != [llength $macros]} {
  error "the design has $macro_count macros and the table [llength $macros]"
}

# ---------------------------------------------------------------- arrangement
# Lower-left corners relative to the core for a core of width by height.
proc arrange {width height} {
  global macros found
  set places {}
  foreach tier {north middle south} {
    set edge 0.0
    foreach row $macros {
      if {[dict get $row tier] ne $tier} continue
      set name  [dict get $row name]
      set size  [dict get $found $name]
      set space [dict get $row space]
      if {[dict get $row align] eq "east"} {
        set x [expr {$width - [dict get $size width]}]
        if {$x < $edge + $space - 1e-6} { return {} }
      } else {
        set x [expr {$edge + $space}]
      }
      set edge [expr {$x + [dict get $size width]}]
      if {$edge > $width + 1e-6} { return {} }
      dict set places $name [list $x 0.0 $tier]
    }
  }

  # north tier flush with the top, south tier with the bottom
  set north_bottom $height
  set south_top 0.0
  dict for {name place} $places {
    set size [dict get $found $name]
    switch [lindex $place 2] {
      north {
        set y [expr {$height - [dict get $size height]}]
        set north_bottom [expr {min($north_bottom, $y)}]
        dict set places $name [lreplace $place 1 1 $y]
      }
      south {
        set south_top [expr {max($south_top, [dict get $size height])}]
      }
    }
  }

  # middle tier centred between them
  set centre [expr {($north_bottom + $south_top) / 2.0}]
  set middle_top 0.0
  set middle_bottom $height
  dict for {name place} $places {
    if {[lindex $place 2] ne "middle"} continue
    set size [dict get $found $name]
    set y [expr {$centre - [dict get $size height] / 2.0}]
    set middle_bottom [expr {min($middle_bottom, $y)}]
    set middle_top [expr {max($middle_top, $y + [dict get $size height])}]
    dict set places $name [lreplace $place 1 1 $y]
  }
  if {$north_bottom - $middle_top < $::env(BAND_MIN) ||
      $middle_bottom - $south_top < $::env(BAND_MIN)} {
    return {}
  }
  return $places
}

# Area of the halos inside the core.
proc halo_area {places width height} {
  global found halo
  set area 0.0
  dict for {name place} $places {
    lassign $place x y
    set size [dict get $found $name]
    set w [dict get $size width]
    set h [dict get $size height]
    set x0 [expr {max(0.0, $x - $halo)}]
    set y0 [expr {max(0.0, $y - $halo)}]
    set x1 [expr {min($width, $x + $w + $halo)}]
    set y1 [expr {min($height, $y + $h + $halo)}]
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0) - $w * $h}]
  }
  return $area
}

# ---------------------------------------------------------------- core size
# Standard cells take the target utilization of what macros and halos leave.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# smallest core that holds the tiers
set min_width 0.0
foreach tier {north middle south} {
  set width 0.0
  foreach row $macros {
    if {[dict get $row tier] ne $tier} continue
    set width [expr {$width + [dict get $row space] + [dict get $found [dict get $row name] width]}]
  }
  set min_width [expr {max($min_width, $width)}]
}
set min_height [expr {2 * $::env(BAND_MIN)}]
foreach tier {north middle south} {
  set tallest 0.0
  foreach row $macros {
    if {[dict get $row tier] eq $tier} {
      set tallest [expr {max($tallest, [dict get $found [dict get $row name] height])}]
    }
  }
  set min_height [expr {$min_height + $tallest}]
}

# The halos cover the same area in any core that holds the tiers, since
# the same macros stand flush with its edges.
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set roomy_width  [expr {$min_width + 10}]
set roomy_height [expr {$min_height + 10}]
set halos [halo_area [arrange $roomy_width $roomy_height] $roomy_width $roomy_height]
set core_area [expr {$macro_area + $halos + $cell_area / $target}]
set width  [expr {max(sqrt($core_area * $::env(CORE_ASPECT)), $min_width)}]
set height [expr {max($core_area / $width, $min_height)}]

# core corners on the site and row grid, die a margin outside
set site_width 0.46
set row_height 2.72
set margin $::env(CORE_MARGIN)
set core_x [expr {ceil($margin / $site_width) * $site_width}]
set core_y [expr {ceil($margin / $row_height) * $row_height}]
set width  [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]
if {[arrange $width $height] eq ""} {
  error "the macro tiers do not fit a core of $width by $height um"
}
set die_x [expr {ceil(($core_x + $width + $margin) / $site_width) * $site_width}]
set die_y [expr {ceil(($core_y + $height + $margin) / $row_height) * $row_height}]
initialize_floorplan -site $::env(SITE) \
  -die_area  [list 0 0 $die_x $die_y] \
  -core_area [list $core_x $core_y [expr {$core_x + $width}] [expr {$core_y + $height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set width  [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set places [arrange $width $height]
set free [expr {$width * $height - $macro_area - [halo_area $places $width $height]}]
puts [format "core %.2f x %.2f um, aspect %.3f" $width $height [expr {$width / $height}]]
puts [format "cells %.0f um2, macros %.0f um2, free %.0f um2, utilization %.1f%%" \
        $cell_area $macro_area $free [expr {100.0 * $cell_area / $free}]]

# ---------------------------------------------------------------- macro placement
# Each macro top edge is moved off its flush edge until it lies a little
# above a line of the 6.9 um routing grid, where the router's edge capacity
# has room for the pins along it.
set pitch $::env(GCELL_PITCH)
set phase $::env(GCELL_PHASE)
foreach row $macros {
  set name [dict get $row name]
  lassign [dict get $places $name] x y tier
  set size [dict get $found $name]
  set top  [expr {$core_y + $y + [dict get $size height]}]
  set down [expr {fmod(fmod($top - $phase, $pitch) + $pitch, $pitch)}]
  set up   [expr {fmod($pitch - $down, $pitch)}]
  switch $tier {
    north   { set shift [expr {-$down}] }
    south   { set shift $up }
    default { set shift [expr {$down <= $up ? -$down : $up}] }
  }
  set y [expr {round(($y + $shift) * 200) / 200.0}]
  set x [expr {round($x * 200) / 200.0}]
  dict set places $name [list $x $y $tier]
  set inst [dict get $size inst]
  place_macro -macro_name [$inst getName] -orientation [dict get $row orient] -exact \
    -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-8s %-5s %9.3f %9.3f  %s" $name [dict get $row orient] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getName]]
}

# ---------------------------------------------------------------- halos
# Rows are cut under the halos below. The blockages keep global placement
# out of them too.
foreach row $macros {
  set box [[dict get $found [dict get $row name] inst] getBBox]
  create_blockage -region [list [expr {[$box xMin] / double($dbu) - $halo}] \
                                [expr {[$box yMin] / double($dbu) - $halo}] \
                                [expr {[$box xMax] / double($dbu) + $halo}] \
                                [expr {[$box yMax] / double($dbu) + $halo}]]
}

# ---------------------------------------------------------------- macro mouths
# Channels between facing pin edges hold the registers at the pins. A
# partial blockage keeps the placer from filling them to the brim, which
# overflows global routing at the macro mouths.
foreach tier {north middle south} {
  set previous ""
  foreach row $macros {
    if {[dict get $row tier] ne $tier} continue
    set name [dict get $row name]
    if {$previous ne ""} {
      set west [[dict get $found $previous inst] getBBox]
      set east [[dict get $found $name inst] getBBox]
      set gap [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
      if {$gap > 2 * $halo && $gap <= 90} {
        set x0 [expr {[$west xMax] / double($dbu) + $halo}]
        set x1 [expr {[$east xMin] / double($dbu) - $halo}]
        set y0 [expr {max([$west yMin], [$east yMin]) / double($dbu)}]
        set y1 [expr {min([$west yMax], [$east yMax]) / double($dbu)}]
        create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $::env(MOUTH_DENSITY)
        puts [format "mouth %s-%s %.1f um, blockage at %d%%" $previous $name $gap $::env(MOUTH_DENSITY)]
      }
    }
    set previous $name
  }
}

# ---------------------------------------------------------------- ties
# One tie cell for each constant pin, placed beside it later.
foreach port {LO HI} {
  set lib_cell [lindex [get_lib_cells */$::env(TIE_CELL)] 0]
  repair_tie_fanout -separation 5 [get_name [get_property $lib_cell library]]/$::env(TIE_CELL)/$port
}

# ---------------------------------------------------------------- rows
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# ---------------------------------------------------------------- pins
set pin_count 0
dict for {pin location} [pin_locations $::env(PIN_ORDER) $block] {
  place_pin -pin_name $pin -layer $::env(PIN_LAYER) -force_to_die_boundary \
    -location $location -pin_size [list $::env(PIN_WIDTH) $::env(PIN_DEPTH)]
  incr pin_count
}
set port_count [llength [$block getBTerms]]
if {$pin_count != $port_count} {
  error "$pin_count pins placed from [file tail $::env(PIN_ORDER)], the design has $port_count ports"
}

write_db $build/3_floorplan.odb
