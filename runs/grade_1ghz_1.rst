Grade 1 GHz, run 1: release 1.1's layouts timed and measured at 1.000 ns
===========================================================================

Before any layout of the grade, release 1.1's routed layouts of both levels were timed with the
grade's constraints (``clk_core`` at 1.000 ns, the outside delays of 590, 530 and 470 ps kept) and
their power and static drop were computed at the grade's SRAM power (3.53 mW per 256x64, 4.71 mW
per 64x256; Specification, section Release 1.2). The sign-off configurations are those of commit
84a1180 (``signoff/pme_slice_1ghz.toml`` and ``signoff/pme_1ghz.toml``), pointed at release 1.1's
layouts with ``-D``; the layouts were rebuilt in this session and equal release 1.0's digests, and
the ECO's final DEF and GDS are those whose digests were committed in ab52e46. The runs:

.. code-block:: text

   signoff run signoff/pme_slice_1ghz.toml --only slack,clocks -D pnr=build/pnr -D synth=build/synth
   signoff run signoff/pme_slice_1ghz.toml --only power,ir -D pnr=build/pnr -D synth=build/synth
   signoff run signoff/pme_1ghz.toml --only slack,clocks,power,ir -D pnr=build/pnr \
       -D synth=build/eco/synth -D layout=../pme_eco/6_final

Flat timing across the hierarchy used the flow's ``flow/pme/flat.tcl`` on the ECO's top and the
partition, with ``PME_CORE_PERIOD=1000`` in the environment, in every mode at SS and FF. The
histograms are drawn by ``scripts/slack_histogram.py`` from the slack rows that sign-off's timing
writes for each endpoint (``timing/MODE/CORNER/sta.tsv``).

Verdicts
--------

