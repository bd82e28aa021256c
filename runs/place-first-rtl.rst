First placement of the full RTL
===============================

Run
---

``make flow-ci`` and ``make congestion`` from an empty build folder on the full RTL of
``rtl/files.f``, four threads, then
``signoff run signoff/calw_me.toml --early build/place/calw_me.odb``.

Synthesis counted the cells as the size limit does::

   standard cells                    30284
   buffers and delay cells               8
   tie cells                             2
   logic cells                       30274
   flip-flops                         6843
   clock gates                         145
   standard cell area um2         546538.1

The floorplan sized the core from that area after the scan flops were swapped in::

   floorplan: core 4521.12 x 1130.22 um, die 4528.80 x 1137.78 um, channels 276.6 um, centre band 457.3 um

Results
-------

+-----------------------------------+---------------------------+---------------------+
| Figure                            | Measured                  | Target              |
+===================================+===========================+=====================+
| Logic cells                       | 30,274                    | about 31,000        |
+-----------------------------------+---------------------------+---------------------+
| Core outline                      | 4,521.12 x 1,130.22 um    | about 4,500 x 1,125 |
+-----------------------------------+---------------------------+---------------------+
| Utilization at the floorplan      | 50.65%                    | 50%                 |
+-----------------------------------+---------------------------+---------------------+
| Utilization after placement       | 51.38%                    |                     |
+-----------------------------------+---------------------------+---------------------+
| Buffers added by placement        | 5,272                     |                     |
+-----------------------------------+---------------------------+---------------------+
| Setup WNS / TNS, slow, ideal clock| +0.891 ns / 0 ns          | 0 ns                |
+-----------------------------------+---------------------------+---------------------+
| Hold WNS, ideal clock, slow / fast| -0.562 ns / -0.233 ns     | 0 ns                |
+-----------------------------------+---------------------------+---------------------+
| Global route overflow             | 0 (Metal2 28%, Metal3 25%)|                     |
+-----------------------------------+---------------------------+---------------------+
| Setup WNS on the global route     | +0.893 ns                 |                     |
+-----------------------------------+---------------------------+---------------------+

The worst setup path runs from ``u_writer_n2.sof_taken_reg`` to
``u_writer_n2.early_count[4]_reg`` (+0.89 ns), through several small gates that drive long
nets. The window read path follows it, from the macro of ``u_window_n`` to
``u_window_n.rd_data_even[0]_reg``: 7.74 ns of access with derate, +1.01 ns of slack, as the
plan expects. Every hold miss is at the macro data and address inputs (the macros need
1.05 ns of hold at the slow corner and 0.41 ns at the fast one), to be repaired after the
clock tree.

All floorplan checks passed, the scan chains are not stitched yet, and the early sign-off run
passed its lock, sdc, constrained and exceptions checks in both modes (SIGNOFF PARTIAL).

Run times: synthesis 30 s, floorplan 3 s, rules 1 s, power grid 4 s, placement 183 s,
floorplan checks 5 s, congestion estimate 24 s, early sign-off 37 s.

Observations
------------

Global placement pulls the units toward the die centre. By the mean position of their
registers, cross-check path A sits at x = 1,490 um (column 2) and path B at x = 2,786 um
(column 3), one column nearer the centre than the plan puts them, and the match engine at
x = 2,206 um, between columns 2 and 3. The centre band of columns 1 and 4 holds little more
than the window logic. Nothing fences the units yet, and timing does not ask for it at this
stage.

Not checked: static IR drop, clock tree, hold repair, routing.
