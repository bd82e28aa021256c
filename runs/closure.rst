Closure run
===========

Run 14 built the block from a clean checkout of commit ``fcdb9bf`` with ``build`` linked to an
empty folder, and judged it with ``signoff run``. The commit holds every change of the closure:
the frozen outline, the period alignment of design review S3 (RTL, testbench, model and
documents), the clock trunks routed alone on Metal4 and Metal5 and held through every later
route of the session, the clock ports on trunk layers, the ECO's diode-aware fanout count, a
hold margin of 0.10 ns at global route, and the hand-off views.

How it ran
----------

The first ``make signoff THREADS=8 SIGNOFF_FLAGS="--record --release"`` started at 06:00 and
built every stage from synthesis to GDS in 41 minutes. ``signoff run`` then refused the two
flags together::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project's own checks went on (four-state reset, recursion bound and the scan shift of the
final netlist passed), and the ``make`` was stopped by its own process id during the clock
report, since the build was complete. At 06:47 ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
started in the same clean clone on the same build. The content stamps rebuilt no stage, so it
went straight to ``signoff run``, the project's own checks and ``make handoff``. Every figure
below comes from that build and that second ``make``.

Stages
------

+----------------------------------+-----------+-----------------+-------------+------------------+
| Stage                            | Setup WNS | Hold WNS slow / | Utilization | Note             |
|                                  | slow, ns  | fast, ns        |             |                  |
+==================================+===========+=================+=============+==================+
| Synthesis                        |           |                 |             | 32,525 logic     |
|                                  |           |                 |             | cells, 7,219     |
|                                  |           |                 |             | flops            |
+----------------------------------+-----------+-----------------+-------------+------------------+
| Floorplan, frozen outline        |           |                 | 51.12%      | 4,536.00 by      |
|                                  |           |                 |             | 1,134.00 um core |
+----------------------------------+-----------+-----------------+-------------+------------------+
| Placement, ideal clocks          | +0.710    | -0.195 / -0.115 | 51.97%      |                  |
+----------------------------------+-----------+-----------------+-------------+------------------+
| Clock tree, repaired             | +0.531    | +0.353 / +0.118 | 54.16%      |                  |
+----------------------------------+-----------+-----------------+-------------+------------------+
| Global route, repaired           | +0.321    | +0.330 / +0.100 | 54.17%      | no overflow      |
+----------------------------------+-----------+-----------------+-------------+------------------+
| Routed, flow's extraction        | +0.869    | +0.272 / +0.061 |             | 0 router         |
|                                  |           |                 |             | violations       |
+----------------------------------+-----------+-----------------+-------------+------------------+

Stage times at eight threads: synthesis 0.5, floorplan to placement 3.5, clock tree 2.0, global
route 2.7, detailed route 31.4 (trunks alone 3.0, first route 11.5, antenna rounds 7.9, ECO 9.1),
final database and GDS 1.3 minutes.

The route stage's own lines::

   trunks: routed alone, 598 trunk nets, 0 without wire, 0 segments over 1 um below Metal4
   trunks: all nets routed, 598 trunk nets, 0 without wire, 0 segments over 1 um below Metal4
   trunks: antennas repaired, 598 trunk nets, 0 without wire, 0 segments over 1 um below Metal4
   eco: routed, extracted, 2 slew, capacitance and fanout misses
   eco: u_decision.decision_vy[2]_reg/Q drives 11 loads, 3 of them antenna diodes, so it is held
   eco: 2 cells new, moved or changed, 6 nets touched, 2 wires taken off
   trunks: ECO done, 598 trunk nets, 0 without wire, 0 segments over 1 um below Metal4

Sign-off
--------

``signoff run`` ended in **SIGNOFF PASS** with 30 checks passed, and frozen, rebuilt, levels
and record had nothing to judge (``--record`` wrote ``runs/signoff.csv`` from this run). Both
modes were timed at the slow, typical and fast corners on sign-off's own extraction.

+-------------------------------------------+--------------------------+--------------------------+
| Figure                                    | Run 9                    | Run 14                   |
+===========================================+==========================+==========================+
| Setup, slow, func                         | +0.675 ns                | +0.834 ns, ``vout_ready``|
|                                           |                          | to ``u_decision``'s      |
|                                           |                          | output queue             |
+-------------------------------------------+--------------------------+--------------------------+
| Hold, slow / fast, func                   | +0.289 / +0.083 ns       | +0.272 / +0.063 ns       |
+-------------------------------------------+--------------------------+--------------------------+
| Shift mode, setup slow / hold fast        | +8.154 / +0.083 ns       | +8.039 / +0.063 ns       |
+-------------------------------------------+--------------------------+--------------------------+
| Worst slew, slow (limit 0.595 ns)         | 0.458 ns                 | 0.544 ns, SRAM A_DIN     |
+-------------------------------------------+--------------------------+--------------------------+
| Static IR drop, VDD / VSS                 | 0.107% / 0.072%          | 0.098% / 0.081%          |
+-------------------------------------------+--------------------------+--------------------------+
| Power at the workload, typical            | 53.23 mW                 | 54.85 mW                 |
+-------------------------------------------+--------------------------+--------------------------+
| Cell area, wire length                    | 859,389 um2, 2.770 m     | 889,225 um2, 2.896 m     |
+-------------------------------------------+--------------------------+--------------------------+
| Synthesized cells                         | 31,509                   | 32,535                   |
+-------------------------------------------+--------------------------+--------------------------+
| Mutants, all / control                    | 29 of 30 / 19 of 20      | 29 of 30 / 19 of 20      |
+-------------------------------------------+--------------------------+--------------------------+
| Coverage, lines / branches                | 100% / 100%              | 100% / 100%              |
+-------------------------------------------+--------------------------+--------------------------+
| DRC, LVS, antennas, routing               | clean                    | clean                    |
+-------------------------------------------+--------------------------+--------------------------+
| Die area goal                             | not set                  | 5,186,880 um2, inside    |
|                                           |                          | 5,186,000 to 5,188,000   |
+-------------------------------------------+--------------------------+--------------------------+

