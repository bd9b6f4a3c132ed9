# Release 1.6, the top around the partition with counters for 4,096 pages: settings that change
# release 1.1's or add to them.
set counter_sram fakeram_256x128

# The spine is sized afresh, and the staging columns with their 24 um channel set it, so the top
# starts below 52%. The floorplan check holds the top to the figure derived at the first synthesis,
# and placement keeps release 1.1's margin of 6 points over it.
unset frozen_spine_width
set starting_utilization 42.6

# The global route keeps a tenth of each layer for detailed routing instead of a quarter. The 256
# write nets of a staging band cross the channel on the SRAMs' write-data pin rows, past the via
# stacks of the channel's M5 straps, and from a quarter down to 0.12 the repaired route left one to
# seven gcells there, or at a partition's pin corner, a track over. From a tenth the detailed router
# ends with no violation after as many passes as release 1.5's top takes from a quarter.
set route_adjustment 0.10

# Hold at SS and FF on the link's response inputs: their registers sit behind the response clock
# gate and take the clock about 93 ps after the mean arrival that sign-off counts the input budgets
# from, and the flow, with both corners loaded, reads that mean 27 ps later than sign-off does. The
# first routed top met hold in the flow (+13.3 ps at SS) and missed it at sign-off by up to 10.8 ps
# on these inputs alone. Repair keeps 30 ps more on them, and their port buffers are held, as in
# the 1 GHz grade.
set input_hold_margins {clk_core link_rsp_* 30}
set held_port_buffers {link_rsp_*}
