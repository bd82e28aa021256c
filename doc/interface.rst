Calw-ME interface
=================

Calw-ME takes four line streams and the previous vector field from the frame-memory client
on its north edge, returns one vector per block to the interpolator on its south edge, and is
configured over AHB-Lite from the west end. This page describes everything that is seen at
the ports and registers. The estimation rules themselves are in the specification.

Ports
-----

+-----------------------+-----+-------+--------+-------------------------------------------+
| Port                  | Dir | Width | Clock  | Function                                  |
+=======================+=====+=======+========+===========================================+
| clk                   | in  | 1     |        | core clock, 106 MHz                       |
+-----------------------+-----+-------+--------+-------------------------------------------+
| rst_n                 | in  | 1     | async  | core reset, active low                    |
+-----------------------+-----+-------+--------+-------------------------------------------+
| hclk                  | in  | 1     |        | fabric clock, 50 MHz, asynchronous to clk |
+-----------------------+-----+-------+--------+-------------------------------------------+
| ahb_hresetn           | in  | 1     | hclk   | fabric reset, active low, released        |
|                       |     |       |        | synchronously to hclk                     |
+-----------------------+-----+-------+--------+-------------------------------------------+
| line_S_valid          | in  | 1     | clk    | beat offered, for S in n, n1, n2, n3      |
+-----------------------+-----+-------+--------+-------------------------------------------+
| line_S_ready          | out | 1     | clk    | beat accepted in a cycle with valid       |
+-----------------------+-----+-------+--------+-------------------------------------------+
| line_S_data           | in  | 64    | clk    | 8 samples, sample 0 in bits [7:0]         |
+-----------------------+-----+-------+--------+-------------------------------------------+
| line_S_sof            | in  | 1     | clk    | first beat of a field                     |
+-----------------------+-----+-------+--------+-------------------------------------------+
| line_S_bottom         | in  | 1     | clk    | field parity, read with sof               |
+-----------------------+-----+-------+--------+-------------------------------------------+
| line_S_period         | in  | 3     | clk    | period number, read with sof              |
+-----------------------+-----+-------+--------+-------------------------------------------+
| vin_valid             | in  | 1     | clk    | previous vector field beat offered        |
+-----------------------+-----+-------+--------+-------------------------------------------+
| vin_ready             | out | 1     | clk    | beat accepted                             |
+-----------------------+-----+-------+--------+-------------------------------------------+
| vin_data              | in  | 32    | clk    | two vectors, even column in [15:0]        |
+-----------------------+-----+-------+--------+-------------------------------------------+
| vin_sof               | in  | 1     | clk    | first beat of a vector field              |
+-----------------------+-----+-------+--------+-------------------------------------------+
| vin_period            | in  | 3     | clk    | period number, read with vin_sof          |
+-----------------------+-----+-------+--------+-------------------------------------------+
| vout_valid            | out | 1     | clk    | result offered                            |
+-----------------------+-----+-------+--------+-------------------------------------------+
| vout_ready            | in  | 1     | clk    | result taken in a cycle with valid        |
+-----------------------+-----+-------+--------+-------------------------------------------+
| vout_data             | out | 32    | clk    | vector, SAD, confidence, parity           |
+-----------------------+-----+-------+--------+-------------------------------------------+
| vout_sof              | out | 1     | clk    | result of block (0, 0)                    |
+-----------------------+-----+-------+--------+-------------------------------------------+
| ahb_hsel ... hready   | in  |       | hclk   | AHB-Lite slave inputs (haddr 12 bits,     |
|                       |     |       |        | htrans 2, hwrite, hsize 3, hwdata 32)     |
+-----------------------+-----+-------+--------+-------------------------------------------+
| ahb_hreadyout         | out | 1     | hclk   | always 1                                  |
+-----------------------+-----+-------+--------+-------------------------------------------+
| ahb_hrdata            | out | 32    | hclk   | read data                                 |
+-----------------------+-----+-------+--------+-------------------------------------------+
| ahb_hresp             | out | 1     | hclk   | always 0 (OKAY)                           |
+-----------------------+-----+-------+--------+-------------------------------------------+
| scan_en, test_mode    | in  | 1     | test   | 0 in functional mode                      |
+-----------------------+-----+-------+--------+-------------------------------------------+
| scan_in, scan_out     | in, | 9     | test   | chains 0 to 7 on clk, chain 8 on hclk     |
|                       | out |       |        |                                           |
+-----------------------+-----+-------+--------+-------------------------------------------+

Every output comes from a register. Input and output delays are budgeted from the mean clock
arrival at the registers: 3.8 ns on the line streams and vin, 4.7 ns on vout, 9.0 ns on
AHB-Lite, and 40% of the shift period on the scan ports.

