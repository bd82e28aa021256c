Calw-ME specification
=====================

Calw-ME estimates motion between fields n and n-2 of a 1080i60 stream and hands one vector
per block to the motion-compensated interpolator. It is one flat block on IHP SG13G2, clocked
at 106 MHz, with seven 1024x64 window SRAMs, one 256x32 vector band SRAM and about 31,000
standard cells. This document settles every bit-level rule. The ports and registers as seen
from outside are tabulated again in the interface description, and the review of the plan is
kept in the design review table.

Field geometry and formats
--------------------------

A field has ``W`` words per line and ``L = 4 R`` lines, where ``R`` is the number of block
rows. A word holds 8 luma samples of 8 bits, unsigned. Sample ``i`` of a word (0 is the
leftmost) sits in bits ``[8i+7:8i]``. Samples of a line are numbered ``x = 8 w + i``.

+----------------------+--------------------+------------------+
| Quantity             | Full size          | Range accepted   |
+======================+====================+==================+
| Words per line ``W`` | 120 (960 samples)  | 1 to 120         |
+----------------------+--------------------+------------------+
| Block rows ``R``     | 135 (540 lines)    | 1 to 135         |
+----------------------+--------------------+------------------+
| Blocks per field     | 120 x 135          | ``W`` x ``R``    |
+----------------------+--------------------+------------------+

A block is 8 samples by 4 field lines, so block ``(bx, by)`` covers word ``bx`` of lines
``4by`` to ``4by+3``. Blocks are processed in raster order.

Field parity is carried by the ``_bottom`` port of each line stream on its start-of-field
beat. Parity 0 (top field) places field line ``j`` at frame row ``2j``, parity 1 (bottom
field) at frame row ``2j+1``.

A vector is ``(vx, vy)`` in samples and field lines, with ``vx`` in [-32, 32] and ``vy`` in
[-4, 4]. Block ``p`` of field n matches field n-2 at ``p - v``. On vin and vout a vector
takes 16 bits: ``[7:0]`` is ``vx`` and ``[15:8]`` is ``vy``, both two's complement.

Estimation
----------

Candidates
~~~~~~~~~~

Seven candidates are formed for block ``(bx, by)``, in this order. ``c`` is the candidate
index, which also selects the penalty ``P[c]``.

+-----+------------------------------+----------------------------------------------------+
| c   | Name                         | Raw vector                                         |
+=====+==============================+====================================================+
| 0   | left                         | decision of ``(bx-1, by)``; ``(0, 0)`` when bx = 0 |
+-----+------------------------------+----------------------------------------------------+
| 1   | left plus update             | candidate 0 raw vector plus ``U[s & 7]``           |
+-----+------------------------------+----------------------------------------------------+
| 2   | above-right                  | decision of ``(min(bx+1, W-1), by-1)`` of this     |
|     |                              | field; ``(0, 0)`` when by = 0                      |
+-----+------------------------------+----------------------------------------------------+
| 3   | above-right plus update      | candidate 2 raw vector plus ``U[(s >> 3) & 7]``    |
+-----+------------------------------+----------------------------------------------------+
| 4   | temporal even                | vin vector of column ``bx & ~1`` in row            |
|     |                              | ``min(by+1, R-1)``                                 |
+-----+------------------------------+----------------------------------------------------+
| 5   | temporal odd                 | vin vector of column ``min(bx | 1, W-1)`` in row   |
|     |                              | ``min(by+1, R-1)``                                 |
+-----+------------------------------+----------------------------------------------------+
| 6   | zero                         | ``(0, 0)``                                         |
+-----+------------------------------+----------------------------------------------------+

The update table ``U`` is indexed by three bits of the pseudo-random state ``s``:

+-------+---------+---------+---------+---------+--------+---------+---------+---------+
| index | 0       | 1       | 2       | 3       | 4      | 5       | 6       | 7       |
+=======+=========+=========+=========+=========+========+=========+=========+=========+
| U     | (1, 0)  | (-1, 0) | (2, 0)  | (-2, 0) | (0, 1) | (0, -1) | (3, 0)  | (-3, 0) |
+-------+---------+---------+---------+---------+--------+---------+---------+---------+

``s`` is a 16-bit Galois LFSR. At each field start it is loaded with ``SEED | 1``. Block
``(0, 0)`` uses the loaded value, and after each block it advances once:
``s = (s >> 1) ^ (s[0] ? 16'hB400 : 16'h0000)``.

A vin vector's two 8-bit fields are sign-extended and used as they are. Every raw vector,
including sums, is then clamped, each component separately, so that the search range holds
and the reference block lies inside the picture::

    vx = clamp(raw_x, max(-32, 8 bx - 8 W + 8), min(32, 8 bx))
    vy = clamp(raw_y, max(-4,  4 by - L + 4),   min(4,  4 by))

The lower bound never exceeds the upper bound, so the clamp is always defined.

Match
~~~~~

For each clamped candidate ``v``::

    SAD(v)  = sum over r = 0..3, i = 0..7 of
              | n[4 by + r][8 bx + i] - n2[4 by + r - vy][8 bx + i - vx] |
    cost(v) = SAD(v) + P[c]

``SAD`` is at most 8160 (13 bits) and ``cost`` at most 8415 (14 bits). The match engine keeps
the ``K`` candidates of lowest cost, where ``K`` is the parameter ``CROSS_VECTORS`` (1 to 3
accepted, and 3 in this build, which brings the cell count nearest to the planned 31,000). The order is by cost, and among equal costs by candidate index. Candidates
that clamp to the same vector are kept as separate entries.

