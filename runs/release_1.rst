Release 1: make signoff with the release bars from a clean checkout
===================================================================

A clone of commit 6d89dc2 beside the locked limits ran ``make signoff SIGNOFF_FLAGS=--release``
with an empty ``build/``, then ``make handoff`` and ``make ir-maps``. ``make signoff`` took
28 minutes, beside a CI run of the same commit (``ci: 12 passed, 0 failed``). Both levels passed
with the release bars, nothing open, the lock compared and both record checks passing. The final
DEF of each level is the same, byte for byte, as that of sign-off 4 (commit 90a19c8).

.. code-block:: text

   SIGNOFF PASS pme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme: 31 passed; not applicable: frozen, antenna, faults
   === own-checks passed in 114 s
   ci: 4 passed, 0 failed

The report of each level has ``"release": true``. Not applicable: nothing is frozen by the
configuration, the kit has no antenna rules, the partition has no committed view to rebuild and no
hardened block of its own, and neither level lists a fault of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pme_slice``
     - ``pme``
   * - setup at SS (ps)
     - +125.3
     - +130.1
   * - hold at SS / FF (ps)
     - +44.1 / +22.6
     - +27.0 / +5.1
   * - port skew of ``clk_core`` at SS (ps, limit 58.8)
     - 12.4
     - 32.4
   * - power at the virus load (mW)
     - 26.71
     - 171.4, with the four partitions
   * - static drop VDD / VSS (share)
     - 0.401% / 0.388% (0.6%)
     - 1.633% / 1.536% (1.8%)
   * - placed cells
     - 19,603
     - 21,433

Own checks:

.. code-block:: text

   flat: func_ss clk_core skew 51.4 late, 52.3 early, over 18085 clock pins (limit 100.0)
   flat: func_ss setup wns 75.9 tns 0.0
   flat: func_ff hold wns 7.3 tns 0.0
   flat: shift_ss setup wns 459.6 tns 0.0
   block with 4 partitions: 1168 SLVT of 99845 placed cells, 1.17%
   scan shift pme: PASS (21 chains, 852 to 1,107 flops, and 192 on pclk)
   xcheck: 27796 samples of 14 control outputs, 0 unknown
   gate bist: mbist_done at edge 2,578 from the pin on the routed top, stuck bits reported

Each own check's failing case failed as it must. ``make handoff`` then wrote 24 files and their
checksums into ``build/handoff/``: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of
each mode, and the routed database and DEF, for both levels. The whole block's worst drop at 1.25 times the
virus power is (0.401 + 1.633) x 1.25 = 2.54% on VDD and 2.41% on VSS, against 3%.
