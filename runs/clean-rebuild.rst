Sign-off from a clean checkout
==============================

Runs
----

Both runs cloned the repository into a new folder, linked ``build`` to an empty folder and ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which builds every stage from synthesis to
GDS and then runs ``signoff run signoff/calw_me.toml`` and the project's own checks.

- Run 8, commit ``8b33fdf``. The flow took 30 minutes to GDS. Sign-off's routing check failed
  with 8,040 Metal2, 1,278 Metal3 and 431 Metal4 minimum-area misses, and the run was stopped
  during DRC once the cause was clear.
- Run 9, commit ``f4079ee``, with the fix below. The flow took 33 minutes to GDS: synthesis
  0.5, floorplan and grid 0.2, placement 2.6, clock tree 1.6, global route 2.9, detailed route
  with antenna repair and ECO 24.4, fill and netlist 0.2, GDS 0.8 minutes.

Before run 8, three changes went in against the misses of run 7 (``electrical-and-hold.rst``):

- The estimates of every stage take the capacitance that sign-off takes at each corner: the
  platform's figures times 1.12 at the slow corner and 0.88 at the fast corner, and each cut at
  the technology LEF's resistance (20 ohm on Via1 to Via4), in place of the platform's 2 ohm.
  On the run 7 database the flow's extraction, read the same way, gives exactly sign-off's five
  slew misses (0.70, 0.68, 0.61, 0.61 and 0.60 ns against 0.595 ns), where the nominal
  extraction gave two.
- The global-route stage runs ``repair_design`` after the hold repair, and legalizes the
  antenna diodes with the padding. The route stage legalizes its diodes too, and takes the
  wires off the nets of every cell that moved.
- An ECO (``flow/eco.tcl``) repairs slew, capacitance and fanout on the extracted routed
  design, with a 5% margin, and routes the changed nets again.

The ECO first ran as a stage of its own on the saved routed database. There the detailed
router re-read every wire, stopped on DRT-1010 (non-orthogonal wires at the off-grid SRAM and
port pins), and once those nets were unrouted it routed every net again, with 322,444
violations at its first iteration. In the session of the first route it takes up only the
changed nets, as the antenna rounds do, so the ECO now runs there.

Run 8 then lost the minimum-area patches: ``extract_parasitics`` takes them off every wire of
the database it extracts, and the route stage wrote its database after the ECO's extraction.
Sign-off's routing check said so. Since commit ``f4079ee`` the flow extracts a saved database
in a separate OpenROAD process and reads the SPEF files, so no session that writes the layout
extracts.

Stages of run 9
---------------

+----------------------------------+-----------+----------------+------------------+-------------+
| Stage                            | Setup WNS | Hold WNS slow /| Utilization      | Note        |
|                                  | slow, ns  | fast, ns       |                  |             |
+==================================+===========+================+==================+=============+
| Placement, ideal clocks          | -0.169    | -0.514 / -0.222| 51.53%           |             |
+----------------------------------+-----------+----------------+------------------+-------------+
| Clock tree, repaired             | +0.243    | +0.319 / +0.120| 53.58%           | 1,426 hold  |
|                                  |           |                |                  | endpoints   |
|                                  |           |                |                  | repaired    |
+----------------------------------+-----------+----------------+------------------+-------------+
| Global route, repaired           | +0.215    | +0.289 / +0.102| 53.59%           | no overflow |
+----------------------------------+-----------+----------------+------------------+-------------+
| Routed, flow's extraction        | +0.692    | +0.289 / +0.074| 53.59%           | 0 router    |
|                                  |           |                |                  | violations  |
+----------------------------------+-----------+----------------+------------------+-------------+

