IR repair 1: hot spots at the virus load, before and after the IR repair stage
==============================================================================

The power grid stage now builds the grid as designed, and the IR repair stage on the routed
layout clears the hot spots (Specification, section Layers and power grid). Both maps of each
level come from one layout, the layouts of commit 90a19c8 built from a clean checkout: the
stage's own copy of the routed layout before its changes (``ir_before``) and the final layout.
Sign-off measured both at the virus load, ``signoff run ... --only power,ir -D layout=ir_before``
for the first and the whole sign-off run for the second (``make ir-maps``).

Before the stage the worst drops sat at the SRAM clock buffers and at the port buffers on the
top's north and south edges. The clock tree step places each SRAM clock buffer at its macro's
clock pin, in the strip beside the macro where the core's M5 straps stop short, so its current
runs along the M2 rails to the next strap. At the top the drop of the designed grid also exceeds
the share over the staging channels and the partitions' feed points, because the keep-out has
lost its bump and the bumps of one rail stand 100 um apart along a row.

.. code-block:: text

   pme_slice before  drop/VDD 0.504 % (at most 0.6), 3.53 mV at g_bank[0].g_sram[0].u_sram.u_ram_clock_buffer (19.71, 117.45)
   pme_slice after   drop/VDD 0.40129 % (at most 0.6), 2.81 mV at g_bank[0].u_counter.sram_write_data[47]$_DFFE_PP_ (20.061, 117.45)
   pme before        drop/VDD 2.1799 % (at most 1.8), 15.3 mV at output559 (130.464, 2.43)
   pme after         drop/VDD 1.6334 % (at most 1.8), 11.4 mV at output559 (130.464, 2.43)

The stage moved the four counter SRAM clock buffers of the partition and the eight staging SRAM
clock buffers of the top, 1.9 to 5.8 um each, to sites 4.4 to 5.4 um from their pins, and routed
their nets again (8 and 10 nets). At the top it then added the straps and vias of the four
windows: 46 straps and 1,055 vias about the keep-out, 40 and 387 along the staging channels, 34
and 578 over the south band, and 41 or 42 straps and 858 to 867 vias over each partition.

.. list-table:: worst static drop at the virus load (partition 26.71 mW, top 171.4 mW with its partitions)
   :header-rows: 1

   * - level
     - rail
     - before
     - after
     - place after
     - share
   * - ``pme_slice``
     - VDD
     - 0.504%
     - 0.401%
     - register beside counter SRAM 0's clock pin (20.06, 117.45)
     - 0.6%
   * - ``pme_slice``
     - VSS
     - 0.491%
     - 0.388%
     - hold buffer at the same corner (19.49, 117.18)
     - 0.6%
   * - ``pme``
     - VDD
     - 2.180%
     - 1.633%
     - output buffer on the south edge (130.46, 2.43)
     - 1.8%
   * - ``pme``
     - VSS
     - 1.672%
     - 1.536%
     - input buffer on the north edge (118.29, 294.84)
     - 1.8%

The whole block's worst drop is the sum of the two levels along the path from bump to cell. At
1.25 times the virus power it is (0.401 + 1.633) x 1.25 = 2.54% on VDD and
(0.388 + 1.536) x 1.25 = 2.41% on VSS, against the requirements' 3%.

After the stage, on the layouts that sign-off passed (partition and top sign-off of commit
90a19c8, and the own checks of the same run): setup at SS +125.3 ps in the partition and
+130.1 ps at the top, hold +22.6 ps and +5.1 ps at the worst corner, port skew 12.4 ps and
32.4 ps against 58.8 ps, flat timing across the hierarchy +75.9 ps setup at SS and +7.3 ps hold at
FF in every mode, ``clk_core`` skew 51.4 ps at SS and 32.6 ps at FF against 100 ps, and no router
or DRC violation. The stage's own estimate moved the top's setup from +79.6 to +78.6 ps and its
hold at SS from +29.5 to +24.9 ps, with hold at FF unchanged at +7.3 ps.

What limits the drop now: at the top, the port buffers on the north and south edges stand 75 um
from the nearest bump of their rail, and the drop there lies on the lower layers, which the stage
does not add to, since its straps go on M8 and M9 alone, where no signal is routed. The
partition's worst cells stand in the 2 um beside the counter SRAM, where its M5 straps stop; a
strap there would cut the routed M5 and M6 signal wires, and the partition keeps a third of its
share. The buffers were not split: each feeds one clock pin and draws about 17 uW at the virus
load, so a split would not lower the local current.

The maps are ``doc/images/pme_slice_ir_before.png``, ``pme_slice_ir_after.png``,
``pme_ir_before.png`` and ``pme_ir_after.png``, redrawn from these runs; the earlier records
that name the top's maps describe the maps of their own layouts.
