Rebuild 2: make signoff after the bench's endpoint and BIST checks
==================================================================

After the bench's endpoint and MMU were brought to their documented rules (review finding R20)
and the bench began to check the length of a BIST run, a fresh clone of commit 7e99e2d ran
``make signoff`` with an empty ``build/``. It took 23 min 51 s, beside a CI run of the same
commit, and ended ``ci: 4 passed, 0 failed``. The RTL, constraints and flow are those of
rebuild 1, and both levels again came out with the same layouts and figures, and both
``record`` checks passed, 19 of 19.

.. code-block:: text

   PASS  goals        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS pme_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  goals        7 of 7 items passed
   OPEN  power        0 of 1 items passed
   OPEN  ir           0 of 1 items passed
   SIGNOFF OPEN pme (not signed off): 28 passed; open: power, ir; not applicable: lock, frozen,
   antenna, faults

.. list-table::
   :header-rows: 1

   * - figure
     - rebuild 1
     - rebuild 2
   * - mutants caught, partition (all, control)
     - 100%, 95%
     - 100%, 100%
   * - mutants caught, top (all, control)
     - 96.7%, 100%
     - 96.7%, 100%
   * - coverage, partition (lines, branches)
     - 99.62%, 98.64%
     - 99.62%, 98.64%
   * - coverage, top (lines, branches)
     - 99.15%, 98.62%
     - 99.15%, 98.62%
   * - bench figures
     - 2000, 6, 128, 2876 to 6404 ns
     - the same
   * - goals
     - die size not yet a goal
     - die of each level equal to the frozen outline
   * - flat timing, every mode
     - setup +64.9 ps at SS, hold +16.0 ps at FF, skew 81.8 ps
     - the same

The partition's control-logic mutant that used to survive shortened the wait before March C- and
ended every BIST run two edges early. The specification now states the length of a run from the
pin (2,578 edges), and the bench's ``bist`` and ``bist_fault`` runs catch it. The top's one
survivor flushes the staging BIST's compare pipeline in one cycle instead of three. It is listed
in the bench's known misses, because no use of the BIST that the documents allow shows a
difference at the ports: the slices end the run about 1,930 edges later, the staging fail bits do
not pass through the flush, and the copy engine cannot use the staging SRAMs during a run.
