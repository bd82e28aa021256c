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

``make eco1`` runs these steps on release 1.0's final database:

- ``eco/eco1/cones.py`` simulates release 1.0's final netlist and the patched copy's netlist on
  the same random values of registers, ports and macro outputs (1,024 values, a quarter each at
  one-probabilities of 1/2, 1/4, 3/4 and 15/16) and finds the registers of the five writers whose
  next state changed. It copies their new logic from the patched netlist down to nets that the
  released netlist already has, matched by value and by the registers they read.
- ``eco/eco1/eco.tcl`` locks every released cell, creates the new cells, connects them within the
  fanout limit, adds the new registers as scan flops on leaf nets of their clock, stitches them
  into the nearest chain, and leaves the logic that no register reads any more in place,
  unloaded (``ECO1_SWEEP=1`` sweeps it instead, as run 18 did). It places each new cell in fill
  space next to the cells it connects to (preferring places over which no released wire runs on
  Metal1 or Metal2), repairs the new nets, and places each cell that the repairs add or resize in
  a span of its own in the same way.
- ``eco/eco1/route.tcl`` takes up the released wires that run over a new cell, holds every other
  net as special wires (the trunk hold of ``flow/trunks.tcl`` applied to every routed net) and
  routes the changed nets; ``antenna.tcl`` repairs antennas, one round a session;
  ``finish.tcl`` fills the rows and extracts in a process of its own.
- ``eco/eco1/fix.tcl`` takes out every chain of three or more repair buffers on the routed
  database and routes the joined nets again, with every other net held.
- ``eco/eco1/size.tcl`` times the routed database on its extracted wires and, where setup misses,
  sizes up the ECO's own cells on the paths under 0.1 ns of slack a drive strength a round, moves
  them into fill space next to them with every other cell locked, and routes their nets again
  with every other net held. No released cell changes.

Lines of the final try (try G below), from ``cones.log``, ``eco.log``, ``route.log``,
``fix.log`` and ``size.log``::

    cones: 40 registers changed: u_vector_band.u_writer.extra_count[0]_reg ...
    cones: 40 registers added: u_vector_band.u_writer.held_extra[0]_reg ...
    cones: 797 logic cells to add, 103 released nets reused
    eco1: 88 cells of the logic that no register reads left in place, unloaded
    eco1: 845 new cells placed next to their neighbours, 1017 fill cells taken out
    eco1: 155 cells that the repairs added or resized placed, 0 left to the legalizer
    eco1: 962 cells new, moved or changed, 1134 nets touched, 170 wires taken off
    eco1: 259 released wires over new cells taken up
    eco1: routing round 1, 0 violations naming 0 nets
    eco1: 53 buffers in chains of three or more
    eco1: chains rerouted, 0 routing violations
    eco1: setup -0.272 ns on the extracted wires before sizing
    eco1: sizing round 1, 20 cells sized up, setup 0.110 ns
    eco1: 69 released wires over resized cells taken up
    eco1: resized cells routed, 0 routing violations
    eco1: 0 antenna violations left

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
     - Setup +0.503 ns, hold +0.258 and +0.061 ns, 0 routing and 0 antenna violations; 88
       cells removed, over the goal of 80.
     - Run 18. The sweep of the old counters' logic removed 88 start cells.
   * - E
     - As D, without buffers on released nets in the repair.
     - Stopped at routing; the estimate after repair was -0.378 ns.
     - The released drivers cannot reach the new loads unbuffered.
   * - F
     - As D fixed, with the 88 cells of the old counters' next-state logic left in place,
       unloaded, since the change does not need their removal.
     - Stopped in the edit step: the legalizer found no room for 19 repair buffers between the
       locked cells (DPL-0036).
     - The swept cells had freed sites next to the writers. The edit step now places every cell
       that the repairs add or resize in a span of its own, as it places the new cells.
   * - F, placed
     - As F, with the repairs' cells placed by the ECO script.
     - Routed with 0 violations; setup -0.272 ns after the chains were taken out (writer n-1's
       held count into its extra count, TNS -0.954 ns), hold +0.251 and +0.061 ns.
     - The repair at the placement estimate stopped at +0.246 ns of its 0.6 ns margin
       (RSZ-0062), and the unloaded cells' input pins still load the released nets; the path's
       gates stayed at the smallest drive.
   * - G
     - As F placed, with ``eco/eco1/size.tcl`` after ``fix.tcl``: sizing of the ECO's own cells
       on the extracted wires, their moves into fill space and the routing of their nets.
     - 20 cells sized up in one round; routed with 0 violations; setup +0.143 ns, hold +0.251
       and +0.062 ns; 0 cells removed.
     - Run 19, on run 17's build; this is the ECO that ``make eco1`` builds.

Before and after
----------------

Release 1.0 is run 17's sign-off. Try D's figures are its sign-off run without DRC (run 18).
Try G's are its release run, ``signoff run signoff/calw_me_eco1.toml -D eco=eco1g_base
--release`` (run 19, out ``build/signoff/eco1_g_release``), and its own checks.

