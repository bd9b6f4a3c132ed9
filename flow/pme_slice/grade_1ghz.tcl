# 1 GHz grade of the partition (Specification, section Release 1.2): settings that change release
# 1.1's or add to them. Release 1.1's repair settings serve unchanged at 1.000 ns (runs/grade_1ghz_2.rst).

# The grade drops into release 1.1's place, so its pins are those of release 1.1's final layout
# rather than placed again for the new netlist.
set frozen_pins build/pnr/pme_slice/6_final.def

# The clock root buffer stands beside the clock pin at the east edge, 4.4 um east of the grid's last
# M5 pair, and carried the partition's deepest drop (0.687% VDD and 0.664% VSS, over the 0.6%
# share; runs/grade_1ghz_2.rst). The grid takes one more M5 pair 1.2 um inside the core's east edge.
set extra_m5_offsets {69.24}
