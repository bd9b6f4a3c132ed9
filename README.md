# PME: page migration engine

The page migration engine sits in a peer-link endpoint of the GPU. It sees every load and store
that the GPU sends to peer memory, two per cycle, and counts them per 4 KB page. When a page's
count reaches a programmable threshold, the engine copies the page from peer memory into local
HBM while accesses to it keep flowing, recopies lines that are stored to during the copy, and
then asks the MMU to remap the page. Every access gets a route verdict (`peer`, `peer_tracked` or
`local` with the local frame) six cycles after it is accepted.

The design is built in ASAP7 at 850 MHz as a top level `pme` (distributor, verdict merge, copy
engine, eight staging SRAMs, commit control, APB registers) and a partition `pme_slice` (bank
queues, counter banks on four SRAMs, decay sweep, migration table), which is hardened once and
placed four times. Release 1.2 is a 1 GHz speed grade of release 1.1 in the same outlines and pins
(section Release 1.2 below), release 1.3 is that grade laid out again with spare cells for
later changes in metal (section Release 1.3 below), release 1.4 adds a transfer-error flag to
release 1.3 in metal alone (section Release 1.4 below), and release 1.5 is the 850 MHz design laid
out again for less power at the virus load, a drop-in replacement for release 1.1 (section Release
1.5 below). Release 1.6 is a derivative of release 1.5 that counts 4,096 pages per slice on
`fakeram_256x128`, in outlines of its own (section Release 1.6 below).

![routed top level with its four partitions and the empty keep-out north of the middle band](doc/images/pme_routed.png)

The picture is drawn from the routed layout of commit 90a19c8, release 1.0's, by
`scripts/layout_picture.tcl` (`make routed-picture`). The top of release 1.1 adds seven small
gates to it, too small to show at this scale.

## Status

Release 1.1 is commit df0fc20. It is release 1.0 (commit 6d89dc2) with the BIST interlock
(Specification, section BIST interlock; review finding R28), added as a functional ECO on the
released top: seven gates in free sites, 14 nets routed again, and nothing else moved
(`eco/README.rst`, record `runs/eco_1.rst`). The partition is that of release 1.0. From a clean
checkout of commit df0fc20, `make signoff` with sign-off's release bars
(`SIGNOFF_FLAGS=--release`) gives SIGNOFF PASS at `pme_slice`, at `pme` (the top of release 1.0)
and at `pme_eco` (the top of release 1.1, with `frozen` passing), every own check passes, and
`signoff/pending` is empty (release 2, `runs/release_2.rst`). Every figure below comes from that
run, whose report lines are in `runs/signoff_reports.rst`. Later commits add release 1.2. The
release run of release 1.2 at commit 80f4188 (release 3, `runs/grade_1ghz_release.rst`) rebuilt
releases 1.0 and 1.1 from a clean checkout to their committed layout digests, and signed them off
with the release bars with the same verdicts and figures, and so did the release run of release 1.3
at commit fe7d600 (release 4, `runs/grade_1ghz_spares_release.rst`), that of release 1.4 at
commit e09f955 (release 5, `runs/flag_release.rst`) and that of release 1.5 at commit 771365b
(release 6, `runs/lp_release.rst`).

