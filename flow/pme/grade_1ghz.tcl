# 1 GHz grade of the top (Specification, section Release 1.2): settings that change release 1.1's
# or add to them. Each is read only where it is set, so release 1.1 builds as before.

# The grade drops into release 1.1's place in the GPU floorplan, so its pins are those of release
# 1.1's final layout rather than placed again for the new netlist.
set frozen_pins build/pnr/pme_eco/6_final.def

# The remap_valid register sits in the commit control in the middle band, with about 460 ps of
# wire and slew buffers to its south pin, which the output's 530 ps inside the block cannot carry
# at 1.0 ns (review finding R31). It is placed beside that pin before global placement, so that the
# long wire lies on its input side, which has the whole cycle.
set pin_registers {remap_valid {u_commit_control.remap_valid$_DFFE_PP_}}
# rows between the core edge and the register, left for the port buffer
set pin_register_rows 3

# The local-write and link buses' port buffers fill the staging channels at the south and north
# core edges, where the drop is deepest (review finding R30). The grid takes a second M5 pair
# between each two of its own over a band of each edge, with the via stacks down to the rails, and
# the port buffers keep two free sites on each side.
set edge_strap_band 10.8
set port_buffer_padding 2

# Hold at FF: the miss that release 1.1 came closest to (+4.2 ps at sign-off) is on link_rsp_data,
# whose registers sit behind the response clock gate and take the clock about 38 ps after the mean
# arrival that the input budgets count from. Repair keeps 10 ps above the bar everywhere, as in
# release 1.1, and 15 ps on the link's response inputs. (Moving the gate's clock one buffer up the
# tree instead took the miss to the registers that those registers feed, and added hold buffers.)
set input_hold_margins {clk_core link_rsp_* 5}
# Hold repair on those inputs turned their port buffers into delay cells, which then drove the wire
# from the north edge to the copy engine with a 275 ps edge and cost the inputs 100 ps of setup.
# Those port buffers are held, so that any delay goes in beside the registers.
set held_port_buffers {link_rsp_*}

# Release 1.3: each scan input drives its chain's first register through its port buffer alone, about
# 27 ps at FF. Its budget counts from a register's clock pin taken early, against the capture pin
# taken late, and an input path has no common clock path to win the 5% derate back, so the derate on
# about 90 ps of pclk latency takes 14 ps of it even where both pins hang on one leaf buffer. Repair
# met its 10 ps margin there on the global-route estimate, and the routed layout lost at least 7 ps
# of it (4.4 ps after detailed routing, +3.4 ps at sign-off in release 1.2). Repair keeps 10 ps more
# on the scan inputs.
lappend input_hold_margins pclk {scan_in[20]} 10 clk_core {scan_in[16] scan_in[17] scan_in[18] scan_in[19]} 10

# Setup repair after the global route stopped at -22 ps with 9,570 um2 free, because at its
# default price a step's area outweighed its gain (the repair's report says so and names the
# setting). The grade lets it spend up to 20 times the share of area for a share of the period.
set area_per_period 20

# The flow's constraints time mission, BIST and shift paths at once at the core period. The test
# controls switch only in shift, on the 10 ns shift clock, and sign-off times them there (in func and
# mbist they are held by case analysis). At 1.000 ns the partitions' scan enable, whose view asks
# for 516 ps of setup at their pin, then missed by 44 ps in the layout mode alone and steered the
# repair, so the flow times scan_en and test_mode over ten core cycles, as in shift, with hold kept
# at the same edge.
set shift_only_inputs {10 {scan_en test_mode}}

# The staging channels carry the 256-bit copy path and its hold buffers, and the north channel above
# the staging SRAMs drew the top's worst VDD drop (1.87% and 1.92% at 1.000 ns in the layouts before
# this setting, runs/grade_1ghz_2.rst), though its M8 and M9 straps are doubled by the IR repair
# stage. Below M8 the spine's grid has M7 straps at 10.8 um, half the partitions' density, while M7
# carries a tenth of its tracks in signals. The grid takes a second M7 strap of each net halfway
# between each two of its own over the channels' column, 16 um each side of the spine's middle.
set channel_strap_half_width 16.0

