Partition back end 1: clock tree and first routing attempt
==========================================================

The clock tree and the repairs ran on the placed partition (``make cts-pme_slice``), and
``make route-pme_slice`` followed.

Clock tree
----------

The tree builder put ``clk_core`` on 3,395 sinks with 302 buffers in six levels, 324 to 346 ps of
latency and 21 ps of skew. The four counter SRAMs were taken off the clock net before the tree and
hung on it afterwards, each on a buffer of its own beside the nearest register leaf buffer.

The first version of that step picked the nearest leaf buffer of any kind, and one SRAM landed
behind a clock gate of the bank queue::

  clock: g_bank\[0\].g_sram\[1\].u_sram.u_ram hangs on clknet_0__03688_ beside clkbuf_leaf_1__03688_

The SRAM would then have been clocked only when that queue entry was enabled. The search now
takes only leaf buffers that reach the clock port through buffers alone, and every SRAM hangs on an
ungated net of the register tree.

Routing
-------

Global routing passed, but detailed routing stopped before its first pass: 556 pins of the
counter SRAMs lay on no track of their layer and had no access point (the router's message is in
the tools folder's Log excerpts, section Partition back end 1).

The SRAM pins are 24 nm squares on M4 at 12 nm plus a multiple of 48 nm from the macro's origin.
The floorplan snapped the macros' y to the row height (0.27 um), which put every pin 42 nm off the
M4 tracks (``FIXED ( 540 76410 )``, and 76,410 is not a multiple of 48). The floorplan now places
the SRAMs on a 2.16 um step, which is a whole number of rows and of M4 pitches (75,600 and 23,760
nm).

Figures
-------

Setup and hold are at placement with estimated wires, after the repairs.

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - cells
     - cell area (um2)
   * - tree built, before repair
     - 30.1
     - -71.2
     - -42.2
     - 15,769
     - 2,490.7
   * - after repair, SRAMs behind a gate
     - 141.1
     - 40.4
     - 15.0
     - 17,066
     - 2,587.7
   * - after repair, SRAMs on ungated leaves
     - 141.1
     - 21.5
     - 15.0
     - 17,059
     - 2,586.6

Hold repair added 1,291 buffers. The worst hold paths before repair ran from the input ports,
whose minimum delay is 0 from the mean clock arrival, into registers clocked up to 50 ps later.
The routed figures of this run were not reached.
