1024x64 SRAM Liberty stops placement
====================================

Run
---

``make place`` on the synthesized RTL, with the window macro's Liberty taken from the
platform folder of the flow (``$FLOW_HOME/platforms/ihp-sg13g2/lib``).

Global placement finished its first timing-driven pass, and the resizer then stopped::

   [ERROR RSZ-0169] Max cap for driver u_window_n3.u_sram_even.u_macro/A_DOUT[9] of type
   RM_IHPSG13_1P_1024x64_c2_bm_bist is unreasonably small 0.000pF. Min buffer or inverter
   input cap is 0.001pF

Diagnosis
---------

The platform's copies of ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (slow, typical and fast) give the
``A_DOUT`` bus ``max_capacitance : "6.4e-14"`` in a library whose capacitance unit is 1 pF. The
value is 0.064 pF written in farads, so every read data output gets a limit of practically zero.
The kit's own views in ``libs.ref/sg13g2_sram/lib`` differ from
them only in that line, which reads ``max_capacitance : 0.064``. The 256x32 macro has no platform copy and was not affected.

Fix
---

The flow settings take the LEF and Liberty of both SRAMs from the kit's SRAM folder. The
sign-off configuration must name the same Liberty for the 1024x64 macro, because sign-off
looks in the platform folder first and would hold every ``A_DOUT`` pin to that limit.

+------------------------------+-----------------------+-----------------------------+
| Figure                       | Platform Liberty      | Kit SRAM Liberty            |
+==============================+=======================+=============================+
| Placement                    | stopped (RSZ-0169)    | completed                   |
+------------------------------+-----------------------+-----------------------------+
| Setup WNS at placement, slow | not reached           | +0.89 ns                    |
+------------------------------+-----------------------+-----------------------------+

Not checked: whether sign-off reads the kit's view once the configuration names it.
