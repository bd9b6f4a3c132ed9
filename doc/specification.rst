Specification
=============

The page migration engine sits in a peer-link endpoint of the GPU. It sees every load and store
that the GPU sends to peer memory, up to two in a cycle, and counts them per 4 KB page. When the
count of a page reaches a programmed threshold, the engine copies the page from peer memory into
a free frame of local HBM while accesses to the page go on. A store that reaches a line after it
was copied has that line copied again, and when every line is current the engine commits the page
and asks the MMU to remap it. Every access receives a route verdict six cycles after it is
accepted, which tells the endpoint whether the access goes to peer or to local memory.

The engine is built in ASAP7 for a core clock of 850 MHz, and release 1.2 for 1 GHz (section
Release 1.2: 1 GHz speed grade). Release 1.3 is that grade laid out again with spare cells for
changes in metal (section Release 1.3: spare cells), release 1.4 adds a transfer-error flag to it in
metal (section Release 1.4: transfer-error flag), release 1.5 is the 850 MHz design laid out
again for less power at the virus load (section Release 1.5: power recovery), and release 1.6 is a
derivative of release 1.5 that counts 4,096 pages per slice (section Release 1.6: counters for
4,096 pages). The top ``pme`` holds the request
distributor, the copy datapath with its staging SRAMs, the commit control and the register file.
The partition ``pme_slice`` holds the counters and the migration table of one quarter of the
pages. It is hardened once and placed four times, as ``u_slice0`` to ``u_slice3``. About 111,000
cells are placed, 39,000 of them unique, with 24 SRAM macros. The parameter that moves the size
most is ``MIG_ENTRIES``, the number of migration-table entries in a slice. The design accepts 2
to 8, and it is set to 8, the value that brings the partition nearest its planned size (section
Area). With eight entries, 32 pages can be in flight, and four of them can be copying at a time.

Ports, registers and the behaviour seen at the ports are specified in the Interface document.
This specification describes how the design produces that behaviour and how it is built.

Operation
---------

An access record carries a page number, a line within the page, a store bit and a requester tag.
The distributor takes up to two records a cycle, one on each lane, and hashes each page to one of
the four slices and to a set within that slice. From there a record follows two separate paths.

On the verdict path the slice looks the page up in its migration table and returns a verdict,
which leaves the engine exactly six cycles after the record was accepted. This path never stalls.
On the counting path the record waits in the queue of its set bank. The bank reads the set,
increments the page's count or allocates a way for it, and writes the set back. Only the counting
path can hold the access ports back.

When a count reaches ``THRESHOLD``, the slice enters the page in its migration table. Once the
slice's staging slot is free and the commit control has granted it a local frame, the slice sends
read requests for the page's 64 lines to the copy engine. The copy engine forwards them on the
link, writes the responses into the slot's staging SRAMs, and writes each 32-byte beat to local
memory under credits. When both beats of a line have been credited, it reports the line done. A
store whose lookup finds its line already copied sets the line's redo bit, and the lines with
redo set are read again in a further pass. When a pass ends with no redo bit set the page
commits. From then on its accesses get ``local`` verdicts, and the commit control sends the
remap notice to the MMU. Once the MMU has completed the remap, the entry is kept for a retire
interval and then freed.

Units
-----

The top contains the following units.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - ``access_distributor``
     - Registers both lanes in the west channel, computes each page's slice and set, and sends
       both lanes to all four slices with a select bit for each. It drives ``access*_ready``
       from a register that is high only while all four slices report ``acc_ready`` and no BIST
       runs.
   * - ``verdict_merge``
     - Carries each lane's valid bit, slice number and tag beside the slice pipeline, takes the
       lane's verdict from the slice that the lane selected and registers it toward the west
       edge.
   * - ``copy_engine``
     - Keeps one staging slot for each slice. It queues line read requests from the slices under
       four request credits each, offers them on ``link_req`` in round-robin order of the slots,
       writes ``link_rsp`` beats into staging, reads staged beats out to ``local_wr`` under 16
       credits, and reports a line done when both of its credits have returned. It also runs the
       drain interval after a core reset.
   * - ``staging_buffer``
     - The eight staging SRAM wrappers (``staging_sram``), two for each slot, and the read
       registers of the north and south staging groups.
   * - ``commit_control``
     - Takes the slices' commit requests in round-robin order and offers them as remap notices.
       It keeps the frame pool, grants frames to the slices in round-robin order, takes back the
       frames of aborted pages and counts notices and aborts.
   * - ``apb_regs``
     - The APB slave in the ``pclk`` domain. It holds the configuration registers and the
       synchronized status bits, and starts the handshakes to the core logic.
   * - ``core_registers``
     - The core side of both handshakes. It holds the configuration used by the core logic and
       serves the core-side registers.
   * - ``mbist_control``
     - Starts the BIST from the pin or the register, and collects the results of the slices and
       of the staging BIST.
   * - ``mbist_staging``
     - March C- for the eight staging SRAMs.

The slice contains the following units.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - ``bank_queue`` (two)
     - Queue of counting requests for one set bank.
   * - ``counter_bank`` (two)
     - Read-modify-write of one set bank on its two counter SRAM wrappers (``counter_sram``),
       ways 0 and 1 in the first and ways 2 and 3 in the second. It forwards the last result to
       the next record on the same set, compares each new count with the threshold and asks the
       migration table for an entry. The way changes ordered by the table, the clear after a
       core reset and the decay steps use the same SRAM port.
   * - ``decay_sweep``
     - Starts a sweep of all 512 sets every ``DECAY_INTERVAL`` cycles.
   * - ``migration_table``
     - ``MIG_ENTRIES`` entries, each with page, state and frame, and the copied, redo and
       outstanding bitmaps of the copying page. It serves two verdict lookups a cycle and issues
       line read requests, frame requests, commit requests and way changes.
   * - ``mbist_slice``
     - March C- for the four counter SRAMs.

Partition boundary
------------------

Every signal between the top and a slice is registered on both sides. Pulses are one cycle
long. The slot of slice ``s`` in the copy engine is slot ``s``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous core reset from the top's synchronizer and pipeline
   * - ``table_clear``
     - in
     - 1
     - high with ``core_rst_n`` low when committed entries must be cleared too
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the slice's four chains
   * - ``accI_valid``
     - in
     - 1
     - lane ``I`` carries an access for this slice (the slice-select bit)
   * - ``accI_set``
     - in
     - 9
     - set
   * - ``accI_tag``
     - in
     - 22
     - stored tag ``page[32:11]``
   * - ``accI_line``
     - in
     - 6
     - line
   * - ``accI_store``
     - in
     - 1
     - store
   * - ``acc_ready``
     - out
     - 1
     - each bank queue can take every access that the top may still send; low in reset, while
       clearing the counter SRAMs and while the BIST runs
   * - ``vrdI_code``
     - out
     - 2
     - verdict of the lane ``I`` access that entered two cycles earlier
   * - ``vrdI_frame``
     - out
     - 24
     - its frame, 0 unless ``local``
   * - ``cfg_count_enable``, ``cfg_migrate_enable``
     - in
     - 1
     - ``CTRL`` bits
   * - ``cfg_threshold``
     - in
     - 8
     - ``THRESHOLD``
   * - ``cfg_decay_interval``
     - in
     - 24
     - ``DECAY_INTERVAL``
   * - ``cfg_redo_limit``
     - in
     - 4
     - ``REDO_LIMIT``
   * - ``cfg_retire_interval``
     - in
     - 16
     - ``RETIRE_INTERVAL``
   * - ``frame_req``
     - out
     - 1
     - pulse: the slice asks for one frame; at most one request outstanding
   * - ``frame_grant``
     - in
     - 1
     - pulse: the frame below is granted
   * - ``frame_grant_value``
     - in
     - 24
     - granted frame
   * - ``frame_free``
     - out
     - 1
     - pulse: an aborted page's frame returns to the pool
   * - ``frame_free_value``
     - out
     - 24
     - that frame
   * - ``rd_valid``
     - out
     - 1
     - pulse: a line read request; uses one request credit
   * - ``rd_line``
     - out
     - 6
     - line
   * - ``rd_tag``, ``rd_set``
     - out
     - 22, 9
     - page as stored tag and set
   * - ``rd_frame``
     - out
     - 24
     - the page's frame
   * - ``rd_credit``
     - in
     - 1
     - pulse: one request credit returned; the slice starts with 4 after reset
   * - ``line_done``
     - in
     - 1
     - pulse: a line was written to local memory and credited
   * - ``line_done_line``
     - in
     - 6
     - that line
   * - ``commit_req``
     - out
     - 1
     - pulse: a committed page needs a remap notice; one outstanding at a time
   * - ``commit_tag``, ``commit_set``
     - out
     - 22, 9
     - the page
   * - ``commit_frame``
     - out
     - 24
     - its frame
   * - ``commit_ack``
     - in
     - 1
     - pulse: the outstanding notice was taken by ``remap_ready``
   * - ``abort_pulse``
     - out
     - 1
     - pulse: a migration was aborted
   * - ``bist_start``
     - in
     - 1
     - pulse: start March C- on the four counter SRAMs
   * - ``bist_busy``, ``bist_done``
     - out
     - 1
     - BIST running, BIST ended (held until the next start)
   * - ``bist_fail``
     - out
     - 4
     - failing SRAMs of the last run (bit k is SRAM k), valid with ``bist_done``

The top holds ``access*_ready`` low unless ``acc_ready`` of all four slices is high. A verdict
leaves the slice at edge 4 of the verdict pipeline for an access that entered at edge 2.
The slice sets a line's copied bit and its ``rd_valid`` output register at the same edge *m*.
The top lets that request reach ``link_req_valid`` no earlier than edge *m* + 4, one cycle
after the verdict of a store that was looked up in the cycle before *m*. A reset
of the slice does not return request credits: the top's copy engine resets its side with the
same reset, so the slice restarts with 4 credits. ``line_done`` and ``rd_credit`` are not sent
during the drain interval, because the copy engine then takes no request from its queues and
counts no local-write credit. In release 1.1 the top also holds ``line_done`` low from the start
of a BIST run until the next core reset (section BIST interlock).

Verdict pipeline
----------------

The verdict path is a fixed pipeline without stalls. Edge *n* below is the *n*-th rising edge of
``clk_core`` after the edge at which the record was accepted.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - edge
     - registered at this edge
     - place
   * - 0
     - the accepted record, in the input registers
     - west channel
   * - 1
     - hash and slice select, in one copy of the broadcast registers for each slice
     - spine, toward each slice's pins
   * - 2
     - slice input registers
     - slice, spine-facing edge
   * - 3
     - table compare and copied-bit select done, table updated
     - slice
   * - 4
     - slice verdict registers
     - slice, spine-facing edge
   * - 5
     - lane merge
     - spine, west side of the middle band
   * - 6
     - verdict output registers, ``verdict*_valid`` high
     - west channel

The verdict is therefore on the ports six cycles after acceptance, one cycle inside the
specification's limit of seven. The registers at edges 1, 2, 4 and 5 are those that the partition
boundary puts on both sides of each crossing, and the registers at edges 0 and 6 keep the wire
between the west edge and the middle band out of the logic cycles. Stage 3, the cycle that ends at
edge 3, is the only cycle of the verdict path's logic in the slice. Both lanes compare their set
and tag with every entry and select the line's copied bit of the copying page. The frame of a
``local`` verdict is selected in the following cycle from the entry that matched, which is safe
because an entry's frame is loaded only when the entry starts to copy, at least two cycles after it
was freed. Every change of the table is registered at the end of the cycle that makes it, so a
lookup sees every change made in an earlier cycle and none made in its own cycle.

Counting
--------

Page hash
~~~~~~~~~

The hash is defined in the Interface document, section Page hashing. It folds the three 11-bit
fields of the page number together, so that pages which differ only in their upper bits still
spread over slices and sets. Because the fold can be undone with the stored tag, a way keeps only
the 22 upper bits of the page, and the top recovers the full page for link reads and remap
notices from slot, set and tag.

Counter words
~~~~~~~~~~~~~

A slice holds 512 sets of four ways in four ``fakeram_256x64`` SRAMs, which form two banks. Bank
0 holds the even sets and bank 1 the odd ones. A set is the word at set bits 8:1 in both SRAMs of
its bank, the first SRAM holding ways 0 and 1 and the second ways 2 and 3. Each 64-bit word holds
two ways of 32 bits.

.. list-table::
   :header-rows: 1

   * - word bits
     - field
   * - 63:62
     - state of the odd way
   * - 61:54
     - count of the odd way
   * - 53:32
     - tag of the odd way, ``page[32:11]``
   * - 31:30
     - state of the even way
   * - 29:22
     - count of the even way
   * - 21:0
     - tag of the even way

The state is 0 for invalid, 1 for counting, 2 for migrating and 3 for migrated, so a word of zeros
holds two invalid ways. A way is migrating while its page is in the table, and it is set invalid
when the entry retires or back to counting when the migration aborts.

Bank queues
~~~~~~~~~~~

A single-port SRAM does one read or one write in a cycle, and every counted record needs a read
and a write of its set, so a bank serves at most one record every two cycles. The eight banks of
the four slices can serve four records a cycle against the two that arrive, so on uniformly
hashed pages they run at half their capacity, and the bank queues take up the bursts.

Each queue holds 18 records and takes both lanes in one cycle, lane 0 first. A record reaches its
queue three edges after it is accepted, and the top lowers ``access*_ready`` two edges after a
queue reports that it is short of room. Up to six accepting edges of two records each can
therefore still arrive after the occupancy that decided ``acc_ready``, so a queue reports room
only while it holds at most 6 records and keeps 12 places for records in flight. Records are
queued only while counting is enabled.

Read-modify-write
~~~~~~~~~~~~~~~~~

A bank takes a new operation at most every other cycle. In order of priority it takes a way
change ordered by the migration table, the record at the head of its queue, or a decay step. An
operation goes through these stages.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - step
   * - 0
     - select, address registered
   * - 1
     - SRAM read
   * - 2
     - read data registered
   * - 3
     - four-way tag compare, increment or allocation, new word registered
   * - 4
     - SRAM write

A select waits if an operation was selected one or three cycles earlier. Three cycles would put its
read on the other's write, and one cycle would leave it no source to forward from. An operation
selected two cycles after another on the same set reads the SRAM one cycle before that one's write,
so it takes the word from the write data register instead of the SRAM output. The counter loop is
therefore a path from register to register, from the write data register through the forwarding
multiplexer, the tag compare and the increment back into it. It is the block's critical loop and
the main user of SLVT cells.

Threshold and allocation
~~~~~~~~~~~~~~~~~~~~~~~~

The rules for allocation and for the threshold are given in the Interface document, section
Counting and migration. The compare uses the count before the increment against
``THRESHOLD`` - 1, which keeps the incrementer off the compare. A record that brings a counting
way to the threshold, or allocates a way when the threshold is 1, sends a request with set and
tag to the migration table, which enters the page if it is not already there and an entry is
free. The table then orders the bank to write the way as migrating. A full table leaves the way
counting, and the next record of the page asks again. Requests of the two banks in one cycle are
taken one after the other, bank 0 first.

Decay
~~~~~

Every ``DECAY_INTERVAL`` cycles the sweep walks the 256 addresses of each bank and halves the
count of every counting way. A start that comes while a sweep is still running is dropped. Each
address costs the bank one read-modify-write at the lowest priority, so a sweep takes at least
512 cycles of each bank's port, under 1% of it at the reset interval of 65,536 cycles.

Migration
---------

The migration table of each slice is the ordering point between accesses and the copy. Every
change to it takes effect at the end of a cycle and is seen by every lookup in a later cycle.

Table entries
~~~~~~~~~~~~~

An entry holds the page as set and tag, its state and its local frame.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - state
     - meaning
     - verdict of a lookup
   * - ``FREE``
     - no page
     - no match
   * - ``WAIT``
     - page entered, waiting for the slot or a frame
     - ``peer_tracked``
   * - ``COPY``
     - passes running
     - ``peer_tracked``
   * - ``NOTIFY``
     - committed, remap notice not yet taken
     - ``local`` with the frame
   * - ``RETIRE``
     - notice taken, counting the retire interval
     - ``local`` with the frame
   * - ``DRAIN``
     - aborted, slot and frame not yet freed
     - ``peer_tracked``

A lookup that matches no entry gives ``peer``. Each slice owns one staging slot, slot *s* for
slice *s*, so at most one of its entries is in ``COPY`` at a time. The slice keeps the pass count
and three bitmaps of 64 lines for that entry: pending (still to be read in this pass), redo and
outstanding. Waiting entries take the slot in turn, starting after the entry that took it last.

A slice may hold at most one frame that has not committed. An entry in ``WAIT`` therefore asks
for its frame only once the slot is free for it. Only such a frame can come back to the pool
through an abort, and the pool is sized on that (section Frame pool).

Copy passes
~~~~~~~~~~~

Pass 0 reads all 64 lines in order. Every pass is one sweep upward through the lines that are
pending at its start, the lowest first, and no line joins a pass once it has begun. A line is marked
copied and outstanding at the edge at which the slice registers its read request toward the copy
engine. A line counts as copied unless it is still pending in the current pass. A line that is
pending in a later pass already has its redo bit set, so a store to it needs to mark nothing. A
store whose stage-3 lookup finds its line copied sets the line's redo bit, also while the line's
read is still outstanding. A line stops being outstanding when the copy engine reports it done,
which it does only after both beats of the line have been written to local memory and both credits
have returned.

