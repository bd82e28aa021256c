Scan chains and port buffers in placement
=========================================

Run
---

``make place`` with ``flow/scan.tcl`` sourced between global placement and the repair, and
``buffer_ports`` after it, then ``make check-floorplan`` and ``make early``.

The stitching step reported::

   scan: 7004 scan flops, 6628 clk and 368 hclk units
   scan: chain 0 on clk, 829 flops
   ...
   scan: chain 7 on clk, 829 flops
   scan: chain 8 on hclk, 372 flops

Each synchronizer's two stages form one unit, so its second stage always follows its first
in the chain. There are eight such pairs, four in each domain. The chains of ``clk`` are
horizontal bands of equal size, each running east along its lower half and back west along its
upper half, so that both ends lie at the west edge beside the scan ports. Clock gates are
followed back to their master clock, which puts every gated register in its master's chain.
The order is written to ``build/place/scan_chains.txt``, one line a flop (chain, position,
instance, clock), position 0 next to ``scan_in``.

Results
-------

+-------------------------------------+---------------+---------------------+
| Figure                              | Run 2         | Stitched, buffered  |
+=====================================+===============+=====================+
| Setup WNS, slow, ideal clocks       | +0.671 ns     | +0.319 ns           |
+-------------------------------------+---------------+---------------------+
| Hold WNS, slow / fast               | -0.522 / -0.217| -0.474 / -0.197    |
+-------------------------------------+---------------+---------------------+
| Utilization after placement         | 51.44%        | 51.50%              |
+-------------------------------------+---------------+---------------------+
| Port buffers (inputs / outputs)     | 0             | 359 / 80            |
+-------------------------------------+---------------+---------------------+
| ``check_floorplan`` scan_chains     | SKIP          | PASS, 7004 of 7004  |
+-------------------------------------+---------------+---------------------+

The setup figure fell because every port now has a buffer, which sign-off asks for at each
port that switches. The worst path is ``vout_ready`` into the output queue, whose input
``sg13g2_buf_1`` adds 0.43 ns. The repair after the tree restores it. The early sign-off run
passed lock, sdc, constrained and exceptions with the stitched chains. The stage took 2 minutes
47 seconds with eight threads.

Not checked here: shifting a pattern through the chains, which the scan shift simulation does.
