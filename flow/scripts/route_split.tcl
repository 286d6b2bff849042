# ============================================================================
# route_split.tcl : a repair round that also splits long nets
# ============================================================================
# repair_design sizes and buffers a net by its estimated wire, so a net
# whose routed wire runs far longer than that keeps its slew miss through
# every round (run 011: a clkbuf_16 driving 0.54 pF of routed wire to loads
# 730 um away at 2.38 ns of slew). This round is route_fix.tcl with one
# step more: after repair_design, every net that still breaks the slew
# limit on the command's extraction gets a buffer halfway between its
# driver and its loads. The new nets are then routed with the rest.

proc split_long_nets {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set nets {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $text] {
    set pattern [string map {[ \\[ ] \\]} $pin]
    set net [get_nets -quiet -of_objects [get_pins -quiet $pattern]]
    if {$net eq ""} {
      error "split_long_nets: no net at $pin"
    }
    dict set nets [get_full_name $net] $net
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set split 0
  dict for {name net} $nets {
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
    set driver {}
    set loads {}
    foreach iterm [$db_net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend loads [list $x $y]
      }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      set sum_x [expr {$sum_x + [lindex $load 0]}]
      set sum_y [expr {$sum_y + [lindex $load 1]}]
    }
    set x [expr {([lindex $driver 0] + $sum_x / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {([lindex $driver 1] + $sum_y / [llength $loads]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net -location [list $x $y] \
      -buffer_name split -net_name split
    incr split
    puts [format "split %s at (%.1f, %.1f)" $name $x $y]
  }
  puts "$split nets split"
}

# route_fix.tcl calls repair_design once; the split follows it.
rename repair_design stock_repair_design
proc repair_design {args} {
  stock_repair_design {*}$args
  split_long_nets
}
source flow/scripts/route_fix.tcl
