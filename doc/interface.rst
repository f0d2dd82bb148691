Iloilo-SPMV interfaces
======================

This guide gives everything that can be seen at the ports and registers of the
Iloilo-SPMV cluster (``spmv_cluster``) and of its hardened partition
(``spmv_partition``). You can write a testbench or a driver from it alone. The
reasons behind the rules are in ``doc/specification.rst``.

Every signal of the ``clk`` domain is sampled on the rising edge of ``clk``, and
every signal of the ``pclk`` domain on the rising edge of ``pclk``. Cycle
numbers below count rising edges of ``clk``. A signal "in cycle n" is the value
that the receiver samples at the end of cycle n.

Number formats
--------------

Coefficients and vector values are BF16 (1 sign bit, 8 exponent bits, 7
fraction bits). Results are FP32. The arithmetic is defined as follows, and the
reference model (``model/spmv_model.py``) implements exactly these rules.

* A BF16 input whose exponent field is 0 is read as a zero of the same sign,
  whatever its fraction.
* A NaN input, a product of infinity and zero, and a sum of infinities of
  opposite sign each give the canonical NaN, ``0x7FC00000``. Every NaN that
  leaves the design is this one.
* A product is exact. Its magnitude is then checked: at 2^128 or more it becomes
  infinity, and below 2^-126 it becomes a zero of the product's sign.
* A sum is rounded to 24 significant bits, to nearest with ties to even. A
  rounded magnitude of 2^128 or more becomes infinity. A nonzero result below
  2^-126 becomes a zero of the result's sign. An exact zero sum is +0, except
  that the sum of two negative zeros is -0.
* The result of row ``r`` is ``((p0 + p1) + p2) + ... + p(D-1)``, where ``pd``
  is the product of diagonal ``d``, taken in the order of the offset table.
  With one diagonal the result is ``p0`` itself.

Jobs and data layout
--------------------

A job computes ``y[r] = sum over d of A_d[r] * x[r + o_d]`` for the rows
``r = 0 .. 4G-1`` of one partition. ``G`` is the number of row groups, and row
group ``j`` holds the rows ``4j`` to ``4j+3``, one for each lane. The job has
``D`` diagonals, 5 to 32, with offsets ``o_0 < o_1 < ... < o_(D-1)``, each in
the range -2,000 to +2,000. Rows and columns are counted from the job's first
row, so the caller shifts ``x`` accordingly.

Band word
  The four coefficients of one diagonal for one row group. Bits
  ``16k+15 : 16k`` hold ``A_d[4j+k]`` for lane ``k``.

Vector word
  Four consecutive values of ``x``. Word ``w`` holds ``x[4w+i]`` in bits
  ``16i+15 : 16i``. The refill stream of a job carries the words
  ``w = floor(o_0/4)`` to ``w = G - 1 + ceil(o_(D-1)/4)`` in increasing order,
  ``W = G + ceil(o_(D-1)/4) - floor(o_0/4)`` words in all. Values outside the
  vector are sent as zeros.

Result
  A row group leaves as two beats on consecutive cycles. The first beat holds
  ``y[4j]`` in bits 31:0 and ``y[4j+1]`` in bits 63:32, and the second holds
  ``y[4j+2]`` and ``y[4j+3]``. Groups leave in increasing ``j``, and the groups
  of one job leave before those of the next.

Band word order
~~~~~~~~~~~~~~~

The band stream carries the words of a job in issue order, which interleaves
four row groups. Count rotations ``R = 0, 1, 2, ...`` from the start of the job.
Rotation ``R`` has four slots ``s = 0 .. 3``. In slot ``s``, let ``u = R - s``.
When ``u >= 0``, let ``k = u div D``, ``d = u mod D`` and ``j = 4k + s``. When
``j < G``, the slot carries the word of row group ``j`` and diagonal ``d``.
Otherwise the slot is empty and carries no word. The job ends with its last
word. The first words of a job with ``D = 5`` are therefore::

    (j0,d0) (j0,d1) (j1,d0) (j0,d2) (j1,d1) (j2,d0) (j0,d3) (j1,d2) ...

The job has ``G * D`` band words.

Partition ports
---------------

