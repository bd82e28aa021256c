--- a/tb/README.rst
+++ b/tb/README.rst
@@ -17,8 +17,9 @@
 from the project root, and prints one line per run with its result and time. Logs are kept in
 ``build/tb``, or in the folder that ``TB_OUT`` names. ``THREADS`` sets the number of build jobs
 (default 3). The sign-off command runs the same plusargs and adds ``+period_ns``, for every run
-except ``slip_n2``, ``slip_vin`` and ``slip_two``. Its bench list holds twelve runs at most, so
-``core_reset`` plays those three cases after its own, and the three runs exist to debug one case
+except the six slip runs (``slip_n2``, ``slip_vin``, ``slip_two``, ``slip_long_n2``,
+``slip_long_n1`` and ``slip_long_vin``). Its bench list holds twelve runs at most, so
+``core_reset`` plays those six cases after its own, and the six runs exist to debug one case
 alone.
 
 +---------------------+------------------------------------------------------+
@@ -66,17 +67,16 @@
 |                   |                | in the first cycle after ``ahb_hresetn``.            |             |
 +-------------------+----------------+------------------------------------------------------+-------------+
 | ``core_reset``    | small, then    | ``rst_n`` alone in the middle of field 1, and again  | R6, S3,     |
-|                   | slip_n2,       | in field 2 while a snapshot is in flight. Ready and  | S3.1, S3.5, |
-|                   | slip_vin and   | vout_valid stay 0, the bank is untouched, each       | S3.7        |
-|                   | slip_two       | stream offers its start of field from the first      |             |
+|                   | the cases of   | in field 2 while a snapshot is in flight. Ready and  | S3.1, S3.5, |
+|                   | the six slip   | vout_valid stay 0, the bank is untouched, each       | S3.7        |
+|                   | runs           | stream offers its start of field from the first      |             |
 |                   |                | cycle after release, and the restarted fields are    |             |
 |                   |                | checked. After a core reset with every stream idle,  |             |
-|                   |                | the run goes on with the ``slip_n2``, ``slip_vin``   |             |
-|                   |                | and ``slip_two`` runs in turn, each checked as when  |             |
-|                   |                | it runs alone. Last, each stream in turn presents    |             |
-|                   |                | 260 one-beat fields a period behind the others, and  |             |
-|                   |                | its discard lane must stop at 255 with every other   |             |
-|                   |                | lane at 0.                                           |             |
+|                   |                | the run goes on with the six slip runs in turn, each |             |
+|                   |                | checked as when it runs alone. Last, each stream in  |             |
+|                   |                | turn presents 260 one-beat fields a period behind    |             |
+|                   |                | the others, and its discard lane must stop at 255    |             |
+|                   |                | with every other lane at 0.                          |             |
 +-------------------+----------------+------------------------------------------------------+-------------+
 | ``slip_n2``       | slip_n2        | The case runs once from power-on. Stream n-2 then    | S3, S3.7    |
 |                   |                | takes the start of the next field (period number 7)  |             |
@@ -104,6 +104,25 @@
 |                   |                | 94 beats of that field and the others two whole      |             |
 |                   |                | fields each to discard.                              |             |
 +-------------------+----------------+------------------------------------------------------+-------------+
+| ``slip_long_n2``  | slip_long_n2   | As ``slip_n2``, but n-2 has 92 beats of its field    | S3          |
+|                   |                | left and presents its start of field last. The field |             |
+|                   |                | that vin discards carries 64 extra beats, which vin  |             |
+|                   |                | drops after the field's last row while the field     |             |
+|                   |                | waits. STATUS_VIN must count none of them.           |             |
++-------------------+----------------+------------------------------------------------------+-------------+
+| ``slip_long_n1``  | slip_long_n1   | n-1 ahead with 24 beats of its field left, while n-3 | S3          |
+|                   |                | first sends 224 beats and so presents its start of   |             |
+|                   |                | field last. The discarded fields of n-2 and vin      |             |
+|                   |                | carry 96 and 64 extra beats, which count nothing.    |             |
+|                   |                | The first field of n-1 carries 32, which count.      |             |
++-------------------+----------------+------------------------------------------------------+-------------+
+| ``slip_long_vin`` | slip_long_vin  | vin ahead with 8 beats of its field left, while n    | S3          |
+|                   |                | first sends 192 beats and so presents its start of   |             |
+|                   |                | field last. The discarded fields of n-1, n-2 and n-3 |             |
+|                   |                | carry 48, 32 and 16 extra beats, which count         |             |
+|                   |                | nothing. The first field of vin carries 20, which    |             |
+|                   |                | count.                                               |             |
++-------------------+----------------+------------------------------------------------------+-------------+
 | ``fabric_reset``  | small, then    | ``ahb_hresetn`` alone during field 0 with no         | R6, R7, S4  |
 |                   | workload       | snapshot in flight, and during field 1 right behind  |             |
 |                   |                | an apply. Both fields run on their own set, the bank |             |
