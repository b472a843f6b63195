# Cells of a database against an earlier state of it: a metal-only change keeps every cell,
# fill included, with its cell, place, orientation and placement status, and an ECO that adds
# cells keeps every other one.

proc cell_record {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc cell_records {block} {
  set records [dict create]
  foreach inst [$block getInsts] {
    dict set records [$inst getName] [cell_record $inst]
  }
  return $records
}

# Cells added, changed or removed against the records, as "NAME added" and so on, but for the
# names in allowed (cells that an ECO adds, or fill that it replaces)
proc cell_changes {before block {allowed {}}} {
  set changes {}
  foreach name $allowed {
    dict unset before $name
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name in $allowed} {
      continue
    }
    if {![dict exists $before $name]} {
      lappend changes "$name added"
    } elseif {[dict get $before $name] ne [cell_record $inst]} {
      lappend changes "$name changed"
    }
    dict unset before $name
  }
  foreach name [dict keys $before] {
    lappend changes "$name removed"
  }
  return $changes
}
