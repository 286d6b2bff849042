# ============================================================================
# clock_report.tcl : clock skew and insertion delay at one corner
# ============================================================================

# CLOCK_ODB names the database and CLOCK_CORNER the corner (slow, typical
# or fast). The SRAMs' one typical view serves every corner. Each sink's
# latency is taken midway between its early and late arrival, as the port
# budgets count it.
set odb    $::env(CLOCK_ODB)
set corner $::env(CLOCK_CORNER)
set_thread_count $::env(THREADS)

switch $corner {
  slow    { set lib $::env(SLOW_LIB); set rc max }
  typical { set lib $::env(TYPICAL_LIB); set rc nom }
  fast    { set lib $::env(FAST_LIB); set rc min }
  default { error "CLOCK_CORNER must be slow, typical or fast, not $corner" }
}
read_db $odb
read_liberty $lib
foreach cell $::env(SRAM_CELLS) {
  read_liberty $::env(SRAM_DIR)/lib/${cell}_TT_1p8V_25C.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# ---------------------------------------------------------------- parasitics
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
# A routed database is timed with the sign-off command's extraction of it
# (CLOCK_SPEFS, a folder with one SPEF a corner), read with the divider that
# the file names, since a flat name can hold a slash.
if {$routed} {
  set view [regsub {^.*__(.*)\.lib$} $lib {\1}]
  if {![info exists ::env(CLOCK_SPEFS)] || ![file exists $::env(CLOCK_SPEFS)/$view.spef]} {
    error "a routed database needs CLOCK_SPEFS with $view.spef"
  }
  set spef $::env(CLOCK_SPEFS)/$view.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set source "extracted by the sign-off command, $rc RC"
} else {
  source $::env(RC_TCL)
  estimate_parasitics -placement
  set source "estimated from placement"
}

# ---------------------------------------------------------------- sinks
# Sinks are grouped by the clock gate, or the clk port, at the root of
# their branch.
proc branch_of {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { error "clock net [$net getName] is driven by [$inst getName]" }
    return [branch_of [$input getNet]]
  }
  return clk
}

set kinds {}
set branches {}
set tied 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *dlclkp* [$master getName]]} continue
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master isSequential]} {
    set kind registers
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {CLK clk0 clk1}} continue
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    if {$pin eq ""} { set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/$pin_name"] }
    # A macro clock pin held at a constant (the tied clk1 of a single-port
    # bank) is off the tree and has no arrival.
    if {[$master isBlock] && [sta::pin_sim_logic_value $pin] in {0 1}} {
      incr tied
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
      error "no clock arrival at [$inst getName]/$pin_name"
    }
    set latency [expr {($early + $late) / 2.0}]
    dict lappend kinds all $latency
    dict lappend kinds $kind $latency
    dict lappend branches [branch_of [$iterm getNet]] $latency
  }
}

# ---------------------------------------------------------------- report
proc summary {values} {
  set count [llength $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $count $low [expr {$sum / $count}] $high [expr {$high - $low}]
}

puts ""
puts "clock tree of [file tail $odb] at the $corner corner, parasitics $source"
puts "macro clock pins held at a constant, off the tree: $tied"
puts [format "%-28s %7s %9s %9s %9s %9s" group sinks "min ns" "mean ns" "max ns" "skew ns"]
foreach {group values} [concat $kinds [lsort -stride 2 $branches]] {
  lassign [summary $values] count low mean high skew
  puts [format "%-28s %7d %9.3f %9.3f %9.3f %9.3f" $group $count $low $mean $high $skew]
}

# ---------------------------------------------------------------- root position
# The tree's roots, the buffers that the clk port drives, must stand in the
# middle ninth of the die, a third of its width and of its height. A lone
# buffer within 50 um of the pin only passes the clock on, and the cells
# behind it are the roots. Antenna diodes are no loads.
set die     [$block getDieArea]
set dbu     [$block getDefUnits]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set bound_x [expr {[$die dx] / 6.0 / $dbu}]
set bound_y [expr {[$die dy] / 6.0 / $dbu}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set net [[$block findBTerm clk] getNet]
while {1} {
  set roots {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      lappend roots $iterm
    }
  }
  if {[llength $roots] != 1} break
  set inst [[lindex $roots 0] getInst]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / $dbu}]
  if {![string match *clkbuf* [[$inst getMaster] getName]] || $distance > 50} break
  puts [format "pin buffer %s %.1f um from the clk pin" [$inst getName] $distance]
  set net [[$inst findITerm X] getNet]
}
if {[llength $roots] == 0} {
  error "FAIL clock root: the clk port drives nothing"
}
set misplaced 0
foreach iterm $roots {
  set root [$iterm getInst]
  lassign [$root getLocation] root_x root_y
  set offset_x [expr {abs($root_x - $centre_x) / $dbu}]
  set offset_y [expr {abs($root_y - $centre_y) / $dbu}]
  puts [format "root %-24s %7.1f um across and %7.1f um up or down from the die centre (bound %.1f, %.1f)" \
          [$root getName] $offset_x $offset_y $bound_x $bound_y]
  if {![string match *clkbuf* [[$root getMaster] getName]] || $offset_x > $bound_x || $offset_y > $bound_y} {
    incr misplaced
  }
}
if {$misplaced} {
  error "FAIL clock root: $misplaced of the cells that the clk port drives are no clock buffer in the middle of the die"
}
