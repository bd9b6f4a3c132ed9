read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fault $::env(SPARE_FAULT)
set group $::env(SPARE_GROUP)

proc spare {role} {
  set inst [[ord::get_db_block] findInst spare_${::group}_$role]
  if {$inst eq "NULL"} {
    error "no spare_${::group}_$role in $::env(SPARE_ODB)"
  }
  return $inst
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "no output on [$inst getName]"
}

switch $fault {
  lost_hold {
    [spare nand2_0] setDoNotTouch 0
    puts "broken: cleared the hold of spare_${group}_nand2_0"
  }
  lost_tie_hold {
    [$block findNet spare_${group}_low] setDoNotTouch 0
    puts "broken: cleared the hold of the tie net spare_${group}_low"
  }
  tied_scan_enable {
    set se [[spare flop_0] findITerm SE]
    set low [$block findNet spare_${group}_low]
    $low setDoNotTouch 0
    $se disconnect
    $se connect $low
    $low setDoNotTouch 1
    puts "broken: tied spare_${group}_flop_0/SE to spare_${group}_low"
  }
  missing_group {
    # the chain closes over the group's flops, as it would had the group never been placed
    foreach role {flop_0 flop_1} {
      set flop [spare $role]
      set source [[$flop findITerm SI] getNet]
      set output [[$flop findITerm QN] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $flop} {
          $iterm disconnect
          $iterm connect $source
        }
      }
      foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $source
      }
    }
    foreach role {low high} {
      [$block findNet spare_${group}_$role] setDoNotTouch 0
    }
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match spare_${group}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    foreach net [$block getNets] {
      if {[string match spare_${group}_* [$net getName]]} {
        odb::dbNet_destroy $net
      }
    }
    puts "broken: removed the $removed cells of group $group and closed its chains over its flops"
  }
  moved_group {
    # the group's cells are mirrored to the other side of the core, away from the logic they serve
    set core [$block getCoreArea]
    set axis [expr {[$core xMin] + [$core xMax]}]
    foreach inst [$block getInsts] {
      if {[string match spare_${group}_* [$inst getName]]} {
        set box [$inst getBBox]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$axis - [$box xMax]}] [$box yMin]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch $held
      }
    }
    puts [format "broken: moved group %s across the core's centre line at %.2f um" $group [expr {$axis / 2.0 / $dbu}]]
  }
  used_still_tied {
    set low [$block findNet spare_${group}_low]
    set pin [[spare nand2_0] findITerm A]
    $low setDoNotTouch 0
    [spare nand2_0] setDoNotTouch 0
    $pin disconnect
    $pin connect $low
    $low setDoNotTouch 1
    [spare nand2_0] setDoNotTouch 1
    puts "broken: tied spare_${group}_nand2_0/A, which the change uses, to spare_${group}_low again"
  }
  unused_untied {
    set net [[output_of [spare nand2_0]] getNet]
    set pin [[spare nand2_1] findITerm A]
    [$block findNet spare_${group}_low] setDoNotTouch 0
    [spare nand2_1] setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    [$block findNet spare_${group}_low] setDoNotTouch 1
    [spare nand2_1] setDoNotTouch 1
    puts "broken: took spare_${group}_nand2_1/A, which the change leaves unused, off its tie to [$net getName]"
  }
  default {
    error "unknown fault $fault"
  }
}
write_db $::env(SPARE_OUT)
write_def [file rootname $::env(SPARE_OUT)].def
