Interface
=========

The engine ``pme`` has one clock port for the data path (``clk_core``, 850 MHz), one for the
register file (``pclk``, 100 MHz, asynchronous to ``clk_core``) and an asynchronous active-low
reset for each. Every interface below is synchronous to ``clk_core`` unless its table says
otherwise. All signals are active high unless their name ends in ``_n``. A transfer on a
valid/ready interface takes place at a rising edge of its clock at which both are high. A valid
that is high stays high with its payload unchanged until the transfer. There are three
exceptions, all at a core reset. The access lanes' valid may fall without a transfer from the
fall of ``rst_core_n`` until ``access0_ready`` is next high, and ``remap_valid`` and
``link_req_valid`` fall without a transfer when the core logic enters reset.

Access records
--------------

Two lanes carry access records from the peer-link endpoint. Lane ``i`` is 0 or 1.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``accessI_valid``
     - in
     - 1
     - a record is offered
   * - ``accessI_ready``
     - out
     - 1
     - the engine takes the record at this edge; driven from registers only
   * - ``accessI_page``
     - in
     - 33
     - page number, bits 44:12 of the 45-bit peer address
   * - ``accessI_line``
     - in
     - 6
     - 64-byte line within the page
   * - ``accessI_store``
     - in
     - 1
     - 1 for a store, 0 for a load
   * - ``accessI_tag``
     - in
     - 4
     - requester tag, returned with the verdict

``access0_ready`` and ``access1_ready`` are always equal. They are low while the core logic is
in reset, while the slices clear their counter SRAMs after a core reset (256 cycles), while the
memory BIST runs, and while any bank queue of any slice might not take every record that is
already in flight. In the same cycle lane 0 is older than lane 1.

Every accepted record gets exactly one verdict, except around a core reset, which clears the
verdict pipeline at one edge. Let edge *e* be the first rising edge of ``clk_core`` at which the
reset synchronizer's first stage takes ``rst_core_n`` low (the fall may be caught one edge later
if it comes close to an edge). ``access0_ready`` and ``access1_ready`` are low from edge *e* + 4
on. Every record accepted at edge *e* - 3 or earlier gets its verdict, and no record accepted at
edge *e* - 2 or later gets one, on both lanes alike, so the records without a verdict are those
accepted at edges *e* - 2 to *e* + 3.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``verdictI_valid``
     - out
     - 1
     - a verdict for lane ``I``; no ready
   * - ``verdictI_code``
     - out
     - 2
     - 0 ``peer``, 1 ``peer_tracked``, 2 ``local``; 3 is never driven
   * - ``verdictI_tag``
     - out
     - 4
     - the tag of the access
   * - ``verdictI_frame``
     - out
     - 24
     - local frame number for ``local``, 0 otherwise

A record accepted at edge *k* has its verdict on the lane's verdict ports from edge *k* + 6 to
edge *k* + 7, whatever the load on the engine. Verdicts of a lane come in the order of that
lane's records. ``peer`` means the page is not tracked and the access goes to peer memory.
``peer_tracked`` means the page is being copied and the access still goes to peer memory.
``local`` means the page has committed to the given frame and the access goes to local memory,
even where the MMU still maps the page to peer memory.

The verdict is decided by a lookup of the migration table in the cycle before edge *k* + 3
(stage 3). Every change of the table (allocation, copied, redo, commit, retire) takes effect at
the end of a cycle and is seen by every lookup in a later cycle. Two records in one stage-3
cycle, in either lane, on one page see the same table state, and both stores act on it.

Page hashing
------------

The page's low 11 bits and its 22-bit tag ``page[32:11]`` are folded into a hash
``h[10:0] = page[10:0] ^ page[21:11] ^ page[32:22]``. The slice is ``h[10:9]`` and the set is
``h[8:0]``. The bank is set bit 0 and the counter SRAM address is set bits 8:1. The page can be
recovered from slice, set and stored tag, because ``page[10:0] = h ^ tag[10:0] ^ tag[21:11]``.

