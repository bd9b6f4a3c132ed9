Rebuild 1: make signoff from a clean checkout at the RTL freeze
===============================================================

A fresh clone of commit fb6b8ae, with an empty ``build/``, ran ``make signoff``: synthesis, floorplan
on the frozen outlines, grid, placement, scan, clock tree, routing, fill, GDS and per-corner views
of the partition, then the same for the top with the partition's views and GDS, then the
floorplan check, the whole sign-off of each level, and ``make own-checks``. The run took 18 min
22 s on this machine at four threads a tool, and ended ``ci: 4 passed, 0 failed``.

Both levels came out identical to the layouts of partition sign-off 3 and top sign-off 2: the
final DEF and the final netlist of each level are the same line for line (dates aside), and both
sign-off runs passed their ``record`` check against ``runs/signoff.csv``, 19 of 19 figures each.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis, partition
     - 14,738 cells, 3,411 registers, 4,907.2 um2 with the SRAMs (2,098.2 um2 of cells)
   * - synthesis, top
     - 14,622 cells, 4,609 registers, 14,441.7 um2 with the SRAMs (1,992.9 um2 of cells)
   * - floorplan, partition
     - area needs 70.092 x 140.400 um of core before taps; frozen 70.524 x 140.940 um taken;
       53.01% after taps
   * - floorplan, top
     - spine 96.36 um for the area, 88.50 um for the staging columns; frozen 96.336 um taken;
       core 239.544 x 294.030 um; 51.97% after taps; channels 9.816 um
   * - sign-off, partition
     - SIGNOFF PASS, 27 passed (lock not applicable: the clone has no locked copies beside it)
   * - sign-off, top
     - SIGNOFF OPEN, 28 passed, open power and ir (the ``tool:`` rows of ``signoff/pending``)
   * - scan shift
     - pass on the placed and routed netlists of both levels, all 21 chains
   * - four states after reset
     - pass
   * - SLVT share
     - pass
   * - flat timing, ``func`` and ``mbist``
     - pass: setup +64.9 ps at SS, +338.9 ps at FF; hold +47.8 ps at SS, +16.0 ps at FF
   * - flat timing, ``shift``
     - pass: setup +442.0 ps at SS, +820.8 ps at FF; hold +47.8 ps at SS, +16.0 ps at FF
   * - ``clk_core`` skew, flat
     - 81.8 ps at SS and 62.4 ps at FF over 18,085 clock pins, in every mode (limit 100 ps)
   * - failing cases of the own checks
     - each failed as it must; the flat-timing case read 172.7 ps of skew and -1.3 ps of hold

The worst paths of ``func`` and ``mbist`` are the same (setup from ``link_req_ready`` into the
copy engine's output line, hold from ``commit_req_q[3]`` to a frame register of the commit
pool), and so is the worst hold path of ``shift``. Flat hold at FF (+16.0 ps) is 1.4 ps better
than sign-off's top run with the partition's views (+14.6 ps).

The top's congestion map (``doc/images/pme_congestion.png``, ``make congestion-map``) is drawn
from this run's report of the routing step's last global route: 184 gcells over the adjusted
capacity by 236 tracks, at most 5 in one, all in the north staging channel next to the keep-out's
north edge and its corners. The router reports free tracks on all of them, and detailed routing
left no violation.
