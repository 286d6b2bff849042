# ============================================================================
# cts.tcl : clock tree and post-tree timing repair
# ============================================================================

source flow/scripts/load.tcl

load_checkpoint 7_stitch
set block [ord::get_db_block]

# scan_en is a constant in both signed-off modes. Left free in the flow, it
# would be timed from an ideal launch against the built tree, and hold repair
# would load its whole fan-out with delay cells.
set_false_path -from [get_ports scan_en]

# Beside some cells the tie cell breaks npc.2 unless it keeps a site apart.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ---------------------------------------------------------------- clock gates
# Each gate moves to the centre of the registers it clocks, so that it roots
# its unit's branch.
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  puts [format "gate %s at %.1f %.1f um, %d registers" [$inst getName] \
          [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}] $count]
}
detailed_placement

# ---------------------------------------------------------------- SRAM clock pins
# Left on the clock net, the macros and the gates get a tree of their own,
# which clocked the SRAMs 4 ns after the registers. The macro clock pins
# leave the net while the tree is built and then join its nearest ungated
# leaf.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "clk"} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# ---------------------------------------------------------------- tree
# No non-default rule on the tree: with one, repair after the tree stopped
# on ODB-0445 and global routing on GRT-0183.
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets

# ---------------------------------------------------------------- SRAM clock leaves
# A leaf is a net that a clock buffer drives into register clock pins. It is
# ungated when its buffers lead back to the clk port without a clock gate.
proc ungated {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match *clkbuf* [[$inst getMaster] getName]]} { return 0 }
    return [ungated [[$inst findITerm A] getNet]]
  }
  return [expr {[$net getName] eq "clk"}]
}

set leaves {}
foreach net [$block getNets] {
  set driver NULL
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$driver ne "NULL" && $registers > 0 && [ungated $net]} {
    lassign [$driver getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  $iterm connect [lindex $best 0]
  puts [format "%s/%s on %s, %.0f um from its buffer" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [[lindex $best 0] getName] [expr {[lindex $best 1] / 1000.0}]]
}

# ---------------------------------------------------------------- registers on branch nets
# The tree builder can leave a register on a branch net that drives leaf
# buffers, a buffer stage ahead of the rest and on a slow edge (run 011:
# one such register, 0.62 ns ahead of the port registers' mean, with 172 ps
# of slew). Each gets a leaf buffer of its own beside it. Moving it to the
# nearest leaf below its branch instead left one register 588 um from its
# leaf buffer, at 230 ps of slew (run 014's first start). The tree's dummy
# loads drive nothing and are no branch.
proc drives_clock_buffer {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *__clkbuf_* [[$inst getMaster] getName]]
        && [[$inst findITerm X] getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

set branch_registers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![drives_clock_buffer $net]} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match *dlclkp* [$master getName]]} {
      lappend branch_registers $iterm
    }
  }
}
foreach iterm $branch_registers {
  set inst [$iterm getInst]
  set branch [[$iterm getNet] getName]
  set pin [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $pin \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clkbuf_register -net_name clknet_register
  set leaf [$iterm getNet]
  $leaf setSigType CLOCK
  puts "[$inst getName] on branch $branch takes its own leaf [$leaf getName]"
}

# ---------------------------------------------------------------- wide leaves
# The tree builder bounds a leaf's load but not its span: run 015 had 20
# leaves over 200 um from end to end, the widest 655 um, and one of 541 um
# gave two clock pins 157 ps of slew at tt_025C_1v80 (bar 150 ps). The
# sinks of a leaf wider than LEAF_SPAN are parted about its two sinks
# farthest apart; the part farther from the leaf buffer gets a copy of that
# buffer at its centre, driven from the same parent net, so that its sinks
# keep the same number of stages. A part still too wide is parted again.
proc sink_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
proc wide_leaves {limit} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [drives_clock_buffer $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *__clkbuf_* [[[$driver getInst] getMaster] getName]]} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > $limit} { lappend leaves $net }
  }
  return $leaves
}
proc split_leaf {net index} {
  set block  [ord::get_db_block]
  set driver [$net getFirstOutput]
  set buffer [$driver getInst]
  set origin [sink_point $driver]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list $iterm [sink_point $iterm]] }
  }
  set a [lindex [lindex [lsort -integer -decreasing -index 2 \
    [lmap sink $sinks {list {*}$sink [distance [lindex $sink 1] $origin]}]] 0] 1]
  set b [lindex [lindex [lsort -integer -decreasing -index 2 \
    [lmap sink $sinks {list {*}$sink [distance [lindex $sink 1] $a]}]] 0] 1]
  for {set pass 0} {$pass < 5} {incr pass} {
    set near {}
    set far {}
    foreach sink $sinks {
      if {[distance [lindex $sink 1] $a] <= [distance [lindex $sink 1] $b]} {
        lappend far $sink
      } else {
        lappend near $sink
      }
    }
    if {[llength $near] == 0 || [llength $far] == 0} { return 0 }
    set a [centre [lmap sink $far {lindex $sink 1}]]
    set b [centre [lmap sink $near {lindex $sink 1}]]
  }
  if {[distance $a $origin] < [distance $b $origin]} {
    lassign [list $near $far $b $a] far near a b
  }
  # A part whose centre lies on a macro or its halo is the unused second
  # port's clock pin of a macro at the die edge: no row stands near it, and
  # a copy there was legalized 430 um away on run 015's tree. Such a leaf
  # stays whole.
  set halo [expr {round($::env(MACRO_HALO) * [$block getDefUnits])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {[lindex $a 0] > [$box xMin] - $halo && [lindex $a 0] < [$box xMax] + $halo &&
        [lindex $a 1] > [$box yMin] - $halo && [lindex $a 1] < [$box yMax] + $halo} {
      return 0
    }
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_leaf_split_$index]
  set width  [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  $copy setLocation [expr {[lindex $a 0] - $width / 2}] [expr {[lindex $a 1] - $height / 2}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  set leaf [odb::dbNet_create $block clknet_leaf_split_$index]
  $leaf setSigType CLOCK
  [$copy findITerm X] connect $leaf
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $leaf
  }
  puts [format "%s: %d of %d sinks to %s at (%.1f, %.1f)" [$net getName] [llength $far] \
          [llength $sinks] [$copy getName] [expr {[lindex $a 0] / 1000.0}] [expr {[lindex $a 1] / 1000.0}]]
  return 1
}
set limit [expr {round($::env(LEAF_SPAN) * [$block getDefUnits])}]
set split 0
for {set pass 0} {$pass < 3} {incr pass} {
  set leaves [wide_leaves $limit]
  if {[llength $leaves] == 0} break
  foreach net $leaves {
    incr split [split_leaf $net $split]
  }
}
set left [wide_leaves $limit]
puts "$split wide leaves split, [llength $left] left over $::env(LEAF_SPAN) um:\
  [lmap net $left {$net getName}]"

repair_clock_nets
detailed_placement

# ---------------------------------------------------------------- propagated clock
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
cap_port_registers
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach corner {slow fast} {
  puts "setup and hold at $corner"
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only
}
report_tns -max
report_tns -min

write_db $build/8_cts.odb
