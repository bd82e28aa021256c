Slew misses of run 46
=====================

Run 46 left two slew misses at sign-off, both new with the gated clock tree. Eleven test-enable
pins were over the slow corner's Liberty limit in both modes, and two register clock pins were
over sign-off's clock slew limit at the typical corner:

::

  fail slew/func/slow_1p08V_125C: 11 pins over; worst clone_1_u_writer_n3.g_entry[1].u_gate.u_cell/SCE
       2.977 ns (at most 2.507)
  fail slew/func/typ_1p20V_25C: 157.42 ps (at most 150), u_writer_n2.g_entry[1].data_q[0]_reg/CLK;
       2 of 7287 pins over

Test enable of the copied clock gates
-------------------------------------

The tree builder copies a clock gate whose registers lie in groups far apart
(``TritonCTS::cloneClockGaters``, which has no option to turn it off). Each n-3 skid entry has
64 data registers beside the n-3 macros in column 4 and five control registers near x = 1,900 um,
so each entry's gate got a copy, ``clone_1_u_writer_n3.g_entry[0..1].u_gate.u_cell``, at
x = 4,330 um. A copy takes every input net of its gate, so both copies joined the scan_en branch
``net21749``, which a ``sg13g2_buf_1`` (``place21779``) drives at x = 1,924 um. The net grew from
a local branch of ten loads to a span of 2,446 um with 0.42 pF of wire, and the driver's own
output slew reached 2.83 ns.

No later repair saw the net. ``repair_design`` skips every driver that case analysis holds
constant, and the tree stage, the global route stage and the route stage's ECO ran it with
``scan_en`` and ``test_mode`` held at 0. Only the placement stage freed them. The ECO of run 46
counted the eleven pins among its 13 misses, ran the repair and changed nothing::

  eco: routed, extracted, 13 slew, capacitance and fanout misses
  eco: 0 cells new, moved or changed, 0 nets touched, 0 wires taken off

Every ``repair_design`` of the tree stage, the global route stage and the ECO now runs with the
test controls free. Setup repair stays in functional mode.

Wide leaves of the n-2 skid entries' tree
-----------------------------------------

The gated trees of the skid entries have 69 sinks each, which is too few for the tree builder to
cluster, so its H-tree spreads them over sixteen leaves by region alone. The n-2 entries' registers
span 1,480 by 284 um, and two of their leaves each took registers from both ends:
``clknet_4_12__leaf_u_writer_n2.g_entry[1].entry_clk`` drove five registers from x = 2,376 to
3,244 um with 0.28 pF of wire from a ``sg13g2_buf_16`` at (3,083, 788) um, and its neighbour
``clknet_4_0__leaf`` five from x = 1,872 to 3,137 um. The data registers at the far ends read
157 ps at the typical corner, and the control registers 145 ps.

The tree stage now parts such leaves after the tree is built and before its arrivals are
balanced. A leaf is parted when one of its register clock pins reads more than
``cts_leaf_slew_ns`` (0.15 ns) of slew at the slow corner on the placement estimate. Its
registers are cut at the widest gap along the longer side until no group spans more than
``cts_leaf_span_um`` (120 um), and every group but the one nearest the leaf buffer gets a copy of
that buffer at its centre, on the same input net, so that no register changes its depth. On run
46's placement the estimate read 0.30 to 0.31 ns at the n-2 registers, which sign-off read as
0.145 to 0.157 ns routed at the typical corner. Over the registers of run 46, the routed typical
slew was 0.28 to 0.77 times this estimate.

Run 47
------

Run 47 rebuilt run 46's database from the tree stage on (``make final THREADS=8`` with
``-o build/mfg/rules.tcl -o build/place/calw_me.odb``, since the RTL at the head of the branch is
not run 46's), in a build folder copied from run 46's.

