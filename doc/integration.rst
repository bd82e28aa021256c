Calw-ME integration guide
=========================

Calw-ME is delivered as one hardened block of 4,543.68 by 1,141.56 um on IHP SG13G2, with its
line streams and vin on the north edge, vout on the south edge and the AHB-Lite, hclk, scan and
test ports on the west end. This guide gives you what you need to place, power, clock, time and
test the block in your chip. The behaviour at the ports is described in the interface
description, and the floorplan and clocking in the specification.

Figures marked *run 58* come from run 58 (commit ``a7910cc``), the build of the present RTL to
GDS from which ``make signoff`` wrote the views below. Each table names the command that
regenerates it. Run 58 signs off (SIGNOFF PASS), but release 2.0 has had no release run yet, so
its views serve for planning, integration and timing ahead of the release views.

Release 2.0
-----------

Release 2.0 has release 1.1's function at the ports, with one change: stream pacing (see Resets
below and the interface description, section Streams). A stream's ``_ready`` is now also held
while its source is three periods ahead of another, so that no run of core resets can pair fields
of different periods, as release 1.1 could. Release 2.0 places release 1.1's outline, pin names,
pin positions, layers and shapes with the same floorplan script. Run 58's LEF outline and pin
names, directions, layers and shapes equal those of run 52, the layout before it
(``scripts/compare_lef_pins.py``), and 11 pins carry other antenna areas; they were not
compared with release 1.1's. What changed is the
layout inside the outline, which was rebuilt from the RTL to cut the power at the workload:

- 27 clock gates on register groups that keep their value in most cycles (1,905 flops in the
  line writers, sequencer, match engine and decision unit), 174 gates in all,
- a new clock tree, with small leaf buffers and short delay buffers in place of the tree
  builder's sg13g2_buf_16 chains,
- a new placement, so the scan chains hold other flops in another order.

The power at the workload is 40.14 mW at the typical corner (run 58), against 55.35 mW in release 1.1
(run 19), and the limit of the chip's budget is 44.0 mW. Every view below is new: the GDS, the
netlists, the SPEF and the timing models must replace release 1.1's, and the clock insertion
delays in the section Clocks changed. Your floorplan, pin connections, supply straps and the
reserved Metal5 bands stay as they were.

Release 1.1 was release 1.0 with one functional ECO (what STATUS_EXTRA and the vin extra-beat
byte of STATUS_VIN report, as the interface description gives it). Release 2.0 keeps that
function. Both earlier releases are built from commit ``13dce58`` (see the README).

The block's GDS has no metal or Activ fill, only filler cells in the rows, as in the earlier
releases. Your chip's fill step must fill the block's area, and the block's SPEF holds no fill.

Views
-----

``make handoff`` writes every view of the release into ``build/handoff`` from the final
database and GDS, and ends with the view check. Nothing in the folder is edited by hand.

+-----------------------------+---------------------------------------------------------------+
| File                        | Contents                                                      |
+=============================+===============================================================+
| ``calw_me.gds``             | The stream that sign-off reads (``build/final/calw_me.gds``), |
|                             | with 150,924 filler cells (``sg13g2_fill_1`` to ``_8``), no   |
|                             | decap cells and no metal or Activ fill.                       |
+-----------------------------+---------------------------------------------------------------+
| ``calw_me.lef``             | Abstract: outline, signal pins, TopMetal1 supply pins,        |
|                             | obstructions on Metal1 to Metal5.                             |
+-----------------------------+---------------------------------------------------------------+
| ``calw_me_slow.lib``,       | Timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C   |
| ``calw_me_typical.lib``,    | (SRAMs at -55 C), func mode.                                  |
| ``calw_me_fast.lib``        |                                                               |
+-----------------------------+---------------------------------------------------------------+
| ``calw_me.v``               | Layout netlist, with every filler cell and the 218 antenna    |
|                             | diodes (``sg13g2_antennanp``).                                |
+-----------------------------+---------------------------------------------------------------+
| ``calw_me_sim.v``           | Simulation netlist without filler cells and diodes (54,805    |
|                             | instances, the eight SRAMs among them).                       |
+-----------------------------+---------------------------------------------------------------+
| ``calw_me_slow.spef``,      | Parasitics of the final database at each corner.              |
| ``calw_me_typical.spef``,   |                                                               |
| ``calw_me_fast.spef``       |                                                               |
+-----------------------------+---------------------------------------------------------------+
| ``calw_me_func.sdc``,       | Constraints of both modes in plain SDC.                       |
| ``calw_me_shift.sdc``       |                                                               |
+-----------------------------+---------------------------------------------------------------+
| ``calw_me.mfg.rpt``,        | Manufacturability-rule report of the final database and its   |
| ``calw_me.mfg.log``         | verdict.                                                      |
+-----------------------------+---------------------------------------------------------------+
| ``MANIFEST.sha256``         | Checksums of the files above.                                 |
+-----------------------------+---------------------------------------------------------------+

