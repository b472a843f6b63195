# Buffers at outputs driven straight by logic

# Each scan chain ends on a flop whose output reaches its scan_out port directly, while the
# same output also feeds functional logic. We put a buffer in front of every such port so
# that the port has a driver of its own.
proc ::port_buffers {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set core [$block getCoreArea]
  set count 0

  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set port_net [$bterm getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }

    # The port keeps its net, and the driver and its other loads move to a new one.
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set name [string trimright $name _]
    set logic_net [odb::dbNet_create $block ${name}_logic]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $logic_net
    }
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    [$buffer findITerm A] connect $logic_net
    [$buffer findITerm Y] connect $port_net

    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$core yMin]
    $buffer setPlacementStatus PLACED
    incr count
  }

  global_connect
  puts "Port buffers: $count outputs"
}
