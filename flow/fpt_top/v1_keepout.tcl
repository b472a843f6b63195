# V1 keep-out around the clock gates' own cuts
# The kit's deck holds two V1 cuts with 5 nm M2 end-caps 23 nm apart corner to corner
# (V1.S.2), 27 nm where one has an end-cap (V1.S.4) and 30 nm where neither has (V1.S.3).
# The technology LEF gives the router only the 18 nm spacing. ICGx8DC has V1 cuts in its
# pins, and in run rebuild-5 the router dropped a V1 on the M1 of one gate's clock pin 18.4 nm
# corner to corner from the pin's own cut: the one V1.S.2 marker of the top, and the only V1
# pair under 23 nm in its layout. Each V1 shape of these masters gets an obstruction on V1,
# larger by the widest of those spacings on each side, so that the router reaches the pins
# on their M2 shapes. The hold stage (hold_eco.tcl) removes the obstructions after its own
# routing, before it writes the database that the final report and the GDS read.
proc ::v1_keepout {masters margin_um} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer V1]
  set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $masters [$master getName]] < 0} {
      continue
    }
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    lappend shapes {*}[$master getObstructions]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach shape $shapes {
      if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "V1"} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      switch $orient {
        R0 { set rect [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
        MX { set rect [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
        MY { set rect [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
        R180 { set rect [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
        default { error "v1_keepout: [$inst getName] has orientation $orient" }
      }
      lassign $rect x0 y0 x1 y1
      odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]
      incr count
    }
  }
  puts "v1_keepout: $count obstructions on V1 around the cuts of [join $masters {, }]"
  if {$count == 0} {
    error "v1_keepout: no instance of [join $masters {, }]"
  }
}

# Removes them again
proc ::v1_keepout_remove {} {
  set block [ord::get_db_block]
  set count 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "V1"} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  puts "v1_keepout: $count obstructions on V1 removed"
}
