# ============================================================================
# views_out.tcl : hand-off views of the routed block
# ============================================================================

# VIEW_PART chooses the session: abstract (LEF and netlists), a mode (func
# or shift, its SDC) or a corner (its SPEF and plain timing model). Each corner has
# a session of its own, because a timing model written with several corners
# loaded takes the slow corner's clock-to-output at the fast one too.
set build  $::env(BUILD)
set part   $::env(VIEW_PART)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)

# VIEW_STEM and VIEW_OUT name another database and its views folder, such
# as the I/O revision's, whose budgets come in as Tcl variables.
set stem $build/final/$design
set out  $build/views_out
if {[info exists ::env(VIEW_STEM)]} { set stem $::env(VIEW_STEM) }
if {[info exists ::env(VIEW_OUT)]}  { set out  $::env(VIEW_OUT) }
if {[info exists ::env(VIEW_BUDGETS)]} {
  foreach {name budget} $::env(VIEW_BUDGETS) { set ::$name $budget }
}
file mkdir $out/checks

read_db $stem.odb

# ---------------------------------------------------------------- libraries
# The SRAMs are read in the kit's own typical view at every corner, as the
# top level reads them, so that the SDC's derates name that library.
set corners {
  ss_100C_1v60 max
  tt_025C_1v80 nom
  ff_n40C_1v95 min
}
set corner $part
if {![dict exists $corners $part]} {
  set corner [lindex $corners 0]
}
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach cell $::env(SRAM_CELLS) {
  read_liberty $::env(SRAM_DIR)/lib/${cell}_TT_1p8V_25C.lib
}

# ---------------------------------------------------------------- abstract and netlists
# The plain netlist leaves out fill and tap cells, which have no timing
# view; the netlist with supply pins keeps every cell for the top's LVS.
if {$part eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
  write_verilog -include_pwr_gnd $out/${design}_pg.v
  exit
}

# ---------------------------------------------------------------- parasitics
# Neither the extraction rules nor the kit's LEF hold the contacts'
# resistance (ohms a cut), which the database takes from the kit's figures.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corners $corner].calibre
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# A mode's session only needs the wires to find the port registers' mean
# clock arrival, and keeps no SPEF.
if {[dict exists $corners $part]} {
  set spef $out/${design}_$corner.spef
} else {
  set spef $out/checks/${design}_$part.spef
}
write_spef $spef
if {![file exists $spef]} {
  error "no parasitics were extracted"
}

# The layout is flat, so a slash can be part of a name: the file then names
# '|' as its divider, and is read back with it.
if {![catch {exec grep -m1 -E {^\*[0-9]+ [^ ]*[^\\ ]/} $spef}]} {
  exec sed -i {0,/^\*DIVIDER \//s//*DIVIDER |/} $spef
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# ---------------------------------------------------------------- SDC of a mode
# The flow's constraints are read with the tree built and written back as
# plain SDC: the port budgets become numbers, and the helper's mean clock
# arrival becomes a -reference_pin on the register nearest it.
set ::clock_tree_built 1
if {$part in {func shift}} {
  set sources [dict get {func {SDC_FUNC SDC_FUNC_SCAN} shift SDC_SHIFT} $part]
  foreach source $sources {
    read_sdc $::env($source)
  }
  write_sdc -no_timestamp $out/${design}_$part.sdc
  file delete $spef

  # The timing models are written from the functional SDC without its input
  # driving cell, whose delay would otherwise be counted into every arc,
  # the clock's included, and hide hold at the top level.
  if {$part eq "func"} {
    set in [open $out/${design}_func.sdc]
    set model [open $out/checks/${design}_model.sdc w]
    foreach line [split [read $in] "\n"] {
      if {![string match set_driving_cell* $line]} {
        puts $model $line
      }
    }
    close $in
    close $model
  }
  exit
}

# ---------------------------------------------------------------- timing model
# write_timing_model leaves out the SDC's derates. Its plain model goes to
# the checks folder, and flow/scripts/model_pair.sh makes the corner's max
# and min models from it, padded to the block's derated timing.
read_sdc $out/checks/${design}_model.sdc
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $out/checks/${design}_${corner}_plain.lib
