Release 2: release 1.1 with the release bars from a clean checkout
==================================================================

A clone of commit df0fc20 beside the locked limits ran ``make signoff SIGNOFF_FLAGS=--release``
with an empty ``build/``, then ``make handoff``. ``make signoff`` took 37 minutes. It rebuilt
release 1.0, signed off both of its levels, found the rebuilt layouts equal to the released ones,
ran the ECO on the released top and signed it off. All three configurations passed with the
release bars, nothing open, the lock compared and every record check passing. The final DEF of the
ECO is the same, byte for byte, as in the record run ECO 1.

.. code-block:: text

   SIGNOFF PASS pme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme: 31 passed; not applicable: frozen, antenna, faults
   === own-checks passed in 87 s
   layout digest: pass, 5 layouts
   SIGNOFF PASS pme_eco: 33 passed; not applicable: antenna
   === own-checks-eco passed in 55 s
   ci: 7 passed, 0 failed
   handoff: 24 files in build/handoff

The report of each configuration has ``"release": true``. At ``pme_eco`` the checks ``frozen``,
``rebuilt``, ``levels`` and ``faults`` all apply and pass: nothing frozen changed, the committed
bump list equals the built one, the partition's own run passed on the same GDS and RTL, and all
seven faults of the interlock failed the testbench.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pme_slice``
     - ``pme`` (1.0)
     - ``pme_eco`` (1.1)
   * - setup at SS (ps)
     - +125.3
     - +130.1
     - +131.1
   * - hold at SS / FF (ps)
     - +44.1 / +22.6
     - +27.0 / +5.1
     - +27.0 / +4.2
   * - port skew of ``clk_core`` at SS (ps, limit 58.8)
     - 12.4
     - 32.4
     - 32.4
   * - power at the virus load (mW)
     - 26.71
     - 171.4, with the four partitions
     - 171.4, with the four partitions
   * - static drop VDD / VSS (share)
     - 0.401% / 0.388% (0.6%)
     - 1.633% / 1.536% (1.8%)
     - 1.633% / 1.536% (1.8%)
   * - placed cells
     - 19,603
     - 21,433
     - 21,440
   * - ECO: cells added, removed, moved; nets rerouted
     - 
     - 
     - 7, 0, 0; 14

Own checks of release 1.1:

.. code-block:: text

   flat: func_ss clk_core skew 51.4 late, 52.3 early, over 18085 clock pins (limit 100.0)
   flat: func_ss setup wns 81.2 tns 0.0
   flat: func_ff hold wns 7.3 tns 0.0
   flat: shift_ss setup wns 459.5 tns 0.0
   block with 4 partitions: 1168 SLVT of 99852 placed cells, 1.17%
   scan shift pme: PASS
   xcheck: PASS (patched RTL, and both routed netlists)
   pin run: mbist_done rose at edge 2578, expected 2578
   test-xcheck-netlist: FAIL: mbist_done unknown in 1996 samples, first at 11.760 ns (power-up)
   test-release-layouts: FAIL: pme_slice/6_final.def differs from the released layout (56dbd06c70a1e9ff, expected 42a05844cc278826)

The last two lines are the failing cases that must fail. The ECO stage's slack through its gates
was +196.4 ps or more for setup at SS and +96.4 ps or more for hold at FF. ``make handoff`` wrote
24 files and their checksums into ``build/handoff/``, with the top from the ECO (its DEF equals
``build/pnr/pme_eco/6_final.def``). The whole block's worst drop at 1.25 times the virus power
is unchanged from release 1: 2.54% on VDD and 2.41% on VSS, against 3%.

Repeat at commit cd99221
------------------------

Commit cd99221 changes only documents against df0fc20. A clean clone of it beside the locked
limits ran the same ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` with an empty
``build/``, on a machine whose build cache had been emptied. ``make signoff`` took 38 minutes
(2,290 s) and ended with the same lines as above: SIGNOFF PASS at ``pme_slice``, ``pme`` and
``pme_eco``, each report with ``"release": true`` and nothing not run, every own check passing,
the layout digest passing on all 5 layouts, and ``make handoff`` writing 24 files. Setup, hold at
SS and FF, port skew, drop and placed cells of the three reports equal the table above to the
digit shown.

Check of the script cleanup at commit b134284
---------------------------------------------

Commits 93e0aec to b134284 change no design input: the ECO script takes pin places and the
tear-up of its gates' nets from the flow's procedures, and the two top sign-off configurations
include their shared part from one file. On the build of the repeat above, ``make eco`` ran the ECO
stage and the finish again; the final DEF and netlist were equal byte for byte to the repeat's,
and the GDS equal with its times of writing taken as zero. ``signoff run`` with ``--release`` on
``pme`` and ``pme_eco`` then gave SIGNOFF PASS with 31 and 33 checks passed, each check with the
same verdict and number of items as in the repeat, and every figure equal except the bench's
simulation time. ``make own-checks-eco`` passed.
