Sign-off 4: both levels pass on the layouts of commit 90a19c8
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone, first at commit 41faea3 and then,
after the fix below, resumed at commit 90a19c8, which rebuilt the top from its floorplan on. The
partition was built once, from its synthesis on. Both levels passed and their figures were
written to ``runs/signoff.csv`` (commit a885854). The run took about 47 minutes in all.

.. code-block:: text

   SIGNOFF PASS pme_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pme: 29 passed; not applicable: lock, frozen, antenna, faults, record
   flat: func_ss clk_core skew 51.4 late, 52.3 early, over 18085 clock pins (limit 100.0)
   flat: func_ss setup wns 75.9 tns 0.0
   flat: func_ff hold wns 7.3 tns 0.0
   block with 4 partitions: 1168 SLVT of 99845 placed cells, 1.17%
   === own-checks passed in 88 s
   ci: 4 passed, 0 failed

Record is not applicable in a recording run, and lock in a clone with no locked copies beside it.

Violations that the changes brought
-----------------------------------

* At commit 41faea3 the top's route stage stopped: the incremental update of the repaired global
  route left 3 gcells 1 track over capacity at the keep-out's corners. The partition of this
  build had its IR repair stage, whose timing views differ slightly from those of the trials, and
  the repair then differed. The fix is in the record Top congestion 1 (rows stopped 4 um short of
  the keep-out, placement density 58%, the repaired netlist routed afresh).
* Hold at FF at the top fell from +15.4 ps to +5.1 ps, on the input path from ``link_rsp_data[218]``
  to ``u_copy_engine.response_data[218]``, because hold repair now keeps 10 ps instead of 20 ps
  (record Top cells 1). It is met, with less margin than before.
* Before the IR repair stage the top's drop is 2.18% on VDD, over its share of 1.8%. The stage
  brings it to 1.63% (record IR repair 1). Sign-off judges only the final layout.

No other check failed. The router and the DRC deck found no violation at either level.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pme_slice``
     - ``pme``
   * - setup at SS (ps)
     - +125.3
     - +130.1
   * - hold at SS / FF (ps)
     - +44.1 / +22.6
     - +27.0 / +5.1
   * - port skew of ``clk_core`` at SS (ps, limit 58.8)
     - 12.4
     - 32.4
   * - power at the virus load (mW)
     - 26.71
     - 171.4, with the four partitions
   * - static drop VDD / VSS
     - 0.401% / 0.388%
     - 1.633% / 1.536%
   * - placed cells
     - 19,603
     - 21,433
   * - cell area (um2)
     - 2,755.8
     - 3,207.5
