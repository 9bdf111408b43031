# ---------------------------------------------------------------------------
# scan_stitch.tcl
# Stitches scan chains by location after global placement
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# clock port behind a flop's clock pin, through gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL"} {
        set iterm $found
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

source $flow_dir/scan_procs.tcl

# ===========================================================================
# Flops by clock domain
# ===========================================================================
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend domains $port $inst
}

# ===========================================================================
# Chains
# ===========================================================================
set strip_width [um 8.0]
foreach {port chain_bits} [dict get $scan_chains $level] {
  if {![dict exists $domains $port]} {
    error "no scan flops on clock port $port"
  }
  set flops [dict get $domains $port]
  dict unset domains $port

  # equal shares, west to east
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [location $inst] 0] $inst]
  }
  set by_x   [lsort -integer -index 0 $by_x]
  set chains [llength $chain_bits]
  set total  [llength $by_x]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set members {}
    foreach entry [lrange $by_x $first $last] {
      lappend members [lindex $entry 1]
    }
    set bit      [lindex $chain_bits $chain]
    set in_term  [$block findBTerm "scan_in\[$bit\]"]
    set out_term [$block findBTerm "scan_out\[$bit\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan port $bit missing"
    }
    set die        [$block getDieArea]
    set port_y     [[[lindex [$in_term getBPins] 0] getBBox] yMin]
    set from_north [expr {$port_y > ([$die yMin] + [$die yMax]) / 2}]
    set members    [strip_order $members $strip_width $from_north]

    # scan_in to the first flop, each QN to the next SI
    set previous [$in_term getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
      }
      set previous [$qn getNet]
    }

    # the source's tie-off of scan_out gives way to the last flop
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    # Synthesis may share the tie-off with other constant inputs (tracker
    # A: a register whose input is constant 0); that net keeps its readers
    # but gives up the port's name, which a netlist written from the DEF
    # would otherwise join to the port.
    if {$old_net ne "NULL" && [$old_net getName] eq [$out_term getName]} {
      $old_net rename "[string map {\[ _ \] _} [$out_term getName]]source"
    }
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set readers 0
      set drivers {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr readers
        }
      }
      if {$readers == 0} {
        foreach inst $drivers {
          if {[regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
    lappend report [format "chain %-3s %-10s %6d flops" $bit $port [llength $members]]
  }
}

if {[dict size $domains] > 0} {
  error "scan flops on clocks without chains: [dict keys $domains]"
}
puts "scan stitch:"
foreach line $report {
  puts "  $line"
}
