Integration notes
=================

The engine sits between the peer-link endpoint, the link, the local memory and the MMU. It
decides where every peer access goes, reads pages over the link, writes them into local frames
that software gives it, and tells the MMU when a page has moved. These notes state what the
surrounding blocks and software must do for that to work, and what the chip sees of the block's
layout: its views, pins, clocks, budgets, supply and test access. The ports and registers are
specified in the Interface document, and the design in the Specification.

Endpoint
--------

The endpoint offers each access record on one of the two access lanes and holds the access until
its verdict arrives, exactly six cycles after the record was accepted. A ``peer`` or
``peer_tracked`` verdict releases the access to peer memory over the link. A ``local`` verdict
releases it to local memory at the frame carried with the verdict, also while the MMU still maps
the page to peer memory.

An access whose verdict a core reset has cleared (Interface document, section Access records)
shows no verdict six cycles after its acceptance. The endpoint keeps every record that it has
offered and for which no verdict has arrived, in the order in which it first offered them, with
lane 0 ahead of lane 1 within a cycle. Records still on offer at a core reset are kept too: the
endpoint withdraws them, on both lanes at one edge, at any edge after ``rst_core_n`` falls and
before it rises. A record taken before that edge counts as accepted and keeps its place. Once
the access ports are ready again, the endpoint offers the kept records from the oldest, ahead of
every record that it has not offered before, so that stores to one line keep their order. The
same queue serves after a second core reset that falls before every kept record has been taken
again.

The endpoint must queue every access released by a ``peer`` or ``peer_tracked`` verdict ahead of
any engine read that is presented on ``link_req`` in a later cycle. This ordering is what keeps a
store that was decided just before its line was read from being lost. A store that the engine
sees in the cycle in which it marks the line has its verdict on the ports at least one cycle
before the read, and the read then returns the stored data. The order between a verdict and an
engine read presented in the same cycle is free.

The endpoint also takes part in every remap (section MMU). Once the MMU has invalidated a page's
old translation, the endpoint must be able to tell it when every access that used that
translation has received its verdict and has been sent on to the memory that the verdict names.
Accesses still upstream, offered on an access port, waiting for their verdict, and released but
not yet sent on all count as outstanding. An access sent to local memory must be ordered there
ahead of every access that the GPU makes later through the new translation. How the MMU learns
this is left to the two blocks. A drain of the endpoint's queues behind the invalidation is
enough.

The access ports can be held not ready at any time, for example while a bank queue is short of
room, for 256 cycles after a core reset and while the BIST runs. On uniformly hashed pages the
engine takes two records in nearly every cycle.

Link
----

The link takes line reads on ``link_req`` and returns each line as two consecutive beats, beat 0
first, with the tag of the read. Lines may return in any order and at one beat a cycle.
``link_rsp_ready`` is high whenever the core logic is out of reset, and a beat that the engine
does not expect is accepted and dropped. A core reset withdraws a read request on offer without
a transfer.

Local memory
------------

Every ``local_wr`` transfer writes 32 bytes and takes one credit, and the engine starts with 16.
The local memory must return the credit of a write only when the write is visible to every later
access to local memory, and must return credits in the order of the writes. A credit that only
means that buffer space is free is not enough: a ``local`` verdict follows the last credit of a
page, and a load released by it must read the copied data. To sustain the full copy rate of one
beat a cycle, the local memory must return each credit within 10 cycles of its write. Longer
latencies slow the copy but are otherwise safe.

Drain interval
--------------

After every core reset the engine waits for ``DRAIN_CYCLES`` = 2048 ``clk_core`` cycles, 2.41 us at
850 MHz and 2.05 us at the 1 GHz of release 1.2. During this interval it issues no reads, accepts
and drops every response beat and
ignores ``local_wr_credit``, and it then starts again with 16 credits. The interval is what keeps
a response to a read from before the reset out of a new page, and a credit of an old write from
being counted for a new one. The integration must therefore meet the following bound.

.. list-table::
   :header-rows: 1

   * - latency
     - from
     - to
     - bound
   * - link read
     - the ``link_req`` transfer
     - the second beat of its response
     - less than 2048 ``clk_core`` cycles
   * - local credit
     - the ``local_wr`` transfer
     - its ``local_wr_credit``
     - less than 2048 ``clk_core`` cycles

The bound counts in ``clk_core`` cycles, so it is 2.41 us at 850 MHz (2,048 x 1.176 ns), 2.05 us at
1 GHz (2,048 x 1.000 ns) and longer at a lower clock. A link or a local memory whose latency is
known in time must therefore answer within 2.05 us to take release 1.2.
Reads and writes issued before the reset must still be completed by the link and the local
memory, and their responses and credits may arrive at any time within the bound.

MMU
---

The engine offers a remap notice with page and frame once a page has committed. The MMU must
raise ``remap_ready`` only when the remap is complete. That is, the old translation of the page
has been invalidated, and every access that was translated with it has received its verdict and
has been sent on by the endpoint to the memory that the verdict names. The MMU therefore first
invalidates the translation and then waits for the endpoint (section Endpoint). It is not enough
that the accesses have been accepted on an access port. A store accepted before the commit can get
``local`` at its lookup while it is still in the endpoint, and if the MMU completes at that point,
stores that the GPU makes through the new translation reach local memory first and are
overwritten by the old one.

After the notice is taken the engine keeps
the page's entry for ``RETIRE_INTERVAL`` cycles (at least 4, 64 after reset) and then forgets the
page. No access of the old translation is left by then, so the MMU has nothing to do in this
interval. An access with the old translation that reached the engine after it would get ``peer``
and would reach a page that is no longer current.

