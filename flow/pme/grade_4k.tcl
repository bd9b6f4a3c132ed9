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
