Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone. The
review worked concrete cases through it and reports only faults that a failing case shows. Every finding below changed the plan, and the Specification
describes the design after the change. Bench runs are named by their ``+test`` plusarg, and a run
with several cases is followed by the case that covers the finding. The twelve runs of
``make bench`` pass in Verilator and in the simulator. Model runs are named as ``make model`` and
``make model-faults`` report them (Specification, section Model checking). Every run of
``make model`` passes, and every fault run stops on its seeded fault.
The plan of release 1.1, a functional ECO on the released layout, was reviewed in the same way
(section Review of the release 1.1 plan), so was the plan of release 1.2, a 1 GHz speed grade
(section Review of the release 1.2 plan), so was the plan of release 1.3, spare cells in that
grade's base (section Review of the release 1.3 plan), and so were the plans of release 1.4, a
metal change (section Review of the release 1.4 plan), and of release 1.5, a power recovery
(section Review of the release 1.5 plan).

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The last credit of a page returns in the same cycle in which a store to a copied line is
       looked up. The page commits at that edge, the store sets its redo bit too late, and the
       line is committed stale while the store reaches only peer memory.
     - The commit is evaluated on the redo bits after the stores of the same cycle, so such a
       store holds the commit back.
     - ``+test=review``, case R1, a store in every cycle from 4 before to 12 after the last
       credit. Model run ``pipeline``, which reaches the case as a cover, and fault run
       ``pipeline_commit_before_stores``.
   * - R2
     - high
     - A store gets ``peer``, or sees its line uncopied in the cycle the line is marked, and its
       verdict leaves in the cycle in which the engine read reaches ``link_req``. The read can
       pass the store at the endpoint, and no redo bit is set.
     - A read reaches ``link_req`` at least 4 cycles after its line is marked, one cycle after
       the verdict of any store looked up before the mark. The endpoint queues every access
       released by a verdict ahead of engine reads presented in a later cycle.
     - ``+test=review``, case R2, the threshold-crossing record a store and stores streaming
       while pass 0 marks lines. Model run ``pipeline``, which reaches both kinds of store as
       covers, and fault runs ``pipeline_read_as_fast_as_verdict`` and
       ``messages_read_passes_verdict``.
   * - R3
     - high
     - A page takes a store on one line more often than a recopy takes. Its redo bit never
       clears, the page never commits, and four such pages hold every staging slot.
     - Redo passes are counted per migration, and past ``REDO_LIMIT`` the migration aborts and
       frees its entry, slot and frame once nothing is outstanding.
     - ``+test=abort``, case R3, a store-hot page at a redo limit of 1 aborts after two passes
       and its frame returns to the pool tail. Model runs ``messages`` and
       ``messages_early_abort``, in which every entry ends in a commit, an abort or a core reset,
       and fault runs ``messages_slot_kept_after_abort`` and ``pipeline_drain_waits_for_redo``.
   * - R4
     - high
     - A store sets the redo bit of a line whose first read is still outstanding, and the re-read
       is issued at once. Responses return out of order, so the older data can be written last.
     - One read outstanding per line, an outstanding bitmap for the copying page, and responses
       tagged by slot and line in any order.
     - ``+test=review``, case R4, random response order and a store while the read of line 9 is
       outstanding, which must be read again. Fault runs ``messages_reread_outstanding`` and
       ``pipeline_reread_outstanding``.
   * - R5
     - medium
     - A load to a page that has just committed gets ``local`` while the MMU still maps the page
       to peer memory, and the verdict carries no local address.
     - ``local`` verdicts carry the 24-bit local frame.
     - The scoreboard checks the frame of every ``local`` verdict in every run.
   * - R6
     - high
     - A core reset clears the table but not the counter SRAMs. A way left migrating is never
       used again, and after power-up the first lookup of a counter word reads unknown data.
     - After every core reset the slices write invalid ways to every counter SRAM address, with
       the access ports not ready until that is done.
     - ``+test=resets``, core reset while a page copies, which is then copied again from line 0.
       The scoreboard flags an unknown control output in every cycle of every run.
       ``make bench-sim`` also runs ``+test=resets`` from a random start state.
   * - R7
     - high
     - Reads issued before a core reset return after it, and a new page in the same slot takes
       the old page's line data.
     - For a drain interval longer than the link's longest read latency after a core reset, no
       reads are issued and every response is accepted and dropped.
     - ``+test=drain``, reads answered 400 to 1,200 cycles late across a core reset, then a new
       page in the same slot. Model run ``messages``, in which a response is taken only by the
       attempt of the page that issued its read, across a core reset.
   * - R8
     - medium
     - Registers behind a clock gate are reset only if their enable happens to be high during
       the reset, so gated table state survives a core reset and is unknown after power-up.
     - Every clock-gate wrapper opens its gate while its domain is in reset.
     - ``+test=resets`` and ``+test=reset_crossing``, each reset alone and in every cycle of a
       transfer between the clocks, with the scoreboard's check of unknown control outputs.
   * - R9
     - high
     - The keep-out sat in the 18.5 um center channel between the staging columns and closed the
       256-bit paths on every layer below M8. Staging columns against the partitions would also
       have covered the partitions' pins.
     - Spine in three bands: staging north and south, logic in a middle band where the
       partitions' pins are grouped, and the keep-out at the north edge of the middle band with
       the buses passing on both sides.
     - The floorplan check ``scripts/check_floorplan.tcl`` in ``make ci``, the layout picture
       of the top, and the map of the top's global-route congestion (``make congestion-map``,
       rebuild 1): 184 gcells over the adjusted capacity by at most 5 tracks, all in the north
       staging channel at the keep-out's north edge, and detailed routing without violations.
   * - R10
     - medium
     - Partition budgets of 45% on each side leave 118 ps for 35 ps of uncertainty, up to 100 ps
       of skew and OCV, and a reference at the partition's clock pin hides its insertion delay.
     - Partition input and output delays are 60% of the period, counted from the mean clock
       arrival at its port registers.
     - Flat timing across the hierarchy in ``make own-checks``, every mode at SS and FF
       (rebuild 1): setup +64.9 ps at SS, hold +16.0 ps at FF, ``clk_core`` skew 81.8 ps.