A core reset withdraws a notice on offer and offers it again after the reset. A notice taken in
the last cycles before a core reset can also be offered again, with the same page and frame. The
MMU must accept a repeated notice as complete. While a core reset alone has withdrawn a notice,
the MMU may either keep the old translation invalid until the notice is offered again, or restore
it. The committed entry is kept through the reset, so accesses through a restored translation
still get ``local`` with the page's frame. Notices of different slices come in round-robin order,
and the engine leaves at least one idle cycle after each notice taken.

Frame pool
----------

Software gives the engine free local frames by writing them to ``FRAME_PUSH``. A frame belongs to
the engine from its push until the MMU takes a remap notice that names it, and from then on it holds
the remapped page. The engine grants frames in push order, and a migration that aborts returns its
frame to the tail of the pool, where it is used again. Software should keep the pool topped up by
reading ``POOL_COUNT``. A push while 16 or more frames are in the pool completes with
``apb_pslverr`` and is dropped. The pool holds 20 frames, so that the frames of aborts always fit
above the 16 that software may push.

A core reset drops every frame in the pool and every frame held by a migration that had not
committed. Committed pages keep their frames and their notices. To recover the dropped frames
after a core reset, software waits until ``STATUS`` bits 0 and 1 are low, at which point every
kept notice is pending again, and then until bit 3 is low, at which point every kept notice has
been taken. It then pushes again every frame that it had given the engine and that no remap
notice has named. Frames may be pushed during the drain interval. A page can then start to copy,
but its read requests wait in the copy engine until the drain interval ends, so no link read is
issued and no frame is written before then. A frame that a copy was writing at the reset can
therefore be pushed too, because its old writes are visible before the drain interval ends. When
both resets clear the committed entries as well, the same rule applies, and a frame whose notice
was never taken returns to software's free frames.


Power-up and resets
-------------------

Both resets are asynchronous at the ports and synchronous inside, so each clock must run while
its reset is asserted. Their minimum lengths are those of the Interface document, section Resets,
and are derived in the Specification, section Minimum reset lengths.

.. list-table::
   :header-rows: 1

   * - reset
     - clock that must run
     - minimum length at the port
     - after the release
   * - ``rst_core_n``
     - ``clk_core``
     - 64 cycles (75.3 ns at 850 MHz, 64 ns at 1 GHz)
     - access ports ready after 256 cycles of counter clear, first link read after the drain
       interval of 2048 cycles
   * - ``presetn``
     - ``pclk``
     - 8 cycles (80 ns)
     - ``pclk`` logic out of reset within 5 ``pclk`` cycles
   * - both, at power-up or a restart of the system
     - both
     - each its own length, and low together for at least 64 ``clk_core`` cycles
     - as for each reset alone, with the committed entries cleared

At power-up both resets are asserted together while both clocks run, because every register is
reset synchronously, and the overlap of 64 ``clk_core`` cycles clears the table too. The two may
be released in either order. The APB master may start a transfer as soon as ``presetn`` rises,
and the registers at 0x00 to 0x10 can be written from then on. The slave holds ``apb_pready`` low
on a transfer that comes while its own logic is still in reset and completes it afterwards.
Core-side registers answer with ``apb_pslverr`` until the core reset has ended, which ``STATUS``
bit 0 shows, and frames may be pushed from then on. The access ports become ready 256 cycles
after the core reset ends, and the first link read is issued after the drain interval.

A core reset alone may be applied in operation. It keeps the configuration and the committed
pages, drops the frames as described above and clears the statistics. An APB reset alone returns
the configuration to its reset values and sends them to the core logic, so software must program
the configuration again after it. The APB master is expected to be reset with ``presetn`` and
must abandon a transfer in progress.

In operation the two resets must not overlap: ``presetn`` must stay high in every cycle in which
``rst_core_n`` is low, and the reverse. The core logic clears the committed entries if it sees
``presetn`` low in any cycle of a core reset, and an overlap of 64 ``clk_core`` cycles or more
always clears them. A committed page whose notice was not taken then never gets one, and the MMU
either waits for it or restores the old translation and loses the stores already written to the
frame (Design review, finding R23). An overlap is therefore allowed only as a restart of the
whole system, in which the endpoint drops its kept records and the MMU its pending remaps. The
testbench applies overlapping resets only as such a restart, so this rule is kept by the chip's
reset control alone.

Clocks
------

``clk_core`` runs at 850 MHz, or at 1 GHz in release 1.2 (section Views and outline), and ``pclk``
at 100 MHz, and the two need no phase or frequency
relation. Both must run while their resets are asserted. In scan shift every clock is driven at
100 MHz, and ``scan_en`` and ``test_mode`` are high.

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func`` and ``mbist``
     - period in ``shift``
     - uncertainty, setup and hold
     - loads
   * - ``clk_core``
     - 1.176 ns, 1.000 ns in release 1.2
     - 10 ns
     - 35 ps, 8 ps
     - every datapath, the four partitions, all 24 SRAMs and the BIST
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 35 ps, 8 ps
     - the APB register file and its side of the crossings

The constraints (``constraints/pme.sdc``) treat the two clocks as asynchronous. Every path between
them ends at a synchronizer or at data held by a handshake, and is bounded to one core period
without a hold check.

In release 1.5 each of the 24 SRAMs takes ``clk_core`` through a clock gate of its own beside the
macro, opened in a cycle in which the macro's chip enable is high and in every cycle of the test
modes (``scan_en`` or ``test_mode`` high). An SRAM's clock pin then toggles only in cycles with an
access, and its read data holds the last word read until the next access. The views of release
1.5 carry the gates, and the power figures of its views and run record count them.

