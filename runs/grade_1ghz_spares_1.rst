Release 1.3, run 1: spare groups in the grade's layouts, and the mends of the base
================================================================================

Release 1.3 lays the 1 GHz grade out again with groups of spare cells at both levels
(Specification, section Release 1.3: spare cells). This record covers the first layouts with the
groups, what their checks showed, and the layouts that followed to mend the top's drop. Each layout
was built with ``make backend-grade`` or its top alone in a side folder (``make
GRADE_PNR=build/pnr_13c grade-backend-pme`` and so on), and signed off with ``signoff run
signoff/pme_1ghz.toml`` or its ``power,ir`` groups alone, beside a passing run of the partition on
the same GDS. "Flow" figures are the finish stage's setup at SS and hold at FF.

The groups
----------

The floorplan scripts put 8 groups of 17 cells into the partition and 15 into the top, each cell
on the free site nearest its group's point, before global placement. The spare check
(``make check-spares-grade``) passes at every stage of both levels: 120 held cells and 16 tie nets
in the partition, 225 and 30 at the top, every spare flop on its clock, ``scan_en`` and a chain.
The farthest register of each region lies within its reach.

.. list-table::
   :header-rows: 1

   * - level, region
     - groups
     - registers
     - farthest register
     - reach
   * - partition
     - 8
     - 3,411
     - 24.1 um (``u_table.g_entry[7].tag_q[21]``)
     - 30 um
   * - top, middle band
     - 9
     - 2,648
     - 20.8 um (``u_copy_engine.staged[148]``)
     - 30 um
   * - top, west channel
     - 1
     - 265
     - 29.0 um (``u_verdict_merge.verdict_frame[20]``)
     - 30 um
   * - top, east channel
     - 1
     - 123
     - 16.3 um (``u_apb_regs.config_decay_interval[19]``)
     - 30 um
   * - top, north staging band
     - 2
     - 900
     - 26.0 um (``u_staging_buffer.g_band[1].wd_q[118]``)
     - 45 um
   * - top, south staging band
     - 2
     - 673
     - 30.2 um (``u_staging_buffer.north_data[137]``)
     - 45 um

The floorplan and scan check reads the starting utilization without the spares, 53.01% and
51.79% as in release 1.2, with the spares' 16.7 um2 and 31.3 um2 apart. The spare flops lengthen
the partition's chains to 856 and 857 flops and the top's to 1,110 to 1,114 (194 on ``pclk``), and
the scan shift check passes through every chain. Equivalence of the placed partition with its RTL
holds with the spares in the netlist.

First layout (L1)
-----------------

Both levels passed their whole sign-off. The partition reads setup +58.0 ps and hold +21.9 ps at
FF, drop 0.350% VDD and 0.356% VSS, 19,718 placed cells; the top setup +29.3 ps
(``link_req_ready`` to the copy engine's ``output_page[50]``), hold +7.8 ps at FF (a staging
register into the data pin of staging SRAM 2), port skew 31.5 ps, 22,929 placed cells and 201.2 mW
with the four partitions.

* ``scan_in[20]`` now keeps +29.8 ps of hold at FF (+3.4 ps in release 1.2), with hold repair's
  10 ps more on the scan inputs. The least hold of a scan input into the top's chains is +51.7 ps
  (``scan_in[19]``).
* The cts stage holds the eight clock delay buffers at the partitions' pins by the names that they
  took (``u_slice0_clock_delay929`` and ``u_slice0_clock_delay_2930`` and so on, in ``cts.log``).
* The routing stage's first global route left 2 gcells over the adjusted capacity by 3 tracks
  (release 1.2: 1 gcell by 1 track), and its repair none. The tightest area is at 104% of what
  detailed routing can fill, at (116.3, 244.0) um, where release 1.2's was at 105%. The groups
  cause no congestion of their own.