| target | limit | measured (release 1.1) |
|---|---|---|
| accepted accesses per 1,000 cycles | at least 1,980 | 2,000 (`+test=throughput`) |
| verdict latency | at most 7 cycles | 6 (`+test=latency`) |
| page copy at full response rate | at most 128 cycles | 128 (`+test=copy`) |
| setup at SS with OCV | slack of 0 or more | partition +125.3 ps, top +131.1 ps, routed |
| hold at SS and FF | slack of 0 or more | partition +44.1 and +22.6 ps, top +27.0 and +4.2 ps, routed |
| port skew of `clk_core` | at most 58.8 ps | partition 12.4 ps, top 32.4 ps |
| skew within `clk_core` | at most 100 ps | 51.4 ps at SS and 32.6 ps at FF, timed flat across the hierarchy in each mode |
| flat timing across the hierarchy, all modes | slack of 0 or more | setup +81.2 ps at SS, hold +7.3 ps at FF (func and mbist); shift +459.5 and +7.3 ps |
| SLVT share | at most 25% of cells | 1.17% of all placed cells (0.29% in the partition, 4.38% in the top) |
| starting utilization | 53% partition, 52% top | 53.01%, 51.80% on the frozen outline (floorplan check of release 6's make signoff) |
| channels between partitions | at most 10 um | 9.82 um |
| global route of the top | no overflow | no gcell over capacity (171 before the floorplan change) |
| power at the virus load | | partition 26.71 mW, top 171.4 mW with its four partitions |
| static IR drop at virus power, partition | share 0.6% | 0.401% VDD, 0.388% VSS (0.504% and 0.491% before the IR repair stage) |
| static IR drop at virus power, top | share 1.8% | 1.633% VDD, 1.536% VSS (2.180% and 1.672% before the IR repair stage) |
| static IR drop of the whole block at 1.25 times virus power | at most 3% | 2.54% VDD, 2.41% VSS (partition and top added) |
| cells | about 111,000 placed | 99,852 placed (19,603 a partition, 21,440 top; taps and fillers left out), 74,101 synthesized (14,734 a partition, 15,165 top) with the ECO's 7 gates added |
| mutants caught | 85% of all, 70% of control | partition 100% and 100%, top 96.7% and 100% |
| ECO change | at most 7 cells added, 0 removed or moved, 14 nets rerouted | 7, 0, 0 and 14; placement, pins, pin order, outline and clock tree unchanged |

The same run signed off the top of release 1.0, which differs only where the ECO's figures
differ: setup +130.1 ps, hold at FF +5.1 ps, 21,433 placed cells, and flat setup +75.9 ps. The ECO
moved the register that the port budgets are referenced to, so the same two paths lost 0.8 ps of
hold and gained 5.3 ps of flat setup (`runs/eco_1.rst`).

Power, IR drop and SRAM paths rest on SRAM views that are typical only, so they are estimates.
The IR maps of both levels before and after the IR repair stage are in `doc/images/`
(`make ir-maps`, record `runs/ir_repair_1.rst`, from the layouts of release 1.0, which the ECO
kept), and the top's congestion map before and after the floorplan change beside them
(`runs/pme_congestion_1.rst`). The synthesized logic is about two thirds of the requirements'
estimate (a partition has 14,729 cells against about 24,000), because each slice keeps the copy
bitmaps of its one copying entry only (review finding R18). The layout adds scan, clock trees,
buffering and hold repair, broken down by step in `runs/pme_cells_1.rst`. No logic was added to
reach the estimate.

Releases and how to build each:

| release | commit | top | build |
|---|---|---|---|
| 1.5 | 771365b | `build/pnr_lp/pme/` | `make signoff` (which builds releases 1.0 to 1.4 first, and checks release 1.5's final layouts against `eco/release_1.5.sha256`), or `make signoff-release-1.5` for release 1.5 alone after releases 1.0 and 1.1; then `make handoff-lp` |
| 1.4 | e09f955 | `build/pnr_1ghz/pme_flag/` | `make signoff` (which builds releases 1.0, 1.1 and 1.3 first, checks release 1.3 against `eco/release_1.3.sha256` before the change and release 1.4 against `eco/release_1.4.sha256` after it), then `make handoff-grade-eco` |
| 1.3 | fe7d600 | `build/pnr_1ghz/pme/` | `make signoff` (which builds releases 1.0 and 1.1 first and checks the grade against `eco/release_1.3.sha256`), then `make handoff-grade` |
| 1.2 | 80f4188 | `build/pnr_1ghz/pme/` | at 80f4188: `make signoff` (which builds releases 1.0 and 1.1 first), then `make handoff-grade`; `python3 scripts/layout_digest.py --root build/pnr_1ghz --list eco/release_1.2.sha256` (the list of this commit) checks the final DEF and GDS of both levels |
| 1.1 | df0fc20 | `build/pnr/pme_eco/` | `make signoff`, then `make handoff`, at this commit or at df0fc20 |
| 1.0 | 6d89dc2 | `build/pnr/pme/` | `make backend-pme_slice backend-pme signoff-pme_slice signoff-pme`, then `make handoff HANDOFF_TOP=build/pnr/pme`, at this commit or at 6d89dc2 |

Open and known weaknesses:

- Hold at FF at the top has +4.2 ps (+5.1 ps in release 1.0), on an input path from
  `link_rsp_data`, since hold repair keeps 10 ps above the bar instead of 20 ps.
- The top's mutant of the staging BIST's flush count survives. No use of the BIST shows it at the
  ports (Specification, Memory BIST; `runs/pme_mutant_12.rst`).
- The interlock is tested at the ports only. The rule that a line reported done at the start edge
  keeps good data is not tested at that edge, because a start from `BIST_CTRL` is not seen at the
  ports, and the data written into a held page's frame are not checked.
- The `virus` run checked no copy activity in its power window, so it would have passed a design
  that copies nothing (found with the interlock's faults). From release 1.3 on, the bench of every
  configuration asserts the specification's minimum of 2,800 response beats there.
- The ECO script names the net of the frame pop in the released netlist. It checks that net's
  driver and loads, and the release layout check stops a rebuild that differs.
- The flow's report of the clock arrival at each partition's clock pin (`*_blocks.rpt` of the
  top's stages) prints, under each corner's name, the earliest arrival over both corners and the
  latest over both, since it asks for the pin's arrival without naming a corner (seen in the
  repeat of release 2: the same 114.8 and 233.7 ps at SS and FF). The report steers no stage;
  sign-off and the flat timing time one corner a session.
- Overlapping resets in operation (review finding R23) are a system rule with no bench case.
- The BIST's gate-level runs use single stuck bits in behavioural SRAM models, without timing.
- Limits found wrong along the way: the plan's R0/MY partition orientation (R17) and the
  24,000-cell partition estimate (R18).

### Release 1.2: the 1 GHz speed grade

Release 1.2 is commit 80f4188. It is release 1.1's function (the release 1.0 RTL with the BIST
interlock patch, `MIG_ENTRIES` 8, no RTL change) laid out again for a `clk_core` period of
1.000 ns, in release 1.1's outlines with its pins and pin order, so that it drops into release
1.1's place in the GPU floorplan (Specification, section Release 1.2: 1 GHz speed grade; review
findings R30 to R35). Release 1.1's layouts timed at 1.000 ns before any new layout
(`runs/grade_1ghz_1.rst`) set the work, and the grade's layouts with the cause of each flow setting
are in `runs/grade_1ghz_2.rst`. From a clean checkout of commit 80f4188, `make signoff` with the
release bars gives SIGNOFF PASS at `pme_slice`, `pme` and `pme_eco` with release 1.1's verdicts and
figures and every layout digest matching, and at `pme_slice_1ghz` and `pme_1ghz` with `frozen`
passing; every own check passes at both speeds, and `signoff/pending` is empty (release 3,
`runs/grade_1ghz_release.rst`, 70 minutes). Every figure of this table comes from that run; the
report lines are in `runs/signoff_reports.rst`.

| target | limit | measured (release 1.2) |
|---|---|---|
| cycle targets (accesses, verdict latency, page copy) | as release 1.1 | 2,000, 6 and 128, the bench at 1.000 ns |
| setup at SS with OCV | slack of 0 or more | partition +65.1 ps, top +47.0 ps, routed |
| hold at SS and FF | slack of 0 or more | partition +50.7 and +20.3 ps, top +15.0 and +3.4 ps, routed |
| port skew of `clk_core` | at most 50 ps | partition 9.7 ps, top 43.0 ps |
| skew within `clk_core` | at most 100 ps | 74.8 ps at SS and 47.9 ps at FF, timed flat across the hierarchy in each mode |
| flat timing across the hierarchy, all modes | slack of 0 or more | setup +38.5 ps at SS, hold +2.2 ps at FF (func and mbist); shift +359.1 and +2.2 ps |
| outline, pins and pin order | as release 1.1 | `frozen` passes at both levels: 0 changes |
| SLVT share | at most 25% of cells | 2.09% of all placed cells (0.52% in the partition, 7.42% in the top) |
| starting utilization | 53% partition, 52% top | 53.01%, 51.79% on the frozen outline |
| power at the virus load | | partition 31.27 mW, top 201.2 mW with its four partitions |
| static IR drop at virus power, partition | share 0.6% | 0.350% VDD, 0.356% VSS |
| static IR drop at virus power, top | share 1.8% | 1.786% VDD, 1.533% VSS |
| static IR drop of the whole block at 1.25 times virus power | at most 3% | 2.67% VDD, 2.36% VSS (partition and top added, `make ir-block-grade`) |
| cells | about 111,000 placed | 102,398 placed (19,795 a partition, 23,218 top; taps and fillers left out), 73,935 synthesized (14,729 a partition, 15,019 top) |
| mutants caught | 85% of all, 70% of control | partition 100% and 100%, top 93.3% and 100% |
| bench at 0.996 ns (review finding R35) | every run passes | 12 of 12 (`make bench-0996`) |

![routed top of the 1 GHz grade with its four partitions](doc/images/pme_1ghz_routed.png)

The picture is drawn from the routed top of the release run of commit 80f4188 by
`scripts/layout_picture.tcl` (`make routed-picture-grade`). The IR maps of release 1.1's layouts
at 1.000 ns are `doc/images/pme_1ghz_ir_first.png` and `doc/images/pme_slice_1ghz_ir_first.png`.

Open and known weaknesses of release 1.2:

- Hold at FF at the top is +3.4 ps at sign-off and +2.2 ps flat, on `scan_in[20]` into the first
  register of the APB scan chain, where the flow's hold repair left 4.5 ps of its 10 ps margin.
  The `link_rsp_data` inputs, release 1.1's closest, now keep +18.4 ps: their hold repair keeps
  15 ps, and their port buffers are held so that the delay stands beside the registers. Mended in
  release 1.3.
- The top's VDD drop keeps 0.014 points of its 1.8% share, at the west side of the north staging
  channel. The block keeps 0.33 points of its 3% at 1.25 times the virus power. Mended in release
  1.3.
- A second top mutant survives at 1.000 ns that the bench catches at 1.176 ns: bit 1 of the core
  registers' response data inverted (`u_core_registers.response_data[1]`). At 1.000 ns `pclk` is
  ten `clk_core` periods, so every APB read met one phase of the held response; release 1.3's bench
  reads the registers with `pclk` drifting and catches it at both periods.
- The gate-level BIST runs `clk_core` at its bench's own 1.176 ns, without timing (1.000 ns from
  release 1.3 on).