Release 1.6 keeps release 1.5's ports, clocks and gates, but its outline is new (the top is
274.212 x 365.310 um, with a bump list of its own on the 50 um checkerboard), and it counts
4,096 pages per slice with a different page hash (Interface, section Page hashing). Software or
a model that predicts which slice counts a page must use release 1.6's fold, in which page bits
32:24 reach the slice bits.

Insertion delay
~~~~~~~~~~~~~~~

Each clock has its own tree, which starts at the block's clock port. The chip's tree must deliver
the clock to those ports early by the block's insertion delay, because the port budgets count from
the clock at the port registers (section Port timing). The arrivals below were timed flat across
both levels in ``func`` mode, with the routed netlists and parasitics of both levels, on the layouts
of commit 90a19c8. The ``clk_core`` figures are those of the flat timing reports
``build/pnr/pme/flat_func_ss.rpt`` and ``flat_func_ff.rpt`` that ``make signoff`` wrote from a clean
checkout of that commit, and the ``pclk`` figures come from a flat session with the same setup. The
``clk_core`` tree drives the SRAM clock pins, whose loads come from the typical-only SRAM views, so
its figures in this section are estimates.

.. list-table:: Arrival from the clock port at every register and SRAM clock pin, flat timing
   :header-rows: 1

   * - clock
     - corner
     - earliest
     - latest
     - skew
   * - ``clk_core``
     - SS
     - 396.1 ps
     - 515.7 ps
     - 51.4 ps
   * - ``clk_core``
     - FF
     - 215.0 ps
     - 279.9 ps
     - 32.6 ps
   * - ``pclk``
     - SS
     - 165.5 ps
     - 212.1 ps
     - not measured
   * - ``pclk``
     - FF
     - 88.2 ps
     - 114.6 ps
     - not measured

Release 1.2 has trees of its own. In its release run (release 3, ``runs/grade_1ghz_release.rst``)
the mean ``clk_core`` arrival at the top's port registers, from which its port budgets count, was
569.4 ps at SS, 394.3 ps at TT and 295.4 ps at FF, and that of ``pclk`` 182.3, 128.8 and 98.6 ps
(sign-off of ``pme_1ghz``). Timed flat across both levels, the ``clk_core`` skew was 74.8 ps at SS
and 47.9 ps at FF. Its other figures for the chip, port skew, power and drop among them, are in the
README's table of release 1.2, from the same run; its views are written by ``make handoff-grade``.

A chip-level timer that reads the block's Liberty views (``build/pnr/pme/views/pme_ss.lib``,
``pme_tt.lib`` and ``pme_ff.lib``) takes the insertion delay from their minimum and maximum clock
tree paths. These views rest on the partition's timing views, so they are estimates. The table
gives their values for a rising edge at an input transition of 20 ps.

.. list-table:: Clock tree paths of the top's timing views, layouts of commit 90a19c8
   :header-rows: 1

   * - clock
     - SS, min and max
     - TT, min and max
     - FF, min and max
     - pin capacitance, SS to FF
   * - ``clk_core``
     - 399.7 and 470.1 ps
     - 288.4 and 336.6 ps
     - 221.6 and 260.5 ps
     - 4.3 to 4.8 fF
   * - ``pclk``
     - 159.9 and 183.9 ps
     - 115.5 and 133.4 ps
     - 89.2 and 104.1 ps
     - 3.8 to 4.2 fF

The partition ``pme_slice`` builds its own ``clk_core`` tree from its clock pin. The top's tree
reaches each partition's pin early by the partition's insertion delay, through one
``BUFx4_ASAP7_75t_R`` that the clock tree step places at each pin (``flow/pme/cts.tcl``), so that
the registers of all five trees see the edge together within the skew above. The partition's
insertion delay runs from its clock pin to its register and SRAM clock pins. Its timing views
(``build/pnr/pme_slice/views/pme_slice_*.lib``) give it as clock tree paths, which are estimates
because they are the partition's abstract. A flat session of the layouts of commit 90a19c8, with
the setup of the flat timing check, measured it inside the top from the arrival at each copy's pin
to the arrivals below it.

.. list-table:: Insertion delay of the partition, layouts of commit 90a19c8
   :header-rows: 1

   * - source
     - SS
     - TT
     - FF
   * - timing views, min and max clock tree path, rising edge at 20 ps
     - 218.4 and 274.5 ps
     - 160.0 and 192.9 ps
     - 123.1 and 146.8 ps
   * - flat timing, early arrivals less the pin's early arrival
     - 207.1 to 250.5 ps
     - not timed
     - 114.3 to 131.2 ps
   * - flat timing, late arrivals less the pin's late arrival
     - 248.5 to 288.8 ps
     - not timed
     - 134.6 to 151.7 ps
   * - transition at the partition's clock pin, flat timing
     - 20.8 to 21.1 ps
     - not timed
     - 10.6 to 10.8 ps

Port timing
-----------

Every output is driven by a register, and every input reaches registers through a few gates at
most. The budgets below are those left to the surrounding logic in each cycle, counted from the
clock at the engine's port registers. The minimum external delay of every port is 0. The engine
is timed with each input driven by a ``BUFx2_ASAP7_75t_R`` and with 4 fF on each output, and a
larger load needs a buffer outside the engine.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget outside the engine
   * - ``access*``, ``verdict*``
     - west
     - ``clk_core``
     - 590 ps
   * - ``link_req_*``, ``link_rsp_*``
     - north
     - ``clk_core``
     - 530 ps
   * - ``local_wr_*``, ``remap_*``
     - south
     - ``clk_core``
     - 470 ps
   * - ``apb_*``
     - east
     - ``pclk``
     - 3.5 ns
   * - ``scan_in``, ``scan_out``, ``mbist_done``, ``mbist_fail``
     - east
     - ``clk_core``, chain 20 on ``pclk``
     - 235 ps (200 ps in release 1.2), 3.5 ns for chain 20 and in shift
   * - ``scan_en``, ``test_mode``
     - east
     - ``clk_core``
     - constant in each mode
   * - ``rst_core_n``, ``presetn``, ``mbist_start``
     - east
     - asynchronous
     - none