A pass ends when nothing is pending or outstanding. If no redo bit is set at that point, counting
the stores of the same cycle, the page commits. Otherwise the pass count increments. If it now
exceeds ``REDO_LIMIT`` the migration aborts, and else the next pass reads exactly the lines whose
redo bit is set, clearing each redo bit as its re-read is issued. A store to a line that the current
pass has already read sets the redo bit again, and the line waits for the next pass. A store looked
up in the cycle in which a re-read is issued sees the line still pending, like a store in the cycle
of the line's first read. It sets no redo bit, so the bit ends the cycle clear, and its verdict
leaves ahead of the re-read. A line is therefore never read twice at once, and a re-read starts only
after the earlier data of the line has been written and credited, so a late response can never
overwrite newer data in staging or in local memory.

Commit
~~~~~~

The commit condition is evaluated on the redo bits as they stand after the stage-3 stores of the
same cycle. A store that marks a line in the cycle in which the page would otherwise commit holds
the commit back, and the line is read again. A lookup in the commit cycle still gives
``peer_tracked``. Because every line is copied by then, a store in that cycle sets a redo bit and
prevents the commit, so only loads can be sent to peer memory in the commit cycle, where the data
is still current. Every lookup from the next cycle on gives ``local`` with the entry's frame.

On commit the entry enters ``NOTIFY``. The slice sends one commit request at a time, with page
and frame, for its lowest-numbered entry in ``NOTIFY``, and the commit control offers it on the
remap port. ``remap_ready`` means that the remap is complete as the Interface document defines
it (section Remap notices), so every access of the old translation has had its verdict and has
been forwarded by the endpoint. The commit control acknowledges the notice to the slice, and the
entry enters ``RETIRE``.

Retire
~~~~~~

An entry in ``RETIRE`` counts ``RETIRE_INTERVAL`` cycles and is then freed, and the table orders
its way set invalid. Every access of the old translation has had its lookup before the remap
handshake, so the protocol needs no lookup of the entry after it, and the interval is a margin.
Values below 4 act as 4, which would still cover an access accepted at the edge of the handshake.
Its lookup ends three edges after the handshake, and the acknowledge crosses the boundary
registers and puts the entry in ``RETIRE`` two edges after it, so 4 cycles keep the entry until
three cycles after that lookup.

Abort
~~~~~

An abort issues no further reads, and the entry, the slot and the frame may be freed only when no
read of the page is outstanding and every local write that was staged or issued for it has been
credited. Until then a late response could still land in the slot, or a late write in the frame, and
a page that took them over would be corrupted or would count a credit that is not its own. An abort
is decided only at the end of a pass, when nothing of the page is pending or outstanding, so every
line read has been written and credited. The entry spends the next cycle in ``DRAIN``, where lookups
still give ``peer_tracked`` and stores mark nothing, and the table frees the entry, the slot and the
frame at the following edge. ``DRAIN`` waits for the outstanding bitmap to be empty, which it
already is, so it always lasts one cycle. The frame goes to the tail of the pool, the table orders
the way back to counting with a count of 0, and the abort is counted.

Ordering against the endpoint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The endpoint queues every access released by a ``peer`` or ``peer_tracked`` verdict ahead of any
engine read presented on ``link_req`` in a later cycle. A store looked up in the cycle that ends
at edge *m*, in which its line is marked for a read or a re-read, sees the line uncopied and sets
no redo bit. Its verdict
leaves at edge *m* + 3. The read request passes the copy engine's input register, its request
queue, its issue register and its output queue, and reaches ``link_req`` at edge *m* + 4 at the
earliest, so it is queued behind the store and returns the stored data. A store looked up in any
later cycle sees the line copied and sets its redo bit. A verdict that reaches the endpoint in
the same cycle as a read of its line therefore comes from a lookup after the mark, and if it is a
store, the line will be read again. The order of the two at the endpoint is free.

Link reads and staging
~~~~~~~~~~~~~~~~~~~~~~

The copy engine keeps a queue of four requests for each slot, as deep as the slice's request
credits, and returns a credit when a request leaves its queue. One request a cycle is taken from
the slots in round-robin order. A link read carries the tag ``{slot, line}``, and its response
returns as beat 0 and then beat 1 in consecutive transfers, with lines in any order. A beat is
written into staging only if its line is outstanding, and any other beat is accepted and
dropped. The line stops being outstanding in the copy engine one cycle after its beat 1 is
written. A core reset clears the outstanding lines and no read is issued during the drain
interval, so every beat that arrives during the drain is dropped.

Slot *s* has two ``fakeram7_64x256`` SRAMs, macro 2\ *s* and macro 2\ *s* + 1. Beat 0 of every
line is written into the first at the line's address and beat 1 into the second, so consecutive
response beats always go to different SRAMs of the slot, whatever the order of the lines. The
local-write side picks a fully staged line, the lowest line of a slot first and the slots in
round-robin order, and reads its beat 0 and then its beat 1. A read that would hit the SRAM being
written in the same cycle waits one cycle, after which reads and writes alternate between the two
SRAMs. At the full response rate a slot therefore takes one beat a cycle and sends one beat a
cycle to local memory, and a page of 128 beats copies in 128 cycles plus the pipeline.
Interleaving whole lines between the two SRAMs instead would fail for some response orders. If the
even lines return first, every response beat for 64 cycles goes to one SRAM, the reads of that
SRAM wait, and the page takes about 192 cycles.

Local writes and credits
~~~~~~~~~~~~~~~~~~~~~~~~

Each staged beat is written to local memory as one transfer with frame, line and beat, and uses
one of 16 credits. The local memory returns a credit only when its write is visible to every
later local access, and it returns credits in the order of the writes. The copy engine therefore
matches credits to its written lines in pairs without a tag, and reports a line done at its
second credit. A committed page's data is then visible before any ``local`` verdict is given for
it. The engine keeps up to nine lines in this order, since 16 writes in flight can span nine
lines.

A credit used in cycle *t* reaches ``local_wr`` in cycle *t* + 4, and a credit that the local
memory returns in cycle *u* can be used again in cycle *u* + 2. Sixteen credits sustain one beat a
cycle as long as the local memory returns each credit within 10 cycles of its write.

Frame pool
~~~~~~~~~~

Software pushes free local frames through ``FRAME_PUSH``, and the commit control grants them to the
slices in push order, one a cycle. In release 1.1 it grants none from the start of a BIST run until
the next core reset (section BIST interlock). Aborted frames return at the tail, ahead of a push
that waits in the same cycle. A push is refused while 16 frames or more are in the pool. Each slice
holds at most one frame that has not committed, and only such a frame can come back through an
abort, so at most four frames can return to a pool that software has filled to 16. The pool is 20
frames deep, so a returned frame always fits.

Model checking
--------------

The migration protocol is checked by two Murphi models with rumur, which ``make model`` runs
outside CI. Both are built at one slice, one table entry and two lines, the smallest size at which
a store and a read, or two reads, meet on one line. The generated C is compiled with
``-O2 -mcx16`` and runs on 4 threads, with a limit of 300 s a run.

Models
~~~~~~

The message model follows the messages between the agents in every order that the interfaces
allow. The agents are the GPU with its MMU, the endpoint with the access pipeline up to stage 3,
the table entry, the copy engine with its staging slot, the link with peer memory, the local
memory, the commit control with the frame pool, and the software that pushes frames. The messages
are the access and its verdict, the line read and its response, the local write and its credit,
the line done report, the commit request, the remap notice with ``remap_ready``, and the core
reset with the counter clear and the drain interval. Link responses return in any order and local
credits in write order. A message that its receiver's state does not expect stops the run with
an error, for example a response or credit with nothing outstanding, a second read of one line,
or a commit request while a notice is on offer.

The pipeline model follows one slice cycle by cycle. One rule is one ``clk_core`` cycle, whose
inputs are the stores at stage 3 in each lane, the threshold crossing with the slot and frame
grant, ``link_req_ready``, one copy engine event (a response taken or a line done) and the order
at the endpoint of a verdict and a read that arrive together. It holds the table entry with its
copied, redo and outstanding bitmaps, the three registers of a verdict from stage 3 to the west
edge and the four registers of a read from its mark to ``link_req``. Both lanes look up the table
as it stood at the start of the cycle, and every table change takes effect at its end. The only
stall is ``link_req_ready`` low, and the table path has no forwarding.

.. list-table:: Model sizes
   :header-rows: 1

   * - quantity
     - message model
     - pipeline model
   * - slices, table entries, lines
     - 1, 1, 2
     - 1, 1, 2
   * - accesses
     - up to 2 between GPU and endpoint
     - 2 lanes
   * - store versions per line, counted modulo 3
     - 3
     - 3
   * - ``REDO_LIMIT``
     - 1
     - 2
   * - stores, allocations of the page
     - 3, 2
     - 6, 2
   * - core resets
     - 1
     - none
   * - frames, local-write credits
     - 2, 3
     - not modelled
   * - link requests in flight
     - 3
     - one a line

The 16 local-write credits are cut to 3 so that the credit stall is reached.

Properties
~~~~~~~~~~

The message model checks the following.

* Ownership. Local writes, link reads and responses belong to the live entry (its attempt, its
  frame and an outstanding line), except during the drain interval. A response is taken only by
  the attempt that issued its read, a line has at most one read on the link, and a frame is held
  by at most one of the pool, a copying or notifying entry, and the MMU.
* Data. At the commit both beats of every line of the frame hold the newest store released to
  peer memory. No store reaches peer memory once its page has committed, and at the end of a run
  every line of the page's home (peer memory, or the frame once the MMU maps it) holds the newest
  store.
* Order. Credits are conserved, and each credit belongs to the oldest write that the copy engine
  tracks. The endpoint's ordering rule is checked through the data properties.
* Progress. Only the quiescent state (entry free, every queue empty, no drain and no notice) may
  end a run, and any other state without an enabled rule is a deadlock. The liveness property
  "entry ends" requires that the entry can become free from every state.

The pipeline model checks the frame at the commit, that no store reaches peer memory after the
commit, that no store is lost once the verdict registers are empty, one read per line, and that
every read belongs to the copying entry. Its clock rule is always enabled, so its progress check
is the liveness property that the entry can become free or committed from every state. Both cases
of the design review that concern the pipeline are rumur covers, and a run fails if a cover is
not reached. R1 (a store to a copied line in the cycle the page would commit) is reached, and the
store holds the commit back. R2 (a store that finds no entry, or its line uncopied, in the cycle
the line is marked) is reached for both kinds of store, and the store's verdict is released one
cycle before the read reaches ``link_req``.

Results
~~~~~~~

.. list-table:: Runs of ``make model``, 4 threads
   :header-rows: 1

   * - run
     - model
     - states
     - rules fired
     - time (s)
   * - ``messages``
     - message
     - 5,250,496
     - 21,900,146
     - 113
   * - ``messages_early_abort``
     - message, abort decided as soon as a redo bit is set behind the sweep in the last pass
     - 5,472,767
     - 22,828,439
     - 100
   * - ``pipeline``
     - pipeline
     - 266,899
     - 1,359,264
     - 97

Every run passes. Most of the time goes to the liveness pass, which runs on one thread. The
message model with two core resets passed once outside the make target (16,941,586 states, 211 s
on 8 threads), which leaves too little margin under the limit. The pipeline model also passes
when a store in the cycle of its line's re-read keeps the redo bit set (266,284 states), which
costs a pass.

``make model-faults`` seeds one fault a run and fails unless the run stops on an error of its
own. It runs on one thread, which gives the shortest counterexample. Every fault below is caught.
The last column names the bench case that follows the counterexample.

.. list-table:: Seeded faults
   :header-rows: 1
   :widths: 4 24 26 22 24

   * - no.
     - run
     - fault
     - caught by
     - bench case
   * - 1
     - ``messages_reread_outstanding``
     - a redo line is read again while its first read is outstanding
     - read request for a line whose read is outstanding
     - ``+test=review``, case R4
   * - 2
     - ``messages_done_before_credit``
     - a line is reported done before its two credits return
     - invariant "reads belong to the copying entry"
     - ``+test=review``, late credits
   * - 3
     - ``messages_abort_free_before_credit``
     - an early abort frees entry, slot and frame before the writes of a staged line are issued
       and credited
     - invariant "reads belong to the copying entry"
     - ``+test=abort``, an abort while writes wait 300 cycles for credits
   * - 4
     - ``messages_credit_in_drain``
     - a credit of a write from before the core reset is counted in the drain
     - credit count above the local memory's credits
     - ``+test=drain``
   * - 5
     - ``messages_short_drain``
     - the drain ends before a credit of an old write returns
     - invariant "local writes belong to the copying entry"
     - ``+test=drain``
   * - 6
     - ``messages_read_passes_verdict``
     - the endpoint lets an engine read pass a released store
     - page committed with a line older than the newest store
     - ``+test=review``, case R2
   * - 7
     - ``messages_remap_ready_early``
     - the MMU takes the notice while a store of the old translation waits at the access port
     - store routed to peer memory after its page committed
     - no directed case. In every run the bench's MMU holds ``remap_ready`` while an access to
       the page waits upstream, at an access port or for its verdict.
   * - 8
     - ``messages_reset_frees_committed``
     - a core reset frees a ``NOTIFY`` entry
     - invariant "committed entry keeps the local verdict"
     - ``+test=resets``, committed entries across a core reset alone
   * - 9
     - ``messages_slot_kept_after_abort``
     - an abort keeps the staging slot
     - deadlock
     - ``+test=abort``, case R3, the page copied again after its abort
   * - 10
     - ``messages_ready_on_accept``
     - ``remap_ready`` once every access of the old translation has been accepted
     - store lost in local memory
     - none, since the bench's GPU makes no access through the new translation
   * - 11
     - ``pipeline_commit_before_stores``
     - the commit is evaluated before the stores of its cycle
     - store released to peer memory after its page committed
     - ``+test=review``, case R1
   * - 12
     - ``pipeline_read_as_fast_as_verdict``
     - a read reaches ``link_req`` three cycles after its mark
     - page committed with a line older than the newest store
     - ``+test=review``, case R2
   * - 13
     - ``pipeline_reread_outstanding``
     - a re-read is issued while the first read of its line is outstanding
     - read request for a line whose read is outstanding
     - ``+test=review``, case R4
   * - 14
     - ``pipeline_mark_at_link_req``
     - the copied bit is set when the read reaches ``link_req``, not at hand-over
     - page committed with a line older than the newest store
     - no directed case. It needs ``link_req_ready`` low while a store meets a handed-over
       read, which ``+test=pool`` gives only at random.
   * - 15
     - ``pipeline_drain_waits_for_redo``
     - an aborted entry waits for its redo bits to clear
     - liveness property "entry ends"
     - ``+test=abort``, case R3, the frame back in the pool

Fault 10 is the protocol as first written, in which ``remap_ready`` followed acceptance on the
access port. A store accepted before the commit gets ``local`` at its lookup. The MMU completes
before the endpoint sends the store on, the GPU stores twice to the line through the new
translation, straight to local memory, and the old store lands last. The rule was changed to the
one in the Interface document, section Remap notices, with which the ``messages`` run finds no
case that needs the retire interval.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Loads, which change no state that the properties read and take the verdict path of a store.
* More than one slice, entry or page. The attempt number stands in for the page identity of a
  response, which the slot tag cannot tell apart.
* The counter SRAMs, decay and the threshold compare. The threshold crossing is a free input.
* A core reset together with the APB reset, which is taken as a restart of the system, and in the
  make target a second core reset.
* In the pipeline model, core resets, the remap notice, the retire interval and the access
  pipeline before stage 3.
* The two beats of a line response as separate link transfers. They travel as one message but are
  written to local memory as two writes with a credit each.
* The latencies of the link, the local memory and the MMU, which take any value. In the message
  model the drain interval ends only once every response and credit of a request made before the
  reset has arrived, which is the bound that the integration notes set on ``DRAIN_CYCLES``.
* A store lost three or more versions back, which the version counter cannot tell from the newest.

Models and design
~~~~~~~~~~~~~~~~~

Where the protocol as written left a point open, the models decided it, and the sections above
and the integration notes state the decision. The design differs from the models in the points
below, and each difference narrows what the design can do or rests on a rule that the models
check.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - models
     - design
     - why it holds
   * - A pass ends in the cycle of its last done report, on the outstanding bitmap after that
       report.
     - A pass ends one cycle later, on the registered outstanding bitmap.
     - The stores of the evaluation cycle are counted in both, so the design only commits one
       cycle later.
   * - An entry can take the slot and a frame in its allocation cycle and mark line 0 in it.
     - An entry waits at least one cycle in ``WAIT`` for its frame, and its first line is marked
       two cycles after it enters ``COPY``.
     - The model's case is the tighter form of R2.
   * - A kept ``RETIRE`` entry restarts its interval when ``access*_ready`` rises after the
       counter clear.
     - It restarts at the end of the core reset and is not freed during the counter clear.
     - No access of the old translation is left after the remap handshake, so no lookup needs
       the entry.
   * - The slice hands no read request to the copy engine during the drain interval, and software
       pushes the frames lost at a core reset once the drain has ended (``STATUS`` bit 2 low).
     - Frames may be pushed during the drain, a page can then start to copy, and its read
       requests wait in the copy engine until the drain ends.
     - No read reaches ``link_req`` and no local write is issued during the drain in either.

