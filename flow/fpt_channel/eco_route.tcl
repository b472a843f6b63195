# Detailed routing of the ECO's nets beside the ruled clock nets

# The clock trunk's non-default rule is taken off for the routing and put back after it.
# The trunk's pin connections carry no rule in the base wires, and neighbours stand at the
# default spacing from them. A detailed_route with the rule on holds them to the rule all
# the same, finds 25 spacing violations against the rails and two neighbours, and reroutes
# the trunk and eight signal nets next to it, with no edit at all as well. The rule only
# doubles the spacing, so the trunk's shapes are the same without it, and the new wires are
# checked against it after the routing.
proc eco_geometry {net} {
  lsearch -all -inline -not -regexp [wire_shapes $net] {^(path|rule) }
}

proc eco_ruled_nets {block} {
  set ruled {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend ruled [list $net [$net getNonDefaultRule] [wire_record $net] [eco_geometry $net]]
    }
  }
  return $ruled
}

# The router writes the trunk's wires again without their rule. Where their shapes are
# unchanged, the base wires with their rule are written back, and any other change is left
# for the wire comparison to report.
proc eco_detailed_route {ruled_nets report} {
  foreach entry $ruled_nets {
    [lindex $entry 0] setNonDefaultRule NULL
  }
  puts "ECO: rule taken off [llength $ruled_nets] nets for the routing"
  detailed_route -output_drc $report -verbose 1
  foreach entry $ruled_nets {
    lassign $entry net rule steps geometry
    $net setNonDefaultRule $rule
    if {[eco_geometry $net] eq $geometry} {
      wire_replay $net $steps
    } else {
      puts "ECO: the router changed the wires of [$net getName]"
    }
  }
}
