Release 3: release 1.2, the 1 GHz grade, from a clean checkout
===============================================================

The release run of release 1.2: a clone of commit 80f4188 beside the locked limits, with an empty
``build/``, run as ``make signoff SIGNOFF_FLAGS=--release`` (70 minutes on this machine). It builds
both levels of releases 1.0 and 1.1 and signs them off, runs their own checks, builds release 1.1
(the ECO), checks release 1.0's and release 1.1's layouts against their committed digests, builds
the 1 GHz grade from release 1.1's patched sources, signs off both of its levels and runs its own
checks. The lines of the grade's sign-off reports are in ``runs/signoff_reports.rst``.

.. code-block:: text

   SIGNOFF PASS pme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme: 31 passed; not applicable: frozen, antenna, faults
   layout digest: pass, 5 layouts
   SIGNOFF PASS pme_eco: 33 passed; not applicable: antenna
   layout digest: pass, 2 layouts
   test-release-1.1-layouts: FAIL: pme_eco/6_final.def differs from the released layout (...)
   test-release-1.1-layouts: pass
   SIGNOFF PASS pme_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_1ghz: 32 passed; not applicable: antenna, faults
   ci: 13 passed, 0 failed

Every configuration ran with ``--release`` (the release bars, nothing open), ``signoff/pending``
is empty and there is no ``tb/pending``. The release layouts of both levels of release 1.0 and the
final DEF and GDS of release 1.1 equal their committed digests. ``own-checks``, ``own-checks-eco``
and ``own-checks-grade`` passed with every test of a check seen to fail on its broken input.

Releases 1.0 and 1.1
--------------------

The three configurations give the verdicts, item counts and figures of release 2
(``runs/release_2.rst``): setup +125.3, +130.1 and +131.1 ps, hold at FF +22.6, +5.1 and +4.2 ps,
port skew 12.4, 32.4 and 32.4 ps, drop 0.401% and 1.633% VDD, power 26.71 and 171.36 mW.

The grade
---------

Both levels of the grade were built again in the run, and their final DEFs are byte for byte those
of layout T14 of ``runs/grade_1ghz_2.rst``, whose sign-off rows ``runs/signoff.csv`` holds; the
``record`` check found every figure within 2% of them.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - partition ``pme_slice_1ghz``
     - top ``pme_1ghz``
   * - setup at SS
     - 0 or more
     - +65.1 ps (``acc0_tag`` to the lane tag)
     - +47.0 ps
   * - hold at SS and FF
     - 0 or more
     - +50.7 and +20.3 ps
     - +15.0 and +3.4 ps (``scan_in[20]`` into the APB chain's first register)
   * - port skew of ``clk_core`` at SS
     - 50 ps
     - 9.7 ps
     - 43.0 ps (``u_copy_engine.response_tag[6]``)
   * - ``frozen``: outline, pins, pin order against release 1.1's final layout
     - no change
     - 0, 0 and 0 changes
     - 0, 0 and 0 changes
   * - static drop at the virus load, VDD and VSS
     - 0.6% and 1.8%
     - 0.350% and 0.356%
     - 1.786% and 1.533%
   * - power at the virus load
     -
     - 31.27 mW
     - 201.2 mW with the four partitions
   * - cells synthesized and placed (taps and fillers left out)
     - 
     - 14,729 and 19,795
     - 15,019 and 23,218
   * - starting utilization on the frozen outline
     - 53% and 52%
     - 53.01%
     - 51.79%

Own checks of the grade (``make own-checks-grade``):

.. code-block:: text

   flat: func_ss clk_core skew 74.8 late, 66.2 early, over 18085 clock pins (limit 100.0)
   flat: func_ss setup wns 38.5 tns 0.0
   flat: func_ss hold wns 14.3 tns 0.0
   flat: func_ff clk_core skew 47.9 late, 42.1 early, over 18085 clock pins (limit 100.0)
   flat: func_ff setup wns 209.8 tns 0.0
   flat: func_ff hold wns 2.2 tns 0.0
   flat: shift_ss setup wns 359.1 tns 0.0        (mbist as func)
   flat: shift_ff hold wns 2.2 tns 0.0
   scan shift pme_slice: PASS (placed and routed), scan shift pme: PASS (placed and routed)
   xcheck: clk_core period 1.000 ns, 28144 samples, 0 unknown (patched RTL and routed netlists)
   top build/pnr_1ghz/pme/6_final.def: 1723 SLVT of 23218 placed cells, 7.42%
   block with 4 partitions: 2135 SLVT of 102398 placed cells, 2.09%
   check-floorplan: utilization: 53.01% (partition), 51.79% (top); channel 9.816 um; keep-out 20 x 20 um
   ir-block: VDD 1.25 x (0.34957 + 1.7859) = 2.6693% (at most 3%)
   ir-block: VSS 1.25 x (0.35629 + 1.5327) = 2.3612% (at most 3%)
   gate bist pme_slice and pme: pass, test_mode, stuck counter bit, stuck staging bit: PASS
   bench-0996: twelve runs pass; virus window 2988 ns, 3000.0 cycles of 0.996 ns
   test-bench-0996: release 1.0's RTL fails both interlock cases: pass

``make handoff-grade`` then wrote release 1.2's views, 24 files, in ``build/handoff_1ghz/``.

Thin margins and what was not run
---------------------------------

- Hold at FF is +3.4 ps at sign-off and +2.2 ps flat, on ``scan_in[20]`` into the first register
  of the APB scan chain, where the flow's repair left 4.5 ps of its 10 ps margin. The
  ``link_rsp_data`` inputs, release 1.1's closest, keep +18.4 ps of hold and +66.1 ps of setup.
- The top's VDD drop keeps 0.014 points of its 1.8% share, at the north staging channel.
- The gate-level BIST benches run ``clk_core`` at their own 1.176 ns, without timing.
- CI of commit 80f4188 in a clean clone with an empty HOME: 15 of 15 steps passed in 22.5 minutes
  (it ran beside this release run).