Cross-check
~~~~~~~~~~~

Each of the ``K`` vectors is halved and checked on two paths:

- path A matches n at ``p`` against n-1 at ``p - v/2``,
- path B matches n-2 at ``p`` against n-3 at ``p - v/2``.

Both older fields have the opposite parity, so each position carries the half-line offset
between the fields. For path A let ``Pr`` be the parity of n and ``Pf`` that of n-1. For path
B let ``Pr`` be the parity of n-2 and ``Pf`` that of n-3. The parities are the ones that the
streams delivered, so a parity error changes the offset rather than stopping the block. For
sample ``i`` of line ``r`` of the block::

    Y2 = 2 (4 by + r) + Pr - vy - Pf        half lines of the older field
    X2 = 2 (8 bx + i) - vx                  half samples
    y0 = floor(Y2 / 2)    y1 = y0 + (Y2 & 1)
    x0 = floor(X2 / 2)    x1 = x0 + (X2 & 1)

Each of ``y0`` and ``y1`` is clamped to [0, L-1], and each of ``x0`` and ``x1`` to
[0, 8W-1], so an edge line or sample is repeated. The interpolated sample is::

    I = (f[y0][x0] + f[y0][x1] + f[y1][x0] + f[y1][x1] + 2) >> 2

which reduces to one sample, the rounded mean of two, or the rounded mean of four. ``SAD_A``
and ``SAD_B`` are the sums of absolute differences between the reference block (n for path
A, n-2 at ``p`` for path B) and the interpolated block, 13 bits each.

Decision
~~~~~~~~

For each of the ``K`` entries ``total = cost + SAD_A + SAD_B`` (15 bits). The entry of
lowest total is selected, and among equal totals the one that came first from the match
engine. The block's result is:

- the selected vector, which also becomes this block's decision for later candidates,
- ``SAD``, the match SAD of the selected vector without its penalty,
- ``confidence = (SAD_A <= Tc) + (SAD_B <= Tc) + (SAD <= Tm)``, from 0 to 3, where ``Tc``
  and ``Tm`` are the cross and match thresholds of the register bank.

Output
~~~~~~

One beat per block leaves on vout, in raster order:

+-------------------+---------------------------------------------------+
| vout_data bits    | Content                                           |
+===================+===================================================+
| [7:0]             | ``vx``, two's complement                          |
+-------------------+---------------------------------------------------+
| [15:8]            | ``vy``, two's complement                          |
+-------------------+---------------------------------------------------+
| [28:16]           | ``SAD``                                           |
+-------------------+---------------------------------------------------+
| [30:29]           | confidence                                        |
+-------------------+---------------------------------------------------+
| [31]              | parity of field n                                 |
+-------------------+---------------------------------------------------+

``vout_sof`` is 1 on the beat of block ``(0, 0)``. The output queue holds 4 results. When it
is full the engine waits before its next decision, so a stall at vout never loses or repeats
a vector. When ``vout_ready`` returns after a stall and stays 1, the queued results and the
decision that waited leave in consecutive cycles, up to 5.

Streams and windows
-------------------

Line streams
~~~~~~~~~~~~

Each of the four line streams (n, n-1, n-2, n-3) carries one word a beat. A field is ``L``
lines of ``W`` beats, left to right and top to bottom, and its first beat has ``_sof`` set.
``_bottom`` and ``_period`` are read only on that beat. A transfer takes place in a cycle
where ``_valid`` and ``_ready`` are both 1. Each port feeds a two-entry skid buffer, so
``_ready`` is a register.

The vin stream carries the previous vector field: ``ceil(W/2)`` beats a block row and ``R``
rows a field. Bits ``[15:0]`` of a beat hold the vector of the even column ``2k`` and bits
``[31:16]`` that of column ``2k+1``. For odd ``W`` the upper half of each row's last beat is
not used. The first beat of a vector field has ``vin_sof`` set, and ``vin_period`` is read only
on that beat.

Period numbers
~~~~~~~~~~~~~~

A period is one estimation of field n, and it uses five fields: field n, the fields n-1, n-2
and n-3 before it, and the vector field of the previous period on vin. Every start-of-field
beat carries the three-bit number of the period that its field is sent for (``line_n_period``
to ``line_n3_period`` and ``vin_period``). You send the same number on all five streams for
the fields of one period, and add 1 modulo 8 from one period to the next. A picture field is
sent again on the next older stream in each of the three following periods, and each time it
carries the number of that period. What you send across resets and on vin is set out in the
streams section of the interface description.

The engine uses the numbers only to align the streams, as described under period alignment
below, and they do not reach vout.

Windows
~~~~~~~

Every window is a ring of lines that continues across fields. Each writer counts lines in a
12-bit absolute pointer that is never reset between fields, and each field keeps the absolute
line at which it starts (its base). Line ``y`` of a field sits at absolute line
``a = base + y``:

+--------------------+-----------+---------------------------------------------+
| Window             | Ring      | Macro and address of word ``w`` of line     |
+====================+===========+=============================================+
| n                  | 8 lines   | one macro, address ``{a[2:0], w[6:0]}``     |
+--------------------+-----------+---------------------------------------------+
| n-1, n-2, n-3      | 16 lines  | macro ``a[0]`` (even or odd), address       |
|                    |           | ``{a[3:1], w[6:0]}``                        |
+--------------------+-----------+---------------------------------------------+
| vector band        | 4 rows    | address ``{a[1:0], k[5:0]}`` for beat ``k`` |
+--------------------+-----------+---------------------------------------------+

