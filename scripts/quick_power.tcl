set level $::env(QUICK_POWER_LEVEL)
set out_dir $::env(QUICK_POWER_OUT)
source flow/$level/config.tcl

# typical corner only, with the partition's typical view at the top
set timing_corners {TT}
if {[info exists partition]} {
  set views $::env(PNR_BLOCK_DIR)/views
  set block_lefs [list $views/$partition.lef]
  set block_libs [list $views/${partition}_tt.lib]
}
set ::env(PNR_RESULTS) $out_dir
source flow/lib/setup.tcl
source flow/lib/checks.tcl

read_db $::env(QUICK_POWER_ODB)

if {[info exists ::env(QUICK_POWER_NETLIST)]} {
  write_verilog $::env(QUICK_POWER_NETLIST)
  exit
}

# constraints of mode func; the clock is propagated once the tree stands
set tree [expr {$::env(QUICK_POWER_TREE) eq "1"}]
if {$tree} {
  set ::clock_tree_built 1
}
read_checked_constraints
if {$tree} {
  set_propagated_clock [all_clocks]
}
set_wire_rc -clock -layer $clock_layer

# parasitics
if {$::env(QUICK_POWER_SPEF) ne ""} {
  read_spef $::env(QUICK_POWER_SPEF)
  puts "parasitics: [file tail $::env(QUICK_POWER_SPEF)]"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from the placement"
}

# activity of the virus window, per clk_core cycle, on every pin of each dumped net
set clock [get_clocks clk_core]
set channel [open $::env(QUICK_POWER_ACTIVITY)]
gets $channel header
if {![regexp {^# period_s (\S+) cycles} $header -> period] || abs([$clock period] - $period) > 1e-13} {
  error "clk_core's period [$clock period] s is not the simulation's ($header)"
}
set nets 0
set unmatched 0
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name activity duty
  incr nets
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    incr unmatched
    puts "activity: no net $name"
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -activity $activity -duty $duty -clock clk_core
  }
  set port [get_ports -quiet -filter "direction == input" $name]
  if {$port ne ""} {
    set_power_activity -input_ports $port -activity $activity -duty $duty -clock clk_core
  }
}
close $channel

report_power -digits 6
report_power -digits 9 -format json > $out_dir/groups.json

# each cell's power and group: macro, sequential (a register), clock (drives a clock) or combinational;
# cells without a Liberty view must be physical only
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w"
set counted 0
set annotated 0
set left {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set pins {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
      lappend pins $pin
    }
  }
  if {[$inst liberty_cell] eq "NULL"} {
    if {[llength $pins]} {
      error "$name ($cell) has signal pins and no Liberty view"
    }
    puts $table [join [list $name $cell physical 0 0 0] \t]
    continue
  }
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    set group macro
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } else {
    set group combinational
    foreach pin $pins {
      if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} {
        set group clock
      }
    }
  }
  foreach pin $pins {
    incr counted
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    } else {
      lappend left "[get_full_name $pin] [get_property $pin activity]"
    }
  }
  puts $table [join [list $name $cell $group {*}[lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]] \t]
}
close $table

set channel [open $out_dir/unannotated.txt w]
puts -nonewline $channel [join [concat $left {{}}] \n]
close $channel
puts "PINS $counted ANNOTATED $annotated NETS $nets UNMATCHED $unmatched"
