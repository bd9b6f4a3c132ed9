Partition sign-off 2 with every pin on M4
=========================================

The partition was rebuilt from the current RTL to GDS and views with its pins on M4 alone (``make
backend-pme``, which builds the partition first) and signed off in full with ``make
signoff-pme_slice``. The bench files of the working copy held changes to ``tb/pme_tb.sv``,
``tb/pme_bench_pkg.sv`` and ``tb/pme_ref_pkg.sv`` that were not yet committed, so the bench,
coverage, mutant and gate-level results belong to that bench.

.. code-block:: text

   ERROR record       runs/signoff.csv has no row for pme_slice: run once with --record, and commit it
   SIGNOFF FAIL pme_slice (not signed off): 27 passed; failed: record

Every other check passed, the mutants (30 of 30, control 19 of 20) and gate-level simulation
included. The run was not repeated with ``--record``, since the bench it ran is not committed.
It ran twice with the same result, the second time because a rebuild had written the partition's
GDS again. The top's power check counts a partition with the power of its own run only while
that run's input files are unchanged, and else with the partition's Liberty power alone.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off 1
     - sign-off 2
   * - setup slack SS / TT / FF (ps)
     - 144.0 / 246.9 / 306.1
     - 125.2 / 235.9 / 294.5
   * - hold slack SS / TT / FF (ps)
     - 17.9 / 12.2 / 6.9
     - 43.7 / 30.8 / 22.5
   * - clock skew / port skew / clock slew (ps)
     - 28.3 / 11.7 / 38.1
     - 24.6 / 12.5 / 39.0
   * - placed cells / cell area (um2)
     - 19,643 / 2,751
     - 19,603 / 2,755.8
   * - power at the virus load (mW)
     - 26.7
     - 26.71
   * - static IR drop VDD / VSS (%)
     - 0.31
     - 0.504 / 0.491
   * - router violations / DRC markers
     - 0 / 0
     - 0 / 0

The worst drop of both rails lies at the clock buffer of one counter SRAM, at (19.7, 117.5) um,
within the partition's share of 0.6%. The map is in ``doc/images/pme_slice_ir.png``.
