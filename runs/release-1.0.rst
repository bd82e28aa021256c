Release 1.0 runs
================

Runs 15 and 17 built release 1.0 of Calw-ME from commit ``20c11b9``, each in a clean clone of
the repository at that commit with ``build`` linked to an empty folder, and judged it with
``signoff run``: run 15 with ``--record``, run 17 as the release run with ``make signoff``,
``make handoff`` and then ``signoff run --release``. Commit ``20c11b9`` holds the design,
constraints, flow and views of run 14 (commit ``fcdb9bf``) and the manufacturability-rule report
script of commit ``e0a88a8``, which closes the report with one verdict line a rule; every other
change since ``fcdb9bf`` is in ``README.md``, ``doc/``, ``runs/`` (run 14's record, its
``signoff.csv`` and picture) and ``tb/README.rst``. Later commits add the equivalence proof of
mutation survivor 2 with its fault (``tests/formal/``, ``tests/faults/``,
``scripts/formal_mutants.sh``, ``signoff/calw_me.toml``, ``tb/README.rst``) and change
``README.md``, ``runs/`` and ``doc/``; no design, constraint or flow file.

Two runs did not finish, and nothing of them is used. Run 16, the first release run from the
same commit, had rebuilt run 14's database (the same SHA-256) and passed every sign-off check
up to LVS when its machine was shut down during sign-off's DRC; the ``signoff run --release``
that followed run 15 in its clone was cut off in the same shutdown. The machine was replaced,
and its build folders were lost with it. Run 17 ran on the new machine, with OpenROAD 26Q2, Yosys
0.69, KLayout 0.30.8 and ``signoff`` 1.6d.

