Fanout, slew and fast hold after the first sign-off run
=======================================================

Run
---

``make gds`` from the clock tree on, with the fixes of ``first-route.rst``: copies of the root
buffer for gated trees with more than eight loads, hold repaired with 0.12 ns of margin after
the tree, ``repair_design`` after hold repair and on the global routes, and each macro clock pin
behind a buffer of its own at its tap. Detailed routing ran with five threads beside the first
sign-off run and took 28 minutes.

The tree stage reported::

   cts: split clknet_0_u_match.g_ref_n2\[3\].u_gate.gated_clk, 16 loads under 2 copies of its root buffer
   ...
   cts: u_window_n.u_sram_even.u_macro/A_CLK behind clkbuf_macro_2 on clknet_5_4_0_clk_regs, 1.635 ns at the tap, 195 um away, target 1.751 ns

A first try put the second group of each split root under a new buffer, one level deeper.
That raised the ``clk`` skew on the placement estimate from 0.476 to 0.569 ns, so the copies
now hang on the root's own input net. Hanging the macros straight on their taps, as in run 6,
slowed the taps' other sinks: the ``u_writer_n3.entry_data`` registers arrived at 2.285 ns,
0.13 ns after the rest, until each macro got its own buffer.

Results
-------

+-------------------------------------------+-------------------+-------------------+
| Figure                                    | Run 6             | Run 7             |
+===========================================+===================+===================+
| Setup WNS, slow, global route             | +0.064 ns         | +0.081 ns         |
+-------------------------------------------+-------------------+-------------------+
| Hold WNS, slow / fast, global route       | +0.220 / +0.052 ns| +0.314 / +0.082 ns|
+-------------------------------------------+-------------------+-------------------+
| Setup WNS, slow, flow's extraction        | +0.638 ns         | +0.531 ns         |
+-------------------------------------------+-------------------+-------------------+
| Hold WNS, slow / fast, flow's extraction  | +0.145 / -0.016 ns| +0.272 / +0.057 ns|
+-------------------------------------------+-------------------+-------------------+
| clk insertion delay / skew, macros, slow  | 2.040 / 0.496 ns  | 2.040 / 0.434 ns  |
+-------------------------------------------+-------------------+-------------------+
| Macro lead on register mean, slow         | 0.147 to 0.303 ns | 0.159 to 0.195 ns |
+-------------------------------------------+-------------------+-------------------+
| Macro lead on register mean, fast         | 0.064 to 0.139 ns | 0.075 to 0.094 ns |
+-------------------------------------------+-------------------+-------------------+
| Clock pins over the fanout limit          | 8                 | 0                 |
+-------------------------------------------+-------------------+-------------------+
| Slew over the limit (flow, slow)          | 3 pins, 0.830 ns  | 2 pins, 0.63 ns   |
+-------------------------------------------+-------------------+-------------------+
| Signal pins over the fanout limit         | 1 (11 loads)      | 1 (13 loads)      |
+-------------------------------------------+-------------------+-------------------+
| Router violations, antenna violations     | 0, 0              | 0, 0              |
+-------------------------------------------+-------------------+-------------------+
| Clock trunk wires over 1 um off Metal4/5  | 804               | 795               |
+-------------------------------------------+-------------------+-------------------+
| Padding misses                            | 2                 | 0                 |
+-------------------------------------------+-------------------+-------------------+
| Utilization, fill aside                   | 53.28%            | 53.46%            |
+-------------------------------------------+-------------------+-------------------+

The clock report passes on run 7. The slew that remains is on ``A_DIN[35]`` and ``A_DIN[42]``
of ``u_window_n.u_sram_even.u_macro`` (0.63 and 0.61 ns against 0.60 ns in the flow's
report). Each is driven by a hold buffer, an ``sg13g2_buf_1`` that the repair placed 250 to
300 um from the macro pin. The fanout miss is ``place17262``, whose 13 loads include eight
antenna diodes, which sign-off does not count.

Sign-off
--------

The full sign-off run on the GDS of run 7 passed every check of layout, decks and timing
but one. Hold now holds at every corner (+0.053 ns at the fast corner, on
``scan_in[7]`` into ``u_writer_n1.entry_data[59]_reg/SCD``) and setup has +0.408 ns at the slow
corner. The ``clk`` tree has 1.803 ns of mean latency and 0.409 ns of skew in sign-off's
measure, and the static drop is 0.078% on VDD and 0.098% on VSS at 52.95 mW.

- electrical: 5 macro inputs exceed the slew limit at the slow corner, the worst
  ``u_window_n.u_sram_even.u_macro/A_DIN[35]`` with 0.699 ns against 0.595 ns. Fanout and
  capacitance pass.
- rtl: the ``ahb_hresetn`` finding of run 6 stands.
- faults: the project's clock, manufacturability-rule and utilization faults were each caught.
  ``scripts/recursion.sh`` and ``scripts/scan_shift.sh`` failed on the fault run's clean copy,
  so their faults were not judged. Both scripts passed in the build folder after run 6.
- record: no row in ``runs/signoff.csv`` yet, since this run did not use ``--record``.

A ``repair_design`` with a slew margin after the hold repair, or hold buffers placed at the
macro pins, is the next fix for the slew.

The padding misses of run 6 were antenna diodes, and run 7 placed none beside a padded cell by
chance, since ``repair_antennas`` does not keep the padding. A ``detailed_placement`` after
each antenna repair would hold it, and is not in the flow yet.

After the run, ``design.json`` declares ``ahb_hresetn`` an asynchronous reset, as the RTL
uses it, and ``scripts/recursion.sh`` and ``scripts/scan_shift.sh`` build their simulations
from scratch, because the clean copy held a partial Verilator object folder (the copy leaves
out built files of over 1 MB). A reduced copy of the build folder without those files
passed ``scripts/recursion.sh``. Neither change has been through a full sign-off run yet.
