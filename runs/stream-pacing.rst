Stream pacing
=============

The start-of-field counts of run 34's RTL recorded how far the sources drifted apart through
core resets, but did not stop the drift. Three cases still paired fields of different periods for
good: a restart of the five streams after vin had run eight starts of field ahead, a fabric reset
during the second of two core resets, and 43 core resets in a row. The mend keeps the sources
within three periods, which the three-bit numbers order, and the block was laid out again.

The three cases
---------------

The cases were added to the reference model and to ``core_reset`` as ``reset_burst_restart``,
``reset_burst_overlap`` and ``reset_burst_chain`` (W = 2, R = 1, so a vin field is one beat and a
line field eight; with W = 1 every vector is (0, 0) and vin has no effect). On commit
``4bebc2e``, the RTL with the counts, each fails:

::

  reset_burst_restart  BENCH FAIL: 10 errors, first: case reset_burst_restart, vector 4 (period 2,
    block x 0 y 0): expected e02100fa sof 1 (vx -6 vy 0 sad 33 conf 3 parity 1), got e02200fa sof 1
    (vx -6 vy 0 sad 34 conf 3 parity 1)
  reset_burst_overlap  ERROR 3444.1 ns case reset_burst_overlap: n presents period 2 first and the
    stream furthest ahead period 8, 6 fields to discard where three at most are allowed
                       ERROR 4208.9 ns case reset_burst_overlap, vector 16 (period 8, block x 0 y 0):
    expected e0310000 sof 1 (vx 0 vy 0 sad 49 conf 3 parity 1), got e0260000 sof 1 (vx 0 vy 0
    sad 38 conf 3 parity 1)
  reset_burst_chain    ERROR 7932.9 ns case reset_burst_chain: vin presents period 131 first, 129
    periods ahead of the line streams
                       ERROR 12293.8 ns case reset_burst_chain: vector on vout while no field may
    start: e02c00f8 sof 1 (vx -8 vy 0 sad 44 conf 3 parity 1)

The mend
--------

``calw_stream_order`` keeps each source's place, the number of the last start of field taken on
its stream, in registers that ``rst_n`` does not reset, and holds a stream's ready while its place
is two or three ahead of another's. The places are learnt from offered starts of field after
power-on, after a clear exchange while the core has no configuration (a fabric reset during a
core reset), and after a restart, which the block sees from a first start of field after a core
reset whose number does not follow the stream's place. The sequencer ranks the waiting fields by
their numbers alone again. The counts, their rebase and the 42-reset limit are gone.

Four versions were tried on the way, each judged on the bench or at placement:

+-------------+---------------------------------------------+-----------------------------------+
| Commit      | Rule                                        | Outcome                           |
+=============+=============================================+===================================+
| ``6bbb87f`` | hold at three ahead from the places at the  | worst setup path ``line_n1_sof``  |
|             | end of the cycle, learn every place after   | to ``u_writer_n1.in_ready_reg``,  |
|             | each core reset before any start of field   | -0.848 ns placed, -0.056 ns after |
|             |                                             | the tree (run 40)                 |
+-------------+---------------------------------------------+-----------------------------------+
| ``2adee27`` | hold at two or three ahead from the place   | +0.061 ns placed; a start of      |
|             | registers, learning as above                | field that follows the rest of a  |
|             |                                             | field was taken before the places |
|             |                                             | were known (``reset_burst_short`` |
|             |                                             | four apart, ``reset_burst_long``  |
|             |                                             | hung)                             |
+-------------+---------------------------------------------+-----------------------------------+
| ``cc838f8`` | places kept through resets, set again from  | ``slip_long_n1`` hung at power-on |
|             | the first offered start of field, hold at   | and ``slip_two`` after a restart: |
|             | once                                        | a source that sends the rest of a |
|             |                                             | field first was held by a place   |
|             |                                             | not yet its own                   |
+-------------+---------------------------------------------+-----------------------------------+
| ``b5d2cb9`` | places kept, learnt after power-on, a       | the discard saturation case of    |
|             | clear exchange and a restart                | ``core_reset`` hung: a restart    |
|             |                                             | made every place unknown, also of |
|             |                                             | streams that had sent their only  |
|             |                                             | field                             |
+-------------+---------------------------------------------+-----------------------------------+
| ``3364933`` | as above, and a restart keeps the places of | every bench run passes (24 runs,  |
|             | the streams that have offered since the     | 45.20 cycles a vector); run 46    |
|             | reset                                       |                                   |
+-------------+---------------------------------------------+-----------------------------------+


