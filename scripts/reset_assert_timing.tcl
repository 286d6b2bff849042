# ============================================================================
# reset_assert_timing.tcl : reset assertion through clear arcs to SRAM pin registers
# ============================================================================

# RESET_ODB names the database, RESET_SPEFS the folder of the sign-off
# command's extraction of it (one SPEF a corner), RESET_REPORT the stem of
# the reports and RESET_BUDGETS a revision's port budgets. Without
# RESET_CORNER the script times each corner in a session of its own, as
# sign-off does, and judges both reports. RESET_ESTIMATE 1 lets a database
# without extraction be timed on placement estimates, in development only.
set script [file normalize [info script]]
set stem   $::env(RESET_REPORT)
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- both corners
if {![info exists ::env(RESET_CORNER)]} {
  file mkdir [file dirname $stem]
  set lines [list "reset assertion timing of [file tail $::env(RESET_ODB)] in func mode"]
  set failed 0
  foreach {corner checks} {slow {setup recovery} fast {hold removal}} {
    set report ${stem}_$corner.rpt
    file delete $report
    set ::env(RESET_CORNER) $corner
    set session_failed [catch {exec openroad -exit -no_init -threads $::env(THREADS) $script >@ stdout 2>@ stderr}]

    set text ""
    if {[file exists $report]} {
      set file [open $report]
      set text [read $file]
      close $file
    }
    if {![regexp -line {^parasitics (.*)$} $text -> parasitics]} {
      lappend lines "FAIL reset assertion $corner: no report or an unreadable one ([file tail $report])"
      incr failed [llength $checks]
      continue
    }
    lappend lines "     reset assertion $corner: parasitics $parasitics"
    set corner_failed 0
    foreach check $checks {
      if {![regexp -line "^result $check (\\S+) (\\d+) (\\S+)$" $text -> slack count endpoint]} {
        lappend lines "FAIL reset assertion $corner $check: no result line in [file tail $report]"
        incr corner_failed
      } elseif {$count == 0} {
        set target [expr {$check in {setup hold} ? "through a clear arc to a pin register" : "to a clear pin"}]
        lappend lines "FAIL reset assertion $corner $check: no path from the synchronizer $target"
        incr corner_failed
      } elseif {![string is double -strict $slack]} {
        lappend lines "FAIL reset assertion $corner $check: slack '$slack' is no number"
        incr corner_failed
      } else {
        set status [expr {$slack < 0 ? "FAIL" : "PASS"}]
        if {$slack < 0} { incr corner_failed }
        lappend lines [format "%s reset assertion %-4s %-8s slack %7.3f ns, %5d paths, worst to %s" \
                         $status $corner $check $slack $count $endpoint]
      }
    }
    if {$session_failed && !$corner_failed} {
      lappend lines "FAIL reset assertion $corner: the session ended with an error"
      set corner_failed [llength $checks]
    }
    incr failed $corner_failed
  }
  lappend lines "reset assertion: $failed of 4 checks failed"

  set file [open $stem.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  exit [expr {$failed ? 1 : 0}]
}

# ---------------------------------------------------------------- one corner
set timed_corner $::env(RESET_CORNER)
switch $timed_corner {
  slow    { set lib $::env(SLOW_LIB); set delay max; set checks {setup recovery} }
  fast    { set lib $::env(FAST_LIB); set delay min; set checks {hold removal} }
  default { error "RESET_CORNER must be slow or fast, not $timed_corner" }
}
set view [regsub {^.*__(.*)\.lib$} $lib {\1}]
file delete ${stem}_$timed_corner.rpt

define_corners $timed_corner
read_liberty $lib
foreach cell $::env(SRAM_CELLS) {
  read_liberty $::env(BUILD)/views/${cell}_$timed_corner.lib
}
read_db $::env(RESET_ODB)

# ---------------------------------------------------------------- parasitics
# The SPEF names its own divider, since a flat name can hold a slash. A
# clean read prints nothing, and a warning means an extraction of some
# other database.
set spef ""
if {[info exists ::env(RESET_SPEFS)]} {
  set spef $::env(RESET_SPEFS)/$view.spef
}
if {$spef ne "" && [file exists $spef]} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  utl::teeStringBegin
  read_spef $spef
  set messages [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} [utl::teeStringEnd]]
  sta::set_path_divider /
  if {[llength $messages]} {
    error "[llength $messages] warnings reading $spef, the first: [lindex $messages 0]"
  }
  set parasitics "read from $spef"
} elseif {[info exists ::env(RESET_ESTIMATE)] && $::env(RESET_ESTIMATE) eq "1"} {
  # rc.tcl sets both corners and this session holds one, so the other
  # corner's settings are dropped.
  foreach command {set_layer_rc set_wire_rc} {
    rename $command both_corners_$command
    proc $command {args} [format {
      if {[lindex $args [lsearch -exact $args -corner]+1] eq $::timed_corner} {
        both_corners_%s {*}$args
      }
    } $command]
  }
  source $::env(RC_TCL)
  estimate_parasitics -placement
  set parasitics "estimated from placement, not a sign-off figure"
} else {
  error "no parasitics for $view: '$spef' does not exist"
}

