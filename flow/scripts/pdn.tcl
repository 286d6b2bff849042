# ============================================================================
# pdn.tcl : well taps and power grid
# ============================================================================

source flow/scripts/load.tcl

read_db $build/3_floorplan.odb

# ---------------------------------------------------------------- taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL)

# ---------------------------------------------------------------- supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# ---------------------------------------------------------------- core grid
# met1 rails under the rows, met4 straps over the logic, met5 straps across
# the whole block as its supply pins, shared with the top's straps.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(STRAP4_WIDTH) \
  -pitch $::env(STRAP4_PITCH) -offset [expr {$::env(STRAP4_PITCH) / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $::env(STRAP5_WIDTH) \
  -pitch $::env(STRAP5_PITCH) -offset [expr {$::env(STRAP5_PITCH) / 2.0}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ---------------------------------------------------------------- macro grids
# Each flat macro has vertical met4 supply bars at its short sides. The
# core's met5 straps cross them over the macro and take vias down to them.
define_pdn_grid -name sram -macro -cells $::env(SRAM_CELLS) -orient {R0 R180 MX MY} \
  -voltage_domains CORE -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ---------------------------------------------------------------- checks
check_supplies -floorplanning

write_db $build/4_pdn.odb