All outputs of the partition come straight from a register, and every input
but ``rst_n`` goes straight to a register. ``rst_n`` also reaches the enables of
the clock gates, so that registers behind a gate take their reset values. The
partition has no ``pclk`` logic.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Function
   * - ``clk``
     - 1
     - in
     - north
     - clock, 900 MHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - 1
     - in
     - north
     - synchronous reset, active low
   * - ``band_valid``, ``band_data``
     - 1, 64
     - in
     - west
     - band word
   * - ``band_credit``
     - 1
     - out
     - west
     - one band credit
   * - ``vec_valid``, ``vec_data``
     - 1, 64
     - in
     - west
     - vector refill word
   * - ``vec_credit``
     - 1
     - out
     - west
     - one vector credit
   * - ``res_valid``, ``res_data``
     - 1, 64
     - out
     - east
     - result beat
   * - ``cfg_valid``, ``cfg_write``
     - 1, 1
     - in
     - north
     - register request, write when ``cfg_write`` is 1
   * - ``cfg_addr``, ``cfg_wdata``
     - 6, 32
     - in
     - north
     - register index (byte offset / 4) and write data
   * - ``cfg_done``, ``cfg_error``, ``cfg_rdata``
     - 1, 1, 32
     - out
     - north
     - register response
   * - ``sts_idle``
     - 1
     - out
     - north
     - partition idle (see below)
   * - ``bist_mode``
     - 1
     - in
     - north
     - the memory test owns the memories
   * - ``bist_read``, ``bist_write``
     - 1, 1
     - in
     - north
     - memory test operation
   * - ``bist_addr``, ``bist_data``
     - 7, 1
     - in
     - north
     - memory test address and data background
   * - ``bist_fail``
     - 9
     - out
     - north
     - memory test failure, one bit per memory
   * - ``test_mode``, ``scan_en``
     - 1, 1
     - in
     - north
     - test controls
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - north
     - scan chains

Band stream
~~~~~~~~~~~

``band_credit`` is high for at most one cycle per credit, and each credit
allows exactly one word. A word is a cycle with ``band_valid`` high. The
partition grants the credit for a word ``BAND_LOOKAHEAD`` cycles (default 8)
before the cycle in which it issues that word, and only once the vector words
that the word needs are in the window. At most ``BAND_LIMIT`` credits (default
8) are outstanding, a credit counting from the cycle it is granted to the cycle
its word is on ``band_valid``. A limit below ``T + 2`` holds the schedule
regularly and lowers the throughput.

A credit never comes earlier than two cycles after the last vector word that its
position needs was on ``vec_valid``. When the limit allows and no band word is
late, it comes no later than eight cycles after that word (four cycles to bring
the word into the window, and one rotation). The same bounds apply to a job's
first credit and the vector words of the job's first four row groups. A queued
job's first credit also comes no earlier than three cycles after the active
job's last credit.

The round trip ``T`` is the number of cycles from a credit on ``band_credit`` to
its word on ``band_valid``. Latency is fixed, and the bound below holds, when
every word arrives exactly ``T = BAND_LOOKAHEAD - 2`` cycles after its credit.
The defaults suit a cluster-level sender that answers in 2 cycles (see Cluster
ports), which the cluster's four register stages turn into ``T = 6`` at the
partition.

* A word that arrives earlier than ``T`` is accepted and waits in the staging
  memory, and its row group's latency grows by the difference.
* A word that arrives later than ``T`` holds the schedule for one rotation
  (four cycles) when its issue cycle comes, and again every rotation until it
  has arrived. The results stay correct, and the latency of the groups whose
  credits were already granted grows by four cycles for each hold.
* A word with no outstanding credit is a protocol error. It is discarded and
  sets ``STATUS.BAND_ERROR``.

To serve a sender that answers in bursts, raise ``BAND_LIMIT`` and
``BAND_LOOKAHEAD`` together, up to 128. Credits are then granted further ahead,
words wait longer in staging, and the latency bound no longer holds: each
group's latency grows by ``BAND_LOOKAHEAD - 2 - T`` cycles.

Vector stream
~~~~~~~~~~~~~

``vec_credit`` is high for at most one cycle per credit. Each credit stands for
one free slot of the 1,024-slot window. After ``rst_n`` rises, the partition
returns its 1,024 credits one per cycle, so a sender that was reset together
with the partition starts with none. A slot is freed, and its credit returned,
once every row group of the job that still needs the word has passed it.

* Send a job's words only after its ``START`` write has completed, in the order
  given above. The words of the next job may follow the words of the active
  job at once.