# ---------------------------------------------------------------- func mode
if {[info exists ::env(RESET_BUDGETS)]} {
  foreach {name budget} $::env(RESET_BUDGETS) {
    set ::$name $budget
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_FUNC_SCAN)
set ::sta_recovery_removal_checks_enabled 1

# OpenSTA leaves the clear and preset arcs (RESET_B and SET_B to Q) out of
# its path search unless this is set. Sign-off leaves it unset, so the
# paths through them are timed here alone.
set ::sta_preset_clear_arcs_enabled 1

# ---------------------------------------------------------------- objects
set block [ord::get_db_block]

proc sta_pin {inst name} {
  set pin [get_pins -quiet [$inst getName]/$name]
  if {$pin eq ""} {
    set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/$name"]
  }
  if {$pin eq ""} {
    error "no pin [$inst getName]/$name in the timer"
  }
  return $pin
}

# Registers and input ports behind a net, through any combinational cells.
set behind [dict create]
proc sources_of {net} {
  global behind
  set key [$net getId]
  if {[dict exists $behind $key]} {
    return [dict get $behind $key]
  }
  dict set behind $key {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found port:[$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[sources_of [$input getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set behind $key $found
  return $found
}

# The register behind a net, through buffers and inverters only.
proc register_of {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] == 1} {
      return [register_of [[lindex $inputs 0] getNet]]
    }
  }
  return ""
}

# cleared registers and the reset tree's sources
set clear_pins {}
set cleared 0
set sources {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set counted 0
  foreach name {RESET_B SET_B} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend clear_pins [sta_pin $inst $name]
    lappend sources {*}[sources_of [$iterm getNet]]
    set counted 1
  }
  incr cleared $counted
}
set starts {}
set start_names {}
set ports {}
foreach driver [lsort -unique $sources] {
  if {[string match port:* $driver]} {
    lappend ports [string range $driver 5 end]
  } else {
    lappend starts [sta_pin $driver CLK]
    lappend start_names "[$driver getName] ([[$driver getMaster] getName])"
  }
}
if {[llength $starts] == 0} {
  error "no register drives the reset tree"
}

# SRAM pin registers, those whose Q drives a macro input pin
set pin_registers [dict create]
set tied 0
set other 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta_pin $inst [[$iterm getMTerm] getName]]
    if {[get_property [$pin liberty_port] is_register_clock]} continue
    set register [register_of [$iterm getNet]]
    if {$register ne ""} {
      dict set pin_registers [$register getName] $register
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr tied
    } else {
      incr other
    }
  }
}
set data_pins {}
dict for {name register} $pin_registers {
  lappend data_pins [sta_pin $register D]
}
if {[llength $data_pins] == 0} {
  error "no register drives an SRAM input pin"
}

# ---------------------------------------------------------------- paths
set clear_names [dict create]
foreach pin $clear_pins {
  dict set clear_names [get_full_name $pin] 1
}

proc master {pin} {
  regsub {^sky130_fd_sc_hd__} [get_property [$pin instance] ref_name] {}
}

