Top sign-off 1: first run on the routed layout
==============================================

Sign-off ran twice on the routed top, from scratch copies of ``signoff/pme.toml`` in ``build/``.
Both copies read ``6_final.def`` and ``6_final.gds``, the bump sources that the power grid stage
writes, and the partition as a hardened block: its routed LEF, its GDS and its Liberty views at SS,
TT and FF. DRC was left out of both.

* Run 1 (``build/signoff/pme_routed_1``) took every other check on the layout of back end 2.
* Run 2 (``build/signoff/pme_routed_2``) took the layout checks, timing, power and IR drop on the
  layout of back end 3. Its limits were a copy of the top's, with the power of the partition's own
  run (26.5 mW) for each copy in place of the counter SRAMs' power, as explained below.

Failing checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - items and figures
     - cause
   * - routing
     - 5,434 rule markers (run 2), most of them 2,144 shorts on M7, 1,044 and 842 end-of-line
       keep-outs on M7 and M6, 517 shorts on M6 and 592 on V6, and 2,004 traced shorts
     - the M6 pins of the two flipped partitions, which no offset of the copy keeps on the tracks
       (back end 2)
   * - lvs
     - 19 shorts (run 2), such as ``_04813_`` to ``_04814_`` to ``_04818_`` to ``_04820_``
     - the same router shorts. In run 1 the GDS also held the flipped copies off their places, which
       the merge now corrects
   * - ir
     - VDD 2.40% (16.8 mV) at ``rebuffer3956`` (119.2, 197.9 um), VSS 1.95% (13.7 mV) at
       ``u_slice2``, against the top's 1.8%
     - VDD peaks at the north edge of the keep-out, which has lost its bump. VSS peaks over the
       north-east partition
   * - power
     - in run 1 the check stopped: ``power.macro_mw: fakeram_256x64 must be a macro of the layout``
     - the top's limits give the counter SRAMs' power, and those SRAMs lie inside the partition.
       Run 2 passed with the partition's own power in its place (171.8 mW at the virus load, of
       which 157.8 mW in macros)
   * - electrical
     - slew at SS on one pin in each mode, ``hold6376/Y`` 0.323 ns (at most 0.32)
     - a hold buffer on a long wire after the repair on global routes
   * - structure
     - 8 unread inputs, ``apb_pwdata[24]`` to ``apb_pwdata[31]``
     - the register file reads 24 bits of the APB write data
   * - crossings
     - 312 crossings without a ``[[crossing]]`` entry in modes func and mbist, such as
       ``rst_core_n`` to ``u_core_reset_sync.stage1``
     - the top's configuration lists no crossing
   * - levels
     - the partition's last report says FAIL and its RTL has changed since
     - the partition has not been signed off on the current RTL
   * - record
     - no row in ``runs/signoff.csv``
     - the scratch configuration was not run with ``--record``

Bench, coverage, mutants, gate-level simulation, equivalence, the RTL match, size, placement,
grid, macros, parasitics, corners, slack, clocks, SDC, constraints, exceptions and goals passed.
Sign-off times the partition by its views, not flat, so its slack leaves out paths inside the
partition, and the paths through the staging SRAMs are estimates on their typical view.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup SS / TT / FF (ps)
     - 89.3 / 273.9 / 354.2
     - 157.3 / 300.1 / 377.6
   * - hold SS / TT / FF (ps)
     - 33.0 / 23.1 / 15.9
     - 32.2 / 22.3 / 15.2
   * - clock skew / port skew (ps), top registers
     - 50.4 / 21.9
     - 59.5 / 25.8
   * - clock latency (ps) / clock slew (ps)
     - 484.2 / 37.4
     - 483.6 / 37.5
   * - placed cells / cell area (um2)
     - 30,072 / 3,815.2
     - 29,177 / 3,750.4
   * - utilization (%)
     - 81.1
     - 81.0
   * - router markers
     - 5,640
     - 5,434
   * - power (mW) / IR drop VDD (%)
     - not run
     - 171.8 / 2.40

Sign-off's skew counts the top's registers alone. Timed flat with the partition's netlist and
parasitics, the skew within ``clk_core`` of the layout of run 2 is 64.6 ps at SS and 55.1 ps at FF
(back end 3). The partition's own run gave a drop of 0.37% (2.6 mV), within its 0.6%.