Sign-off's LVS compares the GDS with the final database, not with a Verilog file.
``calw_me.v`` is the netlist that the final stage writes from that same database, so it is the
one that matches the layout. Use ``calw_me_sim.v`` with the kit's cell and SRAM models for gate-level
simulation.

The manufacturability-rule report of run 58 judges every clock net between the root and the
last buffer level as a trunk, the nets into clock gates included, 2,465 in all, and none has a
wire over 1 um below Metal4. Each of the 7,780 padded cells keeps a free site on either side,
and no wire or via of the block lies on Metal5 in the reserved bands. The report passes. ``make handoff`` copies the report and prints its verdict.

Placement and outline
---------------------

Place the block in R0, which is the orientation in which it was signed off. The north edge then
faces the frame-memory client, the south edge the interpolator and the west end the AHB-Lite
fabric. The abstract allows MX and MY, and the reserved Metal5 bands are symmetric about the
centre line, so MX keeps them in place. Note that MX moves the line streams to the south edge
and that MY moves the TopMetal1 straps, which then no longer lie where the feed points of the
IR-drop analysis assumed them.

The abstract obstructs Metal1 to Metal4 over the whole outline and Metal5 outside the reserved
bands. TopMetal1 is free between the supply straps, within the kit's spacing to them, and
TopMetal2 is free everywhere. The signal pins carry the gate area
behind each input and the diffusion area of each output driver (``ANTENNAGATEAREA``,
``ANTENNADIFFAREA``), but no metal area of the block's own wires. Protect the nets that you
route to the pins as the kit's antenna rules require.

Pin map
-------

The signal pins are 0.72 um deep at the die edge, on Metal2 on the north and south edges and on
Metal3 on the west edge. The two clock pins are placed on the trunk layers of the clock trees
instead, so that the root nets leave them without a wire below Metal4. clk is on Metal4 at the
north edge, and hclk is on Metal5 at mid-height of the west edge, away from the reserved bands.
Connect your clock routes to them on those layers. The table below is generated from the LEF.

.. include:: integration_pins.rst

Regenerate it with ``make pin-table`` after ``make handoff``.

Power
-----

The block's supply pins are its TopMetal1 straps, vertical over the full height. They are the
only connection that you make, and the block has no other supply pin.

+------------------------------------------------+---------------------------------------------+
| Item                                           | Value                                       |
+================================================+=============================================+
| TopMetal1 strap width                          | 2.2 um                                      |
+------------------------------------------------+---------------------------------------------+
| Strap pitch of each net                        | 75.6 um, VSS centres at 22.74 um plus       |
|                                                | multiples, VDD centres at 60.54 um plus     |
|                                                | multiples, 60 straps each                   |
+------------------------------------------------+---------------------------------------------+
| Your TopMetal2 straps                          | horizontal, each net every 100 um, VDD at   |
|                                                | y = 50 um plus multiples (11 straps), VSS   |
|                                                | at y = 100 um plus multiples (11 straps)    |
+------------------------------------------------+---------------------------------------------+
| Feed points of the block's IR-drop analysis    | every crossing of a TopMetal2 strap with a  |
|                                                | TopMetal1 strap of its net, 660 a net       |
+------------------------------------------------+---------------------------------------------+
| Static drop, the block's share                 | at most 3% of the supply on each net        |
+------------------------------------------------+---------------------------------------------+
| Static drop, run 58                            | 0.12% on VDD (1.38 mV), 0.08% on VSS        |
|                                                | (0.98 mV) at 40.14 mW                       |
+------------------------------------------------+---------------------------------------------+

