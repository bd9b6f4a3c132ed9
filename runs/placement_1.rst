Placement 1: floorplan of both levels and partition orientation
===============================================================

The first floorplans followed the plan: one partition master with its pins grouped at
mid-height of its spine edge, copies placed R0 in the west column and MY in the east. Every
copy's pins then fell beside a staging band, about 2 um from the two stacked staging SRAMs,
which is the congestion that review finding R9 removed. No pin position on one master serves a
north and a south copy with R0 and MY alone.

The master's pins were moved to the south end of its spine edge, and the south copies are placed
MX (west) and R180 (east), so that all four pin groups face the middle band. The change was
entered in the review table as R17. The outline of each level is derived in the floorplan
script from the scan netlist's area, the SRAMs and the measured tap share.

.. list-table::
   :header-rows: 1

   * - figure
     - four entries (first run)
     - eight entries (commit aff252c)
   * - partition outline (um)
     - 68.580 x 137.160
     - 70.524 x 140.940
   * - partition utilization after taps
     - 52.96%
     - 53.01%
   * - top utilization after taps
     - 51.91%
     - 51.96%
   * - worst setup slack at SS, partition, placed (ps)
     - +49.4
     - +94.4
   * - worst setup slack at SS, top, placed (ps)
     - +9.1
     - +29.3
   * - channel between partitions (um)
     - 9.984
     - 9.852

Slack is taken after global placement with ideal clocks, scan flops, clock gates, 5% derates,
10% on the SRAMs and 35 ps of uncertainty, against the limit of -59 ps. At four entries the top's
worst path was the ``scan_en`` input timed at the core period, and the layout constraints now
give ``scan_en`` and ``test_mode`` no input delay, since they change only at the shift clock.
The partition's worst path runs from the table's stored tags through the stage-3 compare to the
pending way update. Every flop is on a chain (3,411 in the partition as four chains of 852 or
853). The top's figure at eight entries is from the run of commit 19fcd21.