The bench's neighbours follow the rules that the integration notes give them. Its endpoint sends
an access on in the cycle of its verdict. At a core reset it goes on offering for 0 to 3 edges
after ``rst_core_n`` falls, a number drawn from the run's seed, then withdraws both lanes at one
edge and offers nothing until the reset rises. It keeps every record that it has offered and
that has no verdict in one queue, in the order of first offer with lane 0 ahead of lane 1 within
a cycle. Once the access ports are ready again it offers that queue from the oldest, ahead of
every record that it has not offered before. The same queue serves a second core reset that
falls during the counter clear. The bench expects a verdict for a record offered again as for a
new record. With edge *e* as in the Interface document, section Access records, it fails the run
in these cases:

* a record accepted at edge *e* - 3 or earlier gets no verdict, or one accepted at edge *e* - 2
  or later gets one,
* ``access0_ready`` or ``access1_ready`` is high from edge *e* + 4 until the counter clear is
  over,
* a lane drops a record other than as the Interface document and the integration notes allow,
* after a core reset, a record is taken ahead of an older kept record.

Its MMU raises ``remap_ready`` only when no access to the page waits upstream, at an access port
or for its verdict, so every access of the old translation has been sent on when the notice is
taken.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - contents
   * - ``clk_core``
     - 1.176 ns (850 MHz), 1.000 ns in release 1.2
     - every datapath, the slices, all SRAMs and the BIST
   * - ``pclk``
     - 10 ns
     - the APB register file and its side of the crossings

The two clocks are asynchronous. Every signal that crosses between them passes a two-flop
synchronizer wrapper, or is held stable by a handshake whose request and acknowledge each pass
one. Every flip-flop is reset synchronously, so each clock must run while its reset is asserted.

Resets
~~~~~~

Both resets enter as asynchronous active-low ports, and inside they are synchronous, because no
ASAP7 scan flop has an asynchronous reset. The core reset passes a two-flop
synchronizer, one pipeline register and one register for each unit, and the slices register it
once more on their side of the boundary. The APB reset passes a two-flop synchronizer and one
pipeline register. Every clock-gate wrapper opens its gate while its domain is in reset, so gated
registers see the reset too. The ready outputs of the access ports and of ``link_rsp`` are gated
with their unit's reset, so they fall in the cycle before the edge that resets the unit, and no
transfer is taken into registers that the same edge clears. The gates of a committed table entry's page and frame are the
exception: they take the entry's own reset, which a core reset alone leaves off, so that the
entry keeps its page and frame. What each reset does at the ports is specified in the Interface
document, section Resets.

A core reset alone leaves the ``pclk`` registers as they are. Inside the core logic it frees
every entry in ``WAIT`` or ``COPY``, empties the frame pool, clears the statistics and the BIST
results, and returns the copy engine and the request credits to their reset state. Entries in
``NOTIFY`` and ``RETIRE`` keep their page and frame, so their pages go on getting ``local``
verdicts. Otherwise a page whose data was already written to its frame, and to which later
stores may have gone as ``local`` accesses, would return to peer memory and be read stale. A
``NOTIFY`` entry sends its commit request again in the first cycles after the reset, long before
the access ports are ready. A ``RETIRE`` entry starts its interval again when the reset ends and is
freed once its count reaches the ``RETIRE_INTERVAL`` in force, but never during the counter clear,
because the setting holds its reset value until the configuration is sent again. The access ports
stay not ready while each bank writes zero words to its 256 addresses, all 16 counter SRAMs in
parallel, because no reset clears an SRAM. This takes 256 cycles.

The drain interval of ``DRAIN_CYCLES`` = 2048 cycles (2.41 us at 850 MHz) starts with the end of the core
reset in the copy engine. During it the copy engine issues no reads, takes and drops every
response beat and ignores ``local_wr_credit``, and after it the engine starts with the full 16
credits. The integration notes require the interval to exceed both the link's longest read
latency and the local memory's longest credit latency. No response to a read from before the
reset can then land in the slot of a new page, and no credit for a write from before the reset
can be counted as a new one. The access ports are ready again after the counter clear, well
before the drain ends. A page can start to copy during the drain with a frame pushed after the
reset, and its first lines are marked at hand-over, but no read reaches ``link_req`` and nothing is
written to local memory until the drain ends.

After a core reset the ``pclk`` side sees the reset end through its synchronizer and sends the
whole configuration again in one handshake. Even after a handshake that the reset interrupted
this ends within about 100 ns, well inside the counter clear (301 ns at 850 MHz), so the first record
accepted after the reset is counted with the programmed configuration.

An APB reset alone returns the configuration registers to their reset values and sends them to
the core logic again. The core logic, the BIST, the frame pool and the statistics carry on. The
core logic samples ``presetn`` through a synchronizer, and if it sees it low in any cycle of a core
reset, the top raises ``table_clear`` with ``core_rst_n`` until the core reset ends, and the slices
also clear their committed entries. Power-up asserts both resets.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset held for *N* cycles at its port holds every load for at least *N* - 1 cycles, because the
synchronizer may see each edge of the reset one cycle late, and the pipeline delays both edges
alike. Units at different depths of the pipeline are in reset together for all but the
difference of their depths, which is one cycle between the top's units and the slices.

The core reset must clear the handshake of the core-side registers. The ``pclk`` side learns of the
reset from a register at the end of the core reset pipeline (``core_in_reset``), through a two-flop
synchronizer that passes it at the third ``pclk`` edge after it rises at the latest, 30 ns. At the
next edge, at most 40 ns after ``core_in_reset`` rises, the ``pclk`` side ends a transfer that
waits for its acknowledge with ``apb_pslverr`` and withdraws its request. The withdrawn request
takes up to three ``clk_core`` cycles (3.5 ns at 850 MHz) to pass the core side's synchronizer, and it must
arrive while the core-side registers are still in reset, because once out of reset they would serve
a request that is still high. ``core_in_reset`` and the core-side registers sit at the same depth
of the reset pipeline, so the reset must last at least 43.5 ns at the port, and one cycle more for
its synchronizer, which is 38 ``clk_core`` cycles. At 850 MHz the specification's minimum of 64 cycles (75.3
ns) leaves 31.8 ns, three ``pclk`` periods, of margin. The counter clear and the drain interval
follow the reset and do not add to its length.

The APB reset needs no such time. The ``pclk`` side samples both acknowledges through
synchronizers that have no reset, and it starts a request only when the acknowledge of the last
one reads low, so an acknowledge from before the reset can never complete a new request. Taking
the configuration twice after a core reset is harmless too, because its bus is held while its
handshake is busy.

The APB reset must be seen for certain by its own synchronizer, which takes two ``pclk``
periods, and by the core logic's synchronizer of ``presetn`` when the committed entries are to be
cleared, which takes three core cycles. The specification's minimum of 8 ``pclk`` cycles (80 ns)
is four times the longer of the two. To clear committed entries the two resets must overlap, and
the Interface document asks for an overlap of at least the core reset's minimum length, 64 core
cycles, against the three cycles that the core side needs to see ``presetn``.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 28 40

   * - mode
     - clocks
     - settings
     - what is timed
   * - ``func``
     - ``clk_core`` 1.176 ns (1.000 ns in release 1.2), ``pclk`` 10 ns
     - ``scan_en`` 0, ``test_mode`` 0, BIST select 0
     - every mission path; the BIST paths through the SRAM wrappers are not
   * - ``shift``
     - every clock 10 ns
     - ``scan_en`` 1, ``test_mode`` 1
     - the scan chains with every clock gate open
   * - ``mbist``
     - ``clk_core`` 1.176 ns (1.000 ns in release 1.2), ``pclk`` 10 ns
     - BIST select 1
     - the BIST paths into all 24 SRAMs and back, at speed

Every path between the two clocks ends at a synchronizer or at a register loaded under a
handshake whose data is held. Such paths are bounded to one core period with the clock latencies
left out, and have no hold check. The resets and ``mbist_start`` reach only synchronizer first
stages and are bounded in the same way. Synthesis and layout use one further constraint set,
which times the mission and BIST paths together and leaves the test controls free, so that the
hold repair also covers the shift paths.

Scan
~~~~

The design has full scan. Chains are kept separate by clock, so no lockup latches are needed.
Each slice has four chains, and the top has four ``clk_core`` chains and one ``pclk`` chain, which
makes 21 chains on ``scan_in[20:0]`` and ``scan_out[20:0]``. The scan ports are declared in the RTL
of both levels, and the top connects each slice's four chains to the die ports. Every clock-gate
wrapper drives the SE pin of its ICG cell from ``scan_en | test_mode``, so every gate is open in
shift and capture. The flow swaps every flop for a scan flop after the floorplan and stitches the
chains by location after global placement. A partition's 3,411 flops form chains of 852, 853,
853 and 853, the top's ``clk_core`` chains 16 to 19 hold 1,103, 1,106, 1,105 and 1,103 flops and
the ``pclk`` chain 20 holds 192 (placement stitching report of each level, rebuild 3).

Memory BIST
~~~~~~~~~~~

The BIST runs March C- on all 24 SRAMs in parallel: ``mbist_slice`` in each slice on its four
counter SRAMs, and ``mbist_staging`` in the top on the eight staging SRAMs. March C- takes ten
operations for each address, so the 256-word counter SRAMs set the length of a run at 2,560
cycles (3.0 us at 850 MHz), and the 64-word staging SRAMs finish after 640. A run starts at a rising edge of
``mbist_start``, which passes a synchronizer, or at a write of 1 to ``BIST_CTRL`` bit 0, which
reaches the core through the register handshake. ``mbist_control`` sends ``bist_start`` to the
slices and to ``mbist_staging``, and collects the results into ``BIST_FAIL``, ``mbist_done`` and
``mbist_fail``. A pin that is already high when the core reset ends does not count as a rising
edge. Each SRAM wrapper holds the multiplexers that give the BIST its port, and the staging
wrappers also register the SRAM inputs. The read data of each SRAM is compared with a solid
background of zeros or ones.

A run started from the pin has a fixed length, which the tester program relies on. Counting as
the first the ``clk_core`` edge at which the synchronizer's first stage takes ``mbist_start``
high, ``mbist_done`` rises at edge 2,578 (3.03 us at 850 MHz). This is the 2,560 steps of March C-
on the counter SRAMs and 18 edges of fixed stages:

.. list-table::
   :header-rows: 1

   * - stage
     - edges
   * - synchronizer of ``mbist_start``
     - 2
   * - start register of ``mbist_control``
     - 1
   * - input register of the slice
     - 1
   * - start of ``mbist_slice``
     - 1
   * - wait for the counter banks' last write to land (it needs at least 4)
     - 8
   * - last read, its compare and the slice's done
     - 3
   * - the top's input register for the slice's done
     - 1
   * - ``mbist_done`` register
     - 1

A run started from ``BIST_CTRL`` takes 2,575 edges from the edge at which ``mbist_control``
takes the request, which the ports do not fix.

The staging BIST ends with a flush of three cycles. It holds ``mbist_staging``'s done until the
compare of the last read, which passes the wrapper's input register and the macro, has updated
its fail flag, and it keeps the wrappers' inputs on the BIST's side for those cycles. The flush
cannot be seen at the ports. ``mbist_control`` ends a run only when the counter SRAMs of every
slice are done too, about 1,930 cycles after the staging SRAMs, and takes the staging fail flag
as it stands then, which the last compare has long updated. Only if the staging SRAMs were the
last to finish would a missing flush show, as a fault found by the last two reads of the final
March element missing from ``mbist_fail`` and ``BIST_FAIL`` at the done edge. The mutation check
of the top therefore leaves a mutant of the flush count uncaught.

The counter banks stop when the BIST starts and stay stopped after it, until the next core reset,
because the run leaves the counter SRAMs overwritten. With traffic the bank queues then fill and
the access ports stop taking records.

BIST interlock
~~~~~~~~~~~~~~

The run also overwrites the staging SRAMs, which the copy path shares with the staging BIST, and
the copy engine has no BIST input. Left alone, it would write BIST data into the frame of a page
in flight, report those lines done, and let the page commit with that frame. Release 1.1
therefore holds the copy path from the start of a run until the next core reset. Release 1.0 has
no interlock and relies instead on a rule of use, by which a run is started only while no
migration holds a frame, and no frame is pushed from then until the next core reset.

The hold is ``bist_hold = bist_busy | bist_done`` in the top. ``mbist_control`` raises ``busy`` at
the edge at which it registers a start, called the start edge below (edge 3 of a pin-started run,
counted as above), and at the end of the run ``done`` rises at the edge at which ``busy`` falls.
``done`` stays high until the next start or core reset, so the hold is high without a gap from the
start edge until the next core reset. It drives two gates:

* ``line_done`` to each slice is the copy engine's ``line_done`` register ANDed with the inverse
  of the hold, so no line done reaches a slice,
* the commit control's ``pool_pop`` is ANDed with the inverse of the hold, so no frame leaves the
  pool.

Both gates are combinational on registers that already exist, so no register, clock sink or scan
flop is added, and the partition is unchanged. The BIST is unchanged too, and a pin-started run
still ends at edge 2,578. While no run has started since the last core reset the hold is low and
the design behaves as release 1.0.

These gates are enough because of the start edge. ``mbist_staging`` takes the start one edge
after the start edge and only then switches the multiplexers of the staging wrappers to the
BIST. A line is reported done only after both of its beats have been read out of staging,
written to local memory and credited, which takes several cycles. The last report that passes
the gate is the one on the copy engine's output in the cycle that ends at the start edge, and
its line was read out of staging before the BIST's select reached the SRAM multiplexers, so its
data in the frame is good. A line whose beats are read out of staging after that may carry BIST
data, and its report comes later and is held.

During the hold the engine behaves as follows.

* A page in ``COPY`` goes on with its pass. Its reads are still issued, the copy engine takes the
  responses and writes whatever it reads from staging to the page's frame, but no line becomes
  done, so the pass never ends and the page stays in ``COPY`` with ``peer_tracked`` verdicts
  until the next core reset frees it. A page granted a frame at or before the start edge does the
  same. The one exception is a pass whose last line was reported done in the cycle that ends at
  the start edge or earlier. The slice registers that report at the start edge at the latest, so
  the pass can still end up to two edges after the start edge. The page then commits with good
  data, aborts, or starts another pass, which never ends.
* An entry in ``WAIT`` keeps its frame request pending in the commit control, which grants
  nothing, so it stays in ``WAIT`` with ``peer_tracked`` verdicts until the next core reset.
* The pool is popped no more. ``FRAME_PUSH`` still adds frames, with the usual refusal at 16, and
  a frame returned by one of the aborts above still enters the pool. ``POOL_COUNT`` can therefore
  only rise.
* Entries in ``NOTIFY`` and ``RETIRE``, and a page that commits in the first edges as above, send
  their notices and retire as usual. The hold never withdraws a notice on offer.

The next core reset clears ``busy`` and ``done`` with the BIST results. ``mbist_control``, the copy
engine and the commit control are reset at the same edge of the reset pipeline, so the hold falls
together with the copy engine's ``line_done`` register and the commit control's frame requests, and
no report or grant from before the reset leaks through. As after every core reset, the entries in
``WAIT`` and ``COPY`` are freed, so the pages held by the run get ``peer`` again and count from
zero after the counter clear, the pool is emptied with the frames pushed during the hold, and the
entries in ``NOTIFY`` and ``RETIRE`` keep their page and frame. The frames of the freed pages hold
data from the BIST, but no verdict or notice has named them, and their writes still in flight land
before the drain interval ends, so software can push them again with the other frames lost at the
reset (Interface document, section Test and BIST).

Floorplan
---------

Outline
~~~~~~~

The die holds two columns of two partitions with a vertical spine between them, which contains
the top's logic and the eight staging SRAMs. The two partitions of a column are 10 um apart, the
widest channel that the specification allows, so the core is two partition heights and 10 um
tall. The spine takes the wider of two widths: the width at which the top's cells and SRAMs fill
the top's area at its target utilization, and the width of the staging columns with their 2 um
halos and their center channel of 18 um, 2 x (33.25 + 2) + 18 = 88.5 um. The frozen spine is
wider than that, and the channel takes the difference up to 24 um (section Spine). The core has a margin of
1.08 um to the die edge, and the partition's own core a margin of 0.54 um.

With the first estimate of the area (section Area below) a partition is 78 x 156 um, and the core
is 322 um tall. The area would need a spine of 84.2 um, so the staging columns set it at 88.5 um.
The core is then 244.5 x 322 um and the die about 247 x 324 um. The outline was frozen from the
measured areas at the RTL freeze (section RTL freeze below): the partition's core is
70.524 x 140.940 um, and the top's core 239.544 x 294.030 um with a spine of 96.336 um, set by the
area rather than by the staging columns.

Partitions
~~~~~~~~~~

The partition master has its pins on its east edge, grouped at its south end. The west copies are
placed R0 in the north and MX in the south, and the east copies MY in the north and R180 in the
south. Every copy then has its pin edge toward the spine, and its pins next to the die's middle
band. The channel between the two west partitions carries the access and verdict wires from the
west edge into the spine, and the channel between the east partitions the APB, test, clock and
reset wires from the east edge. The input and output registers of the verdict pipeline sit in the
west channel near the die edge.

Inside a partition the two banks are placed one above the other, 10.8 um apart about the
partition's mid-height. In each bank the outer SRAM stands at the west edge, mirrored (MY) so that
its pins, on the left edge of the master, face east, and its partner is placed R0 20 um further
east, so that the two pin edges face each other across the bank's pipeline. The bank queues and
the migration table sit between the banks and the pin edge.

Spine
~~~~~