A line slot is 128 words, of which ``W`` are used. Because the next field starts in the slot
after the last line of the previous one, lines that the writer fills ahead never overwrite
lines that the last block row still needs, whatever ``L`` is.

While block row ``by`` is processed the engine needs these lines, and releases all lines
below them:

+--------------------+--------------------------------+----------------------------------+
| Window             | Needed                         | Released below                   |
+====================+================================+==================================+
| n                  | ``4by`` to ``4by+3``           | ``4by``                          |
+--------------------+--------------------------------+----------------------------------+
| n-1, n-2, n-3      | ``4by-4`` to ``4by+7``,        | ``max(0, 4by-4)``                |
|                    | within the field               |                                  |
+--------------------+--------------------------------+----------------------------------+
| vector band        | row ``min(by+1, R-1)``         | ``min(by+1, R-1)``               |
+--------------------+--------------------------------+----------------------------------+

The release pointers move when a row becomes ready to start, never earlier, so a release
never passes a writer's own pointer. When the last row of a field is done, the whole field is
released. A writer may write
absolute line ``a`` only while ``a - release < ring`` (modulo 4096), so it fills up to 4
lines (n), 8 lines (n-1 to n-3) or 3 rows (vin) ahead of the engine. A row starts only when
every line it needs is complete or marked delivered.

Start of field and stream errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A writer is at most one field ahead of the engine. It accepts a start-of-field beat only when
it has no field waiting to start. While a field waits, the writer keeps writing that field's
lines until its window is full, and a start of field that arrives in that time stays at the
head of the skid buffer. On an accepted start-of-field beat the writer:

- counts an early start of field if its current field had fewer than ``L`` complete lines,
  and marks the missing lines as delivered, so that the next field's base is the old base
  plus ``L`` (missing lines are read with whatever the ring slot held),
- takes the field geometry (see the configuration set below), its parity, its period number
  and its base,
- marks the field as waiting to start.

Beats after the last line of a field, and beats before the first start of field after a
reset, are dropped and counted as extra beats, at the times that period alignment below
gives. The engine starts a field when all five writers have a field waiting, the previous
field is finished, and the five period numbers agree, so a short or long field on one stream
cannot deadlock the block. At that start it
takes each writer's base and parity, clears every waiting flag, and checks the parities. A
field whose n-2 parity differs from n, or whose n-1 or n-3 parity equals n, counts one parity
error and is processed with the parities as delivered.

Configuration set per field
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One configuration set applies to a whole field. It is chosen at the first start-of-field
beat of that field on any of the five streams: the core copies its next configuration (the
last snapshot received) into the field set. Every writer takes its geometry from that field
set, and the engine takes the whole set when it starts the field. A snapshot that arrives
later applies to the following field.

A discarded field does not close the set. The set chosen at the first start of field accepted
after the previous field start, or after a core reset, applies to the next field that the
engine starts, even when that start-of-field beat belongs to a field that is discarded later.
A writer that has discarded a field takes the geometry of its next field from the same set.

Software therefore changes the configuration of field ``k+1`` by applying it after field
``k`` has begun on some stream and before the next start of field on any stream is accepted.
That start of field counts even when its field is discarded later.

Period alignment
~~~~~~~~~~~~~~~~

The engine compares the five period numbers whenever all five writers have a field waiting
and the previous field is finished. For each stream ``S`` it forms
``d = (number of S - number of n) mod 8``:

+-------------+-------------------------------------+
| ``d``       | Stream ``S`` is                     |
+=============+=====================================+
| 0           | level with n                        |
+-------------+-------------------------------------+
| 1 to 3      | ahead of n                          |
+-------------+-------------------------------------+
| 4           | ahead of n (cannot occur)           |
+-------------+-------------------------------------+
| 5 to 7      | behind n                            |
+-------------+-------------------------------------+

The order from behind to ahead is therefore 5, 6, 7, 0, 1, 2, 3, 4. The target is the number
of the stream that is furthest ahead, and a writer whose number differs from the target is
behind. When every number equals the target, the field starts. In normal operation this is
always so, and the engine starts each field in the same cycle as it would without the
comparison, so the cycle budget is unchanged.

Otherwise every writer that is behind discards its waiting field, the writers at the target
keep theirs waiting, and no field starts. A writer that discards a field:

- clears its waiting flag, so that it accepts the next start of field on its stream,
- sets its line pointer and field end back to the base that the discarded field's start of
  field set, so its next field starts at the same absolute line and overwrites the lines
  already written (no field is in progress at that time, so the engine reads none of these
  lines),
- drops every beat up to its next start of field, also beyond the field's last line, with
  ``_ready`` high whenever its skid buffer has room, and counts none of them as extra beats,
- counts one discarded field in its lane of STATUS_DISCARD, or in STATUS_DISCARD_VIN for vin,
- counts no early start at its next start of field, because no line of the discarded field is
  expected.

If the discarded field's start of field was early, the lines that it marked as delivered stay
marked, because the rollback stops at the base that this start of field set. The numbers are
compared again when all five writers have a field waiting once more. Only a waiting field can
be discarded, so a field that the engine has started always runs to its end. If a later field
ends early, its missing lines may hold what a discarded field wrote into their slots.