Streams
-------

A transfer on a stream takes place in a cycle where valid and ready are both 1. Valid may
rise and fall freely, and data is sampled only in a transfer, with one exception: the block reads
the period number of an offered start of field (valid and sof at 1) when it learns a place, as
described below. Ready does not depend on valid in the same cycle.

A line stream sends a field as ``L`` lines of ``W`` beats, and vin sends ``R`` rows of
``ceil(W/2)`` beats. ``W`` and ``R`` are the GEOMETRY of the configuration set that applies
to the field.

Every start of field carries the number of its period, counted as the specification's period
numbers section sets out. The numbers run on across ``rst_n`` and ``ahb_hresetn``. You may
choose a new first number only when you restart all five streams together, because a stream
renumbered alone would pair fields of different periods again. vin of a period carries the
vector field of the period before, which the source holds when the period begins, and you
send it without waiting for vout. When that vector field was never produced because a core
reset lost it, you send the vectors that you hold (stale or zero) with the number of the
period. A source that waited for vout would wait for ever after such a reset.

Ready is 0 while the core is in reset or waits for its configuration. It is also held at 0 to
keep the five sources within three periods of each other, as the specification's stream pacing
section sets out. A stream's place is the number of the last start of field taken on it, and a
start of field is in flight until the engine starts or discards its field or a core reset comes.
Places are kept through both resets. Ready on a stream is 0 in each cycle that follows a cycle
at whose start its place was three ahead of another stream's place, modulo 8, unless it had no
start of field in flight and the other stream had one. Ready is also 0 in the cycle after the
stream takes a start of field while two ahead. Two places therefore never differ by more than
three.

Every offered start of field (valid and sof at 1) gives its stream's place as its number less
1. A number that does not follow the place is a restart, and the block then expects the new
first number on every stream that has no start of field in flight. After power-on, and after a
fabric reset while the core has no configuration, ready is 0 on every stream until each stream
has offered a beat, and then each stream takes one start of field and waits until all five have
taken one.

Otherwise ready falls only when the stream's skid buffer is full, which happens when the oldest
beat in it cannot be taken:

- the stream's window is full (a writer whose field waits to start keeps taking that field's
  lines until then),
- the oldest beat is a start of field and the writer still has a field waiting,
- an engine read holds the macro that the beat is written to.

Ready stays high while a writer drops beats, such as the extra beats of a long field or the
beats of a discarded field.

vout sends one result per block in raster order, with ``vout_sof`` on block ``(0, 0)``.
While ``vout_valid`` is 1 and ``vout_ready`` is 0, ``vout_valid`` stays 1 and ``vout_data`` and
``vout_sof`` hold. The vout bits are given in the specification's output table.

Registers
---------

