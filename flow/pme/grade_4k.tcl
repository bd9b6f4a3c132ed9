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

# Hold at SS and FF on the link's inputs: their registers sit at the north end of the copy engine,
# behind its clock gates, and take the clock about 90 to 100 ps after the mean arrival that the
# input budgets count from. The flow, with both corners loaded, reads the top's mean 27 ps later than
# sign-off does, and flat timing, whose mean takes in the partitions' registers, reads it another
# 15 ps earlier. The first routed top met hold in the flow (+13.3 ps at SS), missed it at sign-off by
# up to 10.8 ps on link_rsp_*, and, with 30 ps kept there, missed it in flat timing by up to 29.1 ps
# on link_req_ready. Repair keeps 45 ps more on the link's inputs, and their port buffers are held,
# as in the 1 GHz grade.
set input_hold_margins {clk_core link_rsp_* 45 clk_core link_req_ready 45}
set held_port_buffers {link_rsp_* link_req_ready}

# The link's port buffers, held at the north core edge for the hold margin above, carry the response
# data's toggling at the virus load where the grid is weakest, and with them the top's drop reached
# 1.82% (VDD) and 1.88% (VSS) at input387 by the north edge. As in the 1 GHz grade (review finding
# R30), the grid takes a second M5 pair between each two of its own over a band of each edge, and the
# port buffers keep two free sites on each side.
set edge_strap_band 10.8
set port_buffer_padding 2
