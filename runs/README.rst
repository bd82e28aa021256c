Runs
====

Each row is a run that decided something. Its record, where there is one, holds the tool's
own lines, the diagnosis and the fix. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
and 0.3 ns setup uncertainty, on ideal clocks before the clock tree and on the built tree after
it, taken at the last stage reached. Hold is the worst of the slow and fast corners. Area is the
standard-cell area of the block without fill. The DRC count of a routed run is that of the
detailed router, and the sign-off decks' result is in its record.

+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| Run | Design                      | Stage reached | WNS, ns | TNS, ns | Hold WNS, ns  | Overflow | DRC count | Area, mm2  | Record                      |
+=====+=============================+===============+=========+=========+===============+==========+===========+============+=============================+
| 1   | RTL at 284cde8, K = 2       | placement,    | +0.891  | 0       | -0.562        | 0        | not       | 0.691      | ``place-first-rtl.rst``,    |
|     |                             | global route  |         |         |               |          | routed    |            | ``pdn-reserved-bands.rst``, |
|     |                             | estimate      |         |         |               |          |           |            | ``sram-liberty-units.rst``  |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 2   | RTL with CROSS_VECTORS = 3  | placement     | +0.671  | 0       | -0.522        | not run  | not       | 0.711      | ``cell-count.rst``          |
|     |                             |               |         |         |               |          | routed    |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 3   | Scan chains stitched, port  | placement     | +0.319  | 0       | -0.474        | not run  | not       | 0.752      | ``scan-stitching.rst``      |
|     | buffers                     |               |         |         |               |          | routed    |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 4   | First clock tree, a buffer  | clock tree,   | -0.073  | -0.327  | -0.182        | 0        | not       | 0.848      | ``clock-tree-insertion.rst``|
|     | every 100 um                | global route  |         |         |               |          | routed    |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 5   | Tree on Metal4 estimate,    | global route  | -0.246  | -1.879  | -0.164        | 0        | not       | 0.831      | ``global-route-repair.rst`` |
|     | macros hung ahead, no       |               |         |         |               |          | routed    |            |                             |
|     | repair at global route      |               |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 6   | Macro hold margin, repair   | routed, GDS,  | +0.443  | 0       | -0.014        | 0        | 0         | 0.844      | ``first-route.rst``         |
|     | at global route             | full sign-off |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 7   | Root copies, hold margin    | routed, GDS,  | +0.408  | 0       | +0.053        | 0        | 0         | 0.853      | ``electrical-and-hold.rst`` |
|     | 0.12 ns, macro buffers      | full sign-off |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 8   | Clean checkout 8b33fdf:     | routed, GDS,  | +0.692  | 0       | +0.074        | 0        | 0         | 0.859      | ``clean-rebuild.rst``       |
|     | sign-off's RC, ECO in the   | sign-off      | (flow)  |         | (flow)        |          |           |            |                             |
|     | route session               | stopped       |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 9   | Clean checkout f4079ee:     | routed, GDS,  | +0.675  | 0       | +0.083        | 0        | 0         | 0.859      | ``clean-rebuild.rst``       |
|     | extraction in its own       | full sign-off |         |         |               |          |           |            |                             |
|     | process                     |               |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 10  | Checkout 29c477c on run 9's | full sign-off | +0.675  | 0       | +0.083        | 0        | 0         | 0.859      | ``clean-rebuild.rst``       |
|     | build, no stage rebuilt     | again         |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 11  | Clock trunks routed alone   | routed, final | +0.728  | 0       | +0.080        | 0        | 0         | 0.859      | ``clock-trunks.rst``        |
|     | and held, on run 9's global | database,     |         |         |               |          |           |            |                             |
|     | route                       | six sign-off  |         |         |               |          |           |            |                             |
|     |                             | checks        |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 12  | Period alignment (S3),      | detailed      | +0.131  | 0       | +0.102        | 0        | 0         | not        | ``clock-trunks.rst``        |
|     | trunks held, main checkout  | route, first  | (global |         | (global       |          | (first    | measured   |                             |
|     | with the flow of eaf6802    | antenna round | route)  |         | route)        |          | route)    |            |                             |
|     |                             | stopped       |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 13  | Trunks held around every    | routed        | +0.321  | 0       | +0.100        | 0        | 0         | not        | ``clock-trunks.rst``        |
|     | route, clock ports on trunk | database, six | (global |         | (global       |          |           | measured   |                             |
|     | layers, fcdb9bf             | threads       | route)  |         | route)        |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 14  | Clean checkout fcdb9bf:     | routed, GDS,  | +0.834  | 0       | +0.063        | 0        | 0         | 0.889      | ``closure.rst``,            |
|     | closure                     | full sign-off |         |         |               |          |           |            | ``mfg-rules.rst``           |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 15  | Clean checkout 20c11b9:     | routed, GDS,  | +0.834  | 0       | +0.063        | 0        | 0         | 0.889      | ``release-1.0.rst``         |
|     | record run, the database of | full sign-off |         |         |               |          |           |            |                             |
|     | run 14 byte for byte        | with record,  |         |         |               |          |           |            |                             |
|     |                             | views         |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 16  | Clean checkout 20c11b9:     | routed, GDS,  | +0.869  | 0       | +0.061        | 0        | 0         | 0.889      | ``release-1.0.rst``         |
|     | first release run           | sign-off cut  | (flow)  |         | (flow)        |          |           |            |                             |
|     |                             | off in DRC    |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 17  | Clean checkout 20c11b9 on a | routed, GDS,  | +0.834  | 0       | +0.063        | 0        | 0         | 0.889      | ``release-1.0.rst``,        |
|     | new machine: release 1.0,   | full sign-off,|         |         |               |          |           |            | ``mfg-rules.rst``           |
|     | run 14's database byte for  | views,        |         |         |               |          |           |            |                             |
|     | byte                        | release run   |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 18  | ECO 1 on run 17's build,    | ECO routed,   | +0.503  | 0       | +0.062        | 0        | 0         | 0.899      | ``eco1.rst``                |
|     | try D with the buffer       | sign-off      |         |         |               |          | (router)  |            |                             |
|     | chains taken out, 8fddc3b   | without DRC   |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 19  | ECO 1 on run 17's build,    | ECO routed,   | +0.143  | 0       | +0.062        | 0        | 0         | 0.900      | ``eco1.rst``                |
|     | try G: unloaded logic kept, | GDS, record,  |         |         |               |          |           |            |                             |
|     | sizing on the routed        | views,        |         |         |               |          |           |            |                             |
|     | database, f65cb81           | release run   |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 20  | Clean checkout 2738180:     | routed, GDS,  | +0.834  | 0       | +0.063        | 0        | 0         | 0.889      | ``eco1.rst``                |
|     | make signoff with           | views, both   | and     |         | and           |          |           | and        |                             |
|     | --release, release 1.0 and  | release runs  | +0.143  |         | +0.062        |          |           | 0.900      |                             |
|     | the ECO byte for byte       |               |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 21  | Clean clone 13dce58, no     | routed, GDS,  | +0.834  | 0       | +0.063 and    | 0        | 0         | 0.889 and  | ``power-2.0.rst``           |
|     | lock: releases 1.0 and 1.1  | both sign-off | and     |         | +0.062        |          |           | 0.900      |                             |
|     | rebuilt                     | runs          | +0.143  |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 22  | Baseline of 2.0: folded     | routed,       | +0.798  | 0       | +0.074        | 0        | not run   |            | ``power-2.0.rst``           |
|     | RTL, release 1.1's flow     | power, slack, |         |         |               |          |           |            |                             |
|     |                             | clocks        |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 23  | Leaves of buf_4 sized by    | routed, four  | +0.696  | 0       | +0.065        | 0        | not run   |            | ``power-2.0.rst``           |
|     | arrival, release 1.1's RTL  | checks        |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 24  | 27 RTL clock gates, gates   | routed, seven | +0.763  | 0       | +0.050        | 0        | not run   | 0.901      | ``power-2.0.rst``           |
|     | raised a level              | checks        |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 25  | Clean a3c8bf0: tree without | routed, GDS,  | +0.635  | 0       | +0.059 (flow) | 0        | 0         | 0.899      | ``power-2.0.rst``           |
|     | insertion delay             | full sign-off | (flow)  |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 26  | Clean fe6f867: delay        | route,        |         |         |               | 0        |           |            | ``power-2.0.rst``           |
|     | buffers 10 um apart         | stopped       |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 27  | Clean 7feeacf: delay        | tree, stopped | +0.674  | 0       | +0.103        |          |           |            | ``power-2.0.rst``           |
|     | buffers padded              |               |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 28  | Clean 27b0db8: macro output | routed, GDS,  | +0.788  | 0       | +0.055        | 0        | 0         | 0.905      | ``power-2.0.rst``           |
|     | buffer in the ECO           | full sign-    |         |         |               |          | (router), |            |                             |
|     |                             | off, record   |         |         |               |          | 1 (deck)  |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 29  | Clean 932af09: release run  | route,        |         |         |               | 0        |           |            | ``power-2.0.rst``           |
|     |                             | stopped by    |         |         |               |          |           |            |                             |
|     |                             | the trunk-    |         |         |               |          |           |            |                             |
|     |                             | cell guard    |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 30  | Route stage of 27330db on   | route,        |         |         |               | 0        |           |            | ``power-2.0.rst``           |
|     | run 29's build              | stopped in    |         |         |               |          |           |            |                             |
|     |                             | the ECO       |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 31  | Route stage of 815f9ab on   | route, ECO    |         |         |               |          |           |            | ``power-2.0.rst``           |
|     | run 29's build              | stopped       |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 32  | Clean 27b0db8 rebuilt,      | routed, final |         |         |               | 0        |           |            | ``resets-and-trunks.rst``   |
|     | corrected trunk report      |               |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 33  | Route stage of a1217c4 on   | routed, final,|         |         |               |          | 0         |            | ``resets-and-trunks.rst``   |
|     | run 32's build              | three checks  |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 34  | Clean a1217c4: stream order,| routed, GDS,  | +0.397  | 0       | +0.039        | 0        | 0         | 0.911      | ``resets-and-trunks.rst``   |
|     | trunks into clock gates     | full sign-off |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 35  | Trunk session, every window | trunks,       |         |         |               |          | 4,903     |            | ``resets-and-trunks.rst``   |
|     | cut, on run 34's build      | stopped       |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 36  | Trunk session, 11 windows   | trunks        |         |         |               |          | 5         |            | ``resets-and-trunks.rst``   |
|     | cut, on run 34's build      |               |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 37  | Bench of 0ddd091 on run     | bench, mutants|         |         |               |          |           |            | ``resets-and-trunks.rst``   |
|     | 34's build                  |               |         |         |               |          |           |            |                             |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+
| 38  | Record of run 34's figures  | record        | +0.397  | 0       | +0.039        |          |           | 0.911      | ``resets-and-trunks.rst``   |
+-----+-----------------------------+---------------+---------+---------+---------------+----------+-----------+------------+-----------------------------+

