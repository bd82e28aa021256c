Stream pacing
=============

The start-of-field counts of run 34's RTL recorded how far the sources drifted apart through
core resets, but did not stop the drift. Three cases still paired fields of different periods for
good: a restart of the five streams after vin had run eight starts of field ahead, a fabric reset
during the second of two core resets, and 43 core resets in a row. The mend keeps the sources
within three periods, which the three-bit numbers order, and the block was laid out again.

The three cases
---------------

The cases were added to the reference model and to ``core_reset`` as ``reset_burst_restart``,
``reset_burst_overlap`` and ``reset_burst_chain`` (W = 2, R = 1, so a vin field is one beat and a
line field eight; with W = 1 every vector is (0, 0) and vin has no effect). On commit
``4bebc2e``, the RTL with the counts, each fails:

::

  reset_burst_restart  BENCH FAIL: 10 errors, first: case reset_burst_restart, vector 4 (period 2,
    block x 0 y 0): expected e02100fa sof 1 (vx -6 vy 0 sad 33 conf 3 parity 1), got e02200fa sof 1
    (vx -6 vy 0 sad 34 conf 3 parity 1)
  reset_burst_overlap  ERROR 3444.1 ns case reset_burst_overlap: n presents period 2 first and the
    stream furthest ahead period 8, 6 fields to discard where three at most are allowed
                       ERROR 4208.9 ns case reset_burst_overlap, vector 16 (period 8, block x 0 y 0):
    expected e0310000 sof 1 (vx 0 vy 0 sad 49 conf 3 parity 1), got e0260000 sof 1 (vx 0 vy 0
    sad 38 conf 3 parity 1)
  reset_burst_chain    ERROR 7932.9 ns case reset_burst_chain: vin presents period 131 first, 129
    periods ahead of the line streams
                       ERROR 12293.8 ns case reset_burst_chain: vector on vout while no field may
    start: e02c00f8 sof 1 (vx -8 vy 0 sad 44 conf 3 parity 1)

The mend
--------

``calw_stream_order`` keeps each source's place, the number of the last start of field taken on
its stream, in registers that ``rst_n`` does not reset, and holds a stream's ready while its place
is two or three ahead of another's. The places are learnt from offered starts of field after
power-on, after a clear exchange while the core has no configuration (a fabric reset during a
core reset), and after a restart, which the block sees from a first start of field after a core
reset whose number does not follow the stream's place. The sequencer ranks the waiting fields by
their numbers alone again. The counts, their rebase and the 42-reset limit are gone.

Four versions were tried on the way, each judged on the bench or at placement:

+-------------+---------------------------------------------+-----------------------------------+
| Commit      | Rule                                        | Outcome                           |
+=============+=============================================+===================================+
| ``6bbb87f`` | hold at three ahead from the places at the  | worst setup path ``line_n1_sof``  |
|             | end of the cycle, learn every place after   | to ``u_writer_n1.in_ready_reg``,  |
|             | each core reset before any start of field   | -0.848 ns placed, -0.056 ns after |
|             |                                             | the tree (run 40)                 |
+-------------+---------------------------------------------+-----------------------------------+
| ``2adee27`` | hold at two or three ahead from the place   | +0.061 ns placed; a start of      |
|             | registers, learning as above                | field that follows the rest of a  |
|             |                                             | field was taken before the places |
|             |                                             | were known (``reset_burst_short`` |
|             |                                             | four apart, ``reset_burst_long``  |
|             |                                             | hung)                             |
+-------------+---------------------------------------------+-----------------------------------+
| ``cc838f8`` | places kept through resets, set again from  | ``slip_long_n1`` hung at power-on |
|             | the first offered start of field, hold at   | and ``slip_two`` after a restart: |
|             | once                                        | a source that sends the rest of a |
|             |                                             | field first was held by a place   |
|             |                                             | not yet its own                   |
+-------------+---------------------------------------------+-----------------------------------+
| ``b5d2cb9`` | places kept, learnt after power-on, a       | see below                         |
|             | clear exchange and a restart                |                                   |
+-------------+---------------------------------------------+-----------------------------------+

