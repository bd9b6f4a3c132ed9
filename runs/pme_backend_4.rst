Top back end 4: partition pins on M4, slew margin and a reinforced grid
=======================================================================

Both levels were rebuilt from the current RTL (``make backend-pme``, which builds the partition
first) four times, as the fixes below went in one by one.

Pins of the flipped partitions
------------------------------

The partition had its pins on M4 and M6. The top's M4 tracks lie at 12 nm plus a multiple of
48 nm and its M6 tracks at 16 nm plus a multiple of 64 nm, and a copy flipped about x puts a pin
at its own y plus the partition's height less the pin's offset. For M4 the south copies are on
track where that sum is 24 nm past a multiple of 48, for M6 where it is 32 nm past a multiple of
64. The first set of values (24, 72, 120, 168 nm modulo 192) and the second (32, 96, 160 nm)
never meet, so 165 M6 pins of each south copy were off their tracks.

Every pin of the partition is now on M4, on every other track, between 1.5 and 43.8 um up its
east edge (384 ports). The north copies (R0, MY) start at a multiple of 48 nm, and the south copies
(MX, R180) 36 nm past one for the 142.020 um partition, which puts every pin on an M4 track of
the top. The partition's M5 tracks also meet the top's over the pins (west copies start at a
multiple of 48 nm, mirrored copies end 24 nm past one). The floorplan check passed unchanged at
both levels.

Slew and port buffers
---------------------

Repair keeps 10% of each slew limit in hand and runs once more after hold repair, which had put
``hold6376`` on a long wire. Once that was in, sign-off found ``presetn`` driving logic with no
buffer: placement had buffered the port, ``buffer_ports`` then left it alone, and the buffer
removal of setup repair took that buffer out. The buffers that placement put on ports (649 of
them) are now held through the repairs.

Grid reinforcement
------------------

The static drop on the layout with M4 pins (layout A) failed the top's share of 1.8%::

  fail drop/VDD: 2.3924 % (at most 1.8), 16.7 mV at u_slice3 (204.798, 74.184)
  fail drop/VSS: 1.945 % (at most 1.8), 13.6 mV at u_slice2 (204.798, 221.664)

Sign-off feeds each partition's current (26.71 mW) into its supply pins at the partition's middle,
so the current runs along the M6 pins to the nearest M7 strap and up to M8 and M9. The cells on
the keep-out's north edge dropped 16.3 mV on VDD, since the keep-out's bump is missing.

The power grid step now adds a strap of 1.2 um in every gap between two M8 straps and two M9
straps, of the rail of the strap south or west of the gap, with vias to every M7, M8 and M9 strap
of that rail that it crosses. Over the partitions the M7 straps also run at 5.4 um, half the
core's pitch. The windows went in one at a time, each where the last layout dropped most:

* C: around the keep-out out to the four nearest VDD bumps, and over each partition,
* D: and a column two bumps wide along the staging channels, over the whole height,
* E: and the south band out to the VDD bumps at its corners.

The first try at C used straps of 1.6 um, 0.9 um from the grid's straps, and also put vias on
crossings that the grid had left bare. Its final check found 3,424 markers (3,094 of cut spacing
on V7 at the partitions' edges, 188 and 142 of wide-metal spacing on M8 and M9), so the straps
are 1.2 um wide, 1.1 um from the grid's, and only crossings with a new strap get vias.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - A: M4 pins
     - C
     - D
     - E
   * - router violations / final check markers
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - routed setup SS (ps)
     - 70.5
     - 65.8
     - 65.5
     - 65.5
   * - routed hold SS / FF (ps)
     - 36.5 / 16.2
     - 48.0 / 16.0
     - 48.0 / 16.0
     - 48.0 / 16.0
   * - flat skew SS / FF (ps)
     - 74.3 / 47.0
     - 81.1 / 61.8
     - 81.8 / 62.4
     - 81.8 / 62.4
   * - flat setup SS (ps)
     - 113.3
     - 65.0
     - 64.9
     - 64.9
   * - flat hold SS / FF (ps)
     - 36.5 / 16.2
     - 47.8 / 16.0
     - 47.8 / 16.0
     - 47.8 / 16.0
   * - cells / cell area (um2)
     - 27,339 / 3,626.1
     - 28,592 / 3,727.2
     - 28,592 / 3,727.2
     - 28,592 / 3,727.2
   * - IR drop VDD / VSS (%)
     - 2.39 / 1.95
     - 1.98 / 1.50
     - 1.87 / under 1.8
     - 1.76 / 1.21
   * - worst VDD drop (mV) and place
     - 16.7, ``u_slice3``
     - 13.9, ``output199``
     - 13.1, ``output199``
     - 12.3, keep-out's north edge

Layout B, with the first straps, is left out. Its flat skew at SS was 102.5 ps, with every port
buffer held rather than those of placement alone, and setup repair leaned on the clock tree. In
C the partitions dropped 8.2 to 9.4 mV on VDD (from 11.8 to 16.7) and the keep-out's north edge
12.6 mV, while the south end of the staging channel, where the local-write bus's output buffers
sit at (123.9, 1.4) um, had become the worst place. Layouts D and E differ only in their M8 and
M9 straps, and their timing figures are the same. The IR figures come from sign-off runs whose
limits leave out the counter SRAMs' power (top sign-off 2). The maps of A and E are
``doc/images/pme_ir_before.png`` and ``doc/images/pme_ir_after.png``.
