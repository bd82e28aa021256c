Restart pipeline, clock leaves and trunk antennas
=================================================

Run 52 signed off with three open items: setup on the restart path of ``calw_stream_order``,
clock slew at the typical corner on the n-2 skid entries, and three clock nets over the Metal4
antenna ratio. Runs 54 to 58 mend all three. Every run was built at 8 threads, except the tree and
global route stages of runs 55 and 56 and the trunk repair trials of run 57, which ran at 4.

Setup on the restart path
-------------------------

In the cycle in which a start of field was offered, each stream's period number was compared
with its place plus 1, the first restarting stream's number was chosen through a five-way
priority, decremented and registered into ``restart_place``. Sign-off timed that after the
3.8 ns input budget:

::

  fail setup/func/slow_1p08V_125C: -0.030179 ns (at least 0), line_n3_period[1] to
       u_stream_order.restart_place[2]_reg/D; 1 of 15387 endpoints miss, by 0.03018 ns in all

Only the compare of each stream and its offered number are now registered in the cycle of the
offer, together with the starts of field in flight and whether the restart before was seen in
that cycle. The choice among the streams and the decrement are made from those registers in the
next cycle, in which the places take the new number, so a restart acts in the same cycle at the
ports as before. The places' restart branch now uses a term that equals ``busy_next`` without a
take, so the take reaches a place only through its last choice. The proof in
``tests/formal/restart_pipeline`` shows that ``hold`` equals that of the earlier RTL in every
cycle for every input sequence after a clear in core reset (ABC PDR, 4 s). Scratch copies with
the choice in the other order, without the chain of restarts, with the registered starts of
field taken from ``busy``, or with ``busy`` for the new term fail it within 3 s. The pacing
proof passes on the new RTL, and the bench's pacing cases (a restart without a core reset, the
rest of a field after a fabric reset in a core reset, a restart followed by a core reset, the
reset bursts, the slips) and the reference model's 26 cases pass, the workload at 45.2 cycles a
vector.

The flow did not see the miss. At the final stage it read +0.065 ns on the path, with its input
budget starting 1.950 ns after the clock edge, where sign-off's started 2.045 ns after it. The
SDC counts the budgets from the register that ``at_mean_arrival`` picks when it is read, and
the flow read it before the tree was finished, before the global route's estimate and before the
final extraction. Each stage now reads it once its parasitics are in place, and prints the pick
(``report_port_reference``). On run 56 the picks stood at most 12.3 ps from the mean at either
corner, and the final stage's setup, +0.467 ns, came within 1 ps of sign-off's.

Clock slew and antennas
-----------------------

Both misses came from one cause. The tree builder places the leaves of the small gated trees of
the skid entries where its H-tree ends, and in run 52 138 leaf buffers stood more than 60 um
from the centre of their registers, the worst 1.3 mm:

::

  clknet_4_13__leaf_u_writer_n2.g_entry[1].entry_clk  sg13g2_buf_16 at (2406.72, 529.20)
    u_writer_n2.g_entry[1].data_q[54]_reg  (3280.80, 986.58)
    u_writer_n2.g_entry[1].data_q[55]_reg  (3264.48, 975.24)
    u_writer_n2.g_entry[1].data_q[62]_reg  (3312.96, 979.02)
    u_writer_n2.g_entry[1].data_q[63]_reg  (3279.84, 979.02)

The tree builder's dummy load on such a leaf makes it a trunk, so it was routed on Metal4 and
Metal5 and held as a special wire while the route stage added diodes. The leaf parting of run 47
left it alone, since its four registers lie within 120 um of each other. Other leaves mixed a
skid entry's control registers with data registers 700 um away, and their input nets had no room
for a copy.

The tree stage now hands each register more than ``cts_leaf_span_um`` from the rest of its leaf
to the nearest leaf of the same gated tree that has room, moves each leaf buffer more than
``cts_leaf_reach_um`` (60 um) from the centre of its registers there with its dummy load, parts
the leaves still over the slew target, moves the kept groups' buffers again, and puts a diode on
the input of each moved leaf or leaf copy more than ``cts_leaf_diode_um`` (100 um) from its
driver. The route stage's trunk repair now also takes the trunks over the antenna ratio: it puts
a diode beside each pin over the ratio, with every other cell fixed, and routes those trunks
again around the held ones, in up to three sessions, since a trunk routed again can break the
ratio at another pin.

