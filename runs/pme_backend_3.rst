Top back end 3: clock skew across the hierarchy
===============================================

The first routed layout (back end 2) was timed flat, with both levels' routed netlists linked into
one design and each partition copy given the partition's own SPEF (``make flat-pme``). The skew
within ``clk_core`` is taken over the late arrivals at every register and macro clock pin of the
clock, 18,020 pins, with the derates of the sign-off constraints.

Diagnosis
---------

At SS the pins fell into three groups::

  flat: ss top, 4416 clock pins, early 425.5 to 473.0, late 488.4 to 539.5
  flat: ss partition, 13596 clock pins, early 393.9 to 436.9, late 457.5 to 506.6
  flat: ss sram, 8 clock pins, early 477.9 to 512.7, late 542.6 to 580.3
  flat: ss clk_core skew 122.8 late, 118.8 early, over 18020 clock pins

Two causes stood out.

* Each staging SRAM hangs on the register tree through a buffer of its own, which took the master
  of the nearest leaf buffer (BUFx4). On the SRAM's 25 fF clock pin that buffer took 105 ps, and its
  edge at the pin was 79 ps. The SRAMs were clocked up to 40 ps after the latest top register.
* The tree fed each partition's clock pin early by the insertion delay of the partition's view, and
  the partition's registers came out 30 to 45 ps before the top's own.

Fix
---

The SRAMs' clock buffers take the root's cell (BUFx16f), and each partition's clock pin gets one
more buffer (BUFx4) after the tree, kept from later repairs. The back end then ran again from the
tree.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - SRAM buffers
     - and partition buffers
   * - flat skew SS / FF (ps)
     - 122.8 / 65.8
     - 101.8 / 65.1
     - 64.6 / 55.1
   * - flat setup SS (ps)
     - 72.2
     - 88.8
     - 121.4
   * - flat hold SS / FF (ps)
     - 11.4 / 14.0
     - 12.0 / 6.4
     - 28.5 / 14.2
   * - routed setup SS (ps)
     - 72.2
     - 63.2
     - 138.6
   * - routed hold SS / FF (ps)
     - 32.0 / 14.9
     - 45.4 / 17.1
     - 32.1 / 15.1
   * - cells / cell area (um2)
     - 30,072 / 3,815.2
     - 27,515 / 3,634.9
     - 29,177 / 3,750.4
   * - router violations
     - 4,938
     - 3,743
     - 4,716

The router's checker found 4,717 violations on the filled layout, all at the flipped partitions'
pins (back end 2). The flat figures leave out the 10% derate of the counter SRAMs, which only the
partition's constraints set.
