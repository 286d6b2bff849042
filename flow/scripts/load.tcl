# ============================================================================
# load.tcl : libraries and corners for every OpenROAD stage
# ============================================================================

set build $::env(BUILD)
set_thread_count $::env(THREADS)
file mkdir $build/reports

# ---------------------------------------------------------------- physical views
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach cell $::env(SRAM_CELLS) {
  read_lef $::env(SRAM_DIR)/lef/$cell.lef
}

# ---------------------------------------------------------------- corners
# The SRAMs have one typical view, used at both corners with a 10% derate.
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach cell $::env(SRAM_CELLS) {
  read_liberty -corner slow $build/views/${cell}_slow.lib
  read_liberty -corner fast $build/views/${cell}_fast.lib
}

# Loads a stage's checkpoint with parasitics, cell choices and constraints.
proc load_checkpoint {name} {
  read_db $::build/$name.odb
  source $::env(RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  read_flow_sdc
}

# Reads an SDC and stops on any name in it that matches nothing.
proc read_checked_sdc {path} {
  utl::teeStringBegin
  read_sdc $path
  set text [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*not found.*$} $text]
  if {[llength $unmatched]} {
    error "[file tail $path] names objects that do not exist:\n[join $unmatched \n]"
  }
}

# The flow times scan shift paths along with the functional ones, so that
# they get hold repair: scan_en is left free, test_mode stays at 0. The
# enable then reaches every scan flop within a cycle of the core clock.
proc read_flow_sdc {} {
  read_checked_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0.0 -clock clk [get_ports scan_en]
}

# Stops on endpoints without a constraint, unclocked registers and loops.
# A register clock pin that is held at a constant is not a clock pin in
# use: the second-port clocks of the single-port SRAMs are tied high in the
# wrapper (rtl/sram_wrapper.sv), and check_setup still lists them as
# unclocked. Those, and only those, are let through, each by its logic value.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks
  set text [string trim [utl::teeStringEnd]]
  if {$text eq ""} {
    return
  }
  set lines [split $text "\n"]
  if {![regexp {^Warning: There (?:are|is) ([0-9]+) unclocked register/latch pins?\.$} [lindex $lines 0] -> count]
      || $count != [llength $lines] - 1} {
    error "check_setup is not clean"
  }
  foreach line [lrange $lines 1 end] {
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] != 1 || [sta::pin_sim_logic_value $pin] ni {0 1}} {
      error "check_setup is not clean: [string trim $line] has no clock and no constant value"
    }
  }
  puts "check_setup: $count register clock pins held at a constant, none else"
}

# Stops on a supply net whose grid or pins are not all connected. Before
# legalization the cells are off their rails, so only the grid and the
# macros are checked then.
proc check_supplies {args} {
  foreach net {VPWR VGND} {
    check_power_grid -net $net -error_file $::build/reports/grid_$net.rpt {*}$args
  }
}

# ---------------------------------------------------------------- port registers
# Port registers stay FIRM on sites that leave room for drive strength 2
# (global_place.tcl), so a repair that sizes one wider takes it back to 2
# before the next legalization, which moves no FIRM cell.
proc cap_port_registers {} {
  set capped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
    if {![regexp {^(sky130_fd_sc_hd__sdf[a-z]+)_([0-9]+)$} [[$inst getMaster] getName] -> base drive]} continue
    if {$drive <= 2} continue
    $inst swapMaster [[ord::get_db] findMaster ${base}_2]
    incr capped
  }
  puts "$capped port registers sized back to drive strength 2"
}
