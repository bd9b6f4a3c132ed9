Release 4: release 1.3, the grade with spare cells, from a clean checkout
========================================================================

The release run of release 1.3: a clone of commit fe7d600 with an empty ``build/``, run as ``make
signoff SIGNOFF_FLAGS=--release`` (64 minutes on this machine, beside a CI run for its first 27).
It builds and signs off both levels of releases 1.0 and 1.1 and runs their own checks, checks
their layouts against the committed digests, builds the 1 GHz grade with its spare groups, checks
its final DEF and GDS against ``eco/release_1.3.sha256``, signs off both of its levels and runs its
own checks. The lines of the grade's sign-off reports are in ``runs/signoff_reports.rst``.

.. code-block:: text

   SIGNOFF PASS pme_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme: 30 passed; not applicable: lock, frozen, antenna, faults
   layout digest: pass, 5 layouts
   SIGNOFF PASS pme_eco: 32 passed; not applicable: lock, antenna
   test-release-layouts: pass
   layout digest: pass, 2 layouts
   test-release-1.1-layouts: pass
   layout digest: pass, 4 layouts
   test-release-1.3-layouts: pass
   SIGNOFF PASS pme_slice_1ghz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_1ghz: 32 passed; not applicable: lock, antenna
   ci: 15 passed, 0 failed

Every configuration ran with ``--release``, and ``signoff/pending`` is empty. The clone stood
without the locked limits beside it, so ``lock`` had nothing to compare there; the runs of the same
configurations on layouts L1 and L4 in the working checkout (``runs/grade_1ghz_spares_1.rst``)
passed it. ``own-checks``, ``own-checks-eco`` and ``own-checks-grade`` passed, with every test of a
check seen to fail on its broken input.

Releases 1.0 and 1.1
--------------------

The three configurations give the figures of release 3: setup +125.3, +130.1 and +131.1 ps, hold
at FF +22.6, +5.1 and +4.2 ps, port skew 12.4, 32.4 and 32.4 ps, drop 0.401% and 1.633% VDD, power
26.71 and 171.36 mW. Their benches now carry the virus run's copy-activity check and the APB reads
with ``pclk`` drifting, and pass.

Release 1.3
-----------

