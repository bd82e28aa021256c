Release 2.0: power at the workload
==================================

Release 2.0 takes release 1.1's function, pins and outline and rebuilds the block from the RTL
with the goal of at most 44.0 mW at the workload (``power_mw`` in the sign-off limits), 20%
under release 1.1's 55.35 mW (run 19).

Run 21: releases 1.0 and 1.1 rebuilt from commit 13dce58
--------------------------------------------------------

A clean clone of commit ``13dce58`` in a folder where ``signoff lock`` finds no locked copy,
with an empty build folder and an empty HOME, ``make signoff THREADS=8``. Started
2026-12-22 18:13 UTC; its result is recorded here when it ends.

Baseline of 2.0
---------------

The unchanged flow on the folded RTL, ``make gds THREADS=6``, then sign-off's power check on the
final database. Its figures are recorded here when it ends.
