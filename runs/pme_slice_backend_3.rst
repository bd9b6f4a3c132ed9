Partition back end 3: hold margin and second sign-off
=====================================================

Run 2 met hold at FF by only 2.9 ps at sign-off, on the input ports of the access lanes. Hold
repair had aimed 15 ps past the requirement on global-route estimates, and extraction took 12 ps
of that. The hold margin of the repairs after the tree and on the global routes was raised to
30 ps, and the back end ran again from the tree (``make backend-pme_slice``). Sign-off ran on the
result (``build/signoff/pme_slice_second``) from a scratch copy of the configuration with two
entries added: a ``[[macro]]`` for ``fakeram7_64x256`` with its model, so that the top's bench
builds, and an ``[[inserted]]`` entry for the scan ports with ``scan_en`` held at 0.

Layout
------

Hold repair added 3,119 buffers after the tree (1,225 in run 2) and 192 on the global routes.
Global routing again left no overflow (18.4% of the tracks in use), and detailed routing and the
checker on the filled layout found no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - setup SS, routed (ps)
     - 176.1
     - 162.8
   * - hold SS / FF, routed (ps)
     - 21.4 / 8.7
     - 35.6 / 19.1
   * - sign-off setup SS (ps)
     - 179.1
     - 153.9
   * - sign-off hold SS / TT / FF (ps)
     - 16.3 / 10.3 / 2.9
     - 38.6 / 26.5 / 16.6
   * - clock skew / port skew (ps)
     - 24.0 / 12.1
     - 23.5 / 11.1
   * - clock slew at TT (ps)
     - 38.1
     - 38.3
   * - placed cells / cell area (um2)
     - 17,713 / 2,614.5
     - 19,365 / 2,731.7
   * - utilization (%)
     - 55.2
     - 56.4

Sign-off
--------

Equivalence with the synthesized netlist and with the RTL now passes, with the scan outputs left
out. Power at the virus load is 26.5 mW, of which the SRAMs take 21.8 mW, and the static drop is
0.37% (2.6 mV), within the partition's 0.6%. DRC passed with 11,371 markers in rules that stock
blocks break too.

These checks still fail. None of them comes from the layout.

.. list-table::
   :header-rows: 1

   * - check
     - items
     - cause
   * - bench
     - ``run/test=resets``: ``BENCH ERROR cycle 5742: code 0 for page 0c6f1b1fb 880 cycles into its
       retire interval``
     - the resets run of the top's bench fails on the RTL
   * - coverage, mutants
     - ``run``
     - both need the bench to pass first, and stop at the same resets run
   * - gatesim
     - all 24 runs, on the synthesized and on the final netlist
     - the copy engine's assertion at ``copy_engine.sv:633`` fires at 1 ns from the all-ones start
       state (seed 2), before the core reset is seen, and the resets run fails as on the RTL
   * - record
     - no row for ``pme_slice`` in ``runs/signoff.csv``
     - the configuration has not been run with ``--record``

The SRAMs have a typical view only, so sign-off notes that paths through them are estimates.
