Rebuild 4: make signoff and make handoff at the recorded top
=============================================================

A fresh clone of commit 7064cee ran ``make signoff`` and then ``make handoff`` with an empty
``build/``, beside a CI run of the same commit (``ci: 12 passed, 0 failed`` in 14 min 25 s). It
took 22 min 34 s and 20 s, and ended ``ci: 4 passed, 0 failed`` and ``handoff: 20 files in
build/handoff``. The top's final DEF and netlist are the same line for line as those of rebuild 3
and top sign-off 3, and both ``record`` checks passed against the figures that top sign-off 3
wrote.

.. code-block:: text

   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS pme_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN pme (not signed off): 28 passed; open: power, ir; not applicable: lock, frozen,
   antenna, faults
   flat: func_ss clk_core skew 76.9 late, 79.1 early, over 18085 clock pins (limit 100.0)
   flat: func_ss setup wns 130.9 tns 0.0
   flat: func_ff hold wns 14.9 tns 0.0
   block with 4 partitions: 1433 SLVT of 106248 placed cells, 1.35%

The lock check had nothing to compare in the clone, which has no locked copies beside it. Power
and IR drop stop on the locked counter-SRAM line, as listed in ``signoff/pending``.
