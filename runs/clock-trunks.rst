Clock trunks on Metal4 and Metal5
=================================

Cause
-----

The manufacturability report of run 9 counted 768 trunk segments over 1 um on Metal2 (304)
and Metal3 (464), on 583 trunk nets, 697 of them within one 7.2 um global-route cell of a tree
buffer pin (``clean-rebuild.rst``, section "Clock trunks below Metal4"). The global route
keeps the trunks on Metal4 and Metal5, but its guides cover Metal2 and Metal3 in every pin's
cell, and the detailed router is free to run planar wires anywhere inside a guide. Neither
cutting the guides nor routing the trunks alone changed that, because nothing in the router's
own view of the block kept the trunks off the lower layers.

Fix
---

The route stage now routes the trunks first, alone and under the rule, and the other nets
around them:

- ``flow/trunk_route.tcl`` runs in a session of its own. It finds the trunk nets by the same
  traversal as the report, sets the guides of every other net aside, and blocks Metal2 and
  Metal3 over the die except a window of 1.6 um around each trunk access point (2 um at the
  clk and hclk ports). The window takes the via stack with its minimum-area patches, and at
  the 0.24 um spacing to the blockage it holds no wire longer than 1 um. The router runs with
  ``-no_pin_access`` on the access points of the global-route stage, then the blockages go and
  the guides come back.
- ``flow/route.tcl`` reads that database and holds the trunks (``hold_trunks`` in
  ``flow/trunks.tcl``). Each trunk becomes a special net whose special wires copy its routed
  wire, its ordinary wire is written again as FIXED, which the router leaves in place when it
  writes its result, and the cells on the trunks are locked. After the first route the special
  wires go again, so that check_antennas, the extraction and timing see ordinary nets. The
  router keeps the trunks as fixed special nets for the rest of the session, so the antenna
  rounds and the ECO cannot reroute them. ``check_trunks`` stops the run if a trunk has lost
  its wire, and counts the segments below Metal4 after each step.

The trunks need their own session because the router reads the block's obstructions only at
its first run in a session. A later ``detailed_route`` updates instances and nets, not
obstructions, so blockages lifted in the same session would still block the signals.

Two traps came up on the way. The Tcl wire decoder gives no corners for a minimum-area patch,
so ``wire_items`` reads them from the raw wire entries (opcode 14 and its four offsets). The
first full run stopped right after the first route with ``Error: out of memory``: the router
skips the pins of special nets in pin access and wrote back their old preferred access
points, which it had freed. ``hold_trunks`` now clears them first.

Router lines
------------

Trunks alone::

   trunks: 583 trunk nets
   trunks: 385095 guides of other nets set aside
   trunks: 2149 access points, 7342 obstructions on Metal2 and Metal3
   [INFO DRT-0199]   Number of violations = 671.    (0th iteration)
   [INFO DRT-0199]   Number of violations = 106.
   [INFO DRT-0199]   Number of violations = 59.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.    (6th iteration, 91,412 um, 9,231 vias)
   trunks: routed alone, 583 trunk nets, 0 without wire, 0 segments over 1 um below Metal4
   trunks: 0 antenna violations on the trunks

The other nets around the held trunks::

   trunks: 583 trunk nets held as special wires, 1719 cells locked
   [INFO DRT-0199]   Number of violations = 9346.
   [INFO DRT-0199]   Number of violations = 1595.
   [INFO DRT-0199]   Number of violations = 1247.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.
   trunks: all nets routed, 583 trunk nets, 0 without wire, 0 segments over 1 um below Metal4
   [INFO ANT-0002] Found 15 net violations.
   [INFO ANT-0002] Found 2 net violations.
   [INFO ANT-0002] Found 0 net violations.
   trunks: antennas repaired, 583 trunk nets, 0 without wire, 0 segments over 1 um below Metal4
   eco: routed, extracted, 2 slew, capacitance and fanout misses
   eco: 6 cells new, moved or changed, 11 nets touched, 6 wires taken off
   trunks: ECO done, 583 trunk nets, 0 without wire, 0 segments over 1 um below Metal4

The report on the routed and on the final database::

   PASS  clock_trunk_layers        0  583 trunk nets, 1151 leaf nets, wires over 1 um off
         Metal4 and Metal5 (15044 vias, patches and stubs allowed)

Results
-------

Both columns come from the build of run 9: the route stage of run 9 against the new route
stage on the same global route, with ``flow/final.tcl`` and the project's reports after it.

