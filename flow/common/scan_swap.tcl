# Scan flop swap after floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# Every DFFHQN becomes the SDFH of the same drive and threshold voltage, with its scan
# enable on scan_en. Both give QN = !D in functional mode. The scan inputs stay open
# until the chains are stitched after global placement.
# swapMaster refuses a master with more pins, so each flop is rebuilt under its own name.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      lappend others "[$inst getName] ([$master getName])"
    }
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [$master getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops now SDFH"
foreach other $others {
  puts "Scan swap: $other stays off the chains"
}