Findings on the migration protocol
----------------------------------

The migration protocol was reviewed again in the same way once it had been written out for the
models. The six findings below changed the protocol as the Specification now states it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R11
     - high
     - The entry was freed a fixed time after the remap notice. A store translated before the
       remap waits upstream longer than that, finds no entry, gets ``peer`` and is written to the
       abandoned peer page.
     - ``remap_ready`` is raised only once the old translation is invalidated and every access
       that used it has received its verdict and has been forwarded by the endpoint to the memory
       that the verdict names (R19). The entry is freed a retire interval after that.
     - Model run ``messages`` with the rule of R19, and fault run
       ``messages_remap_ready_early``. ``+test=review``, stores in the retire interval, with the
       bench's MMU raising ``remap_ready`` only once no access to the page waits upstream, at an
       access port or for its verdict.
   * - R12
     - high
     - A returned credit was taken as proof that the local write is visible. A credit that only
       means buffer space lets a later local load read old data, and untagged credits returned
       out of order are matched to the wrong writes.
     - A credit returns only when its write is visible to every later local access, and credits
       return in write order.
     - ``+test=review`` and ``+test=drain``, late credits of 150 to 300 cycles, with the bench's
       local memory returning credits in write order and the scoreboard checking at every remap
       notice that the frame holds the newest data of every line.
   * - R13
     - high
     - A core reset after a commit cleared the table and the pending notice, the only record that
       the page lives in its frame. Stores already sent to local memory are lost, because later
       loads get ``peer`` and read stale data.
     - Committed entries and their unsent notices are kept through a core reset alone and
       cleared only when both resets are asserted. Notices resume and retire intervals restart
       before accesses are accepted.
     - ``+test=resets``, committed entries across a core reset alone, with one entry retiring
       and one notice held by the MMU, then both resets together. Fault run
       ``messages_reset_frees_committed``.
   * - R14
     - high
     - An abort freed the frame while local writes to it were still uncredited. A later page
       takes the frame and a stale write overwrites it, or a late credit is counted for the next
       page.
     - An abort frees entry, slot and frame only when no read is outstanding and every staged
       or issued local write has been credited.
     - ``+test=abort``, an abort while local writes wait 300 cycles for credits, and a second
       page that takes the same frame. Fault run ``messages_abort_free_before_credit``.
   * - R15
     - high
     - Local-write credits from before a core reset arrive after it. The counter restarts at 16
       and overruns, or an old credit is taken as the completion of a new page's line.
     - The drain interval also covers the longest credit latency, credits are ignored during
       it, and the engine starts with 16 credits after it.
     - ``+test=drain``, credits 300 to 900 cycles late across a core reset, with the bench
       failing if a credit from before the reset is still owed at the end of the drain. Fault
       runs ``messages_credit_in_drain`` and ``messages_short_drain``.
   * - R16
     - medium
     - With whole lines interleaved between a slot's two SRAMs, some response orders miss the
       128-cycle copy. If the even lines return first, one SRAM is written in every cycle and
       the reads wait, and the page takes about 192 cycles.
     - The two beats of each line are interleaved between the slot's two SRAMs, so consecutive
       writes alternate SRAMs for any line order and reads use the other one.
     - ``+test=copy``, a page with responses in order and a page with the even lines first, at
       full response rate.

Findings on later changes
-------------------------