* A sender that answers each credit within 64 cycles lets a job of any band
  run without holds. A slower one holds the schedule in whole rotations, which
  lengthens the job but changes neither the results nor the latency bound.
* A word with no outstanding credit is discarded and sets
  ``STATUS.VEC_ERROR``.
* A word that arrives while the memory test runs (``bist_mode`` high) is
  discarded, its credit is returned, and ``STATUS.VEC_ERROR`` is set.

Result stream
~~~~~~~~~~~~~

``res_valid`` is high for the two beats of each row group. There is no
backpressure. The results of a group leave within 14 cycles of the cycle in
which its last band word was on ``band_valid``, when the band sender answers in
exactly ``T`` and the vector words are in the window when the credits fall due.

Register port
~~~~~~~~~~~~~

The cluster sends one request at a time. A request is one cycle with
``cfg_valid`` high, and its response is one cycle with ``cfg_done`` high,
exactly two cycles later. ``cfg_rdata`` is valid with ``cfg_done`` on a read and
is 0 on a write. ``cfg_error`` reports a refused access, as ``pslverr`` does at
the cluster. ``cfg_addr`` is the register's byte offset divided by 4.

Status and memory test
~~~~~~~~~~~~~~~~~~~~~~

``sts_idle`` is 1 when no job is active or queued, no band credit is
outstanding, and all 1,024 vector credits have been returned.

While ``bist_mode`` is 1, the nine memories take their addresses and data from
the ``bist_*`` inputs, and the stream logic writes nothing to them. In a cycle
with ``bist_write`` high, every memory writes ``{64{bist_data}}`` at
``bist_addr``. In a cycle with ``bist_read`` high, every memory reads
``bist_addr``, and the word read is compared with ``{64{bist_data}}`` of that
same request. A mismatch sets the memory's bit of ``bist_fail`` (bit 0 for the
staging memory, bit ``1+b`` for window bank ``b``), and the bit stays set until
``bist_mode`` next rises. The comparison of a read is complete within eight
cycles of the request.

Partition registers
~~~~~~~~~~~~~~~~~~~

The partition holds an active job and at most one queued job, each with its own
set of registers. Software writes the next job's set (the ``NEXT_`` registers)
while a job is active, then writes ``START``. The queued job becomes active in
the cycle after the active job has issued its last band word, and the set that
the finished job used then becomes the ``NEXT_`` set, reading as empty
(``NEXT_COUNT`` and ``NEXT_GROUPS`` are 0). A ``START`` on a partition with no
active job makes the job active at once, also while it waits for its warm-up,
so ``QUEUED`` is only ever seen behind an active job.

