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

![placed top level with its four partitions](doc/images/pme_placed.png)

## Status

The design is not signed off. Both levels are routed. The partition passes every sign-off check
but its record row. The top routes without markers or LVS shorts and meets its share of the IR
drop, and it fails on clock-domain crossings, on a power limit that names the counter SRAMs inside
the partition, and on the levels and record checks (top sign-off 2). The figures below come from
the runs named, each recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| accepted accesses per 1,000 cycles | at least 1,980 | 2,000 | `+test=throughput`, partition sign-off 1 |
| verdict latency | at most 7 cycles | 6 | `+test=latency`, partition sign-off 1 |
| page copy at full response rate | at most 128 cycles | 128 | `+test=copy`, partition sign-off 1 |
| setup at SS with OCV, partition | slack of 0 or more | +125.2 ps, routed | partition sign-off 2 |
| hold at SS and FF, partition | slack of 0 or more | +43.7 ps and +22.5 ps, routed | partition sign-off 2 |
| setup at SS, top | slack of 0 or more | +62.5 ps, routed | top sign-off 2 |
| skew within `clk_core` | at most 100 ps | 81.8 ps at SS and 62.4 ps at FF, timed flat across the hierarchy | top back end 4 |
| SLVT share | at most 25% of cells | under 1% | synthesis 1 |
| starting utilization | 53% partition, 52% top | 53.01%, 51.96% | placement 1 |
| channels between partitions | at most 10 um | 9.85 um | placement 1 |
| static IR drop at virus power | 0.6% partition, 1.8% top | 0.50% partition; 1.76% VDD and 1.21% VSS top | partition sign-off 2, top sign-off 2 |
| cells | about 111,000 placed | 73,700 synthesized (14,738 a partition, 14,630 top) | synthesis 1 |
| mutants caught | 85% of all, 70% of control | partition 63% and 75%, top 83% and 75% | `make mutants-pme_slice mutants-pme` |

Figures of partition sign-off 1 are from commit 4a524ec. Power, IR drop and SRAM paths rest on
SRAM views that are typical only, so they are estimates. Open items and their causes stand in
`signoff/pending` and `tb/pending`.

## Building and testing

The test command is `make ci`. It runs sign-off's lock, design and bench checks at both levels,
the mutants of both levels, synthesis and placement of the partition (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), equivalence of the placed partition against its RTL, the floorplan and scan check with
its own failing case, and sign-off's early checks of the placed partition and of the
synthesized top. The top's early check reads the partition's placement abstract without timing
views, so paths into the partitions are not judged there.

| command | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator (`tb/README.rst`) |
| `make -f tb/bench.mk bench-sim` | the same runs in the four-state simulator, and one from a random start state |
| `make model` | the two protocol models (`model/README.rst`), outside CI |
| `make synth pnr` | synthesis and placement of both levels |
| `make backend-pme_slice` | clock tree, routing, fill, GDS and timing views of the partition |
| `make check-floorplan` | floorplan, pin, keep-out, channel and scan checks of both placed levels |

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
