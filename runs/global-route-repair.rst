Timing at the global route
==========================

Run
---

``make grt`` on the clock tree of ``clock-tree-insertion.rst``, first with no repair after
global routing. The router found no overflow, and the timing on the routed estimate read::

   setup_wns_ns      -0.246
   setup_tns_ns      -1.879
   hold_wns_slow_ns  -0.164
   hold_wns_fast_ns  -0.093

The worst setup paths start at ``vout_ready`` (4.7 ns of input delay) and pass eight gates,
among them the ``sg13g2_buf_1`` that ``buffer_ports`` put at the port, into
``u_decision.queue_data[*]_reg``. Every hold miss ends at a macro input, the worst at
``u_window_n.u_sram_even.u_macro/A_DIN[63]`` from ``u_writer_n.entry_data[127]_reg``.

Diagnosis
---------

Hold had been repaired after the tree with 0.05 ns of margin on the placement estimate. The
macro clock pins hang on taps of 230 to 790 um, and on the routed estimate those wires land
the macro clocks up to 0.22 ns later than estimated, which the margin did not cover. The
setup misses are the usual difference between the placement estimate and the global routes.

A hold repair on the global-route parasitics was tried first. It legalized and rerouted after
every buffer and had not finished its first pass of 53 endpoints after eight minutes, so it
was stopped.

Fix
---

The clock tree stage repairs hold with 0.25 ns of extra clock uncertainty on the eight macro
clock pins, and takes it off again before its reports. The global route stage then repairs
setup and the few hold misses left on the routed estimate, legalizes, and routes the changed
nets again before the antenna repair.

+-------------------------------+---------------+---------------------+
| Figure at the global route    | No repair     | Macro margin, repair|
+===============================+===============+=====================+
| Setup WNS / TNS, slow         | -0.246 / -1.88| +0.064 / 0          |
+-------------------------------+---------------+---------------------+
| Hold WNS, slow                | -0.164        | +0.220              |
+-------------------------------+---------------+---------------------+
| Hold WNS, fast                | -0.093        | +0.052              |
+-------------------------------+---------------+---------------------+
| Hold endpoints at the tree    | 237           | 494                 |
+-------------------------------+---------------+---------------------+
| Hold buffers at global route  |               | 13                  |
+-------------------------------+---------------+---------------------+
| Overflow                      | 0             | 0                   |
+-------------------------------+---------------+---------------------+
| Utilization                   | 53.03%        | 53.28%              |
+-------------------------------+---------------+---------------------+
| Antenna diodes                | 18            | 21                  |
+-------------------------------+---------------+---------------------+

The stage took 2 minutes 10 seconds with eight threads. Layer usage after repair was
Metal2 32%, Metal3 28%, Metal4 9% and Metal5 11%.
