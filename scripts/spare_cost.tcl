set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
if {[info exists ::env(SPARE_COST_WORK)] && $::env(SPARE_COST_WORK) ne ""} {
  set work $::env(SPARE_COST_WORK)
} else {
  set work build/spare_cost
}
file mkdir $work

set spares {NAND2x1 NAND2x2 INVx4 HB1xp67}
set driver NAND2x1
set flop SDFHx1
set reaches {30 45}
set detour 1.6
set segments 10
set derate_source constraints/pme.sdc

# signal wire rc
# The platform's file is OpenROAD's, so it runs in a child interpreter that only records the signal
# setting.
set rc_file $platform/setRC.tcl
set reader [interp create]
$reader eval {
  proc set_layer_rc {args} {}
  proc set_wire_rc {args} {
    if {"-signal" in $args} {
      set ::signal [list [lindex $args [expr {[lsearch $args -resistance] + 1}]] \
                         [lindex $args [expr {[lsearch $args -capacitance] + 1}]]]
    }
  }
}
set channel [open $rc_file]
$reader eval [read $channel]
close $channel
if {![$reader eval {info exists ::signal}]} {
  error "spare cost: $rc_file sets no signal wire rc"
}
lassign [$reader eval {set ::signal}] kohm_per_um ff_per_um
interp delete $reader
if {![string is double -strict $kohm_per_um] || ![string is double -strict $ff_per_um]} {
  error "spare cost: signal wire rc of $rc_file is not numeric: $kohm_per_um $ff_per_um"
}

# derates of the flow's constraints
set derates {}
set channel [open $derate_source]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_timing_derate -(early|late) -(cell|net)_delay ([0-9.]+)$} $line -> side kind value]} {
    lappend derates $side $kind $value
  }
}
close $channel
if {[llength $derates] != 12} {
  error "spare cost: expected early and late cell and net derates in $derate_source, found: $derates"
}

# cases
set cases {}
foreach spare $spares {
  foreach reach $reaches {
    foreach factor [list 1.0 $detour] {
      lappend cases [list $spare $reach $factor]
    }
  }
}

# netlist
# Every path starts at a flop and runs through the driver. The base path ends at a flop beside the
# driver; each case adds its wire to the spare and the same length again from the spare to its flop.
proc cell {name} {
  return ${name}_ASAP7_75t_R
}

set verilog $work/spare_cost.v
set channel [open $verilog w]
puts $channel "module spare_cost (clk, one, zero);"
puts $channel "  input clk, one, zero;"
proc path {channel index spare} {
  global driver flop
  puts $channel "  wire q_$index, a_$index, y_$index;"
  puts $channel "  [cell $flop] launch_$index (.CLK(clk), .D(zero), .SE(zero), .SI(zero), .QN(q_$index));"
  puts $channel "  [cell $driver] drive_$index (.A(q_$index), .B(one), .Y(a_$index));"
  if {$spare eq ""} {
    puts $channel "  [cell $flop] capture_$index (.CLK(clk), .D(a_$index), .SE(zero), .SI(zero));"
    return
  }
  if {[string match NAND* $spare]} {
    puts $channel "  [cell $spare] spare_$index (.A(a_$index), .B(one), .Y(y_$index));"
  } else {
    puts $channel "  [cell $spare] spare_$index (.A(a_$index), .Y(y_$index));"
  }
  puts $channel "  [cell $flop] capture_$index (.CLK(clk), .D(y_$index), .SE(zero), .SI(zero));"
}
path $channel base ""
set index 0
foreach case $cases {
  path $channel $index [lindex $case 0]
  incr index
}
puts $channel "endmodule"
close $channel

# parasitics
# Each wire is a ladder of equal segments, with half a segment's capacitance at each end of each.
proc ladder {channel net from to length} {
  global kohm_per_um ff_per_um segments
  set resistance [expr {1000.0 * $kohm_per_um * $length / $segments}]
  set capacitance [expr {$ff_per_um * $length / $segments}]
  set nodes [list $from]
  for {set node 1} {$node < $segments} {incr node} {
    lappend nodes $net:$node
  }
  lappend nodes $to
  puts $channel "*D_NET $net [format %.5f [expr {$capacitance * $segments}]]"
  puts $channel "*CONN"
  puts $channel "*I $from O"
  puts $channel "*I $to I"
  puts $channel "*CAP"
  set number 0
  foreach node $nodes {
    set share [expr {$node eq $from || $node eq $to ? 0.5 : 1.0}]
    puts $channel "[incr number] $node [format %.5f [expr {$share * $capacitance}]]"
  }
  puts $channel "*RES"
  set number 0
  for {set node 0} {$node < $segments} {incr node} {
    puts $channel "[incr number] [lindex $nodes $node] [lindex $nodes $node+1] [format %.4f $resistance]"
  }
  puts $channel "*END"
  puts $channel ""
}