The spine has three bands. The north band holds staging slots 0 and 1 and the link interface, and
the south band holds slots 2 and 3 with the local-write and remap logic. In each band the four
SRAMs stand in two columns of two. The two SRAMs of a slot share a row, macro 2\ *s* in the west
column, mirrored (MY), and macro 2\ *s* + 1 in the east column, placed R0, so that the pin edges of
both face the center channel, which carries the 256-bit buses. The channel is 24 um wide, which
the frozen spine of 96.336 um leaves room for (2 x (33.25 + 2) + 24 = 94.5 um). At 18 um the
global route overflowed at the channel's south end, where its wires turn round the keep-out. Each
staging band is two macros (93.6 um) tall. The middle band stands about the core's mid-height and
takes the height left between the staging bands and their halos, 98.8 um of the 110 um planned. Its west side
holds the distributor and the verdict merge, where the west channel enters, its east side holds
the commit control and the APB register file, where the east channel enters, and its center holds
the copy engine's control. The two 256-bit buses run north to south through the center channels
and the middle band.

Keep-out
~~~~~~~~

The thermal monitor takes a keep-out of 20 x 20 um near the north edge of the middle band, in the
center of the spine. This is north of the die's center and below the north staging group, where
the block is expected to run hottest. It is a placement blockage and an obstruction on every
routing and cut layer below M8, so it takes no cells and no wires or straps there, and the 256-bit
buses pass it on both sides. The keep-out is nearly as wide as the channel between the staging
columns, so it cannot sit in that channel without closing the copy paths there on every layer
below M8. Its north edge stands 10.8 um below the middle band's north edge. The channel's wires
turn east and west in that gap, and with the keep-out directly against the staging group, 1.2 um
below it, 171 gcells overflowed there. The rows stop 4 um short of the keep-out on every side, so
that the gcells along its edges keep their tracks for the wires that pass it.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - ports
     - place
   * - west
     - access records, verdicts
     - ``access0_*``, ``access1_*``, ``verdict0_*``, ``verdict1_*``
     - along the west channel
   * - north
     - link read requests and responses
     - ``link_req_*``, ``link_rsp_*``
     - centered on the spine
   * - south
     - local writes, remap notices
     - ``local_wr_*``, ``remap_*``
     - centered on the spine
   * - east
     - APB, test, clocks, resets
     - ``apb_p*``, ``scan_*``, ``test_mode``, ``mbist_*``, ``clk_core``, ``pclk``,
       ``rst_core_n``, ``presetn``
     - along the east channel

The top's pins are placed on M4 and M6 on the west and east edges and on M5 and M7 on the north
and south edges. The partition's pins are on M4 alone, on every other track, because a copy that
is flipped about x keeps the pins of only one layer on the top's tracks. Each copy is placed so
that those pins lie on the top's M4 tracks and the partition's M5 tracks meet the top's.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

The partitions route on M2 to M6, with M1 for the cells, and the top on M2 to M7. M8 and M9 carry
only power. The partition's grid has M1 and M2 rails along the rows and straps on M5 and M6 at a
pitch of 5.4 um, and its supply pins are its M6 straps. The top's grid has the same rails and
straps, straps on M7 at 10.8 um, and M8 and M9 straps 1.6 um wide at a pitch of 10 um over the
whole die, the keep-out included. The top reaches each partition from M7 through its M6 pins, and
each SRAM through its M4 supply pins from M5. The top of release 1.2 adds M5 straps along its north
and south core edges (section Release 1.2: 1 GHz speed grade).

VDD and VSS bumps of 16 um alternate at a pitch of 50 um over the whole die in a checkerboard, so
the bumps of one rail are 100 um apart along a row. The bump grid is placed so that one bump lies
over the keep-out. That bump feeds the monitor and is left out of the core's supply, and every
other bump is given to sign-off as supply sources on the M9 straps below it. A die of about
247 x 324 um holds about 30 bumps. Hot spots found in the IR analysis are cleared with added
straps and vias and by spreading clock buffers, the grid stays as designed elsewhere, and timing
must hold afterward.

The power grid stage builds the grid as designed. The hot spots are cleared afterwards by an IR
repair stage on the routed layout of each level, which keeps the layout before it (``ir_before``)
so that the drop can be measured on both sides of the stage.