Both levels were built again in the run. Their final DEF and GDS equal the committed digests,
which were written from layout L4 of ``runs/grade_1ghz_spares_1.rst`` (the partition of L1), and
the ``record`` check found every figure within 2% of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - partition ``pme_slice_1ghz``
     - top ``pme_1ghz``
   * - setup at SS
     - 0 or more
     - +58.0 ps (``u_table.retire_count[17]`` to ``u_table.state[5]``)
     - +59.9 ps (``link_req_ready`` to ``u_copy_engine.output_page[27]``)
   * - hold at SS and FF
     - 0 or more
     - +44.6 and +21.9 ps
     - +20.3 and +7.0 ps (a scan shift path inside the copy engine)
   * - port skew of ``clk_core`` at SS
     - 50 ps
     - 12.6 ps
     - 33.0 ps (``u_commit_control.remap_valid``)
   * - ``frozen``: outline, pins, pin order against release 1.1's final layout
     - no change
     - 0, 0 and 0 changes
     - 0, 0 and 0 changes
   * - static drop at the virus load, VDD and VSS
     - 0.6% and 1.8%, 0.1 point kept
     - 0.350% and 0.356%
     - 1.599% and 1.407%
   * - power at the virus load
     -
     - 31.20 mW
     - 200.95 mW with the four partitions
   * - cells synthesized and placed (taps and fillers left out)
     -
     - 14,729 and 19,718, of which 136 spares
     - 15,019 and 22,271, of which 255 spares
   * - mutants caught, all and control
     - 85% and 70%
     - 100% and 100%
     - 96.7% and 100% (the staging BIST's flush count survives)
   * - faults
     -
     -
     - ``copies_nothing`` fails the bench

Own checks of the grade (``make own-checks-grade``):

.. code-block:: text

   flat: func_ss clk_core skew 81.6 late, 71.8 early, over 18177 clock pins (limit 100.0)
   flat: func_ss setup wns 38.7 tns 0.0
   flat: func_ss hold wns 20.3 tns 0.0
   flat: func_ff clk_core skew 48.2 late, 42.1 early, over 18177 clock pins (limit 100.0)
   flat: func_ff setup wns 215.4 tns 0.0
   flat: func_ff hold wns 7.2 tns 0.0
   flat: shift_ss setup wns 370.5 tns 0.0        (mbist as func)
   flat: shift_ff hold wns 7.2 tns 0.0
   scan shift pme_slice: PASS (placed and routed), scan shift pme: PASS (placed and routed)
   pme_slice: 3427 scan flops at this level, 0 on no chain
   pme: 4639 scan flops at this level, 0 on no chain
   xcheck: clk_core period 1.000 ns, PASS (patched RTL and routed netlists)
   block with 4 partitions: 2012 SLVT of 101143 placed cells, 1.99%
   check-floorplan: spares: 8 groups, 136 cells of 136, 120 of 120 held, 16 flops not held, 16 of 16 tie nets held
   check-floorplan: utilization: 53.01% (cells 2460.5, macros 2809.0, over 9939.7 um2)
   check-floorplan: utilization: spares 16.7 um2 apart, 0.17% more
   check-floorplan: spares: 15 groups, 255 cells of 255, 225 of 225 held, 30 flops not held, 30 of 30 tie nets held
   check-floorplan: utilization: 51.79% (cells 2753.7, macros 12448.8, over 29356.3 um2)
   check-floorplan: chain: 4639 of 4639 scan flops on the level's own chains, 30 of 30 spare flops among them
   ir-block: VDD 1.25 x (0.34957 + 1.5993) = 2.4361% (at most 3%)
   ir-block: VSS 1.25 x (0.35629 + 1.4066) = 2.2036% (at most 3%)
   gate bist pme_slice and pme: clk_core period 1.000 ns; pass, test_mode, stuck counter bit, stuck staging bit: PASS
   bench-0996: twelve runs pass; virus window 2988 ns, 3000.0 cycles of 0.996 ns
   6_final: region core           8 groups,  3411 registers, farthest  24.1 um, limit 30 um
   6_final: region middle_band    9 groups,  2638 registers, farthest  21.3 um, limit 30 um
   6_final: region west_channel   1 groups,   266 registers, farthest  29.2 um, limit 30 um
   6_final: region east_channel   1 groups,   122 registers, farthest  16.5 um, limit 30 um
   6_final: region north_staging  2 groups,   910 registers, farthest  25.8 um, limit 45 um
   6_final: region south_staging  2 groups,   673 registers, farthest  30.6 um, limit 45 um
   test-check-spares: lost_hold, lost_tie_hold, missing_group, tied_scan_enable, moved_group: pass
   test-virus-copies: BENCH ERROR ... virus window: 0 link response beats taken in 3000 cycles, the specification's minimum is 2800
   test-virus-copies: pass

The spare check passed at every stage of both levels. ``make handoff-grade`` then wrote release
1.3's views, 24 files, in ``build/handoff_1ghz/``; the routed netlists hold 585 lines naming spares
at the top and 312 in the partition.

Thin margins and what was not run
---------------------------------

- Hold at FF is +7.0 ps at sign-off and +7.2 ps flat, on scan shift paths of the copy engine;
  ``scan_in[20]`` keeps +29.8 ps.
- The west channel's farthest register lies 29.2 um from its group, 0.8 um inside the reach.
- CI of commit bc09152, which differs from fe7d600 only in CI's steps, in a clean clone with an
  empty HOME: 19 of 19 steps passed in 18.7 minutes, beside this run.

CI before the release run
-------------------------

CI of commit 16d5f24 in a clean clone failed 10 of its 19 steps: every step of the grade's
partition stopped in the floorplan, which copies the pins of the routed 850 MHz partition
(``build/pnr/pme_slice/6_final.def``), and CI had built no such layout before them. Commit bc09152
runs the 850 MHz top's early sign-off first, which routes that partition for its views, and keeps
that sign-off at 850 MHz, since the grade's top takes its pins from release 1.1's final top. CI then
passed, above.

Code changed after the release run
----------------------------------

Commit ad0368f changes how the top's cts stage finds the driver of each partition's clock pin
(the flow's own ``net_driver`` in place of a loop written again). The grade's top, rebuilt from the
cts stage of this run's layouts with that commit, equals ``eco/release_1.3.sha256`` in all four
layouts, and the spare check and its tests give the same verdicts.