An input must be stable at the engine's port by its budget after the clock edge, and an output is
valid a full period less its budget after the edge. In scan shift every port has a budget of
3.5 ns in the 10 ns period. ``scan_en`` and ``test_mode`` are held by case analysis in every timed
mode. The constraints of synthesis and layout give them a whole core period with a hold check,
so that ``scan_en`` may change between shift and capture on the 10 ns shift clock. The resets and
``mbist_start`` reach only synchronizer first stages, and the engine bounds their path to those
stages to one core period.

The budgets are counted from the mean clock arrival at the port registers, so the insertion delay
neither helps nor costs a port. The resolved constraints of each mode in the hand-off name one
register clock pin of each clock as the reference of every external delay. In the layouts of commit
90a19c8 these are ``u_staging_buffer.south_data[126]`` for ``clk_core`` and
``u_apb_regs.access_data[0]`` for ``pclk``, in all three modes. Their clocks arrive 412.5 to 482.2
ps and 175.6 to 208.0 ps after the port at SS, and 223.2 to 259.1 ps and 93.0 to 108.5 ps at FF
(flat timing, early to late, the ``clk_core`` figures estimates as above). The reference register is
chosen again in every layout.

Sign-off checks the budgets of the specification by port group (``signoff/pme.limits.toml``)
and gives the test pins, clocks and resets a fifth of the core period in ``func`` and ``mbist``
(``signoff/pme.toml``). It also checks the skew between the port registers, which was 32.4 ps
at SS against a limit of 58.8 ps in the sign-off of the layouts of commit 90a19c8.

Release 1.2 runs ``clk_core`` at 1.000 ns and keeps the budgets outside the engine of the table
above as they are stated at 850 MHz, in ps. The neighbours therefore keep their delays, and the
engine takes the whole 176 ps by which the period shrinks (design review, finding R32). The scan
ports and the BIST status outputs get a fifth of the period, 200 ps, and sign-off limits the skew
between the port registers to 5% of the period, 50 ps. The reference registers and the clock
arrivals quoted above are those of the layouts of commit 90a19c8, and they are chosen and
measured again in the layouts of release 1.2.

Views and outline
-----------------

``make handoff`` writes the views of both levels into ``build/handoff/`` with their checksums:
GDS, LEF, Liberty at SS, TT and FF, the routed netlist, SPEF, the resolved constraints of the
modes ``func``, ``shift`` and ``mbist``, and the routed database and DEF. The chip places the top
``pme`` alone. The partition's views serve to time the top flat, with one copy of the partition's
netlist and parasitics for each of ``u_slice0`` to ``u_slice3``.

Figures in this and the following sections are read from the layouts of commit 90a19c8, which
``make signoff`` built from a clean checkout of that commit. Its sign-off gave SIGNOFF PASS at both
levels, and the project's own checks passed. The top's timing views and resolved constraints
quoted in these notes were written from those layouts by the scripts that ``make handoff`` runs.

The top of release 1.1 is the top of release 1.0 with the seven gates of the BIST interlock added
by an ECO in free sites (``eco/README.rst``). Its sign-off holds the placement of every cell of
release 1.0, the pins and their order, the outline and the clock tree, so the pins, grid, bumps,
keep-out, clock figures and scan chains given in these notes hold for both releases. ``make
handoff`` writes the top of release 1.1, and ``make handoff HANDOFF_TOP=build/pnr/pme`` that of
release 1.0.

Release 1.2 is a speed grade of release 1.1 for a ``clk_core`` period of 1.000 ns (Specification,
section Release 1.2: 1 GHz speed grade). It has release 1.1's function, ports and registers, and it
drops into release 1.1's place in the chip. Both levels keep release 1.1's die and core outline,
their pins and their pin order, and the top keeps the places of the partitions, the channels, the
keep-out and the bumps, so the outline, pins, keep-out and bumps given in these notes hold for it
too. Only the clock and what follows from it change for the chip (sections Clocks, Drain interval
and Port timing). Both levels are synthesized, placed and routed again, so the figures of these
notes that come from the layouts of commit 90a19c8, such as the clock arrivals, the reference
registers and the scan chains' lengths and polarities, do not apply to it. ``make backend-grade``
builds its layouts and views in ``build/pnr_1ghz/``, and its figures stand in the README's table of
targets of release 1.2 and in ``runs/``.

.. list-table::
   :header-rows: 1

   * - quantity
     - top ``pme``
     - partition ``pme_slice``
   * - die
     - 241.704 x 296.190 um
     - 71.604 x 142.020 um
   * - signal routing
     - M2 to M7
     - M2 to M6
   * - obstructed in the LEF
     - M1 to M9 over the whole die
     - M1 to M6 over the whole die
   * - signal pins
     - 946, on M4 to M7
     - 384, on M4
   * - supply pins
     - ``VDD`` and ``VSS`` on M8 and M9
     - ``VDD`` and ``VSS`` on M6

The top's LEF obstructs every routing layer over the whole die, so chip wiring cannot cross the
block. Inside the top the partitions are placed as in the table below, with a channel of 9.816 um
between the two partitions of a column and the spine between the columns. Every copy has its
pins toward the spine, next to the die's middle band.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
   * - ``u_slice0``
     - north-west
     - R0
   * - ``u_slice1``
     - south-west
     - MX
   * - ``u_slice2``
     - north-east
     - MY
   * - ``u_slice3``
     - south-east
     - R180

