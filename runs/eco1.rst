ECO 1: held extra-beat counts
=============================

ECO 1 changes what STATUS_EXTRA and STATUS_VIN [15:8] report, as a functional ECO on release
1.0's routed database (run 17, SHA-256 ``743e66f9``). A beat that a writer drops after the last
line of a waiting field now counts only if that field starts. This record covers the test, the
review, the ECO script's tries on run 17's build, and what was and was not run.

The failing test
----------------

Three slip cases with long fields (``tests/cases/slip_long_n2``, ``slip_long_n1`` and
``slip_long_vin``, played in ``core_reset`` by ``eco/eco1/tb.patch``) were written first and
run on release 1.0's RTL. ``core_reset`` failed with 8 errors, among them::

    ERROR  364784.1 ns STATUS_VIN 0x03003300, expected 0x03000000
    ERROR  442204.1 ns STATUS_EXTRA 0xe0603800, expected 0xe0003800
    ERROR  510164.1 ns STATUS_EXTRA 0x102030c0, expected 0x000000c0
    BENCH FAIL: 8 errors, first: STATUS_VIN 0x03003300, expected 0x03000000

Release 1.0 counted the extra beats of the fields that vin, n-1, n-2 and n-3 discard. With
``eco/eco1/rtl.patch`` every run of the patched bench passes (12 sign-off runs and six single
slip runs, 7.7 to 10.3 s together). A variant of the patch that drops the held count when the
field starts fails ``slip_long_n1`` and ``slip_long_vin``.

The review
----------

The changed parts of the specification and interface went to one reader with the requirements
only, before the RTL patch. The seven findings (two major: the held count was not said to clear
at the start, and a beat dropped in the start cycle had no outcome) are rows E1.1 to E1.7 of the
design review, with their fixes.

The first RTL patch added the held count, the counter and the dropped beat in one 9-bit sum. Its
path from the writer's line pointer through the field-end compare into the sum missed timing by
about 5 ns on the placed ECO, so the patch now forms both sums (with and without the beat) from
registers and lets the late drop select one.

The ECO script
--------------

``make eco1`` runs three steps on release 1.0's final database:

- ``eco/eco1/cones.py`` simulates release 1.0's final netlist and the patched copy's netlist on
  the same random values of registers, ports and macro outputs (1,024 values, a quarter each at
  one-probabilities of 1/2, 1/4, 3/4 and 15/16) and finds the registers of the five writers whose
  next state changed. It copies their new logic from the patched netlist down to nets that the
  released netlist already has, matched by value and by the registers they read.
- ``eco/eco1/eco.tcl`` locks every released cell, creates the new cells, connects them within the
  fanout limit, adds the new registers as scan flops on leaf nets of their clock, stitches them
  into the nearest chain, sweeps the logic that no register reads any more, places each new
  cell in fill space next to the cells it connects to (preferring places over which no released
  wire runs on Metal1 or Metal2), and repairs the new nets.
- ``eco/eco1/route.tcl`` takes up the released wires that run over a new cell, holds every other
  net as special wires (the trunk hold of ``flow/trunks.tcl`` applied to every routed net),
  routes the changed nets, repairs antennas, fills the rows and extracts in a process of its own.

Lines of the final try (try D below)::

    cones: 40 registers changed: u_vector_band.u_writer.extra_count[0]_reg ...
    cones: 40 registers added: u_vector_band.u_writer.held_extra[0]_reg ...
    cones: 797 logic cells to add, 103 released nets reused
    eco1: 88 cells removed with the logic that no register reads
    eco1: 845 new cells placed next to their neighbours, 1016 fill cells taken out
    eco1: 918 cells new, moved or changed, 1068 nets touched, 148 wires taken off
    eco1: 287 released wires over new cells taken up

Tries
-----

