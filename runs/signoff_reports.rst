Sign-off reports
================

Verdict lines of the last whole sign-off run of each level, on the layouts rebuilt at commit
77c0c33 (partition) and 8a23e1b (top, with the partition's GDS and views of the same build).
Both runs wrote their figures to ``runs/signoff.csv``.

Partition (``signoff run signoff/pme_slice.toml --record``)
-----------------------------------------------------------

.. code-block:: text

   SIGNOFF PASS pme_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record
   figures: bench_access_rate_milli=2000 bench_verdict_latency_cycles=6
   bench_page_copy_cycles=128 synth_cells=14734 cell_area_um2=2755.8 power_mw=26.707
   setup_slack_ns=0.12523 hold_slack_ns=0.022479

Top (``signoff run signoff/pme.toml --record``)
-----------------------------------------------

.. code-block:: text

   OPEN  power        0 of 1 items passed
   OPEN  ir           0 of 1 items passed
   PASS  crossings    12 of 12 items passed
   PASS  slack        54 of 54 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN pme (not signed off): 28 passed; open: power, ir; not applicable: frozen,
   antenna, faults, record
   figures: synth_cells=14610 die_area_um2=71590 cell_area_um2=3727.2 setup_slack_ns=0.062512
   hold_slack_ns=0.014574

Power and IR drop stop on the locked counter-SRAM power, which names macros that only the
partition holds; both stand in ``signoff/pending`` with the figures of top sign-off 2, measured
from a copy of the configuration without that line.

Rebuild 1 (``make signoff`` from a clean checkout of commit fb6b8ae) gave the same verdict lines
at both levels, with every ``record`` item within its bound, and the own checks passed:

.. code-block:: text

   SIGNOFF PASS pme_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
   goals, faults
   SIGNOFF OPEN pme (not signed off): 28 passed; open: power, ir; not applicable: lock, frozen,
   antenna, faults
   flat: func_ss clk_core skew 81.8 late, 75.7 early, over 18085 clock pins (limit 100.0)
   flat: func_ss setup wns 64.9 tns 0.0
   flat: func_ff hold wns 16.0 tns 0.0
   ci: 4 passed, 0 failed

The lock check had nothing to compare in the clone, which has no locked copies beside it. The
power and ir checks were tried again with sign-off 1.6d on the same layouts and stopped on the
same line (``power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above
zero``).

Rebuild 2 (commit 7e99e2d) gave the same verdicts, with the die-size goals in both runs:
``SIGNOFF PASS pme_slice: 28 passed`` and ``SIGNOFF OPEN pme (not signed off): 28 passed; open:
power, ir`` (``runs/rebuild_2.rst``).

Top sign-off 3 (commit 98f429e, ``signoff run signoff/pme.toml --record``, after the change for
review finding R25) wrote the top's new figures to ``runs/signoff.csv``:

.. code-block:: text

   OPEN  power        0 of 1 items passed
   OPEN  ir           0 of 1 items passed
   figures: synth_cells=15165 cell_area_um2=3693.1 setup_slack_ns=0.126452 hold_slack_ns=0.015382

Its ``levels`` check failed only because that clone had not run the partition's sign-off; the
whole runs of rebuilds 3 and 4 run it first (``runs/pme_signoff_3.rst``).
