# ============================================================================
# views.tcl : run-time SRAM views for synthesis and the flow
# ============================================================================

set out [lindex $argv 0]
file mkdir $out

foreach cell $::env(SRAM_CELLS) {

  # Liberty without the pin slew limit
  # The kit's view limits addr and wmask to 0.04 ns, which no cell meets, so
  # repair_design stops (RSZ-0090). The flow's copy drops the limit, the SDC's
  # max transition holds these pins, and sign-off lists them as macro pins.
  set in [open $::env(SRAM_DIR)/lib/${cell}_TT_1p8V_25C.lib]
  set text [read $in]
  close $in
  set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
  if {$count == 0} {
    error "$cell: no 0.04 ns max_transition found in the kit's Liberty"
  }
  # One copy for each corner, under its own library name, because OpenSTA
  # skips a library that it has already read.
  foreach corner {slow fast} {
    regsub {library\s*\(\s*(\S+?)\s*\)} $text "library (\\1_$corner)" named
    set file [open $out/${cell}_$corner.lib w]
    puts -nonewline $file $named
    close $file
  }
  puts "$cell.lib: $count pin limits removed"

  # blackbox for synthesis
  # The kit's model keeps its parameters (VERBOSE among them), so that an
  # instance that sets one still elaborates; synthesis then unsets them.
  set in [open $::env(SRAM_DIR)/verilog/$cell.v]
  set lines [split [read $in] "\n"]
  close $in
  set stub [list "(* blackbox *)"]
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*`ifdef\s+USE_POWER_PINS} $line]} { set skip 1; continue }
    if {$skip} {
      if {[regexp {^\s*`endif} $line]} { set skip 0 }
      continue
    }
    if {[regexp {^\s*(module|parameter|input|output|//|\s*clk|\);)} $line]} {
      lappend stub $line
    }
    if {[regexp {^\s*output} $line] && [string match *dout1* $line]} break
  }
  lappend stub "endmodule"
  set file [open $out/$cell.v w]
  puts $file [join $stub "\n"]
  close $file
}
