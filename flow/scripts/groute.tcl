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
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay max -group_path_count 40 -format end
report_checks -path_delay min -group_path_count 10 -format end

# ---------------------------------------------------------------- repair
# Repairs are followed by an incremental route, which keeps the parasitics
# current. Where that leaves overflow, a fresh route of every net follows,
# which stops on any overflow it cannot remove.
proc legalize_and_route {} {
  global_route -start_incremental
  detailed_placement -max_displacement {700 500}
  if {[catch {global_route -end_incremental} message]} {
    if {![string match *GRT-0116* $message]} { error $message }
    puts "incremental route: $message, routing every net again"
    global_route -congestion_iterations 50 -verbose \
      -congestion_report_file $::build/reports/congestion_repair.rpt
  }
  estimate_parasitics -global_routing
}

# repair_design legalizes its own repeaters and stops on those that land over
# a macro, beyond the legalizer's default reach; a wider legalization then
# places them, and a second pass finishes the repair.
if {[catch {repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)} message]} {
  if {![string match *DPL-0036* $message]} { error $message }
  puts "repair_design: $message"
  detailed_placement -max_displacement {1000 600}
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
legalize_and_route

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
legalize_and_route
check_placement -verbose

# ---------------------------------------------------------------- antennas
# Diodes come last, on the final routes. The SRAM input pins' small gate
# area makes most of them; their load is repaired on the routed database.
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