A waiting field can end before it starts, when all its ``L`` lines fit in the writer's free
window, and the writer then drops the beats that follow its last line. Such a beat counts as an
extra beat only if its field starts. The writer counts these beats in a held count of its own.
In the cycle in which the engine starts the field, which is also the cycle in which the fields
started count of STATUS_VIN rises, the held count is added to the writer's lane of STATUS_EXTRA
(STATUS_VIN [15:8] for vin) and then cleared, so every status copy that shows the start also
shows these beats. A beat dropped in that same cycle is counted together with the held count.
When the field is discarded, or abandoned at a core reset, the held count is cleared, and a beat
dropped in the cycle of the discard is not counted. No beat of a discarded field is therefore
counted, whichever cycle the last stream presents its start of field in. Beats dropped after the
last line of a field that has started are counted in the cycle in which they are dropped. Note
that release 1.0 counted the beats of a waiting field as they were dropped, so that after a
short field and a slip its count depended on the cycle in which the last start of field arrived,
and could include beats of a discarded field.

With the numbers sent as the interface requires, only a core reset makes them differ. It clears
every writer's waiting field and skid buffer, while the sources have already sent those starts
of field. A writer that had accepted the start of field of period ``k+1`` as its waiting field,
and those of ``k+2`` and ``k+3`` in its skid buffer, which is possible when the fields are short
(one-beat vin fields, for example), leaves its stream three periods ahead of a writer that had
accepted none.

Stream pacing
~~~~~~~~~~~~~

The three-bit numbers order the streams only while the sources are at most three periods apart,
so the block keeps them there. A stream's place is the number of the last start of field taken
on it. A start of field is in flight from the cycle in which it is taken until the engine starts
or discards its field, or a core reset empties the writers. The rule is:

- A stream's ``_ready`` is 0 in the cycle after a cycle at whose start its place is three ahead
  of another stream's place, modulo 8, unless it has no start of field in flight and the other
  stream has one or waits for the others after a clear exchange (see below).
- A stream's ``_ready`` is also 0 in the cycle after a cycle in which it takes a start of field
  while its place is two ahead of another stream's place.

A stream that is three ahead therefore takes no further start of field, and two places always
differ by -3 to 3. The held stream waits until the stream behind it takes its next start of
field. The exception in the first point keeps the block from holding a stream whose next start
of field the engine needs. While the places follow the sources it never applies: a stream with
nothing in flight that reads three ahead has just been reset or has had its field discarded,
and then the stream three behind has nothing in flight either.

The places have no ``rst_n``, because a source keeps its place through a core reset while the
writers lose the starts of field that it sent. Each source's next start of field after a core
reset therefore follows its place, whether it sends the rest of its field first or not.

Every start of field offered on a stream (valid and sof at 1, taken or not) sets its place to
its number less 1, which changes the place only at a restart or after a clear exchange. A restart
shows as a start of field offered on a stream whose place is known and whose number does not
follow that place. Because the sources restart together, in the next cycle the block gives the
new first number less 1 as its place to every stream that had no start of field in flight when
the restart was seen and has none then. A restart is seen the same way with or without a core
reset before it, and the block keeps a restart that it has seen through a core reset. A field
that a writer already holds when its source restarts is compared by its number like any other.

The sources stand apart at a restart only when core resets have left them apart and the engine
has not realigned them yet. The new first number can then follow the places of some streams,
which take it as their next period until a stream whose place it does not follow offers it. If a
core reset throws away those starts of field before that, the restart gives those streams the new
first number less 1 as their place, one to three periods behind their sources, and the bounds
below do not hold until every stream has taken a start of field after the restart. You avoid the
case by restarting the sources while the block is not in reset and the streams are not apart,
for example after a field has started.

Flip-flops without a reset hold no defined value at power-on, and the core cannot tell a
power-on from a fabric reset during a core reset, because both show as a clear exchange while
the core has no configuration. After such a clear exchange the places keep their values but
count as unknown, and every stream is held until each of the five has offered a beat (valid at
1). A stream that offers another beat than a start of field first is paced by the value that its
place already holds. Each stream then takes one start of field and is held until all five have
taken one. After a
fabric reset the values are the true places, so the places stay within three periods throughout.
After power-on a value is undefined until its stream's first start of field is taken, which can
delay that stream's ``_ready`` but cannot stop the block, because of the exception in the first
point of the rule.

A core reset therefore moves no source further ahead than the places allow. The first five
fields waiting after a reset differ by at most three periods, and the engine discards at most
three fields on a stream before they agree, so the first field starts at the latest with the
fourth start of field that a stream presents after the reset. That holds for any number of core
and fabric resets at any time.

In normal operation a stream is two ahead only with a field waiting and the next start of field
in its skid buffer. The start of field that makes it three ahead then fills the skid buffer, so
``_ready`` is already 0 whenever the rule holds it, and the cycle budget is unchanged.

After the resets the stream ahead presents the rest of its lost field, which is dropped as extra
beats, and then its next period. Every stream behind discards one field for each period that it
is behind, and the first field that the engine starts belongs to the period of the stream
furthest ahead. This holds whichever streams slipped, vin included. Counted from the later of
the last release of ``rst_n`` and the arrival of the first configuration in the core, the first
field starts at the latest with the fourth start of field that a stream presents after the
last reset. Every vector of that field and of
later fields is correct, which means that it equals the reference model's output for the data
sent on the five streams.

