# ---------------------------------------------------------------------------
# scan_damage.tcl
# Spoils three chains of a placed top for the scan check
# ---------------------------------------------------------------------------
# expect: bits differ (order or length)
# expect: FAIL trace chain 0:
# expect: ends at scan_out[1], not scan_out[0]: chains out of order
# expect: FAIL chain 10: broken
# expect: FAIL chain 12: inverts unexpectedly
# expect: 1 inverters on its links: it inverts unexpectedly
# expect: check-scan top revision

set block [ord::get_db_block]

# first scan input behind a net, through buffers
proc first_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set found [first_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# chain 10 broken: its first flop's scan input left open
set input [first_scan_input [[$block findBTerm "scan_in\[10\]"] getNet]]
if {$input eq ""} {
  error "no scan input behind scan_in\[10\]"
}
$input disconnect
$input connect [odb::dbNet_create $block scan_damage_open]

# chains 0 and 1 out of order: their scan outputs swapped
set out0 [$block findBTerm "scan_out\[0\]"]
set out1 [$block findBTerm "scan_out\[1\]"]
set net0 [$out0 getNet]
set net1 [$out1 getNet]
$out0 disconnect
$out1 disconnect
$out0 connect $net1
$out1 connect $net0

# chain 12 inverted: one inverter ahead of its first flop
set input  [first_scan_input [[$block findBTerm "scan_in\[12\]"] getNet]]
if {$input eq ""} {
  error "no scan input behind scan_in\[12\]"
}
set source [$input getNet]
set master [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
set invert [odb::dbInst_create $block $master scan_damage_inverter]
set output [odb::dbNet_create $block scan_damage_inverted]
[$invert findITerm A] connect $source
[$invert findITerm Y] connect $output
$input disconnect
$input connect $output