- The top's cts stage asks to hold each delay buffer at a partition's clock pin (`set_dont_touch`)
  by the name it gave, but the inserted buffer takes a number after that name, so the request
  matches nothing (a warning in `cts.log`, in releases 1.0 and 1.1 too). No repair touched those
  clock buffers in any release run; mending the name would change the released layouts, so it is
  left for a later release. Release 1.3 holds them by the names they take.
- The flow's repair keeps the test controls to the shift clock's ten cycles in its layout mode, and
  the partitions take two delay buffers at their clock pins; both are settings of the grade alone
  (`flow/pme/grade_1ghz.tcl`).

### Release 1.3: spare cells in the 1 GHz grade's base

Release 1.3 is commit fe7d600. It is release 1.2's function and RTL, laid out again at 1.000 ns in
release 1.1's outlines, pins and pin order, with groups of spare cells in the base layers of both
levels, so that the grade's next logic change can be made in metal alone (Specification, section
Release 1.3: spare cells; review findings R36 to R40). Each group holds 17 cells: two NAND2, two
NOR2, two inverters, a buffer, AOI22, OAI22, XOR2, INVx4, NAND2x2, the hold delay cell, two scan
flops and a tie-low and a tie-high cell. The partition has 8 groups and the top 15, placed at
chosen sites before global placement; the integration notes (section Spare cells) list each with
its place and chain. The combinational spares and ties are held against repair after every read of
the layout, and the spare flops are on the clock of the logic they serve, on `scan_en` and on the
scan chains, with only `D` tied. The new base also takes three mends: the top's VDD drop keeps
0.2 point of its share (release 1.2 kept 0.014), hold at `scan_in[20]` went from +3.4 to +29.8 ps,
and the partitions' clock-pin delay buffers are held by the names they take. The layouts and
every decision are in `runs/grade_1ghz_spares_1.rst`, and the release run is release 4
(`runs/grade_1ghz_spares_release.rst`). From a clean checkout of commit fe7d600, `make signoff` with the release
bars gives SIGNOFF PASS at `pme_slice`, `pme` and `pme_eco` with release 1.1's verdicts and figures
and every layout digest matching, and at `pme_slice_1ghz` and `pme_1ghz` with `frozen` passing and
release 1.3's final DEF and GDS equal to `eco/release_1.3.sha256`; every own check passes at both
speeds, and `signoff/pending` is empty (64 minutes). Every figure of this table comes from that run;
the report lines are in `runs/signoff_reports.rst`. Later commits change CI's steps, documents and
the code, not the output, of the top's cts stage: the grade rebuilt from that stage with them
equals the release digests.

| target | limit | measured (release 1.3) |
|---|---|---|
| cycle targets (accesses, verdict latency, page copy) | as release 1.1 | 2,000, 6 and 128, the bench at 1.000 ns |
| setup at SS with OCV | slack of 0 or more | partition +58.0 ps, top +59.9 ps, routed |
| hold at SS and FF | slack of 0 or more | partition +44.6 and +21.9 ps, top +20.3 and +7.0 ps, routed |
| port skew of `clk_core` | at most 50 ps | partition 12.6 ps, top 33.0 ps |
| skew within `clk_core` | at most 100 ps | 81.6 ps at SS and 48.2 ps at FF, timed flat across the hierarchy in each mode |
| flat timing across the hierarchy, all modes | slack of 0 or more | setup +38.7 ps at SS, hold +7.2 ps at FF (func and mbist); shift +370.5 and +7.2 ps |
| outline, pins and pin order | as release 1.1 | `frozen` passes at both levels: 0 changes |
| SLVT share | at most 25% of cells | 1.99% of all placed cells (0.43% in the partition, 7.53% in the top) |
| starting utilization, spares left out | 53% partition, 52% top | 53.01%, 51.79% on the frozen outline (the spares add 0.17 and 0.11 points) |
| power at the virus load | | partition 31.20 mW, top 200.95 mW with its four partitions |
| static IR drop at virus power, partition | share 0.6%, 0.1 point kept | 0.350% VDD, 0.356% VSS |
| static IR drop at virus power, top | share 1.8%, 0.1 point kept | 1.599% VDD, 1.407% VSS |
| static IR drop of the whole block at 1.25 times virus power | at most 3% | 2.44% VDD, 2.20% VSS (partition and top added, `make ir-block-grade`) |
| cells | about 111,000 placed | 101,143 placed (19,718 a partition, 22,271 top; taps and fillers left out), of which 799 spares (136 a partition, 255 top); 73,935 synthesized (14,729 a partition, 15,019 top) |
| spare groups | at least one by each unit the plan names | partition 8 groups (136 cells), top 15 (255 cells); all held, every spare flop on a chain, at every stage |
| reach of the spare groups | about 30 um, 45 um in the staging bands | farthest register 24.1 um in the partition, 29.2 um in the top's west channel, 21.3 um in its middle band, 30.6 um in the staging bands |
| virus run copy activity | at least 2,800 response beats in 3,000 cycles | 2,928; a design that copies nothing fails (`copies_nothing`) |
| mutants caught | 85% of all, 70% of control | partition 100% and 100%, top 96.7% and 100% |
| bench at 0.996 ns (review finding R35) | every run passes | 12 of 12 (`make bench-0996`) |