The thermal monitor's keep-out is 20 x 20 um in the spine, north of the die's center. It holds no
cells and no wires, vias or straps below M8, and only the M8 and M9 grid crosses it. In the
layouts of commit 90a19c8 it spans 110.852 to 130.852 um east and 166.71 to 186.71 um north, so its
center is at 120.852, 176.71 um, 10.8 um below the north edge of the middle band. The staging
channel between the two staging columns above and below it is 24 um wide, and the rows stop 4 um
short of the keep-out. Its place is set by ``flow/pme/floorplan.tcl`` and may move with the
floorplan, and the monitor's bump moves with it (section Supply and bumps).

Pins
----

``flow/pme/floorplan.tcl`` places each interface on its own edge. The west and east pins lie
within the channel between the two partitions of their column, at the die's mid-height, on the
horizontal layers M4 and M6. The north and south pins are centered on the spine, on the vertical
layers M5 and M7, over 0.06 um a pin and at least 12 um. Pins are at least two tracks apart. The
counts below are those of the top's final DEF (``build/pnr/pme/6_final.def``) of the layouts of
commit 90a19c8.

.. list-table:: Signal pins of the top
   :header-rows: 1

   * - edge
     - ports
     - in
     - out
     - lower layer
     - upper layer
   * - west
     - ``access0_*``, ``access1_*``
     - 90
     - 2
     - M4: 54
     - M6: 38
   * - west
     - ``verdict0_*``, ``verdict1_*``
     -
     - 62
     - M4: 36
     - M6: 26
   * - north
     - ``link_req_*``
     - 1
     - 48
     - M5: 27
     - M7: 22
   * - north
     - ``link_rsp_*``
     - 266
     - 1
     - M5: 151
     - M7: 116
   * - south
     - ``local_wr_*``
     - 1
     - 288
     - M5: 161
     - M7: 128
   * - south
     - ``remap_*``
     - 1
     - 58
     - M5: 34
     - M7: 25
   * - east
     - ``apb_*``
     - 43
     - 34
     - M4: 43
     - M6: 34
   * - east
     - ``scan_in``, ``scan_out``
     - 21
     - 21
     - M4: 24
     - M6: 18
   * - east
     - ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - 1
     - 2
     - M4: 2 (``mbist_done``, ``mbist_fail``)
     - M6: 1 (``mbist_start``)
   * - east
     - ``scan_en``, ``test_mode``
     - 2
     -
     - M4: 1 (``scan_en``)
     - M6: 1 (``test_mode``)
   * - east
     - ``clk_core``, ``pclk``
     - 2
     -
     - M4: 1 (``clk_core``)
     - M6: 1 (``pclk``)
   * - east
     - ``rst_core_n``, ``presetn``
     - 2
     -
     - M4: 2
     -

.. list-table:: Signal pins of the top by edge
   :header-rows: 1

   * - edge
     - pins
     - lower layer
     - upper layer
     - span along the edge
   * - west
     - 154
     - M4: 90
     - M6: 64
     - 9.7 um, within the channel
   * - north
     - 316
     - M5: 178
     - M7: 138
     - 18.9 um
   * - south
     - 348
     - M5: 195
     - M7: 153
     - 20.9 um
   * - east
     - 128
     - M4: 73
     - M6: 55
     - 9.7 um, within the channel

The partition's 384 signal pins are all on M4, on every other track of its spine-facing edge, and
lie within 44 um of the master's south end (``build/pnr/pme_slice/views/pme_slice.lef`` of the
layouts of commit 90a19c8). The Specification, section Partition boundary, gives their meaning.

.. list-table:: Signal pins of the partition
   :header-rows: 1

   * - group
     - ports
     - in
     - out
   * - access lanes
     - ``acc0_*``, ``acc1_*``, ``acc_ready``
     - 78
     - 1
   * - verdicts
     - ``vrd0_*``, ``vrd1_*``
     -
     - 52
   * - configuration
     - ``cfg_*``
     - 54
     -
   * - frame pool
     - ``frame_*``
     - 25
     - 26
   * - line reads
     - ``rd_*``, ``line_done*``
     - 8
     - 62
   * - commits
     - ``commit_*``, ``abort_pulse``
     - 1
     - 57
   * - BIST
     - ``bist_*``
     - 1
     - 6
   * - scan
     - ``scan_in``, ``scan_out``
     - 4
     - 4
   * - clock, reset and test
     - ``clk_core``, ``core_rst_n``, ``table_clear``, ``scan_en``, ``test_mode``
     - 5
     -

Supply and bumps
----------------

The block has one supply, ``VDD`` and ``VSS``, with no second domain and no power switch. The
partitions route up to M6 and the top up to M7, and M8 and M9 carry only power.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - top
     - partition
   * - M1, M2
     - rails along the rows
     - rails along the rows
   * - M5, M6
     - straps at a pitch of 5.4 um
     - straps at a pitch of 5.4 um, the M6 straps being its supply pins
   * - M7
     - straps at 10.8 um, and at 5.4 um over each partition
     -
   * - M8, M9
     - straps 1.6 um wide at 10 um for each rail over the whole die, the keep-out included,
       with the two rails 5 um apart
     -

The top's ``VDD`` and ``VSS`` pins are the ends of its M8 and M9 straps at the die edge. In the
layouts of commit 90a19c8 ``VDD`` has 29 M8 ends on each of the west and east edges and 24 M9 ends
on each of the north and south edges, and ``VSS`` has 30 and 24 (``build/pnr/pme/6_final.def``). The
block is fed through bumps on its M9 straps, and these bumps are the only supply sources that
sign-off is given. The partition's supply pins are its M6 straps, 26 for each rail, 0.288 um wide at
a pitch of 5.4 um across its core, and the top reaches each of them from its M7 straps over the
partition. After routing, the IR repair stage of each level moves the SRAMs' clock buffers clear of
the macros and, in the top, of the keep-out. In the top it then adds straps of 1.2 um in the gaps of
M8 and M9 around the keep-out, along the staging channels, over the south band and over each
partition (Specification, section Layers and power grid).

