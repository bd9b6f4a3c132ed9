set level $::env(PICTURE_LEVEL)
set def $::env(PICTURE_DEF)
set png $::env(PICTURE_PNG)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# release 1.6's counter SRAM is read beside the earlier one, which no DEF of its own names
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "pme"} {
  read_lef [file dirname $def]/../pme_slice/pme_slice.lef
}
read_def $def

# spare groups
# With PICTURE_SPARES set, each group of the top's own is marked by a square and its name, and its
# cells are highlighted. The marks are labels, which only the GUI draws, so this needs openroad -gui
# -exit (offscreen), and the picture is then framed on the die.
set area {}
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES) ni {"" 0}} {
  if {![gui::enabled]} {
    error "PICTURE_SPARES needs the GUI: run openroad -gui -exit with QT_QPA_PLATFORM=offscreen"
  }
  source flow/lib/spares.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set roles {}
  foreach {role master tie} $spare_roles {
    lappend roles $role
  }
  set role_pattern [join $roles |]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp "^spare_(.+)_($role_pattern)\$" [$inst getName] -> group]} {
      continue
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] x0 y0 x1 y1
      set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $group $edges
    gui::highlight_inst [$inst getName] 1
  }
  if {[dict size $boxes] == 0} {
    error "PICTURE_SPARES is set, but $def holds no spare group"
  }

  # A group is about 1.5 um across, too small to see on the whole die, so its square is a glyph of a
  # fixed size in the picture, about 8 um on the top.
  dict for {group edges} $boxes {
    lassign [lmap value $edges {expr {double($value) / $dbu}}] x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    add_label -position [list $cx $cy] -anchor center -color white -size 60 -name spare_box_$group "\u25a1"
    add_label -position [list $cx [expr {$cy + 4.5}]] -anchor "bottom center" -color white -size 30 \
      -name spare_$group $group
  }
  puts "picture: [dict size $boxes] spare groups marked"
  set die [$block getDieArea]
  set area [list -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]]
}

# nets of a metal change
# With PICTURE_NETS naming a file of net names, those nets are highlighted and the picture is framed
# on PICTURE_AREA (x0 y0 x1 y1 in um); the other signal wires are left out so that the new ones show.
set hide_signals 0
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
  if {![gui::enabled]} {
    error "PICTURE_NETS needs the GUI: run openroad -gui -exit with QT_QPA_PLATFORM=offscreen"
  }
  set channel [open $::env(PICTURE_NETS)]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  foreach name $names {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
      error "PICTURE_NETS names $name, which $def lacks"
    }
    gui::highlight_net $name 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $names} {
        gui::highlight_inst [$inst getName] 0
        break
      }
    }
  }
  puts "picture: [llength $names] nets and the cells on them highlighted"
  set area [list -area $::env(PICTURE_AREA)]
  set hide_signals 1
}

# cells and macros without the power grid
set options {}
if {$hide_signals} {
  lappend options -display_option [list Nets/Signal false] -display_option [list Nets/Clock false]
  foreach control {StdCells/Combinational StdCells/Sequential Physical/Fill\ cell Physical/Welltap Physical/Endcap
                   Physical/Other} {
    lappend options -display_option [list Instances/$control false]
  }
}
foreach {control value} {
  Nets/Power false Nets/Ground false
} {
  lappend options -display_option [list $control $value]
}
save_image {*}$options {*}$area -width 2400 $png