Runs
----

+-----+------------------------------------------------------------+------------------------------------------------------------+
| Run | What                                                       | Result                                                     |
+=====+============================================================+============================================================+
| 54  | RTL of ``e7087b3``, port budgets read after parasitics,    | 748 diodes; the trunk route stuck at 1 violation for 11    |
|     | leaves moved, a diode on every leaf input over 100 um      | iterations and was stopped                                 |
+-----+------------------------------------------------------------+------------------------------------------------------------+
| 55  | diodes only on moved leaves and copies, leaves moved before| 126 diodes, trunk route clean, 2 trunks over the antenna   |
|     | and after the parting                                      | ratio at delay buffer inputs; stopped after the trunk route|
+-----+------------------------------------------------------------+------------------------------------------------------------+
| 56  | far registers handed to a nearer leaf of their gated tree  | to GDS; sign-off's timing, clocks, electrical and antenna: |
|     |                                                            | setup +0.468 ns, hold +0.051 ns, clock slew 93.13 ps, 1    |
|     |                                                            | trunk over the antenna ratio (223.80)                      |
+-----+------------------------------------------------------------+------------------------------------------------------------+
| 57  | trunk antenna diodes on run 55's trunk route               | with a new pin access: 571 spacing violations that did not |
|     |                                                            | clear; with copied access points: round 1 cleared one net  |
|     |                                                            | and moved the other's violation, round 2 cleared it        |
+-----+------------------------------------------------------------+------------------------------------------------------------+
| 58  | commit ``a7910cc`` from synthesis in an empty build folder,| see below                                                  |
|     | ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``          |                                                            |
+-----+------------------------------------------------------------+------------------------------------------------------------+

On run 56's tree stage the worst register clock pin slew at the slow corner on the placement
estimate, the SRAM clock pins aside, was 0.156 ns, against 0.614 ns in run 52. One leaf of the
vector band writer stayed over 0.15 ns there, since its input net had no room for a copy; routed,
it read 93.13 ps at the typical corner, the worst pin of the block. The worst setup path moved to
``vin_valid`` into the clock gate of a vector band skid entry, +0.468 ns.

Run 58
------

Run 58 built commit ``a7910cc`` from synthesis to GDS at 8 threads in an empty build folder, by
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which then wrote the views, ran ``signoff
run`` and the project's own checks, and wrote ``signoff.csv``. Its tree and global route stages
gave run 56's results. The trunk route left one trunk over the antenna ratio, which the first
round of the trunk repair cleared:

::

  trunks: routed alone, 2465 trunk nets, 0 without wire, 0 segments over 1 um below Metal4
  trunks: 1 antenna violations on the trunks
  trunks: 1 antenna diodes put beside trunk pins over the ratio
  trunks: round 1, routing 1 trunks again: {clknet_0_u_writer_n2.g_entry\[0\].entry_clk}
  trunks: routed again, 2465 trunk nets, 0 without wire, 0 segments over 1 um below Metal4
  trunks: 0 antenna violations on the trunks
  trunks: round 2, no trunk to route again

The final stage read setup +0.399 ns and fast hold +0.052 ns on its own extraction, with the
port budgets counting from ``u_match.entry_vector[25]_reg/CLK`` (-0.2 ps from the mean at the
slow corner). The sign-off run ended in SIGNOFF PASS:

::

  PASS  antenna      1 of 1 items passed, 82 s
  PASS  electrical   19 of 19 items passed, 120 s
  PASS  slack        36 of 36 items passed, 124 s
  PASS  clocks       16 of 16 items passed, 1612 s
  PASS  drc          3 of 3 items passed, 4234 s
  PASS  faults       12 of 12 items passed, 1555 s
  figures: bench_cycles_per_vector=45.2 synth_cells=34105 die_area_um2=5.1869e+06
  core_area_um2=5.1438e+06 cell_area_um2=9.2139e+05 wire_length_um=3.0743e+06 power_mw=40.144
  period_ns=9.433 setup_slack_ns=0.39839 hold_slack_ns=0.051223 timed_endpoints=33544
  exceptions=16 excepted_endpoints=1026 max_delays_ns=9.433
  SIGNOFF PASS calw_me: 30 passed; not applicable: frozen, rebuilt, levels, record