+----------------------------------+-------------------+-------------------+-------------------+
| Figure                           | Release 1.0       | ECO try D, fixed  | ECO try G         |
|                                  | (run 17)          | (run 18)          | (run 19)          |
+==================================+===================+===================+===================+
| Setup WNS, slow corner, ns       | +0.834            | +0.503            | +0.143            |
+----------------------------------+-------------------+-------------------+-------------------+
| Hold WNS slow / fast, ns         | +0.272 / +0.063   | +0.272 / +0.062   | +0.271 / +0.062   |
+----------------------------------+-------------------+-------------------+-------------------+
| Shift mode setup / hold, ns      | +8.039 / +0.063   | +7.925 / +0.062   | +7.974 / +0.062   |
+----------------------------------+-------------------+-------------------+-------------------+
| Router violations, antennas      | 0, 0              | 0, 0              | 0, 0              |
+----------------------------------+-------------------+-------------------+-------------------+
| DRC (sign-off)                   | clean             | not run           | clean, 590 rules  |
+----------------------------------+-------------------+-------------------+-------------------+
| Manufacturability rules          | 0                 | 0                 | 0                 |
+----------------------------------+-------------------+-------------------+-------------------+
| Clock insertion / skew, clk slow | 2.149 / 0.470 ns  | 2.171 / 0.492 ns  | 2.180 / 0.502 ns  |
+----------------------------------+-------------------+-------------------+-------------------+
| Utilization                      | 54.17%            | 54.35%            | 54.37%            |
+----------------------------------+-------------------+-------------------+-------------------+
| Cell area, um2                   | 889,225           | 898,527           | 899,799           |
+----------------------------------+-------------------+-------------------+-------------------+
| Power, static IR drop VDD        | 54.85 mW, 0.098%  | 55.32 mW, 0.098%  | 55.35 mW, 0.098%  |
+----------------------------------+-------------------+-------------------+-------------------+
| cells_added / removed / moved    |                   | 897 / 88 / 0      | 909 / 0 / 0       |
+----------------------------------+-------------------+-------------------+-------------------+
| nets_rerouted                    |                   | 1,403             | 1,333             |
+----------------------------------+-------------------+-------------------+-------------------+

The fast-corner hold path, before and after, is release 1.0's
(``u_vector_band.u_writer.entry_data[57]_reg`` to ``u_match.g_ref_n[1].line_q[63]_reg/SCD``):
+0.063 ns before the ECO, +0.062 ns after it. Try G's worst setup path runs from writer n-2's
line pointer into its held count (+0.143 ns); writer n-1's sum, which missed by 0.272 ns before
the sizing step, now has more slack than that.

The estimate of the ECO's size was written before the script's first full run finished, while
it was in global route, from the first cone copy (600 logic cells, 40 flops), the fanout and
repair buffers (about 30), the dead-logic sweep (37 cells) and the fill cells taken out: about
700 cells added, 40 removed and 0 moved (fill cells aside), and 860 nets rerouted (160 released
nets whose pins change and 700 new nets). The goals are twice that. With the sweep, the stricter
net match (value and registers read) reused less of the old counters, and 88 cells were removed,
over the goal of 80 (run 18). Try G removes none: the 88 cells stay in place, unloaded, which
also keeps the wires of the nets that feed them. They hold 882 um2 of cell area and
switch with their inputs; none of them drives a register or a port.

Sign-off runs
-------------

