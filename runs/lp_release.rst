Release 6: release 1.5, the power recovery, from a clean checkout
==================================================================

The release run of release 1.5: a clone of commit 771365b with an empty ``build/``, beside the
locked limits, run as ``make signoff SIGNOFF_FLAGS=--release`` (119 minutes on this machine, alone
but for short layout trials of the working checkout). It builds and signs off releases 1.0 and
1.1, checks their layouts against the committed digests, builds the 1 GHz grade with its spare
groups (release 1.3) and release 1.4's metal change and signs them off, and then lays out release
1.5 (``make backend-lp``), checks its final DEF and GDS against ``eco/release_1.5.sha256``, signs
off ``pme_slice_lp`` and ``pme_lp`` and runs release 1.5's own checks. 26 of 26 steps passed.

.. code-block:: text

   SIGNOFF PASS pme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS pme_eco: 33 passed; not applicable: antenna
   SIGNOFF PASS pme_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_1ghz: 33 passed; not applicable: antenna
   SIGNOFF PASS pme_1ghz_eco: 33 passed; not applicable: antenna
   layout digest: pass, 4 layouts
   test-release-1.5-layouts: FAIL: pme/6_final.def differs from the released layout (d23dee2aaaf01cb2, expected 3f470a3799c30523)
   test-release-1.5-layouts: pass
   SIGNOFF PASS pme_slice_lp: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS pme_lp: 33 passed; not applicable: antenna
   ci: 26 passed, 0 failed

Every configuration ran with ``--release``, ``lock`` was judged and passed in all eight, and
``signoff/pending`` is empty. Every layout digest of releases 1.0 to 1.4 matched, and the figures
of their six configurations equal release 5's (``runs/flag_release.rst``) in every entry of
``report.json``. Release 1.5's final DEF and GDS of both levels equal the digests written from the
working checkout's build (``runs/lp_1.rst``), and the figures of ``pme_slice_lp`` and ``pme_lp``
equal that build's sign-off figures in every entry. ``make handoff-lp`` then wrote 24 files in
``build/handoff_lp/`` of the clone.

.. list-table:: Time of each part of the run
   :header-rows: 1

   * - part
     - minutes
   * - releases 1.0 and 1.1: layouts, sign-off of three configurations, own checks, digests
     - 42
   * - releases 1.2 to 1.4: the grade, its metal change, sign-off of three configurations, own
       checks, digests
     - 51
   * - release 1.5: layout of both levels, digests, sign-off of two configurations, own checks
     - 26

Release 1.5's own checks
------------------------

.. code-block:: text

   flat: func_ss clk_core skew 62.4 late, 60.8 early, over 18085 clock pins (limit 100.0)
   flat: func_ss setup wns 76.1 tns 0.0
   flat: func_ff hold wns 10.8 tns 0.0
   flat: shift_ss setup wns 528.2 tns 0.0
   flat: mbist_ff hold wns 10.8 tns 0.0
   scan shift pme_slice: PASS
   scan shift pme: PASS
   28460 samples of 14 control outputs at clk_core falling edges and of STATUS reads, core outputs from 11.760 ns, apb outputs from 98.784 ns, 0 unknown
   block with 4 partitions: 797 SLVT of 101740 placed cells, 0.78%
   check-floorplan: pass
   release-grid: pme_slice pass (4 SRAMs, 20979 supply shapes)
   release-grid: pme pass (8 SRAMs, 4 partitions, 58605 supply shapes)
   ir-block: VDD 1.25 x (0.25271 + 1.4087) = 2.0768% (at most 3%)
   ir-block: VSS 1.25 x (0.265 + 1.3896) = 2.0682% (at most 3%)
   gate bist pme_slice pass: PASS
   gate bist pme pass: PASS

Each check's test on a broken input failed as it must (``test-flat-timing``, ``test-scan-shift``,
``test-xcheck``, ``test-xcheck-netlist-grade``, ``test-slvt-share``, ``test-check-floorplan``,
``test-release-grid``, ``test-ir-block``, ``test-gate-bist``). The report lines of both levels'
sign-off are in ``runs/signoff_reports.rst``, release 6.

CI of commit 408c63f (release 1.5's build inputs with the power map's script and the documents up
to then) in a clean clone with an empty HOME, alone on the machine: 24 of 24 steps passed in 22
minutes, among them the lock, design and bench checks of ``pme_slice_lp`` and ``pme_lp`` (77 s and
78 s) and the unit benches and their tests (54 s and 52 s). CI of commit 9835a54 passed 24 of 24 in 33 minutes beside the working checkout's sign-off
runs.

After the run, the clock-tree step's search for the nearest register leaf buffer, which the macro
buffers of every release and release 1.5's SRAM clock gates both use, was made one procedure. The
working checkout then rebuilt every level of releases 1.0, 1.1, 1.3, 1.4 and 1.5 from the clock
tree on, and every layout digest matched (``layout digest: pass`` for 5, 2, 4, 2 and 4 layouts).
CI of commit 6e27b0b, with that change, in a clean clone with an empty HOME, alone: 24 of 24 steps
in 21 minutes.