In release 1.6 the page's low 12 bits and the two fields above them are folded into
``h[11:0] = page[11:0] ^ page[23:12] ^ {page[32:24], 3'b000}``, with the 9-bit top field aligned
to the hash's upper end. The slice is ``h[11:10]``, the set is ``h[9:0]``, the stored tag is
``page[32:12]``, and ``page[11:0] = h ^ tag[11:0] ^ {tag[20:12], 3'b000}``. The bank is set bit 0,
the counter SRAM of the bank is set bit 9 and its address is set bits 8:1.

Counting and migration
----------------------

Each slice holds 4-way set-associative counters for 2,048 pages in 512 sets. A way holds a state
(invalid, counting, migrating, migrated), an 8-bit count and the 22-bit tag. When counting is
enabled, each accepted record increments the count of its page's way, saturating at 255. A miss
allocates an invalid way, else the counting way with the lowest count (lowest way number on a
tie), with a count of 1. A set whose four ways are migrating or migrated drops the record's
count. When migration is enabled and a count reaches the threshold, the page is entered in the
slice's migration table and its way becomes migrating. A page that is already in the table is
never entered twice. If the table is full the way keeps counting at the threshold and the next
record of the page tries again. Every decay interval the slice walks its 512 sets and halves the
count of every counting way.

In release 1.6 each slice holds counters for 4,096 pages in 1,024 sets, and a way holds the 21-bit
tag. Every decay interval the slice walks its 1,024 sets. A sweep takes 1,024 cycles when no record
arrives, and every record or table change that a bank serves during the sweep adds two cycles to
that bank's walk, so at two records a cycle on uniformly hashed pages it takes about 2,048 cycles.
Records that keep a bank's queue from emptying hold its sweep back for as long as they last.

A table entry waits until its slice's staging slot is free and a frame is granted from the pool,
and then copies its page in passes. Pass 0 reads all 64 lines in order. A line is marked copied
when its read request leaves the slice. A store whose lookup finds its line copied sets the
line's redo bit, also while that line's read is outstanding. A line is done when both beats of
its data have been written to local memory and both credits have returned. When every line of a
pass is done, the page commits if no redo bit is set after that cycle's stores. Otherwise the
pass count increments, and the migration aborts when it exceeds the redo limit (``REDO_LIMIT``).
Else the next pass reads exactly the lines whose redo bit is set. A line never has two reads
outstanding.

An abort issues no more reads. The entry, the slot and the frame are freed once no read is
outstanding and every local write of the page has been credited. The page's way returns to
counting with a count of 0, and ``ABORT_COUNT`` increments.

A commit takes effect at the end of its cycle, so that lookups from the next cycle on return
``local``. The slice then asks for a remap notice. Once ``remap_ready`` has taken the notice the
entry keeps returning ``local`` for ``RETIRE_INTERVAL`` cycles (values below 4 act as 4), and is
then freed. The page's way is set invalid at the same time. ``COMMIT_COUNT`` counts the notices.

Link read requests
------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``link_req_valid``
     - out
     - 1
     - a 64-byte line read is offered
   * - ``link_req_ready``
     - in
     - 1
     - the link takes the request
   * - ``link_req_page``
     - out
     - 33
     - page to read
   * - ``link_req_line``
     - out
     - 6
     - line to read
   * - ``link_req_tag``
     - out
     - 8
     - ``{slot[1:0], line[5:0]}``, returned with both response beats

The slot is the number of the slice that owns the page. At most one read of a line is
outstanding. A read request reaches ``link_req`` at least 4 cycles after its line was marked
copied. Requests of the four slots are taken in round-robin order.

Link responses
--------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``link_rsp_valid``
     - in
     - 1
     - a response beat is offered
   * - ``link_rsp_ready``
     - out
     - 1
     - the engine takes the beat; low only while the core logic is in reset
   * - ``link_rsp_tag``
     - in
     - 8
     - the request's tag
   * - ``link_rsp_beat``
     - in
     - 1
     - 0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63
   * - ``link_rsp_data``
     - in
     - 256
     - line data, byte 0 in bits 7:0

Each line returns as two beats, beat 0 then beat 1, in consecutive transfers. Lines may return
in any order and at up to one beat per cycle. A beat whose tag names no outstanding read is
taken and dropped, as is every beat during the drain interval after a core reset.

Local writes
------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``local_wr_valid``
     - out
     - 1
     - a 32-byte write to local memory; no ready, one credit per write
   * - ``local_wr_frame``
     - out
     - 24
     - local frame
   * - ``local_wr_line``
     - out
     - 6
     - line within the frame
   * - ``local_wr_beat``
     - out
     - 1
     - half of the line
   * - ``local_wr_data``
     - out
     - 256
     - data
   * - ``local_wr_credit``
     - in
     - 1
     - one credit returned in each cycle in which it is high

The engine starts with 16 credits after a core reset and its drain interval. The local memory
returns the credit of a write only when that write is visible to every later access to local
memory, and it returns credits in the order of the writes. Beats of a page are written in any
order.

Remap notices
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``remap_valid``
     - out
     - 1
     - a committed page is offered; low while the core logic is in reset
   * - ``remap_ready``
     - in
     - 1
     - the MMU takes the notice
   * - ``remap_page``
     - out
     - 33
     - the page
   * - ``remap_frame``
     - out
     - 24
     - its local frame

The MMU raises ``remap_ready`` only when it has invalidated the old translation of the page and
every access that used that translation has received its verdict and has been forwarded by the
endpoint to the memory that the verdict names. Notices of different slices are offered in
round-robin order.

Register interface
------------------

The APB slave is synchronous to ``pclk``. ``apb_pready`` may be held low to extend a transfer,
and it is low while the ``pclk`` logic is in reset, so that no transfer completes then. The
``pclk`` logic leaves reset up to 5 ``pclk`` cycles after ``presetn`` rises. A transfer may start
at any time after ``presetn`` rises. One that starts before the ``pclk`` logic has left reset is
extended until it has, and then completes as usual.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
   * - ``apb_paddr``
     - in
     - 8
   * - ``apb_pwdata``
     - in
     - 32
   * - ``apb_prdata``
     - out
     - 32
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0x3
     - bit 0 counting enable, bit 1 migration enable
   * - 0x04
     - ``THRESHOLD``
     - RW
     - 64
     - bits 7:0, count at which a page migrates (0 acts as 1)
   * - 0x08
     - ``DECAY_INTERVAL``
     - RW
     - 65536
     - bits 23:0, cycles between decay sweeps; 0 stops decay
   * - 0x0C
     - ``REDO_LIMIT``
     - RW
     - 4
     - bits 3:0, passes after pass 0 before an abort
   * - 0x10
     - ``RETIRE_INTERVAL``
     - RW
     - 64
     - bits 15:0, cycles from the remap notice to freeing the entry
   * - 0x14
     - ``FRAME_PUSH``
     - W
     - none
     - bits 23:0, a free local frame for the pool
   * - 0x18
     - ``POOL_COUNT``
     - R
     - 0
     - bits 4:0, frames in the pool
   * - 0x1C
     - ``COMMIT_COUNT``
     - R
     - 0
     - bits 31:0, remap notices taken
   * - 0x20
     - ``ABORT_COUNT``
     - R
     - 0
     - bits 31:0, aborted migrations
   * - 0x24
     - ``BIST_CTRL``
     - RW
     - 0
     - bit 0 written 1 starts the BIST (reads 0); bit 8 busy, bit 9 done, bit 10 fail (read only)
   * - 0x28
     - ``BIST_FAIL``
     - R
     - 0
     - bit 4s+k counter SRAM k of slice s; bits 16 to 23 staging SRAMs 0 to 7
   * - 0x2C
     - ``STATUS``
     - R
     - none (bit 4: 0)
     - bit 0 core logic in reset, bit 1 counter SRAMs clearing, bit 2 drain interval,
       bit 3 remap notice pending; from release 1.4 on, bit 4 ``ERROR``, set by a transfer that
       completes with ``apb_pslverr`` and cleared by a read of ``STATUS``, which returns it

The registers at 0x00 to 0x10 are held in the ``pclk`` domain, so they can be read and written
while the core logic is in reset, and the core logic receives each written value through a
handshake. After either reset ends, every one of them is sent to the core logic again. The
registers at 0x14 to 0x28 are core-side: a transfer to one of them takes a handshake of a few
cycles of each clock, and while the core logic is in reset it completes with ``apb_pslverr`` and
has no effect. ``STATUS`` is read from copies of the core's status bits that are synchronized
into the ``pclk`` domain, so it can be read at any time, also while the core logic is in reset,
and each bit can lag the core logic by up to three ``pclk`` cycles. A transfer to an offset not
listed, or a write to a read-only register, completes with ``apb_pslverr``. From release 1.4 on,
each transfer that completes with ``apb_pslverr``, whatever its offset and direction, also sets
``STATUS`` bit 4, which holds until a read of ``STATUS`` returns and clears it or the ``pclk`` logic is
reset, so software behind a bridge that drops ``PSLVERR`` can see that a transfer failed. A read of
``FRAME_PUSH`` returns 0. A ``FRAME_PUSH`` while 16 or more frames are in the pool completes
with ``apb_pslverr`` and is dropped. The pool holds up to 20 frames, so that frames freed by
aborts always fit. It hands frames out in the order they were pushed, and aborted frames return
at its tail.

Test and BIST
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``scan_en``
     - in
     - 1
     - scan shift
   * - ``test_mode``
     - in
     - 1
     - test mode: clock gates open
   * - ``scan_in``
     - in
     - 21
     - chain inputs: 0 to 15 the slices' chains (4s+c), 16 to 19 the top's ``clk_core`` chains, 20 its ``pclk`` chain
   * - ``scan_out``
     - out
     - 21
     - chain outputs, numbered alike
   * - ``mbist_start``
     - in
     - 1
     - asynchronous; a rising edge starts the BIST
   * - ``mbist_done``
     - out
     - 1
     - the last BIST run has ended
   * - ``mbist_fail``
     - out
     - 1
     - the last BIST run found a fault

A BIST run tests all 24 SRAMs with March C- in parallel. It is started by a rising edge on
``mbist_start`` or by writing 1 to ``BIST_CTRL`` bit 0, and holds ``access*_ready`` low while it
runs. ``mbist_done`` and ``BIST_CTRL`` bit 9 rise when every SRAM has finished, and stay high
until the next start. ``mbist_fail`` and bit 10 are high with them if any SRAM failed, and
``BIST_FAIL`` names the SRAMs. A start while the BIST runs is ignored. The BIST overwrites the
counter SRAMs, so a core reset must follow it before mission traffic. Counting stays stopped
from the start of a run until the next core reset, so with traffic after a run the access ports
stop taking records once a bank queue is full.

The BIST also overwrites the staging SRAMs. In release 1.1 an interlock therefore holds the copy
path from the start of a run until the next core reset, which is while ``BIST_CTRL`` bit 8 or bit 9
reads 1. During the hold no line of a page in flight becomes done and no frame is granted from the
pool, so no page can commit with data that the run has overwritten. A run may then be started at
any time, and frames may be pushed during it. Release 1.0 has no interlock. There a run may be
started only while no migration holds a frame, for example after a core reset and before any frame
is pushed, and no frame may be pushed from the start of the run until the next core reset.

.. list-table:: Release 1.1, from the start of a run
   :header-rows: 1
   :widths: 22 43 35

   * - register or port
     - until the next core reset
     - after that core reset
   * - ``BIST_CTRL``, ``BIST_FAIL``, ``mbist_done``, ``mbist_fail``
     - bit 8 high while the run lasts, then bit 9 and ``mbist_done`` high with the result, until
       the next start
     - 0
   * - ``POOL_COUNT``
     - Never falls. Pushes are taken and refused as usual, and the frame of a page that aborts
       returns to the pool.
     - 0
   * - ``COMMIT_COUNT``, ``ABORT_COUNT``
     - count as usual
     - 0
   * - ``STATUS``
     - bit 3 high while the notice of a committed page is pending
     - as after any core reset
   * - verdicts
     - ``peer_tracked`` for every page that is waiting for a frame or being copied, ``local``
       for every committed page
     - ``peer`` for the pages that were in flight, which count again from zero, and ``local``
       for the committed pages
   * - ``remap``
     - Notices of committed pages are offered and taken as usual. None is withdrawn, and no
       page in flight gets one.
     - Notices not taken before the reset are offered again.
   * - ``link_req``, ``link_rsp``, ``local_wr``
     - Reads of the lines of a page in flight may still be issued, and its frame written with
       data from the BIST. No verdict or notice names that frame.
     - as after any core reset

After a run, software reads the result from ``BIST_CTRL`` and ``BIST_FAIL``, because a core
reset clears it, and then applies a core reset alone, which ends the hold. It then recovers and
pushes the frames lost at the reset as after any core reset (Integration notes, section Frame
pool). These include the frames pushed during the run and the frames of the pages that the run
held. The latter were written with data from the BIST, but they are free once the core reset has
freed their pages.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - minimum length
     - what it clears
   * - ``rst_core_n``
     - 64 ``clk_core`` cycles
     - every ``clk_core`` register except committed table entries, then the counter SRAMs
   * - ``presetn``
     - 8 ``pclk`` cycles
     - every ``pclk`` register

Both resets are asynchronous at the ports and synchronous inside, so each clock must run while
its reset is asserted. A core reset alone frees
every table entry that has not committed, empties the frame pool, clears the counters and
statistics, and aborts the remap notice on offer. Committed entries keep their page and frame:
they go on returning ``local``, an entry whose notice had not been taken offers it again, and an
entry in its retire interval starts the interval again. When ``presetn`` and
``rst_core_n`` are both low for at least 64 ``clk_core`` cycles at the same time, the core reset
clears committed entries too. With a shorter overlap, whether committed entries are cleared is
free. At power-up both resets must be asserted together in this way.

After a core reset the slices clear their counter SRAMs for 256 cycles with ``access*_ready``
low. For ``DRAIN_CYCLES`` = 2048 cycles after the core reset the engine issues no link reads,
takes and drops every ``link_rsp`` beat, and ignores ``local_wr_credit``. It then starts with 16
credits.

An APB reset alone returns the registers at 0x00 to 0x10 to their reset values and sends them to
the core logic. It does not touch the core logic's state, and the BIST, the pool and the
counters go on.

Simultaneous requests
---------------------

Where two requests meet on one address or resource, the outcome is the one below. Where the
table says that the order is free, a testbench must accept every outcome that the row allows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - records of both lanes on one page in one cycle
     - Both look up the same table state and get the same verdict code. A store in either lane
       whose line is copied sets that line's redo bit. Both records are counted, lane 0 first.
   * - records of both lanes on one set bank or one set in one cycle
     - Both wait in that bank's queue and are counted in lane order. The second sees the count and
       any way allocated by the first. Verdicts are not affected.
   * - pages of one slice that reach the threshold in one cycle, with fewer free entries than
       pages
     - Which page is entered is free. A page that is not entered keeps counting and tries again
       with its next record.
   * - a record and a decay step on one set
     - The order is free.
   * - a store whose lookup is in the cycle in which a read or a re-read of its line is issued
     - The store sees the line uncopied and sets no redo bit. Its verdict is on the ports at least
       one cycle before the read is presented on ``link_req``, so under the endpoint's ordering
       rule the read returns the stored data. A store looked up in a later cycle, up to the
       commit, sets the redo bit unless the line is already waiting for a re-read.
   * - a lookup in the cycle in which its page commits
     - The lookup gets ``peer_tracked``, and lookups from the next cycle on get ``local``. A store
       in that cycle finds its line copied, sets the redo bit and so prevents the commit, so only
       loads see this case.
   * - line read requests of several slots, or remap notices of several slices
     - They are offered in round-robin order.
   * - frame requests of several slices in one cycle
     - One frame is granted in a cycle. The order among the slices is free.
   * - a ``FRAME_PUSH`` and a frame grant in one cycle
     - Both take effect. The push is refused if 16 or more frames are in the pool at the start of
       the cycle in which the core logic takes it. Whether a frame pushed into an empty pool is
       granted in that same cycle is free.
   * - an aborted page's frame and a ``FRAME_PUSH`` in one cycle
     - Both frames enter the pool, and their order at its tail is free. The pool always has room
       for a returned frame.
   * - a transfer to a core-side register and a core reset
     - A transfer in progress when the core reset is asserted completes with ``apb_pslverr``.
       Whether it took effect before the reset is free. A frame that it pushed is lost with the
       rest of the pool either way.
   * - a remap notice and a core reset
     - A notice on offer is withdrawn, and ``remap_valid`` falls without a transfer. A notice
       taken in the last cycles before the reset can be offered again after it. Both are offered
       after the reset with the same page and frame, unless the reset also clears committed
       entries. The MMU must take a repeated notice, and ``remap_ready`` for it again means
       completion.
   * - an access record and a core reset
     - Records taken up to edge *e* + 3 count as accepted (section Access records). Those
       accepted from edge *e* - 2 on get no verdict, and from the first missing verdict on no
       later record on either lane gets one.
   * - a BIST start and a core reset
     - A core reset stops a BIST run and clears its results. A rising edge of ``mbist_start``
       while the core logic is in reset is ignored.
   * - a ``FRAME_PUSH`` and a BIST start, while a page waits for a frame (release 1.1)
     - The push takes effect. Whether the waiting page is granted the frame before the start is
       free. Either way the page does not commit and stays ``peer_tracked`` until the next core
       reset, and the frame is lost at that reset.
   * - the last line of a pass becoming done and a BIST start (release 1.1)
     - Whether the pass ends is free. If it ends clean, the page commits with good data and its
       notice is offered during the run as usual. If it ends with an abort, the frame returns to
       the pool. Otherwise the page stays ``peer_tracked`` until the next core reset.
   * - a remap notice and a BIST start
     - The notice stays on offer and is taken as usual.
   * - a failed transfer and ``STATUS`` bit 4 (release 1.4)
     - The completion cycle with ``apb_pready`` and ``apb_pslverr`` high sets the bit. A read of
       ``STATUS`` returns the bit's value when the read is taken up and clears it. A ``STATUS`` read
       never fails, so set and clear never fall in one cycle: a failed transfer directly after a
       ``STATUS`` read sets the bit again, and a ``STATUS`` read directly after a failed transfer
       returns 1, with or without wait states.
   * - a core reset and ``STATUS`` bit 4 (release 1.4)
     - A core reset alone keeps the bit. A core-side transfer that fails because the core logic is
       in reset sets it.
   * - a ``pclk`` logic reset and ``STATUS`` bit 4 (release 1.4)
     - The reset from ``presetn`` clears the bit, alone or together with a core reset.
