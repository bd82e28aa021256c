SRAM clock lead and trunk repair
================================

Runs 49 to 52 close the two own-check misses of run 48 that the sign-off's ``faults`` group
reads on the clean design: the clock report's SRAM clock lead and the manufacturability-rule
report's trunk segment. Both faults, ``late_register_clock`` and ``gate_trunk_metal2``, need the
report to pass without the fault before it can fail with it. Every run was built at 8 threads.

Run 49: run 48 again
--------------------

Run 49 built commit ``cf1b1bb`` (the RTL and flow of run 48) from synthesis to GDS in an empty
build folder. Its flow figures, clock report, manufacturability-rule report and sign-off timing
(``signoff run --only parasitics,slack,clocks,electrical``) equal run 48's:

::

  FAIL  clk  slow  macro clock pins 1.729 to 1.981 ns against a register mean of 2.047 ns (lead 0 to 0.3 ns)
  FAIL  clock_trunk_layers        1  2481 trunk nets, 956 leaf nets, wires over 1 um off Metal4 and Metal5
  fail setup/func/slow_1p08V_125C: -0.089339 ns (at least 0), line_n3_period[2] to
       u_stream_order.restart_place[2]_reg/D; 1 of 15387 endpoints miss, by 0.08934 ns in all

The trunk segment
-----------------

The segment is on ``clkbuf_delay_849_net``, the output of the delay buffer ``clkbuf_delay_849``
(``sg13g2_buf_2``), whose input pin lies 0.96 um beside its output pin at (2039.52, 463.26). The
trunk session opens a window of 1.6 um around each access point on Metal2 and Metal3 and parts
only windows of points 1.2 um or more apart, so the two windows merged. The router left the
output pin on Metal2, ran Metal3 from x = 2038.56 to 2039.76 um past the input pin, and went up
to Metal4 there, towards the load ``clkbuf_1_0__f_u_candidates.g_row[106].u_gate.gated_clk`` at
(2040.00, 466.62).