The detailed router ended with no violation after its first pass, found 12 antenna
violations, placed 12 diodes, legalized them with the padding (2 more cells moved), and
routed again with none left. The ECO then found, on the extracted design, two nets over the fanout limit
(``place17262`` with 13 loads and ``place19121`` with 11, antenna diodes among them, which
sign-off does not count as fanout; it counted 5 of ``place17262``'s 13 in run 7) and one port buffer, ``input21490``, at 0.33 pF
against 0.30 pF. It inserted four buffers in three nets, changed or moved three more cells, and
routed the 7 nets that had wires again with no violation. The final stage's fresh extraction reads no slew, capacitance or
fanout miss.

Congestion
----------

The global router's report of run 9, on the repaired design::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          293017         96048           32.78%             0 /  0 /  0
   Metal3          510191        143598           28.15%             0 /  0 /  0
   Metal4          720582         66648            9.25%             0 /  0 /  0
   Metal5          707886         76545           10.81%             0 /  0 /  0
   Total          2231676        382839           17.15%             0 /  0 /  0

``calw_me_congestion.png`` is the router's congestion heat map of run 9, one pixel a
7.2 um global-route cell, blue at 0%, green at 50% and red at 100% of a cell's capacity. The
macros read full, since their layers are blocked, and so do the reserved Metal5 bands in the
channels (olive, over half). Most of the logic in the centre band is green to olive, with
red single cells clustered near x = 970 um and x = 2,770 um. No cell overflows.
``make congestion-map`` writes it.

.. image:: calw_me_congestion.png

Layout
------

``calw_me_routed.png`` is the routed block of run 9, written by ``make picture-routed``.

Clock trunks below Metal4
-------------------------

The manufacturability-rule report of run 9 counts 768 trunk wire segments over 1 um on
Metal2 (304) and Metal3 (464), on 583 trunk nets. 697 of them are no longer than one 7.2 um
global-route cell, at the pins of the tree's buffers; 71 are longer, the longest 28.3 um. The
global route keeps the trunks on Metal4 and Metal5 outside the pins' cells. The detailed
router holds no net to a layer range, and two trials on the run 7 global route showed that
the guides cannot do it either:

- With the Metal2 and Metal3 guides of the 584 trunk nets removed, the router stopped with
  DRT-0218 (guide not connected to the design) on the gated-tree nets.
- With the guides of every other net removed, so that the trunks were routed alone on an
  empty block, the router still left 787 trunk segments over 1 um on Metal2 and Metal3, the
  longest 49.9 um.

The fix that remains is to route the trunks by the project's own means before the detailed
router (special wires from each buffer pin straight up to Metal4, and trunk wires on Metal4
and Metal5), and to route the signals around them.

Run 11 routes the trunks alone under blockages of Metal2 and Metal3 and holds them while the
signals are routed, which leaves no segment (``clock-trunks.rst``).

Sign-off of run 9
-----------------

``signoff run`` ended in **SIGNOFF PASS**: 30 checks passed, and frozen, rebuilt, levels and
record had nothing to judge (``--record`` wrote ``runs/signoff.csv`` from this run). Both modes
were timed at the slow, typical and fast corners on sign-off's own extraction. Its main figures:

+-------------------------------------------+-------------------------------------------------+
| Figure                                    | Run 9                                           |
+===========================================+=================================================+
| Setup, slow, func                         | +0.675 ns, ``vout_ready`` to                    |
|                                           | ``u_decision.queue_data[91]_reg/D``             |
+-------------------------------------------+-------------------------------------------------+
| Hold, fast, func                          | +0.083 ns, ``u_config_sync.cfg_next[107]_reg``  |
|                                           | to ``u_sequencer.field_set[107]_reg/D``         |
+-------------------------------------------+-------------------------------------------------+
| Hold, slow, func                          | +0.289 ns, ``u_cross_check.u_path_b.ref_q[54]`` |
|                                           | to a scan input of ``u_match``                  |
+-------------------------------------------+-------------------------------------------------+
| Shift mode, slow setup / fast hold        | +8.154 ns / +0.083 ns                           |
+-------------------------------------------+-------------------------------------------------+
| Recovery / removal, worst corner          | +3.741 ns slow / +0.305 ns fast                 |
+-------------------------------------------+-------------------------------------------------+
| Slew, capacitance, fanout                 | no pin over; worst slew 0.458 ns at             |
|                                           | ``u_window_n`` ``A_DIN[27]`` (0.595 ns allowed) |
+-------------------------------------------+-------------------------------------------------+
| clk latency / skew, sign-off's measure    | 1.731 ns / 0.311 ns, clock slew 93.8 ps         |
+-------------------------------------------+-------------------------------------------------+
| Power, workload, typical                  | 53.23 mW (clock 19.01, macros 12.99)            |
+-------------------------------------------+-------------------------------------------------+
| Static IR drop at the 660 feed points     | 0.107% VDD, 0.072% VSS                          |
+-------------------------------------------+-------------------------------------------------+
| DRC, LVS, antenna, routing                | clean (SRAMs as the kit's black boxes)          |
+-------------------------------------------+-------------------------------------------------+
| Faults                                    | 6 of 6 caught, ``recursion_late_left`` and      |
|                                           | ``scan_order_swapped`` among them               |
+-------------------------------------------+-------------------------------------------------+
| rtl                                       | passes with ``ahb_hresetn`` declared            |
|                                           | asynchronous                                    |
+-------------------------------------------+-------------------------------------------------+

The ``make`` process of run 9 was stopped by mistake while ``signoff run`` was running (a
``pkill`` meant for run 8 matched both command lines). ``signoff run`` went on to its verdict,
and the project's own checks were then run by hand in the same clone with the commands that
``make signoff`` runs: ``scripts/xcheck.sh`` (3,000 cycles, no unknown control output),
``scripts/recursion.sh`` (2 cycles, bound 6), ``scripts/scan_shift.sh build/final/calw_me.odb``
(9 chains of the final netlist, no wrong bit), ``make clock-report`` (clk 1.952 ns insertion,
0.402 ns skew with the macro pins, macro lead 0.17 to 0.27 ns, all pass), ``make
utilization-report`` (53.59%) and ``make mfg-report``, which fails on the clock trunks above
and passes padding and the reserved Metal5 bands.

What to fix next, by class
--------------------------

- Clock trunk layers (the only miss): route the trunks before the detailed router, as above.
- Setup: the worst path is bound by the 4.7 ns budget of ``vout_ready``, with 0.675 ns left;
  nothing to do.
- Hold: 0.083 ns at the fast corner on a configuration copy inside the core; the flow repairs
  with 0.12 ns of margin after the tree, and sign-off reads 0.019 ns less than the flow's
  global-route estimate (+0.102 ns) and 0.009 ns more than the flow's own extraction
  (+0.074 ns). Raise the margin if a later change eats it.
- Electrical: none left; the ECO repaired two fanout nets with antenna diodes and one port
  buffer, which the estimates did not see.
- DRC, LVS, IR drop, power: none.

Run 10
------

``make signoff THREADS=8`` on a fresh checkout of commit ``29c477c``, with ``build`` linked to
run 9's build folder. The content stamps left every stage as it was, so the run went straight
to ``signoff run`` without ``--record``, which compared the figures with ``runs/signoff.csv``:
SIGNOFF PASS (31 checks passed, the record check among them). The project's own checks followed
in the same ``make`` run: the four-state reset check, the recursion bound, the scan shift of
the final netlist, the clock report and the utilization report passed, and the
manufacturability-rule report failed on the 768 clock trunk segments alone (make exit 2).
