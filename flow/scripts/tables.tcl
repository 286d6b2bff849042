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
