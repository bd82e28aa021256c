Design review
=============

The plan was reviewed twice against the requirements by readers who had no part in it. Each
row gives the failing case that was shown, its severity, the fix that is now in the
specification, and the test or run that covers it. Bench runs are those of the top-level
testbench (``+test=NAME``), model cases and checks are those of the reference model, and
layout runs are those recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two register writes 20 ns apart straddle a field start. The core copies while the
       second write changes the bank, or the acknowledge clears pending after the second
       write, which is never copied.
     - serious
     - The bank offers a frozen snapshot that stays unchanged until acknowledged, and a
       write to CONTROL applies the whole set.
     - ``config_change``
   * - R2
     - Field parity from a register is one field off after one late write, for every later
       field.
     - serious
     - Parity arrives with each stream's start of field, and a mismatch is counted.
     - ``parity``, ``small`` (alternating parity in every run)
   * - R3
     - Row 0 of a top field interpolates n-1 line -1, row 134 needs vin row 135, and block
       119 reads row buffer entry 120.
     - serious
     - Every source index is clamped to the picture, edge lines repeat, and the model does
       the same.
     - ``edges``, ``workload``
   * - R4
     - A geometry change taken at one field start corrupts the writers' next field or the
       last block row.
     - serious
     - One configuration set per field, chosen at that field's first start of field.
     - ``config_change``
   * - R5
     - A field cut short after 539 lines waits for line 539 forever.
     - serious
     - Missing lines are marked delivered, extra beats are dropped, both are counted, and a
       field starts only when all five streams have presented their start.
     - ``short_long``
   * - R6
     - A reset of one domain alone leaves the shadow and the bank disagreeing, or the core
       waiting.
     - serious
     - After ``rst_n`` the core asks for a snapshot and keeps every ready low until it
       arrives. A fabric reset offers the defaults after a clear exchange with the core.
     - ``core_reset``, ``fabric_reset``
   * - R7
     - An AHB transfer in the first hclk cycle after reset is lost behind a local reset
       synchronizer.
     - serious
     - ``ahb_hresetn`` is used directly and timed as an hclk input, and ``ahb_hreadyout``
       stays high.
     - ``ahb``
   * - R8
     - SRAM input hold fails at the slow corner (1.05 ns needed against 0.4 ns of
       clock-to-output).
     - serious
     - Macro clock pins ahead of the register mean by up to 0.3 ns, hold repaired at both
       corners, delay cells counted in the size.
     - layout run with hold at slow and fast, clock skew report with macro pins
   * - R9
     - A registered ``vout_ready`` repeats a vector, and an AHB wait state cannot be raised
       in the same cycle.
     - serious
     - Outputs stay registered. ``vout_ready`` and the AHB address phase pass a few gates.
     - ``backpressure``, ``ahb``
   * - R10
     - The locked cell count read as the planned size.
     - rejected
     - The locked value is a ceiling at twice the planned 31,000.
     - cell count at each synthesis, ``runs/``
   * - R11
     - ``CROSS_VECTORS`` cannot steer the size by more than about 1% a step.
     - moderate
     - The plan names the real size drivers, and the planned size is corrected rather than
       padded.
     - cell count at each ``CROSS_VECTORS``, ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - With line ``L`` in slot ``L mod 8``, the next field's line 0 overwrites line 536
       while the last block row is still matched.
     - serious
     - The ring continues across fields, and each field keeps its base line.
     - ``small`` and ``workload`` (several fields through one ring)
   * - S2
     - A geometry change near a field boundary gives writers and engine different sizes, and
       the block hangs.
     - serious
     - The configuration set of a field is chosen at its first start of field on any
       stream, and every writer and the engine use that set.
     - ``config_change``
   * - S3
     - A core reset near a field boundary leaves the streams one field period apart, and the
       engine pairs the wrong fields from then on.
     - serious
     - A three-bit period number on every stream's start of field. The writers behind the
       stream furthest ahead discard whole fields until the numbers agree.
     - ``core_reset`` (slip_n2, slip_vin and slip_two after its own case), and the model
       cases of the same names. Fixed, and the run passed in the sign-off of run 14.
   * - S4
     - A fabric reset during an open snapshot transfer makes the bank read defaults while
       the core runs on the interrupted values.
     - serious
     - Snapshot registers are not reset, and the bank exchanges ``clear`` and ``clear_ack``
       with the core before it offers the defaults.
     - ``fabric_reset``
   * - S5
     - Two writes that change one geometry are offered one at a time, and a whole field runs
       on half of the change.
     - serious
     - Writes change only the bank, and a write to CONTROL applies the complete set.
     - ``config_change``