Two changes made during implementation altered the plan, and were worked through in the same way
before they were kept.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R17
     - high
     - One partition master with its pins at mid-height of its spine edge, placed only R0 and
       MY, puts every copy's pins beside a staging band. The two stacked staging SRAMs then sit
       about 2 um from the pins, which closes the boundary wires as in R9. No pin position on
       the master works for both the north and the south copies.
     - The master's pins sit at the south end of its spine edge. North copies are placed R0
       (west) and MY (east), south copies MX (west) and R180 (east), so every pin group faces
       the middle band.
     - The floorplan check ``scripts/check_floorplan.tcl`` (pin sides and orientations), and the
       layout picture of the top.
   * - R18
     - medium
     - The plan gives every table entry its own copied, redo and outstanding bitmaps. Each slice
       owns one staging slot, so only one entry of a slice copies at a time, and the bitmaps of
       waiting and committed entries would hold nothing. Kept, they cost about 200 registers an
       entry with no function.
     - One set of bitmaps per slice serves its copying entry. A slice copies one page at a
       time, which keeps the four slots busy under uniformly hashed pages. The partition is
       smaller than planned as a result (about 14,700 cells against 24,000).
     - ``+test=virus`` (four copies at once, one per slice), ``+test=review`` and
       ``+test=abort`` (passes and redo bits), and the assertions of the migration table.

Findings of the protocol models
-------------------------------

Model checking of the migration protocol found one further fault, in the rule that R11 had set.
The rule was changed in the Interface document and the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R19
     - high
     - With ``remap_ready`` raised once every access of the old translation has been accepted, a
       store accepted before the commit gets ``local`` at its lookup. The MMU completes before
       the endpoint sends the store on, the GPU stores twice to the line through the new
       translation, straight to local memory, and the old store lands last and overwrites both.
     - ``remap_ready`` waits until every access of the old translation has received its verdict
       and has been forwarded by the endpoint to the memory that the verdict names. The endpoint
       lets the MMU know when that is the case.
     - Fault run ``messages_ready_on_accept``, which stops with a store lost in local memory,
       and model run ``messages`` with the corrected rule. The bench's MMU keeps the corrected
       rule, but no bench case shows the loss, because the bench's GPU makes no access through
       the new translation.

Findings of the testbench
-------------------------

Making the bench's endpoint offer again the records whose verdict a core reset cleared showed a
gap in the endpoint's rule. The rule was changed in the Interface document and the integration
notes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R20
     - medium
     - The access ports stay ready for a few cycles after ``rst_core_n`` falls. A record still on
       offer when the endpoint finds a verdict missing cannot be withdrawn, so it is taken
       ahead of the records offered again, and a store held that way lands after an older store
       to the same line.
     - The access lanes' valid may fall without a transfer while ``rst_core_n`` is low. The
       endpoint withdraws every record on offer then, and after the reset offers the records
       whose verdict was cleared, then the withdrawn ones, then new ones.
     - ``+test=resets``, with a core reset that falls while both lanes hold a record, and the
       scoreboard's check of the order after every core reset, seen to fail with the withdrawal
       left out.

Review of the endpoint's reset rule
-----------------------------------

The rule of R20 was reviewed in the same way, by working the cycles around a core reset through
the documents and the RTL. The findings below changed the Interface document, the integration
notes and the access and link response ports.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R21
     - medium
     - A second core reset falls while the records of the first are offered again during the
       counter clear. Read as "cleared records first, then withdrawn ones", the rule puts two
       later stores to a line ahead of two earlier ones that the second reset withdrew.
     - One queue: the endpoint keeps every record that it has offered and that has no verdict,
       in the order in which it first offered them, and after every core reset offers it from
       the oldest, ahead of every record not offered before.
     - ``+test=resets`` with a second core reset during the counter clear, and the scoreboard's
       order check after every core reset.
   * - R22
     - medium
     - An endpoint registers ``rst_core_n`` like any other input, so it cannot lower its valids
       at the fall itself, as R20 asked.
     - The access lanes' valid may fall without a transfer from the fall of ``rst_core_n`` until
       the ports are next ready. Both lanes are withdrawn at one edge before the reset rises, and
       a record taken before that edge counts as accepted.
     - ``+test=resets``, with the bench's endpoint withdrawing a few edges after the fall.
   * - R23
     - medium
     - An APB reset alone and a core reset alone that overlap in operation clear a committed
       entry whose notice was not taken. The MMU then waits for a notice that never comes, or
       restores the translation and loses the stores already written to the frame.
     - In operation the two resets must not overlap. An overlap is a restart of the whole system,
       in which the endpoint drops its kept records and the MMU its pending remaps.
     - None in the bench, which applies overlapping resets only as a restart. It is a rule for
       the system's reset control.
   * - R24
     - low
     - The documents said only that a verdict due after the fall "may" be missing, so a design
       that gave a later record its verdict and an earlier one none would comply, and the
       endpoint would reverse them.
     - The Interface document states the cut: records accepted up to edge *e* - 3 get their
       verdicts, and none accepted from *e* - 2 on, on both lanes alike.
     - The scoreboard's check of the cut after every core reset.
   * - R25
     - low
     - The access ports, and ``link_rsp``, stayed ready for one edge after their unit's reset
       had been applied, so a record or a beat was taken into registers that the same edge
       cleared, against the rule that no port takes a transfer while the logic behind it is in
       reset.
     - The ready outputs are gated with the unit's reset, and the access ports are not ready
       from edge *e* + 4 on.
     - The bench's check of ``access0_ready`` after every core reset.
   * - R26
     - low
     - The Interface document named the access lanes as the only valid that may fall without a
       transfer, but ``remap_valid`` and ``link_req_valid`` also fall at a core reset.
     - All three are named with the valid/ready rule.
     - The documents.
   * - R27
     - low
     - The message model's core reset is atomic, so no record is taken after the fall and none
       is withdrawn, and the documents did not say so.
     - The models' documents list it among what they leave out.
     - The bench's reset cases of R21 to R25.

