Partition sign-off 1 at eight table entries
===========================================

The partition was rebuilt from synthesis to GDS and views at commit 4a524ec (``make
backend-pme_slice`` in a separate build folder) and signed off in full (``signoff run
signoff/pme_slice.toml -D pnr=... -D synth=...``). Of the checks that apply, 25 passed and
three failed.

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed
           fail synth/test=bist_fault...: BIST with a stuck bit: BIST_CTRL 00000200
   FAIL  mutants      fail all: 63.333 % (at least 85), 19 of 30 caught
   ERROR record       runs/signoff.csv has no row for pme_slice

The stuck-bit run found no fault at gate level because the SRAM model matched its instance by
path, and the flattened netlist names the macro by an escaped identifier. The models now drop
escapes before matching (commit aff252c). The mutants that survived change the counter ways'
state (replacement, decay, the way updates after commit, abort and retire) and the start order
of waiting entries, which the bench does not yet observe. They call for new bench cases. The
record row is written once the run passes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (ps)
     - 144.0 / 246.9 / 306.1
   * - hold slack, SS / TT / FF (ps)
     - 17.9 / 12.2 / 6.9
   * - clock skew, port skew, clock slew at TT (ps)
     - 28.3, 11.7, 38.1
   * - placed cells, cell area
     - 19,643, 2,751 um2
   * - power at the virus load
     - 26.7 mW (21.8 mW of it the SRAMs' stated power)
   * - static IR drop
     - 0.31% (limit 0.6%)
   * - router violations, DRC markers outside stock rules
     - 0, 0
   * - coverage, lines and branches
     - 96.7%, 95.5%

Hold at FF is the thinnest figure. Power and IR drop rest on the SRAMs' stated power and on a
typical-only SRAM view, so they are estimates.
