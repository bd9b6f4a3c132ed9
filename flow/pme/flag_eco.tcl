source flow/pme/config.tcl
set views $::env(PNR_BLOCK_DIR)/views
set block_lefs [list $views/$partition.lef]
set block_libs {}
source flow/lib/setup.tcl
source flow/lib/clock.tcl

# release 1.3's final top, fill included
read_db $::env(ECO_START)
set block [ord::get_db_block]
set changed {}

proc fail {message} {
  error "flag eco: $message"
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A tapped net must have the driver and the number of loads that the released netlist gives it.
proc released_net {role net master_pattern loads} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    fail "$role net [$net getName] has no driver"
  }
  if {![string match $master_pattern [master_of $driver]]} {
    fail "$role net [$net getName] is driven by [master_of $driver], not $master_pattern"
  }
  set count [llength [input_loads $net]]
  if {$count != $loads} {
    fail "$role net [$net getName] has $count loads, not $loads"
  }
  puts [format "flag eco: %-12s %-14s driven by %s (%s), %d loads" $role [$net getName] \
    [[$driver getInst] getName] [master_of $driver] $count]
  return $net
}

proc the_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc only_load {net master_pattern} {
  set match {}
  foreach iterm [input_loads $net] {
    if {[string match $master_pattern [master_of $iterm]]} {
      lappend match $iterm
    }
  }
  if {[llength $match] != 1} {
    fail "[$net getName] has [llength $match] loads of $master_pattern"
  }
  return [lindex $match 0]
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  if {[$iterm getNet] eq "NULL"} {
    fail "[$inst getName] drives nothing"
  }
  return [$iterm getNet]
}

proc port_buffer_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  return [output_net [[only_load $net BUF*] getInst]]
}

# read data select of STATUS bit 4
# The register's data comes from one AO332 whose A term is the local read data (on A2 and A3), its B
# term the core-side response_data and its C term the register's own value.
set prdata [the_register {u_apb_regs.prdata_q\[4\]$_*}]
set select [[net_driver [pin_net $prdata D]] getInst]
if {[[$select getMaster] getName] ne "AO332x1_ASAP7_75t_R"} {
  fail "the read data select is [[$select getMaster] getName]"
}
set local_data [pin_net $select A2]
if {[pin_net $select A3] ne $local_data} {
  fail "the select's A2 and A3 are not one net"
}
released_net local_data $local_data AO332x1_ASAP7_75t_R 2
set local_mux [[net_driver $local_data] getInst]

# a read transfer taken up in IDLE, which the local data mux also qualifies
set read_start [released_net read_start [pin_net $local_mux B1] AND2x2_ASAP7_75t_R 15]
set write_term [[net_driver [pin_net [[net_driver $read_start] getInst] A]] getInst]
if {[[$write_term getMaster] getName] ne "NOR2x1_ASAP7_75t_R" ||
    [pin_net $write_term B] ne [port_buffer_net apb_pwrite]} {
  fail "the read start is not qualified by apb_pwrite"
}

# the read data register's load enable, true and inverted
set enable_buffer [[net_driver [pin_net $select A1]] getInst]
set enable [pin_net $enable_buffer A]
released_net load_enable $enable OR4x1_ASAP7_75t_R 13
set enable_n [released_net load_enable_n [output_net [[only_load $enable INV*] getInst]] INVx1_ASAP7_75t_* 22]

# the completion term of the load enable: psel, penable, the reset's release and pready
set enable_or [[net_driver $enable] getInst]
set completion [pin_net $enable_or B]
released_net completion $completion AND4x1_ASAP7_75t_R 2
set completion_gate [[net_driver $completion] getInst]
if {[pin_net $completion_gate A] ne [port_buffer_net apb_psel] ||
    [pin_net $completion_gate B] ne [port_buffer_net apb_penable]} {
  fail "the completion term is not that of psel and penable"
}

# the pclk logic's reset release, pslverr and paddr[5]
set reset_register [the_register {apb_rst_n$_*}]
set apb_reset [released_net apb_rst_n [output_net [[only_load [pin_net $reset_register QN] INV*] getInst]] \
  INVx1_ASAP7_75t_R 9]