The proof ``tests/formal/pacing`` models each writer as a waiting field and two starts of field
in its skid buffer, sources that start with a start of field after each core reset, restarts and
the clear exchange. Five mutants of ``calw_stream_order`` fail it within 40 s each, but ABC PDR
did not decide it on the design in three tries of up to 1,200 s, and a bounded run was stopped
at depth 11. It is therefore not part of ``make formal`` and stands open.

Restarts and a rest while the places are learnt
-----------------------------------------------

The rule of ``65e29f0`` held a stream two or three ahead and saw a restart only at the first
start of field after a core reset. Two legal inputs stopped the block for good: a restart without
a core reset, where the streams that had not restarted yet read as two ahead of the first one and
were held, and the rest of a field sent after a fabric reset during a core reset, whose next start
of field was taken four periods ahead before the other places were known.

The rule of ``6f1442e`` (``rtl/calw_stream_order.sv``, the specification's stream pacing section)
holds a stream only while its place is three ahead of another's, and never by a stream with a start
of field in flight while it has none, since the engine may need its next one. A stream that takes
a start of field while two ahead is held in the next cycle, so the hold reads the registered
places and only the take comes from the ports. Every offered start of field sets its own place. A
restart shows at any offered start of field that does not follow a known place, and in the next
cycle the places of the streams with nothing in flight are set to the new first number less 1. A
clear exchange with no configuration keeps the places' values, holds every stream until each has
offered a beat, and lets each take one start of field until all five have one.

The rule was reached in four steps (``62751b1``, ``9337f2a``, ``7c7fdb3``, ``6f1442e``), each
driven by the formal check ``tests/formal/pacing`` with an abstract engine that starts or discards
fields only as the sequencer does. Its counterexamples were a place learnt from an offer that a
restart made stale, a restart seen in the cycle before a core reset and lost in it, a stream that
took the new first number being set back after a reset, and repeated fabric resets during core
resets. Placement showed -1.36 ns on the restart's path from the ports to the places, which the
registered restart removed.

The check now runs in two forms. With the places undefined at the start, as at power-on, it proves
that some stream that the engine waits for is always free, in 4 s, and it fails within seconds
when the in-flight exception is removed. It is part of ``make formal`` again. With the places
right at the start, as after a fabric reset, ``tests/formal/pacing_spread`` also asserts that the
sources stay within three periods and that the fields that the engine compares belong to at most
four. ABC PDR had not decided it after 3,600 s (frame 11), so that bound rests on the bench.

The pacing monitor of the testbench checks this rule cycle by cycle. It reads the engine's field
starts and discards and the writers' waiting flags inside ``dut`` when ``tb/run.sh`` builds it,
because the starts of field in flight cannot be seen at the ports (``tb/README.rst``).

Two cases were added to the model and to ``core_reset``, and as runs of their own in
``tb/run.sh``:

- ``restart_no_reset`` (W = 2, R = 7, so a line field of 28 lines is longer than every window).
  After the fields numbered 3, 4 and 5 have left vout, every source restarts at number 3 without
  a core reset, n first and each other stream 1 to 100 cycles later. Three periods later they
  restart at 2, vin first.
- ``rest_while_learnt`` (W = 1, R = 1). The line streams stop after period 0, and vin runs on
  through two fields with 6 extra beats until it is held three ahead. A fabric reset of 2 to 6
  hclk cycles comes two cycles into a core reset, and the core is released 1 to 4 cycles after it.
  vin then sends the rest of its field 3 before its start of field of period 4.

The bench and cases of ``62751b1``, with the monitor of that rule, were run on the RTL of
``65e29f0``, and both runs fail:

::

  restart_no_reset  ERROR 23947.2 ns stream n-1: ready is 0 with room in the skid buffer while its
    place 2 was not three ahead of a place that holds it
    (the same for n-2, n-3 and vin)
                    ERROR 212778.1 ns case restart_no_reset: hang, no transfer on any stream and no
    vector on vout for 20000 cycles with valid 011111 (vout, vin, n-3 to n): n place 3 in flight 1,
    n-1 place 2 in flight 0, n-2 place 2 in flight 0, n-3 place 2 in flight 0, vin place 2 in
    flight 0
  rest_while_learnt ERROR 1975.4 ns stream vin: ready is 1 while not every stream had offered a
    beat since the clear

The earlier RTL sees a restart only at the first start of field after a core reset. It kept the
other streams at place 5 after n took number 3, held them as two ahead of n, and n could not
finish a field longer than its window, so the block hung. After the clear it gave vin ready for
each beat that was not a start of field, before the line streams had offered anything.

Every run of ``tb/run.sh`` passes on the RTL and bench of ``4100c94`` (the RTL of ``6f1442e``
with the monitor of its rule):

+--------------------------------------+---------------------------+---------------------------+
| Run                                  | RTL of ``65e29f0``        | RTL of ``6f1442e``        |
+======================================+===========================+===========================+
| ``restart_no_reset``                 | hang at 212,778 ns        | pass                      |
+--------------------------------------+---------------------------+---------------------------+
| ``rest_while_learnt``                | fail, ready during the    | pass                      |
|                                      | hold                      |                           |
+--------------------------------------+---------------------------+---------------------------+
| the other 24 runs, ``core_reset``    | not run                   | pass, 45.20 cycles a      |
| with both new cases included         |                           | vector                    |
+--------------------------------------+---------------------------+---------------------------+

The 26 runs took 36.3 s together. Sign-off builds the bench without the signals from inside the
design. The monitor then checks a ready at 0 only where no place is three behind, and after a
restart it leaves the places of the streams that offer nothing unchecked until they offer a start
of field.

Clock trunks
------------

Two flow changes were judged on the trunk session alone:

- A diode beside every load of the 139 trunks that span 300 um or more (commit ``88ac3c9``, run
  41) left 57 trunk segments over 1 um below Metal4 against 3, because the diodes' access windows
  merged with those of the loads, and still one antenna violation (215.47 against 200), on a
  load 21 um from its nearest diode. It was reverted.
- Parting the access windows of neighbouring pins 1.2 to 1.6 um apart with a 0.1 um strip
  (commit ``bb652f7``, run 43 on run 42's global route) left 0 segments, 0 antenna violations
  and 0 violations in the trunk wires, against 3 segments without it (run 42). Earlier attempts
  cut the windows back by 0.4 um and more and left violations in the trunk wires (runs 35 and
  36). ``runs/trunk-apart.patch`` keeps run 36's change, against ``a1217c4``'s flow.

Run 46
------

Run 46 built commit ``3364933`` (the RTL and flow of ``0cc69ff``) from synthesis to GDS at 8
threads in one build folder, whose earlier stages had served runs 40 to 45, so every stage was
rebuilt from its changed sources. The trunk session routed 2,404 trunks with 0 segments over 1 um
below Metal4 and 0 antenna violations.

+--------------------------------------+-------------------+-------------------+
| Figure                               | Run 34            | Run 46            |
+======================================+===================+===================+
| Power at the workload                | 38.94 mW          | 39.59 mW          |
+--------------------------------------+-------------------+-------------------+
| Setup, slow corner                   | +0.397 ns         | +0.613 ns         |
+--------------------------------------+-------------------+-------------------+
| Hold, worst                          | +0.039 ns         | +0.029 ns         |
+--------------------------------------+-------------------+-------------------+
| clk insertion and skew, slow         | 2.040 / 0.383 ns  | 2.134 / 0.482 ns  |
+--------------------------------------+-------------------+-------------------+
| Trunk segments over 1 um below M4    | 3                 | 0                 |
+--------------------------------------+-------------------+-------------------+
| Antenna violations                   | 1                 | 0                 |
+--------------------------------------+-------------------+-------------------+
| Utilization, cell area               | 54.58%, 910,640   | 54.57%, 909,775   |
+--------------------------------------+-------------------+-------------------+

Sign-off ran in groups with ``--only``. Layout and timing (placement, macros, grid, routing,
antenna, parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, power,
ir): 12 passed, and:

::

  FAIL  antenna      1 of 2 items passed
        fail pending/*: nothing fails under the pending row calw_me:antenna: remove the row
  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 11 pins over; worst clone_1_u_writer_n3.g_entry[1].u_gate.u_cell/SCE
        2.977 ns (at most 2.507)
  FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 157.42 ps (at most 150), u_writer_n2.g_entry[1].data_q[0]_reg/CLK;
        2 of 7287 pins over

The antenna row of run 34 was removed. The two slew misses are new and stand in
``signoff/pending``; no ECO was made for them. The project's clock tree, manufacturability-rule,
utilization and scan shift reports passed on the final database, and ``make handoff`` wrote and
checked the views. DRC and LVS were started but had not finished when this record was written,
and the function, logic and project groups of sign-off were not run on run 46.

Run 48
------

Run 48 built commit ``69278d5`` (the RTL of ``6f1442e`` and the flow of ``runs/slew-fix.rst``)
with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the main build folder. The flow's
settings had changed, so every stage was rebuilt from synthesis. The tree stage parted 5 leaves
of the skid entries' gated trees.

+--------------------------------------+-------------------+-------------------+
| Figure                               | Run 46            | Run 48            |
+======================================+===================+===================+
| Setup, slow corner                   | +0.613 ns         | -0.089 ns         |
+--------------------------------------+-------------------+-------------------+
| Test-enable pins over the slew limit | 11                | 0                 |
+--------------------------------------+-------------------+-------------------+
| Clock slew, typical corner           | 157.42 ps, 2 pins | 198.22 ps, 14 pins|
+--------------------------------------+-------------------+-------------------+
| clk insertion and skew, slow         | 2.134 / 0.482 ns  | 2.270 / 0.542 ns  |
+--------------------------------------+-------------------+-------------------+
| SRAM clock lead, slow                | within 0.3 ns     | 0.318 ns          |
+--------------------------------------+-------------------+-------------------+
| Trunk segments over 1 um below M4    | 0                 | 1                 |
+--------------------------------------+-------------------+-------------------+
| Antenna violations                   | 0                 | 3                 |
+--------------------------------------+-------------------+-------------------+
| Utilization, cell area               | 54.57%, 909,775   | 54.75%, 919,090   |
+--------------------------------------+-------------------+-------------------+

The setup miss is one endpoint:

::

  fail setup/func/slow_1p08V_125C: -0.089339 ns (at least 0), line_n3_period[2] to
       u_stream_order.restart_place[2]_reg/D; 1 of 15387 endpoints miss, by 0.08934 ns in all

The path runs from a period number input through the compare with the stream's place, the
choice among the five streams and the decrement into the register that keeps a restart's place.
The flow's own final extraction read -0.005 ns on it and the global route stage -0.052 ns, so
neither the tree stage's nor the global route stage's repair closed it. Two fixes are open: a
setup repair on the extracted wires in the route session's ECO (``flow/eco.tcl`` repairs slew,
capacitance and fanout only), or registering the compare of each stream before the choice, which
delays the restart's places by one more cycle. Neither was tried.

The antenna misses are three leaf nets of the n-1 and n-2 skid entries' gated trees, routed as
trunks on Metal4 and held as special wires while diodes are added:

::

  fail nets: 3 nets break an antenna rule: clknet_4_5__leaf_u_writer_n1.g_entry[1].entry_clk on
       Metal4 (ratio 245.74, at most 200.00), clknet_4_13__leaf_u_writer_n2.g_entry[1].entry_clk
       (226.35), clknet_4_5__leaf_u_writer_n1.g_entry[0].entry_clk (273.13)

The trunk segment is a Metal3 wire of 1.2 um on ``clkbuf_delay_849_net`` at (2038.56, 462.84).
The leaf copies of the tree stage changed the trunks' pin positions, and the pin windows of this
pair were not parted. The SRAM clock pins land up to 0.318 ns ahead of the register mean, against
0.3 ns. The tree stage set the macro taps for a register mean of 1.988 ns, and the routed mean is
2.047 ns. Three leaves of the n-1 skid entries were over the slew estimate too, but had no room on
their input nets for a copy and were left whole.

The clock slew at the typical corner is worse than run 46's, 198.22 ps on 14 register clock pins
of the n-2 skid entries (``u_writer_n2.g_entry[0].data_q[62]_reg/CLK`` the worst). The leaf
parting of ``runs/slew-fix.rst`` judges a leaf by its slow-corner slew on the placement estimate,
and on run 48's placement the leaves that it left whole still span the entries' registers. That
is the second try at this miss that failed; a third was not made.

Sign-off, DRC (with the kit's extra rules) and LVS, the bench, gate-level simulation, coverage,
mutants, equivalence, power (39.89 mW) and IR drop (0.10% on VDD) passed. The project's
four-state, recursion and scan shift checks passed, the utilization report gave 54.75%, and the
clock and manufacturability-rule reports failed as above. The ``faults`` and ``record`` groups
of the sign-off run had not finished when this was written, so ``runs/signoff.csv`` was not
renewed.
