Cell count against CROSS_VECTORS
================================

Run
---

``make synth`` on the full RTL, once for each accepted value of ``CROSS_VECTORS``, with the
parameter set from the environment (``CROSS_VECTORS=K SYNTH_OUT=build/synth_kK``). The count
is the one of the size limit: every standard cell less buffers, delay cells and ties.

Results
-------

+---------------+-------------+-------------+-------------+----------------------+
| CROSS_VECTORS | Logic cells | Flip-flops  | Clock gates | Cell area, um2       |
+===============+=============+=============+=============+======================+
| 1             | 28,792      | 6,648       | 143         | 526,014              |
+---------------+-------------+-------------+-------------+----------------------+
| 2             | 30,274      | 6,843       | 145         | 546,538              |
+---------------+-------------+-------------+-------------+----------------------+
| 3             | 31,499      | 7,004       | 147         | 563,534              |
+---------------+-------------+-------------+-------------+----------------------+

Each step moves the count by about 1,300 cells, or 4%, more than the 1% the plan expected,
because each vector adds a stage of the best-cost list in the match engine, an accumulator
pair and its clock gate in each cross-check path, and a column of the decision. The
planned 31,000 lies between 2 and 3, and 3 comes nearest (499 cells over, against 726
under), so ``calw_me`` sets ``CROSS_VECTORS = 3``. The planned size stands, with nothing
padded or cut.

The testbench passes every run at 3, and the workload gives 45.2 cycles a vector, against
39.2 at 2. The expected vectors of ``tests/cases`` were generated again for 3.

Not run: placement at 1 and 2 beyond the first placement at 2 in the record of the first
placement.
