Integration notes
=================

The engine sits between the peer-link endpoint, the link, the local memory and the MMU. It
decides where every peer access goes, reads pages over the link, writes them into local frames
that software gives it, and tells the MMU when a page has moved. These notes state what the
surrounding blocks and software must do for that to work. The ports and registers are specified
in the Interface document, and the design in the Specification.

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
850 MHz. During this interval it issues no reads, accepts and drops every response beat and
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

The bound counts in ``clk_core`` cycles, so it is 2.41 us at 850 MHz and longer at a lower clock.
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

At power-up both resets are asserted together while both clocks run, because every register is
reset synchronously. ``rst_core_n`` must be low for at least 64 ``clk_core`` cycles, ``presetn``
for at least 8 ``pclk`` cycles, and the two must be low together for at least 64 ``clk_core``
cycles, so that the table is cleared too. The two may be released in either order. The APB
master may start a transfer as soon as ``presetn`` rises, and the registers at 0x00 to 0x10 can
be written from then on. The slave holds ``apb_pready`` low on a transfer that comes while its
own logic is still in reset and completes it afterwards. Core-side registers answer with
``apb_pslverr`` until the core reset has ended, which ``STATUS`` bit 0 shows, and frames may be
pushed from then on. The access ports become ready 256 cycles after the core reset ends, and the
first link read is issued after the drain interval.

A core reset alone may be applied in operation. It keeps the configuration and the committed
pages, drops the frames as described above and clears the statistics. In operation the two
resets must not overlap: ``presetn`` must stay high in every cycle in which ``rst_core_n`` is low,
and the reverse. Any overlap clears the committed entries (Specification, section Resets), and a
committed page whose notice was not taken then never gets one, so an overlap is only allowed as
a restart of the whole system, in which the endpoint drops its kept records and the MMU its
pending remaps. An APB reset alone returns
the configuration to its reset values and sends them to the core logic, so software must program
the configuration again after it. The APB master is expected to be reset with ``presetn`` and
must abandon a transfer in progress.

Memory BIST
-----------

The BIST tests all 24 SRAMs in 2,578 ``clk_core`` cycles from the pin (3.03 us, Specification,
section Memory BIST). It overwrites the counter and staging
SRAMs and stops the counting until the next core reset, so a BIST run in operation follows these
steps.

#. Apply a core reset. It frees every migration that had not committed and empties the frame
   pool, so no copy can use the staging SRAMs.
#. Wait until ``STATUS`` bit 0 is low, and push no frame.
#. Start the BIST by writing 1 to ``BIST_CTRL`` bit 0, or by a rising edge on ``mbist_start``.
#. Wait until ``BIST_CTRL`` bit 9 or ``mbist_done`` is high, and read the result in bit 10 and
   ``BIST_FAIL``.
#. Apply a core reset again, and recover and push the frames as described under Frame pool.

The access ports are not ready while the BIST runs, and after it they stop taking records as soon
as a bank queue is full, until the second core reset.

Clocks
------

``clk_core`` runs at 850 MHz and ``pclk`` at 100 MHz, and the two need no phase or frequency
relation. Both must run while their resets are asserted. In scan shift every clock is driven at
100 MHz, and ``scan_en`` and ``test_mode`` are high.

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
   * - ``scan_*``, ``mbist_done``, ``mbist_fail``
     - east
     - ``clk_core``, chain 20 on ``pclk``
     - 235 ps, 3.5 ns for chain 20 and in shift
   * - ``rst_core_n``, ``presetn``, ``mbist_start``
     - east
     - asynchronous
     - none

An input must be stable at the engine's port by its budget after the clock edge, and an output is
valid a full period less its budget after the edge. In scan shift every port has a budget of
3.5 ns in the 10 ns period.