VDD and VSS bumps of 16 um alternate at a pitch of 50 um in a checkerboard, so the bumps of one
rail are 100 um apart along a row. The grid of bumps is centered on the keep-out. One bump
position lies on the keep-out's center, and the others follow at 50 um steps as far as a whole
bump fits on the die. The position over the keep-out is a VDD position of the checkerboard, and
its bump feeds the thermal monitor and not the core, so the core has one VDD bump fewer than the
checkerboard gives. Every other bump is a supply source on each M9 strap of its own rail below
it, at three points along the strap: the bump's center and 4 um to either side. The list is
written by the power grid step, before the IR repair stage adds its straps, so each bump feeds the
two 1.6 um M9 straps of its rail that it covers.

``flow/pme/pdn.tcl`` writes the bump list beside the layout as ``power_sources.toml``, and
``make bumps`` copies it to ``signoff/pme_bumps.toml``, which every sign-off run of the top reads.
Sign-off fails when the committed list differs from the one that the power grid step wrote, so a
keep-out that moves brings a new list with it. The chip's bump map is taken from that file. In
the layouts of commit 90a19c8 the grid has five columns of positions, at 20.852 to 220.852 um
east, and six rows, at 26.71 to 276.71 um north. They give 29 supply bumps (14 VDD and 15 VSS) and
84 VDD and 90 VSS source points on M9 (``build/pnr/pme/pdn.log``), and the monitor's bump is at
120.852, 176.71 um.

Sign-off takes the bumps as its supply sources, so the limit on static IR drop, 3% at 1.25 times
the power-virus power, covers the block's grid from the bumps to the cells, and the drop in the
package and in the bumps themselves is the chip's to budget. The block's power at the virus load and its IR
drop are given, with the run and layout of each, in the README's table of targets and in
``runs/``. They rest on the SRAMs' stated power and typical-only views, so they are estimates.

Release 1.2 keeps the grid, the bumps and the bump list, and its sign-off reads the same
``signoff/pme_bumps.toml``. Inside the block its top adds M5 straps in a band of 10.8 um along the
north and south core edges, over the port buffers, and M7 straps over the staging channels, and its
partition one M5 pair inside its east edge (Specification, section Release 1.2: 1 GHz speed
grade). Its IR analysis takes 3.53 mW for each counter SRAM and 4.71 mW for each staging
SRAM, and the limit of 3% at 1.25 times the virus power and its shares between the levels are
those of release 1.1.

Memory BIST
-----------

The BIST tests all 24 SRAMs in 2,578 ``clk_core`` cycles from the pin (3.03 us at 850 MHz and
2.58 us at 1 GHz, Specification,
section Memory BIST). It overwrites the counter and staging SRAMs and stops the counting until the
next core reset. In release 1.1 the BIST interlock holds the copy path from the start of a run
until the next core reset (Specification, section BIST interlock), so a run in operation follows
these steps.

#. Start the BIST by writing 1 to ``BIST_CTRL`` bit 0, or by a rising edge on ``mbist_start``.
   Frames may still be pushed, and pages in flight stay ``peer_tracked``.
#. Wait until ``BIST_CTRL`` bit 9 or ``mbist_done`` is high, and read the result in bit 10 and
   ``BIST_FAIL``.
#. Apply a core reset, and recover and push the frames as described under Frame pool, with the
   frames pushed during the run and those of the pages that the run held.

Release 1.0 has no interlock, and its runs need a core reset first, which frees every migration
that had not committed and empties the frame pool. No frame may then be pushed until the core
reset after the run, because a copy started meanwhile would go through the staging SRAMs that the
BIST overwrites and commit with wrong data.

The access ports are not ready while the BIST runs, and after it they stop taking records as soon
as a bank queue is full, until the second core reset.

A tester starts a run with a rising edge on ``mbist_start``, which is asynchronous and passes a
two-flop synchronizer. The pin must be low when the core reset ends, because a pin that is already
high then does not count as an edge. ``clk_core`` runs at 850 MHz, or at 1 GHz in release 1.2,
since the BIST paths into the
SRAMs are timed at speed in the ``mbist`` mode, and ``scan_en`` is low. ``mbist_done`` rises at
exactly edge 2,578, counted from the ``clk_core`` edge at which the synchronizer's first stage
takes the pin high, so the tester may strobe ``mbist_done`` and ``mbist_fail`` at a fixed cycle.
Both stay as they are until the next start. Which SRAM failed is read from ``BIST_FAIL`` over APB:
bit 4\ *s* + *k* is counter SRAM *k* of slice *s*, and bits 16 to 23 are staging SRAMs 0 to 7.
``test_mode`` is low, as in mission use, and the ``mbist`` mode is timed so. ``make gate-bist``
simulates runs from ``BIST_CTRL`` and from the pin on the routed netlists of both levels (record
Gate BIST 1 in ``runs/``). On the netlists of commit 90a19c8, as part of ``make signoff``, it found
``mbist_done`` at edge 2,578 of the pin run, with ``test_mode`` low and high, and reported a stuck
bit in a counter SRAM and in a staging SRAM in ``BIST_FAIL`` and on ``mbist_fail``.

Scan
----