Review of the release 1.1 plan
------------------------------

Release 1.1 adds the BIST interlock to the released design as a functional ECO (Specification,
section BIST interlock). Its plan was reviewed like the first, by working concrete cases
through the requirements, the plan's section on release 1.1, and the released Specification,
Interface document and top RTL, in ordinary operation, at limits and mode changes, and against
the sign-off budgets. Both findings were checked against the RTL and changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R28
     - high
     - The first plan held only frame pops and new remap notices during a run. A run starts while
       page P of slice 0 is being copied. The staging SRAMs switch to the BIST, and the copy
       engine, which has no BIST input, writes BIST data to P's frame and reports the lines done.
       The pass ends clean and the slice commits on its own, so lookups give ``local`` with the
       corrupt frame at once, and after the core reset, which keeps committed entries, the notice
       goes out.
     - From the start of a run until the next core reset (``busy | done`` of ``mbist_control``)
       the top reports no line done to the slices and the commit control pops no frame. No pass
       ends on a line reported after the start, so P stays in ``COPY`` with ``peer_tracked``
       verdicts until the core reset frees it. The gate on remap notices was dropped.
     - The two interlock cases of the ECO's ``bist`` run, a BIST started mid-copy and a frame
       pushed during a run while a page waits, each checking verdicts, local data, the pool and
       the notices before and after the next core reset. Both fail on the release 1.0 RTL and
       pass on release 1.1, and each fault of the gates fails the bench (the record ECO 1).
   * - R29
     - high
     - The first plan started the ECO from the routed top. Before the IR repair stage that
       layout's drop is 2.180% against the top's share of 1.8%, running the stage again moves
       the eight staging SRAM clock buffers, which breaks the kept placement and clock tree, and
       the filled layout has no free rows.
     - The ECO starts from the top's layout after the IR repair stage and before fill, which is
       also the reference of the ``frozen`` check, and ends with the flow's finish (fill, GDS, SPEF
       and views).
     - The ECO's sign-off: ``frozen`` found no change to placement, pins, pin order, outline
       or clock tree, and the top's drop stayed at 1.633% VDD and 1.536% VSS against 1.8% (the
       record ECO 1).

Review of the release 1.2 plan
------------------------------

