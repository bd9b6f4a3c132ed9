proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return [list SDFH${drive}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFFHQ(x[0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return [list SDFH${drive}_ASAP7_75t_$vt 1]
  }
  return {}
}

proc is_register {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# every register must have a scan twin; an asynchronous set or reset has none
proc swap_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_register $master_name] || [string match SDF* $master_name]} {
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      error "register [$inst getName] ($master_name) has no scan flop"
    }
    lassign $twin twin_name has_q
    set twin_master [$db findMaster $twin_name]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin_master $name]
    [$flop findITerm CLK] connect [dict get $pins CLK]
    [$flop findITerm SE] connect $scan_enable
    if {$has_q} {
      # the scan flop has QN only: invert D, so that QN carries the old Q
      set inverter [odb::dbInst_create $block [$db findMaster [inverter_for $twin_name]] ${name}_scan_inv]
      set data [odb::dbNet_create $block ${name}_scan_d]
      [$inverter findITerm A] connect [dict get $pins D]
      [$inverter findITerm Y] connect $data
      [$flop findITerm D] connect $data
      if {[dict exists $pins Q]} {
        [$flop findITerm QN] connect [dict get $pins Q]
      }
      incr inverted
    } else {
      [$flop findITerm D] connect [dict get $pins D]
      if {[dict exists $pins QN]} {
        [$flop findITerm QN] connect [dict get $pins QN]
      }
    }
    incr swapped
  }
  puts "scan: $swapped registers swapped to scan flops, $inverted with an inverted D"
  return $swapped
}

proc inverter_for {flop_master} {
  regexp {_ASAP7_75t_(R|L|SL)$} $flop_master -> vt
  return INVx1_ASAP7_75t_$vt
}

# follow a clock pin back through buffers, inverters and clock gates to a port
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && $input ne ""} {
        break
      }
    }
    if {$input eq "NULL" || $input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# a synchronizer's first stage is followed by its own second stage, so no chain ends on it
proc synchronizer_pairs {flops} {
  set block [ord::get_db_block]
  set pairs {}
  foreach flop $flops {
    set name [$flop getName]
    if {![regexp {^(.*)stage1(.*)$} $name -> prefix suffix]} {
      continue
    }
    set second [$block findInst ${prefix}stage2$suffix]
    if {$second eq "NULL"} {
      error "synchronizer stage $name has no second stage"
    }
    dict set pairs $name $second
  }
  return $pairs
}

proc location_order {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend keyed [list $flop $x $y]
  }
  return [lsort -real -index 2 $keyed]
}

# chains are cut from horizontal bands of the placement, each walked in columns up and down
proc stitch_scan_chains {domain ports column_width} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_port_of [$inst findITerm CLK]] eq $domain} {
      lappend flops $inst
    }
  }
  set pairs [synchronizer_pairs $flops]
  set seconds [dict values $pairs]
  set units {}
  foreach flop $flops {
    if {[lsearch -exact $seconds $flop] < 0} {
      lappend units $flop
    }
  }

  set sorted [location_order $units]
  set count [llength $sorted]
  set chain_count [llength $ports]
  set dbu [$block getDbUnitsPerMicron]
  set column [expr {round($column_width * $dbu)}]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $count / $chain_count}]
    set last [expr {($chain + 1) * $count / $chain_count - 1}]
    set band [lrange $sorted $first $last]
    set walk {}
    foreach item $band {
      lassign $item flop x y
      set col [expr {$x / $column}]
      set key [expr {$col % 2 ? -$y : $y}]
      lappend walk [list $flop $col $key]
    }
    set walk [lsort -integer -index 2 $walk]
    set walk [lsort -integer -index 1 $walk]
    set order {}
    foreach item $walk {
      set flop [lindex $item 0]
      lappend order $flop
      if {[dict exists $pairs [$flop getName]]} {
        lappend order [dict get $pairs [$flop getName]]
      }
    }
    set port [lindex $ports $chain]
    connect_chain $order scan_in\[$port\] scan_out\[$port\]
    lappend lengths [llength $order]
  }
  puts "scan: $domain chains [join $ports {, }] hold [join $lengths {, }] flops"
}

proc connect_chain {order in_port out_port} {
  set block [ord::get_db_block]
  set source [[$block findBTerm $in_port] getNet]
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $source
    set source [[$flop findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [$flop getName]_scan_q]
      [$flop findITerm QN] connect $source
    }
  }

  # the port was tied in the netlist; its old net and tie cell go
  set out [$block findBTerm $out_port]
  set old [$out getNet]
  $out disconnect
  $out connect $source
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]] && [tie_unused $tie]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
}

proc tie_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc pin_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# loads are clustered by place: columns of equal count, each cut along y
proc clusters_of {iterms size} {
  set count [llength $iterms]
  set groups [expr {($count + $size - 1) / $size}]
  set columns [expr {max(1, round(sqrt($groups)))}]
  set keyed {}
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    lappend keyed [list $iterm $x $y]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set clusters {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set strip [lsort -integer -index 2 [lrange $keyed $first $last]]
    for {set start 0} {$start < [llength $strip]} {incr start $size} {
      set cluster {}
      foreach item [lrange $strip $start [expr {$start + $size - 1}]] {
        lappend cluster [lindex $item 0]
      }
      lappend clusters $cluster
    }
  }
  return $clusters
}

proc buffer_tree {port fanout buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$block findBTerm $port] getNet]
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $fanout} {
      break
    }
    incr level
    set buffers 0
    foreach cluster [clusters_of $loads $fanout] {
      set x 0
      set y 0
      foreach iterm $cluster {
        lassign [pin_location $iterm] px py
        incr x $px
        incr y $py
      }
      set n [llength $cluster]
      set pins {}
      foreach iterm $cluster {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -location [list [expr {double($x) / $n / $dbu}] [expr {double($y) / $n / $dbu}]] \
        -buffer_name ${port}_tree$level -net_name ${port}_tree$level
      incr buffers
    }
    puts "scan: $port tree level $level has $buffers buffers"
  }
}

# buffers and the largest fanout below a port, through buffers and inverters
proc report_tree {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set buffers 0
  set widest 0
  set sinks 0
  set depth 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next] > 0} {
      incr depth
    }
    set nets $next
  }
  puts "tree: $port reaches $sinks pins through $buffers buffers in $depth levels, at most $widest loads a net"
  return $widest
}
