proc macro_clock_pins {net_name} {
  set pins {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc disconnect_pins {pins} {
  foreach iterm $pins {
    $iterm disconnect
  }
  puts "clock: [llength $pins] macro clock pins taken off the net for the tree"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# true if the net is reached from the port through buffers and inverters alone
proc ungated_from {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Buffers of the tree that drive register clock pins and see the port through buffers alone. A
# leaf behind a clock gate would gate the macro with someone else's enable.
proc register_leaf_buffers {port} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
      continue
    }
    set leaf [$driver getInst]
    if {![dict exists $leaves [$leaf getName]] && [ungated_from $net $port]} {
      dict set leaves [$leaf getName] $leaf
    }
  }
  return [dict values $leaves]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc nearest_leaf {leaves target} {
  set nearest ""
  set best 0
  foreach leaf $leaves {
    set gap [distance $target [iterm_xy [$leaf findITerm Y]]]
    if {$nearest eq "" || $gap < $best} {
      set nearest $leaf
      set best $gap
    }
  }
  return $nearest
}

# Each macro clock pin gets a buffer of its own, fed from the same net as the register leaf buffer
# nearest to it. The macro then sees the latency of the registers beside it, and its large pin load
# stays off their leaf net.
proc hang_on_register_tree {pins port} {
  set block [ord::get_db_block]
  set leaves [register_leaf_buffers $port]
  if {[llength $leaves] == 0} {
    error "clock: the tree has no register leaf buffers"
  }
  foreach iterm $pins {
    set target [iterm_xy $iterm]
    set nearest [nearest_leaf $leaves $target]
    set feed [[$nearest findITerm A] getNet]
    set name [[$iterm getInst] getName]_clock
    set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign $target x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock: [[$iterm getInst] getName] hangs on [$feed getName] beside [$nearest getName]"
  }
  global_connect
}

# Clock pins of the gates that clock the macros of the given masters from the port's net alone
proc macro_clock_gates {port masters} {
  set pins {}
  foreach iterm [[[ord::get_db_block] findNet $port] getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [[$load getInst] getMaster]
      }
    }
    if {[llength $loads] == 1 && [[lindex $loads 0] getName] in $masters} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Each macro's clock gate takes the place of the buffer that hang_on_register_tree gives a macro: it
# is fed from the net of the register leaf buffer nearest to the macro's clock pin and stands beside
# that pin, so that the macro keeps the latency of the registers around it. With levels_up, the gate
# is fed that many buffers further up the tree, which takes their delay off the macro's clock.
proc hang_gates_on_register_tree {pins port {levels_up 0}} {
  set leaves [register_leaf_buffers $port]
  if {[llength $leaves] == 0} {
    error "clock: the tree has no register leaf buffers"
  }
  foreach iterm $pins {
    set gate [$iterm getInst]
    set gated [[$gate findITerm GCLK] getNet]
    $gated setSigType CLOCK
    set macro_pin ""
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        set macro_pin $load
      }
    }
    set target [iterm_xy $macro_pin]
    set nearest [nearest_leaf $leaves $target]
    set feed [[$nearest findITerm A] getNet]
    for {set level 0} {$level < $levels_up} {incr level} {
      set driver [net_driver $feed]
      if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
        error "clock: no buffer drives [$feed getName], $levels_up levels above [$nearest getName]"
      }
      set feed [[[$driver getInst] findITerm A] getNet]
    }
    $iterm connect $feed
    lassign $target x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "clock: [$gate getName] hangs on [$feed getName] beside [$nearest getName]"
  }
}
