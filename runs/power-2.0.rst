Release 2.0: power at the workload
==================================

Release 2.0 takes release 1.1's function, pins and outline and rebuilds the block from the RTL
with the goal of at most 44.0 mW at the workload (``power_mw`` in the sign-off limits), 20%
under release 1.1's 55.35 mW (run 19). Power is sign-off's figure: the workload run on the final
netlist, typical corner, extracted parasitics.

Run 21: releases 1.0 and 1.1 rebuilt from commit 13dce58
--------------------------------------------------------

A clean clone of commit ``13dce58`` in a folder where ``signoff lock`` finds no locked copy (so
the lock check reads N/A), with an empty build folder and an empty HOME, ``make signoff
THREADS=8``, from 18:13 to 20:42 UTC on 2026-12-22 (149 minutes), ended with ``signoff: every
check passed`` and exit 0. Both releases still build from that commit:

- Release 1.0: final database SHA-256 ``743e66f9``, the bytes of runs 14, 15, 17 and 20;
  ``SIGNOFF PASS calw_me: 30 passed; not applicable: lock, frozen, rebuilt, levels``, with
  power 54.853 mW, setup +0.834 ns and hold +0.0625 ns as recorded.
- Release 1.1: ECO database SHA-256 ``71207349``, the bytes of runs 19 and 20;
  ``SIGNOFF PASS calw_me_eco1: 31 passed; not applicable: lock, rebuilt, levels``.
- Sign-off's DRC ran every rule of the kit, the extra rules too, on both GDS files and passed
  (4,238 s and 4,320 s). This closes the open item of release 1.1 that its extra rules had not
  finished on the ECO's GDS.
- Every own check passed on both databases, and both view checks passed. Release 1.1's LEF
  from this run is the reference for release 2.0's outline and pins.

Run 22: baseline of 2.0
-----------------------

