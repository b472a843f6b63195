# Bad input for the SLVT share check: every LVT cell swapped to its SLVT twin.
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {[regsub {_L$} $name {_SL} twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}

write_db $::env(DAMAGE_OUT)
