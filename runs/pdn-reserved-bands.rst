Power grid against the reserved Metal5 bands
============================================

Run
---

``make pdn`` on the floorplan of the synthesized RTL. The reserved Metal5 tracks stand as four
routing obstructions over the full block width, 680 of 2,708 horizontal tracks, and the grid
joins the Metal1 rails to the TopMetal1 straps with stacked vias.

First attempt, with the rows left under the bands::

   [WARNING PDN-0178] Remaining channel (3.8400, 60.2600) - (275.0400, 147.6400) on Metal1 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (3.8400, 196.3400) - (275.0400, 283.7200) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Second attempt, rows removed, centre band Metal5 straps 2.0 um wide laid over rails of their
own net::

   [WARNING PDN-0178] Remaining channel (3.8400, 347.5400) - (4524.9600, 366.8800) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Diagnosis
---------

A stacked via from a Metal1 rail to TopMetal1 passes through Metal5. Under a band the Metal5
obstruction forbids it, so the rails of every cell row beneath a band, in the channels between
the macros and at the ends, have no path to the grid. The bands run over the full width by
rule, so no other strap can reach those rows.

In the centre band a horizontal Metal5 strap runs along a rail for the whole width. The grid
generator does not pass a rail's via stack through a strap, even one of the same net, so the
rails beneath the straps were cut off as well.

Fix
---

The power grid stage removes every row that lies within 2 um of a band before the grid is
built, so no cell is placed where it cannot be powered. The centre band straps are 1.2 um
wide and lie midway between two rails, clear of the rails' via stacks. Over the macros the grid
generator already leaves out every strap that would enter a band's obstruction, and the power
grid stage fails if a Metal5 strap is found in a band.

+----------------------------------+-----------------+-----------------+---------------+
| Figure                           | Rows kept       | Straps on rails | Fixed         |
+==================================+=================+=================+===============+
| Unconnected rail channels        | 20              | 8               | 0             |
+----------------------------------+-----------------+-----------------+---------------+
| Row segments removed             | 0               | 395             | 395           |
+----------------------------------+-----------------+-----------------+---------------+
| Row area, um2                    | 3,142,612       | 2,617,883       | 2,617,883     |
+----------------------------------+-----------------+-----------------+---------------+
| ``check_power_grid`` VDD and VSS | not reached     | not reached     | connected     |
+----------------------------------+-----------------+-----------------+---------------+

The rule costs 17% of the row area, all of it in the macro rows. The cells still fit easily
(0.76 mm2 of placed cells on 2.62 mm2 of rows), but the channels between the macros hold
fewer cells than the plan assumed. Static IR drop was not analysed.
