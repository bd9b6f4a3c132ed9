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
placed four times.

![routed top level with its four partitions and the empty keep-out north of the middle band](doc/images/pme_routed.png)

The picture is drawn from the routed layout of top sign-off 3 by `scripts/layout_picture.tcl`
(`make routed-picture`).

## Status

The partition `pme_slice` is signed off: its whole sign-off run gives SIGNOFF PASS (partition
sign-off 3, commit 77c0c33). The top `pme` is not signed off. It is routed without router
markers, DRC markers or LVS shorts and meets its share of the IR drop, but sign-off's power and
IR checks stop on a locked limit that names the counter SRAMs, which sit inside the partition.
Its last whole sign-off run (rebuild 4, commit 7064cee) gives SIGNOFF OPEN with only those two
checks open (`runs/signoff_reports.rst`). They stand in `signoff/pending` with the figures measured from a
copy of the configuration without that line. After review finding R25 gated two ready outputs
with their reset, the top was rebuilt and its figures recorded again (top sign-off 3), and
`make signoff` from a clean checkout (rebuild 4) reproduced that layout line for line with both
record checks passing. The figures below come from the runs named, each recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| accepted accesses per 1,000 cycles | at least 1,980 | 2,000 | `+test=throughput`, partition sign-off 3 |
| verdict latency | at most 7 cycles | 6 | `+test=latency`, partition sign-off 3 |
| page copy at full response rate | at most 128 cycles | 128 | `+test=copy`, partition sign-off 3 |
| setup at SS with OCV, partition | slack of 0 or more | +125.2 ps, routed | partition sign-off 3 |
| hold at SS and FF, partition | slack of 0 or more | +43.7 ps and +22.5 ps, routed | partition sign-off 3 |
| setup at SS, top | slack of 0 or more | +126.5 ps, routed | top sign-off 3 |
| hold at SS and FF, top | slack of 0 or more | +28.5 ps and +15.4 ps, routed | top sign-off 3 |
| port skew, top | at most 58.8 ps | 33.1 ps | top sign-off 3 |
| skew within `clk_core` | at most 100 ps | 76.9 ps at SS and 43.4 ps at FF, timed flat across the hierarchy in each mode | `make own-checks`, rebuild 3 |
| flat timing across the hierarchy, all modes | slack of 0 or more | setup +130.9 ps at SS, hold +14.9 ps at FF (func and mbist); shift +289.7 and +14.9 ps | `make own-checks`, rebuild 3 |
| SLVT share | at most 25% of cells | 1.35% of all placed cells (0.29% in the partition, 4.33% in the top) | `make own-checks`, rebuild 3 |
| starting utilization | 53% partition, 52% top | 53.01%, 52.08% on the frozen outline | rebuild 3 |
| channels between partitions | at most 10 um | 9.82 um | rebuild 3 |
| static IR drop at virus power | 0.6% partition, 1.8% top | 0.50% partition; 1.76% VDD and 1.21% VSS top | partition sign-off 3, top sign-off 3 |
| cells | about 111,000 placed | 106,248 placed (19,603 a partition, 27,836 top; taps and fillers left out), 74,129 synthesized (14,738 a partition, 15,177 top) | rebuild 3 |
| mutants caught | 85% of all, 70% of control | partition 100% and 100%, top 97% and 100% | rebuild 2, top sign-off 3 |

The figures of top sign-off 3 are from the layout of commit 98f429e. Power, IR drop and SRAM
paths rest on SRAM views that are typical only, so they are estimates. The IR maps of the top
before and after its grid was reinforced are `doc/images/pme_ir_before.png` and
`doc/images/pme_ir_after.png`. The synthesized logic is about two thirds of the requirements'
estimate (a partition has 14,738 cells against about 24,000), because each slice keeps the copy
bitmaps of its one copying entry only (review finding R18); no logic was added to reach the
estimate. Placed, with scan, the clock trees, buffering and hold repair, the block has 106,248
cells against the estimate of about 111,000. The VDD drop at the top (1.763% against 1.8%) has
little margin. The top's own mutant that survives is listed in `tb/README.rst` as one that no
use of the BIST allowed by the documents can show at the ports.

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
the benches' coverage and the mutants of both levels, synthesis and placement of the partition (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), equivalence of the placed partition against its RTL, the floorplan and scan check with
its own failing case, and sign-off's early checks of the placed partition and of the placed
top, which reads the partition's routed corner views. `make signoff` rebuilds both levels to GDS
and runs their whole sign-off and the project's own checks (scan shift through every chain,
control outputs known after each reset in four states, SLVT share, and setup, hold and
`clk_core` skew timed flat across the hierarchy in every mode at SS and FF), which are described
in `scripts/README.rst`; from a clean checkout it took 18 to 24 minutes here (rebuilds 1 and 2). The design
constraints set no maximum transition, so clock-path slew is judged by sign-off against Liberty's
limits and not measured by an own script.

| command | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator (`tb/README.rst`) |
| `make -f tb/bench.mk bench-sim` | the same runs in the four-state simulator, and one from a random start state |
| `make model` | the two protocol models (`model/README.rst`), outside CI |
| `make synth pnr` | synthesis and placement of both levels |
| `make backend-pme_slice` | clock tree, routing, fill, GDS and timing views of the partition |
| `make check-floorplan` | floorplan, pin, keep-out, channel and scan checks of both placed levels |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the resolved SDC of each mode, for both levels, in `build/handoff/` with their checksums |
| `make congestion-map` | the map of the top's global-route congestion, `doc/images/pme_congestion.png` |

Builds go to `build/`. The project needs the `signoff` command, which is its sign-off, Verilator,
OpenROAD, KLayout, rumur for the models, and the synthesis, layout, simulation and equivalence
tools listed with their versions in `tools/README.rst`. `scripts/ir_map.py` draws the IR maps in
`doc/images/` from a sign-off run's `ir/` folder and needs Python with matplotlib.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and the outcome of simultaneous requests
- `doc/integration.rst`: rules for the endpoint, the MMU, software and power-up
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