The block has full scan in 21 chains, kept separate by clock, so no lockup latches are needed.
``scan_in[i]`` and ``scan_out[i]`` are on the east edge. Chains 0 to 15 run through the
partitions, chain 4\ *s* + *c* being chain *c* of ``u_slice``\ *s*. Chains 16 to 19 are the top's
``clk_core`` chains and chain 20 its ``pclk`` chain. The chains are set by ``chains`` in
``flow/pme/config.tcl`` and ``flow/pme_slice/config.tcl``. The flow swaps every flop for a scan
flop after the floorplan and stitches the chains of each clock by location after global placement
(``flow/lib/scan.tcl``), keeping the two stages of each synchronizer next to each other.

In shift ``scan_en`` and ``test_mode`` are high and every clock runs at 100 MHz
(``constraints/pme_shift.sdc``), with 3.5 ns of each 10 ns period outside the engine at every
port. Every clock-gate wrapper drives its cell's SE pin from ``scan_en | test_mode``, so every gate
is open in shift and capture. The scan flop has only a QN output, so every stage inverts, and a
chain's polarity is the parity of its flops and inverters. The chain lengths come from the
stitching report in ``place.log`` of each level of the layouts of commit 90a19c8, and the
polarities from the scan shift check (``make own-checks``), which shifted a stream through every
chain of both routed netlists of those layouts. Both change whenever the chains are stitched
again.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
     - polarity
   * - 0, 4, 8, 12
     - ``clk_core``, partitions
     - 852
     - true
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15
     - ``clk_core``, partitions
     - 853
     - inverting
   * - 16
     - ``clk_core``, top
     - 1,103
     - inverting
   * - 17
     - ``clk_core``, top
     - 1,104
     - true
   * - 18
     - ``clk_core``, top
     - 1,107
     - inverting
   * - 19
     - ``clk_core``, top
     - 1,103
     - inverting
   * - 20
     - ``pclk``, top
     - 192
     - true

Spare cells
-----------

Release 1.3 holds groups of spare cells at both levels, for a later logic change in metal alone
(Specification, section Release 1.3: spare cells). Every group has the same 17 cells, named
``spare_GROUP_ROLE``: ``nand2_0`` and ``nand2_1`` (``NAND2x1``), ``nor2_0`` and ``nor2_1``
(``NOR2x1``), ``inv_0`` and ``inv_1`` (``INVx1``), ``buf`` (``BUFx2``), ``aoi22`` (``AOI22x1``),
``oai22`` (``OAI22x1``), ``xor2`` (``XOR2x1``), ``inv_strong`` (``INVx4``), ``nand2_strong``
(``NAND2x2``), ``delay`` (``HB1xp67``), ``flop_0`` and ``flop_1`` (``SDFHx1``), ``tie_low``
(``TIELOx1``) and ``tie_high`` (``TIEHIx1``), all of the kit's RVT cells. The inputs of NOR2 and
OAI22 hang on the tie-high net ``spare_GROUP_high``, every other input and each flop's ``D`` on the
tie-low net ``spare_GROUP_low``. The flops' ``QN`` and ``SI`` are on the scan chain named below,
their ``SE`` on ``scan_en``.

The places are the corners of each group's bounding box in um, in the level's own coordinates,
from the spare check of the final layouts (``make check-spares-grade``). Each partition instance
carries the partition's groups, placed with it.

.. list-table:: Spare groups of the partition
   :header-rows: 1
   :widths: 22 36 16 26

   * - group
     - place (x0 y0 x1 y1)
     - flops on
     - chain
   * - ``south_pipeline``
     - 26.46 43.74 27.92 45.63
     - ``clk_core``
     - 1 of the partition
   * - ``north_pipeline``
     - 26.46 95.58 27.92 97.47
     - ``clk_core``
     - 2 of the partition
   * - ``bank_gap``
     - 18.41 69.66 19.93 71.55
     - ``clk_core``
     - 1 and 2 of the partition
   * - ``east_south``
     - 61.83 16.47 63.40 18.36
     - ``clk_core``
     - 0 of the partition
   * - ``east_middle``
     - 61.72 63.18 63.40 64.80
     - ``clk_core``
     - 1 of the partition
   * - ``east_north``
     - 61.83 112.32 63.40 114.21
     - ``clk_core``
     - 3 of the partition
   * - ``south_band``
     - 15.77 11.34 17.44 12.96
     - ``clk_core``
     - 0 of the partition
   * - ``north_band``
     - 15.77 128.52 17.23 130.41
     - ``clk_core``
     - 3 of the partition

.. list-table:: Spare groups of the top
   :header-rows: 1
   :widths: 22 36 16 26

   * - group
     - place (x0 y0 x1 y1)
     - flops on
     - chain
   * - ``band_west_1``
     - 88.40 112.59 89.96 114.48
     - ``clk_core``
     - 16
   * - ``band_west_2``
     - 88.40 142.29 89.91 144.18
     - ``clk_core``
     - 17
   * - ``band_west_3``
     - 88.29 171.99 89.96 173.61
     - ``clk_core``
     - 18
   * - ``band_middle_1``
     - 120.15 112.59 121.72 114.48
     - ``clk_core``
     - 16
   * - ``band_middle_2``
     - 120.04 142.29 121.50 144.18
     - ``clk_core``
     - 17
   * - ``band_middle_3``
     - 120.04 191.70 121.50 193.59
     - ``clk_core``
     - 19
   * - ``band_east_1``
     - 151.74 112.59 153.31 114.48
     - ``clk_core``
     - 16
   * - ``band_east_2``
     - 151.79 142.29 153.31 144.18
     - ``clk_core``
     - 17
   * - ``band_east_3``
     - 151.74 171.99 153.41 173.61
     - ``clk_core``
     - 18
   * - ``west_channel``
     - 29.05 147.15 30.62 149.04
     - ``clk_core``
     - 18
   * - ``east_channel``
     - 186.03 147.15 187.60 149.04
     - ``pclk``
     - 20
   * - ``north_link``
     - 124.96 274.86 126.52 276.75
     - ``clk_core``
     - 19
   * - ``north_lower``
     - 124.96 223.83 126.52 225.72
     - ``clk_core``
     - 19
   * - ``south_remap``
     - 120.96 13.50 122.53 15.39
     - ``clk_core``
     - 16
   * - ``south_upper``
     - 124.96 73.71 126.63 75.33
     - ``clk_core``
     - 16

