Release 1.6: first layouts of the derivative with 4,096 pages per slice
=========================================================================

Both levels of the derivative were synthesized from the patched copy ``build/eco_4k``
(``eco/pages_4k.patch`` after release 1.1's and release 1.5's patches), floorplanned at their
derived outlines, placed, and judged at placement and global route before routing
(Specification, section Release 1.6). The partition then ran to its views, and the top was routed
four times, for two hold misses that the flow did not see and a drop over the top's share.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - standard cells (um2)
     - SRAMs (um2)
     - synthesis estimate
   * - partition
     - 15,083 (release 1.5: 14,840)
     - 3,409
     - 2,081.0 (release 1.5: 2,109.8)
     - 4 x 16.72 x 84.0 = 5,617.9
     - met, 2 ps to spare
   * - top, own logic
     - 14,624
     - 4,609
     - 2,000.1
     - 8 x 33.25 x 46.8 = 12,448.8
     - met, 20 ps to spare

Floorplan
---------

.. code-block:: text

   outline: cells as scan flops 2443.7 um2, SRAMs 5617.9 um2
   outline: taps 0.56% of the core, core 15372.3 um2, 87.696 x 175.500 um
   banks: 4.56 um between the banks, from 86.16 to 90.72 um
   utilization after taps: 52.93%
   outline: spine 76.83 um for area, 94.50 um for the staging columns, 94.500 um taken
   outline: core 272.052 x 363.150 um, channel between partitions 9.816 um
   utilization after taps: 42.61% of 35691.4 um2
   bumps: 34 supply bumps, 102 VDD and 102 VSS points on M9

The floorplan check passes at 52.93% and 42.61% and failed, as it must, on a copy of the settings
that states 45.0% for the top. Its test of a counter SRAM turned with its pins to the die edge first
failed for the wrong reason: read from a DEF, the core came from the rows, and no row reaches the
west edge once the banks fill the partition's height. The check now takes the die less the level's
margin for a DEF, which gives the same core on the placed DEFs of releases 1.0, 1.3 and 1.5.

Placement, clock tree and global route
--------------------------------------