Each try ran on run 17's build. Timing before routing is the placement estimate of the edit
step; routed timing is the ECO's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 26

   * - Try
     - Change
     - Result
     - Cause
   * - first
     - Fill cells nearest each writer's centre taken out, the new cells legalized there by
       ``detailed_placement``.
     - Router at 876 violations after 8 iterations, stopped; setup -5.0 ns estimated.
     - New cells placed under held Metal2 wires; the legalizer scattered connected cells, and a
       9-bit sum sat behind the late drop.
   * - A
     - Only fill cells with no released wire above them taken out.
     - Router at 7 violations after 10 iterations; setup -8.3 ns estimated.
     - Free places were up to 150 um away, and legalization ignored connectivity. A released
       net matched a new one by simulation alone (an AHB decode that is almost always 0), which
       led to the value-and-support match and the biased values above.
   * - B
     - Each new cell placed by the ECO script next to its connected cells, in runs of fill
       cells, with a cost for wires above.
     - Router at about 700 violations after 20 iterations.
     - Packed new cells under held wires.
   * - C
     - As B, with places under a wire used only when no free place lies within 100 um, and the
       released wires over new cells taken up before routing (246).
     - Routed with 0 violations; setup -0.231 ns routed (writer n-1's extra count), hold +0.231
       and +0.061 ns.
     - The ripple carry of the 8-bit sum with the smallest cells; estimate 0.47 ns optimistic.
   * - D
     - As C, with the setup repair of the edit step at a 0.6 ns margin, and equal nets that no
       buffer drives preferred as connection points.
     - Routed with 0 violations; setup -0.157 ns at one endpoint, hold +0.258 and +0.061 ns.
     - The repair had strung 21 buffers (``rebuffer24227`` to ``rebuffer24247``) on a released
       net of writer n-3; they alone took 3.7 ns.
   * - D, fixed
     - ``eco/eco1/fix.tcl`` takes out every chain of three or more repair buffers on the routed
       database and routes the joined net again, with every other net held.
     - Setup +0.503 ns, hold +0.258 and +0.061 ns, 0 routing and 0 antenna violations.
     - This is the ECO that ``make eco1`` builds.
   * - E
     - As D, without buffers on released nets in the repair.
     - Stopped at routing; the estimate after repair was -0.378 ns.
     - The released drivers cannot reach the new loads unbuffered.

Before and after
----------------

Release 1.0 is run 17's sign-off; the ECO figures of try C are its full sign-off run, those of
try D are the ECO's own extraction (``build/eco1d/eco1.rpt``) and its sign-off run without DRC.

+----------------------------------+-------------------+-------------------+-------------------+
| Figure                           | Release 1.0       | ECO try C         | ECO try D, fixed  |
|                                  | (run 17)          | (sign-off run)    | (run 18)          |
+==================================+===================+===================+===================+
| Setup WNS, slow corner, ns       | +0.834            | -0.231 (2 ends)   | +0.503            |
+----------------------------------+-------------------+-------------------+-------------------+
| Hold WNS slow / fast, ns         | +0.272 / +0.063   | +0.231 / +0.061   | +0.258 / +0.061   |
+----------------------------------+-------------------+-------------------+-------------------+
| Router violations, antennas      | 0, 0              | 0, 0              | 0, 0              |
+----------------------------------+-------------------+-------------------+-------------------+
| Manufacturability rules          | 0                 | not run           | 0                 |
+----------------------------------+-------------------+-------------------+-------------------+
| Clock insertion / skew, clk slow | 2.149 / 0.470 ns  | not run           | 2.171 / 0.492 ns  |
+----------------------------------+-------------------+-------------------+-------------------+
| Utilization                      | 54.17%            | not run           | 54.35%            |
+----------------------------------+-------------------+-------------------+-------------------+
| cells_added / removed / moved    |                   | 886 / 88 / 0      | 897 / 88 / 0      |
+----------------------------------+-------------------+-------------------+-------------------+
| nets_rerouted                    |                   | 1,369             | 1,403             |
+----------------------------------+-------------------+-------------------+-------------------+

Try D's timing is the ECO's own extraction (``build/eco1d/eco1.rpt``). Its sign-off run without
DRC read setup +0.503 ns at the slow corner and hold +0.272 ns slow and +0.062 ns fast, and passed
``slack`` in both modes at every corner (36 of 36 items). The fast-corner hold path is release
1.0's.

The estimate of the ECO's size was written before the script's first full run finished, while
it was in global route, from the first cone copy (600 logic cells, 40 flops), the fanout and
repair buffers (about 30), the dead-logic sweep (37 cells) and the fill cells taken out: about
700 cells added, 40 removed and 0 moved (fill cells aside), and 860 nets rerouted (160 released
nets whose pins change and 700 new nets). The goals are twice that. The stricter net match
(value and registers read) that replaced the first one reuses less of the old counters, so 88
cells are removed, over the goal of 80, and the item stands in ``signoff/pending``.

Sign-off runs
-------------

Two runs of ``signoff run signoff/calw_me_eco1.toml`` were made on run 17's build.

Try C, the full run (out ``build/signoff/eco1_c``, before the ``[frozen]`` exceptions and the
ECO's goals were written), passed equivalence, RTL comparison, gate-level simulation, bench,
coverage, mutants, structure, crossings, placement, routing, antennas, grid, power, IR drop,
LVS, electrical and corners. It failed ``slack``::

    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.23127 ns (at least 0), u_writer_n1.extra_count[1]_reg/Q to u_writer_n1.extra_count[4]_reg/D; 2 of 15246 endpoints miss

and ``frozen`` on the then missing exceptions (88 removed cells, 40 added flops). Its DRC passed
on try C's GDS, with the kit's extra rules, in 7,778 s::

    PASS  drc          3 of 3 items passed, 7778 s
            note: density was not checked

Try D with the chains taken out (run 18, out ``build/signoff/eco1_d``, ``-D eco=eco1d``) ran every
check but DRC, ``rebuilt`` and ``record``::

    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    OPEN  goals        6 of 7 items passed
            fail cells_removed: 88 (at most 80) [open: ...]
    PASS  faults       1 of 1 items passed
    SIGNOFF PARTIAL calw_me_eco1 (not signed off): 29 passed; open: goals; not applicable: levels; not run: drc, rebuilt, record

The fault ``eco1_fix_removed``, which puts release 1.0's counting back into the patched copy,
passed (``core_reset`` passes on the clean copy and fails with the fault). The own checks passed
on try D's database: ``scripts/scan_shift.sh`` with the ECO's chain order (0 wrong bits in every
chain), the clock report (clk 2.171 ns insertion and 0.492 ns skew at the slow corner, macros
counted), the manufacturability-rule report (0 violations) and utilization (54.35%). The
four-state reset check and the recursion bound passed on the patched copy. ``make handoff-1.1``
wrote release 1.1's views from try D into ``build/handoff_1.1`` and the view check passed;
release 1.0's views rebuilt with ``make handoff-1.0`` into a scratch folder equal run 17's
byte for byte but for the SPEF date lines, and their view check passed too.

Not run
-------

- ``make signoff`` from a clean checkout with an empty build folder, which builds release 1.0,
  the ECO, both sign-off runs side by side and every own check on both databases. Run 18 ran the
  ECO's make steps by hand, with ``ECO1_OUT`` set to a try folder, on run 17's build.
- DRC on try D's GDS. It was started and then stopped, since it could not end in the time
  that was left for the run record.
- ``signoff run signoff/calw_me_eco1.toml --release`` and ``--record``.
- ``scripts/signoff.sh``, the new recipe of ``make signoff``, has not run end to end. Run 18's
  edit step ran at six threads and its routing at eight, where ``make signoff`` runs the ECO at
  half its threads, so a clean run may route some nets differently.
- The layout picture of the ECO: ``save_image`` stopped for want of a Qt platform when the ECO
  sessions ran outside make, which sets ``QT_QPA_PLATFORM=offscreen``.
