Top sign-off 3: the top rebuilt after the ready outputs were gated with their reset
===================================================================================

Review finding R25 changed two lines of the top's RTL (commit edaf2dc): the access ports' and
``link_rsp``'s ready outputs are now ANDed with their unit's reset. Synthesis maps the top
differently after it, and the top was rebuilt from a clean checkout twice. Rebuild 3 (commit
c11d9bd, ``make signoff`` and ``make handoff``) passed everything but the top's ``record`` check,
which found two figures moved past 2% of ``runs/signoff.csv``:

.. code-block:: text

   fail setup_slack_ns: 0.12645, recorded as 0.062512 (within 0.0235)
   fail synth_cells: 15165, recorded as 14610 (within 292)

A clone of commit 98f429e then built both levels (``make backend-pme_slice backend-pme``) and ran
``signoff run signoff/pme.toml --record``, which wrote the new figures to ``runs/signoff.csv``.
Its layout is identical to that of rebuild 3. Its ``levels`` check failed only because the
partition's own sign-off had not been run in that clone; rebuild 3 and rebuild 4 run it first.

.. list-table::
   :header-rows: 1

   * - figure
     - top sign-off 2
     - top sign-off 3
   * - synthesized cells (sign-off's count)
     - 14,610
     - 15,165
   * - placed cells
     - 28,592
     - 27,836
   * - setup at SS
     - +62.5 ps
     - +126.5 ps
   * - hold at SS, FF
     - +47.3 ps, +14.6 ps
     - +28.5 ps, +15.4 ps
   * - port skew (limit 58.8 ps)
     - 53.5 ps
     - 33.1 ps
   * - clock skew at the top's registers
     - 79.5 ps
     - 58.8 ps
   * - flat ``clk_core`` skew at SS, FF
     - 81.8 ps, 62.4 ps
     - 76.9 ps, 43.4 ps
   * - flat setup at SS, hold at FF
     - +64.9 ps, +16.0 ps
     - +130.9 ps, +14.9 ps
   * - SLVT share of the top's cells
     - 0.78%
     - 4.33%
   * - utilization on the frozen outline
     - 51.97%
     - 52.08%
   * - static drop, VDD and VSS (without the locked SRAM line)
     - 1.757%, 1.207%
     - 1.763%, 1.206%
   * - power at the virus load (the same)
     - 172.9 mW
     - 172.7 mW

The synthesized area moved by 0.2% (14,441.7 to 14,473.8 um2 with the SRAMs), while the cell
count moved by 3.8%, so the mapping changed rather than the logic. On the frozen outline the top
would need a spine of 96.57 um at 52%, against the 96.336 um frozen, and the floorplan check
passed at 52.08%. The routing step's global route left 171 gcells over the adjusted capacity,
again all in the north staging channel at the keep-out (``doc/images/pme_congestion.png``).
The IR figures come from the scratch configuration without ``macro_mw.fakeram_256x64``, as in
top sign-off 2, on the layout of rebuild 3, and the maps in ``doc/images/`` are redrawn from it.