Review of the period alignment
------------------------------

The period alignment that closes S3 was reviewed by a reader who had only the requirements and
the changed parts of the specification and interface.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S3.1
     - With a two-bit number, stream n two periods ahead reads as two behind. Field ``p+1`` on
       n is short, its start of field ``p+2`` waits in the skid buffer, and a core reset
       clears both. n then presents ``p+3`` while the others present ``p+1``, so n discards
       twice and pairs its field ``p+5`` with ``p+1`` from then on, with the parities still
       matching.
     - serious
     - A three-bit number. A reset leaves the streams at most two periods apart, and three
       bits tell that apart. The skid buffers are still cleared by ``rst_n``.
     - ``core_reset`` (slip_two: the start of field waits behind a short field when
       ``rst_n`` is pulsed), the model case ``slip_two`` and the model's alignment checks.
       Passed in the sign-off of run 14.
   * - S3.2
     - A sender that starts its numbers again at a core reset can make fields of different
       periods carry the same number, which brings the fault back.
     - moderate
     - The numbers run on across ``rst_n`` and ``ahb_hresetn``. A new first number is allowed
       only when all five streams restart together.
     - A rule for the sender, which the block cannot check. The slip cases number on across
       the reset.
   * - S3.3
     - A vin source that builds vin from vout waits for ever after a core reset lost the
       vector field, and no field starts again.
     - moderate
     - vin is sent without waiting for vout, and for a lost vector field the source sends the
       vectors it holds with the period's number. Correct vectors are those equal to the
       reference model's output for the data sent.
     - A rule for the sender. The bench sends vin from the case files and never waits for
       vout.
   * - S3.4
     - When the discarded field's start of field was early, the rollback rule named two
       different line pointers.
     - minor
     - The writer rolls back to the base that the discarded field's start of field set.
     - model check ``test_rollback_after_early_start``
   * - S3.5
     - The state of the writers and the engine after ``rst_n`` was not given (early count at
       the first start of field, base line, whether the engine counts as finished).
     - minor
     - The specification gives the state after ``rst_n`` as the RTL sets it.
     - ``core_reset``, ``short_long`` (beats before the first start of field)
   * - S3.6
     - Whether ready stays high while a field waits to start was ambiguous.
     - minor
     - A writer keeps taking the waiting field's lines until its window is full. Ready falls
       when the window is full or when the skid buffer holds a start of field that the
       writer cannot accept yet.
     - ``backpressure``
   * - S3.7
     - The crossing of STATUS_DISCARD to hclk, the values read after each reset, and whether
       a discarded start of field chooses the configuration set were not given.
     - minor
     - The specification describes the status copy with its delay and the values after each
       reset. The software rule for configuration changes counts a start of field that is
       discarded later.
     - ``fabric_reset`` (counts kept through the fabric reset), ``core_reset`` (every STATUS
       register after each slip), both passed in the sign-off of run 14. No run reads STATUS
       within the copy delay after a reset.

One weakness of the alignment was found while the RTL was written and left in release 1.0.
Extra beats that a writer dropped after the last line of a waiting field stayed counted when
that field was discarded later, and whether they arrived before the discard depended on timing.
This needs a short field and a slip at once. ECO 1 closes it for release 1.1. The
``slip_long_n2``, ``slip_long_n1`` and ``slip_long_vin`` cases of ``core_reset`` cover it: they
fail on release 1.0's RTL and pass in the bench of run 18's sign-off run on the ECO and of run
19's release run (see below and the ECO 1 run record).

