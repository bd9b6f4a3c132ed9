Release 1.4: the transfer-error flag in metal on release 1.3's top
===================================================================

The change wires eight spares of the top's ``east_channel`` group into the transfer-error flag of
``STATUS`` bit 4 on release 1.3's final top, whose DEF and GDS were first checked against
``eco/release_1.3.sha256`` (Specification, section Release 1.4). It ran once in the working
checkout (``make eco-flag``, 54 s), and its result was signed off and checked there before the
release run. Its final DEF and GDS are the ones of ``eco/release_1.4.sha256``.

Spares and nets
---------------

The change script found each tapped net from the read data register of bit 4 and the APB
registers, and checked its driver and load count:

.. code-block:: text

   flag eco: local_data   _10800_        driven by _21249_ (AO332x1_ASAP7_75t_R), 2 loads
   flag eco: read_start   _10775_        driven by _21224_ (AND2x2_ASAP7_75t_R), 15 loads
   flag eco: load_enable  _10765_        driven by _21214_ (OR4x1_ASAP7_75t_R), 13 loads
   flag eco: load_enable_n _10766_        driven by _21215_ (INVx1_ASAP7_75t_SL), 22 loads
   flag eco: completion   _10759_        driven by _21208_ (AND4x1_ASAP7_75t_R), 2 loads
   flag eco: apb_rst_n    _10037_        driven by _20486_ (INVx1_ASAP7_75t_R), 9 loads
   flag eco: pslverr      net454         driven by _17988_ (INVx1_ASAP7_75t_R), 2 loads
   flag eco: paddr_5      net96          driven by input96 (BUFx3_ASAP7_75t_R), 4 loads
   spares: 225 cells and 30 tie nets held
   flag eco: 8 spares used, 17 nets to route

``_10765_`` is only read, to find its inverter ``_10766_``. The used spares are ``nand2_0``,
``nor2_0``, ``nor2_1``, ``inv_0``, ``inv_1``, ``aoi22``, ``oai22`` and ``flop_0`` of
``east_channel``, and the 17 rerouted nets are the seven new ``eco_*`` nets, the seven tapped or cut
nets, the spare flop's ``QN`` net and the group's two tie nets.

The edits ran inside an incremental session of the global router on the released database
(``global_route -start_incremental`` before them, ``-end_incremental`` after), which routed the nets
that they touched, and the guides were written. The detailed router then laid the 17 nets alone
along those guides, in a session read from the DEF with the 25,382 other routed nets held as
1,136,498 special shapes: 302 um of wire and 312 vias. Its first pass left three M2 spacing faults,
which its first repair pass cleared. Its closing check counted 820 "Rect Only" markers on M3, all on
``VDD`` and ``VSS``. The final layout, read back from the spliced DEF, gives the same report of the
flow's DRC check as release 1.3's top, line for line (820 "Rect Only" markers on the supply nets),
and no antenna violation. Sign-off's DRC deck passes both tops.

Two other ways of routing were run on the way. The first build routed the changed nets in the held
session with a plain global route (300 um, 309 vias, 17 nets rerouted, also signed off), before the
incremental global route was put in. A trial with the detailed route on the database itself, after
the same incremental global route, changed the wires of 18 nets, the 17 and ``_11023_``, a
neighbour; that is why the detailed route runs in the held session.

A release run started from commit 1ea9720, whose change still used the plain global route, was
stopped while it was still building the 850 MHz levels, when the incremental global route
was put in; it judged nothing. CI of that commit in a clean clone with an empty HOME passed 20 of 20
steps in 26 minutes, beside sign-off runs of the working checkout.

Altered paths
-------------

Setup at SS and hold at FF of each altered path, from each layout's extraction (``make
grade-flag-paths``); the specification lists them with the spares' cost.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - path
     - setup 1.3
     - setup 1.4
     - hold 1.3
     - hold 1.4
   * - ``_10800_`` to ``prdata_q[4]``
     - 5,676.4 ps
     - 5,477.8 ps
     - 53.2 ps
     - 96.9 ps
   * - ``paddr[5]`` to ``prdata_q[4]``
     - 5,558.8 ps
     - 5,498.8 ps
     - 105.9 ps
     - 63.4 ps
   * - read start to ``prdata_q[4]``
     - 5,901.8 ps
     - 5,686.8 ps
     - 88.2 ps
     - 101.0 ps
   * - ``response_data[4]`` crossing to ``prdata_q[4]``
     - 783.2 ps
     - 783.2 ps
     - none
     - none
   * - the new paths into the flag and from it
     - new
     - 5,572.1 ps worst
     - new
     - 36.6 ps worst

The flow's own timing of the whole top did not move: setup +46.8 ps at SS, hold +20.3 ps at SS and
+7.2 ps at FF, as on release 1.3's top. Flat timing with release 1.3's partition gave setup
+38.7 ps at SS and hold +7.2 ps at FF in ``func`` and ``mbist``, and ``clk_core`` skew of 81.5 ps at
SS and 48.2 ps at FF.

