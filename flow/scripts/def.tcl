# ============================================================================
# def.tcl : DEF of the placed design for the pictures
# ============================================================================

source flow/scripts/load.tcl

read_db $build/6_place.odb
write_def $build/6_place.def
