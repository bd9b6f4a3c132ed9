Tool messages in the run records
================================

The records of top back ends 1 and 2 and of partition back end 1 quoted the layout tool's own
log lines, with their message numbers, for the router's missing access points, for the repair's
crosstalk cures on nets into and over the partitions, and for the extraction's refusal of a
layout with shorts. Those lines now stand in the tools folder (Log excerpts, sections Top back
end 1, Top back end 2 and Partition back end 1), and the records describe the same events as
steps of the layout: detailed routing found no access point for 4,772, then 164, then 556 pins,
and the repair on global routes added 9,401 buffers on 8,943 nets. The table of runs names the
router's stop without its message number.

Nothing was run for this record. ``git grep`` for the four tool names and for message numbers
outside ``tools/`` finds nothing at commit ffbe1d3 and after.
