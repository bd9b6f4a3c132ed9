Release 5: release 1.4, the transfer-error flag, from a clean checkout
=======================================================================

The release run of release 1.4: a clone of commit e09f955 with an empty ``build/``, run as ``make
signoff SIGNOFF_FLAGS=--release`` (107 minutes on this machine, beside a CI run for its first 28).
It builds and signs off both levels of releases 1.0 and 1.1 and runs their own checks, checks their
layouts against the committed digests, builds the 1 GHz grade with its spare groups and checks it
against ``eco/release_1.3.sha256``, signs off both of its levels and runs its own checks, and then
makes release 1.4 on release 1.3's top (``make eco-flag``), checks it against
``eco/release_1.4.sha256``, signs it off and runs its own checks. The clone stood beside the
locked limits, so ``lock`` was judged in every configuration this time.

.. code-block:: text

   SIGNOFF PASS pme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme: 31 passed; not applicable: frozen, antenna, faults
   layout digest: pass, 5 layouts
   SIGNOFF PASS pme_eco: 33 passed; not applicable: antenna
   test-release-layouts: pass
   layout digest: pass, 2 layouts
   test-release-1.1-layouts: pass
   layout digest: pass, 4 layouts
   test-release-1.3-layouts: pass
   SIGNOFF PASS pme_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_1ghz: 33 passed; not applicable: antenna
   layout digest: pass, 2 layouts
   test-release-1.4-layouts: pass
   SIGNOFF PASS pme_1ghz_eco: 33 passed; not applicable: antenna

Every configuration ran with ``--release``, and ``signoff/pending`` is empty. ``own-checks``,
``own-checks-eco``, ``own-checks-grade`` and ``grade-own-checks-flag`` passed, with every test of a
check seen to fail on its broken input. The ``record`` check found every figure of the six
configurations within its tolerance of ``runs/signoff.csv``. Releases 1.0 to 1.3 gave the
verdicts and figures of release 4 (``runs/grade_1ghz_spares_release.rst``).

Release 1.4
-----------

The change ran on the rebuilt release 1.3 top, and its final DEF and GDS equal the committed
digests, which were written from the working checkout's build (``runs/flag_1.rst``).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - top ``pme_1ghz_eco``
   * - setup at SS
     - 0 or more
     - +61.8 ps (``link_req_ready`` to ``u_copy_engine.output_page[27]``)
   * - hold at SS and FF
     - 0 or more
     - +20.3 and +7.0 ps (a scan shift path inside the copy engine)
   * - port skew of ``clk_core`` at SS
     - 50 ps
     - 33.0 ps (``u_commit_control.remap_valid``)
   * - ``frozen``: base layers, pins, pin order, outline and clock tree against release 1.3's
       final DEF
     - no change
     - 0 changes each
   * - cells added, removed, moved and resized; nets rerouted
     - 0; at most 17
     - 0, 0, 0 and 0; 17
   * - static drop at the virus load, VDD and VSS
     - 1.8%
     - 1.599% and 1.407%
   * - power at the virus load
     -
     - 200.95 mW with the four partitions
   * - cells synthesized (the patched RTL) and placed (taps and fillers left out)
     -
     - 15,012 and 22,271, of which 255 spares, 8 of them used
   * - line and branch coverage of the patched RTL
     -
     - 99.4% and 98.8%
   * - mutants caught, all and control
     - 85% and 70%
     - 96.7% and 100% (the staging BIST's flush count survives)
   * - faults
     -
     - release 1.3's RTL, never cleared, cleared by every read, cleared by the core reset, set by
       every completion and at bit 5 each fail the bench

Own checks of release 1.4 (``make grade-own-checks-flag``):

.. code-block:: text

   scan shift pme: PASS
   xcheck: PASS                      (patched RTL, and the routed netlists, each with STATUS read)
   block with 4 partitions: 2012 SLVT of 101143 placed cells, 1.99%
   check_floorplan pme placed: clean
   check_spares pme 6_final: clean
     flop_0       SDFHx1_ASAP7_75t_R   FIRM   free at 186.246 148.770 MX used, D on eco_flag_next CLK pclk SE scan_en chain 20
   flat: func_ss clk_core skew 81.5 late, 71.8 early, over 18177 clock pins (limit 100.0)
   flat: func_ss setup wns 38.7 tns 0.0        (mbist as func)
   flat: func_ff clk_core skew 48.2 late, 42.0 early, over 18177 clock pins (limit 100.0)
   flat: func_ff hold wns 7.2 tns 0.0
   flat: shift_ss setup wns 370.5 tns 0.0
   flat: shift_ff hold wns 7.2 tns 0.0
   gate bist pme pass, test_mode, stuck_counter, stuck_staging: PASS (clk_core at 1.000 ns)
   ir-block: VDD 1.25 x (0.34957 + 1.5993) = 2.4361% (at most 3%)
   ir-block: VSS 1.25 x (0.35629 + 1.4066) = 2.2036% (at most 3%)
   used_still_tied: FAIL: used spare spare_east_channel_nand2_0/A is still on spare_east_channel_low
   test-check-floorplan-flag-used_still_tied: pass
   unused_untied: FAIL: spare_east_channel_nand2_1/A is on eco_status_read_n, not spare_east_channel_low
   test-check-floorplan-flag-unused_untied: pass
   lost_hold: FAIL: spare_east_channel_nand2_0 lost its hold
   test-check-floorplan-flag-lost_hold: pass
   test-xcheck-netlist-flag: FAIL: apb_prdata unknown in 3 samples, first at 693.300 ns (power-up)
   test-xcheck-netlist-flag: pass
   test-release-1.4-layouts: FAIL: pme_flag/6_final.def differs from the released layout (23b9a71fba208404, expected f5fef967534c299f)
   test-release-1.4-layouts: pass

``make handoff-grade-eco`` then wrote release 1.4's views, 24 files, in
``build/handoff_1ghz_eco/``; the top's routed netlist names the east channel group's cells in 30
lines and the change's new nets in 24.

Thin margins and what was not run
---------------------------------

- Hold at FF is +7.0 ps at sign-off and +7.2 ps flat, on scan shift paths of the copy engine, as in
  release 1.3. The change's own paths keep 36.6 ps or more.
- CI of commit e09f955 in a clean clone with an empty HOME: 20 of 20 steps passed in 28 minutes,
  beside this run. CI of commit baee1e0, which adds only documents, alone on the machine: 20 of 20
  in 18 minutes, ``quick-pme_1ghz_eco`` among them in 122 seconds.