The register map, reset values and field rules are the table of the specification's
register bank section. Transfers complete with no wait state. Only transfers with
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` set are taken, so IDLE and BUSY transfers
and cycles in which another slave holds ``ahb_hready`` low change nothing.

Collisions and order
--------------------

+----------------------------------------+------------------------------------------------+
| Requests that meet                     | Outcome                                        |
+========================================+================================================+
| Register write while a snapshot is in  | The bank takes the write. The snapshot in      |
| flight                                 | flight is unchanged. An apply in that time     |
|                                        | stays pending and is offered after the         |
|                                        | acknowledge.                                   |
+----------------------------------------+------------------------------------------------+
| Register write, then a read of the     | The read returns the written value.            |
| same address in the next transfer      |                                                |
+----------------------------------------+------------------------------------------------+
| Two writes to one register             | The later one stays.                           |
+----------------------------------------+------------------------------------------------+
| A snapshot reaches the core in the     | The field set takes the configuration that the |
| cycle of a field's first start of      | core held before that snapshot. The order of   |
| field                                  | the two events is free, because the clocks are |
|                                        | asynchronous. Software that needs a given set  |
|                                        | for a field polls CONTROL until bits 1 and 0   |
|                                        | read 0 before that field's first start. A      |
|                                        | start of field whose field is discarded later  |
|                                        | counts as that first start.                    |
+----------------------------------------+------------------------------------------------+
| A line write and an engine read on one | The read takes the macro. The write waits in   |
| macro                                  | the writer, and ready falls when the skid      |
|                                        | buffer is full. No data is lost.               |
+----------------------------------------+------------------------------------------------+
| vout stalled while a decision is due   | The result waits in the 4-entry output queue.  |
|                                        | When the queue is full the engine holds its    |
|                                        | next decision. No result is lost or repeated.  |
+----------------------------------------+------------------------------------------------+
| Start of field on one stream only      | That stream's writer holds the new field as    |
|                                        | waiting, fills its window up to the ring       |
|                                        | limit, and then lowers ready. The engine       |
|                                        | starts the field when all five streams have    |
|                                        | presented their start.                         |
+----------------------------------------+------------------------------------------------+
| Start of field on several streams in   | Every one of them takes the same configuration |
| one cycle                              | set.                                           |
+----------------------------------------+------------------------------------------------+
| Start of field before the last line    | Missing lines count as delivered and hold the  |
| (short field)                          | ring's previous content. STATUS_EARLY counts   |
|                                        | one for the stream.                            |
+----------------------------------------+------------------------------------------------+
| Beats after the last line (long field) | Accepted and dropped until the next start of   |
|                                        | field. STATUS_EXTRA, or STATUS_VIN [15:8] for  |
|                                        | vin, counts each beat.                         |
+----------------------------------------+------------------------------------------------+
| Beats after the last line of a field   | Counted in the cycle in which the engine       |
| that waits to start                    | starts the field, also a beat dropped in that  |
|                                        | cycle. They are not counted if the field is    |
|                                        | discarded or abandoned at a core reset, nor is |
|                                        | a beat dropped in the cycle of the discard.    |
+----------------------------------------+------------------------------------------------+
| Five fields waiting with period        | Every stream behind the one furthest ahead     |
| numbers that differ                    | discards its field and counts it in            |
|                                        | STATUS_DISCARD or STATUS_DISCARD_VIN. Its      |
|                                        | beats up to the next start of field are        |
|                                        | accepted and dropped. No field starts until    |
|                                        | the numbers agree.                             |
+----------------------------------------+------------------------------------------------+
| AHB access in the first hclk cycle     | Accepted and completed normally.               |
| after ``ahb_hresetn`` is released      |                                                |
+----------------------------------------+------------------------------------------------+
| A transfer offered in the first clk    | Not accepted. Ready rises once the core has    |
| cycle after ``rst_n`` is released      | received its configuration, at most 4 hclk and |
|                                        | 8 clk cycles after the release, or after the   |
|                                        | clear exchange of a fabric reset ends if that  |
|                                        | is later. After a clear exchange while the     |
|                                        | core has no configuration, ready then waits    |
|                                        | until every stream has offered a beat, and a   |
|                                        | stream three ahead waits as set out under      |
|                                        | streams.                                       |
+----------------------------------------+------------------------------------------------+

Resets
------

+-----------------------+------------------------------------------------------------------+
| Reset                 | Effect                                                           |
+=======================+==================================================================+
| ``rst_n``             | Every ready and ``vout_valid`` fall at once and stay 0 until the |
|                       | core has the last applied configuration. Fields in progress and  |
|                       | waiting are abandoned, the skid buffers are emptied, queued      |
|                       | results are lost, and each writer drops the beats up to its      |
|                       | stream's next start of field as extra beats. Status counters     |
|                       | clear, and the STATUS registers show the old counts until the    |
|                       | first copy after the reset arrives. The register bank is         |
|                       | untouched. Streams left apart are realigned as described below.  |
+-----------------------+------------------------------------------------------------------+
| ``ahb_hresetn``       | The bank returns to its reset values, which are then offered to  |
|                       | the core and apply from the next field set chosen after they     |
|                       | arrive. The field in progress keeps its configuration, and the   |
|                       | streams and vout continue. ``ahb_hreadyout`` stays 1. Period     |
|                       | alignment and the core's status counters are not affected. The   |
|                       | STATUS registers read 0 until the first copy after the clear     |
|                       | exchange arrives.                                                |
+-----------------------+------------------------------------------------------------------+

At power-on both resets are asserted, and ``ahb_hresetn`` must be asserted while ``rst_n`` is
still low. The two resets may be released in either order.

A core reset close to a field boundary clears the writers' waiting fields and skid buffers while
the sources have already sent those starts of field, so the sources can stand up to three
periods apart after it. The block keeps them within three periods at all times, as described
under streams, and each source's next start of field after the reset follows its place. When
the five fields waiting to start do not belong to one period, every stream that is behind the
one furthest ahead discards its field, and the engine starts only fields of one period. Counted
from the later of the last release of ``rst_n`` and the core's first configuration, the first
field starts at the latest with the fourth start of field that a stream presents. While the
numbers and vin are sent as described under streams, no vector from fields of different periods
leaves vout, whatever the number and timing of core and fabric resets, and no order of legal
input stops the block. The discarded fields are
counted in STATUS_DISCARD and STATUS_DISCARD_VIN.
