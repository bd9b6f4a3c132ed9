Top cells 1: what the layout adds to the synthesized top
========================================================

Synthesis gives the top 15,165 cells. The routed top of rebuild 4 had 27,836, taps not counted.
``scripts/cell_breakdown.py`` sorts the cells of each stage's DEF by the names that each step of
the flow gives the cells it adds, and follows each hold repair chain in the routed netlist to the
pin it ends at.

.. list-table:: rebuild 4 (commit 7064cee) and the layout of commit 90a19c8, routed top
   :header-rows: 1

   * - kind
     - added by
     - before
     - after
   * - synthesis
     - synthesis
     - 15,169
     - 15,165
   * - ``scan_en`` tree
     - placement, after stitching
     - (in the slew repair)
     - 200
   * - clock tree
     - clock tree step
     - 360
     - 354
   * - port buffers
     - clock tree step
     - 295
     - 928
   * - slew, load and length repair
     - repair after the tree and after global routing
     - 46
     - 1,659
   * - slew repair of timing-driven placement, and setup repair
     - placement (9,379), then the tree step removed 1,928
     - 7,451
     - 645
   * - hold repair
     - repair after the tree (1,739) and after global routing (743)
     - 4,515
     - 2,482
   * - placed cells
     -
     - 27,836
     - 21,433

Most came from two steps.

* Timing-driven placement ran its slew repair at its 50th round, on the wires of cells that had
  not yet spread, and added 9,379 buffers (850 um2, 32% of the top's cell area). A plain placement
  of the same netlist, then the repair of the tree step, needed 2,981 buffers for the same slew
  limit of 320 ps, on nets of high fanout and on the long bus wires, and 87 for setup (at
  placement, with ideal clocks, worst slack +51.6 ps). Placement is no longer timing-driven. The port buffers rose from 295 to 928 because
  placement no longer buffers the ports itself.
* Hold repair kept 20 ps above the sign-off bar. On the layout of top sign-off 3 the flow's
  estimate on extracted wires (14.9 ps at FF) and sign-off (15.4 ps) agreed within 1 ps. It now
  keeps 10 ps. Of the 1,859 chains, 839 end at a scan input, where a flop's output meets the
  next flop of its chain directly and only the clock skew between them counts, 436 at a
  register's data input, 276 at the write data, address and enable inputs of the staging SRAMs,
  whose models need about 50 ps of hold, and 308 at other logic or buffers.

The rest stays because a limit needs it: the slew and capacitance limits of the cells' Liberty,
setup at SS, hold at FF in every mode (the scan shift paths included) and the port budgets.

Against the requirements
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
   * - ``pme_slice``, each of four copies
     - 19,603
   * - ``pme``, own cells
     - 21,433
   * - block
     - 99,845

The requirements estimate about 111,000 placed cells. The block has 10% fewer. The partition is
unchanged by this work (its own repairs are 877 placement buffers and 3,337 hold buffers, most of
them on its scan chains, the same pattern as the top's). No logic is added to reach a size.