Release 1.2 builds release 1.1 again for a ``clk_core`` period of 1.000 ns (Specification, section
Release 1.2: 1 GHz speed grade). Its plan and the proposed limits of the grade were reviewed like
the others, by working concrete cases through the requirements, the plan and the released design's
records, against the budgets, at limits and at mode changes. Each finding was checked against the
release records or the scripts and changed the plan or the limits. The grade keeps every port budget
of the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R30
     - high
     - At 1.0 ns the power at the virus load rises by about 1,000/850, so the top's drop of 1.633%
       VDD and 1.536% VSS reaches about 1.92% and 1.81%, over the top's share of 1.8%, and the
       block reaches about 2.99% of its 3% at 1.25 times the virus power. The worst cells are the
       port buffers at the north and south edges, about 75 um from a bump of their rail, with their
       drop on the lower layers, and the IR repair stage adds straps on M8 and M9 only.
     - Power and drop are measured first on release 1.1's layouts at 1.0 ns. The top's power grid
       stage adds, in a band of 10.8 um along the north and south core edges, a second pair of M5
       straps halfway between the grid's own, with copies of the grid's via stacks down to the M2
       rails and up to M6, outside the macros' halos. The port buffers are padded by two sites on
       each side (``flow/pme/grade_1ghz.tcl``). With those, the worst drop moved to the north
       staging channel at the top of its lower SRAM, beside that SRAM's clock buffer: the grid takes
       a second M7 strap of each net between its own over the staging channels' column, and the IR
       repair stage puts each staging SRAM's clock buffer on a VDD M5 strap. The partition's grid
       takes one more M5 pair inside its east edge, at its clock root buffer. The grid stays as
       designed elsewhere (``runs/grade_1ghz_2.rst``).
     - ``runs/grade_1ghz_1.rst``, the first measurement with its maps: the top at 1.881% VDD at the
       south local-write port buffers and 1.787% VSS at the north link response buffers, with each
       partition at its power at 850 MHz, and the partition at 0.471%. The IR checks of both
       levels' sign-off and the block's drop at 1.25 times the virus power
       (``make ir-block-grade``), in the release run of the grade, ``runs/grade_1ghz_release.rst``.
   * - R31
     - high
     - The first budget table applied the top's port shares to the partition, and counted
       ``remap_valid`` as gaining from port budgets scaled with the period. Flat, ``remap_valid``
       has +81.2 ps at 1.176 ns and about -95 ps at 1.0 ns with the stated budgets, because an
       inverter, six slew buffers and the port buffer, about 460 ps, lie between its register in
       the commit control and the south pin.
     - Budgets recomputed path class by path class (Specification, section Release 1.2: 1 GHz
       speed grade). The top's flow places the ``remap_valid`` register beside its south pin, three
       rows inside the core, before global placement and holds it there through global and detailed
       placement (``flow/pme/grade_1ghz.tcl``).
     - ``runs/grade_1ghz_1.rst``, in which release 1.1's layout reads -44.9 ps at the output and
       -94.8 ps flat at 1.0 ns. The top's output setup in the grade's sign-off and the flat timing
       in every mode at SS and FF (``make flat-timing-grade``), in the release run of the grade,
       ``runs/grade_1ghz_release.rst``.
   * - R32
     - high
     - The first limits scaled the outside delays with the period, to 502, 451 and 400 ps. A
       neighbour that keeps its stated 590 ps and an engine that uses 498 ps make 1,088 ps in a
       cycle of 1,000 ps, and both sign-offs pass.
     - The grade keeps 590, 530 and 470 ps outside (``signoff/pme_1ghz.limits.toml``), so the engine
       has 375, 435 and 495 ps inside after uncertainty, where it had 551, 611 and 671 ps.
     - ``runs/grade_1ghz_1.rst``, which timed release 1.1's layouts with the kept delays. The port
       budgets in the grade's sign-off and the flat timing, in the release run of the grade,
       ``runs/grade_1ghz_release.rst``.
   * - R33
     - high
     - The frozen outlines leave the partition about 49 um2, about 2% of its cell area, before its
       starting utilization leaves 53% by more than the floorplan check's half point, and the top
       about 0.4 point. A synthesis at 1.0 ns that grows by more fails the floorplan check.
     - Synthesis must keep the netlist's area within that tolerance, and timing is closed by repair
       at placement, sizing, SLVT cells and clock skew. The grade synthesizes with release 1.1's
       script at the new period.
     - The floorplan check of the grade's placed levels (``make check-floorplan-grade``), in the
       release run of the grade, ``runs/grade_1ghz_release.rst``.
   * - R34
     - high
     - The layout digests covered release 1.0's layouts and the ECO's start, but not release 1.1's
       own final DEF and GDS. A change to the ECO script or its settings could route the 14 nets
       differently while the ECO's targets and ``frozen`` check still pass, and the grade's frozen
       start would move with it.
     - Digests of release 1.1's final DEF and GDS are committed (``eco/release_1.1.sha256``), and
       ``make release-1.1-layouts`` compares the rebuilt ECO with them. ``make backend-grade`` needs
       that check and the one of release 1.0's layouts to pass, so a rebuild that differs stops
       before the grade is built.
     - ``make test-release-1.1-layouts``, which changes one byte of release 1.1's final DEF in a
       copy and requires the check to fail on that DEF alone. ``runs/grade_1ghz_1.rst`` ran on a
       rebuilt ECO whose final DEF and GDS equal the committed digests.
   * - R35
     - low
     - At 1.0 ns ``pclk`` is exactly ten ``clk_core`` periods, so every crossing in the bench meets
       the same phase, and the synchronizers' uncertainty of one cycle is never exercised.
     - The locked bench of release 1.1 also runs at 0.996 ns on the patched sources
       (``make bench-0996``) as one of the grade's own checks, so that the ``pclk`` edge moves by
       40 ps against ``clk_core`` in every ``pclk`` period. The check fails unless the virus run's
       window shows that period, and ``make test-bench-0996`` requires the BIST run at that period
       to fail both interlock cases on release 1.0's RTL.
     - ``make bench-0996`` and ``make test-bench-0996``, in the release run of the grade,
       ``runs/grade_1ghz_release.rst``.

Review of the release 1.3 plan
------------------------------

