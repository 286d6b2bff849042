# ============================================================================
# route_eco.tcl : rerouting and extraction for changes on a routed database
# ============================================================================

# ---------------------------------------------------------------- connections
# A net's signature: each of its pins with the cell's master and place. A
# net whose signature changes lost or gained a pin, or one of its cells was
# resized, moved or swapped pins, and is routed again.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                      [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend pins [list [$bterm getName] [$box xMin] [$box yMin]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# ---------------------------------------------------------------- reroute
# The router's iterations stop at 30: in run 014 the first repair round's
# route of 1,079 nets reached one violation by the 35th and then ran for an
# hour more, each iteration slower, without clearing it. What is left is
# routed again from new guides (clear_violations).
set ::route_iterations 30

# Called between global_route -start_incremental and the end of the change:
# the nets whose signature differs from BEFORE lose their wires, and are
# routed globally and in detail, with diodes where antennas remain. Stops
# on any router violation or antenna net; TAG names the reports.
proc reroute_changed {before tag} {
  set block [ord::get_db_block]
  set touched 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "$touched nets to route again"
  global_route -end_incremental -congestion_report_file $::build/reports/${tag}_congestion.rpt
  global_connect

  set drc $::build/reports/${tag}_drc.rpt
  detailed_route -output_drc $drc -droute_end_iter $::route_iterations -verbose 1
  set rounds 0
  while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas_held
    detailed_route -output_drc $drc -droute_end_iter $::route_iterations -verbose 1
    incr rounds
  }
  set antenna_nets [check_antennas -report_file $::build/reports/${tag}_antennas.rpt]
  if {$antenna_nets > 0} {
    diode_at_pins $::build/reports/${tag}_antennas.rpt \
      detailed_route -output_drc $drc -droute_end_iter $::route_iterations -verbose 1
    set antenna_nets [check_antennas -report_file $::build/reports/${tag}_antennas.rpt]
  }
  set violations [clear_violations $drc]
  puts "router violations $violations, antenna nets $antenna_nets"
  if {$violations > 0 || $antenna_nets > 0} {
    write_db $::build/${tag}_failed.odb
    error "$tag: the route leaves $violations violations and $antenna_nets antenna nets"
  }
}

# A diode may go on a net that the change holds from the resizer: the I/O
# revision holds every clock net, and when a moved port register's leaf was
# routed again in run 015, a diode for it stopped the revision on ODB-0373
# (an iterm connected to a dont_touch net). The hold is lifted for the
# repair alone; a diode is no clock buffer or gate.
proc repair_antennas_held {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  repair_antennas_placed
  foreach net $held {
    $net setDoNotTouch 1
  }
}

# repair_antennas puts its diodes beside the gate pins and legalizes them
# within 500 sites and 100 rows. A pin on a macro edge that faces the die
# edge has no row within that reach: in run 016 the repair stage's first
# round stopped on DPL-0036 with two diodes for net18, a tie net from a
# conb_1 in the north band to addr1[1] of g_memory[1] on the north tier's
# top edge (met4 side-area ratio 2,172 against 400). A tie cell's output
# has no diffusion, and the net's met4 piece to that pin joins the rest of
# the net at the tie cell's end. A diode that the legalizer left outside
# every row is moved to its net's driver and legalized with every other
# cell held; all the call's diodes are then routed again globally, since
# the failed call ended without updating their routes. The next detailed
# route and antenna check judge the result.
proc repair_antennas_placed {} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getPlacementStatus] }
  if {![catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30} message]} {
    return
  }
  if {![string match *DPL-0036* $message]} {
    error $message
  }
  place_new_diodes $before $message
}

