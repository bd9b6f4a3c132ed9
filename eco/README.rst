Changes on released layouts
===========================

Release 1.1 adds the BIST interlock (Specification, section BIST interlock) to the released top as
a functional ECO. The sources in ``rtl/`` and ``tb/`` and every flow script stay those of release
1.0, so that ``make`` still rebuilds the released database. This folder holds what the ECO adds.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``bist_interlock.patch``
     - the change to the top's RTL (``pme.sv``, ``commit_control.sv``) and to the testbench and
       its run list, for ``patch -p1``
   * - ``release_1.0.sha256``
     - digests of the released DEF and GDS of both levels and of the top's layout after its IR
       repair stage, written by ``scripts/layout_digest.py --write`` from a clean rebuild at commit
       77ff9ad, whose build inputs are those of release 1.0 (commit 6d89dc2). Its files equal
       those of sign-off 4, whose DEFs the release run matched byte for byte. The GDS times of
       writing are taken as zero.
   * - ``release_1.1.sha256``
     - digests of release 1.1's final DEF and GDS of the top, which the 1 GHz grade's ``frozen``
       checks start from, checked in ``make signoff`` before the grade is built
   * - ``release_1.2.sha256``
     - digests of release 1.2's final DEF and GDS of both levels (the 1 GHz grade at commit
       80f4188), from a clean build at that commit with ``make backend-pme_slice backend-pme eco
       backend-grade``, which a second clean build on another machine matched
   * - ``release_1.3.sha256``
     - digests of release 1.3's final DEF and GDS of both levels (the 1 GHz grade with spare
       cells), which its next metal change starts from; ``make signoff`` checks the rebuilt grade
       against them (``grade-release-1.3-layouts``) and shows the check failing on a changed DEF
       (``grade-test-release-1.3-layouts``)

   * - ``error_flag.patch``
     - release 1.4's change, applied after ``bist_interlock.patch``: the transfer-error flag in
       ``apb_regs.sv`` and its cases in the testbench and its reference model
   * - ``release_1.4.sha256``
     - digests of release 1.4's final DEF and GDS of the top (``pme_flag/``), from a build of
       the working checkout that a second build in another folder matched; ``make signoff``
       checks the rebuilt change against them (``grade-release-1.4-layouts``) and shows the check
       failing on a changed DEF (``grade-test-release-1.4-layouts``)
   * - ``sram_clock_gate.patch``
     - release 1.5's change, applied after ``bist_interlock.patch``: a clock gate in front of each
       counter SRAM (``counter_sram.sv``, ``pme_slice.sv``) and each staging SRAM
       (``staging_sram.sv``, ``staging_buffer.sv``), opened by the macro's chip enable or by
       ``test_enable``; no bench file changes
   * - ``release_1.5.sha256``
     - digests of release 1.5's final DEF and GDS of both levels (``build/pnr_lp/``), checked by
       ``lp-grade-release-1.5-layouts`` and seen to fail on a changed DEF
       (``lp-grade-test-release-1.5-layouts``)

``make eco`` copies ``rtl/``, ``tb/`` and ``design.json`` to ``build/eco/src/``, applies the patch
there, and writes ``build/eco/design.json``, which names the patched files in the copy and every
other file in place. It synthesizes the patched top into ``build/eco/synth/pme/``, the netlist
that sign-off proves the ECO against. It then compares the rebuilt release layouts with the
digests and stops on any difference, before the ECO stage reads ``build/pnr/pme/5_power.odb``.

The ECO stage (``flow/pme/eco.tcl``) places seven gates in free sites beside the pins they join,
moves no other cell, routes the 14 nets that they cut or join, and saves ``5_eco``. The flow's
finish (``flow/pme/finish.tcl``) then fills, checks and extracts it as for release 1.0, and
``build/pnr/pme_eco/`` holds the GDS, views and constraints. ``signoff/pme_eco.toml`` signs it off
against the top's limits, with the layout before fill as its frozen start.

``make handoff`` writes the 1.1 views, with the top from the ECO. ``make handoff
HANDOFF_TOP=build/pnr/pme`` writes those of release 1.0.

Release 1.4
-----------

Release 1.4 adds the transfer-error flag, ``STATUS`` bit 4 (Specification, section Release 1.4),
in metal alone on release 1.3's final top. ``make flag-sources`` applies ``bist_interlock.patch``
and then ``error_flag.patch`` to a copy of the sources in ``build/eco_flag/src/`` and writes the
grade's design file ``build/eco_flag/design_1ghz.json``. ``make eco-flag`` synthesizes the patched
top at 1.000 ns into ``build/eco_flag/synth/pme/``, the netlist that sign-off proves the change
against, checks the grade's layouts against ``release_1.3.sha256``, and runs the change in
``build/pnr_1ghz/pme_flag/``:

- ``flow/pme/flag_eco.tcl`` reads release 1.3's ``6_final.odb``, finds the seven released nets
  that the flag taps or cuts and checks their drivers and loads, wires eight spares of the
  ``east_channel`` group with their holds lifted and set again, all within an incremental session
  of the global router, which then routes the 17 nets that the edits touch. It writes the changed
  netlist with those nets unrouted, their guides, ``used_spares.txt`` and ``changed_nets.txt``.
- ``flow/pme/flag_route.tcl`` reads that DEF, turns every other net's wires into special wires and
  lays the changed nets alone along their guides, and ``flow/lib/splice_nets.py`` copies their
  wiring into the changed DEF.
- ``flow/pme/flag_finish.tcl`` reads the result, holds the spares again, checks placement, supplies,
  routing and antennas, and writes ``6_final`` with its netlist, parasitics and timing reports; the
  GDS merge follows.

No cell is added, removed, moved or resized, and no placement, repair, clock-tree or fill step
runs. ``signoff/pme_1ghz_eco.toml`` signs release 1.4 off, ``make grade-own-checks-flag`` runs the
own checks on it, and ``make handoff-grade-eco`` writes its views in ``build/handoff_1ghz_eco/``.

Release 1.5
-----------

Release 1.5 is a new layout of both levels rather than a change on a released layout
(Specification, section Release 1.5). ``make lp-sources`` copies the sources to ``build/eco_lp/src/``,
applies ``bist_interlock.patch`` and then ``sram_clock_gate.patch``, and writes the design files of
both levels at 1.176 ns (``build/eco_lp/design_lp.json`` and ``pme_slice_lp.json``), in which the
partition's own files come from the copy as well. ``make backend-lp`` synthesizes and lays out both
levels from that copy in ``build/synth_lp/`` and ``build/pnr_lp/``, once release 1.0's and 1.1's
layouts are seen to equal their digests, because it takes their pins.

Release 1.6
-----------

Release 1.6 is a derivative with counters for 4,096 pages per slice, laid out in outlines of its
own (Specification, section Release 1.6). ``make pages-sources`` copies the sources to
``build/eco_4k/src/``, applies ``bist_interlock.patch``, ``sram_clock_gate.patch`` and then
``pages_4k.patch``, which changes the counter RTL, the bench, its stuck-bit run, the SRAM model
that the copy's design file and bench name, and the gate-level BIST's file lists, and writes the
design files of both levels (``design_4k.json`` and ``pme_slice_4k.json``). The partition's design
file is not in the copy, so there ``fakeram_256x128`` replaces ``fakeram_256x64`` and the bench
takes the patched copy's runs as the file is written. A file whose content the patches leave as it was keeps its
date in the copy, so that a new bench patch does not remake the layouts. ``make backend-4k`` lays
out both levels from that copy in ``build/synth_4k/`` and ``build/pnr_4k/`` and takes no layout of
an earlier release.