Release 1.3 lays the 1 GHz grade out again with groups of spare cells in the base of both levels,
so that its next logic change can be made in metal alone (Specification, section Release 1.3: spare
cells). Its plan was reviewed like the others, by working concrete cases through the requirements,
the plan, and the released grade's records, flow and sign-off configurations, in ordinary
operation, at limits and mode changes, and against the budgets. Each finding was checked against the
files that it cites and changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R36
     - high
     - In the staging bands the taps' halo leaves standard-cell rows only in the 20 um channels
       between the SRAM columns. Those rows already carry the top's worst drop at the west side
       (x about 111 um), the 1,284 hold buffers of ``link_rsp_data``, the padded edge port
       buffers and the only sites where the IR repair stage can put a staging SRAM's clock buffer.
       Groups dropped on a 30 um pitch after global placement land in those rows, and a rule to
       keep them out of the hold buffers' rows cannot be followed, because hold repair runs later.
     - The floorplan script places every group at a site computed from the floorplan's regions and
       fixes it before global placement. Each staging channel takes two groups in its east half,
       off the hot column, away from the clock buffers' sites and outside the edge-strap bands, and
       a register there may lie up to 45 um from a group.
     - The grade's first layout with spares: its IR map, its congestion map and the IR repair
       stage's placement of the staging SRAMs' clock buffers (layout L1 of
       ``runs/grade_1ghz_spares_1.rst``).
   * - R37
     - high
     - A metal change cannot resize, buffer or move a clock. One small NAND inserted 30 um from its
       driver and its flop costs about 60 ps at SS, and about 97 ps on a detour, against +47.0 ps of
       worst setup slack in the top and +65.1 ps in the partition. Hold at FF is +2.2 ps flat,
       and the groups had no delay cell.
     - Each group takes the flow's hold delay cell and a higher-drive inverter and NAND. The
       Specification states the setup and hold cost of one spare at a group's reach at SS and FF,
       from the kit's Liberty, and the slack of each unit at 1.0 ns, so that a change whose paths
       cannot take that cost is made as an all-layer change.
     - The Specification's tables of a spare's cost (``scripts/spare_cost.tcl``, which puts the
       small NAND at 116.6 ps, 175.3 ps on a detour) and of slack by unit. The first metal change's
       own sign-off checks them.
   * - R38
     - medium
     - CI places, proves equivalent and checks only the 850 MHz partition, which takes no spares, so
       no landing places a netlist with spares. Tying every input of a spare would tie the spare
       flops' scan enable and break each chain at a spare, which only the 70-minute ``make
       signoff`` would find.
     - CI's placement, equivalence, floorplan and scan checks and its early sign-off of the
       partition run on the grade. Spare flops take their clock, ``scan_en`` and a place on the
       chain, and only their data input is tied.
     - CI on every landing, and the grade's scan shift through every chain and spare check in
       release 4 (``runs/grade_1ghz_spares_release.rst``).
   * - R39
     - medium
     - The top's clock-tree stage reads the placed layout as DEF, which carries no dont-touch, so
       from the tree on every repair step and the IR repair stage may resize, remove or move the
       spares.
     - The hold is set again by the spares' name pattern after every read of the layout. The
       floorplan check reports the held spares of each level and fails on a lost hold.
     - The floorplan check and the spare check of each stage's layout, each seen to fail on a
       layout with one hold removed (``test-check-floorplan-hold``, ``test-check-spares``), in
       release 4 (``runs/grade_1ghz_spares_release.rst``).
   * - R40
     - low
     - The ``virus`` run was to keep four copies at the full response rate through the power
       window, which the correct design fails: the window carries 2,928 beats in 3,000 cycles
       (0.976 a cycle) while the slots turn from page to page. Raising the stimulus until it passes
       would move every configuration's power and IR figures.
     - The run asserts a minimum that the Specification states, 2,800 beats, below what the
       design gives, and the stimulus stays as it is.
     - The ``virus`` run on the RTL and the routed netlists, and its case on a design that copies
       nothing, which must fail: the fault ``copies_nothing`` of the grade's sign-off and
       ``test-virus-copies-grade``, in release 4 (``runs/grade_1ghz_spares_release.rst``).

A trial metal change on a copy of release 1.3 was also proposed to prove the groups. The first
metal change of the grade is that proof, so no trial change is made.

Review of the release 1.4 plan
------------------------------

Release 1.4 adds the transfer-error flag in ``STATUS`` as a metal-only change on release 1.3's top,
from the east channel group's spares (Specification, section Release 1.4). Its plan was reviewed by
working the change through release 1.3's final netlist, its spare holds, the read data path, the
bench's run list and the equivalence of a spare flop with the RTL's register.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R41
     - high
     - Release 1.3 holds every combinational spare and both tie nets of each group after every
       read. Taking ``spare_east_channel_flop_0/D`` or a NAND input off its tie net stops the
       change script with the database's hold error, and lifting the holds and leaving them lifted
       makes the spare and floorplan checks fail on release 1.4's top on a lost hold.
     - The change lifts the hold on the cells it uses and on the group's tie nets, wires them and
       holds every spare gate and tie net again. The spare and floorplan checks read the change's
       list of used spares and fail on a used spare still tied, an unused one untied and a spare
       gate without its hold.
     - The change stage, and the spare and floorplan checks of release 1.4's top with their six
       planted faults (``make grade-own-checks-flag``), in release 5
       (``runs/flag_release.rst``).
   * - R42
     - medium
     - The register that returns ``STATUS`` bit 4 (``prdata_q[4]``) also captures
       ``u_core_registers.response_data[4]``, a ``clk_core`` to ``pclk`` crossing bounded at 1.0 ns,
       so an OR at its data input adds one or two spares (116.6 ps for one ``NAND2x1``, 350.6 ps for two
       with detours, by the spare cost table) to that bounded path, and "nothing changes in the crossings" is false.
     - The flag enters the local read data ahead of the select between local and core-side data
       (the net ``_10800_``), and the crossing path keeps its cells. Had the released netlist held
       no such net, the crossing path into bit 4 would have been an altered path, timed against
       its bound.
     - The specification's table of altered paths (783.2 ps of slack on the crossing in releases
       1.3 and 1.4) and the change's sign-off timing in every mode, in release 5
       (``runs/flag_release.rst``).
   * - R43
     - medium
     - The bench already has twelve runs, the most that sign-off allows, so a new run for the flag
       fails the design and bench checks on the first landing.
     - The flag's cases go into existing runs.
     - CI's lock, design and bench checks of ``pme_1ghz_eco`` on every landing, and the faults of
       its sign-off in release 5 (``runs/flag_release.rst``).
   * - R44
     - medium
     - Written like its neighbours at 0x00 to 0x10, the flag would load through a ``clock_gate``
       wrapper, which ``test_mode`` opens in every cycle, so the RTL flag would clear a cycle after a
       set while the spare flop on the ungated ``pclk`` holds it. Equivalence holds only
       ``scan_en``, so it fails on the flag.
     - The flag is an ungated ``pclk`` register with its reset and hold in its data logic, like
       ``pready_q``.
     - The equivalence and RTL checks of the change's sign-off, in release 5
       (``runs/flag_release.rst``).