![routed top of release 1.3 with its fifteen spare groups marked](doc/images/pme_1ghz_spares.png)

The picture is drawn from the routed top of release 1.3 by `scripts/layout_picture.tcl` (`make
routed-picture-grade`), with each group's cells highlighted and its name beside it. The static drop
of both levels at the virus load in releases 1.2 and 1.3 is mapped in
`doc/images/pme_1ghz_ir_1.2.png`, `pme_1ghz_ir_1.3.png`, `pme_slice_1ghz_ir_1.2.png` and
`pme_slice_1ghz_ir_1.3.png` (`make ir-maps-grade`, from the sign-off runs of a build of 80f4188 and
of layout L4 of the record, whose final DEF and GDS equal release 1.3's digests). The top's peak
moved from the west side of the north staging channel (12.5 mV) to the south-east staging SRAM
(11.2 mV).

![static IR drop of the grade's top in release 1.3](doc/images/pme_1ghz_ir_1.3.png)

Open and known weaknesses of release 1.3:

- One spare at a group's reach costs more setup at SS than any path of either level keeps (a
  NAND2x1 at 30 um 116.6 ps, against +58.0 ps and +59.9 ps worst), so a metal change can go only
  on paths with that much slack; the specification lists each unit's slack. Hold is gained, never
  lost, by an added spare.
- The west channel's farthest register lies 29.2 um from its group, 0.8 um inside the reach.
- The spare check judges reach, hold and connections. The rules that keep the staging channels'
  groups off the SRAM clock buffers' sites and out of the edge-strap bands are followed by the
  settings and measured in the record, not checked by a script.
- The floorplan check's test of a turned SRAM on the grade now fails on two faults, the turned SRAM
  and the hold that its DEF cannot carry, because the test changes a DEF and no database.
- The staging BIST's flush-count mutant still survives at both periods, as in release 1.1.
- Power, IR drop and SRAM paths rest on typical-only SRAM views and are estimates, as in every
  release.
- Figures found wrong along the way: the plan's cost of one small NAND spare at 30 um, about 60 ps
  at SS (review finding R37), is the gate's own falling delay; the path loses 116.6 ps in all
  (`doc/spare_cost.txt`). The plan's "four copies at full response rate" through the virus window
  cannot hold while slots turn pages (R40); the specification's minimum replaces it.

### Release 1.4: transfer-error flag in STATUS, in metal on release 1.3

Release 1.4 adds `STATUS` bit 4, `ERROR`, a sticky flag that a transfer completing with
`apb_pslverr` sets and a read of `STATUS` returns and clears, so that software behind an APB bridge
that drops `PSLVERR` can see a failed transfer (Specification, section Release 1.4; Interface,
section Register interface; review findings R41 to R44). It is made in metal alone on release 1.3's
final top: eight spares of the top's `east_channel` group are wired into the flag, 17 nets are
routed again, and every cell of the base layers, fill included, stands as in release 1.3. The
partition is release 1.3's. The RTL and bench change is `eco/error_flag.patch`, applied after
release 1.1's patch to a copy of the sources, and the change itself runs on release 1.3's database
after its digests are checked (`eco/README.rst`, record `runs/flag_1.rst`).

Release 1.4 is commit e09f955. From a clean checkout of it, `make signoff` with the release bars
gives SIGNOFF PASS at `pme_slice`, `pme`, `pme_eco`, `pme_slice_1ghz` and `pme_1ghz` with the
verdicts and figures of release 4 and every layout digest matching, and at `pme_1ghz_eco` with
`frozen` passing (0 changes of the base layers, pins, pin order, outline and clock tree), its goals
met and its final DEF and GDS equal to `eco/release_1.4.sha256`; every own check passes, `lock`
passes in every configuration, and `signoff/pending` is empty (release 5, `runs/flag_release.rst`,
107 minutes). Every figure of this table comes from that run, and its report lines are in
`runs/signoff_reports.rst`. `make handoff-grade-eco` then wrote release 1.4's views in
`build/handoff_1ghz_eco/`.

| target | limit | measured (release 1.4) |
|---|---|---|
| transfer-error flag | set by every failed transfer, cleared by a `STATUS` read, kept by a core reset, cleared by the `pclk` reset | every case of the function checked in the runs `review`, `pool`, `resets` and `reset_crossing`; each of the six faults (release 1.3's RTL, never cleared, cleared by every read, cleared by the core reset, set by every completion, at bit 5) fails the bench |
| cycle targets (accesses, verdict latency, page copy) | as release 1.1 | 2,000, 6 and 128, the bench at 1.000 ns |
| setup at SS with OCV | slack of 0 or more | top +61.8 ps (release 1.3 +59.9 ps, the same path, whose input budget moved 1.6 ps), routed; the altered paths keep 5,477.8 ps at SS |
| hold at SS and FF | slack of 0 or more | top +20.3 and +7.0 ps; the altered paths keep 36.6 ps at FF |
| port skew of `clk_core` | at most 50 ps | top 33.0 ps |
| skew within `clk_core` | at most 100 ps | 81.5 ps at SS and 48.2 ps at FF, timed flat with release 1.3's partition in each mode |
| flat timing across the hierarchy, all modes | slack of 0 or more | setup +38.7 ps at SS, hold +7.2 ps at FF (func and mbist); shift +370.5 and +7.2 ps |
| frozen base layers, pins, pin order, outline, clock tree | unchanged from release 1.3's final DEF | `frozen` passes: 0 changes; 0 cells added, removed, moved or resized |
| nets rerouted | at most 17, the specification's count | 17 |
| SLVT share | at most 25% of cells | 1.99% of all placed cells (0.43% in the partition, 7.53% in the top) |
| power at the virus load | | top 200.95 mW with its four partitions (partition 31.20 mW) |
| static IR drop at virus power, top | share 1.8% | 1.599% VDD, 1.407% VSS |
| static IR drop at virus power, partition | share 0.6% | 0.350% VDD, 0.356% VSS (release 1.3's partition) |
| static IR drop of the whole block at 1.25 times virus power | at most 3% | 2.44% VDD, 2.20% VSS (`make grade-own-checks-flag`) |
| cells | about 111,000 placed | 101,143 placed (19,718 a partition, 22,271 top; taps and fillers left out), as in release 1.3; 8 of the top's 255 spares used, 247 left, and the partition's 136 all left |
| mutants caught | 85% of all, 70% of control | top 96.7% and 100% |

![the east channel group after the change, with the changed nets highlighted](doc/images/pme_1ghz_flag.png)

The picture shows the top between x 155 and 200 um and y 141 and 157 um after the change, drawn by
`scripts/layout_picture.tcl` (`make routed-picture-flag`) from release 1.4's final DEF: the 17
changed nets and the cells on them are highlighted, and the other signal wires are left out. The
group stands at the right, by the APB registers, and the read data register of bit 4 at the left.

Open and known weaknesses of release 1.4:

- The flag's tests are at the ports. A set and a clear in one cycle cannot be made there, because a
  `STATUS` read never fails, so that rule is tested only through a failure directly after a read
  and a read directly after a failure.
- The flag's read term uses `paddr[5]` where release 1.3's decode has no `STATUS` select of its own.
  It selects `STATUS` among the local registers only, which the read data select and its load
  enable guarantee, and equivalence with the patched RTL proves it.
- The change script names the released nets that it taps. It checks each one's driver and load
  count, and release 1.3's digest check stops a rebuild that differs.
- `tests/unit/apb_regs_tb.sv`, a unit bench that no make target ran, expected release 1.3's
  `STATUS`. From release 1.5's commits on, `make unit-benches` runs it on release 1.3's sources and,
  with its bit 4 case, on release 1.4's patched copy.
- Open points of release 1.3 stand, the surviving staging BIST mutant among them.

### Release 1.5: power recovery of the 850 MHz design

Release 1.5 is release 1.1's function laid out again at 850 MHz to draw less power at the virus
load, in release 1.1's outlines, pins, pin order, SRAM places and supply grid, so that it replaces
release 1.1 in the endpoint as it stands (Specification, section Release 1.5; review findings R45
to R49). Release 1.1's virus-window power, broken down by group and unit from its own sign-off
activity, put 59.0 mW of the 91.4 mW that the plan counted as logic in the SRAMs' own Liberty
power, 54.9 mW of it at their clock pins, which their views charge on every edge while `ce_in` is
low on about half of the counter SRAMs' cycles and three quarters of the staging SRAMs'. Release
1.5 therefore gives each of the 24 SRAMs a clock gate of its own, opened by the macro's chip enable
or by `test_enable` (`eco/sram_clock_gate.patch`, applied after release 1.1's patch to a copy of
the sources), and otherwise runs release 1.1's flow and settings. The other levers of the plan (the clock tree, sizing
recovery, hold buffers, LVT and SLVT cells to RVT) are each worth under a tenth of that and were
not taken. The first layout met both power goals, and the record is `runs/lp_1.rst`.

Release 1.5 is commit 771365b. From a clean checkout of it, `make signoff` with the release bars
gives SIGNOFF PASS at `pme_slice`, `pme`, `pme_eco`, `pme_slice_1ghz`, `pme_1ghz` and `pme_1ghz_eco`
with the verdicts and figures of release 5 and every layout digest matching, and at `pme_slice_lp`
and `pme_lp` with `frozen` passing, the power goals met and the final DEF and GDS of both levels
equal to `eco/release_1.5.sha256`; every own check passes, `lock` passes in every configuration,
and `signoff/pending` is empty (release 6, `runs/lp_release.rst`, 119 minutes). Every release 1.5
figure of this table comes from that run, whose report lines are in `runs/signoff_reports.rst`, and
release 1.1's from release 5. `make handoff-lp` then wrote release 1.5's views in
`build/handoff_lp/`. Later commits add the power map's script and make target
(`scripts/power_map.py`, `scripts/power_map.mk`) and documents, and fold the clock-tree step's two
searches for the nearest register leaf buffer into one procedure; the layouts of releases 1.0, 1.1,
1.3, 1.4 and 1.5 rebuilt after that change equal their digests.

| target | limit | release 1.1 | release 1.5 |
|---|---|---|---|
| power at the virus load, partition | at most 25.2 mW | 26.71 mW | 21.96 mW |
| power at the virus load, top with its four partitions | at most 162.2 mW | 171.4 mW | 138.4 mW |
| SRAMs' Liberty power, partition and top's own | | 9.807, 19.779 mW | 5.205, 5.782 mW |
| clock tree and clock gates, partition and top's own | | 1.032, 1.657 mW | 0.901, 1.579 mW |
| registers, partition and top's own | | 2.311, 4.408 mW | 2.320, 4.437 mW |
| combinational logic with hold buffers, partition and top's own | | 1.558, 6.684 mW | 1.531, 6.807 mW |
| leakage, partition and top's own (SRAMs nearly all of it) | | 0.519, 1.043 mW | 0.518, 1.042 mW |
| cycle targets (accesses, verdict latency, page copy) | as release 1.1 | 2,000, 6, 128 | 2,000, 6, 128 |
| setup at SS with OCV | slack of 0 or more | partition +125.3 ps, top +131.1 ps | partition +91.7 ps, top +88.4 ps |
| hold at SS and FF | slack of 0 or more | partition +44.1, +22.6 ps; top +27.0, +4.2 ps | partition +68.5, +25.9 ps; top +31.6, +10.4 ps |
| port skew of `clk_core` | at most 58.8 ps | partition 12.4 ps, top 32.4 ps | partition 11.9 ps, top 23.8 ps |
| clock slew at register pins, TT | at most 60 ps | 39.0, 37.8 ps | 40.2, 38.3 ps |
| skew within `clk_core`, timed flat | at most 100 ps | 51.4 ps at SS, 32.6 ps at FF | 62.4 ps at SS, 31.8 ps at FF |
| flat timing across the hierarchy, all modes | slack of 0 or more | setup +81.2 ps, hold +7.3 ps; shift +459.5, +7.3 ps | setup +76.1 ps, hold +10.8 ps; shift +528.2, +10.8 ps |
| static IR drop at virus power, partition | 0.6% | 0.401% VDD, 0.388% VSS | 0.253% VDD, 0.265% VSS |
| static IR drop at virus power, top | 1.8% | 1.633% VDD, 1.536% VSS | 1.409% VDD, 1.390% VSS |
| static IR drop of the block at 1.25 times virus power | at most 3% | 2.54% VDD, 2.41% VSS | 2.08% VDD, 2.07% VSS |
| SLVT share | at most 25% of cells | 1.17% of the block | 0.78% of the block (0.03% partition, 3.46% top) |
| starting utilization | 53% and 52%, within half a point | 53.01%, 51.80% | 53.12%, 51.71% |
| outline, pins, pin order | as release 1.1 | | `frozen` passes at both levels: 0 changes |
| SRAM places and supply grid | as release 1.1 | | equal (`make release-grid`: 4 and 8 SRAMs, 4 partitions, 20,979 and 58,605 supply shapes) |
| cells | about 111,000 placed | 99,852 placed | 101,740 placed (19,823 a partition, 22,448 top), 73,943 synthesized (14,836 a partition, 14,599 top) |
| mutants caught | 85% of all, 70% of control | partition 100%, 100%; top 96.7%, 100% | partition 100%, 100%; top 93.3%, 100% |

The group rows are sign-off's own split (clock, sequential, combinational and leakage figures);
`make power-breakdown` gives the finer groups and the table by unit, which the specification and
the run record hold for both releases. By unit, the staging buffer with its SRAMs went from 25.46
to 11.54 mW and the counter SRAMs of a partition from 9.86 to 5.29 mW; every other unit moved by
less than 0.16 mW. Power, IR drop and SRAM paths rest on typical-only SRAM views, as in every
release, and the saving rests on their charging the clock pin whether or not `ce_in` is high. A
real macro draws less in an idle clock cycle, so its saving would be smaller.

![power density of the top's own cells at the virus load, release 1.1 beside release 1.5](doc/images/pme_lp_power.png)

The picture is drawn by `scripts/power_map.py` (`make power-maps-lp`) from the top's sign-off runs of
release 1.1 and release 1.5 in release 6, with each cell's power spread over its placed box in
bins of about 5 um. The staging SRAMs' boxes go from about 1.6 to 0.46 W/mm2, and the logic of the
spine stays as it was.

Open and known weaknesses of release 1.5:

- The top took 3,936 hold buffers against release 1.1's 2,482 (0.56 against 0.43 mW). Laid out
  against release 1.1's partition views it took 3,766, so most of the rise comes with the top's own
  new layout and its hold repair at the global route, not with the partition's new tree. The hold
  lever was not taken.
- Each SRAM's clock gate drives the macro's pin in place of release 1.1's clock buffer, more slowly:
  the staging SRAMs are the top's latest clock sinks (595.7 ps at SS in the flow's report). Setup
  fell by 34 ps in the partition and 43 ps at the top, on paths away from the SRAMs.
- The top's mutant draw, the same as release 1.1's, leaves two survivors: release 1.1's staging BIST
  flush count, and `u_slice0.u_mbist.check_issued` stuck at 1, which release 1.1's `bist_fault` run
  caught. Most likely a gated SRAM now holds its last read word where the model made it unknown, so
  a BIST compare in a cycle without a read passes. The bench is locked for this release, so the
  survivor is listed and not mended.
- The quick estimate's bias was measured on one layout of each level, and the estimate of the first
  layout was read after its make call had already routed it (the flow takes under two minutes).
- `make power-maps-lp` and the IR maps need a Python with matplotlib, which the project does not
  install.
- CI takes 22 minutes alone (24 of 24 steps at commit 408c63f, `runs/lp_release.rst`), four more than
  before release 1.5's quick checks and the unit benches were added.

### Release 1.6: counters for 4,096 pages per slice

Release 1.6 counts 16,384 pages instead of 8,192 at release 1.5's access rate, verdict latency and
copy time, for an endpoint that maps twice the peer memory per link. Each slice holds 1,024 sets of
four ways in four `fakeram_256x128`, two banks of two SRAMs of which an operation reads one, and the
hash folds the page's top field in at the hash's upper end so that every page bit reaches the slice
bits (Specification, section Release 1.6; Interface, section Page hashing). Everything else is
release 1.5's, its SRAM clock gates included. The RTL and bench changes are a third patch,
`eco/pages_4k.patch`, applied after release 1.1's and release 1.5's to a copy of the sources, so
releases 1.0 to 1.5 keep their netlists and layouts. The outlines are derived from the first
synthesis: the partition is 88.776 x 176.580 um at 53%, with each bank's two SRAMs facing across its
pipeline against the north and south edges, and the top 274.212 x 365.310 um, its spine set by the
staging columns and the 24 um channel, so that it starts at 42.61%, which the floorplan check holds.
The top has its own bump list (`signoff/pme_bumps_4k.toml`). The record of the first layouts is
`runs/pages_1.rst`.

Release 1.6 is commit 3993e0d. From a clean checkout of it, `make signoff-release-1.6` with the
release bars builds both levels to their digests (`eco/release_1.6.sha256`, seen to fail on a
changed DEF) and gives SIGNOFF PASS at `pme_slice_4k` (30 checks) and `pme_4k` (32 checks, `record`
passing against `runs/signoff.csv`), with `lock` passing in both, and every own check of
`make own-checks-4k` passes (release 7, `runs/pages_release.rst`, 33.5 minutes). Every release 1.6
figure of this table comes from that run, whose report lines are in `runs/signoff_reports.rst`
(from the working checkout's runs, which gave the same figures), and release 1.5's from release 6.
`make handoff-4k` wrote release 1.6's 24 views in `build/handoff_4k/`. The release run of
`make signoff` for releases 1.0 to 1.5 with the bench's new checks has not been made (see below).
Later commits are documents, and 6670400, after which the patched copy's own design file and bench
name `fakeram_256x128`; the design files that sign-off reads and the layouts are unchanged by it,
and the lock and design checks of both configurations pass on it. No sign-off item is pending
(`signoff/pending` is empty).

| target | limit | release 1.5 | release 1.6 |
|---|---|---|---|
| pages counted | 16,384 | 8,192 | 16,384 (4,096 a slice, all held in the unit bench `pme_slice_4k`) |
| capacity sample | at least 64 pages, none missed | | 64 pages, 0 missed (`+test=copy`) |
| cycle targets (accesses, verdict latency, page copy) | 1,980, 7, 128 | 2,000, 6, 128 | 2,000, 6, 128 |
| setup at SS with OCV | slack of 0 or more | partition +91.7 ps, top +88.4 ps | partition +141.1 ps, top +36.2 ps |
| hold at SS and FF | slack of 0 or more | partition +68.5, +25.9 ps; top +31.6, +10.4 ps | partition +62.9, +22.1 ps; top +10.8, +4.3 ps |
| port skew of `clk_core` | at most 58.8 ps | partition 11.9 ps, top 23.8 ps | partition 19.0 ps, top 28.9 ps |
| clock slew at register pins, TT | at most 60 ps | 40.2, 38.3 ps | 38.0, 37.7 ps |
| skew within `clk_core`, timed flat | at most 100 ps | 62.4 ps at SS, 31.8 ps at FF | 68.4 ps at SS, 50.6 ps at FF |
| flat timing across the hierarchy, all modes | slack of 0 or more | setup +76.1 ps, hold +10.8 ps | setup +31.5 ps, hold +9.6 ps at SS and +2.8 ps at FF; shift +474.2, +9.6 ps |
| static IR drop at virus power, partition | 0.6% | 0.253% VDD, 0.265% VSS | 0.371% VDD, 0.205% VSS |
| static IR drop at virus power, top | 1.8% | 1.409% VDD, 1.390% VSS | 1.297% VDD, 1.482% VSS |
| static IR drop of the block at 1.25 times virus power | at most 3% | 2.08% VDD, 2.07% VSS | 2.08% VDD, 2.11% VSS |
| power at the virus load | no goal | partition 21.96 mW, top 138.4 mW | partition 23.70 mW, top 146.6 mW |
| SLVT share | at most 25% of cells | 0.78% of the block | 0.68% of the block (0.04% partition, 2.91% top) |
| starting utilization | 53% partition, derived figure at the top | 53.12%, 51.71% | 52.93%, 42.61% (stated 42.6%) |
| outline | derived | 71.604 x 142.020 um, 241.704 x 296.190 um | 88.776 x 176.580 um, 274.212 x 365.310 um |
| cells | | 101,740 placed | 102,858 placed (19,952 a partition, 23,050 top), 74,928 synthesized |
| mutants caught | 85% of all, 70% of control | partition 100%, 100%; top 96.7%, 100% (with the new bench) | partition 100%, 100%; top 96.7%, 100% |

![routed top of release 1.5 (left) and of release 1.6 (right), at one scale](doc/images/pme_4k_routed.png)

The picture is drawn from the routed tops of release 1.5's build and of commit 6cfcbe8 by
`scripts/layout_picture.tcl` (`make routed-picture-4k`).

Open and known weaknesses of release 1.6:

- The release run of `make signoff` for releases 1.0 to 1.5, whose bench gained the counted words
  before the first BIST and the staging BIST's flush assertions, has not been made. A run was
  started and stopped when the disk filled, and again under memory pressure while several sign-off
  runs shared the machine. Their mutant figures on the changed bench were measured in the working
  checkout (top configurations 96.7% each). `make signoff` is kept apart from release 1.6's target
  because the two together were estimated at close to three hours (119 and 34 minutes alone).
- The top's setup at SS is +36.2 ps, on `link_req_ready`, whose path now carries the hold delay
  kept on the link's inputs, and its hold at FF +4.3 ps, on `scan_in[20]`.
- The staging BIST's flush-count mutant still survives the mutation check, which reads the RTL
  without the assertions that now hold the flush (review finding R52).
- At the top the staging SRAMs' clocks still arrive 40 to 75 ps after the registers' mean, and the
  top took 4,445 hold buffers (release 1.5: 3,936), 1,560 of them at the staging SRAMs' pins
  (R53, `runs/pages_1.rst`).
- The top's global route keeps a tenth of each layer for detailed routing instead of a quarter; the
  detailed route ends clean on this netlist.
- The reference model's sweep bound holds while a bank serves at most 256 other operations during
  a sweep, which the bench's decay cases never exceed.
- CI takes 28 minutes alone (26 of 26 steps at commit 3993e0d in a clean clone with an empty HOME),
  six more than before release 1.6's quick checks and capacity bench were added, and 32 minutes with
  a release run beside it.

## RTL freeze

The RTL is frozen at commit 2c3c692. It has changed once since, for review finding R25 (commit
edaf2dc), which gates the access and link response ready outputs with their unit's reset. From
the freeze on, the benches' line and branch coverage of both levels runs in `make ci`, and a change to the
RTL needs a reason from a report, a review finding or a failing test, named in its commit
message. The outline of each level is frozen from the measured areas: the partition's core is
70.524 x 140.940 um (die 71.604 x 142.020 um, 53.01%), the top's core 239.544 x 294.030 um with a
spine of 96.336 um (die 241.704 x 296.190 um, 51.97%). The derivation from the cell and SRAM
areas is in `doc/specification.rst`, section RTL freeze. Each level's frozen die size is a
goal of its sign-off configuration.

## Building and testing

The test command is `make ci`. It runs sign-off's lock, design and bench checks at both levels,
on the patched sources of releases 1.1, 1.4 and 1.5 and on the 1 GHz grade's configurations,
the benches' coverage and the mutants of both levels, and sign-off's early checks of the placed
850 MHz top, which reads the routed partition's corner views. Then, on the 1 GHz grade, whose
layouts hold the spare groups, it runs synthesis and placement of the partition (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), equivalence of the placed partition against its RTL, the floorplan and scan check and
the spare check with their failing cases, and sign-off's early checks of the placed partition.
It also runs sign-off's lock, design and bench checks of release 1.6's `pme_slice_4k` and `pme_4k`
on their patched copy. Last it runs the unit benches of `tests/unit`, each on the sources it was
written for, the capacity bench of release 1.6's slice among them, and their tests on broken
sources (`tests/unit/README.rst`). The
grade's top is left to `make signoff`, because it takes its pins from release 1.1's final top. `make signoff` rebuilds both levels to GDS
and runs their whole sign-off and the project's own checks (scan shift through every chain,
control outputs known after each reset in four states, SLVT share, and setup, hold and
`clk_core` skew timed flat across the hierarchy in every mode at SS and FF), which are described
in `scripts/README.rst`, and the memory BIST on both levels' routed netlists. It then builds
release 1.1 (`make eco`: the patched sources, their synthesis, the check of the rebuilt release
layouts against `eco/release_1.0.sha256` and the ECO on the released top), runs its sign-off
(`signoff/pme_eco.toml`) and the same own checks on it (`make own-checks-eco`). Last it checks
release 1.1's final DEF and GDS against `eco/release_1.1.sha256`, builds the 1 GHz grade (`make
backend-grade`), checks its final DEF and GDS against `eco/release_1.3.sha256`, signs off
`pme_slice_1ghz` and `pme_1ghz` and runs the grade's own checks (`make own-checks-grade`,
`scripts/README.rst`), the spare check of every stage among them. It then makes release 1.4 on
release 1.3's top (`make eco-flag`), checks its final DEF and GDS against `eco/release_1.4.sha256`,
signs off `pme_1ghz_eco` and runs release 1.4's own checks (`make grade-own-checks-flag`). Last it
lays out release 1.5 (`make backend-lp`), checks its final DEF and GDS against
`eco/release_1.5.sha256`, signs off `pme_slice_lp` and `pme_lp` and runs release 1.5's own checks
(`make own-checks-lp`); `make signoff-release-1.5` runs these steps alone, after releases 1.0 and
1.1. From a clean checkout it took 119 minutes here (release 6). Release 1.6 has a sign-off target
of its own, which `make signoff` leaves out: `make signoff-release-1.6` lays out both levels
(`make backend-4k`), checks their final DEF and GDS against `eco/release_1.6.sha256`, signs off
`pme_slice_4k` and `pme_4k` and runs release 1.6's own checks (`make own-checks-4k`). A release run
runs both targets. The design
constraints set no maximum transition, so clock-path slew is judged by sign-off against Liberty's
limits and not measured by an own script.

| command | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator (`tb/README.rst`) |
| `make -f tb/bench.mk bench-sim` | the same runs in the four-state simulator, and one from a random start state |
| `make model` | the two protocol models (`model/README.rst`), outside CI |
| `make synth pnr` | synthesis and placement of both levels |
| `make backend-pme_slice` | clock tree, routing, IR repair, fill, GDS and timing views of the partition |
| `make check-floorplan` | floorplan, pin, keep-out, channel and scan checks of both placed levels |
| `make eco` | release 1.1: the patched copy in `build/eco/`, and the ECO's layout, GDS and views in `build/pnr/pme_eco/` (`eco/README.rst`) |
| `make backend-grade` | release 1.3: both levels of the 1 GHz grade, with spare groups, in `build/synth_1ghz/` and `build/pnr_1ghz/`; `make grade-TARGET` runs any flow target in the grade's folders |
| `make own-checks-grade` | the own checks on the grade: flat timing, scan shift, four-state check, SLVT share, floorplan check, spare check, block drop at 1.25 times virus power, gate-level BIST and the bench at 0.996 ns |
| `make grade-check-spares-pme_slice` | the spare check of every stage's layout of a level (`pme_slice` or `pme`) |
| `make handoff-grade` | release 1.3's views in `build/handoff_1ghz/`, beside release 1.1's |
| `make eco-flag` | release 1.4: the patched copy in `build/eco_flag/`, its synthesis, and the metal change on release 1.3's top in `build/pnr_1ghz/pme_flag/` (`eco/README.rst`) |
| `make grade-own-checks-flag` | the own checks on release 1.4's top: scan shift, four-state check, SLVT share, floorplan and spare checks with their planted faults, flat timing, gate-level BIST and the block's drop |
| `make grade-flag-paths` | setup and hold of each path that release 1.4 alters, on release 1.3's top and on release 1.4's |
| `make handoff-grade-eco` | release 1.4's views in `build/handoff_1ghz_eco/` |
| `make backend-lp` | release 1.5: the patched copy in `build/eco_lp/`, both levels synthesized and laid out in `build/synth_lp/` and `build/pnr_lp/`; `make lp-TARGET` runs any grade target in release 1.5's folders |
| `make own-checks-lp` | the own checks on release 1.5: flat timing, scan shift, four-state check, SLVT share, floorplan check, SRAM places and grid against release 1.1 (`make release-grid`), block drop at 1.25 times virus power and gate-level BIST, each with its test |
| `make handoff-lp` | release 1.5's views in `build/handoff_lp/` |
| `make backend-4k` | release 1.6: the patched copy in `build/eco_4k/`, both levels synthesized and laid out in `build/synth_4k/` and `build/pnr_4k/`; `make 4k-TARGET` runs any grade target in release 1.6's folders |
| `make own-checks-4k` | the own checks on release 1.6: flat timing, scan shift, four-state check, SLVT share, floorplan check at 53% and 42.6%, block drop at 1.25 times virus power and gate-level BIST, each with its test |
| `make signoff-release-1.6` | release 1.6's layouts, digests, sign-off of both levels and own checks |
| `make handoff-4k` | release 1.6's views in `build/handoff_4k/` |
| `make hold-buffers` | hold buffers of a release's routed levels by endpoint group (`HOLD_PNR`, `HOLD_SRAM`) |
| `make routed-picture-4k` | the routed top of release 1.6 beside release 1.5's, `doc/images/pme_4k_routed.png` |
| `make power-breakdown` | virus-load power of two sign-off runs by group and by unit (`BREAKDOWN_SLICE`, `BREAKDOWN_TOP`) |
| `make quick-power LEVEL=pme STAGE=4_cts PNR_DIR=build/pnr_lp` | the quick power estimate of a placed or clock-tree layout |
| `make power-maps-lp` | the power map of the top, release 1.1 beside release 1.5, `doc/images/pme_lp_power.png` |
| `make unit-benches` | the unit benches of `tests/unit` on their own sources |
| `make ir-maps-grade` | the grade's static drop in releases 1.2 and 1.3, after `make signoff` and with release 1.2's runs in `IR_RELEASE_1_2` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the resolved SDC of each mode and the routed database and DEF, for the partition and the top of release 1.1, in `build/handoff/` with a note on the estimated views and their checksums |
| `make congestion-map` | the map of the top's global-route congestion, `doc/images/pme_congestion.png` |
| `make ir-maps` | the static drop of both levels before and after the IR repair stage, after `make signoff` |

Builds go to `build/`. The project needs the `signoff` command, which is its sign-off, Verilator,
OpenROAD, KLayout, rumur for the models, and the synthesis, layout, simulation and equivalence
tools listed with their versions in `tools/README.rst`. `scripts/ir_map.py` draws the IR maps in
`doc/images/` from a sign-off run's `ir/` folder, and `scripts/power_map.py` the power map from two
sign-off runs (`POWER_MAP_PYTHON`); both need Python with matplotlib.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and the outcome of simultaneous requests
- `doc/integration.rst`: rules for the endpoint, the MMU, software and power-up
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them
- `eco/README.rst`: the ECO of release 1.1 and the metal change of release 1.4
- `runs/`: the table of runs and a record of each run that decided something