Bits that a register table does not list read as 0, for example ``STATUS``
bits 31:5, ``CLUSTER_STATUS`` bits 31:11 and ``BIST_FAIL2`` bits 31:8.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``STATUS``
     - R, W1C
     - 0x4 after the credits return
     - bit 0 ``ACTIVE``, bit 1 ``QUEUED``, bit 2 ``IDLE`` (as ``sts_idle``),
       bit 3 ``BAND_ERROR``, bit 4 ``VEC_ERROR``. Writing 1 to bit 3 or 4
       clears it. An error caused by a word on the pins in the cycle after
       the write's ``cfg_valid``, or later, sets the bit again. One caused in
       the cycle of ``cfg_valid``, or earlier, is cleared by the write.
   * - 0x08
     - ``NEXT_GROUPS``
     - RW
     - 0
     - row groups ``G`` of the next job, bits 15:0
   * - 0x0C
     - ``NEXT_PUSH``
     - W
     - 
     - appends an offset (bits 11:0, two's complement) to the next table
   * - 0x10
     - ``NEXT_CLEAR``
     - W
     - 
     - empties the next table
   * - 0x14
     - ``NEXT_COUNT``
     - R
     - 0
     - offsets in the next table, the job's ``D``
   * - 0x18
     - ``START``
     - W
     - 
     - bit 0 set: queue the next job. With bit 0 clear the write changes
       nothing, and it is refused in the same cases.
   * - 0x1C
     - ``BAND_LOOKAHEAD``
     - RW
     - 8
     - cycles from a band credit to its issue, 4 to 128
   * - 0x20
     - ``BAND_LIMIT``
     - RW
     - 8
     - band credits outstanding at most, 1 to 128
   * - 0x24
     - ``ACTIVE_GROUPS``
     - R
     - 0
     - ``G`` of the active job, 0 while no job is active
   * - 0x28
     - ``ACTIVE_COUNT``
     - R
     - 0
     - ``D`` of the active job, 0 while no job is active
   * - 0x80 + 4i
     - ``NEXT_OFFSET[i]``
     - R
     - 0
     - offset ``i`` of the next table, sign-extended, for ``i`` from 0 to 31;
       0 for ``i >= NEXT_COUNT``

Reads of ``NEXT_PUSH``, ``NEXT_CLEAR`` and ``START`` return 0. An access is
refused (``cfg_error``, and ``pslverr`` at the cluster) in these cases, and a
refused access changes nothing:

* any access to an offset that the table does not list;
* a write to ``STATUS`` bits other than 3 and 4 is ignored, not refused;
* a write to a read-only register (``NEXT_COUNT``, ``ACTIVE_*``,
  ``NEXT_OFFSET``);
* a write to ``NEXT_GROUPS``, ``NEXT_PUSH`` or ``NEXT_CLEAR`` while a job is
  queued;
* ``NEXT_PUSH`` when the table holds 32 offsets, when the value lies outside
  -2,000 to +2,000, or when it is not greater than the last offset in the
  table (a push into a table emptied by ``NEXT_CLEAR`` or freed is compared
  with no older offset);
* ``START`` while a job is queued, while ``bist_mode`` is 1, when
  ``NEXT_COUNT`` is below 5, or when ``NEXT_GROUPS`` is 0;
* a write to ``BAND_LOOKAHEAD`` or ``BAND_LIMIT`` while a job is active or
  queued, or with a value outside its range.

Cluster ports
-------------

Stream ``i`` (bits ``64i+63 : 64i``, bit ``i`` of the valid and credit
vectors) belongs to partition ``i``, and so does result slot ``i``. Each
partition's streams pass two register stages in and two out, the same for every
copy.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Function
   * - ``band_valid``, ``band_data``
     - 8, 512
     - in
     - west
     - ``clk``
     - band streams
   * - ``band_credit``
     - 8
     - out
     - west
     - ``clk``
     - band credits
   * - ``vec_valid``, ``vec_data``
     - 8, 512
     - in
     - west
     - ``clk``
     - vector refill streams
   * - ``vec_credit``
     - 8
     - out
     - west
     - ``clk``
     - vector credits
   * - ``res_valid``, ``res_data``
     - 8, 512
     - out
     - east
     - ``clk``
     - result streams
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - 12, 1, 1, 1, 32
     - in
     - north
     - ``pclk``
     - APB3 request
   * - ``prdata``, ``pready``, ``pslverr``
     - 32, 1, 1
     - out
     - north
     - ``pclk``
     - APB3 response
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - north
     - 
     - stream clock and its synchronous reset, active low
   * - ``pclk``, ``presetn``
     - 1, 1
     - in
     - north
     - 
     - register clock and its synchronous reset, active low
   * - ``test_mode``, ``scan_en``
     - 1, 1
     - in
     - north
     - 
     - test controls, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 9, 9
     - in, out
     - north
     - 
     - chains 0 to 7 on ``clk``, chain 8 on ``pclk``

The cluster adds two cycles to each direction of every stream. A band sender at
the cluster therefore answers each credit in exactly 2 cycles (credit in cycle
``n``, word in cycle ``n + 2``) to see the fixed latency. Port to port, the last
beat of a row group leaves within 20 cycles of the cycle in which its last band
word was on ``band_valid``, and the latency is the same for every partition.

``rst_n`` is sampled directly by the port registers, and the reset is
synchronous, so the outputs clear at the first rising edge of ``clk`` at which
``rst_n`` is low. From then on, and for the two cycles after it rises while the
partitions are still in reset, the cluster accepts no word on any stream,
drives no credit and no result, and every word in flight is lost. This holds
for a reset of a single cycle.

APB registers
-------------

The cluster follows APB3, and ``paddr[1:0]`` is ignored. While a request
crosses into the ``clk`` domain and back, ``pready`` stays low for at most 4
``pclk`` cycles of the access phase on a cluster register and at most 5 on a
partition register. A read of ``ID`` waits 1 cycle, as does an access refused
at once while the ``pclk`` side sees a ``clk`` reset. A master that drops
``psel`` before ``pready`` breaks APB3. The dropped access then takes effect at
most once, and when ``psel`` stays low for at least one cycle after the drop,
the next access gets its own response. That access, and the first access
after ``presetn`` rises, wait at most one cycle more, so no access waits more
than 6 cycles. A master that lowers ``penable`` early and starts the next
setup phase in the following cycle, with ``psel`` still high, must not be
used: that access can wait 7 cycles, and it can end with the dropped access's
``prdata`` and ``pslverr`` while its own write still takes effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Function
   * - 0x000
     - ``ID``
     - R
     - 0x53504D56, read in the ``pclk`` domain without a crossing
   * - 0x004
     - ``CLUSTER_STATUS``
     - R
     - bits 7:0 partition ``IDLE``, bit 8 memory test running, bit 9 memory
       test done, bit 10 memory test failed
   * - 0x008
     - ``BIST_START``
     - W
     - bit 0 set: start the memory test on all 72 memories. With bit 0 clear
       the write changes nothing and is never refused.
   * - 0x010
     - ``BIST_FAIL0``
     - R
     - memories 0 to 31 failed
   * - 0x014
     - ``BIST_FAIL1``
     - R
     - memories 32 to 63 failed
   * - 0x018
     - ``BIST_FAIL2``
     - R
     - memories 64 to 71 failed, bits 7:0
   * - 0x100 (p+1) + offset
     - partition ``p``
     - 
     - the partition registers above, for ``p`` from 0 to 7

Memory ``m`` is memory ``m mod 9`` of partition ``m div 9``, numbered as the
bits of ``bist_fail``. The memory test runs March C- (``w0``; up ``r0 w1``; up
``r1 w0``; down ``r0 w1``; down ``r1 w0``; ``r0``) on all 72 memories at once.
``BIST_FAIL*`` and the done and failed bits are cleared when a test starts and
are set when it ends, between 1,280 and 1,500 ``clk`` cycles after the test
starts. Reads of ``BIST_START`` return 0.

An APB access is refused with ``pslverr`` in these cases:

* any refusal of the partition register that it addresses;
* an address that the table does not list, and a write to a read-only register;
* ``BIST_START`` while a test runs, or unless every partition is idle
  (``CLUSTER_STATUS[7:0]`` all 1);
* a partition's ``START`` while the memory test runs.

Where requests meet
-------------------

One APB access is served at a time, so register accesses are ordered by the
bus.

* A ``START`` that completes before a write to the next set makes that write
  refused until the queued job becomes active. A write that completes before
  the ``START`` belongs to the queued job.
* The memory test starts only on idle partitions and refuses job starts while
  it runs, so a job and the test never share a memory. Vector words sent in
  that time are discarded as above.
* A refill word and a read of the same window slot never meet: a slot is read
  only after its word is written, and a slot is rewritten only after every
  group that needs it has passed it. The order of a read and a write of one
  memory address in the same cycle is free.

Resets
~~~~~~

Each reset can be asserted alone, for any number of cycles of its own clock.

``rst_n`` alone
  Every ``clk`` register returns to its reset value: jobs, next sets, counters,
  credits, memory test state and results in flight are lost, and the window is
  empty. An APB access to a ``clk`` register that is pending when ``rst_n``
  falls, or that starts before the ``pclk`` side has seen the reset end, ends
  with ``pslverr``. This holds for a reset of any length, even one shorter than
  a ``pclk`` cycle. The one exception is an access whose acknowledge had
  already been given when ``rst_n`` fell: it may end either way, with the read
  data of the access. In every case the reset clears whatever the access
  changed. After ``rst_n`` rises, accesses to ``clk`` registers are still
  refused while the two sides settle the reset between them. The ``clk``
  side keeps its reset flag for 64 ``clk`` cycles after ``rst_n`` rises, and
  the ``pclk`` side takes its part only while ``presetn`` is high. The
  refusal therefore ends at the later of two bounds: 64 ``clk`` cycles plus
  three ``pclk`` cycles (about 100 ns) after ``rst_n`` rises, and, when both
  resets are asserted and ``presetn`` rises after ``rst_n``, six ``pclk``
  cycles (60 ns) after ``presetn`` rises. In either order it ends within
  about 100 ns of the later release. ``ID`` is always readable. The vector
  credits return over 1,024 cycles after the reset.

``presetn`` alone
  The APB block's ``pclk`` registers return to their reset values. The ``clk``
  side, the jobs and the streams run on. An access in flight takes effect at
  most once: whether it took effect is free. The first access after
  ``presetn`` rises waits with ``pready`` low until the crossing is idle.