The stage first spreads the clock buffers at the macros. Each SRAM clock pin has a buffer of its
own, placed at the pin by the clock tree step, right beside the macro, and there the designed
grid gave both levels their worst drop (record IR repair 1 in ``runs/``). A buffer within 4 um
of any macro or of the keep-out, or within 10 um of another SRAM clock buffer, is moved to the
nearest free site that keeps those distances, within 20 um of its pin, and its nets are routed
again. The buffers are not split. Each feeds a single clock pin, whose load stays the same, and
a buffer draws about 17 uW at the virus load (sign-off's power report), too little for a split
to lower the local current.

At the top the stage then reinforces four windows. In each, a strap of 1.2 um is added in every
gap between two M8 straps and between two M9 straps. It belongs to the rail of the strap south or
west of the gap and has vias to every M7, M8 and M9 strap of that rail that it crosses.

.. list-table::
   :header-rows: 1

   * - window
     - reason
   * - the keep-out's neighbourhood out to the four nearest VDD bumps
     - the keep-out has lost its bump next to the staging SRAMs
   * - a column two bumps wide along the staging channels, over the whole height
     - the 256-bit copy path, the densest logic of the die
   * - the south band out to the VDD bumps at its corners
     - the local-write output buffers at the south edge, far from the column's VDD bumps
   * - each partition
     - each draws its whole power through its pins

Over the partitions the M7 straps also run at 5.4 um, half the core's pitch, as part of the
designed grid. The partition takes no added straps. Its signal wires use M5 and M6 up to the
macros' halos, so a strap added after routing would cut them, and after the clock buffers have
moved its drop is well inside its share.

Clock tree
----------

``clk_core`` enters at the east edge and is distributed by one tree in the top. Each partition's
tree is built in the partition's own run, and its insertion delay is measured from the
partition's clock pin to its registers. The top's tree feeds each partition's clock pin early by
that insertion delay, so that the registers of all four slices and of the top see the edge
together. The SRAM clock pins are sinks of the register tree, balanced with the registers around
them, and both SRAM models need about 50 ps of hold at every corner. The tree is built through
the clock-gate wrappers. Skew within ``clk_core`` must stay within 100 ps across the hierarchy,
measured flat. ``pclk`` has a small tree of its own for the APB register file on the east side of
the middle band.

Budgets
-------

Area
~~~~

The first estimate takes 0.15 um2 for each cell. Both SRAM types have a typical view only, and
their areas are those of the macros.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - partition
     - top
   * - cells
     - 24,000
     - 15,000
   * - cell area at 0.15 um2
     - 3,600 um2
     - 2,250 um2
   * - SRAMs
     - 4 x 16.72 x 42.0 um = 2,810 um2
     - 8 x 33.25 x 46.8 um = 12,450 um2
   * - starting utilization
     - 53%
     - 52%
   * - area needed
     - 12,100 um2
     - 28,300 um2
   * - shape
     - 78 x 156 um at 1:2
     - spine 84.2 um wide for the area

Utilization is cells and macros over the area that the level may place in. For a partition this
is its core, and for the top it is the core less the partition footprints and the keep-out. With
the outline above, the top may place in 88.5 x 322 um of spine and two channels of 78 x 10 um,
less the keep-out of 400 um2, which is 29,660 um2 and puts the top at 49.6%, below its target of
52%, because the staging columns and not the area set the spine's width. Utilization is measured
on the scan netlist after tap insertion and before timing repair, and the floorplan scripts size
each outline from that netlist.

The figures of the first synthesis replaced this estimate, and the outline is frozen from the
figures at the RTL freeze. The first synthesis of the partition gave 11,693 cells at two table
entries, 12,745 at four and 14,569 at eight, which is why ``MIG_ENTRIES`` is 8 (synthesis 1).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 2c3c692. It has changed once since, for review finding R25, which
gates two ready outputs of the top with their unit's reset (commit edaf2dc). Release 1.1 changes
the top's RTL again, for review finding R28 (section BIST interlock). That change is a patch that
the build applies to a copy of the RTL, so the frozen RTL still builds release 1.0, and the top's
released layout takes it as an ECO (review finding R29). Release 1.2 builds that patched RTL
unchanged at 1 GHz (section Release 1.2: 1 GHz speed grade).
From the freeze on, the benches' line and branch coverage of both levels runs in every landing
(``make ci``), and a change to the RTL needs a reason from a report, a review finding or a failing
test, named in its commit message. The outline of each level is fixed from the areas below in its
floorplan configuration. The floorplan script still prints the outline that the netlist's area
would need, and the floorplan check measures the utilization on the frozen outline, which must
stay within half a point of the target. The frozen die of each level is also a goal of its
sign-off configuration, so a run on any other outline fails.

The areas are measured on the frozen netlists. The synthesized area counts the netlist as
synthesis maps it, and the scan area counts it as the floorplan will hold it: every flop as its
scan twin, plus an inverter where that twin lacks the true output. Taps are measured on a trial
floorplan of the same outline. Figures come from the rebuild of commit fb6b8ae (``make signoff``
from a clean checkout).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - measured at the freeze
     - partition
     - top (own logic)
   * - cells after synthesis
     - 14,738, of them 3,411 registers
     - 14,622, of them 4,609 registers
   * - cell area after synthesis
     - 2,098.2 um2
     - 1,992.9 um2
   * - cell area as scan netlist
     - 2,404.0 um2
     - 2,638.4 um2
   * - taps
     - 55.8 um2, 0.57% of the core
     - 169.1 um2
   * - SRAMs
     - 4 x 16.72 x 42.0 um = 2,809.0 um2
     - 8 x 33.25 x 46.8 um = 12,448.8 um2
   * - target utilization
     - 53%
     - 52%

Partition. The core must hold the scan cells and the SRAMs at 53% less the taps' share:
(2,404.0 + 2,809.0) / (0.53 - 0.00565) = 9,941.8 um2. At a height of twice the width, the width is
the square root of half that area, 70.50 um, rounded to two sites (0.108 um) as 70.524 um, and the
height 141.05 um, rounded to two rows (0.54 um) as 140.940 um. The core of 9,939.7 um2 puts the
partition at 53.01%, and the die, with its margin of 0.54 um, is 71.604 x 142.020 um.

Top. The core's height is set by two partition dies and the channel between them: 2 x 142.020 um
and a channel of 9.816 um, the widest under 10 um that keeps the north copies' pins on the top's
M4 tracks, with the south copies' offset onto those tracks and rounded up to whole rows, make
294.030 um. The top's own cells, taps and staging SRAMs at 52% need
(2,638.4 + 169.1 + 12,448.8) / 0.52 = 29,339.0 um2. That area lies in the spine, less the keep-out
of 20 x 20 um, and in the two channels of 71.604 x 9.816 um beside the spine, so the spine is
(29,339.0 + 400 - 2 x 71.604 x 9.816) / 294.030 = 96.36 um wide. This is wider than the 88.5 um
that the staging columns need, and rounds to 96.336 um. The core is then
2 x 71.604 + 96.336 = 239.544 um wide, the top may place in
239.544 x 294.030 - 4 x 71.604 x 142.020 - 400 = 29,356.3 um2, which puts it at 51.97%, and the
die, with its margin of 1.08 um, is 241.704 x 296.190 um against the estimate of about
247 x 324 um.

After the change for R25 synthesis maps the top to 15,177 cells of 2,025.0 um2 (2,670.5 um2 as
scan netlist). At 52% that would need a spine of 96.57 um, and on the frozen spine of 96.336 um
the top starts at 52.08%, within the floorplan check's half point (rebuild 3).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - frozen outline
     - partition
     - top
   * - core
     - 70.524 x 140.940 um
     - 239.544 x 294.030 um (spine 96.336 um)
   * - die
     - 71.604 x 142.020 um
     - 241.704 x 296.190 um
   * - starting utilization
     - 53.01%
     - 51.97%
   * - channel between partitions
     -
     - 9.816 um

Port timing
~~~~~~~~~~~

The external delays are the specification's, and like the partition's budgets they are counted
from the mean clock arrival at the port registers, so the clock's insertion delay neither helps
nor costs a port. The engine keeps the rest of the cycle less the setup uncertainty of 35 ps for
the wire between the pin and its register and that register's setup or clock-to-output. Hold
uncertainty is 8 ps, and every port has a minimum external delay of 0.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay
     - engine's share
     - after uncertainty
   * - ``access*``, ``verdict*``
     - 590 ps
     - 586 ps
     - 551 ps
   * - ``link_*``
     - 530 ps
     - 646 ps
     - 611 ps
   * - ``local_wr_*``, ``remap_*``
     - 470 ps
     - 706 ps
     - 671 ps
   * - ``apb_*`` on ``pclk``
     - 3.5 ns
     - 6.5 ns
     - 6.465 ns

The scan ports and the BIST status outputs have a fifth of the core period (235 ps at 850 MHz) outside the
engine in ``func`` and ``mbist``, because the tester reads them at the shift clock or after the
BIST has ended, and the scan chain of the ``pclk`` domain is timed on ``pclk``. In ``shift`` mode
every port has 3.5 ns of external delay in the 10 ns period. The access and verdict ports have the
least room and the longest wire from the middle band, which is why their registers sit in the west
channel close to the edge.

Partition boundary timing
~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's input and output delays are 60% of the period, 705.6 ps at 850 MHz, counted from the mean
clock arrival at its port registers. The partition keeps 470.4 ps, or 435.4 ps after uncertainty,
for the wire between its pin and its port register. The top's side of each boundary path gets
705.6 ps for its own register's clock-to-output and the channel wire, and it takes the skew
between its register and the partition's port register, at most 100 ps, and OCV on both clock
paths. Budgets of 45% on each side would leave only 117.6 ps of the period for uncertainty,
skew and OCV together, and a reference at the partition's clock pin would hide its insertion
delay. Flat timing across the hierarchy checks every boundary path whole at both corners.

IR drop
~~~~~~~

Static IR drop may be 3% of the supply at 1.25 times the power-virus power. The drop is linear
in the current, so at the virus power that sign-off simulates the limit is 3% / 1.25 = 2.4%. The
drops of the two levels add along the path from bump to cell, so 2.4% is shared out as 0.6%
inside a partition, from its M6 supply pins to its cells, and 1.8% for the top grid from the
bumps to the partition pins and the top's own cells. The top takes the larger share because its
M8 and M9 grid carries the current of the whole block, and because it has lost the bump over the
keep-out next to its densest load, the staging SRAMs at 4 mW each with the 256-bit copy path and
the clock buffers at the macros. The counter SRAMs are analysed at 3 mW each. Both SRAM figures are
those at 850 MHz (section Release 1.2: 1 GHz speed grade).

Power virus
~~~~~~~~~~~

The power-virus test is a deliverable of the block. It is the testbench run ``+test=virus``
(``make bench-one TEST=virus``), and sign-off reads its activity for the power and IR-drop checks
of both levels. It loads every part of the block at once, the copy path hardest. The run is
``run_virus`` in ``tb/pme_tb.sv``, and its records come from the generator mode ``GEN_VIRUS`` in
``tb/pme_bench_pkg.sv``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - load
     - what the run drives
   * - accesses
     - Both lanes offer a record in every cycle. Successive records, lane 0 before lane 1, go to
       the four slices in turn. Nine in ten take a random page of the slice in a random set, with
       a random line, and a quarter of these are stores. Those of each slice alternate between
       its even and its odd sets, so both banks of every slice are kept busy.
   * - migrations
     - ``THRESHOLD`` is 2. One record in ten goes instead to the slice's current hot page, as a
       load to the next line of that page. After two such records the page has reached the
       threshold and a new hot page is chosen, so every slice always has a page waiting for its
       slot.
   * - copies
     - Sixteen frames are pushed after reset, and two more whenever ``POOL_COUNT`` is found below
       10 (it is read every 64 cycles), so the frame pool never runs dry. The link answers every
       read after 16 cycles, in order and at up to one beat a cycle, the local memory returns
       each credit after 4 cycles and the MMU takes each notice after 1. All four slots copy at
       once at the full response rate.
   * - data
     - Beat 1 of every line is the bitwise complement of beat 0, so every bit of
       ``link_rsp_data`` and ``local_wr_data`` toggles between the two beats of a line.
   * - other settings
     - ``REDO_LIMIT`` 4, ``RETIRE_INTERVAL`` 4, decay off (``DECAY_INTERVAL`` 0).

After power-up and the configuration, the run waits until all four staging slots are busy, for
at most 3,000 cycles, and then for 200 cycles more. It then counts a window of 3,000 cycles and
prints ``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns`` at its edges, followed by a line
with the records accepted, the link beats and the local writes of the window and the slots still
busy at its end. It stops the records and idles for 200 cycles before it ends. The Testbench
document, section Power-virus run, gives what the ports carry in the window. The power section of each level's sign-off limits names the run
(``workload = "test=virus"``) and the two figures as the window, and sign-off counts activity in
that window only. The last power check of the top counted it from 2,876 ns to 6,404 ns of a run
that ended at 8,226.12 ns (rebuild 4, ``build/signoff/pme/activity/run.log``). The run also checks
its count of link response beats in the window against a minimum (section Release 1.3: spare
cells).

At 850 MHz the analysis takes 3 mW for each counter SRAM, counted in the partition's own run, and 4 mW for
each staging SRAM, counted at the top, which takes each partition with the power of the
partition's run. Every power and IR figure names the run and the layout that gave it. The
figures stand in the README's table of targets and in the run records of ``runs/``, together with
the IR maps before and after the grid's reinforcement, and are not repeated here, because each new
layout moves them. They rest on the SRAMs' stated power and typical-only views, so they are
estimates.

Clock skew and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Skew within ``clk_core`` may be 100 ps, measured flat across both levels at every register and
SRAM clock pin. At most 25% of the cells may be SLVT. The counter loop needs most of them, and the
cap leaves it little slack.

Release 1.2: 1 GHz speed grade
------------------------------

The GPU's faster part runs the peer link, and with it ``clk_core``, at 1 GHz. Release 1.2 is release
1.1 built again for a ``clk_core`` period of 1.000 ns. It has release 1.1's function and RTL, which
is the frozen RTL with the patch of the BIST interlock, and ``MIG_ENTRIES`` stays 8. No RTL is
changed for the grade, so its timing is closed by synthesis and layout alone. The grade takes
release 1.1's place in the GPU floorplan. Both levels therefore keep release 1.1's outline, pins and
pin order, and the top keeps its floorplan, the channels between the partitions, the keep-out and
the bumps. Synthesis, placement, the clock trees, routing and the IR repair stage are run again at
both levels. The grade has flow settings of its own (``flow/pme_slice/grade_1ghz.tcl`` and
``flow/pme/grade_1ghz.tcl``, with the procedures that they call in ``flow/lib/grade.tcl``), build
folders of its own and sign-off configurations of its own, so releases 1.0 and 1.1 still build to
the layouts that their committed digests record.

Targets
~~~~~~~

The grade keeps every target of the specification except those that the period sets. Setup
uncertainty stays 35 ps and hold uncertainty 8 ps, with 5% OCV, setup timed at SS and hold at SS and
FF. Skew within ``clk_core`` may be 100 ps, and at most 25% of the cells may be SLVT. The cycle
targets stay as they are: two accesses a cycle, a verdict within 7 cycles and a page copied in 128
cycles. Scan shift and APB run at 100 MHz. The starting utilization stays 53% in the partition and
52% in the top, measured on the frozen outlines (design review, finding R33). Static IR drop may be
3% of the supply at 1.25 times the power-virus power, shared as 0.6% in a partition and 1.8% in the
top.

The budgets outside the ports are the neighbours' delays, and they stay as the specification states
them, in ps. They are 590 ps for the access and verdict ports, 530 ps for the link ports, 470 ps for
the local-write and remap ports, and 3.5 ns on ``pclk`` for APB. No delay of the neighbours is
stated for 1 GHz. Budgets scaled with the period would let a neighbour that keeps its stated delay
and an engine that uses the rest of a scaled budget both pass their sign-off, with a path between
them longer than the cycle (design review, finding R32). The engine therefore gives up the whole
176 ps by which the period shrinks on every path to or from an access, verdict, link, local-write or
remap port.

.. list-table:: Figures that follow the period
   :header-rows: 1
   :widths: 56 22 22

   * - quantity
     - 850 MHz
     - 1 GHz
   * - ``clk_core`` period in ``func`` and ``mbist``
     - 1.176 ns
     - 1.000 ns
   * - bound on the paths between ``clk_core`` and ``pclk``, one core period
     - 1.176 ns
     - 1.0 ns
   * - limit on the skew between the port registers, 5% of the period
     - 58.8 ps
     - 50 ps
   * - scan and BIST status ports, a fifth of the period outside the engine
     - 235 ps
     - 200 ps
   * - partition input and output delays, 60% of the period
     - 705.6 ps
     - 600 ps
   * - partition's side of a boundary path after uncertainty
     - 435.4 ps
     - 365 ps
   * - ``access*`` and ``verdict*``, inside the engine after uncertainty
     - 551 ps
     - 375 ps
   * - ``link_*``, inside the engine after uncertainty
     - 611 ps
     - 435 ps
   * - ``local_wr_*`` and ``remap_*``, inside the engine after uncertainty
     - 671 ps
     - 495 ps
   * - power of each ``fakeram_256x64`` for IR analysis
     - 3 mW
     - 3.53 mW
   * - power of each ``fakeram7_64x256`` for IR analysis
     - 4 mW
     - 4.71 mW

The SRAM power follows the access rate, which rises with the clock, so it is 1,000/850 of the figure
at 850 MHz.

Lengths that are counted in cycles stay in cycles. At 1 GHz the drain interval of 2,048 cycles lasts
2.05 us, the counter clear of 256 cycles 256 ns, and a BIST run from the pin 2,578 cycles, 2.58 us.
The core reset's minimum of 64 cycles is 64 ns. The handshake of the core-side registers needs 43 ns
at the port (40 ns on the ``pclk`` side and three core cycles of 1 ns) and one cycle more for the
synchronizer, 44 cycles in all (section Minimum reset lengths). The minimum of 64 cycles therefore
leaves 21 ns, two ``pclk`` periods, of margin.

Timing budgets
~~~~~~~~~~~~~~

The budgets of the grade were derived path class by path class from release 1.1's signed-off figures
at 1.176 ns (``runs/release_2.rst``), before any layout of the grade was made. A path inside one
level loses the whole 176 ps, and so does a path to or from a pin of the top, whose outside delay is
kept. A partition's input and output delays are 60% of the period, so a path between a partition's
pin and its port register loses only 40% of the 176 ps, 70 ps. Each derived figure was then set
against a first timing of release 1.1's routed layouts of both levels with the grade's constraints
at 1.000 ns (``runs/grade_1ghz_1.rst``).

.. list-table:: Worst slack by path class, setup in ``func`` at SS and hold at FF
   :header-rows: 1
   :widths: 34 16 20 30

   * - path class
     - release 1.1 at 1.176 ns
     - derived for 1.000 ns
     - first timing at 1.000 ns
   * - partition, the access input path (``acc0_tag`` to the lane tag), release 1.1's worst
     - +125.3 ps
     - about +55 ps
     - +21.3 ps or more at the endpoints of the counter banks, this path among them
   * - partition, internal paths
     - +125 ps or more
     - about -51 ps
     - -27.1 ps, six endpoints in two counters
   * - top, internal path from the copy engine's response tag to the enable of a staging
       write-data clock gate
     - +142.6 ps
     - about -33 ps
     - -33.4 ps
   * - top, the ``remap_valid`` output
     - +131.1 ps
     - about -45 ps
     - -44.9 ps
   * - ``remap_valid``, flat across the hierarchy
     - +81.2 ps
     - about -95 ps
     - -94.8 ps
   * - top, the ``link_req_ready`` input to the copy engine's output page registers
     - +142.6 ps or more
     - not derived
     - -8.8 ps, 35 endpoints
   * - hold at FF, ``link_rsp_data`` into the copy engine's response registers
     - +4.2 ps
     - +4.2 ps, since hold does not depend on the period
     - +4.2 ps

The partition's six misses lie in two counters, the decay sweep's 24-bit elapsed counter and the
migration table's credit count into its next line, which were synthesized and repaired for 1.176 ns.
No path through a counter SRAM or a port misses, and the counter banks, which hold the counter loop,
keep +21.3 ps or more. The partition therefore needs the new period in synthesis and repair only,
and its flow keeps release 1.1's settings except for the pins.

At the top 44 endpoints miss at SS, 43 register endpoints and the ``remap_valid`` output, for four
causes.

* The ``remap_valid`` output, by 44.9 ps (section Layout below).
* Clock gate enables. The staging write-data gates of bands 1 and 0 miss by 33.4 and 24.4 ps, from
  the copy engine's response tag through 13 levels of logic, and the copy engine's response gate by
  19.6 ps, from ``link_rsp_valid``. A gate takes the clock about 220 ps before the registers that
  launch its enable, and it needs 86 ps of setup.
* The ``link_req_ready`` input. It has 470 ps inside the engine at 1.0 ns and fans out across the
  spine to the 66 page bits of the copy engine's output registers, and 35 of them miss by up to
  8.8 ps.
* Two internal paths of the copy engine, its credit count and its outstanding table, by 3.7 and
  0.3 ps.

The gate enables, the ``link_req_ready`` fan-out and the copy engine's paths are left to the top's
repair, which runs at the grade's period. Release 1.1's timing views of the partition give it a
minimum period of 1.041 ns, so the grade's top is built and timed with the grade's partition and its
views.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power at the virus load rises about with the clock, since the block does the same work in every
cycle, and the static drop rises with the current. Power and drop were therefore estimated at
1,000/850 times release 1.1's figures (``runs/release_2.rst``). The first measurement computed both
on release 1.1's routed layouts with the grade's SRAM power (``runs/grade_1ghz_1.rst``). The top of
that run counted each partition at the 26.71 mW of the partition's run at 850 MHz, so its power and
drop are low by the partitions' extra 4.6 mW each.

.. list-table:: Power and static IR drop at the virus load, TT
   :header-rows: 1
   :widths: 34 20 20 26

   * - quantity
     - release 1.1 at 850 MHz
     - estimate at 1 GHz
     - first measurement at 1 GHz
   * - power of a partition
     - 26.71 mW
     - about 31.4 mW
     - 31.3 mW
   * - power of the block, the top with its four partitions
     - 171.4 mW
     - about 200 mW
     - 182.6 mW, each partition at 26.71 mW
   * - drop of a partition, VDD and VSS
     - 0.401% and 0.388%
     - about 0.47% and 0.46%
     - 0.471% and 0.456%
   * - drop of the top, VDD and VSS
     - 1.633% and 1.536%
     - about 1.92% and 1.81%
     - 1.881% and 1.787%, each partition at 26.71 mW
   * - drop of the block at 1.25 times the virus power, VDD and VSS
     - 2.54% and 2.41%
     - about 2.99% and 2.83%
     - 2.94% and 2.80%, added from the two levels' figures above

The top's worst VDD drop lies at the local-write output buffers at the south core edge, in the
staging channel, and its worst VSS drop at the link's response input buffers at the north edge.
These port buffers stand about 75 um from the nearest bump of their rail, and their drop lies on the
lower layers, which the IR repair stage does not reinforce, because its straps are on M8 and M9
(design review, finding R30). Binned by 10 um, the next spot is the staging channel above the north
staging SRAMs, at 1.84% VDD about 50 um below the north core edge, and then the channel's south end
above the port buffers, at 1.63%. The rest of the die stays under 1.5%. The maps of the first
measurement are ``doc/images/pme_slice_1ghz_ir_first.png`` and ``doc/images/pme_1ghz_ir_first.png``.

Layout
~~~~~~

The grade's flow settings (``flow/pme_slice/grade_1ghz.tcl``, ``flow/pme/grade_1ghz.tcl``) change
release 1.1's or add to them, each for a cause that a layout of the grade showed. The layouts that
led to each setting are recorded attempt by attempt in ``runs/grade_1ghz_2.rst``.

Both levels copy their signal pins from release 1.1's final layouts, the partition's
``build/pnr/pme_slice/6_final.def`` and the ECO's ``build/pnr/pme_eco/6_final.def``, instead of
placing them again for the new netlist. Each port keeps its layer, its shape and its place, which is
what the ``frozen`` check of the grade's sign-off requires and what lets the chip take the grade
without a change to its floorplan. A port that is missing from the netlist or from the released
layout stops the floorplan. Both layouts are compared with their committed digests before the grade
is built (design review, finding R34).

The partition's clock root buffer stands beside the clock pin at the east edge, 4.4 um east of the
grid's last M5 pair, and with the released pins it carried the partition's deepest drop, 0.687% of
VDD. The partition's grid takes one more M5 pair 1.2 um inside the core's east edge. Its repair and
clock tree settings are release 1.1's.

The ``remap_valid`` register belongs to the commit control in the middle band. In release 1.1 an
inverter, six slew buffers and the port buffer, about 460 ps, lie between it and its south pin. At
1.0 ns the engine has 530 ps for that output, or 495 ps after uncertainty, for the register's
clock-to-output and that wire (design review, finding R31). The grade's top places the register
beside its pin before global placement, three rows inside the core edge so that the port buffer fits
between them, and holds it there through global and detailed placement. The placer then draws the
logic that feeds the register toward it, so that the long wire lies on the register's input side,
which has a whole cycle. The register is legalized with the other cells afterwards.

The top's power grid stage adds straps over the port-buffer rows of its north and south edges, where
the first measurement at 1.0 ns found the deepest drops (design review, finding R30). In a band of
10.8 um along each of the two core edges, a second pair of M5 straps is drawn halfway between each
two neighbouring pairs of the grid's own, which puts a strap of each rail every 2.7 um. Each added
strap takes copies of the via stacks of the grid's strap beside it, down to the M2 rails and up to
M6. No strap is added within the halo of a macro, where there are no rows, or between straps more
than a pitch apart, at a macro or the keep-out. The port buffers are padded by two sites on each
side, so that they spread along the edge rows. With these straps the edges were no longer the top's
worst spot, and the drop moved to the west side of the north staging channel, at the top of its
lower SRAM, where it stood in every layout of the grade. Two changes answer it. Over the staging
channels' column, 16 um each side of the spine's middle, the grid takes a second M7 strap of each
net halfway between its own, with copies of their vias to M6 and M8; M7 carries about a tenth of its
tracks in signals there. And the IR repair stage, which already moves each staging SRAM's clock
buffer clear of the macros and of the others, also puts it with its middle within 0.3 um of a VDD
M5 strap: that buffer, a BUFx16f switching every cycle into the SRAM's 25 fF, had stood 2 to 3 um
from the channel's straps at the spot of the worst drop, and its current ran along the rails to
them. Elsewhere the grid is release 1.1's, and the IR repair stage adds its M8 and M9 straps as
before.

Hold does not depend on the period. Release 1.1's least hold slack at FF, +4.2 ps, is on the
``link_rsp_data`` inputs into the copy engine's response registers, and the first timing at 1.0 ns
reads the same. These registers sit behind the response clock gate and take the clock about 38 ps
after the mean arrival at the port registers, from which the input budgets count. The grade's hold
repair keeps 15 ps above the limit on the ``link_rsp_*`` inputs and 10 ps, as in release 1.1, on
every other path; the flow takes the earliest arrival of those inputs 5 ps before their budget of 0,
and sign-off times them at the budget as stated. Their port buffers are held, because the repair had
turned them into delay cells that drove the long wire from the north edge with a 275 ps edge and
cost the inputs 100 ps of setup; the delay now goes in beside the registers. A margin of 20 ps on
every path added 1,400 hold buffers and overflowed the north staging channel, and moving the response
gate's clock pin one buffer up the tree moved the miss to the registers that the response registers
feed.

Three settings steer the top's repair. The flow's constraints time mission, BIST and shift paths
at the core period at once; the test controls ``scan_en`` and ``test_mode`` switch only in shift, on
the 10 ns shift clock, where sign-off times them, and the flow times them over ten core cycles, with
hold at the same edge, because the partitions' scan enable otherwise missed in the flow alone and
steered the repair. The repair may spend more area for a share of the period than by default, since
it stopped with 9,570 um2 free. And each partition's clock pin gets two delay buffers instead of
one: timed flat, the partitions' registers took the clock about 85 ps before the top's own, and an
output of the top missed against the block's mean arrival.

Build and sign-off
~~~~~~~~~~~~~~~~~~

``make backend-grade`` builds both levels of the grade from release 1.1's patched sources in
``build/synth_1ghz/`` and ``build/pnr_1ghz/``, and ``make signoff`` runs it after release 1.1 and
the check of release 1.1's layout digests. Each level signs off with its own configuration,
``signoff/pme_slice_1ghz.toml`` or ``signoff/pme_1ghz.toml``, which includes the locked limits of
its name. Its ``frozen`` table starts from release 1.1's final layout of that level and keeps the
outline, the pins and the pin order. The testbench of release 1.1 runs at 1.000 ns through its
``+period_ns`` plusarg. At that period ``pclk`` is exactly ten ``clk_core`` periods, so every
crossing in the bench would meet one phase only, and the project's own checks of the grade
(``make own-checks-grade``) also run the bench at 0.996 ns (design review, finding R35). The grade's
signed-off figures stand in the README's table of targets of release 1.2 and in ``runs/``.

Release 1.3: spare cells
------------------------

A block whose base layers are released can still take a small logic change in metal alone if its
base holds unused cells near the logic. Release 1.3 is the 1 GHz grade laid out again with groups
of spare cells at both levels, so that the grade's next logic change can be made in metal. Its
function and RTL are release 1.2's, which is release 1.1's patched RTL with ``MIG_ENTRIES`` 8, and
its limits are the grade's locked limits. Both levels keep release 1.1's outline, pins and pin
order, so release 1.3 takes the same place in the GPU floorplan. The grade's configurations
``pme_slice_1ghz`` and ``pme_1ghz`` sign off release 1.3, with the same ``frozen`` start and keeps
as for release 1.2. The 850 MHz releases take no spares and stay byte for byte, so a later change
to them is an all-layer ECO like release 1.1's, whose gates went into free sites.

Spare groups
~~~~~~~~~~~~

A spare group is 17 RVT cells of the kit (``_ASAP7_75t_R``) placed together. Instances are named
``spare_GROUP_ROLE``, and the group's tie nets ``spare_GROUP_low`` and ``spare_GROUP_high``.

.. list-table:: Cells of a spare group
   :header-rows: 1
   :widths: 28 30 42

   * - role
     - cell
     - inputs
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2x1``
     - tie-low
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2x1``
     - tie-high
   * - ``inv_0``, ``inv_1``
     - ``INVx1``
     - tie-low
   * - ``buf``
     - ``BUFx2``
     - tie-low
   * - ``aoi22``
     - ``AOI22x1``
     - tie-low
   * - ``oai22``
     - ``OAI22x1``
     - tie-high
   * - ``xor2``
     - ``XOR2x1``
     - tie-low
   * - ``inv_strong``
     - ``INVx4``
     - tie-low
   * - ``nand2_strong``
     - ``NAND2x2``
     - tie-low
   * - ``delay``
     - ``HB1xp67``, the flow's hold delay cell
     - tie-low
   * - ``flop_0``, ``flop_1``
     - ``SDFHx1``, the design's scan flop
     - ``D`` tie-low, ``CLK`` on the clock of the logic served, ``SE`` on ``scan_en``, ``SI`` and
       ``QN`` on a scan chain
   * - ``tie_low``, ``tie_high``
     - ``TIELOx1``, ``TIEHIx1``
     - none

The combinational spares have their outputs open. They and the two ties are held against repair
and resizing, and every spare is placed with the status FIRM, which the placers and repair steps
do not move (the flow's placer refuses FIXED on a standard cell). A hold does not survive a read
of the layout as DEF, so every stage sets it again by the name pattern after it reads the layout (design review, finding R39). The floorplan
check reports the held spares of each level and fails on a spare that has lost its hold.

The spare flops are wired ready for use, so a change that needs a register needs no clock or scan
wire (design review, finding R38). ``CLK`` takes the clock of the logic that the group serves, which
is the ``clk_core`` port net ahead of every clock gate, or ``pclk`` for the group by the APB
registers. ``SE`` is on ``scan_en``, and ``SI`` and ``QN`` are on a scan chain of the flop's clock,
stitched by location with the other flops, so the chains are longer than the lengths given in
section Scan. Only ``D`` is tied. The flops are not held, because a held sink would stop the clock
tree builder.

Placement of the groups
~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script places every group at a site computed from the floorplan's regions and fixes
it before global placement, so that placement, hold repair and the IR repair stage work around the
spares (design review, finding R36). Each cell takes the free site nearest to its group's point,
clear of the macros' halos. A group serves the registers within its reach, and every register of a
level must lie within the reach of a group.

.. list-table:: Spare groups by region
   :header-rows: 1
   :widths: 12 22 52 14

   * - level
     - region
     - placement
     - reach
   * - top
     - middle band
     - across the band on a pitch of about 30 um, the north group of the middle column above the
       keep-out
     - 30 um
   * - top
     - west channel
     - one group by the access and verdict registers
     - 30 um
   * - top
     - east channel
     - one group by the APB registers and the BIST controller, its flops on ``pclk``
     - 30 um
   * - top
     - north staging channel
     - two groups in the channel's east half, the upper one by the copy engine's link registers
     - 45 um
   * - top
     - south staging channel
     - two groups in the channel's east half, the lower one by the ``remap_valid`` register at its
       pin
     - 45 um
   * - partition
     - core
     - over the logic between and beside the four counter SRAMs, with at least one group by each of
       the bank queues, the counter banks, the decay sweep and the migration table
     - 30 um

The staging bands have standard-cell rows only in their channels between the SRAM columns, since the
taps' halo removes the rows beside the SRAMs. Those channels already hold the top's worst drop at
their west side, the hold buffers of ``link_rsp_data`` (1,284 in release 1.2), the padded port
buffers at the core edges and the only sites where the IR repair stage can put a staging SRAM's
clock buffer. Their groups therefore stand in the east half of each channel, away from the hot west
column, at least 20 um from the SRAMs' clock pins and outside the 10.8 um edge-strap bands, and
reach 45 um. The spares are left out of the starting utilization (section Area), which is that of
the synthesized netlist.

The partition holds 8 groups (136 cells) and the top 15 (255 cells): 9 in the middle band, one in
each channel between the partitions and two in each staging channel. In release 1.3 the farthest
register of each region lies 24.1 um from its nearest group in the partition, 21.3 um in the
middle band, 29.2 um in the west channel, 16.5 um in the east channel, 25.8 um in the north
staging band and 30.6 um in the south staging band (the spare check of the release run,
``runs/grade_1ghz_spares_release.rst``). The integration notes list every group with its place.

Metal changes
~~~~~~~~~~~~~

A metal change keeps the base layers of the released layout. Every cell stays in its place, fill
included, and only wires and vias change, which is what sign-off's ``frozen`` keep ``base_layers``
checks. A combinational spare is used by taking its inputs off the tie net and wiring them and its
output into the logic. A spare flop takes its data on ``D`` and drives the logic from ``QN``, and it
keeps its clock, its scan enable and its place in the chain. The groups are sized for changes like
release 1.1's, up to about ten gates and two registers within one unit.

No sizing, buffering or clock-skew step can follow a change in metal, so a change is made in metal
only if every path that it alters keeps positive setup slack at SS after the cost below, and
positive hold slack at FF. A change that metal cannot time is made as an all-layer change (design
review, finding R37). Each metal change has its own sign-off, which times it with extracted
parasitics.

The cost of a spare is computed from the kit's NLDM Liberty by ``scripts/spare_cost.tcl``, run with
OpenSTA's ``sta``, and its output is committed as ``doc/spare_cost.txt``. The spare stands a group's
reach away from its driver and from the flop that it feeds, so the path takes that length of wire
on each side of the spare, or 1.6 times that length on a detour. A ``NAND2x1`` drives the spare and
the spare drives the ``D`` pin of an ``SDFHx1``. The wire has the platform's RC for signal wires,
32.3 ohm and 0.173 fF per um (``setRC.tcl`` of the ASAP7 platform, which the flow loads with its
constraints and whose signal setting it keeps), and the derates are the constraints' 5% OCV. Each
figure is the change of the worst slack, a rising or a falling ``D``, against the same driver
feeding the flop directly.

.. list-table:: Cost of one spare at a group's reach
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - spare
     - reach
     - setup lost at SS
     - with detour
     - hold gained at FF
     - with detour
   * - ``NAND2x1``
     - 30 um
     - 116.6 ps
     - 175.3 ps
     - 43.7 ps
     - 66.8 ps
   * - ``NAND2x1``
     - 45 um
     - 165.4 ps
     - 261.2 ps
     - 62.7 ps
     - 101.5 ps
   * - ``NAND2x2``
     - 30 um
     - 95.4 ps
     - 146.4 ps
     - 38.6 ps
     - 57.6 ps
   * - ``NAND2x2``
     - 45 um
     - 138.5 ps
     - 214.4 ps
     - 54.4 ps
     - 86.2 ps
   * - ``INVx4``
     - 30 um
     - 73.6 ps
     - 124.8 ps
     - 37.4 ps
     - 56.0 ps
   * - ``INVx4``
     - 45 um
     - 116.3 ps
     - 193.7 ps
     - 52.8 ps
     - 84.3 ps
   * - ``HB1xp67``
     - 30 um
     - 165.2 ps
     - 239.5 ps
     - 53.6 ps
     - 80.2 ps
   * - ``HB1xp67``
     - 45 um
     - 226.8 ps
     - 340.8 ps
     - 75.8 ps
     - 115.2 ps

Counting only the small NAND's own delay into 30 um of wire gives about 60 ps, which the kit
confirms for a falling output (61.7 ps at SS with the late derate). Its rising output takes 76.1 ps,
and the path loses more than the gate's delay. The driver takes 18.1 ps more to charge its own 30 um
of wire, the output wire adds 3.1 ps, and the flop needs 20.1 ps more setup for the 100 ps edge at
its ``D`` pin, 116.6 ps in all. The higher-drive cells cost less because they drive the output wire
harder, and ``INVx4`` costs least. Every spare at a group's reach therefore costs more setup than
the worst path of either level keeps, so a metal change can go only on paths whose own slack exceeds
the figure of its spare and reach, and the slack by unit below shows how many endpoints have that
room. An added spare always adds hold slack, at least 37.4 ps at FF, so hold is at risk only in a
change that shortens a path, which the delay cell can mend by 53.6 ps or more at a reach of 30 um.

The slack by unit is that of release 1.3 at 1.000 ns, from the sign-off runs of its layouts
(``runs/grade_1ghz_spares_1.rst``, layouts L1 and L4), with the endpoints of each level's sign-off
reports sorted by ``scripts/slack_histogram.py``: setup in ``func`` at SS and hold in every mode at
FF. The spare flops count among the registers of each level itself; their data inputs are tied.

.. list-table:: Slack by unit in release 1.3
   :header-rows: 1
   :widths: 36 12 14 12 12 14

   * - unit
     - endpoints
     - worst setup
     - under 100 ps
     - under 200 ps
     - worst hold
   * - partition: registers of ``pme_slice`` itself (the lane registers and the 16 spare flops)
     - 356
     - +67.9 ps
     - 8
     - 170
     - +25.1 ps
   * - partition: ``u_table``
     - 2,398
     - +58.0 ps
     - 46
     - 339
     - +22.9 ps
   * - partition: ``u_decay``
     - 84
     - +100.7 ps
     - 0
     - 42
     - +31.1 ps
   * - partition: ``g_bank[*].u_counter``
     - 1,711
     - +72.6 ps
     - 78
     - 337
     - +25.9 ps
   * - partition: ``u_mbist``
     - 84
     - +138.9 ps
     - 0
     - 9
     - +22.8 ps
   * - partition: ``g_bank[*].u_queue``
     - 2,256
     - +153.4 ps
     - 0
     - 23
     - +21.9 ps
   * - partition: counter SRAMs
     - 296
     - +486.0 ps
     - 0
     - 0
     - +24.7 ps
   * - partition: output ports
     - 208
     - +100.7 ps
     - 0
     - 207
     - +57.1 ps
   * - top: ``u_access_distributor``
     - 380
     - +68.8 ps
     - 12
     - 90
     - +8.7 ps
   * - top: ``u_copy_engine``
     - 3,471
     - +59.9 ps
     - 66
     - 565
     - +7.0 ps
   * - top: ``u_commit_control``
     - 2,054
     - +107.1 ps
     - 0
     - 14
     - +9.5 ps
   * - top: ``u_staging_buffer``
     - 4,310
     - +99.7 ps
     - 1
     - 41
     - +9.6 ps
   * - top: ``u_mbist_staging``
     - 78
     - +135.0 ps
     - 0
     - 4
     - +8.6 ps
   * - top: ``u_core_registers``
     - 356
     - +254.4 ps
     - 0
     - 0
     - +15.1 ps
   * - top: ``u_verdict_merge``
     - 332
     - +244.8 ps
     - 0
     - 0
     - +14.3 ps
   * - top: ``u_mbist_control``
     - 77
     - +299.3 ps
     - 0
     - 0
     - +16.3 ps
   * - top: ``u_apb_regs`` (``pclk``)
     - 416
     - +651.8 ps
     - 0
     - 0
     - +10.8 ps
   * - top: pins of ``u_slice0`` to ``u_slice3``
     - 692
     - +271.3 ps
     - 0
     - 0
     - +27.3 ps
   * - top: registers of ``pme`` itself (the 30 spare flops among them) and the reset synchronizers
     - 80
     - +491.7 ps
     - 0
     - 0
     - +10.3 ps
   * - top: output ports
     - 516
     - +83.3 ps
     - 1
     - 162
     - +66.6 ps

The worst setup path of the partition runs inside the migration table (``retire_count`` to
``state``), and that of the top starts at ``link_req_ready`` and ends at the copy engine's output
registers. Flat across the hierarchy, setup at SS is +38.7 ps and hold at FF +7.2 ps, so a change on
a path between the levels is judged on the flat timing.

Checks
~~~~~~

The spares change nothing of the function that a check sees: the equivalence of the placed
partition with its RTL, the four-state simulation after reset, the benches on the routed netlists,
the scan shift through every chain, coverage and mutants. CI's placement, equivalence, floorplan
and scan checks and its early sign-off of the partition run on the grade, so every landing places
and checks a netlist with spares (design review, finding R38). The 850 MHz layouts are held by
their digests in ``make signoff``.

The ``virus`` run must count at least 2,800 link response beats in its window of 3,000 cycles and
fails otherwise (design review, finding R40). The design gives 2,928, 0.976 a cycle, because the
slots turn from page to page. The stimulus is that of section Power virus, unchanged, so every
configuration's power and IR figures stand, and a design that copies nothing fails the run.

Mends in the new base
~~~~~~~~~~~~~~~~~~~~~

A new base also takes the changes that only a new layout can make.

* At the virus load the top's drop must stay at least 0.1 point inside its share of 1.8%, and the
  partition's at least 0.1 point inside its 0.6%, on each rail. Release 1.2 kept 0.014 point of the
  top's share, at the west side of the north staging channel beside a staging SRAM's clock buffer.
  The rows of the staging channels end at the SRAMs' halos 4 to 5 um from the nearest M5 pair with
  vias to the rails, so release 1.3's grid takes one more M5 pair 0.4 um inside each side of the
  channels, and the IR repair stage reinforces M8 and M9 over the north band as over the south band
  (``runs/grade_1ghz_spares_1.rst``).
* Release 1.2 kept +3.4 ps of hold at FF (+2.2 ps flat) on ``scan_in[20]`` into the first register
  of the APB scan chain, where hold repair left 4.5 ps of its 10 ps margin. Each scan input reaches
  the first register of its chain through its port buffer alone, and an input path shares no clock
  path with its capture register, so no pessimism is given back and the derate on the clock
  latency takes part of the margin. Repair met its margin on the global-route estimate, and routing
  lost it. Release 1.3's hold repair keeps 10 ps more on the scan inputs.
* Each partition's clock pin has two delay buffers (section Release 1.2: 1 GHz speed grade). They
  take numbered names when they are inserted, so releases 1.1 and 1.2, which held them by the names
  they were given, held none of them. Release 1.3 holds each as the driver of a partition's clock
  pin, by the name that it took.

Build and sign-off
~~~~~~~~~~~~~~~~~~

Release 1.3 replaces release 1.2 in the grade's folders. Release 1.2 stays buildable from a
checkout of its commit, 80f4188, with ``make signoff``, and the digests of its final DEF and GDS of
both levels, from a build at that commit, are committed in ``eco/release_1.2.sha256`` beside those
of releases 1.0 and 1.1. Release 1.3's final DEF and GDS of both levels have committed digests in
``eco/release_1.3.sha256``, because the next metal change starts from those layouts. ``make
signoff`` checks the rebuilt grade against them (``grade-release-1.3-layouts``) right after ``make
backend-grade``, and shows the check failing on a copy of the top's DEF with one byte changed
(``grade-test-release-1.3-layouts``).

Release 1.4: transfer-error flag
--------------------------------

Software that reaches PME through an APB bridge which drops ``PSLVERR`` cannot tell that a
transfer failed. A ``FRAME_PUSH`` with a full pool, a core-side access during a core reset, an
unmapped offset and a write to a read-only register all look like successes to it. Release 1.4
adds a sticky flag for these, ``STATUS`` bit 4 (``ERROR``), which software reads after a sequence of
transfers. It is made in metal alone on release 1.3's released top, from the top's spare cells,
with every cell of the base layers, fill included, in its place. It is the first change that the
spares carry. The partition, the outlines, the pins, the clock tree and the scan chains are release
1.3's, and the grade's locked limits apply unchanged.

Function
~~~~~~~~

The flag is set by a transfer that completes with ``apb_pslverr``, which is the access-phase cycle
with ``apb_pready`` and ``apb_pslverr`` high, whatever its offset and direction. A read of
``STATUS`` returns the flag's value at that read and clears it, so a second read returns 0 unless
another transfer has failed in between. A read of ``STATUS`` never fails itself, so setting and
clearing never fall in one cycle. A failed transfer directly after a ``STATUS`` read sets the flag
again, and a read directly after a failed transfer returns 1. Writes to ``STATUS`` still fail, and so
set it.

The flag is ``pclk`` logic. The reset of the ``pclk`` logic (from ``presetn``) clears it, and a
reset of the core logic alone keeps it. A core-side transfer that fails because the core is in
reset sets it. Every other bit, register and port behaves as in release 1.3, and nothing changes in
the ``clk_core`` domain or the partitions.

The flag is one register in ``u_apb_regs`` on the ungated ``pclk``, with its synchronous reset and
its hold in its data logic, as ``pready_q`` has. A register behind one of the unit's clock gates
would load in every cycle in which ``test_mode`` opens the gate, so it would not be equivalent to
the spare flop, which has no gate (design review, finding R44). The flag is cleared in the cycle in
which a ``STATUS`` read is taken up, the cycle that loads the read data, and set in the completion
cycle of a failed transfer. The read data register ``prdata_q`` returns it as bit 4 of the local
read data of ``STATUS``.

Logic of the change
~~~~~~~~~~~~~~~~~~~

The RTL change is ``eco/error_flag.patch``, applied after release 1.1's patch to a copy of the
sources. Synthesized at 1.000 ns, the patched RTL gives 15,024 cells and 4,610 registers against
release 1.3's 15,031 and 4,609. The flag takes one register and five gates of its own there
(``AO32x1`` at its data input, ``AND4x1`` for the ``STATUS`` read, ``AND2x2`` for the failed
completion and two inverters), and bit 4 of the read data is mapped again. The cell count of the
whole netlist moves by less than the change because synthesis maps the read data afresh.

On the released netlist the same function takes one flop and seven gates, which release 1.3's
east channel group holds. The group lies by the APB registers, its flops are on ``pclk``, and every
register of ``u_apb_regs`` is within its reach of 30 um, so no second group is needed. Within the
local registers (offsets 0x00 to 0x10 and ``STATUS``) only ``STATUS`` has ``paddr[5]`` set, so the
flag's read term uses ``paddr[5]`` where the released decode offers no ``STATUS`` select of its own.

.. list-table:: Spares of the east channel group used by release 1.4
   :header-rows: 1
   :widths: 18 14 68

   * - spare
     - cell
     - function and nets
   * - ``nand2_0``
     - ``NAND2x1``
     - ``eco_status_read_n`` = NOT(``paddr[5]`` AND read start), from the port buffer's net
       ``net96`` and the read start ``_10775_``
   * - ``nor2_0``
     - ``NOR2x1``
     - ``eco_status_clear`` = NOR(``eco_status_read_n``, load enable inverted ``_10766_``): a
       ``STATUS`` read taken up
   * - ``nor2_1``
     - ``NOR2x1``
     - ``eco_flag_kept`` = NOR(flag inverted, ``eco_status_clear``)
   * - ``aoi22``
     - ``AOI22x1``
     - ``eco_flag_next_n`` = NOT(completion ``_10759_`` AND ``pslverr`` ``net454`` OR reset
       released ``_10037_`` AND ``eco_flag_kept``)
   * - ``inv_1``
     - ``INVx1``
     - ``eco_flag_next``, the flag's next state, to the flop's ``D``
   * - ``flop_0``
     - ``SDFHx1``
     - the flag; ``QN`` (``spare_east_channel_flop_0_scan_q``) is the flag inverted and stays on the
       scan chain, ``CLK``, ``SE`` and ``SI`` as released
   * - ``inv_0``
     - ``INVx1``
     - ``eco_local_data_n``, the local read data of bit 4 ``_10800_`` inverted
   * - ``oai22``
     - ``OAI22x1``
     - ``eco_local_data`` = ``_10800_`` OR (flag AND ``paddr[5]`` AND read start), to ``A2`` and ``A3``
       of the read data select ``_21251_`` in place of ``_10800_``

The change script finds each tapped net from a fixed point of the netlist and checks its driver
and load count before it cuts or joins anything, as release 1.1's ECO did.

.. list-table:: Nets of release 1.3 that the change taps or cuts
   :header-rows: 1
   :widths: 20 16 46 18

   * - role
     - net
     - found as
     - driver, loads
   * - local read data, bit 4
     - ``_10800_``
     - the net on ``A2`` and ``A3`` of the ``AO332x1`` that drives ``prdata_q[4]``'s ``D``
     - ``AO332x1``, 2
   * - read start
     - ``_10775_``
     - ``B1`` of that net's driver, qualified by ``apb_pwrite`` through a ``NOR2x1``
     - ``AND2x2``, 15
   * - load enable inverted
     - ``_10766_``
     - the inverter on the read data register's load enable, the ``OR4x1`` behind ``A1`` of the
       select
     - ``INVx1``, 22
   * - completion
     - ``_10759_``
     - ``B`` of the load enable's ``OR4x1``, from ``apb_psel``, ``apb_penable``, the reset and
       ``pready_q``
     - ``AND4x1``, 2
   * - reset released
     - ``_10037_``
     - the inverter on ``apb_rst_n``'s ``QN``, also on the completion gate
     - ``INVx1``, 9
   * - ``pslverr``
     - ``net454``
     - the inverter on ``pslverr_q``'s ``QN``, which feeds the port's output buffer
     - ``INVx1``, 2
   * - ``paddr[5]``
     - ``net96``
     - the input buffer of the port ``apb_paddr[5]``
     - ``BUFx3``, 4

The flag enters the local read data ahead of the select between local and core-side read data, on
the net ``_10800_``. The select's ``B`` term, which takes the core-side ``response_data[4]`` crossing
under its 1.0 ns maximum delay, keeps its cells and wires, and so does the register's own hold
term (design review, finding R42).

Timing of the altered paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every altered path is in the ``pclk`` domain or starts at an APB input with its 3.5 ns budget. The
table gives each path's setup slack at SS and hold slack at FF on release 1.3's top and on release
1.4's, from each layout's extraction (``make grade-flag-paths``), beside the cost of its spares
from the table of section Release 1.3, Metal changes. The cells in the group are not in that
table, so ``NAND2x1`` at a reach of 30 um with a detour, 175.3 ps, stands for each; the group lies
27 um from the read data select. A path that did not exist in release 1.3 is marked new, and the
last rows are the worst paths through each tapped net to any endpoint.

.. list-table:: Altered paths
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - path
     - spares
     - setup 1.3, cost
     - setup 1.4
     - hold 1.3
     - hold 1.4
   * - ``_10800_`` to ``prdata_q[4]``
     - 2
     - 5,676.4 ps, 350.6 ps
     - 5,477.8 ps
     - 53.2 ps
     - 96.9 ps
   * - ``paddr[5]`` to ``prdata_q[4]``
     - 2
     - 5,558.8 ps, 350.6 ps
     - 5,498.8 ps
     - 105.9 ps
     - 63.4 ps
   * - read start to ``prdata_q[4]``
     - 2
     - 5,901.8 ps, 350.6 ps
     - 5,686.8 ps
     - 88.2 ps
     - 101.0 ps
   * - flag to ``prdata_q[4]``
     - 1
     - new, 175.3 ps
     - 9,640.0 ps
     - new
     - 61.5 ps
   * - load enable to the flag
     - 4
     - new, 701.2 ps
     - 5,572.1 ps
     - new
     - 144.3 ps
   * - completion to the flag
     - 2
     - new, 350.6 ps
     - 5,912.5 ps
     - new
     - 36.6 ps
   * - ``pslverr`` to the flag
     - 2
     - new, 350.6 ps
     - 9,642.8 ps
     - new
     - 73.8 ps
   * - reset to the flag
     - 2
     - new, 350.6 ps
     - 9,110.2 ps
     - new
     - 105.3 ps
   * - flag to the flag
     - 3
     - new, 525.9 ps
     - 9,746.2 ps
     - new
     - 56.8 ps
   * - ``response_data[4]`` crossing to ``prdata_q[4]``, against 1.0 ns
     - 0
     - 783.2 ps, none
     - 783.2 ps
     - none
     - none
   * - through ``paddr[5]``, any endpoint
     - n/a
     - 5,535.8 ps
     - 5,498.8 ps
     - 26.1 ps
     - 35.8 ps
   * - through the read start
     - n/a
     - 5,877.3 ps
     - 5,686.8 ps
     - 77.5 ps
     - 83.5 ps
   * - through the load enable inverted
     - n/a
     - 5,496.7 ps
     - 5,486.2 ps
     - 118.3 ps
     - 131.3 ps
   * - through the completion
     - n/a
     - 5,887.5 ps
     - 5,854.2 ps
     - 64.5 ps
     - 36.6 ps
   * - through ``pslverr``
     - n/a
     - 6,171.2 ps
     - 6,127.1 ps
     - 73.6 ps
     - 73.8 ps
   * - through the reset released
     - n/a
     - 9,072.3 ps
     - 9,026.6 ps
     - 98.8 ps
     - 105.3 ps

The worst altered path keeps 5,477.8 ps of setup at SS, and the worst hold on an altered path is
36.6 ps at FF, so the change is timed in metal with room. Each path lost less setup than the
table's figure for its spares, which counts the whole reach of wire on both sides of every spare.
Sign-off times the whole top again with extracted parasitics in every mode at SS, TT and FF, and the own checks
time it flat with release 1.3's partition.

Routing
~~~~~~~

The change reroutes 17 nets: the seven new nets, the seven released nets that it taps or cuts, the
spare flop's output, which gains two loads, and the group's two tie nets, which lose the inputs of
the used spares. That count is the goal of the change's sign-off. The edits are made on the
released database in an incremental session of the global router, which routes the nets that they
touch. The detailed router then lays those nets alone, along those guides, in a session read from
the DEF in which every other net's wires are special wires that it cannot move, and their wiring is
copied into the changed DEF, so no other net's wire moves. A detailed route on the database itself
rerouted an eighteenth net, ``_11023_``, beside the changed ones (``runs/flag_1.rst``). The changed
nets took 302 um of wire and 312 vias, and the router ended with no violation.
The tie-high net of the group keeps only its tie cell, because all four of its loads are used.

Build and sign-off
~~~~~~~~~~~~~~~~~~

``make signoff`` builds release 1.3 and checks it against ``eco/release_1.3.sha256`` before the
change starts (``make eco-flag``), so releases 1.3 and 1.4 come from one build. Release 1.4's top
is in ``build/pnr_1ghz/pme_flag/``, and its final DEF and GDS have committed digests in
``eco/release_1.4.sha256``, checked by ``grade-release-1.4-layouts`` and seen to fail on a copy of
the DEF with one byte changed (``grade-test-release-1.4-layouts``). ``signoff/pme_1ghz_eco.toml``
signs it off with the grade's locked limits. Its design is the patched copy at 1.000 ns, its
equivalence reference the patched RTL synthesized at 1.000 ns, and its ``frozen`` check starts from
release 1.3's final DEF and keeps ``base_layers``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, with goals of no cell added, removed, moved or resized and at most 17 nets
rerouted. Its faults (release 1.3's RTL, a flag that never clears, one that every read clears, one
that the core reset clears, one that every completion sets and one at bit 5) must each fail the
bench. The own checks of release 1.4 (``make grade-own-checks-flag``) run scan shift through every
chain, the four-state check, which reads ``STATUS`` after each reset, SLVT share, the floorplan and
scan check, the spare check, flat timing in every mode at SS and FF, the gate-level BIST at 1.000 ns
and the block's drop at 1.25 times the virus power. The spare and floorplan checks read the list of
used spares that the change writes, and fail on a used spare still tied, an unused one taken off its
tie and a spare gate without its hold (design review, finding R41).

Release 1.5: power recovery
---------------------------

Release 1.5 is release 1.1's function laid out again at 850 MHz to draw less power at the virus
load, as a drop-in replacement for release 1.1 in the endpoint. Both levels are synthesized, placed
and routed again inside release 1.1's outlines, with its pins, pin order, SRAM places and supply
grid, and every bar of release 1.1 still applies. The virus load, its window and its copy-activity
check are those of the bench on which release 1.1 was measured. Its sign-off configurations are
``pme_slice_lp`` and ``pme_lp``, whose limits are the 850 MHz limits of their level with a power goal
added (design review, finding R46).

.. list-table:: Power goals of release 1.5 at the virus load (sign-off's power check at TT)
   :header-rows: 1

   * - level
     - release 1.1
     - of which SRAMs' fixed figures
     - goal
   * - partition
     - 26.71 mW
     - 12 mW (3 mW for each counter SRAM)
     - 25.2 mW
   * - top with its four partitions
     - 171.4 mW
     - 80 mW (the counter SRAMs and 4 mW for each staging SRAM)
     - 162.2 mW

Each goal lies 10% of the level's remaining power below release 1.1's figure, so the partition must
give up 1.51 mW and the block 9.2 mW.

Where release 1.1's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables below break release 1.1's virus-window power down from the sign-off runs of
``pme_slice`` and ``pme_eco`` in release 5 (``runs/flag_release.rst``), with the activity that
sign-off itself used, by ``scripts/power_breakdown.py`` (``make power-breakdown``). Each group sum
equals sign-off's internal, switching and leakage figure within 0.005 mW.

.. list-table:: Release 1.1's power by group at the virus load (mW, internal / switching / leakage)
   :header-rows: 1

   * - group
     - partition
     - top's own logic
   * - SRAMs, Liberty power
     - 9.196 / 0.095 / 0.516 = 9.807
     - 18.351 / 0.397 / 1.031 = 19.779
   * - clock tree buffers and inverters
     - 0.346 / 0.670 / 0 = 1.016
     - 0.523 / 1.114 / 0 = 1.637
   * - clock gates
     - 0.016
     - 0.021
   * - registers
     - 2.253 / 0.057 / 0.001 = 2.311
     - 3.912 / 0.495 / 0.001 = 4.408
   * - hold buffers
     - 0.038 / 0.038 / 0 = 0.076
     - 0.198 / 0.234 / 0 = 0.433
   * - combinational logic
     - 0.505 / 0.975 / 0.002 = 1.482
     - 1.087 / 5.155 / 0.010 = 6.252
   * - of which repair and port buffers
     - 0.678
     - 3.857
   * - Liberty total
     - 12.352 / 1.836 / 0.519 = 14.708
     - 24.086 / 7.399 / 1.043 = 32.528
   * - SRAMs' fixed figures
     - 12.000
     - 32.000
   * - partitions, each at its own run's figure
     -
     - 106.830
   * - total
     - 26.708
     - 171.358

.. list-table:: Release 1.1's power by unit (Liberty power in mW; combinational cells go to the unit whose registers, SRAMs or pins their outputs reach)
   :header-rows: 1

   * - partition unit
     - mW
     - top unit
     - mW
   * - counter SRAMs, both banks
     - 9.859
     - ``u_staging_buffer`` with its SRAMs
     - 25.462
   * - counter banks, both
     - 1.393
     - ``u_copy_engine``
     - 3.481
   * - bank queues, both
     - 0.902
     - clock network
     - 1.637
   * - ``u_table``
     - 1.103
     - logic driving the partitions
     - 0.488
   * - clock network
     - 1.016
     - ``u_access_distributor``
     - 0.474
   * - ports and pipeline registers
     - 0.329
     - ports and reset pipeline
     - 0.396
   * - ``u_mbist``, ``u_decay``
     - 0.107
     - ``u_verdict_merge``, ``u_commit_control``, registers, BIST, APB
     - 0.588

Of the 91.4 mW that the plan counts as logic, 59.0 mW is the SRAMs' own Liberty power (9.807 mW in
each partition, 19.779 mW at the top), and 54.9 mW of that is internal power at their clock pins.
The SRAM views charge 1.345 pJ on every clock edge, whether ``ce_in`` is high or not, and the clock
runs in every cycle, so each SRAM draws 2.30 mW at 850 MHz. In the virus window ``ce_in`` is high on
51.2% and 49.8% of the cycles of the two banks' counter SRAMs and on 24.1% to 25.4% of the staging
SRAMs' cycles, so 4.55 mW in each partition and 13.88 mW at the top are drawn in cycles without an
access. The logic, clock tree included, draws 4.90 mW in each partition and 12.75 mW at the top.

Levers
~~~~~~

.. list-table:: Saving expected from each lever, from the breakdown (mW)
   :header-rows: 1

   * - lever
     - partition
     - top's own logic
     - block
     - taken
   * - SRAM clocks stopped in cycles without an access
     - 4.5
     - 13.9
     - 31.9
     - yes
   * - clock tree buffers and wires (sizes, count, layers), within the clock slew and skew bars
     - at most 0.2
     - at most 0.3
     - at most 1.1
     - no
   * - sizing recovery on paths with slack
     - at most 0.1
     - at most 0.3
     - at most 0.7
     - no
   * - hold buffers cut at their cause
     - at most 0.08
     - at most 0.43
     - at most 0.75
     - no
   * - LVT and SLVT data-path cells to RVT
     - 0.0005
     - 0.014
     - 0.016
     - no
   * - goal
     - 1.51
     - 
     - 9.2
     -

The SRAM clocks alone reach both goals three times over, and each of the other levers is worth less
than a tenth of them while it costs setup or hold margin, so release 1.5 takes the SRAM clocks
alone. The lever sizes come from the breakdown: the clock tree's internal power and a share of its
wire power; the internal power of the non-repair logic; the whole hold-buffer power; and 7% of the
internal power of the LVT and SLVT data-path cells, which are 277 cells and 0.003 mW in the
partition and 1,777 cells and 0.198 mW at the top. Registers and clock buffers are RVT already and
leakage is mostly the SRAMs', and a clock gate moved nearer its registers switches the same
capacitance, so none of these is a lever (finding R49). Registers clocked without new data are
listed by the breakdown too (1.61 mW of register power in the partition and 1.23 mW at the top
lies in registers whose data changes on fewer than 10% of their ungated cycles), but gating them
would drop hold multiplexers and take the partition's starting utilization out of its window
(finding R48), for a saving the goals do not need.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each counter SRAM and each staging SRAM takes its clock through a clock gate of its own,
``u_clock_gate`` (``ICGx4``) in ``counter_sram`` and ``staging_sram``. The gate's enable is the
macro's chip enable: the BIST-selected ``ce`` of the counter SRAM, and the registered ``ce_q`` of the
staging SRAM, which is stable from the previous edge on. The gate's test enable is the level's
``test_enable`` (``scan_en`` or ``test_mode``), so the SRAM clocks run in every cycle in the test
modes, as in release 1.1. The change is ``eco/sram_clock_gate.patch``, applied after release 1.1's
patch to a copy of the sources. It changes no port, no register and no bench file. Its reason is
the breakdown's SRAM table, of which a counter SRAM's line and a staging SRAM's line read (clock
toggles in 1e6/s, cycles clocked, gated, ``ce_in`` high, ``we_in`` high and ``ce_in`` low in %,
internal power in mW, pJ a cycle, internal power on cycles with ``ce_in`` low in mW):

.. code-block:: text

   g_bank[0].g_sram[0].u_sram.u_ram                    1700.7  100.0  no  51.2  25.6  48.8  2.299  2.70  1.122
   u_staging_buffer.g_macro[0].u_staging_sram.u_sram   1700.7  100.0  no  24.1  12.0  75.9  2.294  2.70  1.742

An SRAM does nothing at an edge without ``ce_in``, so the gate removes only edges that change
nothing. The read data of an SRAM model becomes unknown after an edge without ``ce_in``; with the
gate the output keeps the last read word instead, and no logic reads it in either case. Each clock
gate takes the place of the clock buffer that release 1.1 gives each SRAM after the tree is built:
it hangs on the net that feeds the register leaf buffer nearest to the macro's clock pin, and it is
placed beside that pin. The enable path runs from the chip-enable register (and, in the counter
SRAM, the BIST select) to the gate beside the macro, a full cycle.

Quick estimate and its bias
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Candidates are judged before detailed routing by ``scripts/quick_power.py`` (``make quick-power``).
It writes the stage's netlist from its database, runs the bench's virus run on it at gate level with
the stage's own clock tree and buffers, reads the activity of the virus window, estimates the wires
from placement, and reports power with sign-off's libraries, fixed SRAM figures and, at the top, the
partition's figure. Its bias was measured on release 1.1's own databases of each stage against
release 1.1's sign-off figures (finding R47).

.. list-table:: Bias of the quick estimate on release 1.1's layouts (sign-off 26.708 and 171.358 mW)
   :header-rows: 1

   * - stage
     - partition
     - top with its partitions
   * - placed (``3_place``)
     - 25.63 mW, -1.08 mW (-4.0%)
     - 168.08 mW, -3.28 mW (-1.9%)
   * - clock tree (``4_cts``)
     - 26.75 mW, +0.04 mW (+0.1%)
     - 170.95 mW, -0.41 mW (-0.2%)
   * - final, wires estimated
     - 26.75 mW, +0.04 mW
     - 171.03 mW, -0.33 mW
   * - final, wires extracted
     - 26.76 mW, +0.05 mW
     - 171.39 mW, +0.04 mW

The placed stage has no clock tree, which is most of its bias. After the tree the top reads low by
the wires that placement underestimates and by the 743 hold buffers that routing adds. A candidate
is routed only if its clock-tree estimate lies under the goal by more than 0.41 mW at the top and
0.04 mW in the partition. The top's rows are release 1.0's stages, which release 1.1 changed only by
seven gates after routing.

Area window
~~~~~~~~~~~

The floorplan check holds the starting utilization, on the tapped scan netlist before repair,
within half a point of 53% in the partition and 52% at the top, on the frozen outlines (finding
R48). Scan flops and taps add 361.6 um2 to the partition's synthesized standard-cell area, so its
synthesized area must lie between 2,048 and 2,147 um2 of standard cells (release 1.1: 2,098.2). At
the top, between 2,669 and 2,963 um2 of standard cells must stand on the floorplan, where release
1.1's top has 2,756.8 um2 (51.80%), so its synthesized area may move by -87 to +206 um2. The patched
netlists give 2,109.8 um2 in the partition and 53.12% at the floorplan, and 2,732.0 um2 and 51.71%
at the top (``make lp-grade-check-floorplan``).

Layout
~~~~~~

Release 1.5 runs release 1.1's flow with its settings, from new synthesis of the patched sources, in
folders of its own (``make backend-lp``, ``build/synth_lp`` and ``build/pnr_lp``). It copies release
1.1's pins (``flow/pme_slice/grade_lp.tcl`` and ``flow/pme/grade_lp.tcl``), places the SRAMs and the
partitions where release 1.1 does and builds release 1.1's grid. ``make release-grid``
(``scripts/check_release_grid.py``) compares every SRAM and partition place and every supply shape
of the final layouts with release 1.1's. The flow keeps its setup margin of 10 ps at SS and its hold
margin of 10 ps, since no lever spends slack.

Results
~~~~~~~

.. list-table:: Release 1.5 against release 1.1 (sign-off at TT for power; SS and FF for timing)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.5
   * - power at the virus load, partition
     - 26.71 mW
     - 21.96 mW (goal 25.2 mW)
   * - power at the virus load, top with its partitions
     - 171.4 mW
     - 138.4 mW (goal 162.2 mW)
   * - SRAMs' Liberty power, partition and top's own
     - 9.807 and 19.779 mW
     - 5.205 and 5.782 mW
   * - clock gates, partition and top's own
     - 0.016 and 0.021 mW
     - 0.043 and 0.048 mW
   * - hold buffers of the top, count and power
     - 2,482, 0.433 mW
     - 3,936, 0.557 mW

The quick estimate after the clock tree read 22.00 mW for the partition and 138.42 mW for the top,
against sign-off's 21.96 and 138.43 mW, within its measured bias. The full tables before and after,
by group and by unit, and the timing and drop of each level are in the release's run record
(``runs/lp_1.rst``).

Release 1.6: counters for 4,096 pages
-------------------------------------

Release 1.6 is a derivative of release 1.5 for an endpoint that maps twice the peer memory per
link. Each slice counts 4,096 pages in 1,024 sets of four ways, on four ``fakeram_256x128`` in
place of release 1.5's four ``fakeram_256x64``, so the engine counts 16,384 pages at the same
access rate, verdict latency and copy time. Everything else is release 1.5's: ports, clocks, modes,
the migration table, the copy datapath with its staging SRAMs, the APB map, the BIST method, the
SRAM clock gates, the port budgets and the arrangement of the floorplan. Its sign-off
configurations are ``pme_slice_4k`` and ``pme_4k``, whose limits are the 850 MHz limits of their
level with the figure of the new SRAM for the drop and, at the top, the goals of the capacity case.
Power at the virus load is reported beside release 1.5's and has no goal.

The RTL and bench changes are a third patch (``eco/pages_4k.patch``), applied after release 1.1's
and release 1.5's to a copy of the sources, so that releases 1.0 to 1.5 keep their netlists,
benches and verdicts (design review, finding R58).

Page hash
~~~~~~~~~

The page's low 12 bits are folded with the two fields above them, the 9-bit top field aligned to
the hash's upper end:

``h[11:0] = page[11:0] ^ page[23:12] ^ {page[32:24], 3'b000}``

The slice is ``h[11:10]`` and the set ``h[9:0]``. A way stores the 21-bit tag ``page[32:12]``, and
the top recovers the page for link reads and remap notices as
``page[11:0] = h ^ tag[11:0] ^ {tag[20:12], 3'b000}``. With release 1.5's unshifted fold, page bits
32:24 would reach only ``h[8:0]``, so pages that differ only there would share a slice and half of
its sets. With the shift every page bit reaches the slice bits (finding R56).

Counter words
~~~~~~~~~~~~~

A 128-bit word holds a whole set. Way *k* takes bits 32\ *k* + 31 to 32\ *k*.

.. list-table::
   :header-rows: 1

   * - way bits
     - field
   * - 31:30
     - state
   * - 29:22
     - count
   * - 21
     - spare, written 0
   * - 20:0
     - tag, ``page[32:12]``

Banks
~~~~~

A slice keeps two banks with a queue each. Bank 0 holds the even sets and bank 1 the odd ones.
Each bank has two ``fakeram_256x128``, the first holding the sets with set bit 9 low and the second
those with it high, at address set bits 8:1. An operation reads and writes back one SRAM of its
bank, and the other one's clock gate stays closed. The read-modify-write pipeline, its forwarding
and its select rules are release 1.5's, with a 128-bit word in place of two 64-bit words, so a bank
still serves one operation every two cycles and the eight banks of the block four operations a
cycle against the two records that arrive.

Four banks of 256 sets with one SRAM each would serve eight operations a cycle, twice what is
needed, at the cost of two more bank queues of 18 records of 30 bits (1,080 flops a slice) and two
more read-modify-write pipelines with their 128-bit word registers. Two banks keep the queues, the
distributor's ready logic and the pipeline of release 1.5, and add only the SRAM select and a
128-bit read multiplexer to each bank. The partition's synthesized area is then 2,081.0 um2, 1%
under release 1.5's.

Decay
~~~~~

Every ``DECAY_INTERVAL`` cycles each bank walks its 512 sets, over both of its SRAMs, and halves
the count of every counting way, so a sweep covers all 1,024 sets of the slice. A decay step is
still the bank's lowest-priority operation. With no records a sweep therefore takes 1,024 cycles,
twice release 1.5's, and every record or way change that a bank serves during the sweep adds two
cycles to it. At the full rate of two records a cycle on uniformly hashed pages a bank serves a
record every fourth cycle, so a sweep takes about 2,048 cycles, 3% of the reset interval of
65,536 cycles. Records that keep a bank's queue from emptying hold its sweep back for as long as
they last, as in release 1.5. The Interface document states the sweep's time, and the bench's
reference model takes its bound from it (finding R57).

Memory BIST
~~~~~~~~~~~

The counter SRAMs' March C- runs on 128-bit words with all-zero and all-one backgrounds, over the
same 256 addresses as release 1.5's, so a run takes as long as before. ``BIST_FAIL`` keeps one bit
for each of the 24 SRAMs at its place: bit 4\ *s* + 2\ *b* + *h* for SRAM *h* of bank *b* in slice
*s*, where SRAM *h* now holds the sets whose bit 9 equals *h*, and bits 23:16 for the staging
SRAMs.

SRAM model
~~~~~~~~~~

The kit gives no model that reads correctly for ``fakeram_256x128``: its model ORs the write data
into the stored word instead of replacing it. The project writes its own,
``tb/sram/fakeram_256x128.sv``, with the ports of the kit's views, a read that returns the word on
the edge after the address, an unknown read after an edge without ``ce_in``, and the fault
injection of the other two models. The kit gives no drop figure for the macro either. Sign-off adds
4 mW for each instance, the figure of the 256-bit-wide ``fakeram7_64x256``, against 3 mW for a
``fakeram_256x64``. It is conservative for the partition's load, because an operation reads one
``fakeram_256x128`` where release 1.5 read two ``fakeram_256x64``.

Area and floorplan
~~~~~~~~~~~~~~~~~~

The first synthesis of the patched sources (commit 0c9526a) gives the figures below, and the
outline of each level is derived from them as for release 1.0 (section RTL freeze). The counter
change costs no logic area: the 128-bit select of a bank replaces the second SRAM word of release
1.5's set.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - first synthesis
     - partition
     - top (own logic)
   * - cells after synthesis
     - 15,083, of them 3,409 registers (release 1.5: 14,840)
     - 14,624, of them 4,609 registers
   * - cell area after synthesis
     - 2,081.0 um2 (release 1.5: 2,109.8 um2)
     - 2,000.1 um2
   * - cell area as scan netlist
     - 2,443.7 um2
     - 2,645.6 um2
   * - taps
     - 0.56% of the core
     - 112.6 um2
   * - SRAMs
     - 4 x 16.72 x 84.0 um = 5,617.9 um2
     - 8 x 33.25 x 46.8 um = 12,448.8 um2

Partition. The core holds the scan cells and the SRAMs at 53% less the taps' share:
(2,443.7 + 5,617.9) / (0.53 - 0.0056) = 15,372.3 um2. At a height of twice the width the width is
87.67 um, rounded to two sites as 87.696 um, and the height 175.34 um, rounded to two rows as
175.500 um. The core puts the partition at 52.93%, and the die, with its margin of 0.54 um, is
88.776 x 176.580 um, against the plan's estimate of about 89 x 178 um.

The SRAMs' arrangement follows from the bank's wires. A bank reads and writes back one of its two
SRAMs per operation, so both take the bank's address, write enable and 128-bit write data, and
their 128-bit read data meet bit by bit in the bank's select ahead of the four-way compare. About
250 nets of each bank reach both of its SRAMs. ``fakeram_256x128`` has its pins on its left edge
at fixed heights (read data from 0 to 36.6 um, write data from 39.2 to 75.8 um, address and
controls from 78.4 to 83.6 um). With the two SRAMs of a bank facing each other across the bank's
pipeline, the outer one mirrored (MY) at the west edge and its partner placed R0 20 um further
east, bit *i* of both stands at one height, so each shared net is a straight wire of about 20 um
and each select cell sits between its two pins. Stacked in one column, the two SRAMs would stand
84 um apart, and the counter loop (read, select, compare, increment, write-back) would cross that
distance twice in a cycle. The arrangement is therefore release 1.1's, with the banks one above the
other. At 84 um the two banks fill the core's height, so they stand against the north and south
core edges, on the 2.16 um step that keeps their pins on the M4 tracks, with 4.56 um between them.
The bank queues and the migration table sit in the east strip, 34.3 um wide, at the pin edge, and
the pins stay at the south end of the east edge, so that every copy brings them to the die's
middle band.

Top. The core is two partition dies and the channel of 9.816 um tall, rounded up to rows:
363.150 um. At 52% the top's scan cells, taps and staging SRAMs need
(2,645.6 + 112.6 + 12,448.8) / 0.52 = 29,244.2 um2, which, with the keep-out and less the two
channels beside the spine, gives a spine of (29,244.2 + 400 - 2 x 88.776 x 9.816) / 363.150 =
76.83 um. The staging columns with their halos and the 24 um center channel need
2 x (33.25 + 2) + 24 = 94.5 um, which sets the spine (design review, finding R55). The core is
2 x 88.776 + 94.5 = 272.052 um wide, and the top may place in
272.052 x 363.150 - 4 x 88.776 x 176.580 - 400 = 35,691.4 um2, so it starts at
(2,758.2 + 12,448.8) / 35,691.4 = 42.61%. The floorplan check holds the top to 42.6% within half a
point, in place of 52%. The die, with its margin of 1.08 um, is 274.212 x 365.310 um. The top has
its own bump list on the 50 um checkerboard (``signoff/pme_bumps_4k.toml``, written by the power
grid step), and neither level takes release 1.1's pins or outline.

Placement runs at the stated utilization plus release 1.1's six points. The top's global route
keeps a tenth of each layer for detailed routing instead of a quarter: the 256 write nets of a
staging band cross the center channel on the SRAMs' write-data pin rows, past the via stacks of
the channel's M5 straps, and with a reserve of a quarter down to 0.12 the repaired route left one
to seven gcells there a track over. The write registers of the south band sit in the north
channel, about 240 um from their SRAMs, as in release 1.5. From a tenth the detailed route ends
with no violation.

IR drop
~~~~~~~

The shares of release 1.0 stand: 0.6% in a partition and 1.8% for the top's grid down to the
partition pins, with the block within 3% at 1.25 times the virus power. Sign-off adds 4 mW for each
``fakeram_256x128`` and for each staging SRAM on top of the SRAM views' own power (design review,
finding R50), so the partition's fixed SRAM figure rises from 12 to 16 mW and the block's from 80
to 96 mW. The partition's grid is release 1.1's, with M5 straps over the taller SRAMs.

Bench
~~~~~

The bench keeps its twelve runs, and every new case goes into an existing run (finding R58). The
reference model takes the new hash, the 21-bit tag and 1,024 sets, and its sweep bound of
1,540 cycles: 1,024 cycles and 4 for the last write-back, and two more for each of up to 256 other
operations that a bank serves during the sweep, which the decay cases never exceed (the bench's
README derives it). ``latency`` gains the decay cases, with 128 pages over all 16 counter SRAMs,
half of them in sets with bit 9 set (finding R57), and a case of eight pages that differ only in
bits 32:24, whose link reads must name the model's slice (finding R56). ``copy`` ends with the
capacity case (finding R54). After a core reset, with a threshold of 4 and decay off, it fills
slice 0 with 4,096 distinct pages, four to each set and one record each. It then brings a sample
of 64 of them to the threshold, eight at a time (both SRAMs of a bank at one address, upper SRAM
first, the ways in reverse), over every counter SRAM and both halves of the set range. Each must
enter the migration table, which the bench sees as the page's link reads, and the run prints
``FIGURE capacity_sample_pages`` and ``FIGURE capacity_sample_missed``, whose goals the locked
limits give. A design that holds 2,048 pages misses 56 of the 64. The unit bench
``pme_slice_4k_tb`` (``make unit-benches``) fills one slice with the same 4,096 pages and finds
every one in the counter SRAM models at its SRAM, address and way, with its count.

Build and sign-off
~~~~~~~~~~~~~~~~~~

Release 1.6 runs the grade machinery in folders of its own (``make backend-4k``,
``build/synth_4k``, ``build/pnr_4k``) with release 1.1's flow and the settings in
``flow/pme_slice/grade_4k.tcl`` and ``flow/pme/grade_4k.tcl``. Its configurations ``pme_slice_4k``
and ``pme_4k`` include the locked limits of their names, the shared files without the counter SRAM,
frozen outline and bump list of releases 1.0 to 1.5, and goals on the derived outlines.
``pme_4k``'s faults are release 1.5's, built on the derivative's copy, and a design that holds
2,048 pages and one with release 1.5's unshifted fold. ``make signoff-release-1.6`` builds both
levels, checks their final DEF and GDS against ``eco/release_1.6.sha256``, signs both off and runs
the own checks. ``make signoff`` runs releases 1.0 to 1.5 as before.

The SRAM clock gates stay. In the partition each counter SRAM's gate hangs on the net one buffer
above the register leaf buffer nearest to it, so that the gate's delay takes that buffer's place.
At the leaf, as in release 1.5, the counter SRAMs' clocks arrived 22 to 47 ps after the registers'
mean, and paths into their pins paid for it in hold buffers; one level up they arrive 16 ps before
to 8 ps after it (finding R53). At the top the same change cut the buffers at the staging SRAMs'
pins but added more elsewhere and cost 52 ps of setup, so the top keeps release 1.5's gates. The
link's input registers sit at the north end of the copy engine and take the clock 90 to 100 ps
after the mean arrival from which the input budgets count, and the flow reads that mean later than
sign-off and flat timing do, so hold repair keeps 45 ps more on ``link_rsp_*`` and
``link_req_ready``, and their port buffers stay at the north core edge. There the response data
toggle every beat at the virus load where the grid is weakest, so the top takes the 1 GHz grade's
edge straps and port-buffer spacing (design review, finding R30).
