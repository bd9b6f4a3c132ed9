Top mutant 12: the staging BIST's flush
=======================================

The mutation check of the top leaves one of 30 mutants uncaught (29 of 30, 96.7%; 20 of 20
control mutants, one of them proved equivalent), both at commit 90f26d4 and with the bench of
commit 014379a (``signoff run signoff/pme.toml --only mutants``). Mutant 12 inverts the match of
``if (!address_done)`` in ``mbist_staging``, in the logic of its flush count.

What the mutant does
--------------------

The count is loaded only when ``address_done`` is false in the last March element. That element
only reads, and ``address_done`` is always true there, so the count is never loaded. The flush
then lasts one cycle instead of three, and the staging BIST's done rises, and its busy and SRAM
select fall, two edges early.

Why no allowed use shows it
---------------------------

* ``mbist_control`` ends a run only when every slice is done as well. The counter SRAMs finish
  about 1,930 cycles after the staging SRAMs and the fail flag is updated in every cycle, so
  ``mbist_done``, ``mbist_fail``, ``BIST_CTRL`` and ``BIST_FAIL`` are the same with the mutant.
* In the two cycles the wrappers pass the functional inputs instead of the BIST's idle ones.
  Without copy traffic their enables are low, and only the idle address pins differ. A copy needs a
  migration that holds a frame, and the Interface document (section Test and BIST) forbids a BIST
  start while a migration holds a frame and asks for a core reset before mission traffic after a
  BIST.

Runs that confirm it, on scratch copies with the mutation applied by hand (not committed):

* A fault model that corrupts only the last read of word 63 of staging SRAM 5 gives the same
  result with and without the mutant. The staging done rises at 1,315 ns with the mutant and at
  1,318 ns without it, the fail flag is set at 1,318 ns in both, and the pins report the fail at
  3,589 ns in both, with ``BIST_FAIL`` bit 21.
* A stuck bit in staging SRAM 3 passes the bench's ``bist_fault`` case with and without the
  mutant.
* A frame pushed during a run while a page waits, which the documents forbid, starts a copy. Both
  designs then commit the page with wrong data (116 bench errors each). The mutant only writes
  two more beats. This is the only difference at the ports that was found.

The specification (Memory BIST) now says what the flush is for and how a tester would see it
fail: only if the staging SRAMs finished last, as a fault of the last two reads missing at the
done edge. The mutant stays listed in the bench's Known misses with that reason. No new check was
added, so none had to be seen to fail.

A weakness found on the way: a frame pushed during a BIST while a page waits starts a copy whose
data the BIST overwrites, and the page is committed with that data. Only the documented rule of
use prevents it.
