Top back end 2: first routed layout
===================================

With the block pins reachable (back end 1), ``make route-pme`` ran to the end three times, then
``make finish-pme``, ``make gds-pme`` and ``make flat-pme``.

Crosstalk cures over the partitions
-----------------------------------

The repair on global routes added 9,401 buffers on 8,943 nets, a third of the cells of the top.
They were the layout step's cures against crosstalk on 9,169 nets into and over hardened blocks
(the log lines are in the tools folder's Log excerpts, section Top back end 2). No limit of the
specification or of sign-off asks for them. The route hook now turns them off, and the same repair
added 3 buffers.

Router violations at the flipped partitions' pins
-------------------------------------------------

Every run left violations after its last round, and all of them stood at the spine edge of the two
flipped copies, around their pin columns::

  Violations left: 2286 Short on M7, 640 Lef58EolKeepOut on M7, 567 Lef58EolKeepOut on M6,
  517 Short on M6, 357 Cut Spacing on V6, 235 Cut Short on V6, ...
    627 at ( 168.52 143.28 ) - ( 168.95 143.55 ): more nets than tracks
    464 at ( 72.42 143.30 ) - ( 72.81 143.55 ): more nets than tracks
    234 at ( 168.77 139.39 ) - ( 168.80 143.59 ): more nets than tracks
    165 at ( 72.54 138.75 ) - ( 72.62 143.47 ): more nets than tracks

Each M6 pin of a flipped copy lies off its track and is reached by a via up to M7, and the pins are
69 nm long, so exactly one M7 track crosses the whole column of 165 pins. Their nets then compete
for that track, and no amount of routing clears it. The cure lies in the partition: its pins on one
horizontal layer alone (M4 or M6), which a flip about x keeps on the tracks at a suitable offset, or
south copies that are not flipped. Neither was done here, since both change the partition or the
floorplan of the plan.

The layout step's extraction refuses a layout with shorts, so the extraction hook keeps the
parasitics, and the layout is timed as it stands.

Figures
-------

Timing is on extracted wires. The overflow is that of the first global route, and the violations
are the router's count after its last round.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - cell area (um2)
     - router violations
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - crosstalk cures on
     - 39,279
     - 4,520.2
     - 2,816
     - not extracted
     -
     -
   * - cures off, tracks moved to pins
     - 30,072
     - 3,815.2
     - 4,327
     - not extracted
     -
     -
   * - cures off
     - 30,072
     - 3,815.2
     - 4,938
     - 72.2
     - 32.0
     - 14.9

The global route of the last run overflowed on 194 tracks of 174 gcell edges, 20% of the tracks in
use, and the router's checker found 4,925 violations on the filled layout.

Timed flat, with both levels' routed netlists and parasitics (``flat_ss.rpt``, ``flat_ff.rpt``),
setup at SS met by 72.2 ps and hold by 11.4 ps at SS and 14.0 ps at FF. The skew within
``clk_core`` was 122.8 ps at SS, over the specification's 100 ps, which back end 3 follows.
