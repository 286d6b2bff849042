# ============================================================================
# scan.tcl : scan flop replacement ahead of the floorplan
# ============================================================================

source flow/scripts/load.tcl

read_verilog $build/1_synth.v
link_design $::env(DESIGN)
set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------- replace
# Every flop becomes its scan twin now, so that the floorplan is sized and
# placement is timed with scan flops. Chains are stitched by location after
# global placement.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace

# ---------------------------------------------------------------- scan pins
# scan_replace leaves the scan pins open. Every scan enable joins scan_en
# now. Until the chains are stitched, each scan input takes its own flop's
# output, a short local net that the stitching replaces with the
# neighbour's, so that placement sees no open or unconstrained pin.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set name [$master getName]
  if {[string match sky130_fd_sc_hd__sdf* $name]} {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    incr scan
  } elseif {[string match sky130_fd_sc_hd__df* $name]} {
    incr plain
  }
}
puts "scan flops $scan, plain flops $plain"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

write_db $build/2_scan.odb
