Top sign-off 2: clean routing with a reinforced grid
====================================================

``make signoff-pme`` ran in full, DRC included, on layout E of back end 4 (``build/signoff/pme``),
after partition sign-off 2. The static drop was judged in separate runs of the power and IR
checks alone (``--only power,ir``), from a scratch copy of the configuration in ``build/`` whose
limits drop the line ``macro_mw.fakeram_256x64``, so that each partition counts with the power of
its own run (26.71 mW). The bench files of the working copy held changes that were not yet
committed, as in partition sign-off 2.

Failing checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - items and figures
     - cause
   * - crossings
     - ``u_commit_control.notice_pending`` to ``u_apb_regs.u_notice_sync.stage1`` has no
       ``[[crossing]]`` entry in func and mbist, and the entry that lists
       ``u_commit_control.notice_valid`` matches nothing
     - the notice status is now registered before it crosses to ``pclk``, and the configuration
       still names the signal before that register
   * - power, ir
     - ``power.macro_mw: fakeram_256x64 must be a macro of the layout``
     - the top's limits give the counter SRAMs' power, and those SRAMs lie inside the partition
   * - levels
     - ``build/signoff/pme_slice/report.json says FAIL``
     - partition sign-off 2 failed on its record alone
   * - record
     - no row in ``runs/signoff.csv``
     - the run was not made with ``--record``

Routing (0 markers, 0 shorts, 0 opens), LVS (0 shorts of 32,018 nets), DRC (0 markers beyond the
stock rules), electrical (worst slew at SS 0.278 ns at ``rebuffer3089/A``, at most 0.32), grid,
slack, clocks, mutants (29 of 30, control 20 of 20), gate-level simulation and the other checks
passed.

Static IR drop
--------------

.. list-table::
   :header-rows: 1

   * - rail
     - before (layout A)
     - after (layout E)
   * - VDD
     - 2.392% (16.7 mV) at ``u_slice3``
     - 1.757% (12.3 mV) at ``_17855_`` (118.5, 197.9 um), the keep-out's north edge
   * - VSS
     - 1.945% (13.6 mV) at ``u_slice2``
     - 1.207% (8.45 mV) at a staging SRAM (95.2, 269.3 um)

Both runs read 172.9 mW at the virus load. The partition's own drop is 0.504% (partition sign-off
2), so the block's worst path stays under 2.4% at the virus power, which is 3% at 1.25 times that
power. The maps are ``doc/images/pme_ir_before.png`` and ``doc/images/pme_ir_after.png``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off 1 (run 2)
     - sign-off 2
   * - setup SS / TT / FF (ps)
     - 157.3 / 300.1 / 377.6
     - 62.5 / 245.4 / 343.2
   * - hold SS / TT / FF (ps)
     - 32.2 / 22.3 / 15.2
     - 47.3 / 28.7 / 14.6
   * - clock skew / port skew (ps), top registers
     - 59.5 / 25.8
     - 79.5 / 53.5
   * - flat skew within ``clk_core`` SS / FF (ps)
     - 64.6 / 55.1
     - 81.8 / 62.4
   * - clock latency / clock slew (ps)
     - 483.6 / 37.5
     - 493.2 / 35.5
   * - placed cells / cell area (um2)
     - 29,177 / 3,750.4
     - 28,592 / 3,727.2
   * - router markers / LVS shorts
     - 5,434 / 19
     - 0 / 0
   * - IR drop VDD / VSS (%)
     - 2.40 / 1.95
     - 1.76 / 1.21

The port skew of ``clk_core`` at SS is 53.5 ps of the 58.8 ps allowed, at
``u_copy_engine.response_tag[2]``, and it has grown with the clock skew since sign-off 1.
