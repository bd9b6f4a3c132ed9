Grade 1 GHz, run 2: the grade's layouts, attempt by attempt
===========================================================

The first timing (``runs/grade_1ghz_1.rst``) set the work. This record lists each layout of the
grade that decided something: what changed against the one before, why, and what it gave. The
partition and the top were built with ``make backend-grade`` or its top alone (``make
grade-backend-pme``), some in side folders (``GRADE_PNR=build/pnr_1ghz_b`` and so on) so that a
sign-off run on the last layout could go on beside them. "Flow" figures are the flow's own timing
report after the finish stage (setup at SS, hold at FF, in ps), "flat" figures the own check
``flat-timing-grade`` (func at SS and FF), and the sign-off figures come from ``signoff run
signoff/pme_1ghz.toml`` on that layout with the groups named. Every setting named here is in
``flow/pme/grade_1ghz.tcl`` or ``flow/pme_slice/grade_1ghz.tcl`` with its reason, and each
procedure it calls is in ``flow/lib/grade.tcl``, ``flow/lib/checks.tcl``, ``flow/lib/ir_repair.tcl``
or the stage script.

Synthesis
---------

At 1.000 ns synthesis gave the partition 14,733 cells of 4,907.9 um2 (release 1.1: 4,907.2 um2) and
the top 15,031 cells of 14,470.7 um2 with its SRAMs (14,473.8 um2): both stay within the
starting utilization's tolerance on the frozen outlines (review finding R33), and the floorplan check
of the placed levels reads 53.01% and 51.79%.

Partition
---------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - P0
     - the period alone; pins placed anew
     - flow +54.4 / +23.4 ps, 19,513 cells. The frozen check failed: 347 pins and 280 pin orders
       differ from release 1.1's.
   * - P1
     - pins copied from release 1.1's final DEF (``copy_pins``)
     - flow +41.0 / +18.6 ps, 19,764 cells; sign-off passed all but ``ir``: 0.687% VDD and 0.664%
       VSS at the clock root buffer beside the clock pin, 4.4 um east of the grid's last M5 pair
   * - P2
     - one more M5 pair 1.2 um inside the east core edge (``extra_m5_offsets``)
     - flow +61.7 / +18.6 ps, 19,795 cells; sign-off passed all but ``record`` (no row yet): setup
       +65.1 ps, hold +20.3 ps, drop 0.350% VDD and 0.356% VSS, power 31.27 mW

