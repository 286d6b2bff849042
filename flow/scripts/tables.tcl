# ============================================================================
# tables.tcl : readers of the macro table and the pin-order files
# ============================================================================

# Rows of the macro table as dicts: name instance tier orient space align.
proc read_macro_table {path} {
  set rows {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 6} {
      error "$path: six fields expected in '$line'"
    }
    lassign $line name instance tier orient space align
    lappend rows [dict create name $name instance $instance tier $tier \
                    orient $orient space $space align $align]
  }
  close $file
  return $rows
}

# {edge {slot ...}} where a slot is a port bit name or "" when reserved.
proc read_pin_order {path} {
  set order {}
  set edge ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^edge\s+(\w+)$} $line -> edge]} {
      dict set order $edge {}
    } elseif {$edge eq ""} {
      error "$path: '$line' comes before any edge"
    } elseif {[regexp {^reserved\s+(\d+)$} $line -> count]} {
      for {set i 0} {$i < $count} {incr i} { dict lappend order $edge "" }
    } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set i $first} {$i != $last + $step} {incr i $step} {
        dict lappend order $edge "$bus\[$i\]"
      }
    } elseif {[regexp {^\w+(\[\d+\])?$} $line]} {
      dict lappend order $edge $line
    } else {
      error "$path: unreadable line '$line'"
    }
  }
  close $file
  return $order
}

# Glob pattern for string match with the brackets of bus and generate names
# taken literally.
proc literal_brackets {pattern} {
  return [string map {[ \\[ ] \\]} $pattern]
}

# {pin {x y}} in um for every port bit in a pin-order file. The north field
# starts at the core's west edge over the pin channel, and the south field
# is centred on the south pin channel between two macros of the table.
proc pin_locations {path block} {
  set order [read_pin_order $path]
  set dbu [$block getDefUnits]
  set pitch $::env(PIN_PITCH)
  set track_offset 0.23
  set track_pitch 0.46
  set die [$block getDieArea]
  set core [$block getCoreArea]

  set channel {}
  foreach name $::env(SOUTH_PIN_CHANNEL) {
    foreach row [read_macro_table $::env(MACRO_TABLE)] {
      if {[dict get $row name] ne $name} continue
      set pattern [literal_brackets [dict get $row instance]]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
          lappend channel [$inst getBBox]
        }
      }
    }
  }
  if {[llength $channel] != 2} {
    error "the south pin channel needs two macros, found [llength $channel]"
  }
  set centre [expr {([[lindex $channel 0] xMax] + [[lindex $channel 1] xMin]) / 2.0 / $dbu}]

  set locations {}
  dict for {edge slots} $order {
    switch $edge {
      north {
        set start [expr {[$core xMin] / double($dbu) + $::env(PIN_START)}]
        set y [expr {[$die yMax] / double($dbu) - $::env(PIN_DEPTH) / 2.0}]
      }
      south {
        set start [expr {$centre - ([llength $slots] - 1) * $pitch / 2.0}]
        set y [expr {$::env(PIN_DEPTH) / 2.0}]
      }
      default { error "pins on the $edge edge are not planned" }
    }
    set start [expr {$track_offset + round(($start - $track_offset) / $track_pitch) * $track_pitch}]
    set slot 0
    foreach pin $slots {
      if {$pin ne ""} {
        if {[$block findBTerm $pin] eq "NULL"} {
          error "[file tail $path]: no port $pin"
        }
        dict set locations $pin [list [expr {$start + $slot * $pitch}] $y]
      }
      incr slot
    }
  }
  return $locations
}
