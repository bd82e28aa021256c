Runs
====

Each row is a run that decided something. Its record, where there is one, holds the tool's
own lines, the diagnosis and the fix. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
and 0.3 ns setup uncertainty, on ideal clocks before the clock tree. Hold is the worst of the
slow and fast corners. Area is the standard-cell area of the placed block.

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

Run 2 is the design of the README. Its core is 4,536.00 by 1,134.00 um, 50.70% utilized at
the floorplan and 51.44% after placement. Its worst setup path runs from ``vout_ready``
(4.7 ns of input delay) into the output queue of ``u_decision`` with +0.671 ns. The layout
picture ``calw_me_placed.png`` is written from run 2 by ``make picture``.