* The IR repair stage put the staging SRAMs' clock buffers 4.6 to 12.8 um from their pins, every
  one more than 8 um from a group (SRAM 3's at (126.36, 233.82) um, 8.1 um above ``north_lower``).

The top's VDD drop missed the release's mend: 1.7446% (12.2 mV) at a hold buffer at (111.46,
241.65) um, against 1.70%, which keeps 0.1 point of the 1.8% share. VSS read 1.5139% at the east
side of the same channel. The map shows the whole north staging channel at 9 to 11 mV, with the
peak at its west side beside a clock leaf buffer (``clkbuf_leaf_48_clk_core``) among hold buffers,
as in release 1.2 (1.7859% at ``hold7166``, 4 um away).

A run of ``power,ir`` alone reads the top without its partitions' power unless a passing run of
the partition on the same GDS stands under ``build/signoff/pme_slice_1ghz``. Release 1.2's top read
1.5371% that way and 1.7859% with its partition's run, and the first trial of this layout's
predecessor read 1.502% that way. Every drop below comes from runs that counted the partitions
(the power check's note "each pme_slice counts with the 31.2 mW of its own run").

Cause and mends of the drop
---------------------------

The staging channels' rows run from x = 110.92 to 130.84 um, between the SRAMs' halos. The grid's
M5 pairs at 110.28 and 131.88 um lie over the halos, outside the rows, so the first and last 4 to
5 um of every rail reach M5 only along M1 and M2, at the pairs at 115.68 and 126.48 um. Both peaks,
VDD at the west side and VSS at the east, sit at those rail ends.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - flow
     - VDD drop
     - VSS drop
   * - L1
     - the groups, with the mends of hold at ``scan_in`` and of the clock delay buffers' hold
     - +29.0 / +9.1 ps
     - 1.7446% at a hold buffer, west side of the north channel
     - 1.5139%, east side of the north channel
   * - L2
     - one more M5 pair 0.4 um inside each side of the staging channels, over the core's height
       (``channel_edge_strap_inset``)
     - +46.8 / +7.2 ps
     - 1.7009% at staging SRAM 0; the channel's worst fell from 12.2 to 10.2 mV
     - 1.4834%
   * - L3
     - L2 with a second M7 strap of each net over the staging SRAMs (24 straps)
     - +22.8 / +10.9 ps
     - 1.6993% at staging SRAM 0
     - 1.4137%
   * - L4
     - L2 with the IR repair stage's M8 and M9 reinforcement over the north band, from the row of
       VDD bumps at its corners to the die's top, as over the south band (``reinforce_north_band``)
     - +46.8 / +7.2 ps
     - 1.5993% at staging SRAM 7, south-east
     - 1.4066% at the pins of ``u_slice2``

After L2 the worst VDD drop sat at the north-west staging SRAM, whose middle lies 30 um and more
from its nearest VDD bumps. Its drop did not follow the M7 straps over it (L3, dropped), so it is
set by the M8 and M9 straps between the bumps, which the IR repair stage had reinforced over the
south band and the spine's column but not over the north band.

The IR repair stage of L4 added 30 M8 and M9 straps with 422 vias in the north band's window
(62.85 to 178.85 um by 218.71 to 296.19 um), and the north-west SRAM's drop fell below the other
SRAMs'. The worst VDD drop, 11.2 mV at the south-east staging SRAM, keeps 0.2 point of the top's
share. L4 is release 1.3's top. Its power at the virus load is 200.95 mW with the partitions, and
its flow timing and cells equal L2's, since the reinforcement adds no cell. The partition is that
of L1 in every layout.

L4's whole sign-off passed (``signoff run signoff/pme_1ghz.toml --record``, which wrote the top's
figures into ``runs/signoff.csv``): setup +59.9 ps (``link_req_ready`` to the copy engine's
``output_page[27]``), hold +20.3 ps at SS and +7.0 ps at FF (a scan shift path between two of the
copy engine's ``output_page`` registers), port skew 33.0 ps, 22,271 placed cells, no router or DRC
violation, and the faults check saw ``copies_nothing`` fail the bench.

Not checked here: the group placement rules of the staging channels (off the clock buffers'
sites and outside the edge-strap bands) are measured in this record for L1's clock buffers, not by
the spare check, which judges reach, hold and connections only.
