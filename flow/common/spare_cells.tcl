# Spare cells, placed and fixed after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Settings
# SPARE_GRIDS holds one "x0 y0 x1 y1 pitch_x pitch_y" box (um) per entry, separated by
# commas. Each box gets a cluster at the centre of every pitch cell that lies in a row.
# A box listed later takes the place of earlier clusters inside it, so a dense box can
# stand inside a coarse one.
set mix $::env(SPARE_MIX)
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  error "spare cells: no cell $::env(SPARE_TIE)"
}
set masters {}
foreach name $mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no cell $name"
  }
  lappend masters $master
}

# Spare flops
# SPARE_FLOP names a scan flop that the clusters of the grids in SPARE_FLOP_GRIDS (indices
# into SPARE_GRIDS) get one of. It is a
# sink of the clock from the start and joins a scan chain in the stitch that follows.
set flop_master ""
set flop_grids {}
if {[info exists ::env(SPARE_FLOP)] && $::env(SPARE_FLOP) ne ""} {
  set flop_master [$db findMaster $::env(SPARE_FLOP)]
  if {$flop_master eq "NULL"} {
    error "spare cells: no cell $::env(SPARE_FLOP)"
  }
  set flop_grids $::env(SPARE_FLOP_GRIDS)
  set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
}

# Cluster centres
set centres {}
set grid_index 0
foreach grid [split $::env(SPARE_GRIDS) ,] {
  lassign [lmap value $grid {expr {round($value * $dbu)}}] x0 y0 x1 y1 pitch_x pitch_y
  set centres [lsearch -all -inline -not -index 2 -exact \
    [lmap centre $centres {
      lassign $centre x y
      lassign $centre x y inside index
      list $x $y [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}] $index
    }] 1]
  for {set y [expr {$y0 + $pitch_y / 2}]} {$y < $y1} {incr y $pitch_y} {
    for {set x [expr {$x0 + $pitch_x / 2}]} {$x < $x1} {incr x $pitch_x} {
      lappend centres [list $x $y 0 $grid_index]
    }
  }
  incr grid_index
}

# Rows and the fixed cells in them
set rows {}
foreach row [$block getRows] {
  lappend rows [list $row [[$row getBBox] yMin]]
}
set rows [lsort -integer -index 1 $rows]
set site_width [[[lindex $rows 0 0] getSite] getWidth]
set row_height [[[lindex $rows 0 0] getSite] getHeight]

set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc ::spare_free {taken y x width} {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    lassign $span left right
    if {$x < $right && $x + $width > $left} {
      return 0
    }
  }
  return 1
}

# The row that holds a point, and the rows above and below it for overflow
proc ::spare_rows_near {rows x y} {
  set near {}
  foreach entry $rows {
    lassign $entry row row_y
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      lappend near [list [expr {abs($row_y + [$box dy] / 2 - $y)}] $row]
    }
  }
  return [lmap entry [lsort -integer -index 0 $near] {lindex $entry 1}]
}

# Placement
# The cells of a cluster go side by side from the centre eastwards, on the row under the
# centre or the next one where that row is full. Inputs go to the cluster's tie-low cell
# and outputs stay open. Every cell is fixed, so that a later change finds it where the
# placement put it, and is kept from repair once the chains are stitched (spare_lock).
set cluster 0
set placed 0
set flops 0
foreach centre $centres {
  lassign $centre x y inside index
  set near [::spare_rows_near $rows $x $y]
  if {[llength $near] == 0} {
    continue
  }
  set nearest_y [[[lindex $near 0] getBBox] yMin]
  if {abs($nearest_y + $row_height / 2 - $y) > $row_height} {
    continue
  }
  set prefix [format "spare_%02d" $cluster]
  set cells [concat [list [list $tie_master tie]] \
    [lmap master $masters {list $master [string tolower [regsub {_ASAP7.*$} [$master getName] {}]]}]]
  if {$index in $flop_grids} {
    lappend cells [list $flop_master [string tolower [regsub {_ASAP7.*$} [$flop_master getName] {}]]]
  }
  set remaining $cells
  set index 0
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  foreach row [lrange $near 0 3] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set start [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    set cursor $start
    while {[llength $remaining] > 0} {
      lassign [lindex $remaining 0] master kind
      set width [$master getWidth]
      if {$cursor + $width > [$box xMax] || $cursor - $start > 40 * $site_width} {
        break
      }
      if {![::spare_free $taken $row_y $cursor $width]} {
        incr cursor $site_width
        continue
      }
      set name [format "%s_%s_%d" $prefix $kind $index]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus LOCKED
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$master eq $flop_master && $pin eq "CLK"} {
          $iterm connect $clock_net
          incr flops
        } elseif {$master eq $flop_master && $pin eq "SE"} {
          $iterm connect $scan_enable
        } elseif {$master eq $flop_master && $pin in {SI QN}} {
          continue
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        } elseif {[$iterm isOutputSignal] && $master eq $tie_master} {
          $iterm connect $tie_net
        }
      }
      dict lappend taken $row_y [list $cursor [expr {$cursor + $width}]]
      incr cursor $width
      incr index
      incr placed
      set remaining [lrange $remaining 1 end]
    }
    if {[llength $remaining] == 0} {
      break
    }
  }
  if {[llength $remaining] > 0} {
    error "spare cells: no room for cluster $prefix at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
  incr cluster
}

puts [format "Spare cells: %d clusters, %d cells with their tie cells, %d of them flops, mix %s" \
  $cluster $placed $flops $mix]

# Spares kept from repair
# The spare flops stay open to it, since the resizer and the tree builder stop on a
# dont_touch pin when they buffer scan_en and the clock. Their fixed place keeps them where
# they are, and the spare check finds any change of cell.
proc ::spare_lock {block} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}
