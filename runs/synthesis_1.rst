Synthesis 1: table size and cell counts
=======================================

Both levels were synthesized at the slow corner (``make synth``) with scan-ready flops, kept
registers and the instantiated clock gates, first with four migration-table entries per slice.
The partition came to 12,745 cells, about half of the 24,000 that the plan estimates. The
size was then measured at two and eight entries from scratch copies of the design package.

.. list-table::
   :header-rows: 1

   * - table entries
     - partition cells
     - partition registers
     - total (4 partitions and the top)
   * - 2
     - 11,693
     - 2,913
     - 61,838
   * - 4
     - 12,745
     - 3,074
     - 66,046
   * - 8
     - 14,569
     - 3,395
     - 73,342

The top's own logic came to 15,058 cells and 8 SRAMs against the planned 15,000. Each entry
costs about 520 cells, because the copied, redo and outstanding bitmaps belong to the slice's
one copying entry rather than to every entry (review finding R18). Eight entries come nearest
24,000, so ``MIG_ENTRIES`` was set to 8. No setting within 2 to 8 reaches the estimate, and the
total stays at about two thirds of the 111,000 placed cells that the requirements estimate. No
logic was added to close that gap. The outline was derived from the measured areas (placement 1).

After the fixes of the reset and retire logic the counts at eight entries are 14,738 cells for
the partition and 14,630 for the top (run of commit 44283f0, ``make synth``). SLVT cells are
under 1% at both levels.