Run 15, the record run
----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` started at 09:00 and ended at 11:20 with exit
status 0, in 139.7 minutes (flow to GDS 42 minutes, ``signoff run`` 87 minutes, of which DRC
78, own checks and ``make handoff`` 10 minutes). Nothing was stopped or started again.

The flow's own lines are those of run 14, figure for figure: utilization 51.12% at the
floorplan, 54.16% after the clock tree and 54.17% at global route; setup +0.710, +0.531 and
+0.321 ns after placement, clock tree and global route; hold +0.330 / +0.100 ns at global
route; the route stage's trunk lines (598 trunk nets, 0 without wire, 0 segments over 1 um
below Metal4 after the first route, the antenna rounds and the ECO); and the routed block at
the flow's extraction, setup +0.869 ns, hold +0.272 / +0.061 ns.

``signoff run --record`` ended in::

   figures: bench_cycles_per_vector=45.2 synth_cells=32535 die_area_um2=5.1869e+06 core_area_um2=5.1438e+06 cell_area_um2=8.8922e+05 wire_length_um=2.8955e+06 power_mw=54.853 period_ns=9.433 setup_slack_ns=0.83404 hold_slack_ns=0.062542 timed_endpoints=32947 exceptions=16 excepted_endpoints=1026 max_delays_ns=9.433
   SIGNOFF PASS calw_me: 30 passed; not applicable: frozen, rebuilt, levels, record

``--record`` wrote ``runs/signoff.csv`` again, and the file came out byte for byte as committed
(``git status`` in the clone was clean after the run), so the committed record is that of run
15 as much as of run 14. The own checks and the views then passed::

   xcheck: 3000 cycles checked, 0 errors
   recursion: 952 loops closed, longest 2 cycles, bound 6
   scan_shift: chain 0, 850 flops ... chain 8, 412 flops
   mfg_rules_report: no violations of clock_trunk_layers padding reserved_metal5
   check_views: all checks passed
   signoff: every check passed

Run 15 rebuilt run 14's block exactly. Its final database has the SHA-256 ``743e66f9...``
(``743e66f95b7d1da29d4b218975ae171fd46cd055383ce318ec1721ba9cee5475``) of run 14's, and the
layout netlist, the simulation netlist, the LEF abstract, the three timing models, both SDC
files and the manufacturability-rule report are the same files byte for byte. The GDS differs
only in the time stamps of its library record and of its 266 structure records (every other of
its 6,315,436 records is equal), and each SPEF only in its ``*DATE`` line.

Run 17, the release run
-----------------------

Run 17 started at 11:49 in a clone of the repository at ``20c11b9`` (``git status`` clean), with
``build`` linked to an empty folder, and ran in one script ``make signoff THREADS=8``, ``make
handoff THREADS=8`` and ``signoff run signoff/calw_me.toml -j 8 --release --out
build/signoff/release``. Nothing in it was stopped or started again.

``make signoff`` ended at 15:39 with exit status 0, in 230.7 minutes: the flow to GDS took 71
minutes (synthesis 0.6, floorplan to placement 4.1, clock tree 2.5, global route 4.6, detailed
route 57.7, final database and GDS 1.7), ``signoff run`` 142 minutes, of which DRC 134, and the
own checks and the views 17 minutes. The new machine ran the single-threaded stages more slowly
than the old one did in run 15 (DRC 8,013 s against 4,664 s); the results are the same.

The flow's own lines are those of runs 14 and 15, figure for figure: utilization 51.12% at the
floorplan, 54.16% after the clock tree and 54.17% at global route; setup +0.710, +0.531 and
+0.321 ns after placement, clock tree and global route; hold +0.330 / +0.100 ns at global
route; the same trunk, antenna and ECO lines (598 trunk nets, 0 without wire and 0 segments over
1 um below Metal4 at every step; ECO 2 cells and 6 nets, then 4 cells and 1 net); and the routed
block at the flow's extraction, setup +0.869 ns, hold +0.272 / +0.061 ns. The final database
has the SHA-256 ``743e66f9...`` of runs 14 and 15.

The full ``signoff run`` of ``make signoff``, compared with the record, ended in::

   figures: bench_cycles_per_vector=45.2 synth_cells=32535 die_area_um2=5.1869e+06 core_area_um2=5.1438e+06 cell_area_um2=8.8922e+05 wire_length_um=2.8955e+06 power_mw=54.853 period_ns=9.433 setup_slack_ns=0.83404 hold_slack_ns=0.062542 timed_endpoints=32947 exceptions=16 excepted_endpoints=1026 max_delays_ns=9.433
   SIGNOFF PASS calw_me: 31 passed; not applicable: frozen, rebuilt, levels

The record check passed all 16 of its items. DRC ran 862 KLayout rules of the kit's decks with
0 violations, and noted that density was not checked; LVS holds the two SRAM macros as black
boxes.

The own checks and the views::

   xcheck: 3000 cycles checked, 0 errors
   recursion: 952 loops closed, longest 2 cycles, bound 6
   scan_shift: chain 0, 850 flops; chains 1 to 7, 851 flops; chain 8, 412 flops
   PASS  clk  slow  insertion 2.149 ns (limit 2.7), skew 0.470 ns (limit 0.6), macros counted
   PASS  clk  slow  macro clock pins 1.678 to 1.770 ns against a register mean of 1.928 ns (lead 0 to 0.3 ns)
   PASS  hclk slow  insertion 1.666 ns (limit 2.7), skew 0.468 ns (limit 0.6), macros counted
   PASS  clk  fast  insertion 0.942 ns (limit 2.7), skew 0.198 ns (limit 0.6), macros counted
   PASS  hclk fast  insertion 0.736 ns (limit 2.7), skew 0.201 ns (limit 0.6), macros counted
   PASS  clock_trunk_layers        0  598 trunk nets, 1220 leaf nets, wires over 1 um off Metal4 and Metal5 (15523 vias, patches and stubs allowed)
   PASS  padding                   0  7565 padded cells without one free site on each side
   PASS  reserved_metal5           0  wires and vias on Metal5 in the 4 reserved bands
   PASS  utilization_report: 54.17% of the core
   handoff_liberty: block slack at slow, setup 0.846 ns, hold 0.282 ns
   handoff_liberty: block slack at typical, setup 2.267 ns, hold 0.141 ns
   handoff_liberty: block slack at fast, setup 3.093 ns, hold 0.065 ns
   PASS  arcs_slow        828 setup, hold and clock-to-output arcs within 0.010 ns of the block (largest 0.0003 ns)
   PASS  arcs_fast        828 setup, hold and clock-to-output arcs within 0.010 ns of the block (largest 0.0001 ns)
   check_views: all checks passed
   signoff: every check passed

Every view has the size in bytes that run 14's had (``closure.rst``, hand-off views), and the
SPEF files are 49,276,041 (slow), 49,288,679 (typical) and 49,317,093 (fast) bytes. ``make
handoff`` then found every view up to date and passed the view check again.

``signoff run signoff/calw_me.toml -j 8 --release`` started at 15:44, after ``make handoff``,
and ended at 16:22, in 38 minutes, with exit status 0::

   PASS  drc          3 of 3 items passed, 1733 s
   PASS  faults       8 of 8 items passed, 558 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_vector=45.2 synth_cells=32535 die_area_um2=5.1869e+06 core_area_um2=5.1438e+06 cell_area_um2=8.8922e+05 wire_length_um=2.8955e+06 power_mw=54.853 period_ns=9.433 setup_slack_ns=0.83404 hold_slack_ns=0.062542 timed_endpoints=32947 exceptions=16 excepted_endpoints=1026 max_delays_ns=9.433
   SIGNOFF PASS calw_me: 31 passed; not applicable: frozen, rebuilt, levels

With ``--release``, sign-off's DRC ran 590 of the kit's rules and noted that the kit's extra
rules were not run, since the design has over 10,000 cells; the full run of ``make signoff``
ran 862 rules on the same GDS, the extra ones among them, with no violation. Every other check
passed in both runs.

One more ``signoff run --release`` ran on the same build from 14:48 to 15:21 (``--out
build/signoff/release_early``), started while ``make signoff`` was still in its DRC so that a
release verdict would exist even if the run after ``make handoff`` could not finish. It gave
the same figures and ``SIGNOFF PASS calw_me: 31 passed``. The verdict of the release is that of
the run after ``make handoff``.

Mutation survivors
------------------

The full and release runs of run 17 caught 28 of 30 mutants of the whole draw and 19 of 20 of
the control draw, against 29 of 30 and 19 of 20 in run 14. The survivors were numbers 2, 23
and 102. Numbers 23 and 102 are the two that ``make formal`` proves equivalent. Number 2 sets
bit 2 of the B input of the comparison of ``rank[1]`` with itself in the sequencer's search
for the streams behind (``calw_sequencer.sv:192``), which stays false. The early release run
above counted it as proved equivalent by sign-off's own equivalence step, and the other two
runs as a survivor. Commit ``c725bc7`` adds its proof, ``tests/formal/rank_self``: the
sequencer against the mutant on the same free inputs from reset, every output compared in every
cycle, proved without bound by ABC PDR in 151 s. Its fault
(``tests/faults/formal_rank_self_pin_a.patch``, bit 2 of the A input instead) makes the proof
fail in 10 s. ``signoff run --only faults`` at commit ``77a1a38`` on run 17's build
(16:26 to 16:36) passed all nine fault entries, this one among them (``the command exited with
1 and printed 'formal: FAIL'``). The release run itself ran the eight entries of ``20c11b9``.

What was not run or not checked
-------------------------------

- Metal density: sign-off's DRC notes that density was not checked, and the GDS holds no metal
  or Activ fill; its fill is the 151,599 filler cells of the rows.
- The trunks' non-default spacing to signal wires: sign-off's routing check holds every wire
  to the technology LEF's spacing only.