The bound of two periods rests on a writer taking no more than one start of field into its skid
buffer. That does not hold for fields of one beat, or for pulses of ``rst_n`` that come before
the realignment after the previous one has ended, which led to the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S3.8
     - With R = 1 and W of 1 or 2 a vin field is one beat. While the engine runs field ``k``,
       vin's writer holds ``k+1`` waiting and ``k+2`` and ``k+3`` in its skid buffer, and a
       second ``rst_n`` before n has caught up leaves vin five periods ahead. vin then reads
       as behind, discards until its number wraps, and the engine pairs the line fields of
       period ``p`` with vin of ``p+8`` from then on, with no status count. Four pulses with
       fields of several beats reach the same pairing on the line streams.
     - serious
     - ``calw_stream_order`` keeps each source's place through core resets and holds a stream's
       ready while its place is three ahead of another's. The sources then stay within the
       three periods that the numbers order.
     - ``core_reset`` (``reset_burst_short``, ``reset_burst_long`` and ``reset_burst_fabric``
       after its other cases), and the model cases ``reset_burst_short`` and
       ``reset_burst_long``.
   * - S3.9
     - The first fix of S3.8 counted each stream's starts of field through ``rst_n`` and ranked
       the waiting fields by those counts, but did not stop the drift. A restart with a new
       first number after vin had run eight starts ahead made the line streams discard eight
       fields, a fabric reset during a core reset cleared the counts, and 43 resets in a row
       aliased the eight-bit counts. Each case paired fields of different periods for good.
     - serious
     - The fix of S3.8 above replaces the counts. The places are kept through both resets, and
       a restart sets the places of the streams that have no start of field in flight, so no
       run of resets can drive the sources apart.
     - ``core_reset`` (``reset_burst_restart``, ``reset_burst_overlap`` and
       ``reset_burst_chain`` after its other cases) and the model cases of the same names.
   * - S3.10
     - The first pacing rule held a stream two or three ahead and saw a restart only at the
       first start of field after a core reset. With fields longer than the windows, a restart
       without a reset left four streams reading two ahead of the first one to restart, and
       all five waited for good. After a fabric reset during a core reset, places were learnt
       from offers, and a stream sending the rest of a field had its next start of field taken
       unseen, four periods ahead, so the line streams were held for good.
     - serious
     - A stream is held only while three ahead, and never by a stream with a start of field in
       flight while it has none. A restart is seen at any start of field that does not follow a
       known place. A clear exchange keeps the places' values, and a stream is paced by them
       until it offers a start of field.
     - ``core_reset`` (``restart_no_reset`` and ``rest_while_learnt`` after its other cases)
       and the model cases of the same names. The proof ``tests/formal/pacing`` (in
       ``make formal``) shows that from any values of the places some stream that the engine
       waits for is free, and fails within seconds when the in-flight exception is removed.
       ``tests/formal/pacing_spread``, which asserts the three-period bound with the places
       right at the start, was undecided after 3,600 s of ABC PDR and is not in ``make formal``.

Review of ECO 1
---------------

ECO 1 changes what STATUS_EXTRA and STATUS_VIN [15:8] report: a beat dropped after the last
line of a waiting field counts only if that field starts. The changed parts of the specification
and interface were reviewed, before the RTL patch was written, by a reader who had only the
requirements and those parts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1.1
     - The held count was not said to clear when its field starts. With R = 1 a field of 4
       lines on n-1 is delivered while it waits and 5 beats are held. It starts and the lane
       rises by 5. A literal reading adds the 5 again at the next field's start.
     - major
     - The held count is added and then cleared in the cycle in which the field starts.
     - ``core_reset`` (``slip_long_n1`` and ``slip_long_vin``, whose first field counts its
       held beats once, read at the end of two passes)
   * - E1.2
     - A beat dropped in the cycle in which the engine starts its field had no stated outcome.
       It could be lost, or left in the held count and added to the next field, or lost with
       that field if it is discarded.
     - major
     - A beat dropped in the start cycle counts together with the held count. A beat dropped
       in the cycle of a discard is not counted. Both are rows of the interface's collision
       table.
     - Not played by a run, since the bench cannot place a beat in the start cycle. The RTL
       selects the sum with or without that beat, and sign-off's equivalence check holds the
       ECO netlist to it.
   * - E1.3
     - The interface row named neither a field abandoned at a core reset nor vin's count in
       STATUS_VIN [15:8].
     - minor
     - The row names both.
     - ``core_reset`` (``slip_long_vin`` for vin, every slip case for the reset)
   * - E1.4
     - When the added count becomes visible was not tied to the field start. Software that
       polls the fields-started count and then reads STATUS_EXTRA could see the start without
       its beats if the add were pipelined.
     - minor
     - The held count is added in the cycle in which the fields-started count rises, so every
       status copy that shows the start also shows the beats.
     - Not played by a run. The RTL updates both counts at the same clock edge.
   * - E1.5
     - "Short enough to fit in the window" used "short" in a second sense, next to the short
       field of an early start of field.
     - minor
     - The text says that all ``L`` lines of the waiting field fit in the free window.
     - none needed
   * - E1.6
     - The rule and the saturation at 255 were given in three places, and the note on release
       1.0 in two documents.
     - editorial
     - The rule is stated once, under period alignment, and the note on release 1.0 once.
     - none needed
   * - E1.7
     - Wording that could be read two ways: "count only once", "beats after a waiting field",
       "keeps these beats", an unbound "that cycle", and "as before".
     - editorial
     - Reworded.
     - none needed