+--------------------------------------+----------------------------+----------------------------+
| Figure                               | Run 52                     | Run 58                     |
+======================================+============================+============================+
| Setup, slow corner                   | -0.030 ns, restart path    | +0.398 ns, a stream input  |
|                                      |                            | into a clock gate enable   |
+--------------------------------------+----------------------------+----------------------------+
| Hold, worst                          | +0.031 ns                  | +0.051 ns                  |
+--------------------------------------+----------------------------+----------------------------+
| Clock slew, typical corner           | 207.82 ps, 18 pins over    | 93.15 ps, none over        |
+--------------------------------------+----------------------------+----------------------------+
| Nets over the antenna ratio          | 3                          | 0                          |
+--------------------------------------+----------------------------+----------------------------+
| clk insertion and skew, slow         | 2.283 / 0.464 ns           | 2.097 / 0.340 ns           |
+--------------------------------------+----------------------------+----------------------------+
| SRAM clock lead, slow                | 0.097 to 0.226 ns          | 0.081 to 0.183 ns          |
+--------------------------------------+----------------------------+----------------------------+
| Power at the workload                | 39.96 mW                   | 40.14 mW                   |
+--------------------------------------+----------------------------+----------------------------+
| Static IR drop, VDD / VSS            | 0.101% / 0.093%            | 0.115% / 0.082%            |
+--------------------------------------+----------------------------+----------------------------+
| Standard-cell area                   | 923,651 um2                | 921,392 um2                |
+--------------------------------------+----------------------------+----------------------------+
| Wire                                 | 3.10e6 um                  | 3.07e6 um                  |
+--------------------------------------+----------------------------+----------------------------+
| Antenna diodes                       | 69                         | 218                        |
+--------------------------------------+----------------------------+----------------------------+

The power rose by 0.19 mW and the drop on VDD by 0.014 points, and both stay far inside their
limits (44.0 mW and 3%); the 22 registers of the restart pipeline and the 127 diodes on clock
nets were not separated in the power report. The other groups passed, among them LVS, the bench,
gate-level simulation, coverage (lines 100%, branches 99.18%), mutants (96.7% and 95%) and
equivalence.

The project's own checks passed on the final database: the four-state reset check, the
recursion bound, scan shift through all nine chains (865, 866 seven times, 412), the clock report
(clk 2.097 ns and 0.340 ns at the slow corner, SRAM clock pins 0.081 to 0.183 ns ahead, hclk
1.379 ns and 0.166 ns), the manufacturability-rule report (0 violations of each rule, 2,465
trunks) and utilization (54.79%). ``make handoff`` wrote the views and its view check passed, and
``scripts/compare_lef_pins.py`` found the LEF's outline, pin names, directions, layers and shapes
equal to run 52's, with 11 pins carrying other antenna areas.

The restart pipeline proof got a fault of its own after run 58,
``tests/faults/formal_restart_choice_order.patch``, which takes the restart's place from the last
restarting stream instead of the first; the proof fails on it at step 4. A ``signoff run --only
faults`` on run 58's database with that fault listed passed 13 of 13 in 1,707 s.

Not checked or left open:

- The flow takes each clock's port budget reference nearest the mean at both corners at once,
  where sign-off takes one a corner; the flow prints how far its pick lies from each corner's
  mean (at most 12.3 ps in these runs), and the two picks were not compared.
- One leaf of the vector band writer stays over the tree stage's slew target, since its input
  net has no room for a copy; it is the block's worst clock pin at 93.15 ps.
- The worst setup path is now a stream input, ``line_n3_valid``, into the enable of a skid
  entry's clock gate, at +0.398 ns. It holds no compare, choice or subtraction of period numbers
  and was left as it is.
