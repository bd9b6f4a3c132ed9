Release run of release 1.6 (release 7)
======================================

``make signoff-release-1.6 SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit 3993e0d,
beside the locked limits, in 2,012 seconds (33.5 minutes), with CI's own run of the same commit on
the machine at the same time. Every step passed:

.. code-block:: text

   === backend-4k passed in 96 s
   layout digest: pass, 4 layouts
   === 4k-grade-release-1.6-layouts passed in 12 s
   test-release-1.6-layouts: FAIL: pme/6_final.def differs from the released layout (4ed05750f30f9129, expected d9f5006ae2af6695)
   === 4k-grade-test-release-1.6-layouts passed in 12 s
   SIGNOFF PASS pme_slice_4k: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   === signoff-pme_slice_4k passed in 595 s
   SIGNOFF PASS pme_4k: 32 passed; not applicable: frozen, antenna
   === signoff-pme_4k passed in 1184 s
   === own-checks-4k passed in 112 s

Both levels were built from the sources and equal ``eco/release_1.6.sha256``, and the digest check
failed on the changed DEF, as its test requires. Both sign-off runs used the release bars, ``lock``
passed in both, ``record`` compared ``pme_4k``'s figures with ``runs/signoff.csv`` and passed, and
every figure equals the working checkout's (``runs/pages_1.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``pme_slice_4k``
     - ``pme_4k``
   * - setup at SS
     - +141.1 ps
     - +36.2 ps
   * - hold at SS and FF
     - +62.9, +22.1 ps
     - +10.8, +4.3 ps
   * - port skew of ``clk_core`` at SS
     - 19.0 ps
     - 28.9 ps
   * - clock slew at register pins, TT
     - 38.0 ps
     - 37.7 ps
   * - static drop at virus power
     - 0.371% VDD, 0.205% VSS
     - 1.297% VDD, 1.482% VSS
   * - power at the virus load
     - 23.70 mW
     - 146.56 mW
   * - mutants, all and control
     - 100%, 100%
     - 96.7%, 100%
   * - capacity sample
     -
     - 64 pages, 0 missed
   * - placed cells
     - 19,952
     - 23,050

The own checks on the same layouts:

.. code-block:: text

   flat: func_ss clk_core skew 68.4 late, 66.2 early, over 18077 clock pins (limit 100.0)
   flat: func_ss setup wns 31.5 tns 0.0
   flat: func_ss hold wns 9.6 tns 0.0
   flat: func_ff clk_core skew 50.6 late, 42.5 early, over 18077 clock pins (limit 100.0)
   flat: func_ff hold wns 2.8 tns 0.0
   block with 4 partitions: 702 SLVT of 102858 placed cells, 0.68%
   check-floorplan: utilization: 52.93% (cells 2529.0, macros 5617.9, over 15390.6 um2)
   check-floorplan: utilization: 42.61% (cells 2758.2, macros 12448.8, over 35691.4 um2)
   ir-block: VDD 1.25 x (0.37057 + 1.2967) = 2.0841% (at most 3%)
   ir-block: VSS 1.25 x (0.20514 + 1.4817) = 2.1086% (at most 3%)

Scan shift through every chain, the four-state check on the patched RTL and both routed netlists,
and the gate-level BIST at 1.176 ns passed, and each check's test failed on its bad input.

Not run in release 7: ``make signoff`` for releases 1.0 to 1.5, whose bench gained the counted
words before the first BIST and the staging BIST's flush assertions. Their mutant figures on the
changed bench were measured in the working checkout alone.
