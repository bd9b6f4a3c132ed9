ECO 1: the BIST interlock on the released top
==============================================

Release 1.0 let a BIST run corrupt a migration (design review, finding R28). The interlock
(Specification, section BIST interlock) is two gates in the top's RTL, which the ECO adds to the
released top without a new floorplan or placement (``eco/README.rst``). This record is the first
whole ``make signoff`` with the ECO: a clone of commit fc73b12 beside the locked limits, with an
empty ``build/``, run with ``SIGNOFF_FLAGS=--record``, which wrote the rows of ``pme_eco`` into
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS pme_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pme: 30 passed; not applicable: frozen, antenna, faults, record
   layout digest: pass, 5 layouts
   SIGNOFF PASS pme_eco: 32 passed; not applicable: antenna, record
   ci: 7 passed, 0 failed

Gates
-----

The released netlist has only scan flops with a QN output, so each register below is at hand as
its complement. The change needs these gates, and the goals of ``signoff/pme_eco.toml`` are taken
from them.

.. list-table::
   :header-rows: 1

   * - RTL
     - gates in the netlist
     - cells
   * - ``bist_hold = bist_busy | bist_done``
     - ``NAND2`` of the two QN nets for the pop gate, and ``AND2x4`` of them (the complement) for
       the four line-done gates
     - 2
   * - ``line_done & ~bist_hold``, to each partition
     - one ``AND2`` at each partition's ``line_done`` pin, after the existing inverter
     - 4
   * - ``pool_pop & ~hold``
     - one ``OR2`` of the hold into the net that carries the complement of ``pool_pop``. The
       released netlist derives the read pointer's and last grant's enables, the count's adder
       and the grants from this one net (driver ``AO32x1``, three loads).
     - 1

That is seven cells added, none removed or moved. The nets are the seven new outputs and the seven
nets that gain or lose a pin (the two QN nets, the four inverter outputs before the partition
pins and the pop complement): 14 rerouted. The script finds the registers and partition pins by
name and checks the pop net's driver and loads before it cuts it, and the release layout check
has first shown the database to be the released one.

Each gate went to the free site nearest the centre of the pins it joins, 0.02 to 0.59 um away.
The router's incremental pass left no violation (``eco_drc.rpt`` is empty), and check_antennas
found none. The ECO stage reports the slack through each new gate since commit b7bc86a
(``reports/eco_gates.rpt``). In release 2 it was +196.4 ps or more at SS for setup and +96.4 ps
or more at FF for hold.

Result
------

.. list-table:: Sign-off of the top, release 1.0 (``pme``) and release 1.1 (``pme_eco``), same run
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - frozen: placement, pins, pin order, outline, clock tree
     - 
     - 0 changes each
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 7, 0, 0, 0; 14
   * - setup at SS (ps)
     - +130.1
     - +131.1
   * - hold at SS / FF (ps)
     - +27.0 / +5.1
     - +27.0 / +4.2
   * - port skew / ``clk_core`` skew at SS (ps)
     - 32.4 / 49.1
     - 32.4 / 49.1
   * - power at the virus load (mW)
     - 171.36
     - 171.36
   * - static drop VDD / VSS (share 1.8%)
     - 1.633% / 1.536%
     - 1.633% / 1.536%
   * - DRC and routing violations
     - 0
     - 0
   * - placed cells
     - 21,433
     - 21,440
   * - flat setup at SS / hold at FF, every mode (ps)
     - +75.9 / +7.3
     - +81.2 / +7.3

The worst setup and hold paths are the same in both: the ``remap_valid`` output and the input
from ``link_rsp_data[218]`` at FF. Their port budgets are referenced to the register whose clock
arrival is nearest the mean of the port registers. In 1.1 that is another register
(``u_staging_buffer.g_band[1].wd_q[32]`` in place of ``u_commit_control.remap_page[23]``),
0.8 ps earlier, so the hold slack of the input path fell by 0.8 ps to +4.2 ps. In flat timing the
output's reference also changed, with more common clock path, and its setup slack rose by
5.3 ps. The partition is unchanged, and its sign-off (``pme_slice``) stands as in release 1.0.

Faults and mutants
------------------

Each of the seven faults of the ECO's configuration failed the ``bist`` run or, for a hold stuck
high or inverted, the ``latency`` run first. The release 1.0 RTL with the new testbench fails as
the specification's rule says it must:

.. code-block:: text

   BENCH ERROR cycle 14304 (16822680): remap notice for page 1282cc97e with frame 000103 (BIST mid-copy: in COPY when the BIST started)
   BENCH ERROR cycle 14304 (16822680): remap notice: page 1282cc97e frame 00000103 line 8 beat 0 in local memory is not the newest data (version 0)
   BENCH ERROR cycle 16865 (19834416): page 1282cc97e gets code 2 for the record accepted at cycle 16858, expected 1 (BIST mid-copy: in the table when the BIST started, so peer_tracked until the core reset)
   BENCH ERROR cycle 22809 (26825417): BIST frame push: frame pushed during the run: register 18 reads 00000000, expected 00000001 under mask 0000001f
   BENCH ERROR cycle 22896 (26926872): remap notice for page 1bd064883 with frame 000106 (BIST frame push: waiting for a frame when the BIST started)

The draw of the top's mutants caught 96.7% of all and 100% of control mutants, as in 1.0, with
mutant 12 surviving. Equivalence (``equiv``) proved all 4,609 registers and 495 outputs of the
ECO's netlist against the patched RTL resynthesized, and ``rtl`` against the patched RTL.

Own checks of release 1.1 (``make own-checks-eco``) passed: the scan shift through all 21 chains,
the four-state check on the patched RTL and on both routed netlists, 1.17% SLVT, flat timing in
every mode, the memory BIST from the pin and the register with and without stuck bits, and the
failing cases of the netlist four-state check and of the release layout check.

Not checked: the start edge itself is not observable at the ports, so the testbench keeps the page
in flight away from it (testbench README in the patch, section Known misses). The pop net is
named from the released netlist. A rebuilt release that differs is stopped by the layout check,
and a different net would fail the script's driver check or the equivalence.
