# ============================================================================
# synth_patch.tcl : span rule patch and constant glue, synthesized alone
# ============================================================================

yosys -import

set source  $::env(FIX_SRC)
set output  $::env(FIX_BUILD)/patch
file mkdir $output

# ---------------------------------------------------------------- maps
# Cell count, not delay, is what the ECO's bound limits, and the patch has
# a whole 12.5 ns cycle: carries ripple, and full adders become fa cells.
set ripple_map $output/ripple_lcu.v
set file [open $ripple_map w]
puts $file {(* techmap_celltype = "$lcu" *)
module _ripple_lcu (P, G, CI, CO);
  parameter WIDTH = 2;
  input  [WIDTH-1:0] P, G;
  input              CI;
  output [WIDTH-1:0] CO;
  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : carry
      if (i == 0) begin : first
        assign CO[i] = G[i] | (P[i] & CI);
      end else begin : next
        assign CO[i] = G[i] | (P[i] & CO[i-1]);
      end
    end
  endgenerate
endmodule}
close $file

set adder_map $output/full_adder.v
set file [open $adder_map w]
puts $file {(* techmap_celltype = "$fa" *)
module _sky130_fa (A, B, C, X, Y);
  parameter WIDTH = 1;
  input  [WIDTH-1:0] A, B, C;
  output [WIDTH-1:0] X, Y;
  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : bit
      sky130_fd_sc_hd__fa_1 adder (.A(A[i]), .B(B[i]), .CIN(C[i]), .COUT(X[i]), .SUM(Y[i]));
    end
  endgenerate
endmodule}
close $file

# ABC passes the nets between two fa cells through buffers, which go again.
set buffer_map $output/buffer_pass.v
set file [open $buffer_map w]
puts $file {(* techmap_celltype = "sky130_fd_sc_hd__buf_1" *)
module _buffer_pass (A, X);
  input  A;
  output X;
  assign X = A;
endmodule}
close $file

set abc_script $output/abc_area.script
set file [open $abc_script w]
puts $file "strash\ndc2\n&get -n\n&st\n&dch -f\n&nf -a\n&put"
close $file

set dont_use {}
foreach cell [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE)] {
  lappend dont_use -dont_use $cell
}

# ---------------------------------------------------------------- modules
set modules [dict create \
  span_patch     [list $source/rtl/kohat_pkg.sv $source/rtl/span_rule.sv eco/span_patch.sv] \
  constant_patch [list $source/rtl/kohat_pkg.sv eco/constant_patch.sv]]

dict for {top files} $modules {
  design -reset
  read_liberty -lib $::env(SLOW_LIB)
  read_slang --top $top --ignore-assertions {*}$files
  hierarchy -check -top $top

  synth -top $top -flatten -run :fine
  chformal -remove
  synth -top $top -run fine:check -extra-map $ripple_map
  opt -purge

  # Flops take the names of their registers, as in the block's synthesis.
  splitnets
  yosys rename -wire t:\$_*DFF*
  yosys rename -wire t:\$_SDFF*
  dfflibmap -liberty $::env(SLOW_LIB) {*}$dont_use
  opt

  extract_fa -fa
  techmap -map $adder_map
  abc -script $abc_script -liberty $::env(SLOW_LIB) {*}$dont_use
  techmap -map $buffer_map
  splitnets
  opt_clean -purge
  hilomap -singleton -hicell $::env(TIE_CELL) HI -locell $::env(TIE_CELL) LO

  tee -o $output/${top}_check.txt check -mapped
  check -assert -mapped
  tee -o $output/${top}_stat.txt stat -liberty $::env(SLOW_LIB)
  write_verilog -noattr -noexpr -nohex -nodec $output/$top.v
}