Checks
------

The first sign-off of the change, with release 1.3's bench in the patched copy, passed every check
but ``faults``, where all six faults survived because that bench did not read the flag, and
``record``, which lacked the configuration's row. The flag's cases were then added to the runs
``review``, ``pool``, ``resets`` and ``reset_crossing``, and each fault was seen to fail them:

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - fault
     - failing runs
     - first error
   * - release 1.3's RTL
     - review, pool, reset_crossing, resets
     - ``STATUS reads 00000004, the model expects bit 4 (ERROR) 1 and bits 31:5 clear``
   * - a flag that never clears
     - review, pool, reset_crossing
     - ``STATUS reads 00000010, the model expects bit 4 (ERROR) 0 ...``
   * - cleared by every read
     - review, pool
     - ``STATUS reads 00000000, ... expects bit 4 (ERROR) 1 ...``
   * - cleared by the core reset
     - resets, reset_crossing
     - ``STATUS reads 0000000e, ... expects bit 4 (ERROR) 1 ...``
   * - set by every completion
     - drain, pool, reset_crossing, resets, review
     - ``STATUS reads 00000014, ... expects bit 4 (ERROR) 0 ...``
   * - at bit 5
     - review, pool, reset_crossing, resets
     - ``STATUS reads 00000024, ... expects bit 4 (ERROR) 1 ...``

Equivalence proved the spare flop equal to the RTL's ``error_flag`` register, and ``frozen`` found
no change of the base layers, pins, pin order, outline or clock tree, with 0 cells added, removed,
moved or resized and 17 nets rerouted.

Three checks of the project needed mending on the way. The floorplan check asked the database for
a wire's shapes in a way that the layout tool does not offer, so it stopped on the first routed
layout it was given; it now walks the shapes with the database's iterator. The four-state bench's
check took two bits of a value, so a read of ``STATUS`` with bit 4 unknown passed; it now takes 32,
and the netlist with the flag flop's ``D`` open fails it (``apb_prdata unknown in 3 samples``). A
second build of the change in a folder named by its absolute path gave a GDS of other cell order,
because the GDS stream then found the partition's LEF, which a relative path does not; a second
build with the usual relative path matched the first byte for byte.

Sign-off and own checks in the working checkout
-----------------------------------------------

The last sign-off of the change in the working checkout, with ``--record``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       6 of 6 items passed
   SIGNOFF PASS pme_1ghz_eco: 32 passed; not applicable: antenna, record

Setup at SS is +61.8 ps against release 1.3's +59.9 ps, on the same path from ``link_req_ready``
into the copy engine. That input's budget is counted from the clock latency of its reference
register, which the coupling of the new wires moved 1.6 ps earlier (input external delay 1.0147
against 1.0163 ns); the path itself is unchanged. Hold at FF is +7.0 ps, port skew 33.0 ps, the
drop 1.599% on VDD and 1.407% on VSS, and power 200.95 mW, all as in release 1.3.

An earlier sign-off failed ``levels``: a make call in the working checkout had streamed release
1.3's partition GDS again, equal by digest but with a new time of writing, so no partition run had
judged that file. The partition's sign-off was run again on it (SIGNOFF PASS ``pme_slice_1ghz``),
and the top's then passed. The own checks of release 1.4 (``make grade-own-checks-flag``) gave:

.. code-block:: text

   scan shift pme: PASS
   xcheck: PASS                      (patched RTL, and the routed netlists)
   block with 4 partitions: 2012 SLVT of 101143 placed cells, 1.99%
   check_floorplan pme placed: clean
   check_spares pme 6_final: clean
   flat: func_ss clk_core skew 81.5 late, 71.8 early, over 18177 clock pins (limit 100.0)
   flat: func_ss setup wns 38.7 tns 0.0
   flat: func_ff hold wns 7.2 tns 0.0
   flat: shift_ss setup wns 370.5 tns 0.0
   gate bist pme pass: PASS          (and test_mode, stuck_counter, stuck_staging)
   ir-block: VDD 1.25 x (0.34957 + 1.5993) = 2.4361% (at most 3%)
   ir-block: VSS 1.25 x (0.35629 + 1.4066) = 2.2036% (at most 3%)
   used_still_tied: FAIL: used spare spare_east_channel_nand2_0/A is still on spare_east_channel_low
   unused_untied: FAIL: spare_east_channel_nand2_1/A is on eco_status_read_n, not spare_east_channel_low
   lost_hold: FAIL: spare_east_channel_nand2_0 lost its hold
   test-xcheck-netlist-flag: FAIL: apb_prdata unknown in 3 samples, first at 693.300 ns (power-up)

The flat figures are release 1.3's within 0.1 ps.