Try C, the full run (out ``build/signoff/eco1_c``, before the ``[frozen]`` exceptions and the
ECO's goals were written), passed equivalence, RTL comparison, gate-level simulation, bench,
coverage, mutants, structure, crossings, placement, routing, antennas, grid, power, IR drop,
LVS, electrical and corners. It failed ``slack`` (setup -0.231 ns, writer n-1's extra count) and
``frozen`` on the then missing exceptions. Its DRC passed on try C's GDS, with the kit's extra
rules, in 7,778 s.

Try D with the chains taken out (run 18, out ``build/signoff/eco1_d``, ``-D eco=eco1d``) ran every
check but DRC, ``rebuilt`` and ``record``; 29 passed and ``goals`` was open on the 88 removed
cells.

Try G (run 19) ran on run 17's build, step by step in the order of ``make eco1`` at eight threads
with ``ECO1_OUT`` set to a try folder: the edit, routing, antenna, finish and chain steps with the
scripts of commit ``5d95593`` into ``build/eco1e``, and the sizing step of commit ``f65cb81`` on a
copy of it in ``build/eco1g_base``. Commit ``f65cb81`` also moved ``route.tcl``'s wire take-up
into a procedure without changing what it does; run 20 built the same bytes with it. Then, on
``build/eco1g_base``:

- ``signoff run signoff/calw_me_eco1.toml -D eco=eco1g_base --record --only
  bench,size,placement,routing,power,slack,constrained,exceptions``, the checks that give the
  main figures, wrote the ECO's 14 rows of ``runs/signoff.csv`` (commit ``2738180``);
- the own checks: ``scripts/scan_shift.sh`` with the ECO's chain order (every chain, 0 wrong
  bits), the clock report (clk 2.180 ns insertion and 0.502 ns skew at the slow corner, hclk
  1.707 and 0.501 ns, macros counted), the manufacturability-rule report (no violation) and
  utilization (54.37%);
- ``make handoff`` with the ``HANDOFF_1_1_*`` variables on that folder wrote release 1.1's views
  into ``build/handoff_1.1g``, and their check passed;
- ``signoff run signoff/calw_me_eco1.toml -D eco=eco1g_base --release`` (out
  ``build/signoff/eco1_g_release``, 56 minutes at four threads)::

    PASS  frozen       7 of 7 items passed, 617 s
            note: clock_tree: frozen.except allows 40 changes
    PASS  slack        36 of 36 items passed, 1246 s
    PASS  equiv        6 of 6 items passed, 1329 s
    PASS  drc          3 of 3 items passed, 2258 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 874 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS calw_me_eco1: 32 passed; not applicable: rebuilt, levels

  ``goals``: cells_moved 0 (at most 0), cells_added 909 (at most 1,400), cells_removed 0 (at
  most 80), nets_rerouted 1,333 (at most 1,720). The fault ``eco1_fix_removed`` printed
  ``core_reset     FAIL``. The mutation check named survivors 2, 24 and 103, the patched copy's
  numbers for release 1.0's survivors 2, 23 and 102.

The four-state reset check and the recursion bound ran on the patched copy in run 18 and in
run 20; the ECO's RTL patch has not changed between them.

Run 20, the clean run
---------------------

A clean clone of commit ``2738180`` (the scripts of ``f65cb81`` and the ECO's record rows), with
``build`` linked to an empty folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from
03:48, uninterrupted:

- The block flow rebuilt release 1.0's final database with the SHA-256 ``743e66f9`` (GDS at
  04:56). ``make handoff-1.0`` wrote release 1.0's views, which equal run 17's but for the GDS's
  time stamps and the SPEF date lines, and their check passed.
- The block's release run, ``signoff run signoff/calw_me.toml -j 4 --release``, ended in
  ``SIGNOFF PASS calw_me: 31 passed; not applicable: frozen, rebuilt, levels`` at 05:44, with
  ``record`` passed against run 14's figures.
- ``make eco1-gds`` built the ECO with eight threads from 05:03 to 05:34. Its placed database,
  its final database (SHA-256 ``71207349``), its netlist and its chain order file are the same
  bytes as try G's of run 19, so the verdicts of run 19's record and release runs hold for them.
  ``make handoff`` wrote release 1.1's views; they equal run 19's but for the GDS's time stamps,
  the SPEF date lines and the database path in the LEF, SDC and rule log headers, and their
  check passed.
- The ECO's release run, ``signoff run signoff/calw_me_eco1.toml -j 4 --release``, started at
  05:42 beside the block's and ended at 06:34 with the same figures as run 19's::

    PASS  slack        36 of 36 items passed, 315 s
    PASS  frozen       7 of 7 items passed, 342 s
    PASS  equiv        6 of 6 items passed, 1558 s
    PASS  drc          3 of 3 items passed, 2066 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 939 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS calw_me_eco1: 32 passed; not applicable: rebuilt, levels

- ``make signoff`` ended with ``signoff: every check passed`` (exit 0) at 06:34, 166 minutes
  after it started.
- The own checks passed on both databases. On release 1.0's: the four-state reset check (3,000
  cycles, 0 errors), the recursion bound (952 loops, longest 2 cycles), the scan shift of every
  chain, the clock report (clk 2.149 ns and 0.470 ns at the slow corner), the rule report (no
  violation) and utilization (54.17%). On the ECO's, with the patched copy's design file and the
  ECO's chain order: the four-state reset check and the recursion bound (the same figures), the
  scan shift of every chain (0 wrong bits), the clock report (clk 2.180 ns and 0.502 ns, hclk
  1.707 ns and 0.501 ns), the rule report (no violation) and utilization (54.37%).


Not run
-------

- The record run of the ECO configuration ran with ``--only`` and the eight checks that give the
  main figures; every check ran in the release runs of runs 19 and 20, which compared their
  figures with it.
- The release runs' DRC ran the kit's 590 rules; sign-off leaves the extra rules out of a release
  of over 10,000 cells. A run of sign-off's DRC alone with every rule, the extra ones
  too, on try G's GDS (``--only drc``, out ``build/signoff/eco1_g_drc``, started at 04:56) was
  stopped unfinished at 07:23, for want of time; on try C's GDS those rules passed.
- Metal density: sign-off's DRC notes that it was not checked, and the GDS holds no metal or
  Activ fill.
- The four-state reset check and the recursion bound simulate the patched RTL, not the ECO's
  netlist.
