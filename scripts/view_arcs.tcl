# ============================================================================
# view_arcs.tcl : port arcs of a timing model or of the block
# ============================================================================

# Run by sta -no_init, once with ARC_SIDE=model on a timing model in a
# wrapper and once with ARC_SIDE=block on the netlist, its SPEF and the SDC
# of one mode, ARC_MODE: func (the default, from which the model was
# written) or shift. Each side writes ARC_OUT, one line for
# each port bit, arc and edge of the data at the port, in ns, with and
# without the SDC's derates:
#   setup  t_su  latest arrival at the port before the capture edge
#   hold   t_h   earliest arrival at the port after the launch edge
#   late   clock to output, latest arrival at the port
#   early  clock to output, earliest arrival at the port
# Arrivals count from the clock edge at the clk port. The block side adds
# two lines for the clock tree, tree_late and tree_early: the latest late
# and the earliest early arrival of the rising clock at a register's clock
# pin, which a model carries as max_ and min_clock_tree_path on clk.
set side    $::env(ARC_SIDE)
set netlist $::env(ARC_NETLIST)
set design  $::env(DESIGN)

set mode func
if {[info exists ::env(ARC_MODE)]} { set mode $::env(ARC_MODE) }
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

# Every data port of the two links, the sample input and the scan chains.
# scan_en and test_mode have no arc in any model, because both modes hold
# them by case analysis (0 in func, 1 in shift). Scan capture, where scan_en
# switches, is not a signed-off mode. clk gives the clock tree figures.
set inputs  {sample_data sample_valid pkt_in_data pkt_in_valid pkt_out_ready scan_in}
set outputs {pkt_out_data pkt_out_valid pkt_in_ready sample_ready scan_out}

# rst_n is bounded by a maximum delay from its pin and has no hold check.
# write_timing_model still turns the end of that path, the setup of the
# reset synchronizer's first stage, into a setup arc against clk, so the
# block side clears the bound to time the same check. In the shift mode
# rst_n is held inactive and reaches every clear through the test-mode
# bypass. No model carries that, so rst_n is not compared there.
set resets {}
if {$mode eq "func"} { set resets {rst_n} }

# ---------------------------------------------------------------- design
foreach lib $::env(ARC_LIBS) {
  read_liberty $lib
}

if {$side eq "model"} {

  # wrapper around the model
  # The netlist's port declarations give the wrapper its ports, and one
  # instance of the model connects each to the port of the same name.
  set in [open $netlist]
  set header [lindex [split [read $in] ";"] 0]
  seek $in 0
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} [read $in]]
  close $in
  regexp {\((.*)\)} $header -> port_list
  set ports [lmap port [split $port_list ,] { string trim $port }]
  set wrapper [file rootname $::env(ARC_OUT)]_wrapper.v
  set file [open $wrapper w]
  puts $file "module ${design}_wrapper ([join $ports {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $design u_model ([join [lmap port $ports { format .%s(%s) $port $port }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_wrapper

  # The model's arcs hold the block's clock tree. The clock is propagated,
  # because with an ideal clock sta takes that tree out again.
  create_clock -name clk -period 12.5 [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
  set_input_delay 0.0 -clock clk $data_inputs
  set_output_delay 0.0 -clock clk [all_outputs]
  set_load 0.010 [all_outputs]

} else {

  read_verilog $netlist
  link_design $design
  set spef $::env(ARC_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  read_sdc $::env(ARC_SDC)
  foreach port $resets {
    unset_path_exceptions -setup -from [get_ports $port]
  }

  # A model holds no uncertainty, which the top level sets for itself.
  set_clock_uncertainty -setup 0.0 [get_clocks clk]
  set_clock_uncertainty -hold 0.0 [get_clocks clk]

  # Every driver of a connected net must have its wire from the SPEF. The
  # report also lists outputs left open, such as unused Q_N pins, whose
  # missing net the search would report (message 101).
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "no parasitic annotation report"
  }
  set unannotated {}
  suppress_msg 101
  foreach line [lrange [split $annotation \n] 1 end] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -of_objects $net]] > 1} {
      lappend unannotated [get_full_name $pin]
    }
  }
  unsuppress_msg 101
  if {[llength $unannotated]} {
    error "the SPEF leaves [llength $unannotated] driven nets unannotated: [lrange $unannotated 0 9]"
  }
}

# ---------------------------------------------------------------- figures
set period [get_property [get_clocks clk] period]

# Arrival at the port, arrival at the end and slack of the worst path from
# or to a port with the data at the port on one edge. A path from an input
# port with a reference pin starts with that pin's clock path, so the port's
# own point is sought.
proc ends {direction port edge delay} {
  set paths [find_timing_paths -${edge}_$direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no $delay path ${edge}_$direction [get_full_name $port]"
  }
  set points [get_property [lindex $paths 0] points]
  set start ""
  foreach point $points {
    set pin [get_property $point pin]
    if {$pin ne "NULL" && [get_full_name $pin] eq [get_full_name $port]} {
      set start [get_property $point arrival]
      break
    }
  }
  if {$start eq ""} {
    error "the $delay path ${edge}_$direction [get_full_name $port] does not pass it"
  }
  list $start [get_property [lindex $points end] arrival] [get_property [lindex $paths 0] slack]
}

# {port arc edge} -> ns, for the arcs of every checked port bit on both
# edges, and on the block side the clock tree's two figures.
proc figures {} {
  set found {}
  foreach bus $::inputs {
    foreach port [get_ports $bus*] {
      foreach edge {rise fall} {
        lassign [ends from $port $edge max] start arrival slack
        dict set found [list [get_full_name $port] setup $edge] [expr {$::period - $start - $slack}]
        lassign [ends from $port $edge min] start arrival slack
        dict set found [list [get_full_name $port] hold $edge] [expr {$start - $slack}]
      }
    }
  }
  foreach name $::resets {
    set port [get_ports $name]
    foreach edge {rise fall} {
      lassign [ends from $port $edge max] start arrival slack
      dict set found [list [get_full_name $port] setup $edge] [expr {$::period - $start - $slack}]
    }
  }
  foreach bus $::outputs {
    foreach port [get_ports $bus*] {
      foreach edge {rise fall} {
        lassign [ends to $port $edge max] start arrival slack
        dict set found [list [get_full_name $port] late $edge] $arrival
        lassign [ends to $port $edge min] start arrival slack
        dict set found [list [get_full_name $port] early $edge] $arrival
      }
    }
  }
  if {$::side eq "block"} {
    set latest ""
    set earliest ""
    foreach pin [all_registers -clock_pins] {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      # A pin held at a constant (a tied SRAM clk1) has no arrival.
      if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} continue
      if {$latest eq "" || $late > $latest} { set latest $late }
      if {$earliest eq "" || $early < $earliest} { set earliest $early }
    }
    if {$latest eq ""} {
      error "no register clock pin has an arrival"
    }
    dict set found {clk tree_late rise} $latest
    dict set found {clk tree_early rise} $earliest
  }
  return $found
}

# The block's figures are taken twice: with the SDC's derates, and without
# them, as write_timing_model leaves them out.
set figures [figures]
set plain $figures
if {$side eq "block"} {
  unset_timing_derate
  set plain [figures]
}

set out [open $::env(ARC_OUT) w]
dict for {key value} $figures {
  puts $out [format "%s\t%s\t%s\t%.5f\t%.5f" {*}$key $value [dict get $plain $key]]
}
close $out
puts "$side arcs written to $::env(ARC_OUT)"
