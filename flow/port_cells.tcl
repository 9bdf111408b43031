# ---------------------------------------------------------------------------
# port_cells.tcl
# Ports whose nets meet cells other than buffers
# ---------------------------------------------------------------------------

# Signal ports, clock ports aside, that meet a cell other than a buffer or
# an inverter: an input through any load of its net, an output through the
# net's driver. Constant ports (test mode) count too, since the layout does
# not know the modes.
proc unbuffered_ports {block clock_ports} {
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    foreach iterm [$net getITerms] {
      if {$output && ![$iterm isOutputSignal]} {
        continue
      }
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}
