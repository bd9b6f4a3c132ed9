Partition back end 2: first routed partition and first sign-off
===============================================================

The floorplan was rebuilt with the SRAMs on the 2.16 um step, and the back end ran from placement
to the GDS and the timing views (``make backend-pme_slice``). Every input and output port now has
a buffer (``BUFx2`` before sizing), because sign-off asks for a buffer at each port that switches.
The layout then went through a full sign-off run (``build/signoff/pme_slice_first``).

Layout
------

The tree reached 271 to 295 ps of latency with 24 ps of skew and at most 60 ps of slew at the
registers at SS. Global routing left no overflow, with 18% of the tracks in use and at most 23% on
M3 and M4. Detailed routing on M2 to M6 ended with no violation after six passes, and the checker
found none on the filled layout. No antenna rule is broken (the kit has none).

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - cells
     - cell area (um2)
   * - tree and repair, placement wires
     - 170.0
     - 33.0
     - 15.0
     - 17,279
     - 2,589.3
   * - global route, before repair
     - 159.6
     - 16.8
     - 10.8
     - 17,279
     - 2,589.3
   * - global route, after repair
     - 167.8
     - 37.7
     - 15.0
     - 17,713
     - 2,614.5
   * - detailed route, extracted
     - 176.1
     - 21.4
     - 8.7
     - 17,713
     - 2,614.5
   * - sign-off, extracted
     - 179.1
     - 16.3
     - 2.9
     - 17,713
     - 2,614.5

Hold repair added 1,225 buffers after the tree and 434 more on the global routes.

Sign-off
--------

Timing, electrical, clocks, sdc, routing, placement, grid, drc and lvs passed. Sign-off read a
clock skew of 24 ps, a port skew of 12 ps and a clock slew of 38 ps at TT. Its worst hold was
2.9 ps at FF in every mode, on the input ports of the access lanes::

  acc0_tag[17] (in) -> input1054/Y (HB1xp67_ASAP7_75t_R) -> lane_tag[17]$_DFF_P_/D    0.0029 slack (MET)

That is 12 ps less than the global-route estimate that hold repair aimed at, and flat timing of
the die takes another 4 to 6 ps from hold inside a partition. Hold repair now aims 30 ps past the
requirement (run 3).

These checks failed:

.. list-table::
   :header-rows: 1

   * - check
     - items
     - cause
   * - bench, coverage, mutants, gatesim, power, ir
     - the bench does not build (``MODMISSING``: ``fakeram7_64x256``)
     - the partition is tested in the top's bench, whose staging SRAMs have no ``[[macro]]`` entry
       in the partition's configuration
   * - equiv, rtl
     - ``scan_out[0]`` to ``scan_out[3]``, and 3,395 of 3,395 registers' next states
     - scan is compared as function, because the configuration has no ``[[inserted]]`` entry
   * - record
     - no row for ``pme_slice`` in ``runs/signoff.csv``
     - the configuration has not been run with ``--record``

Not applicable: frozen, antenna, rebuilt, levels, goals, faults.