You must join the straps with TopMetal2 straps at those places, or closer, because the measured
drop holds only for that feed. Your own grid's drop down to TopMetal2 adds to the block's, so
the 3% is the block's share of your budget. The feed points are listed in
``signoff/calw_me.power.toml``, which ``scripts/power_sources.tcl`` writes from the power grid.
The drop figures are those of ``make signoff`` (``signoff run``, check ``ir``) of run 58, and
the power is sign-off's figure for the workload at the typical corner.

Reserved Metal5 bands
---------------------

Four horizontal bands of Metal5 tracks over the full width of the block are kept free of the
block's own wires and vias, so that your test and timing routes can cross the block on them.
They lie over the two macro rows.

+------+------------------+------------------+
| Band | From y (um)      | To y (um)        |
+======+==================+==================+
| 1    | 68.250           | 139.650          |
+------+------------------+------------------+
| 2    | 204.330          | 275.730          |
+------+------------------+------------------+
| 3    | 865.830          | 937.230          |
+------+------------------+------------------+
| 4    | 1001.910         | 1073.310         |
+------+------------------+------------------+

Each band spans x = 0 to 4,543.68 um. Routes in them must stay on Metal5 over the block, because
Metal4 below and TopMetal1 above are the block's. The manufacturability-rule report checks
these bands on every build (``reserved_metal5``).

Clocks
------

+-------+-------+-----------+-----------------+-----------------------------------+
| Clock | Port  | Frequency | Edge of the pin | Domain                            |
+=======+=======+===========+=================+===================================+
| clk   | clk   | 106 MHz   | north, Metal4   | everything but the register bank  |
+-------+-------+-----------+-----------------+-----------------------------------+
| hclk  | hclk  | 50 MHz    | west, Metal5    | register bank, snapshot, offer    |
+-------+-------+-----------+-----------------+-----------------------------------+

clk and hclk are asynchronous to each other. In shift mode both pins carry the 25 MHz shift
clock.

Balance your tree to the insertion delay below, from the clock pin to the block's sinks, for the
rising edge. The figures are the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the
timing models, which were written with the corner alone and without a driving cell on the clock
pin (run 58).

+-------+---------+-----------------+-----------------+
| Clock | Corner  | Earliest (ns)   | Latest (ns)     |
+=======+=========+=================+=================+
| clk   | slow    | 1.589           | 1.912           |
+-------+---------+-----------------+-----------------+
| clk   | typical | 1.029           | 1.267           |
+-------+---------+-----------------+-----------------+
| clk   | fast    | 0.697           | 0.875           |
+-------+---------+-----------------+-----------------+
| hclk  | slow    | 1.044           | 1.203           |
+-------+---------+-----------------+-----------------+
| hclk  | typical | 0.672           | 0.807           |
+-------+---------+-----------------+-----------------+
| hclk  | fast    | 0.454           | 0.559           |
+-------+---------+-----------------+-----------------+

The earliest clk sinks are the SRAM clock pins, which are placed ahead of the mean register
arrival, by at most 0.3 ns, to meet their hold time (in run 58 they lead by 0.081 to 0.183 ns at
the slow corner). ``make clock-report`` measures the tree with the block's own driver on the
clock pins (``sg13g2_buf_8``), which adds about 0.2 ns at the slow corner (run 58):

+-------+--------+----------------+-------------------+------------------+
| Clock | Corner | Insertion (ns) | Skew, macros      | SRAM clock lead  |
|       |        |                | counted (ns)      | (ns)             |
+=======+========+================+===================+==================+
| clk   | slow   | 2.097          | 0.340             | 0.183            |
+-------+--------+----------------+-------------------+------------------+
| clk   | fast   | 0.941          | 0.188             | 0.096            |
+-------+--------+----------------+-------------------+------------------+
| hclk  | slow   | 1.379          | 0.166             |                  |
+-------+--------+----------------+-------------------+------------------+
| hclk  | fast   | 0.616          | 0.110             |                  |
+-------+--------+----------------+-------------------+------------------+

Regenerate the first table with ``make handoff`` (``grep -A8 'pin("clk")'`` in each model shows
the arcs) and the second with ``make clock-report``.

Resets
------

``rst_n`` resets the core domain. It is asserted asynchronously and released through the
block's own two-flop synchronizer on clk, so you can drive it from any reset source. While it is
asserted every ``_ready`` and ``vout_valid`` are 0, fields in progress are abandoned, queued
results are lost and the status counters clear. The register bank keeps its contents.