# The cells of a path from the synchronizer, in order.
proc shape {end} {
  global clear_names start_pin_names
  set pins [lreverse [[$end path] pins]]
  while {[llength $pins] > 1 && [get_full_name [lindex $pins 0]] ni $start_pin_names} {
    set pins [lrange $pins 1 end]
  }
  set start [lindex $pins 0]
  set end_pin [lindex $pins end]
  set skip [get_full_name [$start instance]]
  set tree {}
  set logic {}
  set clear_arc ""
  foreach pin [lrange $pins 1 end-1] {
    set inst [get_full_name [$pin instance]]
    if {[dict exists $clear_names [get_full_name $pin]]} {
      set clear_arc "$inst [$pin port_name] to Q ([master $pin])"
      set skip $inst
    } elseif {![$pin is_driver] || $inst eq $skip} {
      continue
    } elseif {$clear_arc eq ""} {
      lappend tree [master $pin]
    } else {
      lappend logic [master $pin]
    }
  }
  set text "[get_full_name $start] ([master $start]) -> reset tree: [join $tree]"
  if {$clear_arc ne ""} {
    append text " -> $clear_arc -> [llength $logic] logic cells"
    if {[llength $logic]} {
      append text ": [join $logic]"
    }
  }
  append text " -> [get_full_name $end_pin] ([master $end_pin])"
}

# Worst slack (ns), path count and endpoint of one search, the worst
# path's shape and the cleared registers that the paths pass. A later
# search frees these path ends, so they are read here at once.
proc summary {ends} {
  global clear_names
  set worst ""
  set through [dict create]
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
    foreach pin [[$end path] pins] {
      if {[dict exists $clear_names [get_full_name $pin]]} {
        dict set through [get_full_name [$pin instance]] 1
      }
    }
  }
  if {$worst eq ""} {
    return [dict create slack none count 0 endpoint - pin "" shape "" cleared 0]
  }
  dict create slack [format %.4f [expr {[$worst slack] * 1e9}]] count [llength $ends] \
    endpoint [get_full_name [$worst pin]] pin [$worst pin] shape [shape $worst] cleared [dict size $through]
}

set start_pin_names {}
foreach pin $starts {
  lappend start_pin_names [get_full_name $pin]
}
set data [summary [find_timing_paths -from $starts -through $clear_pins -to $data_pins -path_delay $delay \
                     -group_path_count 1000000 -endpoint_path_count 1]]
set clear [summary [find_timing_paths -from $starts -to $clear_pins -path_delay $delay \
                      -group_path_count 1000000 -endpoint_path_count 1]]

# ---------------------------------------------------------------- report
set lines {}
lappend lines "reset assertion through clear arcs at $view, func mode"
lappend lines "database   $::env(RESET_ODB)"
lappend lines "parasitics $parasitics"
lappend lines "synchronizer output: [join $start_names {, }]"
lappend lines "ports in the reset tree's fan-in: [join $ports {, }]"
lappend lines "cleared registers: $cleared, with [llength $clear_pins] clear and preset pins"
lappend lines "SRAM pin registers: [llength $data_pins] ($tied macro inputs tied, $other driven by other logic)"
lappend lines "paths: the worst one to each endpoint"
foreach check $checks result [list $data $clear] {
  lappend lines "result $check [dict get $result slack] [dict get $result count] [dict get $result endpoint]"
}
lappend lines "cleared registers on those paths to pin registers: [dict get $data cleared]"
foreach check $checks result [list $data $clear] {
  if {[dict get $result count]} {
    lappend lines "worst $check path: [dict get $result shape]"
  }
}
if {[dict get $data count]} {
  utl::teeStringBegin
  report_checks -from $starts -through $clear_pins -to [dict get $data pin] -path_delay $delay \
    -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 3
  lappend lines [utl::teeStringEnd]
}
if {[dict get $clear count]} {
  utl::teeStringBegin
  report_checks -from $starts -to [dict get $clear pin] -path_delay $delay \
    -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 3
  lappend lines [utl::teeStringEnd]
}

set file [open ${stem}_$timed_corner.rpt w]
puts $file [join $lines \n]
close $file

foreach check $checks result [list $data $clear] {
  if {[dict get $result count] == 0} {
    error "FAIL reset assertion $timed_corner $check: no path"
  }
  if {[dict get $result slack] < 0} {
    error "FAIL reset assertion $timed_corner $check: slack [dict get $result slack] ns"
  }
}