The worst hold path at the fast corner runs from ``u_vector_band.u_writer.entry_data[57]`` to
the scan data input of a reference register in ``u_match``, +0.063 ns. Global route read
+0.100 ns there after the hold repair with its margin of 0.10 ns, and the routed block lost
0.037 ns of it. The two survivors of the mutation check are the two that the formal proofs
cover (numbers 23 and 102 in this run).

Own checks
----------

+------------------------------------------+------------------------------------------------------+
| Check                                    | Result                                               |
+==========================================+======================================================+
| Four-state reset (``scripts/xcheck.sh``) | pass, 51 ports connected, 3,000 cycles, 0 errors     |
+------------------------------------------+------------------------------------------------------+
| Recursion bound                          | pass, 952 loops, longest 2 cycles (bound 6)          |
+------------------------------------------+------------------------------------------------------+
| Scan shift of the final netlist          | pass, 9 chains (850, 7 of 851 on clk, 412 on hclk),  |
|                                          | 0 bits wrong                                         |
+------------------------------------------+------------------------------------------------------+
| Clock report, macro pins counted         | pass, clk slow 2.149 ns insertion, 0.470 ns skew,    |
|                                          | SRAM pins 0.158 to 0.250 ns ahead of the register    |
|                                          | mean, hclk slow 1.666 ns and 0.468 ns                |
+------------------------------------------+------------------------------------------------------+
| Utilization                              | pass, 54.17% of the core                             |
+------------------------------------------+------------------------------------------------------+
| Manufacturability rules                  | pass, 0 trunk segments below Metal4 on 598 trunks,   |
|                                          | 0 padding and 0 reserved-band violations             |
+------------------------------------------+------------------------------------------------------+

The hclk tree grew from 1.241 ns and 0.221 ns of skew in run 9 to 1.666 ns and 0.468 ns, inside
the limits of 2.7 and 0.6 ns. A walk of the tree from the port in both final databases (each
buffer, inverter and clock gate counted as a level) shows where it grew:

+--------------------------------------+------------------------------+------------------------------+
|                                      | Run 9                        | Run 14                       |
+======================================+==============================+==============================+
| hclk port                            | west edge, Metal3, y 597.56  | west edge, Metal5, y 570.68  |
+--------------------------------------+------------------------------+------------------------------+
| hclk sinks, x range                  | 441.6 to 1,189.9 um          | 746.4 to 1,253.8 um          |
+--------------------------------------+------------------------------+------------------------------+
| Delay buffers from the port to the   | 4                            | 5                            |
| register bank's root buffer          |                              |                              |
+--------------------------------------+------------------------------+------------------------------+
| Sinks by level 5 / 6 / 7 / 8         | 208 / 98 / 66 / 0            | 136 / 112 / 58 / 106         |
+--------------------------------------+------------------------------+------------------------------+

The placer put the register bank about 300 um further east (its 40 new registers hold the five
eight-bit discard counts of design review S3 in the status snapshot), so the root runs about
150 um further from the west port through one more delay buffer, and 106 sinks now hang one
level deeper behind the gated branches. The port's move of 27 um and its layer are not the
cause. The walk is a read of the databases only; no run was made to shorten the tree.

Hand-off views
--------------

The last step of the second ``make``, ``make handoff``, built every view and then failed its
view check::

   FAIL  views            12 of 13 files present, missing calw_me.mfg.rpt

On a clean database the manufacturability-rule report listed no violation, so its file stayed
empty, and the view check counts an empty file as missing. Commit ``e0a88a8`` closes the report
with one verdict line a rule. With that script, ``make handoff`` in the same clone and build
wrote the report again and passed the view check (``check_views: all checks passed``): 467 pins
against the database, the models' ports against both netlists, both SDC files plain, and 828
setup, hold and clock-to-output arcs of the slow and fast models within 0.010 ns of the block
(largest difference 0.0003 ns). Nothing else was rebuilt.

+---------------------------+--------------+
| View                      | Size, bytes  |
+===========================+==============+
| ``calw_me.gds``           | 61,003,270   |
+---------------------------+--------------+
| ``calw_me.lef``           | 98,576       |
+---------------------------+--------------+
| ``calw_me_slow.lib``      | 299,458      |
+---------------------------+--------------+
| ``calw_me_typical.lib``   | 299,439      |
+---------------------------+--------------+
| ``calw_me_fast.lib``      | 299,417      |
+---------------------------+--------------+
| ``calw_me.v``             | 11,675,905   |
+---------------------------+--------------+
| ``calw_me_sim.v``         | 6,465,888    |
+---------------------------+--------------+
| ``calw_me_func.sdc``      | 206,490      |
+---------------------------+--------------+
| ``calw_me_shift.sdc``     | 207,317      |
+---------------------------+--------------+

What was not run
----------------

- The release run was not part of run 14. Runs 15 and 17 made it from commit ``20c11b9``, and
  ``release-1.0.rst`` is their record.
- Metal density: sign-off's DRC notes that density was not checked, and the GDS holds no metal
  or Activ fill.
- No run was made to shorten the hclk tree; its growth since run 9 is traced above.