# The diodes that are not in BEFORE (a dict of each instance's name and
# placement status before the failed call) and stand outside every row go
# beside their net's driver; see repair_antennas_placed. The failed call
# leaves the cells of the gate pins that it treated FIRM (in run 016 the
# next round's resized cells among them then stayed where they overlapped
# their neighbours, DPL-0033): every older cell gets its status back, and
# the new diodes are FIRM, as the call leaves them when it succeeds.
proc place_new_diodes {before message} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax]]
  }
  set diodes {}
  set outside {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    lappend diodes $inst
    lassign [$inst getLocation] x y
    set in_row 0
    foreach row $rows {
      lassign $row x0 y0 x1
      if {$y == $y0 && $x >= $x0 && $x < $x1} { set in_row 1; break }
    }
    if {!$in_row} { lappend outside $inst }
  }
  if {[llength $outside] == 0} {
    error "$message, with every new diode in a row"
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $outside} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  foreach diode $diodes {
    set net [[$diode findITerm DIODE] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$diode in $outside} {
      if {$driver eq "" || [[$driver getMaster] isBlock]} {
        error "$message: [$diode getName] on [$net getName] has no standard-cell driver to stand beside"
      }
      $diode setLocation {*}[$driver getLocation]
      puts "diode [$diode getName] on [$net getName] moved to its driver [$driver getName]"
    } else {
      $diode setLocation {*}[$diode getLocation]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      $inst setPlacementStatus FIRM
    } elseif {[$inst getPlacementStatus] ne [dict get $before $name]} {
      $inst setPlacementStatus [dict get $before $name]
      incr restored
    }
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental
  puts "repair_antennas: [llength $diodes] diodes, [llength $outside] moved to their drivers, $restored cells given their status back"
}

# A net that the rounds leave is one that repair_antennas no longer takes
# once it holds a diode (GRT-0243): on run 014's tree with the edge strips
# closed, one met3 wire to an o21ai_2 stayed at a side-area ratio of 455
# against 400 after three rounds. Each gate pin that the report names gets
# a diode beside it, only the diodes are legalized, and those nets are
# routed again by the routing command ARGS. A net that the change holds
# from the resizer is released while its diode is connected.
proc diode_at_pins {report args} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set pins {}
  set net_name ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    regexp {^Net:\s+(\S+)} $line -> net_name
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name term]} {
      lappend pins [list $net_name $inst_name]
    }
  }
  close $file
  if {[llength $pins] == 0} {
    error "diode_at_pins: no pin read from $report"
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  set count 0
  set index 0
  foreach entry $pins {
    lassign $entry net_name inst_name
    set net  [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "diode_at_pins: $net_name or $inst_name not in the database"
    }
    # Names already taken, by an earlier stage's diodes, are skipped.
    while {[$block findInst antenna_pin_$index] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $master antenna_pin_$index]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm DIODE] connect $net
    $net setDoNotTouch $held
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "diode antenna_pin_$index at $inst_name on $net_name"
    incr count
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental
  {*}$args
}

# A violation that the router's iterations leave is cleared by routing the
# nets in it again from new guides, twice at most. Returns the violations
# that remain.
proc clear_violations {report} {
  set block [ord::get_db_block]
  set violations [router_violations $report]
  for {set retry 1} {$violations > 0 && $retry <= 2} {incr retry} {
    set file [open $report]
    set nets [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
    close $file
    puts "retry $retry: [llength $nets] nets of $violations violations routed again"
    global_route -start_incremental
    foreach source $nets {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter $::route_iterations -verbose 1
    set violations [router_violations $report]
  }
  return $violations
}

proc router_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# ---------------------------------------------------------------- extraction
# The sign-off command's extraction, one corner a session: the database as
# it stands is written under DIRECTORY, where it stays as the round's
# checkpoint, extracted there by extract.tcl and read back for each corner. The extractor reorders the wires that it
# reads, which left the detailed router non-orthogonal segments (DRT-1010)
# when it ran in the repair session itself.
proc extract_corners {directory} {
  file mkdir $directory
  write_db $directory/routed.odb
  set runs {}
  foreach {corner model} {slow max fast min} {
    set spef $directory/$::env([string toupper $corner]_CORNER).spef
    lappend runs "EXTRACT_DB=$directory/routed.odb EXTRACT_MODEL=$model EXTRACT_SPEF=$spef\
      openroad -exit -no_init flow/scripts/extract.tcl > $directory/$corner.log 2>&1 &"
  }
  exec bash -c "[join $runs "\n"]\nwait"
  foreach corner {slow fast} {
    read_corner_spef $corner $directory/$::env([string toupper $corner]_CORNER).spef
  }
}

# The layout is flat, so a slash can be part of a name: the SPEF then names
# its own divider, which the reader must take for the file.
proc read_corner_spef {corner spef} {
  if {![file exists $spef]} {
    error "no parasitics in $spef"
  }
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
