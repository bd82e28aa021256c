Manufacturability rules of the release run
==========================================

``scripts/mfg_rules_report.tcl`` reads the final routed database and checks the three rules that
the flow derives from the kit and applies (``build/mfg/rules.tcl``). ``make mfg-report`` runs it
on ``build/final/calw_me.odb``, and ``make handoff`` puts its report beside the views. The figures
below are from the report that ``make handoff`` wrote in run 17, the release run of commit
``20c11b9`` (``release-1.0.rst``). Run 15 wrote the same file, byte for byte, as the report on run
14's final stage, and run 17's report has the same three lines.

+------------------------+--------------------------------------------------------+-------+
| Rule                   | What the report checks                                 | Count |
+========================+========================================================+=======+
| ``clock_trunk_layers`` | Clock nets from the root to the last buffer level have | 0     |
|                        | wires on Metal4 and Metal5 only. Below Metal4 a trunk  |       |
|                        | may have the via stack at a cell or port pin with its  |       |
|                        | minimum-area patches, and no segment over 1 um. The    |       |
|                        | report found 598 trunk nets and 1,220 leaf nets, with  |       |
|                        | 15,523 vias, patches and stubs allowed.                |       |
+------------------------+--------------------------------------------------------+-------+
| ``padding``            | Every cell with five or more Liberty inputs, and every | 0     |
|                        | clock gate, has one free site on each side (7,565      |       |
|                        | padded cells).                                         |       |
+------------------------+--------------------------------------------------------+-------+
| ``reserved_metal5``    | No wire or via of the block lies on Metal5 in the four | 0     |
|                        | reserved bands.                                        |       |
+------------------------+--------------------------------------------------------+-------+

The report's own lines::

   PASS  clock_trunk_layers        0  598 trunk nets, 1220 leaf nets, wires over 1 um off Metal4 and Metal5 (15523 vias, patches and stubs allowed)
   PASS  padding                   0  7565 padded cells without one free site on each side
   PASS  reserved_metal5           0  wires and vias on Metal5 in the 4 reserved bands
   mfg_rules_report: no violations of clock_trunk_layers padding reserved_metal5

Run 9 counted 768 trunk segments over 1 um on Metal2 and Metal3 with the same script
(``clean-rebuild.rst``). The report fails on a bad input: with a VDD Metal5 strap added inside
reserved band 1 of a copy of the database it ended with ``FAIL reserved_metal5 1`` and exit 1.
