Release 1.5: SRAM clock gates on release 1.1's flow
====================================================

Release 1.1's virus-window power, broken down from the sign-off runs of release 5
(``runs/flag_release.rst``) with ``make power-breakdown``, put 59.0 mW of the 91.4 mW of "logic"
power in the SRAMs' own Liberty power, 54.9 mW of it clock-pin energy that the SRAM views charge
on every edge. In the virus window ``ce_in`` is low on about 49% of the counter SRAMs' cycles and
76% of the staging SRAMs'. The first layout therefore gates each SRAM's clock with its chip enable
(``eco/sram_clock_gate.patch``) and keeps release 1.1's flow and settings otherwise
(Specification, section Release 1.5). It was built in the working checkout at commit 9835a54 and
met both goals, so no second layout was made.

Build
-----

``make lp-sources`` applied both patches to ``build/eco_lp/src``, and the partition's bench passed
on the patched RTL (``quick-pme_slice_lp``: lock, design, bench). Synthesis gave 14,840 cells and
4,918.8 um2 for the partition (release 1.1: 14,738 and 4,907.2) and 14,611 cells and 14,449.0 um2
for the top (release 1.1's patched top: 14,616 and 14,447.0), with 4 and 8 clock gates ``ICGx4``.
``make backend-lp`` then took both levels from the floorplan to GDS and timing views in 1 minute
40 seconds. The floorplan check read 53.12% and 51.71% starting utilization, inside the half point
of 53% and 52%. Each gate hung on the net of the register leaf buffer nearest to its SRAM:

.. code-block:: text

   clock: 4 macro clock pins taken off the net for the tree
   clock: g_bank\[0\].g_sram\[0\].u_sram.u_clock_gate hangs on clknet_3_1__f_clk_core beside clkbuf_leaf_19_clk_core
   clock: u_staging_buffer.g_macro\[7\].u_staging_sram.u_clock_gate hangs on clknet_7_3__f_clk_core beside clkbuf_leaf_65_clk_core

``make release-grid`` found every SRAM and partition where release 1.1 has it and the supply grid
equal to release 1.1's (20,979 supply shapes in the partition, 58,605 at the top).

Estimate and sign-off
---------------------

The make call ran through routing (the flow takes under two minutes), and the quick estimate was
read from the placed and clock-tree databases afterwards. The clock-tree estimate lay 3.2 mW under
the partition's goal and 23.8 mW under the top's, far more than the bias of +0.04 and -0.41 mW.

.. list-table:: Quick estimate of each stage against sign-off (mW)
   :header-rows: 1

   * - level
     - placed
     - clock tree
     - sign-off
     - goal
   * - partition
     - 21.06
     - 22.00
     - 21.96
     - 25.2
   * - top with its partitions (the partition's clock-tree estimate)
     - 135.63
     - 138.42
     - 138.43
     - 162.2

Both configurations passed sign-off in the working checkout. The first partition run failed only
``record``, since ``runs/signoff.csv`` had no row for ``pme_slice_lp``, and the first top run failed
only ``levels``, which reads the partition's verdict. Both were run again with ``--record`` and
without it, and gave ``SIGNOFF PASS pme_slice_lp: 30 passed`` and ``SIGNOFF PASS pme_lp: 33 passed``
with the same figures.

Power before and after
----------------------

.. list-table:: Virus-window power by group (mW), release 1.1 and release 1.5
   :header-rows: 1

   * - group
     - partition 1.1
     - partition 1.5
     - top 1.1
     - top 1.5
   * - SRAMs, Liberty
     - 9.807
     - 5.205
     - 19.779
     - 5.782
   * - clock tree buffers and inverters
     - 1.016
     - 0.858
     - 1.637
     - 1.531
   * - clock gates
     - 0.016
     - 0.043
     - 0.021
     - 0.048
   * - registers
     - 2.311
     - 2.320
     - 4.408
     - 4.437
   * - hold buffers
     - 0.076
     - 0.065
     - 0.433
     - 0.557
   * - combinational logic
     - 1.482
     - 1.465
     - 6.252
     - 6.250
   * - Liberty total
     - 14.708
     - 9.956
     - 32.528
     - 18.605
   * - fixed SRAM figures and partitions
     - 12.000
     - 12.000
     - 138.830
     - 119.826
   * - total
     - 26.708
     - 21.956
     - 171.358
     - 138.431

.. list-table:: Virus-window power by unit (Liberty mW; fixed figures apart)
   :header-rows: 1

   * - unit
     - 1.1
     - 1.5
   * - partition: counter SRAMs of both banks
     - 9.859
     - 5.286
   * - partition: counter banks, bank queues
     - 1.393, 0.902
     - 1.384, 0.940
   * - partition: ``u_table``, ``u_decay``, ``u_mbist``, ports
     - 1.539
     - 1.489
   * - partition: clock network
     - 1.016
     - 0.858
   * - top: ``u_staging_buffer`` with its SRAMs
     - 25.462
     - 11.541
   * - top: ``u_copy_engine``
     - 3.481
     - 3.595
   * - top: other units, ports and logic driving the partitions
     - 1.946
     - 1.938
   * - top: clock network
     - 1.637
     - 1.531

Each counter SRAM now draws 1.15 to 1.18 mW of internal power instead of 2.30 mW, and each staging
SRAM 0.56 to 0.59 mW. The four gates of a partition add 0.027 mW to its clock gates, and the eight
of the top another 0.027 mW. The rest moved by less than the layouts' own spread: the partition's
clock tree came out with 317 buffers against 280 and 0.16 mW less power, and the top's 0.1 mW less.

Timing, drop and cells
----------------------

.. list-table:: Sign-off figures, release 1.1 (release 5) and release 1.5 (this run)
   :header-rows: 1

   * - figure
     - partition 1.1
     - partition 1.5
     - top 1.1
     - top 1.5
   * - setup at SS
     - +125.3 ps
     - +91.7 ps
     - +131.1 ps
     - +88.4 ps
   * - hold at SS and FF
     - +44.1, +22.6 ps
     - +68.5, +25.9 ps
     - +27.0, +4.2 ps
     - +31.6, +10.4 ps
   * - port skew of ``clk_core`` at SS
     - 12.4 ps
     - 11.9 ps
     - 32.4 ps
     - 23.8 ps
   * - clock slew at register pins, TT
     - 39.0 ps
     - 40.2 ps
     - 37.8 ps
     - 38.3 ps
   * - static drop, VDD and VSS
     - 0.401%, 0.388%
     - 0.253%, 0.265%
     - 1.633%, 1.536%
     - 1.409%, 1.390%
   * - placed cells, cell area
     - 19,603, 2,755.8 um2
     - 19,823, 2,772.7 um2
     - 21,440, 3,208.1 um2
     - 22,448, 3,282.5 um2

The own checks (``make own-checks-lp``) passed: flat timing +76.1 ps setup at SS and +10.8 ps hold
at FF in func and mbist, shift +528.2 and +10.8 ps, ``clk_core`` skew 62.4 ps at SS and 31.8 ps at
FF; scan shift through all 4 and 21 chains, placed and routed; no unknown control output after each
reset in 28,460 samples; SLVT 0.03% of the partition's cells, 3.46% of the top's and 0.78% of the
block's; the floorplan and scan check; the grid check; the block's drop at 1.25 times the virus
power, 2.08% VDD and 2.07% VSS (release 1.1: 2.54% and 2.41%); and the gate-level BIST at 1.176 ns.
Each test on a broken input failed as it must. The first ``ir-block-grade`` failed because the top's
sign-off was being run again and its report was missing, and passed once it was there.

What limited the lever
----------------------

The gate's enable is a register a cycle away (``ce_q``) or the counter bank's chip-enable register
through the BIST select, and no path to a gate is among either level's worst paths. The gates take
the place of release 1.1's per-SRAM clock buffers, and a gate drives the SRAM's 25 fF more slowly
than the top's root cell did: the flow's final report puts the staging SRAMs' clock at 595.7 ps at
SS, now the latest sink of the top, where release 1.1's latest was a copy-engine register at
515.7 ps. Setup at SS fell by 34 ps in the partition and 43 ps at the top, on paths away from the
SRAMs: the input ``acc0_tag[9]`` into ``lane_tag[9]`` in the partition, and the commit counter
``u_commit_control.commit_count`` at the top.

The top took 3,936 hold buffers against release 1.1's 2,482 (2,092 after the tree and 1,844 more
after the global route, against 1,739 and 743), 0.12 mW more. The partition's views put its
outputs 10 to 14 ps later at FF than release 1.1's and its clock tree 17 to 22 ps longer, so the
spread between the trees moved. To separate that from the top's own new layout, release 1.5's top
was laid out once more, to the global route, against release 1.1's partition views (a scratch run
of the flow's stages with ``PNR_BLOCK_DIR`` on a copy of ``build/pnr/pme_slice``, not kept): it took
1,768 hold buffers after the tree and 3,766 after the global route. The partition's new views thus
account for about 320 of the tree stage's hold buffers, and most of the rest came with the top's
new placement and routing, whose hold repair at the global route keeps the 10 ps margin on many
more endpoints. The hold lever was not taken, since the goals are met without it.

Not done
--------

No other lever was tried. The bias was measured on one layout of each level.

The mutant draw of ``pme_lp`` is release 1.1's draw (the same 30 and 20 mutants) and left two
survivors where release 1.1's left one: release 1.1's flush count of the staging BIST, and
``u_slice0.u_mbist.check_issued`` stuck at 1, which release 1.1's bench run ``bist_fault`` caught.
The likely cause is the gate: a gated SRAM keeps its last read word through a cycle without
``ce_in``, where the SRAM model made it unknown, so a BIST compare in a cycle without a read sees a
good word. With the register stuck at 1 in all four partitions instead of one, the run
``reset_crossing`` fails on release 1.1's sources and on release 1.5's alike (Verilator, made by hand
from copies of ``mbist_slice.sv``), so the single-instance mutant was not reproduced outside
sign-off. The bench is locked for this release, so the survivor is listed, not mended.