Block schedule and recursion
----------------------------

The engine decides one block at a time. Its timeline per block is:

1. The five candidates that do not depend on the previous decision (above-right, temporal and
   zero) are read from the n-2 window while the previous block is still in the cross-check.
   The two left candidates follow as soon as the previous decision is registered, and they
   win the next free read slot. Each candidate takes 4 cycles (two lines, even and odd macro
   together, two words each), so the n-2 macros are busy 28 cycles a block. The reference
   block of n (4 words of one macro) is read alongside. The first block of a row has no left
   dependency and reads its candidates in index order.
2. The K best are kept as the SADs arrive.
3. The cross-check reads up to 5 lines of 2 words from n-1 and n-3 for each vector, 6 cycles
   at most, and both paths run in parallel.
4. The decision combines the costs and writes the row buffer and the output queue.

The loop from the decision of block ``b`` to the first n-2 read of block ``b+1``'s left
candidate in the same row closes within 6 cycles. An assertion in the RTL holds this bound,
and the project's own simulation reports the largest latency seen. Because the five
independent candidates overlap the previous block's cross-check, a block in a row takes about
``29 + 6K`` cycles, with ``6K + 8`` of them in the cross-check. That is 41 at K = 2 and 47 at
K = 3, against the 88-cycle requirement and the 104 cycles that 1080i60 allows. Write cycles never delay reads, because reads take priority at every macro and the
writers fill far ahead.

Register bank and configuration
-------------------------------

The AHB-Lite slave works on hclk with no wait states. Every access is a 32-bit word at
``ahb_haddr[11:2]``. ``ahb_hsize`` is not decoded, so a narrower write writes the whole word.
``ahb_hresp`` is always OKAY and ``ahb_hreadyout`` is always 1, also during reset. Read data is
registered at the end of the address phase and includes any write of the transfer just
before it. Unmapped addresses read 0 and ignore writes.

+--------+--------------------+------+------------------------------------------------+-------------+
| Offset | Name               | Type | Fields                                         | Reset       |
+========+====================+======+================================================+=============+
| 0x000  | ID                 | RO   | 0x43414C57                                     |             |
+--------+--------------------+------+------------------------------------------------+-------------+
| 0x004  | CONTROL            | RW   | write: [0] apply. read: [0] pending,           | 0x0000_0001 |
|        |                    |      | [1] snapshot in flight                         |             |
+--------+--------------------+------+------------------------------------------------+-------------+
| 0x008  | GEOMETRY           | RW   | [6:0] ``W``, [15:8] ``R``                      | 0x0000_8778 |
+--------+--------------------+------+------------------------------------------------+-------------+
| 0x00C  | PENALTY_SPATIAL    | RW   | [7:0] P0, [15:8] P1, [23:16] P2, [31:24] P3    | 0x0C04_0800 |
+--------+--------------------+------+------------------------------------------------+-------------+
| 0x010  | PENALTY_OTHER      | RW   | [7:0] P4, [15:8] P5, [23:16] P6                | 0x0010_0606 |
+--------+--------------------+------+------------------------------------------------+-------------+
| 0x014  | THRESHOLD          | RW   | [12:0] ``Tm``, [28:16] ``Tc``                  | 0x0280_0100 |
+--------+--------------------+------+------------------------------------------------+-------------+
| 0x018  | SEED               | RW   | [15:0] LFSR seed                               | 0x0000_ACE1 |
+--------+--------------------+------+------------------------------------------------+-------------+
| 0x020  | STATUS_EARLY       | RO   | early starts of field: [7:0] n, [15:8] n-1,    | 0           |
|        |                    |      | [23:16] n-2, [31:24] n-3                       |             |
+--------+--------------------+------+------------------------------------------------+-------------+
| 0x024  | STATUS_EXTRA       | RO   | extra beats dropped, same lanes                | 0           |
+--------+--------------------+------+------------------------------------------------+-------------+
| 0x028  | STATUS_VIN         | RO   | [7:0] vin early starts, [15:8] vin extra       | 0           |
|        |                    |      | beats, [23:16] parity errors, [31:24] fields   |             |
|        |                    |      | started                                        |             |
+--------+--------------------+------+------------------------------------------------+-------------+
| 0x02C  | STATUS_DISCARD     | RO   | fields discarded, same lanes as STATUS_EARLY   | 0           |
+--------+--------------------+------+------------------------------------------------+-------------+
| 0x030  | STATUS_DISCARD_VIN | RO   | [7:0] vin fields discarded                     | 0           |
+--------+--------------------+------+------------------------------------------------+-------------+

A written ``W`` of 0 or above 120 is stored as 120, and an ``R`` of 0 or above 135 as 135.
Unused bits read 0. CONTROL reads pending after a fabric reset until the reset values have
been copied into the snapshot. The status counters are 8 bits, saturate at 255, and are cleared only by
``rst_n``.

Snapshot protocol
~~~~~~~~~~~~~~~~~

Writes change only the bank. Writing 1 to CONTROL[0] marks the whole bank pending. When no
transfer is in flight and the bank is pending, the bank copies itself into the snapshot
registers, toggles ``offer`` and clears pending. When no transfer is in flight, the bank is not
pending and the core has asked for a configuration, the bank toggles ``offer`` with the
snapshot unchanged, which holds the last applied values. The snapshot stays unchanged until
the core's ``ack`` toggle returns through its synchronizer. The core copies the snapshot into
its next configuration when its synchronized ``offer`` differs from ``ack``, and then toggles
``ack``. A write to the bank while a transfer is in flight is kept, and an apply in that time
stays pending for the next snapshot. The snapshot takes the bank as it is when it is copied, so software writes all
registers of a change first and applies them with one write.