Run 18's timing is that of its sign-off run without DRC, and its DRC count is the router's
(``eco1.rst``). Run 19's is that of the ECO's release run, whose DRC ran the kit's 590 rules, and run 20's
that of its two release runs, release 1.0's first and the ECO's second. The timing of runs 6, 7, 9, 14, 15 and 17 is that of their full sign-off runs; run 8's and run
16's are the flow's own extraction, since run 8's sign-off run was stopped and run 16's was cut
off by a machine shutdown. Run 11's is that of a sign-off run of six
checks (routing, antenna, parasitics, slack, clocks, electrical), and runs 12 and 13 give the
global route's estimate, since neither reached the final stage. Run 14 closed the block, and runs
15 and 17 rebuilt its final database byte for byte from the release commit; run 17 is the release
run that release 1.0's figures name. ``make picture-routed`` writes ``calw_me_routed.png`` from
the final stage's image, and ``make congestion-map`` writes ``calw_me_congestion.png`` (run 9).
``signoff.csv`` holds the main figures of run 58, written by ``make signoff
SIGNOFF_FLAGS=--record``; it held run 52's, run 34's, run 28's and before that run 14's. Later runs without
``--record`` are compared with it. Runs 21 to 31 are recorded in ``power-2.0.rst``, and their timing is that of
the flow's own extraction where the row says so, else that of the sign-off run. Runs 32 to 38 are recorded in ``resets-and-trunks.rst``. Runs 39 to 46 are recorded in ``stream-pacing.rst``: 39 a rebuild of ``4bebc2e`` stopped in routing to free the cores, 40 to 45 layouts of earlier pacing versions stopped at the stage that showed their fault, and 46 the layout of the RTL of ``3364933``. Run 47, in ``slew-fix.rst``, rebuilt run 46 from the tree stage with the repairs of its two slew misses. Run 48, also in ``stream-pacing.rst``, was the layout of the RTL by ``make signoff SIGNOFF_FLAGS=--record`` at commit ``69278d5``; its ``faults`` and ``record`` groups had not finished when it was recorded. Runs 49 to 52 are recorded in ``clock-lead-and-trunk-repair.rst``: 49 a build of run 48's sources in an empty build folder, 50 the trunk repair on run 49's global route, 51 the SRAM clock pins planned 0.05 ns ahead from run 49's placement, 52 both, and 53 a build of run 52's sources from synthesis in an empty build folder, which gave run 52's DEF and netlist byte for byte. Runs 54 to 58 are recorded in ``restart-pipeline-and-clock-leaves.rst``: 54 to 56 trial layouts of the registered restart choice with three versions of the tree stage's leaf changes, stopped in the trunk route (54), after it (55) and at GDS with four sign-off checks (56), 57 trials of the trunk antenna rounds on run 55's trunk route, and 58 the build of commit ``a7910cc`` from synthesis in an empty build folder by ``make signoff SIGNOFF_FLAGS=--record``, the present layout, whose figures the README gives. The picture ``calw_me_routed.png`` is
that of run 58's final database, written by ``make picture-routed``.

Run 2 gave the outline that is now frozen. Its core is 4,536.00 by 1,134.00 um, 50.70% utilized
at the floorplan and 51.44% after placement. Its worst setup path runs from ``vout_ready``
(4.7 ns of input delay) into the output queue of ``u_decision`` with +0.671 ns. The layout
picture ``calw_me_placed.png`` is written from run 2 by ``make picture``.