.. list-table:: Setup at SS and hold at SS and FF in the flow (ps)
   :header-rows: 1

   * - stage
     - partition
     - top
   * - placed, ideal clocks
     - +68.4
     - -1,709.0 (release 1.5: -546.1; the top's placement repairs nothing)
   * - clock tree, repaired
     - +133.5, +35.1, +30.0
     - +80.9, +26.0, +10.0
   * - global route, repaired
     - +122.1, +52.4, +30.0
     - +77.3, +18.2, +10.6
   * - routed and extracted
     - +129.5, +55.7, +24.4
     - +49.6, +9.9, +3.2 (fourth layout)

At the repaired global route the worst setup paths were ``scan_in[2]`` to
``g_bank[0].u_counter.trigger_level[0]`` (+122.1 ps) in the partition and
``u_commit_control.abort_q[1]`` to ``abort_count[31]`` (+77.3 ps) at the top. The partition's global
route had no gcell over capacity (usage 14.68%, M4 the fullest at 20.37%), and its detailed route
ended with no violation.

The top's repaired global route left one to seven gcells a track over at the reserve of a quarter
and every value down to 0.12: in the south staging channel on the write-data pin rows of the lower
SRAM pair, and at the south-west partition's pin corner. The 256 write nets of a band cross the
channel there to the other column, past the via stacks of the M5 straps, and the south band's write
registers (``u_staging_buffer.g_band[1].wd_q``) sit in the north channel, about 240 um away, as in
release 1.5, whose route overflows there at a reserve of 0.30. Placement density, the clock gates'
feed level, a 26 um channel, the staging groups moved against the middle band, vias on the track
grid, more congestion rounds and lower reserves on single layers each left one to seven gcells.
From a reserve of 0.11 every route ended clean, and the top keeps a tenth
(``flow/pme/grade_4k.tcl``). Its detailed route went from 2,450 violations to none in six passes,
as release 1.5's top does from a quarter.

Hold misses the flow did not see
--------------------------------

The first routed top met hold in the flow (+12.9 ps at SS) and missed it at sign-off on the link's
response inputs:

.. code-block:: text

   fail hold/func/SS: -0.010813 ns (at least 0), link_rsp_valid to u_copy_engine.response_valid$_SDFF_PP0_/D
   fail hold/func/FF: -0.008312 ns (at least 0), link_rsp_data[247] to u_copy_engine.response_data[247]$_DFF_P_/D; 30 of 12064 endpoints miss

The input budgets count from the mean clock arrival of the top's registers. Sign-off placed the
input's external delay at 474.8 ps, the flow at 501.5 ps, and the capturing registers at the north
end of the copy engine take the clock at 568 ps. With 30 ps more hold repair on ``link_rsp_*`` the
second top passed sign-off's slack check, and the flat timing check then missed hold by 29.1 ps at
SS on ``link_req_ready``, whose reference there, a partition register at 459.9 ps, lies another
15 ps earlier, because the flat mean takes in the partitions' registers. The third top keeps 45 ps
more on ``link_rsp_*`` and ``link_req_ready``, with their port buffers held, and passes both
(flat hold +15.8 ps at SS and +3.4 ps at FF). It took 22,867 cells against the first's 22,459.

The third top then missed the top's drop share at sign-off:

.. code-block:: text

   fail drop/VDD: 1.8227 % (at most 1.8), 12.8 mV at input387 (146.691, 363.69)
   fail drop/VSS: 1.881 % (at most 1.8), 13.2 mV at input387 (146.691, 363.96)

``input387`` is one of the link's port buffers, now held at the north core edge, where the grid is
weakest and the response data toggle every beat at the virus load. This is the case of review
finding R30 in the 1 GHz grade, and the fourth top takes that grade's cure: a second M5 pair between
each two of the grid's own over a band of 10.8 um at each edge (16 straps and 770 vias) and two free
sites on each side of every port buffer. The bump list is unchanged. The fourth top has 23,050
cells, setup +49.6 ps at SS in the flow, its worst path now from ``link_req_ready``, and flat
timing passes with hold +9.6 ps at SS and +2.8 ps at FF and a skew of 68.4 ps at SS.

Hold buffers by endpoint group
------------------------------

``make hold-buffers`` (``scripts/hold_buffers.py``) follows every chain of hold buffers in the final
netlists to the pins that it delays; release 1.6's top is the fourth. Release 1.5's final layouts are counted the same way
(``make hold-buffers HOLD_PNR=build/pnr_lp HOLD_SRAM=fakeram_256x64``).

.. list-table::
   :header-rows: 1

   * - endpoint group
     - partition, release 1.5
     - partition, release 1.6
     - top, release 1.5
     - top, release 1.6
   * - register scan inputs
     - 2,866
     - 2,913
     - 1,196
     - 1,024
   * - register data inputs
     - 404
     - 285
     - 1,501
     - 1,861
   * - SRAM pins
     - 194
     - 103
     - 1,237
     - 1,560
   * - output ports and other
     - 2
     - 3
     - 2
     - 0
   * - in all
     - 3,468
     - 3,306
     - 3,936
     - 4,445

In the partition most hold buffers sit on scan inputs, where neighbouring flops of a chain meet
across the tree's skew in shift mode. The SRAM pins lost half of theirs when each counter SRAM's
clock gate was fed one buffer up the tree (R53): at the leaf the counter SRAMs' clocks arrived 22 to
47 ps after the registers' mean at SS, and one level up 16 ps before to 8 ps after it. At the top the
staging SRAMs' write data take the most, from the staging buffer's registers: the gates put the
staging SRAMs' clocks 40 to 46 ps (south group) and 66 to 75 ps (north group) after the registers'
mean. Fed one level up, the top's gates cut the buffers at those pins from 401 to 318 at the global
route but raised the total from 3,825 to 4,071 and cost 52 ps of setup, so the top keeps release
1.5's gates and this part of R53 stays open. The rise in register data inputs against release 1.5
is the 45 ps kept on the link's inputs, whose registers sit at the north end of the copy engine,
and the fourth top, with its edge straps and port-buffer spacing, has 1,560 at the staging SRAMs'
pins against the third top's 1,347, a change not traced further.

Sign-off in the working checkout
--------------------------------

On the final layouts (the fourth top), with the bench's stuck-bit run on every slice's counter
SRAM 2, both levels pass their whole sign-off in the working checkout: ``pme_slice_4k`` with
30 checks (setup +141.1 ps, hold +62.9 and +22.1 ps at SS and FF, drop 0.371% and 0.205%, power
23.70 mW, mutants 100%), and ``pme_4k`` with 31 (setup +36.2 ps, hold +10.8 and +4.3 ps, drop
1.297% and 1.482%, power 146.6 mW, mutants 96.7% with the staging flush count the only survivor,
12 of 12 faults caught). Their figures are recorded in ``runs/signoff.csv`` and their report lines
are in ``runs/signoff_reports.rst``. The own checks pass on the same layouts: flat timing (setup
+31.5 ps, hold +9.6 and +2.8 ps, skew 68.4 and 50.6 ps), scan shift through every chain, the
four-state check, SLVT share (0.68% of the block), the floorplan check, the block's drop at 1.25
times virus power (2.08% and 2.11%) and the gate-level BIST at 1.176 ns, each with its test. The
release run of ``make signoff-release-1.6`` is ``runs/pages_release.rst``.

Before the bench's stuck-bit run covered every slice, ``pme_4k``'s draw left mutant 8 alive, the
counter BIST's compare in ``u_slice0`` stuck at no difference, since the run stuck a bit in slice 2
alone; it is now caught in ``bist_fault``.

What failed on the way or stays unchecked
-----------------------------------------

- The first placement stopped on the partition's derate of ``*/fakeram_256x64``, which matches
  nothing in the derivative; the derate now names ``*/fakeram_256x*``.
- The design check of both configurations failed until the design files named
  ``fakeram_256x128`` (``scripts/grade_design.py --macro``).
- The reserve of a tenth at the top rests on the detailed route of this netlist; a later netlist
  may need it checked again.
- The third top's flat skew at SS was 91.5 ps against the limit of 100 ps; the fourth's is 68.4 ps.
- A disk that filled during the sign-off runs stopped the first runs of the release and the top's
  sign-off; they were started again from the beginning.