Every register lies within 30 um of a group in the partition, the middle band and the channels
between the partitions, and within 45 um in the staging bands. The farthest are 24.1 um in the
partition (``u_table``), 29.2 um in the west channel (``u_verdict_merge``) and 30.6 um in the
south staging band, in release 1.3's release run.

The spare flops lengthen the chains of release 1.3. Chains 0 to 3 of the partition hold 856, 857,
857 and 857 flops, of which 4, 5, 3 and 4 are spares, and chains 16 to 20 of the top 1,110, 1,111,
1,114, 1,110 and 194, of which 10, 6, 6, 6 and 2 are spares (floorplan and scan check of the placed
layouts). The scan shift check of the grade gives each chain's polarity.

Release 1.4 uses eight spares of the top's ``east_channel`` group for the transfer-error flag
(Specification, section Release 1.4). The used spares keep their names, places, clock, scan enable
and chain place, and every spare gate and tie net stays held. The tie-high net of that group keeps
only its tie cell, because all four of its loads are used. ``used_spares.txt`` in the top's layout
folder lists the used spares, and the spare and floorplan checks read it.

.. list-table:: Spares used and left in release 1.4
   :header-rows: 1
   :widths: 22 38 40

   * - group
     - used
     - left
   * - ``east_channel``
     - ``nand2_0``, ``nor2_0``, ``nor2_1``, ``inv_0``, ``inv_1``, ``aoi22``, ``oai22`` and
       ``flop_0``
     - ``nand2_1``, ``buf``, ``xor2``, ``inv_strong``, ``nand2_strong``, ``delay``, ``flop_1``, and
       the ties
   * - the other 14 groups of the top and the 8 of the partition
     - none
     - all 17 cells

Known limits
------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - limit
     - recorded in
   * - The top's VDD drop at the virus load, 1.63% against its share of 1.8% (1.54% on VSS), leaves
       little margin.
     - README, table of targets; the record IR repair 1
   * - Both SRAM types have typical views only and carry a 10% derate. The staging SRAM has no
       model in the kit and uses the project's own. Power, IR drop, SRAM paths and the insertion
       delays above are estimates.
     - README; Specification, section Memories
   * - The constraints set no maximum transition, so clock-path slew is judged by sign-off
       against the Liberty limits and is not measured by a script of the project.
     - README, section Building and testing
   * - The top's repaired global route has no gcell over the adjusted capacity, and detailed
       routing ends without violations, since the keep-out was moved 10.8 um south, the staging
       channel widened to 24 um and the rows held 4 um clear of the keep-out. A keep-out that
       moves again changes this.
     - the record Top congestion 1; ``doc/images/pme_congestion.png``
   * - Capture (``scan_en`` low with ``test_mode`` high) is not timed as a mode of its own, and no
       test patterns are delivered. Only the shift through every chain is simulated.
     - Own checks, section Scan shift
   * - The rule against overlapping resets in operation (R23) and the MMU's completion rule
       (R19) have no bench case. R19 is covered by the protocol model.
     - Design review, findings R19 and R23
   * - The bench does not check the round-robin order on ``link_req`` and ``remap``, the pass
       boundary of a redo pass, decay beyond its bounds, the order of frame grants among waiting
       slices, a ``FRAME_PUSH`` cut by a reset beyond the pool count, or the length of the
       staging SRAMs' BIST.
     - Testbench, section Known misses
   * - Mutant 12 of the top survives. It shortens the staging BIST's flush, which holds its done
       until the last compare has updated its fail flag, from three cycles to one. No use of the
       BIST shows this at the ports, because a run ends only when the counter SRAMs finish,
       about 1,930 cycles after the staging SRAMs.
     - Specification, section Memory BIST; Testbench, section Known misses
   * - Release 1.0 only: a frame pushed during a BIST run while a page waits for a frame, or a run
       started while a page is copied, lets the BIST's data into the page's frame, and the page
       commits with wrong data. Only the rule of use under Memory BIST prevents it. Release 1.1
       holds the copy path in hardware.
     - Interface document, section Test and BIST; design review, finding R28
   * - Release 1.2 takes it that the neighbours meet at 1 GHz the delays outside the engine that
       are stated at 850 MHz (590, 530 and 470 ps). No budget of theirs is stated for 1 GHz.
     - Design review, finding R32; section Port timing
   * - At 1 GHz the block's static drop comes close to its limit. Release 1.1's layouts computed at
       1 GHz gave the top 1.88% VDD, over its share of 1.8%, and the block about 2.94% at 1.25
       times the virus power, before the straps that release 1.2 adds at the north and south edges.
     - ``runs/grade_1ghz_1.rst``; README, table of targets of release 1.2
   * - The gate-level BIST runs of release 1.2 clock ``clk_core`` at 1.176 ns, without timing.
       Release 1.3's run at 1.000 ns, still without timing.
     - Own checks, section Release 1.2
   * - A later logic change to release 1.3 in metal alone is timed only by its own sign-off. One
       spare at a group's reach costs more setup at SS than the worst path of either level keeps
       (116.6 ps for a NAND2x1 at 30 um), so such a change can go only on paths with that much
       slack.
     - Specification, section Release 1.3: spare cells