Status counters travel the other way by a toggle handshake of the same kind, which runs
continuously. The core copies every counter in one clk cycle into a hold register and toggles
its request. When the request has passed its synchronizer, the bank copies the hold register
into the status copy that the STATUS registers read, and returns the toggle. The core copies
again when the return has passed its own synchronizer. A read therefore returns the counters of
one core cycle, STATUS_DISCARD and STATUS_DISCARD_VIN included, and a count reaches the bank at
most 8 hclk and 4 clk cycles (about 200 ns) after the core counted it.

A writer takes a beat from its skid buffer in the cycle after its transfer when the buffer
holds no older beat. It counts an extra beat in that cycle, or one of a waiting field in the
cycle in which that field starts, as described under period alignment. It counts an early start
of field in the cycle in which it accepts that start, and a discard in the cycle of the discard.
The engine counts a field start and its parity error in the cycle in which it starts the field.

Resets
~~~~~~

``rst_n`` resets the core domain. It is asserted asynchronously and released through a
reset synchronizer, which ``test_mode`` bypasses. During the reset and until the core has
received its first configuration, every ``_ready`` and ``vout_valid`` are 0. The core asks
for a configuration from the assertion of ``rst_n``, because its ``configured`` flag, which the
bank reads through a synchronizer, falls at once. A snapshot is in flight within 4 hclk cycles
of the assertion, or 1 hclk cycle after a clear exchange ends if that is later, and it stays in
flight until the core copies it after the release. From then on until the copy, CONTROL reads a
snapshot in flight, and pending as well after an apply in that time. The core's ``ack`` and
``clear_ack`` flops are not reset by ``rst_n``, so a core reset alone can never fake a toggle.
Any field in progress is abandoned, and the core leaves the reset in this state:

+-----------------------+--------------------------------------------------------------------+
| Part                  | State after ``rst_n``                                              |
+=======================+====================================================================+
| Skid buffers          | empty                                                              |
+-----------------------+--------------------------------------------------------------------+
| Writers               | no field waiting and no current field, so beats before the first   |
|                       | start of field are dropped as extra beats and that start of field  |
|                       | counts no early start                                              |
+-----------------------+--------------------------------------------------------------------+
| Line pointers         | 0, so the first field's base is line 0                             |
+-----------------------+--------------------------------------------------------------------+
| Engine                | idle, with its previous field counted as finished and every        |
|                       | release pointer at 0                                               |
+-----------------------+--------------------------------------------------------------------+
| Field set             | none chosen, so the first start of field accepted chooses it       |
+-----------------------+--------------------------------------------------------------------+
| Status counters       | 0                                                                  |
+-----------------------+--------------------------------------------------------------------+
| Places                | kept, so that each source's next start of field follows its place  |
|                       |                                                                    |
+-----------------------+--------------------------------------------------------------------+

Streams are realigned after the reset as described under period alignment and stream pacing.

``ahb_hresetn`` resets the fabric domain and is timed as a synchronous input of hclk, so the
bank uses it without a synchronizer. It returns the bank to its reset values and marks them
pending. The snapshot registers are not reset. Before offering the defaults the bank raises
``clear`` until the core confirms it with ``clear_ack``, and the core drops any offer that
was open and aligns ``ack`` with the reset ``offer``. A transfer that the reset interrupted
therefore either reached the core before the clear or is dropped, and the defaults always
follow. The clear exchange ends at most 8 hclk and 8 clk cycles after ``ahb_hresetn`` is
released. The fabric reset never changes the configuration of a field that has started. A
transfer in the first hclk cycle after release is accepted.

At power-on both resets are asserted, and ``ahb_hresetn`` must be asserted while ``rst_n`` is
still low, so that the clear exchange aligns the core's unreset ``ack`` before the core leaves
reset. The two resets may be released in either order.

The STATUS registers follow the status copy through both resets:

+-------------------+------------------------------------------------------------------------+
| Reset             | STATUS registers read                                                  |
+===================+========================================================================+
| ``rst_n``         | the counts from before the reset, because the core takes no copy while |
|                   | it is in reset, until its first copy after the release arrives. From   |
|                   | then on they read the counts since the reset.                          |
+-------------------+------------------------------------------------------------------------+
| ``ahb_hresetn``   | 0 until the clear exchange has ended and the first copy after it       |
|                   | arrives. From then on they read the core's counts, which the fabric    |
|                   | reset does not clear.                                                  |
+-------------------+------------------------------------------------------------------------+

Both waits end within the bound given above for a count, measured from the moment the core
leaves reset or the clear exchange ends.

Clocks, modes and test
----------------------

+------------------+-----------+-----------------+------------------------------------+
| Clock            | Port      | Frequency       | Domain                             |
+==================+===========+=================+====================================+
| Core clock       | clk       | 106 MHz         | everything but the register bank   |
+------------------+-----------+-----------------+------------------------------------+
| Fabric clock     | hclk      | 50 MHz          | register bank, snapshot, offer     |
+------------------+-----------+-----------------+------------------------------------+
| Scan shift clock | both      | 25 MHz          | every chain, in mode shift         |
+------------------+-----------+-----------------+------------------------------------+