Review of the release 1.5 plan
------------------------------

Release 1.5 lays the 850 MHz design out again for less power at the virus load (Specification,
section Release 1.5). Its plan was reviewed by working the lock, the limits files, the power goals,
the quick estimate, the floorplan check and the levers through release 1.1's layouts and sign-off
runs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R45
     - high
     - The bench changed after release 1.1 (the virus run's minimum of 2,800 response beats, APB
       reads at every ``clk_core`` phase, the gate-level BIST at 1.000 ns), so locking release
       1.1's bench fails ``lock`` in every configuration, or the bench loses the copy check of the
       very window whose power is the goal. Release 1.1's faults edit ``build/eco/src``, so reused as
       they stand they plant nothing in release 1.5's copy.
     - The bench is locked as it stands after release 1.3, with release 1.1's patch, whose virus
       stimulus is release 1.1's. Release 1.5's faults, ``copies_nothing`` among them, are built on
       its own copy, ``build/eco_lp/src``.
     - ``lock`` in every configuration and the ``faults`` check of ``pme_lp`` (10 faults), in
       ``runs/lp_1.rst``.
   * - R46
     - high
     - No locked file held the power goals, and adding them to ``pme.limits.toml`` and
       ``pme_slice.limits.toml`` fails releases 1.0 and 1.1 (171.4 mW against 162.2 mW, 26.71 mW
       against 25.2 mW) and ``levels`` at both tops.
     - New locked limits ``pme_lp.limits.toml`` and ``pme_slice_lp.limits.toml``, each a full copy
       of its level's 850 MHz limits with the power goal, which only release 1.5's configurations
       include.
     - ``signoff validate`` of both files and the sign-off of every configuration, in
       ``runs/lp_1.rst``.
   * - R47
     - medium
     - The quick estimate was to be calibrated on release 1.1's final netlist, but it is used at
       placement and after the tree, before routing adds the top's last 743 hold buffers, and the
       new tree and repair cells have no activity in the RTL's simulation, so the estimate's bias
       before routing is unknown and each miss costs a route and a sign-off.
     - The bias is measured at each stage where the estimate is used, on release 1.1's placed and
       clock-tree databases against its sign-off figures, with activity from a gate-level run of
       the stage's own netlist. A candidate is routed only when it lies under the goal by more
       than the bias.
     - The Specification's bias table (section Release 1.5) and ``runs/lp_1.rst``.
   * - R48
     - medium
     - The floorplan check fails at more than half a point from 53% and 52% starting utilization
       on the frozen outlines, and the partition lies about 50 um2 from that edge, so RTL clock
       gating that drops the hold multiplexers of some 400 registers crosses it.
     - The Specification states each level's window of synthesized area, and the patched netlist's
       starting utilization is checked before layout.
     - The floorplan check of both levels of release 1.5 (53.12% and 51.71%), in ``runs/lp_1.rst``.
   * - R49
     - medium
     - Two named levers cannot move the figure: registers and clock buffers are RVT already, and
       leakage at TT is a few hundredths of a milliwatt outside the SRAMs; and a clock gate moved
       nearer its registers switches the same capacitance while it is open.
     - Both are taken out of the lever list, and threshold-voltage work aims at LVT and SLVT
       data-path cells with slack.
     - The Specification's lever table (section Release 1.5).

Review of release 1.5 as landed and of the release 1.6 plan
-----------------------------------------------------------