set spef $work/spare_cost.spef
set channel [open $spef w]
puts $channel "*SPEF \"IEEE 1481-1998\""
puts $channel "*DESIGN \"spare_cost\""
puts $channel "*DATE \"\""
puts $channel "*VENDOR \"\""
puts $channel "*PROGRAM \"spare_cost.tcl\""
puts $channel "*VERSION \"1\""
puts $channel "*DESIGN_FLOW \"NAME_SCOPE LOCAL\""
puts $channel "*DIVIDER /"
puts $channel "*DELIMITER :"
puts $channel "*BUS_DELIMITER \[ \]"
puts $channel "*T_UNIT 1 PS"
puts $channel "*C_UNIT 1 FF"
puts $channel "*R_UNIT 1 OHM"
puts $channel "*L_UNIT 1 HENRY"
puts $channel ""
set index 0
foreach case $cases {
  set length [expr {[lindex $case 1] * [lindex $case 2]}]
  ladder $channel a_$index drive_$index:Y spare_$index:A $length
  ladder $channel y_$index spare_$index:Y capture_$index:D $length
  incr index
}
close $channel

# libraries and design
# The kit's files draw two warnings that concern no cell of these paths: timing groups on output
# pins, and XOR and XNOR arcs that do not pair up between the corners, because the FF file of the
# simple cells carries another release's library name.
suppress_msg 1111 1212
define_corners SS FF
foreach corner {SS FF} {
  foreach file [list asap7sc7p5t_SIMPLE_RVT_${corner}_nldm_211120.lib.gz \
                     asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz \
                     asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib] {
    read_liberty -corner $corner $libdir/$file
  }
}
read_verilog $verilog
link_design spare_cost
read_spef $spef

create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 1 [get_ports one]
set_case_analysis 0 [get_ports zero]
foreach {side kind value} $derates {
  set_timing_derate -$side -${kind}_delay $value
}

# worst slack into a capture flop, rise or fall
proc slack {index delay corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -to [get_pins capture_$index/D]]
  if {[llength $paths] != 1} {
    error "spare cost: [llength $paths] $delay paths into capture_$index/D at $corner"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set base_setup [slack base max SS]
set base_hold [slack base min FF]
set index 0
foreach case $cases {
  lassign $case spare reach factor
  dict set setup_loss $spare $reach $factor [expr {$base_setup - [slack $index max SS]}]
  dict set hold_gain $spare $reach $factor [expr {[slack $index min FF] - $base_hold}]
  incr index
}

# table
puts "Generated by scripts/spare_cost.tcl with OpenSTA [sta::version]; do not edit."
puts ""
puts "Cost of one spare cell inserted into a path at a group's reach: the spare stands the reach away"
puts "from its driver and from the flop that it feeds, and a detour makes both wires $detour times as long."
puts "RVT cells of the kit's NLDM Liberty at SS and FF. [cell $driver] drives the spare, and the"
puts "spare drives the D pin of [cell $flop]; both flops are clocked by an ideal clock. Signal wire"
puts "of [file tail $rc_file]: [format %.4g [expr {1000.0 * $kohm_per_um}]] ohm and [format %.4g $ff_per_um] fF per um, in $segments segments."
puts "Derates of [file tail $derate_source]: [join [lmap {side kind value} $derates {format "%s %s %s" $side $kind $value}] {, }]."
puts ""
puts "Setup is the loss of worst setup slack at SS and hold the gain of worst hold slack at FF, each"
puts "the worst of a rising and a falling D, against the driver feeding the flop directly with no wire."
puts ""
set format "%-8s  %5s  %11s  %11s  %11s  %11s"
puts [format $format "" "" "setup ps" "setup ps" "hold ps" "hold ps"]
puts [format $format spare reach direct detour direct detour]
foreach spare $spares {
  foreach reach $reaches {
    set row [list $spare "$reach um"]
    foreach table {setup_loss hold_gain} {
      foreach factor [list 1.0 $detour] {
        lappend row [format %+.1f [dict get [set $table] $spare $reach $factor]]
      }
    }
    puts [format $format {*}$row]
  }
}

# one case in full
puts ""
puts "The setup paths of [cell [lindex $cases 0 0]] at [lindex $cases 0 1] um, direct, into a rising and a falling D,"
puts "and the worst of the driver alone:"
puts ""
report_checks -path_delay max -scenes SS -rise_to [get_pins capture_0/D] -fields {capacitance slew} -digits 1
report_checks -path_delay max -scenes SS -fall_to [get_pins capture_0/D] -fields {capacitance slew} -digits 1
report_checks -path_delay max -scenes SS -to [get_pins capture_base/D] -fields {capacitance slew} -digits 1
