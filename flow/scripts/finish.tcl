# ============================================================================
# finish.tcl : fill cells and the final database, DEF and netlist
# ============================================================================
# FINISH_FROM names the routed checkpoint and FINISH_TO the stem of the
# views, both under the build folder. For a revision, FINISH_BASE_CELLS
# names the base database's cell list, against which the cells that the
# revision added, resized or moved are listed and counted.

source flow/scripts/load.tcl

set ::clock_tree_built 1
load_checkpoint $::env(FINISH_FROM)
set block [ord::get_db_block]
set stem  $build/$::env(FINISH_TO)
file mkdir [file dirname $stem]

# ---------------------------------------------------------------- fill
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8
                  sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
                  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2
                  sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies

# ---------------------------------------------------------------- revision's changes
# At most 800 cells may change, fill aside.
if {[info exists ::env(FINISH_BASE_CELLS)]} {
  set base {}
  set file [open $::env(FINISH_BASE_CELLS)]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 4} {
      dict set base [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $file
  # One line a cell: its name, the change, and its master and place (um,
  # lower left) in the base and in the revision; an added cell has no base
  # master or place ("-").
  set report [open $stem.touched w]
  puts $report "# cell change base_master base_x base_y master x y, of the revision against the base database (um)"
  set counts {added 0 resized 0 moved 0}
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {__(fill|decap)_} $master]} continue
    set was {- - -}
    if {[dict exists $base $name]} {
      lassign [dict get $base $name] base_master base_x base_y
      set was [list $base_master [expr {$base_x / double($dbu)}] [expr {$base_y / double($dbu)}]]
    }
    if {![dict exists $base $name]} {
      set change added
    } elseif {$base_master ne $master} {
      set change resized
    } elseif {[list $base_x $base_y] ne [$inst getLocation]} {
      set change moved
    } else {
      continue
    }
    dict incr counts $change
    lassign [$inst getLocation] x y
    puts $report [list $name $change {*}$was $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  close $report
  puts "touched cells: $counts"
  if {[::tcl::mathop::+ {*}[dict values $counts]] > 800} {
    error "the revision touches more than 800 cells: $counts"
  }
}

# ---------------------------------------------------------------- views
write_db      $stem.odb
write_def     $stem.def
write_verilog $stem.v