Parting every pair of points 0.9 to 1.2 um apart in one row on Metal3, in the trunk session
itself (1,426 pairs on run 49's global route), removed the segment with 0 router violations, but
added a fourth trunk over the antenna ratio (``clknet_3_7__leaf_u_vector_band.u_writer.g_entry[0].entry_clk``).
It was not taken.

``flow/trunk_repair.tcl`` now runs in a session of its own after the trunk session. It routes
again only the trunks that have a wire over 1 um below Metal4, with the other trunks held as
special wires, and parts the access points of those trunks from points 0.9 to 1.2 um away in the
same row on Metal3. With no such trunk it leaves the database as it is. On run 49's global route
(run 50) it routed the one net again as a direct via stack at the output pin:

::

  trunks: routed alone, 2481 trunk nets, 0 without wire, 1 segments over 1 um below Metal4
  trunks: 3 antenna violations on the trunks
  trunks: routing 1 trunks again: clkbuf_delay_849_net
  trunks: 1 close neighbouring windows parted on Metal3
  [INFO DRT-0199]   Number of violations = 0.
  trunks: routed again, 2481 trunk nets, 0 without wire, 0 segments over 1 um below Metal4
  trunks: 3 antenna violations on the trunks

The three antenna violations are those of run 48. Run 50 went on to GDS with run 49's flow
timing (setup -0.005 ns and fast hold +0.014 ns on the flow's extraction), and its
manufacturability-rule report passed every rule.

The SRAM clock lead
-------------------

The tree stage hangs each SRAM clock pin on its own buffer at the tap whose estimated arrival,
with 0.13 ns for the buffer and 0.27 ps a micron of wire, lands nearest the register mean less
``macro_lead_ns``. On run 49 the estimates fit the target within 0.011 ns, but routed and
extracted the SRAM clock pins landed from 0.034 ns behind to 0.207 ns further ahead of the
register mean than planned. The five pins with taps 519 um or more away came 0.09 to 0.21 ns
further ahead, the two within 93 um -0.03 and +0.07 ns:

+------------------------------------+---------------------------+--------------------------------------+---------------------------------------+
| SRAM                               | Tap distance, run 49 / 51 | Routed lead, run 49 (planned 0.1 ns) | Routed lead, run 51 (planned 0.05 ns) |
+====================================+===========================+======================================+=======================================+
| ``u_vector_band.u_sram``           | 90 / 674 um               | 0.165 ns                             | 0.111 ns                              |
+------------------------------------+---------------------------+--------------------------------------+---------------------------------------+
| ``u_window_n.u_sram_even``         | 93 / 702 um               | 0.066 ns                             | 0.152 ns                              |
+------------------------------------+---------------------------+--------------------------------------+---------------------------------------+
| ``u_window_n1.g_split.u_sram_odd`` | 698 / 793 um              | 0.227 ns                             | 0.217 ns                              |
+------------------------------------+---------------------------+--------------------------------------+---------------------------------------+
| ``u_window_n1.u_sram_even``        | 690 / 443 um              | 0.233 ns                             | 0.132 ns                              |
+------------------------------------+---------------------------+--------------------------------------+---------------------------------------+
| ``u_window_n2.g_split.u_sram_odd`` | 519 / 414 um              | 0.185 ns                             | 0.097 ns                              |
+------------------------------------+---------------------------+--------------------------------------+---------------------------------------+
| ``u_window_n2.u_sram_even``        | 781 / 641 um              | 0.293 ns                             | 0.226 ns                              |
+------------------------------------+---------------------------+--------------------------------------+---------------------------------------+
| ``u_window_n3.g_split.u_sram_odd`` | 690 / 211 um              | 0.318 ns                             | 0.160 ns                              |
+------------------------------------+---------------------------+--------------------------------------+---------------------------------------+
| ``u_window_n3.u_sram_even``        | 348 / 348 um              | 0.198 ns                             | 0.210 ns                              |
+------------------------------------+---------------------------+--------------------------------------+---------------------------------------+

The leads are at the slow corner, against register means of 2.047 ns (run 49) and 2.045 ns
(run 51). Run 51 planned the pins 0.05 ns ahead (``macro_lead_ns``). It was built from the tree
stage on a copy of run 49's stages to placement, which do not read the setting; their content
stamps were written for the new settings without building them again. Its SRAM clock pins landed 0.045 to 0.171 ns further ahead than planned, 0.097 to 0.226 ns in all. Planned
0.05 ns ahead with a fit of 0.011 ns, the shifts of both runs (-0.034 to +0.207 ns) give leads
of 0.005 to 0.268 ns, inside the clock report's 0 to 0.3 ns. A lower wire delay in the estimate
would follow the trend with distance, but not the spread around it; it was not tried.

Run 51 on sign-off's timing, against run 49:

+--------------------------------------+-------------------+-------------------+
| Figure                               | Run 49            | Run 51            |
+======================================+===================+===================+
| Setup, slow corner                   | -0.089 ns         | -0.030 ns         |
+--------------------------------------+-------------------+-------------------+
| Hold, worst                          | +0.049 ns         | +0.031 ns         |
+--------------------------------------+-------------------+-------------------+
| Clock slew, typical corner           | 198.22 ps, 14 pins| 207.82 ps, 18 pins|
+--------------------------------------+-------------------+-------------------+
| clk insertion and skew, slow         | 2.270 / 0.542 ns  | 2.283 / 0.464 ns  |
+--------------------------------------+-------------------+-------------------+
| SRAM clock lead, slow                | 0.066 to 0.318 ns | 0.097 to 0.226 ns |
+--------------------------------------+-------------------+-------------------+

The setup miss is on the same endpoint, from ``line_n3_period[1]``. The flow's own extraction
read +0.065 ns on it, with the input budget starting 1.950 ns after the clock edge, against
sign-off's 2.045 ns at ``u_writer_n3.base[1]_reg/CLK``. The SDC picks the budget's reference
register near the mean clock arrival when it is read, and the two tools' picks were not
compared. The flow also read -0.012 ns of fast hold from ``scan_in[7]`` to
``u_writer_n1.g_entry[1].data_q[21]_reg``, which sign-off does not report; that difference was
not traced either.

Run 52
------

Run 52 is run 51's global route with the trunk repair (commit ``42c4e9d``), routed to GDS, and
then ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which found the GDS up to date and wrote
the views, ran ``signoff run`` and the own checks. The trunk repair routed
``clkbuf_delay_849_net`` again, as in run 50, and the route ended with 0 segments over 1 um
below Metal4.

The sign-off run ended in SIGNOFF OPEN, 27 checks passed and three open, each under its row of
``signoff/pending``:

::

  OPEN  antenna      0 of 1 items passed, 90 s
        fail nets: 3 nets break an antenna rule: clknet_4_5__leaf_u_writer_n1.g_entry[1].entry_clk on
        Metal4 at u_writer_n1.g_entry[1].data_q[12]_reg/CLK (ratio 245.34, at most 200.00),
        clknet_4_13__leaf_u_writer_n2.g_entry[1].entry_clk on Metal4 at
        u_writer_n2.g_entry[1].data_q[55]_reg/CLK (ratio 342.73, at most 200.00),
        clknet_4_5__leaf_u_writer_n1.g_entry[0].entry_clk on Metal4 at
        u_writer_n1.g_entry[0].data_q[52]_reg/CLK (ratio 280.78, at most 200.00)
  OPEN  slack        35 of 36 items passed, 181 s
        fail setup/func/slow_1p08V_125C: -0.030179 ns (at least 0), line_n3_period[1] to
        u_stream_order.restart_place[2]_reg/D; 1 of 15387 endpoints miss, by 0.03018 ns in all
  OPEN  clocks       14 of 16 items passed, 1180 s
        fail slew/func/typ_1p20V_25C: 207.82 ps (at most 150), u_writer_n2.g_entry[1].data_q[62]_reg/CLK;
        18 of 7315 pins over
  PASS  drc          3 of 3 items passed, 4444 s
  PASS  faults       12 of 12 items passed, 1462 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles_per_vector=45.2 synth_cells=33899 die_area_um2=5.1869e+06
  core_area_um2=5.1438e+06 cell_area_um2=9.2365e+05 wire_length_um=3.1016e+06 power_mw=39.958
  period_ns=9.433 setup_slack_ns=-0.030179 hold_slack_ns=0.031289 timed_endpoints=33446
  exceptions=16 excepted_endpoints=1026 max_delays_ns=9.433
  SIGNOFF OPEN calw_me (not signed off): 27 passed; open: antenna, slack, clocks; not applicable:
  frozen, rebuilt, levels, record

(the shift mode's clock slew line, equal to the func mode's, is left out). The faults
``late_register_clock`` and ``gate_trunk_metal2`` passed: the clock report and the
manufacturability-rule report passed on the clean copy and failed with each fault. The other
groups passed, among them DRC with the kit's extra rules, LVS, the bench, gate-level simulation,
coverage (lines 100%, branches 99.18%), mutants (96.7% and 95%), equivalence, power (39.96 mW)
and IR drop (0.101% on VDD, 0.093% on VSS). A ``signoff run --only faults`` of its own, beside the
full run, also passed 12 of 12.

The project's own checks passed on the final database: the four-state reset check, the
recursion bound (longest loop 2 cycles against 6), scan shift through all nine chains (862,
863 seven times, 412), the clock report (clk 2.283 ns and 0.464 ns at the slow corner, SRAM
clock pins 0.097 to 0.226 ns ahead), the manufacturability-rule report (0 violations of each
rule) and utilization (54.84%). ``make handoff`` wrote the views and its view check passed, and
``scripts/compare_lef_pins.py`` found the LEF's outline, pin names, directions, layers and shapes
equal to those of a LEF written from run 49's final database.

The three antenna nets are those of run 48, the n-2 net now at 342.73 against 226.35. The
clock slew miss is on 18 pins against run 48's 14, and hold is +0.031 ns against +0.049 ns.

Run 53
------

Run 53 built commit ``474d5a3`` (run 52's RTL and flow) from synthesis to GDS at 8 threads in an
empty build folder. Its final DEF and netlist have the bytes of run 52's, and its GDS differs
from run 52's only in the date fields of its library and structure records. Its tree stage
chose run 51's taps, and its trunk repair routed ``clkbuf_delay_849_net`` again as in run 52.