The modes are func and shift. In shift ``scan_en`` and ``test_mode`` are 1 and both clock
pins carry the shift clock. Clock gates are ``sg13g2_slgcp_1`` cells behind the wrapper
``calw_clock_gate``, with ``scan_en`` on the test enable. They gate the row buffer, the
reference block registers, the cross-check datapath and the register bank. Chains 0 to 7 hold
the core domain and chain 8 the fabric domain, and no chain ends on a synchronizer's first
stage.

The core also gates the register groups below, which keep their value in most cycles. Each
enable is the OR of every condition under which its group loads, so a group sees the same
values as on a free-running clock. The gates with a reset also open while the core is in reset,
because a simulation that starts in reset applies the reset values only on a clock edge. An
assertion in the owning module checks, in every cycle with the gate closed, that the group's
next value equals its present value. Bit counts are for ``CROSS_VECTORS`` = 3.

+------------------------------------+----------------------------------------------+------+------------------------------------------+
| Gate                               | Registers                                    | Bits | Open when                                |
+====================================+==============================================+======+==========================================+
| ``u_writer_*.g_entry[i].u_gate``   | skid entry i: data, sof, bottom, period      | 69   | a beat is pushed into entry i            |
|                                    | (37 on the vin writer)                       |      |                                          |
+------------------------------------+----------------------------------------------+------+------------------------------------------+
| ``u_writer_*.u_gate_field``        | parity, period, base, field_end, wr_ptr,     | 47   | start of field taken, discard, or the    |
|                                    | last_word_index                              |      | last word of a line written              |
+------------------------------------+----------------------------------------------+------+------------------------------------------+
| ``u_sequencer.u_gate_field_set``   | field_set                                    | 113  | first start of field of a set            |
+------------------------------------+----------------------------------------------+------+------------------------------------------+
| ``u_sequencer.u_gate_start``       | field geometry, penalties, thresholds,       | 177  | state START                              |
|                                    | parities, bases, field and parity counts     |      |                                          |
+------------------------------------+----------------------------------------------+------+------------------------------------------+
| ``u_sequencer.u_gate_setup``       | row_line_*, need_*                           | 37   | state SETUP                              |
+------------------------------------+----------------------------------------------+------+------------------------------------------+
| ``u_sequencer.u_gate_release``     | row_y, release pointers                      | 68   | state START or WAIT, or a row end in RUN |
+------------------------------------+----------------------------------------------+------+------------------------------------------+
| ``u_sequencer.u_gate_lfsr``        | lfsr                                         | 16   | state START or prepare_start             |
+------------------------------------+----------------------------------------------+------+------------------------------------------+
| ``u_match.u_gate_block``           | held_vector, block_x                         | 51   | block_issue                              |
+------------------------------------+----------------------------------------------+------+------------------------------------------+
| ``u_match.u_gate_hold``            | hold_even, hold_odd                          | 128  | capture of an even read step             |
+------------------------------------+----------------------------------------------+------+------------------------------------------+
| ``u_match.u_gate_aligned``         | aligned_row0, aligned_row1                   | 128  | capture of an odd read step              |
+------------------------------------+----------------------------------------------+------+------------------------------------------+
| ``u_match.u_gate_cost``            | cost_q, sad_q, cost_index                    | 30   | last step of a candidate                 |
+------------------------------------+----------------------------------------------+------+------------------------------------------+
| ``u_match.u_gate_list``            | K best list, inserted, set_ready             | 127  | cross_start or cost_valid                |
+------------------------------------+----------------------------------------------+------+------------------------------------------+
| ``u_decision.u_gate_entry``        | entries under cross-check                    | 118  | cross_start                              |
+------------------------------------+----------------------------------------------+------+------------------------------------------+
| ``u_decision.u_gate_total``        | total, cross_a_ok, cross_b_ok                | 51   | cross_done                               |
+------------------------------------+----------------------------------------------+------+------------------------------------------+

The release gate stays open through WAIT and the list gate on every cost_valid, because the
compares that pick the exact cycle (row_ready, and the cost against each list entry) settle too
late in the cycle for a gate enable.

Memories
--------