``ahb_hresetn`` resets the fabric domain and is timed as a synchronous input of hclk, so you must
release it synchronously to hclk. It returns the register bank to its reset values, which the
block then offers to the core for the next field. The field in progress keeps its
configuration, the streams and vout continue, and ``ahb_hreadyout`` stays 1.

At power-on both resets must be asserted, and ``ahb_hresetn`` must be asserted while ``rst_n`` is
still low. The two resets may be released in either order. In test mode (``test_mode`` = 1)
the reset synchronizer is bypassed.

Neither reset restarts the period numbers (``line_n_period`` to ``line_n3_period`` and
``vin_period``). Your sources must keep counting them across both resets, because a core reset
can leave the streams up to three periods apart, and the block realigns them by their numbers.
The block keeps each source's place (the number of its last start of field taken) through both
resets, and holds a stream's ``_ready`` at 0 while its place is three ahead of another's, unless
the engine still needs its next start of field. The sources therefore never get more than three
periods apart, whatever the number and timing of the resets, and the first field after a core
reset starts at the latest with the fourth start of field that a stream presents. You may restart
the streams with a new first number at any time, with or without a reset, as long as all five
restart together. After power-on, and after a fabric reset during a core reset, every stream is
held until each has offered a beat.
Send vin for a period without waiting for vout, because the vector field of a period that a core
reset cut short is never produced, and a source that waited for it would stall. The rules for the
numbers and for vin are given in the interface description (Calw-ME interface, section Streams).

Port budgets
------------

Every port is budgeted from the mean clock arrival at the block's registers, which the SDC
expresses with ``-reference_pin`` on one register near that mean. In the views of run 58 these
are ``u_match.entry_vector[25]_reg/CLK`` for clk and
``u_config_sync.snapshot[93]_reg/CLK`` for hclk.
The budget is the time that the block leaves to your logic, from the clock at the reference
register to the port (outputs) or from the port to the clock (inputs).

+-------------------------------+-------+-----------------+------------------+
| Interface                     | Clock | Input max (ns)  | Output max (ns)  |
+===============================+=======+=================+==================+
| Line streams and vin          | clk   | 3.8             | 3.8              |
+-------------------------------+-------+-----------------+------------------+
| vout                          | clk   | 4.7             | 4.7              |
+-------------------------------+-------+-----------------+------------------+
| AHB-Lite, ``ahb_hresetn``     | hclk  | 9.0             | 9.0              |
+-------------------------------+-------+-----------------+------------------+
| ``scan_en``, chains 0 to 7    | clk   | 3.773           | 3.773            |
+-------------------------------+-------+-----------------+------------------+
| Chain 8                       | hclk  | 8.0             | 8.0              |
+-------------------------------+-------+-----------------+------------------+
| Every port in shift mode      | both  | 16.0            | 16.0             |
+-------------------------------+-------+-----------------+------------------+

The period number inputs are budgeted with their streams, as the parity inputs (``_bottom``)
are. Every minimum input and output delay is 0 ns. The block was timed with ``sg13g2_buf_2``
driving each input, ``sg13g2_buf_8`` driving each clock pin and 10 fF on each output.
``rst_n`` has no budget of its own: it is bounded to 9.433 ns without clock latency and has no
hold check.

The timing models carry the block's side of each budget as setup and hold arcs against the
clock pin, and clock-to-output arcs with a table over your load. They leave out the block's 5%
on-chip variation derate and its clock uncertainty, so apply your own to the block's arcs as to
your cells. The models are of the func mode, in which ``scan_en`` and ``test_mode`` are held at 0
and have no arcs.

The SDC files need none of the project's own procedures. Every case analysis and exception
carries its reason as a comment. The reference pins are leaf pins of the flat block, so when you
read the file for the block inside your chip, set ``current_instance`` to the block first. The
last group of each file holds the drivers and loads of the block alone, which you leave out in
your chip, where your own cells drive the ports.

Test
----

+-------------------+-------+--------------------------------------------------+
| Port              | Edge  | Function                                         |
+===================+=======+==================================================+
| ``scan_en``       | west  | 1 while the chains shift                         |
+-------------------+-------+--------------------------------------------------+
| ``test_mode``     | west  | 1 in test, bypasses the reset synchronizer       |
+-------------------+-------+--------------------------------------------------+
| ``scan_in[8:0]``  | west  | chain inputs                                     |
+-------------------+-------+--------------------------------------------------+
| ``scan_out[8:0]`` | west  | chain outputs                                    |
+-------------------+-------+--------------------------------------------------+

