# ============================================================================
# synth.tcl : Yosys synthesis of kohat_acq to sky130hd
# ============================================================================

yosys -import

set build   $::env(BUILD)
set views   $build/views
set reports $build/reports
file mkdir $reports

# ---------------------------------------------------------------- read
read_liberty -lib $::env(SLOW_LIB)

set stubs {}
foreach cell $::env(SRAM_CELLS) {
  lappend stubs $views/$cell.v
}
read_slang --top $::env(DESIGN) --keep-hierarchy --ignore-assertions {*}$stubs {*}$::env(RTL_FILES)

hierarchy -check -top $::env(DESIGN)

# VERBOSE and the other model parameters only steer the simulation model.
foreach cell $::env(SRAM_CELLS) {
  foreach name {VERBOSE DELAY T_HOLD NUM_WMASKS DATA_WIDTH ADDR_WIDTH RAM_DEPTH} {
    setparam -unset $name t:$cell
  }
}

# The registers beside each macro must stay with it. Flat synthesis would
# otherwise merge equal ones across wrappers, and one flop would then drive
# pins far apart.
setattr -set keep 1 {sram_wrapper*/t:$*dff*}

# Macros and clock gates are never swept, even behind a unit that is a stub.
foreach cell $::env(SRAM_CELLS) {
  setattr -set keep 1 t:$cell
}
setattr -set keep 1 t:sky130_fd_sc_hd__sdlclkp_*

# ---------------------------------------------------------------- coarse
synth -top $::env(DESIGN) -flatten -booth -run :fine

chformal -remove
delete t:\$print

synth -top $::env(DESIGN) -noabc -run fine:check -extra-map $::env(SYNTH_EXTRA_MAP)
opt -purge

# ---------------------------------------------------------------- flops
# Flops take the names of their registers, so that equivalence matches them.
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_SDFF*

set dont_use {}
foreach cell [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE)] {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SLOW_LIB) {*}$dont_use
opt

# ---------------------------------------------------------------- logic
setundef -zero

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file

abc -script $::env(SYNTH_ABC_SCRIPT) -liberty $::env(SLOW_LIB) {*}$dont_use \
    -constr $constraints -D $::env(SYNTH_PERIOD_PS)

splitnets
opt_clean -purge

# ---------------------------------------------------------------- ties
hilomap -singleton -hicell $::env(TIE_CELL) HI -locell $::env(TIE_CELL) LO
insbuf -buf $::env(ABC_DRIVER_CELL) A X

# ---------------------------------------------------------------- checks
set libs [list -liberty $::env(SLOW_LIB)]
foreach cell $::env(SRAM_CELLS) {
  lappend libs -liberty $views/${cell}_slow.lib
}
tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat {*}$libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
