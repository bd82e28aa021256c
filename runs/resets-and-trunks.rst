Core resets in succession, and clock trunks into clock gates
============================================================

Two faults of release 2.0's candidate (run 28) were mended in one new layout. The period
alignment paired fields of different periods for good after core resets in quick succession, and
the trunk route and the manufacturability-rule report took every clock net with a clock gate or
register among its loads for a leaf, so such nets were neither routed as trunks nor judged.

Period alignment after resets in succession
-------------------------------------------

Two cases were added to ``core_reset`` and to the reference model (``reset_burst_short``, one-beat
vin fields with W = 2 and R = 1, and ``reset_burst_long``, W = 5 and R = 2). The resets are placed
by stream events, not by time. On the RTL before the mend both fail:

::

  reset_burst_short  FAIL  BENCH FAIL: watchdog: no vector on vout for 40000 cycles, 20 of 32 received,
    after 6 errors, first: case reset_burst_short, vector 14 (period 7, block x 0 y 0): expected 602a00ff
    sof 1 (vx -1 vy 0 sad 42 conf 3 parity 0), got 60230000 sof 1 (vx 0 vy 0 sad 35 conf 3 parity 0)
  reset_burst_long   FAIL  BENCH FAIL: 10 errors, first: case reset_burst_long, vector 90 (period 9,
    block x 0 y 0): expected 043f0000 sof 1 (vx 0 vy 0 sad 1087 conf 0 parity 0), got 85570000 sof 1
    (vx 0 vy 0 sad 1367 conf 0 parity 1)

In the short case the second reset left n at period 2, n-1 to n-3 at 5 and vin at 7, five periods
apart, and vin read as behind. In the long case the spread grew 2, 3, 4, 5 over four resets.

The mend (commit ``3fbe2de``) counts the starts of field that each writer takes, in
``calw_stream_order``, with no ``rst_n``, and ranks the waiting fields by those counts where they
agree with the numbers. A first version held a stream's ready low once it led the slowest by three
starts of field. It broke ``core_reset``'s own check that every ready rises after ``rst_n``,
because that case restarts all five sources at the reset while the counts still showed them apart,
and it was dropped before it was committed. With the mend both cases and every other run pass,
and the workload stays at 45.2 cycles a vector. A third case, ``reset_burst_fabric``, pulses
``ahb_hresetn`` alone at a spread of five and catches mutation survivor 17 of the sign-off draw
(the counts cleared by every fabric reset). Survivor 29 (the counts never trusted) fails
``reset_burst_short``.

The new counters are on the worst setup path of run 34, from ``line_n1_valid`` to
``u_stream_order.count[15]_reg/D`` with +0.397 ns, against +0.788 ns in run 28.

Clock trunks into clock gates
-----------------------------

Run 32 rebuilt run 28's commit (``27b0db8``, 8 threads, empty build folder). The corrected report
(commit ``a1217c4``) on its final database:

+--------------------------------+-------------------------+---------------------------+
| Report on run 32's database    | Trunk nets              | Segments over 1 um below  |
|                                |                         | Metal4                    |
+================================+=========================+===========================+
| before the correction          | 1,723                   | 0                         |
+--------------------------------+-------------------------+---------------------------+
| corrected                      | 2,307                   | 4,132 (2,392 Metal2,      |
|                                |                         | 1,740 Metal3) on 558 nets |
+--------------------------------+-------------------------+---------------------------+

The trunk route now takes the same nets. The global router guides a clock net with a register or
clock gate load as a leaf, on Metal2 and Metal3 in places, so the trunk session copies such guides
to Metal4 and Metal5 before it blocks the lower layers. repair_antennas leaves every cell whose pin
it repaired PLACED, locked or not, so the route stage locks the trunk cells again after each
repair. Run 33, the route stage of ``a1217c4`` on run 32's global route, routed all 2,307 trunks
with 0 segments over 1 um below Metal4, and sign-off's ``routing``, ``antenna`` and ``placement``
passed on its final database. One register on a trunk still moved in each antenna round and was
put back.

Run 34: the new layout
----------------------

Run 34 is a clean clone of ``a1217c4`` with an empty build folder, ``make signoff THREADS=8``,
from 16:10 to 18:38 UTC on 2026-12-23. The flow reached the GDS and the views. The new tree has
1,861 trunk nets. No trunk cell moved in the route stage.

::

  trunks: routed alone, 1861 trunk nets, 0 without wire, 3 segments over 1 um below Metal4
  FAIL  clock_trunk_layers        3  1861 trunk nets, 914 leaf nets, wires over 1 um off Metal4 and Metal5
  FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: clknet_0_u_match.hold_clk on Metal4 at clkbuf_delay_325/A
        (ratio 235.93, at most 200.00)
  SIGNOFF FAIL calw_me (not signed off): 24 passed; failed: routing, antenna, drc, lvs, parasitics,
  faults, record

``routing``, ``drc``, ``lvs`` and ``parasitics`` failed only on their rows in ``signoff/pending``,
which named run 28's open net: every other item of them passed. ``faults`` failed on the new
``gate_trunk_metal2``, whose command must pass on the clean database, and ``record`` on the setup
slack against run 28's figure. Power is 38.935 mW, setup +0.397 ns and hold +0.039 ns. Every other
own check passed: clocks (clk 2.040 ns and 0.383 ns, hclk 1.379 ns and 0.152 ns at the slow
corner, macro pins counted), padding, reserved Metal5 bands, utilization (54.58%), the view check,
scan shift and xcheck.

The three segments are Metal3 wires of 1.44 um, each where the access windows of two pins
touched: two pins of ``clknet_6_26__leaf_clk`` 0.96 um apart, and on ``clkbuf_delay_193_net`` and
``clknet_5_14__leaf_u_config_sync.status_hold_clk`` a jog from a pin through a neighbouring pin's
window to a via up.

Runs 35 and 36: attempts on the three segments
----------------------------------------------

Both ran the trunk session alone on run 34's global route.

- Run 35 cut every access window to stay 0.4 um from other pins' windows (2,434 of 7,181 windows
  cut). The router still had 4,903 violations after 25 minutes and was stopped.
- Run 36 cut only the windows around the 14 pins of the three nets and their neighbours (11
  windows). It left 0 segments over 1 um below Metal4, but ended with 5 violations in the trunk
  wires, which the later routes hold, and took 19 minutes. It was not carried on to a layout.

The change of run 36 is kept as ``runs/trunk-apart.patch`` against ``a1217c4``'s flow, outside
the build. A third attempt was not made in this run series, so the three segments stand in
``signoff/pending`` with the antenna net.

Run 37 ran the bench, coverage, mutants and gate-level simulation of commit ``0ddd091``, which
adds ``reset_burst_fabric``, on run 34's build.

Run 38 renewed ``runs/signoff.csv`` with ``signoff run --record`` over bench, size, placement,
routing, parasitics, power, slack, constrained, exceptions, sdc and corners on run 34's build,
with the pending list of this record: all 11 checks passed, ``routing`` and ``parasitics``
included, and the 14 figures are those of run 34 (38.935 mW, setup +0.397 ns, hold +0.039 ns).
