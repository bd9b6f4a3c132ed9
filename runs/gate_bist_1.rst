Gate BIST 1: memory BIST on the routed netlists of both levels
==============================================================

The memory BIST was simulated on the routed netlists of rebuild 4, which are the layouts of
commit 7064cee (``6_final.v`` of ``pme_slice``, MD5 95073bfd, and of ``pme``, MD5 39f3fe2f, whose
netlist holds the partition four times). The benches are those of commit baaf36d, run by
``make gate-bist test-gate-bist`` with ``PNR_DIR`` set to the rebuild's ``build/pnr``. The netlists
run without timing, from X, on the kit's cell models, with the behavioural SRAM models of the
testbench. ``scan_en`` is 0 throughout. The documents give no level of ``test_mode`` for the
BIST, so every run is made at 0, as in mission use, and once more at 1.

Runs
----

The partition's run is started from its ``bist_start`` port with a one-cycle pulse, as the top
sends it, and a second pulse 1,000 edges later, which must be ignored. Its ``bist_done`` must rise
at edge 2,573 counted from the edge at which the slice's input register takes the start: the
2,578 edges of the Specification, section Memory BIST, less the synchronizer, the top's start
register, the top's input register for the slice's done and the ``mbist_done`` register.

The top's run starts after both resets, once ``STATUS`` bit 0 is low and ``access0_ready`` is
high. It writes ``BIST_CTRL`` bit 0, polls ``BIST_CTRL`` until bit 9 is set, and then raises
``mbist_start`` for 16 cycles, and again at edge 1,000, which must be ignored. ``mbist_done`` must
rise at edge 2,578 of the pin run.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - done
     - result
     - simulation
   * - ``pme_slice``
     - no fault
     - edge 2,573, busy for 2,571 edges
     - ``bist_fail`` 0000
     - 0.5 s
   * - ``pme_slice``
     - no fault, ``test_mode`` 1
     - edge 2,573
     - ``bist_fail`` 0000
     - 0.5 s
   * - ``pme_slice``
     - bit 5 of counter SRAM 2 stuck at 1
     - edge 2,573
     - ``bist_fail`` 0100, as expected
     - 0.6 s
   * - ``pme``
     - no fault
     - pin run edge 2,578; register run 2,545 edges after the ``pclk`` edge that completed the write
     - ``BIST_CTRL`` 0x200, ``BIST_FAIL`` 0, ``mbist_fail`` 0 after both runs
     - 1.8 s
   * - ``pme``
     - no fault, ``test_mode`` 1
     - the same
     - the same
     - 1.7 s
   * - ``pme``
     - bit 5 of counter SRAM 2 of ``u_slice2`` stuck at 1
     - the same
     - ``BIST_CTRL`` 0x600, ``BIST_FAIL`` 0x400, ``mbist_fail`` 1 after both runs
     - 1.7 s
   * - ``pme``
     - bit 200 of staging SRAM 5 stuck at 0
     - the same
     - ``BIST_CTRL`` 0x600, ``BIST_FAIL`` 0x200000, ``mbist_fail`` 1 after both runs
     - 1.7 s

Every run passed. The access ports were low in every sample while the BIST ran, and no BIST
output or ready was unknown after the reset had acted. ``make gate-bist-pme_slice`` took 2.4 s,
``make gate-bist-pme`` 7.8 s and ``make test-gate-bist`` 36 s, so both join the own checks.

.. code-block:: text

   pin run: mbist_done rose at edge 2578, expected 2578
   pin run: BIST_CTRL 00000600, BIST_FAIL 00000400, mbist_done 1, mbist_fail 1
   gate bist pme stuck_counter: PASS

Failing cases
-------------

``make test-gate-bist`` runs each stuck bit without its expected map, and copies of a netlist in
which the D pin of one flop is tied, left open or delayed by an added register. Each of the 20
cases failed with the error named:

.. list-table::
   :header-rows: 1

   * - input
     - error seen
   * - partition, stuck bit
     - ``bist_fail 0100, expected 0000``
   * - partition, ``start_bist`` delayed
     - ``bist_done rose at edge 2574, expected 2573``
   * - partition, ``start_bist`` low
     - ``bist_done not high 4000 edges``, ``bist_busy high for 0 edges``
   * - partition, ``u_mbist.done`` low, high, open
     - done low after the end; done high after the reset; outputs unknown in 4,030 samples
   * - partition, ``acc_ready`` low, high
     - ``acc_ready not high 600 cycles after the reset``; ``acc_ready not low in 2571 samples``
   * - top, stuck bit
     - ``BIST_CTRL 00000600``, ``BIST_FAIL 00000400`` and ``mbist_fail 1`` against no fault
   * - top, first stage of the ``mbist_start`` synchronizer delayed
     - ``pin run: mbist_done rose at edge 2579, expected 2578``
   * - top, ``u_mbist_control.done`` low, high, open
     - bit 9 and ``mbist_done`` never high; done high after the reset, never rising or falling;
       ``mbist_done`` unknown
   * - top, ``u_mbist_control.busy`` low
     - ``BIST_CTRL bit 8 never read high``
   * - top, access ready register low, high
     - ``access0_ready not high``; ``access ready high in 2481 samples`` (register run)
   * - top, ``pready``, ``pslverr``, ``prdata[0]``, ``core_in_reset``
     - transfers not ready; ``pslverr 1``; reads returning X; ``STATUS bit 0 still high``

A missing netlist and a simulator that ends without the bench's verdict also failed the run.

Not covered
-----------

* Timing. The netlists run with ``-nospecify`` and zero delay, so the at-speed BIST paths rest on
  the ``mbist`` mode of sign-off and of the flat timing.
* The SRAMs are the testbench's behavioural models, and only single stuck bits were injected, in
  one counter SRAM and one staging SRAM. Coupling, transition and address faults were not, and 21
  of the 24 fail bits of ``BIST_FAIL`` were never set.
* The length of the staging BIST, which ends before the counter BIST and is not seen at the
  ports, and the 2,575 edges of a register run, which count from an edge inside the core.
* A core reset during a run, a pin already high when the core reset ends, and mission traffic
  after the BIST with its second core reset.
* One phase of ``pclk`` against ``clk_core``, and a start from X only, with no random start state.
* The benches' own time limit and the runner's time limit were never reached.
