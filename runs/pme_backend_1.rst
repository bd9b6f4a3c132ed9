Top back end 1: block pins off the top's tracks
===============================================

The clock tree and the repairs ran on the placed top (``make cts-pme``), reading the placement as
DEF against the routed partition's LEF and its SS and FF views, and ``make route-pme`` followed.

First attempt
-------------

Global routing passed, and detailed routing stopped before its first pass: 4,772 pins of the
staging SRAMs and of the partitions had no access point (the router's message is in the tools
folder's Log excerpts, section Top back end 1).

Two faults of the floorplan showed here.

* The staging SRAMs stood on the row step (0.27 um). Their M4 pins lie at a multiple of 48 nm from
  the macro's origin, so they meet the M4 tracks only where the macro's y is a multiple of 48 nm.
  They now stand on a 2.16 um step, as the counter SRAMs in the partition do.
* The south partitions are flipped about the x axis (MX and R180) and stood at a multiple of the
  192 nm track step, as the north ones do. Flipped, a pin at height p comes to y + H - p, and with
  H = 142.02 um every pin left its track. The south copies now stand 36 nm above the track step,
  which puts every M4 pin on its track.

No single offset also serves the M6 pins. The partition's M4 pins lie 12 nm past a multiple of
48 nm and its M6 pins 16 nm past a multiple of 64 nm, and a flip about x keeps both on tracks only
if 2 x 12 and 2 x 16 nm agree modulo 16 nm, which they do not. With the offset above, every M6 pin
of the south copies lies 8 nm off its track, inside its 32 nm width.

Second attempt
--------------

Detailed routing then stopped on the M6 pins of the south-west copy alone (``u_slice1``, FS):
164 of them had no access point.

The south-east copy (R180) had the same pins 8 nm off their tracks and was reached. Trials that
only ran pin access (global route and one pass of detailed routing on ``4_cts.odb``, with
``u_slice1`` moved) gave these results:

.. list-table::
   :header-rows: 1

   * - trial
     - pins without access
   * - west copies 192 nm further east
     - 164 M6 pins
   * - router told to move tracks to pins
     - 164 M6 pins
   * - a second set of M6 tracks at the pins' offset
     - 164 M6 pins
   * - y moved 8 nm, M6 pins on their tracks and M4 pins off theirs
     - 220 M4 pins
   * - x at 1.104 um
     - 164 M6 pins
   * - x at 1.112 um
     - none

An off-track M6 pin is reached only by a via up to M7, and only where an M7 track crosses the pin
16 nm inside its outer end, as it does at the east copies' x. The west copies now start at the
first x past the core edge where that holds (1.112 um). The floorplan check passes on the new
placement, and the channel between the partitions is 9.816 um.

Figures
-------

Setup and hold are at placement with estimated wires, after the repairs of the tree stage.

.. list-table::
   :header-rows: 1

   * - floorplan
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - cells
     - cell area (um2)
   * - as placed before
     - 35.1
     - 45.4
     - 20.0
     - 28,699
     - 3,732.0
   * - staging SRAMs and south copies moved
     - 52.5
     - 45.1
     - 20.0
     - 25,851
     - 3,551.8
   * - west copies at 1.112 um
     - 65.4
     - 22.3
     - 20.0
     - 28,299
     - 3,719.2

The pins of the flipped copies still constrain the routing, which the next record follows.