.. code-block:: text

   pme_slice_1ghz  FAIL slack  setup/func/SS: -0.027095 ns, u_decay.elapsed[1] to u_decay.elapsed[23]; 6 of 7169 endpoints miss
                   PASS clocks (port skew 12.4 ps SS, at most 50)
                   PASS power  31.316 mW (26.71 mW at 850 MHz)
                   PASS ir     drop/VDD 0.47143 % (at most 0.6), drop/VSS 0.45571 %
   pme_1ghz        FAIL slack  setup/func/SS: -0.033411 ns, u_copy_engine.response_tag[6] to u_staging_buffer.g_band[1].u_wd_gate.u_icg/ENA; 43 of 12067 endpoints miss
                               output_setup/func/SS: -0.044898 ns, u_commit_control.remap_valid to remap_valid
                               min_period/func/SS: -0.04121 ns at u_slice0/clk_core (the 850 MHz partition's view)
                               hold/func/FF: +0.004244 ns, link_rsp_data[218] to u_copy_engine.response_data[218]
                   PASS clocks (port skew 32.4 ps SS, at most 50)
                   PASS power  182.57 mW (171.4 mW at 850 MHz), each partition counted at 26.71 mW
                   FAIL ir     drop/VDD 1.8806 % (at most 1.8), 13.2 mV at output559 (130.464, 2.43)
                               drop/VSS 1.7874 %, 12.5 mV at input360 (118.287, 294.84)
   flat            func and mbist at SS: setup -94.8 ps (remap_valid), hold +24.9 ps, clk_core skew 51.4 ps
                   func and mbist at FF: setup +163.1 ps, hold +7.3 ps, skew 32.6 ps; shift passes

Partition
---------

setup slack of 7377 endpoints, func SS (columns: slack bins in ps)

=======================  =========  ========  ======  ===========  ==========  ========  =======  ========  =========  ==========  ======
unit                     endpoints  worst ps  < -100  -100 to -50  -50 to -25  -25 to 0  0 to 25  25 to 50  50 to 100  100 to 200  >= 200
=======================  =========  ========  ======  ===========  ==========  ========  =======  ========  =========  ==========  ======
``u_decay``              84         -27.1     .       .            1           1         1        .         3          24          54
``u_table``              2398       -26.7     .       .            1           3         19       101       91         205         1978
``g_bank[*].u_counter``  1712       +21.3     .       .            .           .         9        36        200        136         1331
``(top level)``          340        +54.9     .       .            .           .         .        .         50         119         171
``g_bank[*].u_queue``    2256       +110.9    .       .            .           .         .        .         .          114         2142
``(ports)``              208        +117.7    .       .            .           .         .        .         .          137         71
``u_mbist``              83         +187.2    .       .            .           .         .        .         .          3           80
``g_bank[*].g_sram[1]``  148        +484.7    .       .            .           .         .        .         .          .           148
``g_bank[*].g_sram[0]``  148        +485.0    .       .            .           .         .        .         .          .           148
=======================  =========  ========  ======  ===========  ==========  ========  =======  ========  =========  ==========  ======

6 endpoints under +0.0 ps:

-   -27.1 ps  ``u_decay.elapsed[23]$_DFF_P_/D`` from ``u_decay.elapsed[1]$_DFF_P_/QN`` (u_decay to u_decay)
-   -26.7 ps  ``u_table.next_line[0]$_DFF_P_/D`` from ``u_table.credits[1]$_DFF_P_/QN`` (u_table to u_table)
-   -12.9 ps  ``u_table.next_line[2]$_DFF_P_/D`` from ``u_table.credits[1]$_DFF_P_/QN`` (u_table to u_table)
-    -7.8 ps  ``u_table.next_line[1]$_DFF_P_/D`` from ``u_table.credits[1]$_DFF_P_/QN`` (u_table to u_table)
-    -4.1 ps  ``u_table.state[0]$_DFFE_PP_/D`` from ``u_table.retire_last[3]$_DFF_P_/QN`` (u_table to u_table)
-    -1.2 ps  ``u_decay.elapsed[22]$_DFF_P_/D`` from ``u_decay.elapsed[1]$_DFF_P_/QN`` (u_decay to u_decay)

The six misses are two counter chains, each within one unit: the decay sweep's 24-bit elapsed
counter (a ripple of about twenty gates from bit 1 to bit 23, 0.86 ns from the register's output) and the
migration table's credit counter into ``next_line``, both synthesized and repaired for 1.176 ns.
No path through a counter SRAM, the access input path or a port misses: the access input path
(``acc0_tag`` to the lane tag, plan's estimate +55 ps) is among the counter bank's endpoints, whose
worst is +21.3 ps, and the ports have +117.7 ps or more. The plan's estimate of about -51 ps for
the partition's internal paths is pessimistic: they had more than the +125 ps that release 1.1's
worst path showed.

hold slack of 7377 endpoints, func FF (columns: slack bins in ps)

=======================  =========  ========  ======  ===========  ==========  ========  =======  ========  =========  ==========  ======
unit                     endpoints  worst ps  < -100  -100 to -50  -50 to -25  -25 to 0  0 to 25  25 to 50  50 to 100  100 to 200  >= 200
=======================  =========  ========  ======  ===========  ==========  ========  =======  ========  =========  ==========  ======
``g_bank[*].u_counter``  1712       +22.6     .       .            .           .         1        902       801        8           .
``u_table``              2398       +23.1     .       .            .           .         1        1536      837        24          .
``g_bank[*].g_sram[0]``  148        +23.5     .       .            .           .         1        139       8          .           .
``g_bank[*].g_sram[1]``  148        +23.8     .       .            .           .         1        137       10         .           .
``g_bank[*].u_queue``    2256       +27.7     .       .            .           .         .        1110      544        602         .
``u_mbist``              83         +28.2     .       .            .           .         .        43        40         .           .
``(top level)``          340        +28.4     .       .            .           .         .        337       3          .           .
``u_decay``              84         +30.1     .       .            .           .         .        50        34         .           .
``(ports)``              208        +53.6     .       .            .           .         .        .         208        .           .
=======================  =========  ========  ======  ===========  ==========  ========  =======  ========  =========  ==========  ======

Top
---

setup slack of 12732 endpoints, func SS (columns: slack bins in ps)

=========================  =========  ========  ======  ===========  ==========  ========  =======  ========  =========  ==========  ======
unit                       endpoints  worst ps  < -100  -100 to -50  -50 to -25  -25 to 0  0 to 25  25 to 50  50 to 100  100 to 200  >= 200
=========================  =========  ========  ======  ===========  ==========  ========  =======  ========  =========  ==========  ======
``(ports)``                516        -44.9     .       .            1           .         .        5         84         109         317
``u_staging_buffer``       4310       -33.4     .       .            1           1         .        10        52         102         4144
``u_copy_engine``          3472       -19.6     .       .            .           41        99       116       249        496         2471
``u_commit_control``       2054       +9.0      .       .            .           .         1        1         13         184         1855
``u_mbist_staging``        77         +12.5     .       .            .           .         1        .         4          2           70
``u_access_distributor``   380        +40.6     .       .            .           .         .        1         23         66          290
``u_core_registers``       356        +145.1    .       .            .           .         .        .         .          11          345
``u_slice0``               173        +221.4    .       .            .           .         .        .         .          .           173
``u_slice3``               173        +264.3    .       .            .           .         .        .         .          .           173
``u_slice1``               173        +281.3    .       .            .           .         .        .         .          .           173
``u_verdict_merge``        332        +295.8    .       .            .           .         .        .         .          .           332
``u_slice2``               173        +304.3    .       .            .           .         .        .         .          .           173
``u_mbist_control``        77         +366.1    .       .            .           .         .        .         .          .           77
``(top level)``            38         +472.9    .       .            .           .         .        .         .          .           38
``u_apb_regs``             416        +588.3    .       .            .           .         .        .         .          .           416
``u_apb_reset_seen_sync``  4          +759.1    .       .            .           .         .        .         .          .           4
``u_core_reset_sync``      4          +783.5    .       .            .           .         .        .         .          .           4
``u_apb_reset_sync``       4          +897.8    .       .            .           .         .        .         .          .           4
=========================  =========  ========  ======  ===========  ==========  ========  =======  ========  =========  ==========  ======

The 44 misses (43 in the timer's count of register endpoints, and the output) fall into four
causes:

- ``remap_valid`` output, -44.9 ps: the register sits in the commit control in the middle band and
  drives its south pin through an inverter, six slew buffers and the port buffer (about 460 ps,
  finding R31). The output has 530 ps inside the block at 1.0 ns.
- clock gate enables, -33.4 and -24.4 ps at the staging write-data gates of bands 1 and 0, from
  the copy engine's response tag through 13 levels of logic, and -19.6 ps at the copy engine's
  response gate from ``link_rsp_valid``: a gate takes the clock about 220 ps before the registers
  that launch its enable, and its setup time is 86 ps.
- ``link_req_ready`` to the copy engine's output page registers, 35 endpoints from -8.8 to -0.0
  ps: the input has 470 ps inside the block, and its fan-out to the 66 page bits crosses the spine.
- two copy-engine internal paths (credit count, outstanding table) at -3.7 and -0.3 ps.

The partitions' own endpoints at the top (their boundary pins, by their 850 MHz views) keep
+221 ps or more, but the views' minimum period (1.041 ns) fails: the grade's partition brings its
own views.

hold slack of 12572 endpoints, func FF (columns: slack bins in ps)

=========================  =========  ========  ======  ===========  ==========  ========  =======  ========  =========  ==========  ======
unit                       endpoints  worst ps  < -100  -100 to -50  -50 to -25  -25 to 0  0 to 25  25 to 50  50 to 100  100 to 200  >= 200
=========================  =========  ========  ======  ===========  ==========  ========  =======  ========  =========  ==========  ======
``u_copy_engine``          3472       +4.2      .       .            .           .         1235     1470      724        43          .
``u_apb_regs``             377        +7.2      .       .            .           .         190      144       40         3           .
``u_commit_control``       2054       +10.2     .       .            .           .         696      485       783        90          .
``u_staging_buffer``       4310       +11.1     .       .            .           .         575      1775      666        1214        80
``u_mbist_staging``        77         +11.7     .       .            .           .         17       34        26         .           .
``u_access_distributor``   380        +14.3     .       .            .           .         88       251       40         1           .
``(top level)``            38         +15.0     .       .            .           .         10       13        3          12          .
``u_core_registers``       239        +15.1     .       .            .           .         70       83        55         31          .
``u_verdict_merge``        332        +15.1     .       .            .           .         85       187       55         5           .
``u_mbist_control``        76         +15.2     .       .            .           .         16       25        29         6           .
``u_apb_reset_sync``       3          +22.1     .       .            .           .         1        2         .          .           .
``u_apb_reset_seen_sync``  3          +22.7     .       .            .           .         1        2         .          .           .
``u_slice2``               173        +31.9     .       .            .           .         .        4         59         109         1
``u_core_reset_sync``      3          +32.6     .       .            .           .         .        3         .          .           .
``u_slice3``               173        +38.5     .       .            .           .         .        3         64         104         2
``(ports)``                516        +62.9     .       .            .           .         .        .         304        208         4
``u_slice1``               173        +69.0     .       .            .           .         .        .         13         160         .
``u_slice0``               173        +70.1     .       .            .           .         .        .         11         162         .
=========================  =========  ========  ======  ===========  ==========  ========  =======  ========  =========  ==========  ======

Hold does not change with the period: the FF miss that release 1.1 came closest to stays at
+4.2 ps, on ``link_rsp_data`` into the copy engine's response registers, which sit behind the
response clock gate and take the clock 38 ps after the register that the input budgets count from.

Flat timing
-----------

Flat, the ``remap_valid`` output reads -94.8 ps at SS in func and mbist, the path of finding R31:
the register is clocked at 475 ps, its 92 ps clock-to-output and 460 ps of buffers to the pin
against a reference register at 412 ps. Hold at FF stays +7.3 ps and the skew 51.4 ps at SS.

Power and drop
--------------

The partition draws 31.3 mW at the virus load (26.7 mW at 850 MHz, 1.17 times) and drops 0.471%
VDD and 0.456% VSS (0.401% and 0.388% at 850 MHz), within its 0.6% share. The top counted each
partition at the 26.71 mW of its own 850 MHz run, so its 182.6 mW and its drop are low by about
4 x 4.6 mW: the grade's own runs count the grade's partition.

The top's worst VDD drop is at the local-write port buffers at the south core edge in the staging
channel (1.88%), and its worst VSS drop at the link's response input buffers at the north edge
(1.79%): these are the port-buffer rows of finding R30. Binned by 10 um, the next spots are the
staging channel's interior above the north staging SRAMs (1.84% VDD at 110 to 120 um, 240 um),
then the channel's south end above the port buffers (1.63%); the rest of the die stays under
1.5%. The maps, from ``scripts/ir_map.py``:

- ``doc/images/pme_slice_1ghz_ir_first.png``
- ``doc/images/pme_1ghz_ir_first.png``

Budgets against the plan
------------------------

.. list-table::
   :header-rows: 1

   * - path class
     - plan (release 1.1 less 176 ps, or its share)
     - measured on release 1.1's layout at 1.000 ns
   * - partition, access input path
     - about +55 ps
     - +21.3 ps or more at the counter bank's endpoints
   * - partition, internal paths
     - about -51 ps
     - -27.1 ps, six endpoints in two counters
   * - top, internal (response tag to the staging write-data gate)
     - about -33 ps
     - -33.4 ps
   * - top, ``remap_valid`` output
     - about -46 ps, flat about -95 ps
     - -44.9 ps, flat -94.8 ps
   * - top, ``link_req_ready`` input
     - not in the plan
     - -8.8 ps, 35 endpoints
   * - drop, top VDD and VSS
     - about 1.92% and 1.81%
     - 1.88% and 1.79%, partitions at their 850 MHz power
   * - drop, partition
     - about 0.47%
     - 0.471%

What this sets
--------------

- The partition needs the period in synthesis and repair only.
- At the top, the ``remap_valid`` register goes beside its south pin before global placement
  (R31), and repair at 1.0 ns must take the gate enables and the ``link_req_ready`` fan-out.
- Hold at FF on ``link_rsp_data`` needs more than release 1.1's 10 ps of repair margin.
- The grid needs more at both port-buffer rows (R30): the top's VDD share is exceeded at the south
  edge before the partitions' higher power is counted.