@@ -228,7 +247,21 @@
 would count an early start, because its current field is short, so the start of field can only
 be waiting in the skid buffer. The run fails if either check does not hold.
 
-The ``core_reset`` run plays the three slip cases after its own case. Before each of them it
+The three ``slip_long`` cases put long fields into a slip. Every field that a stream behind
+discards has 3 block rows, which fit in the windows of n-1, n-2, n-3 and vin, so the writer ends
+the field while it waits and then drops whatever extra beats the case puts after its last line.
+The discard comes when the last of the five streams presents its start of field. In
+``slip_long_n2`` that is the stream ahead, whose tail is 92 beats. In ``slip_long_n1`` and
+``slip_long_vin`` it is a stream behind, which first sends the rest of a field that ran long
+before the reset, and those beats count as extra beats before the first start of field. Either
+way most extra beats of a discarded field are dropped before the discard, and none of them may
+count. In ``slip_long_n1`` and ``slip_long_vin`` the first field of the stream ahead also ends
+while it waits, and its extra beats count once it starts. The expected counts do not depend on
+the cycle in which any start of field arrives. In the first pass the tails and leading beats
+flow as soon as the readies rise, before the bench has applied the first set, and after the
+reset every stream starts in the same cycle.
+
+The ``core_reset`` run plays the six slip cases after its own case. Before each of them it
 pulses ``rst_n`` alone with every stream idle, which clears the status counters as power-on does
 and lets all five streams take a new first period number together.
 
@@ -237,8 +270,9 @@
 first configuration, and every vector from then on must equal the model's. After the reset the
 vout checker expects vector 0 of the case, which the model forms from the first field of each
 stream at the target number. A case with more than two fields to discard on a stream is
-refused, so vector 0 lies within that bound. In ``slip_n2`` and ``slip_vin`` it is the second
-field on a stream that discards one, in ``slip_two`` the third on a stream that discards two, and
+refused, so vector 0 lies within that bound. In ``slip_n2``, ``slip_vin`` and the ``slip_long``
+cases it is the second field on a stream that discards one, in ``slip_two`` the third on a stream
+that discards two, and
 the first on the stream that is ahead. Every vector after release
 is compared, none may follow the last one, and the status at the end must show the case's
 discards and its three fields started, so no field that the engine started after the reset
--- a/tb/calw_me_tb.sv
+++ b/tb/calw_me_tb.sv
@@ -812,7 +812,7 @@
       join_none
   endtask
 
-  string slip_cases [3] = '{"slip_n2", "slip_vin", "slip_two"};
+  string slip_cases [6] = '{"slip_n2", "slip_vin", "slip_two", "slip_long_n2", "slip_long_n1", "slip_long_vin"};
 
   task automatic run_core_reset();
     start_case("small");
@@ -1367,6 +1367,9 @@
       "slip_n2":       run_slip("slip_n2");
       "slip_vin":      run_slip("slip_vin");
       "slip_two":      run_slip("slip_two");
+      "slip_long_n2":  run_slip("slip_long_n2");
+      "slip_long_n1":  run_slip("slip_long_n1");
+      "slip_long_vin": run_slip("slip_long_vin");
       "fabric_reset":  run_fabric_reset();
       "config_change": run_config_change();
       "short_long":    run_plain("short_long");
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -13,6 +13,9 @@
   [slip_n2]="+test=slip_n2"
   [slip_vin]="+test=slip_vin"
   [slip_two]="+test=slip_two"
+  [slip_long_n2]="+test=slip_long_n2"
+  [slip_long_n1]="+test=slip_long_n1"
+  [slip_long_vin]="+test=slip_long_vin"
   [fabric_reset]="+test=fabric_reset"
   [config_change]="+test=config_change"
   [short_long]="+test=short_long"
@@ -22,8 +25,8 @@
   [random_stall]="+test=random_stall +seed=7"
   [random_errors]="+test=random_stall +case=short_long +seed=3"
 )
-order=(workload backpressure ahb core_reset slip_n2 slip_vin slip_two fabric_reset config_change short_long parity
-       edges tall random_stall random_errors)
+order=(workload backpressure ahb core_reset slip_n2 slip_vin slip_two slip_long_n2 slip_long_n1 slip_long_vin
+       fabric_reset config_change short_long parity edges tall random_stall random_errors)
 if [ $# -gt 0 ]; then
   order=("$@")
 fi