Top
---

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - T0
     - the period alone, pins placed anew
     - global route +9.2 / -4.8 ps; the routing stage stopped on its congestion report, which held
       a marker of the incremental update although the final route had none (``tools/log_excerpts.rst``).
       The stage now clears the old markers first (``flow/pme/route.tcl``).
   * - T1
     - ``remap_valid`` register placed beside its south pin (R31), M5 pairs at half pitch over
       10.8 um bands at the north and south edges, port buffers padded by two sites (R30), hold
       margin 20 ps
     - 1,400 more hold buffers than T0 after the tree, and a one-track overflow in the north
       staging channel: the margin of 20 ps everywhere was dropped
   * - T2
     - hold margin 10 ps everywhere and 20 ps on ``link_rsp_*``
     - flow +17.6 / +10.6 ps, 22,576 cells; flat +1.4 / +10.6 ps. Pins not yet copied.
   * - T3
     - pins copied from release 1.1's final DEF
     - flow +7.6 / +7.0 ps, 23,425 cells; the tree's latency rose from 485 to 587 ps
   * - T4
     - the edge bands' straps found along the whole band (12 straps, 639 vias instead of 4)
     - flow -10.9 ps: the repair had turned the ``link_rsp_data`` port buffers into delay cells
       that drove the wire from the north edge with a 275 ps edge
   * - T5
     - the ``link_rsp_*`` port buffers held (``held_port_buffers``)
     - sign-off: setup -3.4 ps (``link_req_ready`` to the copy engine's page register), port skew
       55.3 ps of 50; ``link_rsp_data`` setup +44.7 ps and hold +14.4 ps
   * - T6
     - the partition P2; repair may spend more area (``area_per_period`` 20, as the repair's own
       report advised at -22 ps with 9,570 um2 free)
     - flow -10.3 / -0.5 ps: the partitions' ``scan_en`` pins, whose new view asks 516 ps of setup,
       missed by 44 ps in the flow's layout mode, which times shift paths at the core period
   * - T7
     - ``scan_en`` and ``test_mode`` timed over ten core cycles in the flow's layout mode, as in
       shift (``shift_only_inputs``)
     - flow +12.3 / +9.4 ps, 23,463 cells. Sign-off: slack, clocks and frozen pass; ``ir`` fails
       at 1.870% VDD in the north staging channel (111.5, 246.5 um), VSS 1.63%; flat -2.1 ps on
       ``link_rsp_data`` through five delay cells
   * - T8
     - 15 ps instead of 20 on ``link_rsp_*``
     - flow +12.4 / +8.9 ps; flat +0.5 / +8.9 ps; drop 1.924% VDD at the same spot, power 201.2 mW;
       4,531 hold buffers (release 1.1: 2,482), 1,284 of them on ``link_rsp_data``
   * - T9, T10
     - the response clock gate's clock pin moved one buffer up the tree (the registers behind it
       take the clock about 38 ps after the mean at FF); with and without the extra hold margin
     - more hold buffers, not fewer (5,804): the miss moved to the registers that the response
       registers feed; a one-track overflow in the final global route. Dropped.
   * - T11
     - a second M7 strap of each net halfway between the grid's own over the staging channels'
       column (``channel_strap_half_width`` 16 um)
     - flow +22.8 / +9.9 ps, 23,785 cells; sign-off slack and clocks pass; drop 2.060% VDD at the
       same spot (111.1, 246.0 um); flat -1.0 ps at ``link_req_page[16]``
   * - T12
     - a second delay buffer at each partition's clock pin (``partition_clock_delays``)
     - flat +38.5 / +2.2 ps, skew 74.8 ps (89.7 ps before)
   * - T13
     - T11 with each staging SRAM's clock buffer placed by the IR repair stage within 0.3 um of a
       VDD M5 strap (``clock_buffer_strap``): the BUFx16f sat 2 to 3 um from the channel's straps
       at the spot of the worst drop
     - drop 1.842% VDD (2.060% in T11); slack and clocks pass; flat -1.9 ps at
       ``link_req_page[16]``
   * - T14
     - T13 with T12's second partition clock buffer
     - flow +38.9 / +4.5 ps, 23,218 cells; flat +38.5 / +2.2 ps, skew 74.8 ps at SS; sign-off
       slack, clocks, power and ir pass: setup +47.0 ps, hold +3.4 ps at FF, port skew 43.0 ps of
       50, drop 1.786% VDD and 1.533% VSS, power 201.2 mW

T14 is the grade's layout. Its least hold slack at FF, +3.4 ps in sign-off and +2.2 ps flat, is not
on ``link_rsp_data`` (those inputs keep +18.4 ps of hold at FF and +66.1 ps of setup at SS) but on
``scan_in[20]`` into the first register of the APB scan chain, where the flow's hold repair left 4.5
ps of its 10 ps margin unrepaired. Its VDD drop keeps 0.014 points of the top's 1.8% share. Both are
listed as weak points in the README. Attempts T9 and T10 and the margin of 20 ps everywhere (T1)
were dropped; every other setting stands in the grade's settings file.

One run failed for a reason outside the design: the session's first ``make signoff`` of
releases 1.0 and 1.1 signed off ``pme_eco`` while the partition was being rebuilt beside it (to
content-equal files, but a new GDS write time), so ``levels`` found no partition run on the new
GDS and ``record`` then read 64.5 mW without the partitions. Release 3 ran every step in order and
passed. A rebuilt partition needs its own sign-off again before a top's.

T14 was built in a side folder; the release run of the grade (``runs/grade_1ghz_release.rst``)
builds it again from a clean checkout.
