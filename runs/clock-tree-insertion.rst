Clock tree insertion delay and macro clock pins
===============================================

Run
---

``make cts`` on the scan-stitched placement of run 3, then ``scripts/clock_tree_report.tcl`` on
the database saved right after the tree was built (``build/cts/calw_me_tree.odb``). The first
tree used a buffer every 100 um, buffers ``sg13g2_buf_2`` to ``sg13g2_buf_8``, the platform's
clock wire resistance, and left the macro clock pins to the tree builder.

The tree builder reported a deep register tree::

   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 3100
   [INFO CTS-0100]  Leaf buffers 400
   [INFO CTS-0102]  Path depth 18 - 19

and the report read::

   FAIL  clk  slow  insertion 3.639 ns (limit 2.7), skew 0.606 ns (limit 0.6), macros counted
   FAIL  clk  slow  macro clock pins 3.258 to 3.639 ns against a register mean of 3.302 ns (lead 0 to 0.3 ns)

Diagnosis
---------

The clk pin is at the north centre, so the tree runs 2.27 mm to each end of the block. With a
buffer every 100 um the trunk alone takes over twenty levels, each about 0.15 ns at the slow
corner. The platform's clock wire resistance (2.49 ohm/um) is that of the lower metals, four
times that of Metal4, where the manufacturability rule puts the trunks, so the tree builder
and the timer both saw slower wires than the router will draw. The macros sat on the tree
builder's macro tree together with the clock gates, and arrived up to 0.34 ns after the
register mean, where the specification wants them up to 0.3 ns ahead of it.

Fix
---

The clock tree stage estimates clock wires on Metal4, places a buffer every 250 um, and uses
``sg13g2_buf_4`` to ``sg13g2_buf_16``, with eight loads a buffer at most as before. The macro
clock pins are taken off the net before the tree is built. Afterwards each is connected to the
ungated ``clk`` buffer that has room for one more load, lies within 800 um, and arrives
nearest 0.2 ns ahead of the register mean. The clock report estimates unrouted clock wires on
Metal4 as well.

+------------------------------------------+----------------+----------------+
| Figure (slow corner, placement estimate) | First tree     | Fixed          |
+==========================================+================+================+
| clk insertion delay, macros counted      | 3.639 ns       | 2.154 ns       |
+------------------------------------------+----------------+----------------+
| clk skew, macros counted                 | 0.606 ns       | 0.476 ns       |
+------------------------------------------+----------------+----------------+
| clk skew, registers only                 | 0.583 ns       | 0.438 ns       |
+------------------------------------------+----------------+----------------+
| Macro clock pins against register mean   | -0.04 to +0.34 | -0.28 to -0.11 |
+------------------------------------------+----------------+----------------+
| hclk insertion delay / skew              | 1.460 / 0.201  | 1.171 / 0.104  |
+------------------------------------------+----------------+----------------+
| Hold before repair, slow / fast          | -1.076 / -0.536| -0.423 / -0.245|
+------------------------------------------+----------------+----------------+
| Hold endpoints repaired                  | 1,423          | 237            |
+------------------------------------------+----------------+----------------+

The first tree was not carried further. Figures rest on the placement estimate of the
wires; the routed figures are in the run table. The latest registers are those of the
candidate row buffer, behind 120 clock gates of 11 registers each, and the earliest are behind
the cross-check clock gates, so most of the remaining skew lies between gated branches.