+-------------------------------------------+----------------------+----------------------+
| Figure                                    | Run 9                | Trunks held          |
+===========================================+======================+======================+
| Trunk segments over 1 um below Metal4     | 768                  | 0                    |
+-------------------------------------------+----------------------+----------------------+
| Router violations, first route / ECO      | 0 / 0                | 0 / 0                |
+-------------------------------------------+----------------------+----------------------+
| First route, iterations to 0, time        | 6, 11:20             | 5, 7:36 (trunks      |
|                                           |                      | alone 7, 1:26)       |
+-------------------------------------------+----------------------+----------------------+
| Antenna nets before repair, rounds        | 12, 1                | 15, 2                |
+-------------------------------------------+----------------------+----------------------+
| Antenna violations at the end             | 0                    | 0                    |
+-------------------------------------------+----------------------+----------------------+
| ECO misses before repair                  | 3                    | 2                    |
+-------------------------------------------+----------------------+----------------------+
| Setup WNS, slow (flow's extraction)       | +0.692 ns            | +0.705 ns            |
+-------------------------------------------+----------------------+----------------------+
| Hold WNS, slow / fast (flow's extraction) | +0.289 / +0.074 ns   | +0.267 / +0.082 ns   |
+-------------------------------------------+----------------------+----------------------+
| clk insertion / skew, slow, macros        | 1.952 / 0.402 ns     | 1.976 / 0.408 ns     |
+-------------------------------------------+----------------------+----------------------+
| hclk insertion / skew, slow               | 1.241 / 0.221 ns     | 1.257 / 0.228 ns     |
+-------------------------------------------+----------------------+----------------------+
| Route stage, eight threads                | 24.4 min             | 23.3 min             |
+-------------------------------------------+----------------------+----------------------+
| Sign-off setup / hold slack               | +0.675 / +0.083 ns   | +0.728 / +0.080 ns   |
+-------------------------------------------+----------------------+----------------------+
| Sign-off clk latency / skew, clock slew   | 1.731 / 0.311 ns,    | 1.750 / 0.333 ns,    |
|                                           | 93.8 ps              | 93.9 ps              |
+-------------------------------------------+----------------------+----------------------+
| Wire length (sign-off), cell area         | 2.770 m, 859,389 um2 | 2.769 m, 859,418 um2 |
+-------------------------------------------+----------------------+----------------------+

The route stage did not grow: the trunk session takes 1.7 minutes, and the first route of the
other nets is 3.7 minutes shorter, since it no longer routes the trunks. The clock report
passes at both corners. ``signoff run signoff/calw_me.toml --only
routing,antenna,parasitics,slack,clocks,electrical`` passed all six checks on the final
database, among them the routing check for opens and shorts. The router's own
``check_drc`` in a fresh session on the routed database wrote an empty report.

``check_trunks`` counts 768 segments on the routed database of run 9, as the report does, and
stops with ``trunks: 1 trunk nets lost their wires`` once a trunk's wire is taken off.

Open points
-----------

- The clock nets' non-default rules applied when the trunks were routed alone. Whether the
  signals routed later keep the rule's spacing to the held trunks, rather than the default
  spacing, was not checked. Sign-off's routing check holds such nets to the LEF's spacing
  only, as its note says.
- The first trunk session ended with one Metal3 spacing marker between the clk net and a
  blockage at the north edge, where the 1.6 um window left the patch room on one side only.
  The 2 um port windows removed it. Markers against the temporary blockages say nothing of the
  final layout, since the blockages are gone before the other nets are routed.
- A trunk whose own pins an antenna repair or the ECO changed would need a new trunk route,
  which the route stage does not make. ``check_trunks`` stops the run in that case. No run so
  far has put a diode or a buffer on a trunk.

A trunk lost in an antenna round (run 12)
-----------------------------------------

The first route of the RTL with the period alignment (run 12 in the run table, 32,525 logic
cells, the main checkout with the flow of eaf6802) routed 610 trunks alone with no segment
below Metal4 and the other nets around them, and then stopped in the first antenna round::

   trunks: all nets routed, 610 trunk nets, 0 without wire, 0 segments over 1 um below Metal4
   [INFO ANT-0002] Found 13 net violations.
   route: 25 cells new, moved or changed, 13 nets touched, 0 wires taken off
   trunks: antennas repaired, 610 trunk nets, 1 without wire, 0 segments over 1 um below Metal4
   Error: route.tcl, 48 trunks: 1 trunk nets lost their wires

None of the 13 nets with antenna violations was a trunk (``check_antennas`` on the saved first
route), and the round took no wire off, so the detailed router itself dropped the trunk's wire.
The router holds the trunks as special nets from the first run of the session, while the
database had them as ordinary nets again at the second run. The route stage now holds the
trunks again around every later detailed route of the session, in the antenna rounds and the
ECO (``route_around_trunks`` in ``flow/trunks.tcl``), and ``check_trunks`` names a trunk that
loses its wire. The name of the trunk lost in run 12 was not printed, so the cause above is
the diagnosis that the fix rests on, not a proof.

The clock ports now lie on trunk layers as well: clk on Metal4 at the north edge and hclk on
Metal5 at mid-height on the west edge, 27 um from the nearest Metal5 straps of the centre band
and outside the reserved bands, so that the root nets leave them without a stub below Metal4.

Run 13 repeated the route stage with the fix and the clock ports on trunk layers (commit
``fcdb9bf``, six threads, on a global route built from the same netlist). Both antenna rounds
and the ECO routed around the held trunks, and no trunk lost its wire::

   trunks: routed alone, 598 trunk nets, 0 without wire, 0 segments over 1 um below Metal4
   trunks: all nets routed, 598 trunk nets, 0 without wire, 0 segments over 1 um below Metal4
   trunks: antennas repaired, 598 trunk nets, 0 without wire, 0 segments over 1 um below Metal4
   eco: u_decision.decision_vy[2]_reg/Q drives 11 loads, 3 of them antenna diodes, so it is held
   trunks: ECO done, 598 trunk nets, 0 without wire, 0 segments over 1 um below Metal4

Run 13 stopped at the routed database. Run 14 then built the block from a clean checkout of the
same commit (``closure.rst``).