The tree stage parted the four n-2 leaves named above, and found five more leaves over the
target whose input nets had no room for a copy (two of the n-1 skid entries, three of the vector
band writer's). The tree stage's electrical report was empty, where run 46's listed the eleven
test-enable pins at 4.02 ns on the placement estimate. The ECO of the route stage found two
capacitance misses on input buffers and no slew miss, and repaired both.

Sign-off ran with ``--only`` on run 47's final database, each run in its own folder under
``build/signoff``: ``fix_electrical``, ``fix_clocks``, ``fix_timing`` and ``fix_layout``
(routing and antenna). Both slew groups now pass every item, and fail only on their rows in
``signoff/pending``, which must be removed::

  FAIL  electrical   19 of 20 items passed
        fail pending/*: nothing fails under the pending row calw_me:electrical: remove the row
  FAIL  clocks       16 of 17 items passed
        fail pending/*: nothing fails under the pending row calw_me:clocks: remove the row

Two new misses came with the changed tree. Hold at the fast corner misses by 6 ps on two input
paths into the n-2 skid entry, and one trunk breaks the antenna rule::

  fail hold/func/fast_1p32V_m40C -0.006003 ns (at least 0), line_n2_data[7] to
       u_writer_n2.g_entry[0].data_q[7]_reg/D; 2 of 15075 endpoints miss, by 0.009361 ns in all
  fail nets: 1 nets break an antenna rule: clknet_0_u_writer_n.g_entry[1].entry_clk_copy_1 on
       Metal4 at clkbuf_delay_775/A (ratio 218.44, at most 200.00)

The register clocked at 0.971 ns at the fast corner, against a mean of 0.786 ns, which was
0.814 ns in run 46. Port budgets count from the mean, so the earlier mean took about 28 ps from
the hold margin of these input paths, and run 46's worst hold was +0.029 ns. The flow's own
extraction at the final stage read +0.024 ns of fast hold, so the flow did not see the miss. The
antenna miss is on a trunk into delay buffers of the field n skid entry's tree. Both rounds of
antenna repair in the route stage and both in its ECO left it, because trunks are held as special
wires while diodes are added.

+------------------------------------------------+-----------------------+-----------------------+
| Figure                                         | Run 46                | Run 47                |
+================================================+=======================+=======================+
| Pins over the slew limit, slow, both modes     | 11, worst 2.977 ns    | 0, worst 0.524 ns     |
|                                                | (at most 2.507)       | (at most 0.595)       |
+------------------------------------------------+-----------------------+-----------------------+
| Clock pin slew, typical                        | 157.42 ps, 2 over     | 132.81 ps, 0 over     |
+------------------------------------------------+-----------------------+-----------------------+
| Setup, slow corner                             | +0.613 ns             | +0.489 ns             |
+------------------------------------------------+-----------------------+-----------------------+
| Hold, worst (fast corner)                      | +0.029 ns             | -0.006 ns, 2 paths    |
+------------------------------------------------+-----------------------+-----------------------+
| Sign-off clock latency and skew, slow          | 1.813 / 0.334 ns      | 1.742 / 0.305 ns      |
+------------------------------------------------+-----------------------+-----------------------+
| Port skew, slow                                | 0.220 ns              | 0.197 ns              |
+------------------------------------------------+-----------------------+-----------------------+
| clk insertion and skew, slow, macros counted   | 2.134 / 0.482 ns      | 2.036 / 0.468 ns      |
+------------------------------------------------+-----------------------+-----------------------+
| hclk insertion and skew, slow                  | 1.394 / 0.172 ns      | 1.387 / 0.163 ns      |
+------------------------------------------------+-----------------------+-----------------------+
| Tree stage setup, hold slow / fast (estimate)  | +0.044, +0.285 /      | +0.101, +0.301 /      |
|                                                | +0.090 ns             | +0.095 ns             |
+------------------------------------------------+-----------------------+-----------------------+
| Trunk nets, manufacturability-rule violations  | 2,404, 0              | 2,359, 0              |
+------------------------------------------------+-----------------------+-----------------------+
| Router violations, antenna violations          | 0, 0                  | 0, 1                  |
+------------------------------------------------+-----------------------+-----------------------+
| Utilization, cell area                         | 54.57%, 909,775 um2   | 54.58%, 910,225 um2   |
+------------------------------------------------+-----------------------+-----------------------+

The clock tree, manufacturability-rule and utilization reports (``make clock-report
mfg-report utilization-report``) passed on run 47's final database.

Not checked
-----------

The hold and antenna misses above are open. The change has not been built from synthesis, and
not with the RTL at the head of the branch. The GDS of run 47 was not written, and DRC, LVS,
power, IR drop, the scan shift simulation and the function, logic and project groups of sign-off
were not run on it. The five leaves whose input nets had no room stay as the tree builder made
them; the worst of them read 132.81 ps at the typical corner in run 47. The copies of the n-3
gates are still made, since the tree builder offers no way to stop them, and their test enable is
now buffered by the tree stage's repair.