# The top's worst VDD drop, in every layout at 1.000 ns release 1.1's included, lies at the west side
# of the north staging channel at the top of its lower SRAM, beside that SRAM's clock buffer
# (BUFx16f, which switches every cycle into the SRAM's 25 fF), placed by the IR repair stage 2 to 3
# um from the channel's M5 straps, so that its current ran along the M1 and M2 rails to them. The IR
# repair stage also puts each staging SRAM's clock buffer with its middle within 0.3 um of a VDD
# M5 strap (the VSS strap of the pair is 0.19 um beside it).
set clock_buffer_strap {M5 0.3}
# Release 1.3: the rows of each staging channel end at the SRAMs' halos between two M5 pairs of the
# grid, so that the rails' last 4 um on each side reach M5 only sideways. The drop peaked there, on
# VDD at the west side of the north channel (1.74% of the 1.8% share in the first layout with spares,
# at a clock leaf buffer among hold buffers) and on VSS at its east side. The grid takes one more
# pair 0.4 um inside each side of the channels, over the core's height.
set channel_edge_strap_inset 0.4
# With those pairs the channel's drop fell from 12.2 to 10.2 mV, and the worst VDD drop moved to the
# north-west staging SRAM (11.9 mV, 1.70%), whose middle lies 30 um and more from the nearest VDD
# bumps and outside every window of the IR repair stage, since the north band, unlike the south,
# had none. A second M7 strap over the staging SRAMs left it at 1.699%. The IR repair stage takes the
# north band as it takes the south, from the row of VDD bumps at its corners to the die's top edge.
set reinforce_north_band 1

# Timed flat at SS, the partitions' registers took the clock about 85 ps before the top's own (skew
# 89.7 ps of the 100 ps limit) with the one delay buffer at each partition's clock pin that release
# 1.1 needed, and the link_req_page outputs missed by up to 1.9 ps against the block's mean arrival
# (runs/grade_1ghz_2.rst). Each partition's clock pin gets a second buffer.
set partition_clock_delays 2
# Release 1.3: the delay buffers take numbered names when they go in, so they are held as the
# drivers of the partition's clock pins rather than by the names asked for (release 1.1 and 1.2 asked
# by name, which held none of them).
set hold_clock_delays_as_driven 1

# Spare groups (release 1.3), for a later change in metal alone: each is a name, a region that the
# floorplan finds, the point as shares of the region's width and height, and the clock of its
# flops. Nine lie in the middle band on a pitch of about 30 um, the north one of its middle column
# above the keep-out; one in the west channel by the access and verdict registers; one in the east
# channel by the APB registers (pclk) and the BIST controller. The staging channels have rows only
# between their SRAM columns, so each takes two groups in its east half, off the hot column at its
# west side, clear of the edge-strap bands and 20 um or more from the SRAMs' clock pins near their
# top edges, where the IR stage puts their clock buffers. The south channel's lower group lies by
# the remap_valid register at its pin, and the north channel's upper group by the link registers.
set spare_points {
  band_west_1   middle_band   0.17 0.15 clk_core
  band_west_2   middle_band   0.17 0.45 clk_core
  band_west_3   middle_band   0.17 0.75 clk_core
  band_middle_1 middle_band   0.5  0.15 clk_core
  band_middle_2 middle_band   0.5  0.45 clk_core
  band_middle_3 middle_band   0.5  0.95 clk_core
  band_east_1   middle_band   0.83 0.15 clk_core
  band_east_2   middle_band   0.83 0.45 clk_core
  band_east_3   middle_band   0.83 0.75 clk_core
  west_channel  west_channel  0.4  0.5  clk_core
  east_channel  east_channel  0.25 0.5  pclk
  north_link    north_channel 0.75 0.8  clk_core
  north_lower   north_channel 0.75 0.27 clk_core
  south_remap   south_channel 0.55 0.14 clk_core
  south_upper   south_channel 0.75 0.77 clk_core
}
set spare_points [lmap {name region x y clock} $spare_points {list $name $region $x $y $clock}]
# a group's cells are sought within this distance of its point
set spare_reach 8.0
