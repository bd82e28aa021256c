First routed block and full sign-off run
========================================

Run
---

``make gds`` from the global route of ``global-route-repair.rst`` with eight threads, then
``make signoff``, which ran ``signoff run signoff/calw_me.toml --out build/signoff/full`` and
the project's own checks on the result.

The detailed router finished clean after one antenna round::

   [INFO DRT-0195] Start 4th guides tiles iteration.
       Completing 100% with 0 violations.
   [INFO ANT-0002] Found 21 net violations.
   [INFO GRT-0015] Inserted 27 diodes.
   [INFO GRT-0302] Inserted 1 jumpers for 1 nets.
   [INFO ANT-0002] Found 0 net violations.

Results
-------

+-------------------------------------------+----------------------------------------+
| Figure                                    | Routed block                           |
+===========================================+========================================+
| Router violations, antenna violations     | 0, 0                                   |
+-------------------------------------------+----------------------------------------+
| Signal wire length, vias                  | 2.75 m, 309,763                        |
+-------------------------------------------+----------------------------------------+
| Setup WNS, slow (flow's extraction)       | +0.638 ns                              |
+-------------------------------------------+----------------------------------------+
| Hold WNS, slow / fast (sign-off)          | met / -0.014 ns, 5 endpoints           |
+-------------------------------------------+----------------------------------------+
| clk insertion delay / skew, macros, slow  | 2.040 / 0.496 ns                       |
+-------------------------------------------+----------------------------------------+
| Macro clock pins ahead of register mean   | 0.147 to 0.303 ns                      |
+-------------------------------------------+----------------------------------------+
| hclk insertion delay / skew, slow         | 1.066 / 0.080 ns                       |
+-------------------------------------------+----------------------------------------+
| Static IR drop, VDD / VSS                 | 0.08% / 0.10%                          |
+-------------------------------------------+----------------------------------------+
| Utilization, fill aside                   | 53.28%                                 |
+-------------------------------------------+----------------------------------------+
| Clock trunk wires off Metal4 and Metal5   | 804 over 1 um, longest 34.6 um         |
+-------------------------------------------+----------------------------------------+
| Padding, reserved Metal5 bands            | 2, 0                                   |
+-------------------------------------------+----------------------------------------+

Stage times with eight threads: clock tree 1 minute 30 seconds, global route 2 minutes 10
seconds, detailed route 18 minutes (14 for the first pass, 4 after the antenna round), final
database and GDS 1 minute.

Sign-off passed lock, design, size, structure, bench, coverage, mutants, gatesim, equiv,
crossings, placement, macros, grid, antenna, routing, power, ir, drc, lvs, corners,
parasitics, clocks, sdc, constrained, exceptions and goals. The kit's decks, extra rules
included, found no marker in 71 minutes, and LVS matched every pin, the SRAMs as black boxes.
It failed these:

- electrical: ``u_window_n.u_sram_even.u_macro/A_DIN[20]`` has 0.830 ns of slew at the slow
  corner against 0.595 ns, at the end of a long net from the hold repair. ``input21259/X``, the port
  buffer of ``ahb_hwdata[19]``, drives 305.1 fF against 300 fF. The roots of eight small gated
  trees (``clkbuf_0_u_config_sync.cfg_next_clk`` and the like) drive 16 loads against the
  Liberty limit of 8, because the tree builder takes its sink clustering only at the leaves.
- rtl: ``ahb_hresetn`` resets the bank's registers asynchronously, while the design file
  declares it synchronous. This lies with the RTL and the design file, not the layout.
- slack: hold at the fast corner misses by 0.014 ns on five scan paths, the worst
  ``u_cross_check.u_path_a.stage_bottom_q[1]_reg/Q`` to ``u_match.cost_index[1]_reg/SCD``.
  Hold had been repaired with 0.05 ns of margin on the placement estimate.

The clock report failed by 3 ps on the macro lead, and the manufacturability-rule report on
clock trunks and padding. The trunk segments lie inside the global-route cells of the clock
buffers' pins, where the router's guides reach down to the pin layer, so the Metal4 and Metal5
limit of the global router does not hold there. The two padding misses are antenna diodes
that ``repair_antennas`` put right beside ``u_config_sync.snapshot[95]_reg`` and
``u_match.hold_odd[51]_reg`` after the first detailed route. Before that round the report
found no padding miss.

Fix
---

The roots with more than eight loads get copies of the root buffer on the same input net, so
that no sink gains a level. Hold is repaired after the tree with 0.12 ns of margin, and
``repair_design`` runs after hold repair and again on the global routes. Each macro clock pin
now hangs on a buffer of its own at the tap, so that the long wire to the macro no longer
slows the tap's other sinks, and the target stays 0.2 ns ahead of the register mean.

Not fixed: the clock trunk segments on Metal2 and Metal3.
