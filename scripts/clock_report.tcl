# ============================================================================
# clock_report.tcl : clock skew and insertion delay at one corner
# ============================================================================

# CLOCK_ODB names the database and CLOCK_CORNER the corner (slow or fast).
# Each sink's latency is taken midway between its early and late arrival,
# as the port budgets count it.
set odb    $::env(CLOCK_ODB)
set corner $::env(CLOCK_CORNER)
set build  $::env(BUILD)
set_thread_count $::env(THREADS)

switch $corner {
  slow    { set lib $::env(SLOW_LIB); set rc max }
  fast    { set lib $::env(FAST_LIB); set rc min }
  default { error "CLOCK_CORNER must be slow or fast, not $corner" }
}
read_db $odb
read_liberty $lib
foreach cell $::env(SRAM_CELLS) {
  read_liberty $build/views/${cell}_$corner.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# ---------------------------------------------------------------- parasitics
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_parasitics -ext_model_file \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  set source "extracted, $rc RC"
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
puts [format "%-28s %7s %9s %9s %9s %9s" group sinks "min ns" "mean ns" "max ns" "skew ns"]
foreach {group values} [concat $kinds [lsort -stride 2 $branches]] {
  lassign [summary $values] count low mean high skew
  puts [format "%-28s %7d %9.3f %9.3f %9.3f %9.3f" $group $count $low $mean $high $skew]
}

# ---------------------------------------------------------------- root position
# The tree's roots, the buffers that the clk port drives, must stand in the
# middle ninth of the die, a third of its width and of its height.
set die     [$block getDieArea]
set dbu     [$block getDefUnits]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set bound_x [expr {[$die dx] / 6.0 / $dbu}]
set bound_y [expr {[$die dy] / 6.0 / $dbu}]
set roots [[[$block findBTerm clk] getNet] getITerms]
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
