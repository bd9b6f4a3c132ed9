Top congestion 1: the north staging channel's mouth
===================================================

The repaired global route of the top overflowed on 171 gcells (237 tracks over the adjusted
capacity, at most 5 in one), all at the south end of the north staging channel, where the
keep-out's north edge met the north staging SRAMs (the map of rebuild 4,
``doc/images/pme_congestion_before.png``). The same spot held the top's worst static drop.

Cause
-----

The keep-out was 20 um wide and the channel between the staging columns 18 um, and the keep-out's
north edge stood 1.2 um below the SRAMs. Every wire that ran down the channel, the staging SRAMs'
data and address pins and the link ports above it, had to turn east or west in that 1.2 um strip
to pass the keep-out. The placement was also timing-driven, and its early slew repair, done on wire
estimates before the cells had spread, put about 9,400 buffers into the spine (see the record Top
cells 1), many of them in the same channel.

Changes
-------

Each change was judged at the repaired global route of the top, on the partition of rebuild 4 and
the flow of commit 41faea3 otherwise. The figures are the router's count of gcell edges over the
adjusted capacity after the repair, and the cells and timing of the routed top on extracted wires.

.. list-table::
   :header-rows: 1

   * - trial
     - edges over
     - tracks over
     - cells
     - setup SS (ps)
     - hold FF (ps)
   * - as before (rebuild 4)
     - 214
     - 237
     - 27,836
     - 59.1
     - 14.9
   * - keep-out 10.8 um lower
     - 72
     - 75
     - 28,000
     - 45.9
     - 15.5
   * - and placement not timing-driven
     - 31
     - 31
     - 25,682
     - 73.4
     - 15.2
   * - keep-out 16.2 um lower instead
     - 48
     - 49
     - 25,903
     - 78.3
     - 17.2
   * - channel 24 um, keep-out 5.4 um lower
     - 5
     - 5
     - 23,276
     - -5.6
     - 14.4
   * - channel 22 um, keep-out 10.8 um lower
     - 3
     - 3
     - 22,970
     - 77.3
     - 11.9
   * - channel 24 um, keep-out 10.8 um lower
     - 2
     - 2
     - 23,635
     - 61.5
     - 15.0
   * - and rows stopped 2 um short of the keep-out
     - 0
     - 0
     - 23,921
     - 62.1
     - 16.2

The remaining edges stood at the keep-out's corners, in gcells that the keep-out covers in part,
so the rows now stop short of it. The staging channel took the room that the frozen spine leaves
beside the staging columns. The keep-out stays 20 x 20 um in the spine and north of the die's
center (its center is now at 176.7 um of 296.2).

From the clean checkout of commit 41faea3 (the partition now with its IR repair stage, whose
timing views differ slightly) the incremental update of the repaired route left 3 edges 1 track
over at the keep-out's corners, and the route stage stopped as it now must. Fifty further rounds
of a fresh route left one edge, at the keep-out's north-west corner. Routability-driven placement
left one too. Rows stopped 4 um short of the keep-out and a placement density of 58% instead of
64% cleared it, with the repaired netlist routed afresh (commit 90a19c8). That is the layout of
this record.

Result
------

.. code-block:: text

   congestion_repaired.rpt: no gcell over the adjusted capacity
   timing: setup SS wns 79.6 tns 0.0, hold SS 29.5 tns 0.0, hold FF 7.3 tns 0.0, cells 21433, area 3207.5 um2

The map after the change is ``doc/images/pme_congestion.png``, beside the one before. Detailed
routing then ended with no violation. Timing, port skew and IR drop after the change are those of
the top's sign-off in the record Release 1.

Not done: the layer use of the 256-bit buses was left to the router. M7 carries 10% of its
capacity, and the channel's vertical wires could be steered onto it over the SRAMs if the channel
fills again.
