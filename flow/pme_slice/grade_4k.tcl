# Release 1.6, the partition with counters for 4,096 pages on fakeram_256x128: settings that change
# release 1.1's or add to them.
set counter_sram fakeram_256x128
set macro_masters [list $counter_sram]

# The outline is sized afresh from the netlist at 53% and 1:2, and the pins are placed afresh.
unset frozen_core

# Each bank's two SRAMs still face each other across the bank's pipeline, since they share its
# address and write data and their read data meet in its 128-bit select. At 84 um each, the two banks
# fill the core's height, so they stand against the north and south core edges and the gap between
# them takes what is left.
set banks_at_core_edges 1

# Each counter SRAM's clock gate hangs on the net above the register leaf buffer nearest to it, so
# that the gate's delay stands in for the leaf buffer's and hold repair does not pay for it (review
# finding R53).
set sram_gate_levels_up 1
