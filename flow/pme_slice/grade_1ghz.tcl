# 1 GHz grade of the partition (Specification, section Release 1.2): settings that change release
# 1.1's or add to them. Release 1.1's repair settings serve unchanged at 1.000 ns (runs/grade_1ghz_2.rst).

# The grade drops into release 1.1's place, so its pins are those of release 1.1's final layout
# rather than placed again for the new netlist.
set frozen_pins build/pnr/pme_slice/6_final.def

# The clock root buffer stands beside the clock pin at the east edge, 4.4 um east of the grid's last
# M5 pair, and carried the partition's deepest drop (0.687% VDD and 0.664% VSS, over the 0.6%
# share; runs/grade_1ghz_2.rst). The grid takes one more M5 pair 1.2 um inside the core's east edge.
set extra_m5_offsets {69.24}

# Spare groups (release 1.3), for a later change in metal alone: each is a name, a region that the
# floorplan finds, the point as shares of the region's width and height, and the clock of its
# flops. One group sits in each bank's pipeline between its SRAMs, one in the gap between the
# banks, three along the east strip that holds the migration table, the bank queues' outputs and
# the decay sweep, and one in each band south and north of the SRAMs, so that every register lies
# within about 30 um of a group.
set spare_points {
  south_pipeline south_pipeline 0.5  0.5  clk_core
  north_pipeline north_pipeline 0.5  0.5  clk_core
  bank_gap       bank_gap       0.35 0.5  clk_core
  east_south     east_strip     0.5  0.12 clk_core
  east_middle    east_strip     0.5  0.45 clk_core
  east_north     east_strip     0.5  0.8  clk_core
  south_band     south_band     0.3  0.5  clk_core
  north_band     north_band     0.3  0.5  clk_core
}
set spare_points [lmap {name region x y clock} $spare_points {list $name $region $x $y $clock}]
# a group's cells are sought within this distance of its point
set spare_reach 8.0