The reader worked through saturation of the held count and of the sum, a field discarded twice
in a row, the slip timing with the short field ahead or behind, both resets, the beats before
the first start of field after a reset, early starts, the vin and line lanes, and the
configuration set, and found no fault there.

Review of the power plan of release 2.0
---------------------------------------

Release 2.0 cuts power at the workload from 55.35 mW to at most 44.0 mW. Its plan (smaller
leaf buffers in the clock tree, sized by arrival; clock gates on register groups that keep
their value; fewer SRAM reads) was reviewed by a reader who had only the requirements, the plan
and its power breakdown at the clock tree stage. The rows give the reader's failing cases and
what was done. ``runs/power-2.0.rst`` records the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The saving was taken from sg13g2_buf_4 leaves (-7.25 mW) but the skew from sg13g2_buf_8
       leaves. With buf_4 leaves the skew read 0.582 ns at the placement estimate against 0.6 ns,
       set by gated branches at both ends (a cross-check data register at 1.837 ns, the
       cross-check SAD branch at 2.419 ns), and sizing free-running leaves moves neither end.
     - high
     - Registers that the tree builder hangs on an upper-level net get a leaf buffer of their
       own, every leaf of clk, gated branches included, is sized by its arrival, and a clock
       gate whose branch still lands late moves up a tree level. With the 27 new gates the tree
       first reached 2.975 ns of insertion; trunk buffers every 600 um in place of 250 um brought
       it to 2.485 ns with 0.481 ns of skew at the tree stage, but 0.636 ns routed (run 24), and
       a clean build padded the tree to 2.81 ns. The tree is now built without the tree
       builder's insertion delay, and small delay buffers move the early branches later until
       every register of a clock lands within 0.15 ns of the latest.
     - Tree-stage tries A to M and runs 24 to 29 in the run record;
       ``scripts/clock_tree_report.tcl`` on run 29.
   * - P2
     - An enable that misses one of the release 1.1 assignments (a clear, a transfer between
       skid entries) closes the gate in a cycle in which the group loads, and an assertion
       written on the gated RTL alone cannot see it.
     - medium
     - Each gated group keeps release 1.1's next-state expression, hold term included, as its
       D input. The enable is the OR of every condition under which release 1.1 assigns the
       group, and an assertion in the owning module checks at every clk edge that, with the
       enable low, release 1.1's next value equals the present value.
     - Every bench run evaluates the assertions; the fault
       ``tests/faults/clock_gate_closed_on_load.patch`` fails the bench.
   * - P3
     - A mutant that widens an enable (stuck at 1) changes no port, so it survives.
     - medium
     - With the hold term kept in D, such a mutant is equivalent to the design, and sign-off's
       mutant check proves it so. A survivor in the new logic gets a better test.
     - Sign-off's mutant check on the gated RTL.
   * - P4
     - An enable that comes late in the cycle, such as a cost compare on the recursion loop,
       loses the clock lead of a gate that sits several tree levels above its flops.
     - medium
     - Groups whose exact load cycle comes from a late compare take an earlier, wider strobe as
       enable: the release pointers stay open through WAIT, and the candidate list opens on
       every cost_valid. The decision unit's output queue and the SRAM read captures, which
       load at every edge, stay on the free-running clock.
     - Setup at the slow corner with OCV to every clock gate enable pin, at the tree stage and
       after routing.
   * - P5
     - Scan chains stitched by location can link a flop on a late branch to one on an early
       branch, and hold repair of those links adds buffers.
     - low
     - Hold in shift mode is repaired after the tree, as before, and the scan shift check runs
       through every chain of the final netlist.
     - Hold in both modes at the slow and fast corners; ``scripts/scan_shift.sh``.
   * - P6
     - The listed register groups sum to 4.92 mW, so a saving of 6 mW from gating needs the
       pointers and counters as well.
     - low
     - The writers' field pointers, the sequencer's release, setup and LFSR registers and the
       match engine's cost registers were gated too (27 gates, 1,905 bits); the clocked
       bit-edges of the workload fell by 46%.
     - ``scripts/register_activity.sh`` before and after; sign-off's power check on the routed
       run.
   * - P7
     - Skipping the second SRAM word of an aligned candidate puts an alignment decode on the
       SRAM enable, at the end of the recursion loop.
     - low
     - No SRAM read is removed in release 2.0 unless the decode comes from a register a stage
       earlier.
     - Setup at the SRAM enable pins.
