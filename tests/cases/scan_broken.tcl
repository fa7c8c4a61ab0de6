# =============================================================================
# scan_broken.tcl : bad scan input, one chain cut, one misordered
# =============================================================================

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

proc core_net {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set core [[$iterm getInst] findITerm p2c]
    if {$core ne "NULL"} {
      return [$core getNet]
    }
  }
  error "no pad on $port"
}

# The first scan input (or lockup latch) behind a net, through any buffers
# that placement repair put on the way
proc scan_input {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach one $nets {
      foreach iterm [$one getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
          return $iterm
        }
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  error "no scan flop behind [$net getName]"
}

# Chain 1 loses its first flop's scan input
set cut [scan_input [core_net scan_in\[1\]]]
$cut disconnect
puts "cut chain 1 at [[$cut getInst] getName]"

# Chain 0 takes its first flop, a falling-edge one, from the head to the
# tail, behind every rising-edge flop and ahead of the lockup latch into
# the beam.
set head_net [core_net scan_in\[0\]]
set head     [[scan_input $head_net] getInst]
set second [scan_input [[$head findITerm Q] getNet]]

# findInst does not take a hierarchical name in this database, so the block
# copy is found among all instances.
foreach inst [$block getInsts] {
  if {[$inst getName] eq "u_core/u_beam_a"} {
    set beam_a $inst
  }
}
set net [[$beam_a findITerm scan_in] getNet]
set lockup ""
while {$lockup eq ""} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  } else {
    set lockup $driver
  }
}
set tail_net [[$lockup findITerm D] getNet]

$second disconnect
$second connect $head_net
[$head findITerm SCD] disconnect
[$head findITerm SCD] connect $tail_net
[$lockup findITerm D] disconnect
[$lockup findITerm D] connect [[$head findITerm Q] getNet]
puts "moved [$head getName] to the tail of chain 0"

write_db $::env(BAD_DB)
write_verilog $::env(BAD_NETLIST)