The window macros are ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` and the band macro
``RM_IHPSG13_1P_256x32_c2_bm_bist``, each behind its wrapper. ``A_DLY`` is tied to 1, the
BIST inputs to 0 and the bit masks to all ones. A read issued in cycle ``t`` is captured in a
register at the macro's pins at the end of cycle ``t+1``, with no logic between the macro and
that register, because the read arrives 7.3 to 7.6 ns after the clock at the slow corner and
leaves about 1 ns of the 9.433 ns period after derate and uncertainty. A write and a read of
one macro never share a cycle: the read wins and the writer keeps its word for the next free
cycle.

The macro inputs need 1.05 ns of hold at the slow corner and 0.41 ns at the fast corner,
against about 0.4 ns of clock-to-output. The macro clock pins are placed up to 0.3 ns ahead
of the mean register arrival, within the 0.6 ns skew budget, and hold is repaired at both
corners.

Cycle budget
------------

A 1080i60 field line lasts 29.63 us, which is 3,141 cycles at 106 MHz. A block row spans 4
lines and 120 blocks, so real time allows ``4 x 3141 / 120 = 104`` cycles a block. The
requirement is 88, 15% under that. The timeline above takes about ``29 + 6K`` cycles, which
leaves 41 cycles (K = 3) for row starts and stalls. The sustained workload run
of the testbench measures the figure at vout.

Window sizes
~~~~~~~~~~~~

A block row of n-2 reaches 4 lines above and 4 below its own 4 lines, so it needs 12 lines.
The writer fills 4 more ahead, which gives the 16-line rings of n-1 to n-3. The cross-check
reads ``p - v/2`` with ``|vy/2| <= 2`` plus the half-line field offset and one interpolation
tap, at most 3 lines beyond the block, which the same 12 lines contain. Field n needs only
the block's own 4 lines and 4 ahead. A line slot is 128 words, so 8 slots fill one
1024-word macro, and the 16-line rings take two.

The vector band holds 4 rows of 64 words. A row of 120 vectors at two a word takes 60.

SRAM read and hold budget
~~~~~~~~~~~~~~~~~~~~~~~~~

+--------------------------------------------+-----------+
| Item                                       | ns        |
+============================================+===========+
| clk period                                 | 9.433     |
+--------------------------------------------+-----------+
| setup uncertainty                          | -0.300    |
+--------------------------------------------+-----------+
| late derate, 5% of the read access         | -0.380    |
+--------------------------------------------+-----------+
| read access, slow corner                   | -7.3..7.6 |
+--------------------------------------------+-----------+
| left for the capture register's setup      | about 1.0 |
+--------------------------------------------+-----------+

Hold at the macro inputs needs 1.05 ns at the slow corner and 0.41 ns at the fast corner.
A register's clock-to-output is about 0.4 ns, so about 0.65 ns of delay is added on each
macro input at the slow corner, less the 0.3 ns by which the macro clock pins may lead the
register mean. With about 90 address, control and data inputs on each of the eight macros,
that is 600 to 1,200 delay cells.

Floorplan
---------

The block is placed flat. Utilization counts standard cells and macros over the core area,
and starts at 50%. The seven window macros measure 784.48 by 336.46 um and the band macro
416.64 by 118.78 um, 1.90 mm2 together. With the planned 0.63 mm2 of cells the core is about
5.05 mm2, which at 4:1 gives 4,500 by 1,125 um. The outline was frozen at RTL freeze, when
50% utilization at 4:1, rounded up to whole rows and sites, gave a core of 4,536.00 by
1,134.00 um. With margins of 3.84 um (x) and 3.78 um (y) the die measures 4,543.68 by
1,141.56 um (5,186,850 um2). Every later netlist is placed in this outline, and the floorplan
reports the utilization that results.

The window macros stand in two rows along the north and south edges, flush with them, in four
columns. The north row is placed R0 and the south row MX, so that every macro's pin edge faces
the centre band, which is about 450 um tall. Channels of about 270 um separate the columns
and the ends.

+------------------+-----------------+-----------------+------------------------------------+
| Column, west to  | North row       | South row       | Logic in the centre band           |
| east             |                 |                 |                                    |
+==================+=================+=================+====================================+
| west end         |                 |                 | register bank, configuration sync  |
+------------------+-----------------+-----------------+------------------------------------+
| 1                | n-1 even lines  | n-1 odd lines   | cross-check path A                 |
+------------------+-----------------+-----------------+------------------------------------+
| 2                | field n         | vector band     | candidates, reference block of n   |
+------------------+-----------------+-----------------+------------------------------------+
| 3                | n-2 even lines  | n-2 odd lines   | match engine, decision, output     |
+------------------+-----------------+-----------------+------------------------------------+
| 4                | n-3 even lines  | n-3 odd lines   | cross-check path B                 |
+------------------+-----------------+-----------------+------------------------------------+

Each line stream's pins lie in the north channel nearest its macros, vin, clk and rst_n in
the channel between columns 2 and 3, vout on the south edge beside the band macro, and the
AHB, hclk, scan and test ports on the west end. Signals route on Metal1 to Metal5.

Power grid
~~~~~~~~~~

The grid has Metal1 rails, horizontal Metal5 straps over the macros (whose supply pins run
upright on Metal4) and over the centre band, and vertical TopMetal1 straps over the full
height, which are the block's supply pins. TopMetal2 belongs to the chip, which is assumed to
join the TopMetal1 straps with TopMetal2 straps of each net every 100 um. Those crossings are
the feed points of the IR-drop analysis, and the static drop is at most 3% of the supply on
each rail. The chip's own drop adds to the block's, so the 3% is the block's share.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

A script of the flow derives these rules from the kit's LEF and Liberty and applies them from
the first placement:

- Clock nets from the root to the last buffer level route on Metal4 and Metal5. Only leaf
  nets use Metal2 and Metal3. Below Metal4 such a trunk net may have only the via stack at
  a cell or port pin, with its minimum-area patches, and no wire segment longer than 1 um.
- Every cell with five or more Liberty inputs, and every clock gate, has one site of padding
  on each side. Every scan flip-flop is such a cell.
- A quarter of the horizontal Metal5 tracks stay free over the full width, in four bands over
  the two macro rows, where Metal5 carries little signal. The LEF abstract leaves them open.

Another script reports the violations of each rule on the routed database, and the count
must be zero.

Clock tree
~~~~~~~~~~

The tree starts at the clk pin at the north centre, with its trunks on Metal4 and Metal5 and
at most 8 loads a buffer. Insertion delay is at most 2.7 ns and skew at most 0.6 ns, with the
macro clock pins counted. The macro clock pins are placed up to 0.3 ns ahead of the mean
register arrival.
