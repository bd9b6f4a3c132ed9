# A query in the constraints that finds nothing is only a warning to the timer; here it stops the
# flow. Queries given -quiet are left alone.
proc read_checked_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::constraint_misses {}
  foreach query $queries {
    rename $query ::checked_$query
    proc $query {args} [format {
      set found [uplevel 1 [list ::checked_%1$s {*}$args]]
      if {$found eq "" && "-quiet" ni $args} {
        lappend ::constraint_misses "%1$s $args"
      }
      return $found
    } $query]
  }
  set failed [catch {read_constraints} message]
  foreach query $queries {
    rename $query {}
    rename ::checked_$query $query
  }
  if {$failed} {
    error $message
  }
  foreach miss $::constraint_misses {
    puts "constraints: matches nothing: $miss"
  }
  if {[llength $::constraint_misses] > 0} {
    error "[llength $::constraint_misses] constraint queries match nothing"
  }
  # A speed grade may time test controls, which switch only in shift, against the shift clock's
  # period in the flow's layout mode, which times every mode at the core period at once.
  if {[info exists ::shift_only_inputs]} {
    lassign $::shift_only_inputs cycles ports
    set_multicycle_path -setup $cycles -from [get_ports $ports]
    set_multicycle_path -hold [expr {$cycles - 1}] -from [get_ports $ports]
    puts "constraints: inputs $ports timed over $cycles core cycles, for the repair"
  }
  # A speed grade may have hold repair keep more than its margin on some inputs: their earliest
  # arrival is taken that much before the budget's, in the flow only.
  if {[info exists ::input_hold_margins]} {
    foreach {clock pattern margin} $::input_hold_margins {
      set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$margin}] [get_ports $pattern]
      puts "constraints: inputs $pattern arrive $margin ps before their hold budget, for the repair"
    }
  }
}

proc check_constrained {report} {
  check_setup -verbose > $report
  set failed 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Warning: There (is|are) ([0-9]+) (.*)\.$} $line -> verb count what]} {
      puts "constraints: $count $what"
      incr failed $count
    }
  }
  close $channel
  if {$failed > 0} {
    error "check_setup found $failed faults, see $report"
  }
}

# macros are placed, inside the core, on the manufacturing grid and apart
proc check_macros {allowed_orientations} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$inst getOrient] ni $allowed_orientations} {
      lappend faults "$name is placed [$inst getOrient]"
    }
  }
  foreach first $macros {
    foreach second $macros {
      lassign $first name_a ax0 ay0 ax1 ay1
      lassign $second name_b bx0 by0 bx1 by1
      if {[string compare $name_a $name_b] >= 0} {
        continue
      }
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        lappend faults "$name_a overlaps $name_b"
      }
    }
  }
  foreach fault $faults {
    puts "macros: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] illegal macro placements"
  }
  puts "macros: [llength $macros] placed legally"
}

# every supply pin is on its net and each net's grid is connected
proc check_supplies {nets} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins unconnected"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
}
