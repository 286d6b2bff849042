# ============================================================================
# views_out.tcl : hand-off views of the routed block
# ============================================================================

# One session for each corner, with only that corner's libraries, because a
# timing model written with several corners loaded takes the slow corner's
# clock-to-output at the fast one too. VIEW_CORNER is slow, fast or abstract.
set build  $::env(BUILD)
set corner $::env(VIEW_CORNER)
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
file mkdir $out

read_db $stem.odb

# ---------------------------------------------------------------- abstract, netlist, SDC
if {$corner eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog $out/$design.v
  read_liberty $::env(SLOW_LIB)
  foreach cell $::env(SRAM_CELLS) {
    read_liberty $build/views/${cell}_slow.lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  write_sdc -no_timestamp $out/$design.sdc
  exit
}

# ---------------------------------------------------------------- libraries
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
switch $corner {
  slow    { set lib $::env(SLOW_LIB); set rc max }
  fast    { set lib $::env(FAST_LIB); set rc min }
  default { error "VIEW_CORNER must be slow, fast or abstract, not $corner" }
}
read_liberty $lib
foreach cell $::env(SRAM_CELLS) {
  read_liberty $build/views/${cell}_$corner.lib
}

# ---------------------------------------------------------------- constraints
# The model is written without the input driving cell, whose delay would
# otherwise be counted into every arc and hide hold at the top level.
set in [open $::env(SDC_FUNC)]
set sdc [open $out/${design}_model_$corner.sdc w]
foreach line [split [read $in] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $sdc $line
  }
}
close $in
close $sdc
set ::clock_tree_built 1
read_sdc $out/${design}_model_$corner.sdc

# ---------------------------------------------------------------- parasitics
# Neither the extraction rules nor the kit's LEF hold the contacts'
# resistance (ohms a cut), which the database takes from the kit's figures.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rc.calibre
set spef $out/${design}_$corner.spef
write_spef $spef
if {![file exists $spef]} {
  error "no parasitics were extracted"
}

# The layout is flat, so a slash can be part of a name: the file then names
# '|' as its divider, and is read back with it, so that the model is timed
# with the routed wires.
if {![catch {exec grep -m1 -E {^\*[0-9]+ [^ ]*[^\\ ]/} $spef}]} {
  exec sed -i {0,/^\*DIVIDER \//s//*DIVIDER |/} $spef
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# ---------------------------------------------------------------- timing model
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