if {[pin_net $completion_gate C] ne $apb_reset} {
  fail "the completion term has another reset"
}
set pslverr_register [the_register {u_apb_regs.pslverr_q$_*}]
set pslverr [released_net pslverr [output_net [[only_load [pin_net $pslverr_register QN] INV*] getInst]] \
  INVx1_ASAP7_75t_R 2]
if {[pin_net [[only_load $pslverr HB1*] getInst] Y] ne [[$block findBTerm apb_pslverr] getNet]} {
  fail "pslverr is not the net of the port's output buffer"
}
set address_5 [released_net paddr_5 [port_buffer_net {apb_paddr[5]}] BUFx3_ASAP7_75t_R 4]

# spares of the east channel group
set group east_channel
set low [$block findNet spare_${group}_low]
set high [$block findNet spare_${group}_high]
if {$low eq "NULL" || $high eq "NULL"} {
  fail "the group $group has no tie nets"
}
foreach {role master_name tie} $spare_roles {
  set inst [$block findInst spare_${group}_$role]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
    fail "spare_${group}_$role is missing or not a $master_name"
  }
  dict set spare $role $inst
}

set used {nand2_0 inv_0 oai22 nor2_0 nor2_1 aoi22 inv_1 flop_0}
foreach role $used {
  set inst [dict get $spare $role]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$role eq "flop_0" && $pin ne "D"} {
      continue
    }
    if {[$iterm getNet] ne $low && [$iterm getNet] ne $high} {
      fail "[$inst getName]/$pin is not on a tie net, so the spare is in use"
    }
  }
  if {[output_iterm $inst] ne "" && [[output_iterm $inst] getNet] ne "NULL" && $role ne "flop_0"} {
    fail "[$inst getName] already drives [[[output_iterm $inst] getNet] getName]"
  }
}
set flag_n [pin_net [dict get $spare flop_0] QN]

# the edits are made in an incremental session of the global router, which then routes the nets
# that they touch on the released database; the detailed route follows in flag_route.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -start_incremental

# lift the hold on what is rewired
foreach role $used {
  [dict get $spare $role] setDoNotTouch 0
}
$low setDoNotTouch 0
$high setDoNotTouch 0

proc wire_spare {inst pins} {
  global changed low high
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $low || [$iterm getNet] eq $high} {
      $iterm disconnect
    }
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    if {[lsearch -exact $changed $net] < 0} {
      lappend changed $net
    }
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# flag logic
# status_read_n = ~(paddr[5] & read_start); within the local registers paddr[5] selects STATUS alone
set status_read_n [new_net eco_status_read_n]
set local_data_n [new_net eco_local_data_n]
set local_data_flag [new_net eco_local_data]
set status_clear [new_net eco_status_clear]
set flag_kept [new_net eco_flag_kept]
set flag_next_n [new_net eco_flag_next_n]
set flag_next [new_net eco_flag_next]

wire_spare [dict get $spare nand2_0] [list A $address_5 B $read_start Y $status_read_n]
wire_spare [dict get $spare inv_0] [list A $local_data Y $local_data_n]
wire_spare [dict get $spare oai22] [list A1 $local_data_n A2 $local_data_n B1 $flag_n B2 $status_read_n \
  Y $local_data_flag]
wire_spare [dict get $spare nor2_0] [list A $enable_n B $status_read_n Y $status_clear]
wire_spare [dict get $spare nor2_1] [list A $flag_n B $status_clear Y $flag_kept]
wire_spare [dict get $spare aoi22] [list A1 $completion A2 $pslverr B1 $apb_reset B2 $flag_kept Y $flag_next_n]
wire_spare [dict get $spare inv_1] [list A $flag_next_n Y $flag_next]
wire_spare [dict get $spare flop_0] [list D $flag_next]

# the local read data now reaches the select through the flag's OR
foreach pin {A2 A3} {
  set iterm [$select findITerm $pin]
  $iterm disconnect
  $iterm connect $local_data_flag
}
lappend changed $low $high

# every spare gate and tie net is held again, used or not
hold_spares

# the changed nets lose their wires and are routed again, alone
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental
write_guides $results/flag.guide

set channel [open $results/used_spares.txt w]
foreach role $used {
  set inst [dict get $spare $role]
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
set channel [open $results/changed_nets.txt w]
foreach net $changed {
  puts $channel [$net getName]
}
close $channel
puts "flag eco: [llength $used] spares used, [llength $changed] nets to route"
save_stage 6_eco_netlist