Chains 0 to 7 are on clk, with 865 flops in chain 0 and 866 in each of the others, and chain 8
holds 412 flops on hclk (run 58). Shift at 25 MHz on both clock pins, with ``scan_en`` and
``test_mode`` at 1 and both resets released. A load of the longest chains then takes 866
cycles, 34.6 us.

Before a capture you must leave ``scan_en`` low long enough for it to reach every scan flop.
At the slow corner, in shift mode with the case analysis on ``scan_en`` removed, it arrives at
the last flop 4.088 ns after it changes at the pin, and that flop needs about 0.45 ns of setup,
so allow at least 4.6 ns from the ``scan_en`` edge to the capture edge at the clock pins. The
clock gates' test enables see it by 4.037 ns (run 58). The arrival includes the 5% late derate.
Regenerate the figure with ``make scan-enable-report``.

Rebuilding the block and its views
----------------------------------

``make signoff`` rebuilds the block from RTL to GDS, runs ``signoff`` and the project's own
checks, and writes the views. Once ``build/final`` holds a routed database and its GDS, ``make
handoff`` rebuilds only the views:

+-------------------------------+------------------------------------------------------+
| Command                       | Result                                               |
+===============================+======================================================+
| ``make handoff``              | every view in ``build/handoff``, then the view check |
+-------------------------------+------------------------------------------------------+
| ``make check-views``          | the view check alone                                 |
+-------------------------------+------------------------------------------------------+
| ``make check-views-fault``    | the view check on a LEF without ``vout_valid``,      |
|                               | which must fail                                      |
+-------------------------------+------------------------------------------------------+
| ``make pin-table``            | the pin table of this guide, from the LEF            |
+-------------------------------+------------------------------------------------------+
| ``make scan-enable-report``   | the arrival of ``scan_en`` in shift mode             |
+-------------------------------+------------------------------------------------------+

To write the views elsewhere, set the folder on the command line, for example ``make handoff
HANDOFF_OUT=build/handoff_check``. The scripts take their sources and folder from the
environment, and without it they read the final stage's files:

+---------------------+-----------------------------------+-------------------------------+
| Variable            | Meaning                           | Default                       |
+=====================+===================================+===============================+
| ``HANDOFF_DB``      | routed database                   | ``build/final/calw_me.odb``   |
+---------------------+-----------------------------------+-------------------------------+
| ``HANDOFF_GDS``     | GDS that sign-off reads           | ``build/final/calw_me.gds``   |
+---------------------+-----------------------------------+-------------------------------+
| ``HANDOFF_NETLIST`` | layout netlist                    | ``build/final/calw_me.v``     |
+---------------------+-----------------------------------+-------------------------------+
| ``HANDOFF_SPEF``    | SPEF name up to the corner, read  | ``build/final/calw_me``       |
|                     | as ``_slow.spef`` and             |                               |
|                     | ``_fast.spef``                    |                               |
+---------------------+-----------------------------------+-------------------------------+
| ``HANDOFF_OUT``     | folder of the views               | ``build/handoff``             |
+---------------------+-----------------------------------+-------------------------------+

Each view has its own script in ``flow/handoff``. Each timing model is written in an OpenROAD
session of its own with only its corner's Liberty loaded, from the built tree with propagated
clocks and the extracted parasitics, because with several corners loaded the fast model gets the
slow corner's delays. The typical SPEF is the kit's nominal extraction, and the slow and fast
SPEF take its capacitance times 1.12 and 0.88, as sign-off does.

The view check holds the views to the database that they were written from. It compares the
LEF's outline and every pin's name, direction, layer and shape with the database, the supply
pins with the TopMetal1 straps, and the obstructions with the reserved bands. It reads each model with the timer and
compares its ports with both netlists, holds both SDC files to plain SDC commands with a reason
on every exception, and reads the func SDC without the project's procedures. At the slow and fast corners, each
in a session of its own, it times every input against each clock and every output from it on the
database and requires every setup, hold and clock-to-output arc of the model to agree within
0.010 ns. Inputs under a path exception (``rst_n``) are left out of that comparison.

The views need OpenROAD, the Python module of KLayout (``$PYTHON_EXE``) and Python 3, with the
IHP SG13G2 PDK in ``$PDK_ROOT`` and the OpenROAD flow's platform in ``$FLOW_HOME``.
