# ============================================================================
# fix_signatures.tcl : net signatures of the routed base, for the span fix
# ============================================================================
# The span fix is spliced in a session of its own, so the nets that it
# changed are found against this list of the start database's nets.

source flow/scripts/load.tcl
source flow/scripts/route_eco.tcl

read_db $::env(FIX_START).odb
set file [open $::env(FIX_SIGNATURES) w]
dict for {name pins} [net_signatures] {
  puts $file [list $name $pins]
}
close $file