Release 1.5 was reviewed from its landed sign-off runs and bench, and the plan of release 1.6, a
derivative with counters for 4,096 pages per slice (Specification, section Release 1.6), by
working its hash, capacity case, floorplan and bench through release 1.5's sources and layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R50
     - medium
     - The plan counted 91.4 mW as logic and clock tree, but sign-off charges each SRAM twice, its
       view's power and the fixed figure that its drop analysis adds: 59.0 mW of the 91.4 mW is the
       SRAM views' (54.9 mW at their clock pins), and the leakage figure of R49 holds for the logic
       only.
     - The release 1.5 breakdown counts both, and release 1.6's drop budget counts SRAM power as
       view power plus the fixed figure.
     - The Specification's release 1.5 breakdown and its release 1.6 section IR drop (closed).
   * - R51
     - high
     - On release 1.5's mutant draw ``u_slice0.u_mbist.check_issued`` stuck at 1 survives. Release
       1.1's ``bist_fault`` run caught it only through the unknown read data of an SRAM model after
       an edge without ``ce_in``; behind the clock gate a compare outside a read cycle sees the last
       word and passes.
     - ``bist`` counts records into every counter SRAM before its first run, so a compare in the
       first March element, which only writes, sees a word unlike the background and fails on a
       good SRAM.
     - The mutants of ``pme_lp`` (93.3% to 96.7%, caught in ``bist``), run on the changed bench in
       the working checkout, and of ``pme_4k`` in release 7 (``runs/pages_release.rst``).
   * - R52
     - medium
     - The staging BIST's flush-count mutant has survived every top draw since release 1.0. The
       Specification states the three-cycle flush and why it exists, but no check holds it.
     - No port shows the flush, because the counter SRAMs end the run about 1,930 cycles later, so
       three assertions in ``mbist_staging`` hold it in every bench run; seen to fail on the mutant
       in ``bist`` and ``bist_fault`` on releases 1.0 and 1.5. The mutation check reads the RTL
       without assertions, so the survivor stays in its figures (open).
     - The bench runs of every configuration; the mutants of ``pme``, ``pme_eco``, ``pme_1ghz``,
       ``pme_1ghz_eco`` and ``pme_lp`` on the changed bench (96.7% each, this survivor alone).
   * - R53
     - medium
     - The top's hold buffers rose from 2,482 to 3,936 in release 1.5 with no cause named. The SRAM
       clock gates make the staging SRAMs the latest sinks.
     - ``scripts/hold_buffers.py`` counts each level's hold buffers by the endpoint they delay. In
       the partition the counter SRAMs' gates hang one buffer up the tree; at the top the same change
       added buffers elsewhere and cost setup, so the top's gates stay (open).
     - The hold-buffer tables of ``runs/pages_1.rst``.
   * - R54
     - high
     - A run that brings 4,096 pages to the threshold needs about 4,088 page copies, some 523,000
       cycles, past the longest watchdog and sign-off's time, and the bench already has twelve runs.
       At its reset interval the decay halves the fill's counts, so a correct design would fail.
     - A sampled case in ``copy`` with decay off (64 pages over every SRAM and both halves of the set
       range, goals on ``capacity_sample_pages`` and ``capacity_sample_missed``), and a unit bench of
       the slice that checks all 4,096 pages in the SRAM models.
     - ``pme_4k``'s bench goals (64 sampled, 0 missed) in release 7 (``runs/pages_release.rst``) and
       the unit bench in ``make ci``.
   * - R55
     - high
     - With the core 363 um tall, 52% gives a spine of about 77 um, but the staging columns with
       their halos and the 24 um channel take 94.5 um. A top configuration that includes the shared
       files also inherits the frozen outline and the committed bump list.
     - The columns set the spine, the top's starting utilization (42.61%) is derived and held by the
       floorplan check, and ``pme_4k`` has its own outline goals and bump list.
     - The floorplan check (42.61%) and the global route of ``pme_4k``, in ``runs/pages_1.rst``, and
       its ``rebuilt`` and goals checks in release 7.
   * - R56
     - medium
     - With ``h = page[11:0] ^ page[23:12] ^ page[32:24]``, page bits 32:24 never reach ``h[11:9]``,
       so pages that differ only there land in one slice and half its sets.
     - The 9-bit field is aligned to the top, ``{page[32:24], 3'b000}``, with the recovery to match.
     - The hash case in ``latency`` and the ``unshifted_fold`` fault of ``pme_4k``.
   * - R57
     - medium
     - The decay cases use sets below 512, so a sweep that keeps release 1.5's count, or skips one
       SRAM of a bank, passes, and the model bounds a sweep at 2,048 cycles, which a 1,024-set sweep
       on two banks can reach.
     - Decay cases in sets with bit 9 set and in every counter SRAM, and the model's bound derived
       from the sweep time that the Interface document states.
     - The decay cases in ``latency``, seen to fail on a sweep over one SRAM of each bank.
   * - R58
     - medium
     - Editing the bench for the new hash and geometry changes release 1.0's bench and verdicts,
       can stop the ECO patches that touch the bench from applying, and adds a thirteenth run.
     - The derivative's changes are a third patch on its own copy, and its cases go into existing
       runs.
     - The digests of releases 1.0, 1.3 and 1.5 rebuilt with the changed scripts, and the release
       run of ``make signoff``, to come.
