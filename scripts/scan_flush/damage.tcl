# Damaged copy of a netlist, with chain 1 cut and one scan enable of chain 2 held low

source [file join [file dirname [info script]] read_netlist.tcl]

# First flop whose SI a net reaches, past buffers and inverters
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
      set flop [next_flop [[$inst findITerm Y] getNet]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

proc chain_flop {block chain position} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set i 0} {$i < $position} {incr i} {
    set flop [next_flop $net]
    if {$flop eq ""} {
      error "chain $chain has fewer than $position flops"
    }
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

# Tie-low net
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] flush_damage_tie]
set low [odb::dbNet_create $block flush_damage_low]
[$tie findITerm L] connect $low

set cut [chain_flop $block 1 10]
[$cut findITerm SI] disconnect
[$cut findITerm SI] connect $low
puts "damage: chain 1 cut at the SI pin of [string map {\\ {}} [$cut getName]]"

set stuck [chain_flop $block 2 20]
[$stuck findITerm SE] disconnect
[$stuck findITerm SE] connect $low
puts "damage: chain 2 has the SE pin of [string map {\\ {}} [$stuck getName]] held low"

write_verilog $::env(DAMAGE_OUT)