The folded RTL (release 1.1's function) through the flow of release 1.1, ``make gds THREADS=6``
then ``THREADS=8`` for the final stage, and ``signoff run signoff/calw_me.toml --only
power,slack,clocks``. The flow needed one change to get there. The route stage's first antenna
round left a released clock trunk without its wire, and ``route.tcl`` stopped in ``hold_trunks``
twice (``invalid command name "NULL"`` from ``wire_items``, once after the repair had placed a
jumper). The repair now uses diodes alone and the trunks stay held through each round
(commit ``501e58e``); the stage then ended with 0 antenna violations and every trunk wired.

====================================  ============  ===================
Figure                                Run 22        Release 1.1 (run 19)
====================================  ============  ===================
Power at the workload                 55.31 mW      55.35 mW
Setup, slow corner                    +0.798 ns     +0.143 ns
Hold, worst corner                    +0.074 ns     +0.062 ns
clk insertion and skew, slow          2.089 ns, 0.405 ns  2.180 ns, 0.502 ns
hclk insertion and skew, slow         1.613 ns, 0.447 ns  1.707 ns, 0.501 ns
====================================  ============  ===================

Sign-off's ``clocks`` check failed on run 22 at one pin: a clock slew of 163.74 ps at the typical
corner against 150 ps, at ``u_cross_check.u_path_b.block_y_q[0]_reg/CLK``. Release 1.1's tree
passed it. Release 2.0 builds a new tree, so this is judged again there.

Where the power goes
--------------------

``scripts/power_breakdown.py`` on sign-off's ``power/instances.tsv`` of run 22, with the clock
loads of ``scripts/clock_tree_levels.tcl`` and the workload's pin activity:

================================  ======  =======  =====
Group                             Cells   mW       Share
================================  ======  =======  =====
Scan flip-flops                   7,255   17.95    32.5%
Clock tree, free-running          826     17.23    31.2%
SRAMs                             8       12.99    23.5%
Other logic                       37,704  3.84     6.9%
Clock tree behind clock gates     1,232   2.76     5.0%
Hold buffers                      4,553   0.30     0.5%
Clock gates                       147     0.25     0.4%
================================  ======  =======  =====

By cell type, sg13g2_buf_16 takes 19.65 mW (1,730 cells), sg13g2_sdfrbpq_1 17.94 mW (7,252),
the 1024x64 SRAMs 12.98 mW (7) and sg13g2_buf_1 1.35 mW (9,397). By unit, the clock tree and the
repair cells at the top level take 24.14 mW, u_window_n2 8.64 mW, u_cross_check 3.44 mW,
u_match 3.40 mW, u_window_n1 and n3 2.97 mW each, u_sequencer 2.18 mW, u_decision 1.22 mW, each
line writer about 0.97 mW and every other unit under 0.9 mW.

By clock domain, the free-running clk tree drives 3,193 registers and 140 gates (tree 16.99 mW,
registers 14.01 mW). The two cross-check data gates each drive about 100 tree buffers and 442
registers (2.4 mW and 3.0 mW for both paths together); every other gate's tree and registers
take under 0.2 mW.

The clock tree of clk, level by level from the port:

==========  ===========================  ==============  =============  ===========
Levels      Buffers                      Loads a buffer  Register loads  Wire
==========  ===========================  ==============  =============  ===========
1 to 8      87 buf_16                    1.8             0              17.0 mm
9 to 11     470 buf_16                   5.2             1,694          77.7 mm
12 to 14    1,016 buf_16, 8 buf_8        6.0             5,157          132.1 mm
==========  ===========================  ==============  =============  ===========

Levels 1 to 8 are the trunk, on Metal4, with a buffer every 250 um. Below it every buffer is a
buf_16 (17 fF of input) driving about six flop clock pins (2 fF each) and 60 um of wire, where a
buf_4 (3.7 fF) would do; the 609 free-running leaves took 11.0 mW at the tree stage. The 147
clock gates each drive one tree buffer; they sit 10 to 75 um from the centroid of their sinks,
the configuration and status gates up to 150 um.

Flip-flops: a flop clocked at every edge of clk takes 4.5 uW whether its output changes or not
(1,068 such flops whose output never changes average 4.5 uW, 714 whose output changes often
4.9 uW). Of the 3,193 flops on the free-running clk, 2,285 are in register groups whose outputs
change at under 2% of the edges (9.53 mW). ``scripts/register_activity.sh`` counts the same on
the RTL: over the workload's 44,417 clk edges, 79% of all clocked bit-edges keep their value,
and gating each free-running group with its own load condition removes 55% of them. The
largest groups:

=======================================  ====  ======================================  ===========
Register group                           Bits  Load condition                          Loads
=======================================  ====  ======================================  ===========
u_sequencer field copies and field_set   290   start of field                          2
Skid entries of the four line writers    552   push                                    3,840 each
u_decision entry registers               118   cross_start                             960
u_match hold_even/odd, aligned_row0/1    256   capture on alternate steps              13,440
Skid entries of the vector band          74    push                                    480
u_match, u_decision held and total       102   block_issue, cross_done                 960
u_sequencer release pointers             60    row start and end                       10
=======================================  ====  ======================================  ===========

SRAMs: a macro's power follows its enable duty, and every enabled cycle is a read or a write.
Per vector the n-2 pair is read 28 times each (3.96 mW each), the n-1 and n-3 macros 13.9 times
(1.17 mW each), field n 4 times (0.36 mW) and the vector band once (0.005 mW). Of the reads,
22.7 of 28 per n-2 macro and 12.0 of 13.9 per n-1 and n-3 macro are used: the second word of an
aligned candidate and the right word of a cross-check line that no tap needs are read anyway.
Leaving them out would remove 14% of the enabled cycles, at most about 1.8 mW, and needs an
alignment decode on the SRAM enables at the end of the recursion loop.

Plan
----

================================================  =============  ==========================
Cause and fix                                     Expected       Stage that judges it
================================================  =============  ==========================
Tree leaves sized for their load (sink buffer     -6 to -7 mW    clock tree, estimate
buf_4, leaves sized by arrival)
Clock gates on register groups that keep their    -5 to -7 mW    clock tree, estimate of the
value (RTL, gate enable = the group's load                       gated netlist
condition, release 1.1's next state kept in D)
Unused SRAM reads                                 at most -1.8   not done in release 2.0
Hold buffers, tie cells                           under 0.3      dropped
================================================  =============  ==========================

The plan went through one reviewer who had the requirements, the plan and the breakdown at the
tree stage; the findings P1 to P7 and what was done are in the design review.

Tree-stage experiments
----------------------

Each from run 22's placed database, ``flow/cts.tcl`` with one change, at four threads, judged by
``scripts/power_estimate.tcl`` (typical corner, placement parasitics, the workload's pin
activity of sign-off's gate-level run of the same placed netlist) and
``scripts/clock_tree_report.tcl`` (placement estimate, slow corner). Run 22's own tree read
52.75 mW, insertion 2.191 ns and skew 0.473 ns on the same estimate.

===  ================================================  ========  =========  ========
Try  Change                                            Power     Insertion  Skew
===  ================================================  ========  =========  ========
A    sink buffer buf_4, tree buffer buf_8              44.83 mW  2.624 ns   0.668 ns
B    sink buffer buf_4                                 45.50 mW  2.419 ns   0.582 ns
C    sink buffer buf_8                                 47.88 mW  2.219 ns   0.447 ns
G    B, registers on upper tree nets behind a leaf     45.52 mW  2.419 ns   0.473 ns
     buffer of their own, leaves sized by arrival
===  ================================================  ========  =========  ========

In B the skew came from the gated branches at both ends: registers that the tree builder hung
directly on an upper-level net of a cross-check data gate arrived at 1.837 ns, and the
cross-check SAD branch at 2.419 ns. Tries D to F sized only the leaves whose sinks all had an
arrival; the tree's dummy loads (``clkload*``) kept the gated leaves out until F, and the early
registers hung on non-leaf nets until G gave each such group a leaf buffer (19 groups). G keeps
release 1.1's skew at the tree stage with try B's power, and is the tree of release 2.0.

Run 23: the new tree on the baseline RTL
----------------------------------------

Commit ``6241760`` (try G's tree in ``flow/cts.tcl``) with release 1.1's RTL, from an empty build
folder, ``make gds THREADS=8``, then ``signoff run signoff/calw_me.toml --only
power,slack,clocks,electrical``, ``scripts/clock_tree_report.tcl`` and
``scripts/mfg_rules_report.tcl``. The tree stage repeated try G exactly. Routed and extracted,
the tree alone took 7.3 mW off the workload, and the clock slew miss of run 22 is gone:

================================  ==================  ==================
Figure                            Run 23              Run 22
================================  ==================  ==================
Power at the workload             48.03 mW            55.31 mW
Setup, slow corner                +0.696 ns           +0.798 ns
Hold, worst corner                +0.065 ns           +0.074 ns
clk insertion and skew, slow      2.417 ns, 0.501 ns  2.089 ns, 0.405 ns
hclk insertion and skew, slow     1.558 ns, 0.377 ns  1.613 ns, 0.447 ns
Sign-off clocks, electrical       pass                clocks failed
Manufacturability rules           0                   not run
================================  ==================  ==================

Clock gates in the RTL
----------------------

27 clock gates now sit on 1,905 flop bits of the line writers, sequencer, match engine and
decision unit (the table in the specification's clocking section). Each gated group keeps
release 1.1's next-state expression, hold term included, as its D input, so an open gate gives
release 1.1's function. The enable is the OR of every condition under which the group loads,
with ``!rst_n`` added because a simulation that starts in reset applies the reset values only
on a clock edge. An assertion in the owning module checks at every clk edge that, with the
enable low, release 1.1's next value equals the present value; it compares with ``===`` so that
the four-state reset check (``scripts/xcheck.sh``), whose skid entries hold X until their first
beat, does not read an unknown as a miss. The fault
``tests/faults/clock_gate_closed_on_load.patch`` keeps a skid entry's gate closed on a
start-of-field beat, and the workload then stops on that entry's assertion at 515 ns.

On the workload, ``scripts/register_activity.sh`` counts 92.4 million clocked bit-edges against
171.1 million before (-46%), and 1,379 bits on the free-running clk against 3,284. Synthesis
gives 33,409 cells, 7,264 flip-flops (+9: two registers that synthesis merged before are now on
different clocks) and 174 clock gates (+27). Sign-off's lock, design and bench checks pass with
45.2 cycles a vector, and its coverage and mutant checks pass.

Tree stage with the gated RTL
-----------------------------

The first routed run of the gated RTL (run 24 below was the second) read 39.20 mW, but the tree
builder had grown the tree of clk to 20 levels, and its insertion to 2.975 ns at the tree stage
(2.907 ns routed, against 2.7 ns) with 0.658 ns of skew. The branches of the new gates with 118
to 136 registers landed last. Tries from that run's placement, with the latest and earliest
leaf arrival of the last leaf-sizing round (slow corner, placement estimate):

===  ===================================================  ========  ========
Try  Change                                               Latest    Spread
===  ===================================================  ========  ========
H    no -balance_levels                                   2.975 ns  0.648 ns
I    sink buffer buf_8                                    2.797 ns  0.542 ns
J    -no_insertion_delay, late gates raised a level       2.841 ns  1.279 ns
K    late gates raised a level                            2.802 ns  0.475 ns
L    K, trunk buffers every 400 um in place of 250 um     2.582 ns  0.538 ns
M    K, trunk buffers every 600 um                        2.485 ns  0.483 ns
===  ===================================================  ========  ========

H gave the tree of the first run exactly, so the flag changed nothing here. With
``scripts/clock_tree_report.tcl``, macro pins counted, L read 2.582 ns and 0.538 ns and M
2.485 ns and 0.481 ns.

Try M is the tree of release 2.0. Its first route stopped in the trunk route, because two
buffers that a raised gate had left without a load drove nets with no sink
(``trunks: 2 trunk nets lost their wires: delaynet_81_clk clknet_leaf_15_clk``). The step now
takes out such a buffer with its net.

Run 24: release 2.0 candidate
-----------------------------

Commit ``105796f`` with the gated RTL of ``0e55778`` (the four-state compares of the assertions
were already in the RTL; synthesis, floorplan and placement came from the first routed run of
the gated RTL, whose netlist differs only in logic that feeds no output), from the tree stage,
``make gds THREADS=8`` in 29 minutes, then ``signoff run signoff/calw_me.toml --only
power,slack,clocks,electrical,antenna,routing,placement`` (7 checks passed) and the project's
clock, manufacturability and utilization reports. The route stage's trunk route, antenna rounds
and ECO ended with every trunk wired and 0 antenna violations.

Power by group, sign-off's ``power/instances.tsv``:

==============================  ===========  ===========  ========
Group                           Run 22 (mW)  Run 24 (mW)  Change
==============================  ===========  ===========  ========
Clock tree, free-running        17.23        7.25         -9.98
Clock tree behind gates         2.76         2.52         -0.24
Clock gates                     0.25         0.32         +0.07
Flip-flops                      17.95        10.95        -7.00
SRAMs                           12.99        12.99        0
Other logic                     3.84         3.86         +0.02
Hold buffers                    0.30         0.30         0
Total                           55.31        38.19        -17.12
==============================  ===========  ===========  ========

==============================  ==========================  ==========================
Figure                          Run 24                      Run 22
==============================  ==========================  ==========================
Power at the workload           38.19 mW                    55.31 mW
Setup, slow corner              +0.763 ns                   +0.798 ns
Hold, worst corner and mode     +0.050 ns                   +0.074 ns
clk insertion and skew, slow    2.592 ns, 0.636 ns (fails)  2.089 ns, 0.405 ns
hclk insertion and skew, slow   1.566 ns, 0.427 ns          1.613 ns, 0.447 ns
Manufacturability rules         0                           not run
Utilization                     54.41%                      54.36%
Cell area                       901,398 um2                 889,225 um2 (run 17)
Cells: sg13g2_buf_16            1,418                       1,730
Cells: sg13g2_buf_4, buf_2      757, 283                    331, 303
Cells: sg13g2_buf_1             10,638                      9,397
Clock gates, flip-flops         174, 7,264                  147, 7,255
==============================  ==========================  ==========================

The LEF of run 24 (``make build/handoff/calw_me.lef``) has release 1.1's outline, 4,543.680 by
1,141.560 um, and all 469 pins with the same names, directions, layers and shapes
(``scripts/compare_lef_pins.py`` against run 21's release 1.1 LEF: PASS). One pin,
``ahb_hresetn``, has another antenna area. The script failed, as it must, on a copy of release
1.1's LEF with ``vout_valid`` moved by one track.

The clk skew missed. It was 0.481 ns at the tree stage and 0.636 ns routed, from 1.956 ns at
registers behind the leaf buffers that the tree step adds on upper tree nets (2.004 ns at the
tree stage) to 2.592 ns at the reference-row branches of ``u_match`` (2.453 ns at the tree
stage). The routed trunks on Metal4 made most branches earlier than the placement estimate,
while those two gated branches grew later. This is open, and the next step is to judge the leaf
and gate sizing on the routed arrivals, by an ECO on the routed database.

Not run on release 2.0: DRC, LVS, IR drop, equivalence, gate-level simulation, crossings, the
fault entries (the two new ones were seen to fail by hand) and ``make handoff``'s other views.
Open in the new logic: mutation survivors 24 (``u_match.entry_vector`` without its reset) and
30 (bit 8 of a writer's ``wr_ptr + 1``), which have neither a test nor a proof yet.

A try at the skew from run 24's placement, with the leaf and gate window narrowed from 0.4 to
0.25 ns, raised 44 gates over three rounds and made the spread worse at the tree stage (leaves
from 1.839 to 2.506 ns, against 2.002 to 2.485 ns); it was stopped in the route stage and the
window stays 0.4 ns.

Runs 25 to 27: a tree that carries over to a clean build
--------------------------------------------------------

Run 24's late branches were the reference rows of ``u_match``. The tree step splits a gated
root of 16 loads into the root and a copy, and it had placed each copy at the centroid of its
loads, up to 255 um from the gate. The gate (``sg13g2_slgcp_1``, the weakest driver of the tree)
then drove that wire itself, and the two branches landed 0.12 to 0.26 ns later routed than the
tree stage and the global route had estimated them. Each copy now stands beside its root.

A clean build showed that run 24's tree did not carry over. Run 24 had reused the placement of
the first gated run, and a new synthesis of the same RTL (33,364 cells, against 33,409) gave
another placement, on which the tree builder's latency balancing padded the free-running part of
clk with 134 delay buffers of ``sg13g2_buf_16`` (107 in run 24). The tree came out at 2.81 ns
at the tree stage, over the 2.7 ns limit. The builder balances the registers against its own
estimate of the gated subtrees, before the tree step raises the late gates, so its padding is
both too large and dependent on the placement.

The tree is now built with ``-no_insertion_delay``, which puts the free-running registers at
1.20 to 1.75 ns and the gated branches at 1.64 to 1.96 ns. The gates are raised as before, for
hclk too. Then up to eight rounds put one ``sg13g2_buf_2`` in front of every highest buffer or
gate whose whole branch lands at least 0.15 ns before the latest register of its clock, so that
the early parts move later as a whole and no register moves past the latest. On the same
placement the registers of clk then spread from 1.83 to 1.99 ns, with 1,037 delay buffers on clk, and the tree-stage estimate of the workload's
power rose from 36.78 to 37.05 mW.

Three runs of ``make signoff THREADS=8`` in clean clones found what the new tree needed next:

- Run 25 (``a3c8bf0``) routed the tree with clk at 1.964 ns and 0.263 ns over its registers,
  hclk at 1.347 and 0.146 ns, but its macro clock pins led the register mean by 0.22 to 0.38 ns
  (0.3 ns allowed), 0.04 to 0.13 ns more than the tree stage had estimated, and 242 wires of
  the clock trunks ran over 1 um below Metal4, 240 of them between delay buffers that the
  legalizer had put side by side. Its own manufacturability report failed ``clock_trunk_layers``
  with 242, and sign-off's ``electrical`` check failed at one SRAM output,
  ``u_window_n.u_sram_even.u_macro/A_DOUT[3]`` with 78.89 fF against 64 fF, whose flop stood
  260 um away. The route ECO had seen that pin (``eco_before.rpt``), but ``repair_design`` does
  not buffer a net that a macro drives.
- Run 26 (``fe6f867``) placed each delay buffer 10 um from its load towards the driver and hung
  the macro pins 0.1 ns ahead of the register mean in place of 0.2 ns. The legalizer still put
  34 pairs side by side, and the trunk route left 34 wires over 1 um below Metal4, so the run was
  stopped in the route stage.
- With four free sites on each side of every delay buffer through every legalization, the trunk
  route of the same tree ended with 0 such wires (a trunk route on the main build's placement).
  Run 27 (``7feeacf``) was stopped at the tree stage, because the route ECO still lacked the
  buffer for macro outputs; the ECO now puts a ``sg13g2_buf_4`` beside each macro output pin
  that the repair leaves over its capacitance limit.

Run 28: the candidate, and the open that it found
-------------------------------------------------

Run 28 (``27b0db8``), ``make signoff THREADS=8`` in a clean clone with an empty build folder,
routed the tree with every trunk on Metal4 and Metal5 (0 wires over 1 um below Metal4) and
buffered the one SRAM output over its capacitance limit in the route ECO::

   eco: u_window_n.u_sram_even.u_macro/A_DOUT[3] buffered beside its pin
   trunks: ECO done, 1723 trunk nets, 0 without wire, 0 segments over 1 um below Metal4

Its own checks passed: clk 2.019 ns and 0.388 ns, hclk 1.360 ns and 0.156 ns, the macro pins
0.132 to 0.215 ns ahead of the register mean, the manufacturability rules with 0 violations,
utilization 54.48%, scan shift through all nine chains, the four-state reset check, the
recursion bound and the view check. Its sign-off run passed 26 checks, DRC with the kit's extra
rules and the 11 fault entries among them, and failed ``routing``, ``parasitics``, ``lvs`` and
``drc`` on one open net (``record`` failed only on the pending row that the record run below
made stale)::

   fail opens: 1 of 54157 signal nets open: u_cross_check.u_path_a.data_clk
   (clkbuf_0_u_cross_check.u_path_a.data_clk/A on Metal1 at 1483.490 584.215 um does not
   reach u_cross_check.u_path_a.u_gate_data.u_cell/GCLK)

DRC's one finding was the Metal1 via landing that the trunk wire left behind (``M1.d``, area
under 0.09 um2 at 1481.76, 579.18 um). The clock gate at the other end of that trunk stood at
y = 578.34 um through the trunk route and the first detailed route, and at 574.56 um in
``calw_me_antenna.odb``: an antenna round's legalization had moved it one row down although
``hold_trunks`` had set it FIRM, and its held trunk wire stayed where it was. The route stage
then set the delay buffers' padding in its own session, which was the first suspect, so commit
``932af09`` took the padding out of that session and made the stage stop if a locked trunk
cell moves.

Power by group, ``scripts/power_breakdown.py`` on the record run's ``power/instances.tsv`` with
the clock loads of ``scripts/clock_tree_levels.tcl``, against the baseline and run 24:

==============================  ===========  ===========  ===========
Group                           Run 22 (mW)  Run 24 (mW)  Run 28 (mW)
==============================  ===========  ===========  ===========
Clock tree, free-running        17.23        7.25         7.88
Clock tree behind gates         2.76         2.52         2.70
Clock gates                     0.25         0.32         0.31
Flip-flops                      17.95        10.95        10.97
SRAMs                           12.99        12.99        12.99
Other logic                     3.84         3.86         3.86
Hold buffers                    0.30         0.30         0.28
Total                           55.31        38.19        38.99
==============================  ===========  ===========  ===========

==============================  ==================  ==================  ==================
Figure                          Run 28              Run 24              Run 22
==============================  ==================  ==================  ==================
Power at the workload           38.99 mW            38.19 mW            55.31 mW
Setup, slow corner              +0.788 ns           +0.763 ns           +0.798 ns
Hold, worst corner and mode     +0.055 ns           +0.050 ns           +0.074 ns
clk insertion and skew, slow    2.019 ns, 0.388 ns  2.592 ns, 0.636 ns  2.089 ns, 0.405 ns
hclk insertion and skew, slow   1.360 ns, 0.156 ns  1.566 ns, 0.427 ns  1.613 ns, 0.447 ns
Manufacturability rules         0                   0                   not run
Utilization                     54.48%              54.41%              54.36%
Cell area                       905,220 um2         901,398 um2         not taken
Cells: sg13g2_buf_16            1,331               1,418               1,730
Cells: sg13g2_buf_4, buf_2      867, 1,509          757, 283            331, 303
Cells: sg13g2_buf_1             9,897               10,638              9,397
Clock gates, flip-flops         174, 7,264          174, 7,264          147, 7,255
==============================  ==================  ==================  ==================

The delay buffers cost 0.8 mW against run 24, most of it in the free-running tree, and the 44.0
mW goal keeps 5.0 mW of margin. Run 28's LEF has release 1.1's outline and all 469 pins with
the same names, directions, layers and shapes (``scripts/compare_lef_pins.py`` against run
21's release 1.1 LEF: PASS); the pins ``ahb_hresetn``, ``clk`` and ``hclk`` carry other
antenna areas.

A sign-off run of run 28's database with ``--record`` over the checks that give figures
(bench, size, placement, routing, parasitics, power, slack, constrained, exceptions, sdc,
corners) wrote ``runs/signoff.csv``::

   figures: bench_cycles_per_vector=45.2 synth_cells=33364 die_area_um2=5.1869e+06
   core_area_um2=5.1438e+06 cell_area_um2=9.0522e+05 wire_length_um=2.988e+06 power_mw=38.993
   period_ns=9.433 setup_slack_ns=0.78784 hold_slack_ns=0.055179 timed_endpoints=33226
   exceptions=16 excepted_endpoints=1026 max_delays_ns=9.433

Run 25's sign-off run, which went on after its own checks had been stopped, had passed DRC
with the kit's extra rules (3,941 s); of its fault entries only ``late_register_clock`` could
not run, because the clock report already failed on that build through the macro lead.

Runs 29 and 30: the moved gate
------------------------------

Run 29, a clean clone of ``932af09`` with ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``,
was to be the release run. Its tree and trunk route repeated run 28's, and the route stage
stopped on the new guard at its end::

   Error: route.tcl, 67 route: trunk cell u_cross_check.u_path_a.u_gate_data.u_cell moved from
   1474080 578340 to 1474080 574560

So the padding was not the cause: the second antenna round's legalization moves that FIRM cell
with no padding set. A one-round reproduction from ``calw_me_first.odb`` (``repair_antennas``,
``global_route -start_incremental``, ``detailed_placement``) did not move it, with the cell
FIRM or LOCKED, so the trigger lies in the second round of the router's session and was not
found. Commit ``198fbea`` then released such a trunk and took its wire off, for the round's route
to take it up as an ordinary clock net; on run 29's build the round's ``global_route
-end_incremental`` crashed (signal 11 in ``GlobalRouter::addDirtyNet``, called from the
detailed router's access point update), and ``922b186`` reverted it. Commit ``27330db`` puts a
moved trunk cell back where its wire is, locks it, and legalizes the other cells around it,
after each antenna round's and the ECO's legalization.

Run 30 took the route stage of ``27330db`` on run 29's build (its synthesis to global route,
which repeat run 28's), ``make final THREADS=8``. The antenna rounds moved the gate again and
put it back, and every trunk kept its wire::

   trunks: u_cross_check.u_path_a.u_gate_data.u_cell moved to 1474080 574560, put back at 1474080 578340
   trunks: antennas repaired, 1723 trunk nets, 0 without wire, 0 segments over 1 um below Metal4

The ECO's legalization then moved the same gate up a row, and after it was put back the cells
legalized around it included trunk cells, whose trunks lost their wires in the ECO's unroute.
``route_around_trunks`` stopped on the first of them (``invalid command name "NULL"`` in
``hold_trunks``). Commit ``815f9ab`` leaves a trunk without wire to the route that follows.

Run 31 took the route stage of ``815f9ab`` on run 29's build in the same way. The antenna
rounds and the ECO's legalization went as in run 30, the trunk without wire was left to the
ECO's route, and that route stopped because the net's new guides did not reach the gate, which
had been put back after the incremental global route had seen it move::

   trunks: u_cross_check.u_path_a.data_clk has no wire and is routed with the other nets
   [WARNING DRT-0215] Pin u_cross_check.u_path_a.u_gate_data.u_cell/GCLK not covered by guide.
   [ERROR DRT-0218] Guide is not connected to design for net u_cross_check.u_path_a.data_clk

The route stage of the main line therefore stops on this design at 8 threads. The next step is
to keep the cell from moving in the first place, or to put it back before the incremental
global route starts, and to judge it on a route stage of run 29's build before a clean run.

Release 2.0 is therefore not signed off in this record. What stays open is in
``signoff/pending``: the open net of run 28 in ``routing``, ``parasitics``, ``lvs`` and
``drc``, until a clean ``make signoff`` of the final commit passes and the release run follows.
Which step makes the legalizer move a FIRM trunk cell was not found; the cell is padded
(``sg13g2_slgcp_1`` is one of the padded masters), which is one candidate.
