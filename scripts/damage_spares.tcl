# Bad input for the spare-cell check: one spare moved by a site and one input of another
# spare taken off its tie net
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_} [$inst getName]] && ![regexp {_tie_\d+$} [$inst getName]]} {
    lappend gates [$inst getName]
  }
}
set gates [lsort $gates]

# Placement
set moved [$block findInst [lindex $gates 0]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $site_width}] $y
$moved setPlacementStatus LOCKED

# Tie connection
# The database refuses to disconnect a dont_touch cell or net, so both flags are lifted for
# the edit.
set opened [$block findInst [lindex $gates end]]
foreach iterm [$opened getITerms] {
  if {[$iterm isInputSignal]} {
    set net [$iterm getNet]
    $opened setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
    $opened setDoNotTouch 1
    break
  }
}
puts "damage_spares: moved [$moved getName], opened an input of [$opened getName]"

write_db $::env(DAMAGE_OUT)
