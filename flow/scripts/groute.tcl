# ============================================================================
# groute.tcl : global route, repair and antenna diodes
# ============================================================================

source flow/scripts/load.tcl

set ::clock_tree_built 1
load_checkpoint 8_cts
set block [ord::get_db_block]

# scan_en is a constant in both signed-off modes, so repair leaves it alone.
set_false_path -from [get_ports scan_en]

# ---------------------------------------------------------------- SRAM antenna views
# The kit's SRAM LEFs carry no gate area, so nets into the macros would pass
# check_antennas and still break the rule in the GDS. Every macro takes the
# run-time copy of its LEF, which gives each input pin a gate area.
set db [ord::get_db]
foreach cell $::env(SRAM_CELLS) {
  set library ${cell}_antenna
  if {[$db findLib $library] eq "NULL"} {
    read_lef -library $build/lef/$library.lef
  }
  set master [[$db findLib $library] findMaster $cell]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell && [$inst getMaster] ne $master} {
      if {![$inst swapMaster $master]} {
        error "[$inst getName] does not take the antenna view of $cell"
      }
    }
  }
}

# ---------------------------------------------------------------- layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ---------------------------------------------------------------- route
# global_route stops with an error while any overflow is left.
pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- repair
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_timing.rpt

# ---------------------------------------------------------------- antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/reports/groute_antennas.rpt
global_connect

# ---------------------------------------------------------------- report
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "setup and hold at $corner"
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only
}
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/9_groute.odb
