# Background write-mask registers: each half word of a background macro's wmask_in must be
# driven, through buffers and inverters only, by one flop of its own.
# Usage: MASK_DB=database.odb openroad -no_init -no_splash -exit scripts/check_mask_registers.tcl

read_db $::env(MASK_DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Follow buffers and inverters back to the first cell that is neither
proc source_of {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "port:[$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list [$inst getName] $master]
    }
    set iterm [$inst findITerm A]
  }
  return "too deep"
}

set failures 0
set flops {}
foreach macro {u_bg_even/u_macro u_bg_odd/u_macro} {
  set inst [$block findInst $macro]
  if {$inst eq "NULL"} {
    puts "FAIL mask_registers: no instance $macro"
    incr failures
    continue
  }
  for {set half 0} {$half < 2} {incr half} {
    set sources {}
    for {set bit [expr {32 * $half}]} {$bit < 32 * ($half + 1)} {incr bit} {
      set source [source_of [$inst findITerm "wmask_in\[$bit\]"]]
      if {[llength $source] != 2 || ![regexp {^(DFF|SDF)} [lindex $source 1]]} {
        puts "FAIL mask_registers: $macro wmask_in\[$bit\] comes from $source, not a flop"
        incr failures
        continue
      }
      dict set sources [lindex $source 0] 1
    }
    if {[dict size $sources] != 1} {
      puts "FAIL mask_registers: $macro half $half has [dict size $sources] source flops"
      incr failures
    }
    foreach name [dict keys $sources] {
      if {$name in $flops} {
        puts "FAIL mask_registers: $name drives more than one half word"
        incr failures
      }
      lappend flops $name
    }
  }
}

if {$failures == 0} {
  puts "PASS mask_registers: [llength $flops] flops drive the four half words ([join $flops {, }])"
} else {
  exit 1
}
