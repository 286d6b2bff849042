# ============================================================================
# ports.tcl : registers at the sample and packet ports
# ============================================================================

proc is_repeater {master} {
  return [regexp {__((clk)?buf_[0-9]+|(clk)?inv_[0-9]+|dly[a-z0-9_]+)$} [$master getName]]
}

# The register that drives a net, through buffers.
proc register_driving {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} { return $inst }
    if {![is_repeater $master]} { return NULL }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [register_driving [$input getNet]]
      }
    }
  }
  return NULL
}

# The registers whose data pin a net reaches through buffers, inverters and
# at most three gates. That takes in both skid buffer entries behind a data
# bit, the count and pointer behind a valid, and the 33 packet-out registers,
# whose load enables pkt_out_ready drives through one mux level. The scan
# input of a flop does not count.
proc registers_reached {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
      continue
    }
    set next [expr {[is_repeater $master] ? $depth : $depth + 1}]
    if {$next > 3} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[registers_reached [$output getNet] $next]
      }
    }
  }
  return [lsort -unique $found]
}

# {port {register ...}} for every port of the sample stream and the two
# packet links; a port without a register has an empty list.
proc port_registers {block} {
  set registers {}
  foreach bterm [$block getBTerms] {
    set port [string map {\\ ""} [$bterm getName]]
    if {![regexp {^(sample|pkt_in|pkt_out)_} $port]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      dict set registers $port {}
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set register [register_driving $net]
      dict set registers $port [expr {$register eq "NULL" ? {} : [list $register]}]
    } else {
      dict set registers $port [registers_reached $net 0]
    }
  }
  return $registers
}

# Centre of a port's pin in database units.
proc pin_centre {block port} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
