# ============================================================================
# fix_route.tcl : places and routes the span fix on the routed base
# ============================================================================
# The spliced database holds the span rule's cells unplaced and every other
# cell where the base left it. The new cells go next to the cells that
# they connect to, the legalizer moves nothing else, and only the nets
# whose pins changed are routed again. The repair stage follows.

source flow/scripts/load.tcl
source flow/scripts/route_eco.tcl

set ::clock_tree_built 1
load_checkpoint $::env(FIX_FROM)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)

# The global route's layer adjustments of the base. Without them the spliced
# nets, some of them a millimetre long, took long runs of met1, and the
# detailed route left 40 shorts on one of them (run 022).
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set before {}
set file [open $::env(FIX_SIGNATURES)]
while {[gets $file line] >= 0} {
  dict set before [lindex $line 0] [lindex $line 1]
}
close $file

# ---------------------------------------------------------------- start places
# A new cell that drives a register's data pin starts on that register.
# Every other one starts at the median place of the placed cells on its
# nets, and cells that reach only other new cells take their neighbours'
# median in later passes.
proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set new {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new $inst
  }
}
puts "[llength $new] cells to place"
set anchored {}
foreach inst $new {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      set cell [$other getInst]
      if {[[$other getMTerm] getName] eq "D" && [[$cell getMaster] isSequential]
          && [$cell getPlacementStatus] ni {NONE UNPLACED} && [lsearch -exact $new $cell] < 0} {
        $inst setLocation {*}[$cell getLocation]
        $inst setPlacementStatus PLACED
        lappend anchored $inst
      }
    }
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new {
    if {[lsearch -exact $anchored $inst] >= 0} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} continue
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      $inst setLocation [median $xs] [median $ys]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "[$inst getName] has no placed neighbour"
  }
}

# ---------------------------------------------------------------- place
# Every other cell is held while the new ones are placed from those starts.
# The median alone left the cell that reads even_position[23], whose
# register stands a millimetre from the rest of the rule's inputs, at the
# far end of a net that crossed the work0 macro; the global placer, with
# every old cell fixed, cut the design's wire by about 50,000 um more
# (run 022).
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach inst $anchored {
  $inst setPlacementStatus FIRM
}
global_placement -skip_initial_place -density $::env(PLACE_DENSITY) -skip_io
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}
# A site on either side of each new cell keeps the pins of its old
# neighbours reachable: in run 022 a new cell beside result_overrun's flop
# left its RESET_B pin without an access point (DRT-1231).
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set_placement_padding -instances [lmap inst $new {string map {\\ ""} [$inst getName]}] -left 1 -right 1
detailed_placement -max_displacement {600 200}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $build/reports/fix_place.rpt

# ---------------------------------------------------------------- route
# A net spliced in the other session is touched here, so that the
# incremental global route takes it up.
global_route -start_incremental
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net isDoNotTouch]} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} continue
    $iterm disconnect
    $iterm connect $net
  }
}

# No clock buffer or gate may change, and the clock nets keep their wires
# but for the leaves that gained a register.
foreach inst [$block getInsts] {
  if {[regexp {__(clkbuf|dlclkp|sdlclkp)_} [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [string map {\\ ""} [$inst getName]]]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [string map {\\ ""} [$net getName]]]
  }
}

# A pin that the detailed route finds without an access point stops it
# (DRT-1231). Its net loses its wires as well, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {reroute_changed $before fix_route} message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 3 || ![regexp {Pin (\S+)/\S+ does not have access point} $text -> pin_inst]} {
    error $message
  }
  set inst [$block findInst $pin_inst]
  puts "route $attempt stopped on DRT-1231 at $pin_inst; its nets lose their wires"
  global_route -start_incremental
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
write_db $build/$::env(FIX_TO).odb
