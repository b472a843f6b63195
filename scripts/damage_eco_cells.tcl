# Bad input for the ECO stage's cell comparison: the routed revised partition with one fill
# cell moved by a site and without the keep-out net of a second routing.
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

set keepout [$block findNet eco_keepout]
if {$keepout ne "NULL"} {
  odb::dbNet_destroy $keepout
}

set fill ""
foreach inst [$block getInsts] {
  if {[string match FILL* [[$inst getMaster] getName]]} {
    set fill $inst
    break
  }
}
if {$fill eq ""} {
  error "damage_eco_cells: no fill cell in $::env(DAMAGE_IN)"
}
lassign [$fill getLocation] x y
$fill setLocation [expr {$x + 54}] $y
puts "damage_eco_cells: moved [$fill getName]"

write_db $::env(DAMAGE_OUT)
