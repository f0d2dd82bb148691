Iloilo-SPMV specification
=========================

Iloilo-SPMV is one cluster of the stencil accelerator's sparse matrix-vector
engine. It multiplies a matrix held in diagonal format by a source vector at
900 MHz in ASAP7. The cluster holds eight copies of a hardened partition
(``spmv_partition``, sign-off name ``partition``) and a top level
(``spmv_cluster``, sign-off name ``cluster``) that feeds the partitions, merges
their results and gives software a register view over APB. The accelerator
carries sixteen clusters, one per HBM channel group.

This guide describes how the design works and why its sizes are what they are.
The exact behaviour at the ports and registers, which a testbench checks, is in
``doc/interface.rst``. How to place the cluster in the chip is in
``doc/integration.rst``.

The storage format is the compressed diagonal storage of *Optimising Memory
Bandwidth Use and Performance for Matrix-Vector Multiplication in Iterative
Methods*, section 3.1, and the four lanes form the staged partial dot products
that *The Design of a Systolic Architecture to Implement Graphic
Transformations* pipelines in section 3.3.

Function
--------

A job computes ``y[r] = sum over d of A_d[r] * x[r + o_d]`` over the rows of one
partition. Each diagonal ``d`` is a dense band of coefficients tagged with its
row offset ``o_d``. A band has 5 to 32 diagonals (the stencils of the
accelerator use 5 to 27), with offsets from -2,000 to +2,000 in increasing
order. Coefficients and vector values are BF16, products are exact in FP32 and
sums are FP32, rounded to nearest even. Subnormal values are flushed to zero
and every NaN leaves as the canonical quiet NaN. The rules are given in full
under Number formats in ``doc/interface.rst``, and the reference model
``model/spmv_model.py`` implements them bit for bit.

You give each partition its own job through its registers, its band stream and
its vector refill stream. The eight partitions run independently. A row group is
four consecutive rows, one for each of the four lanes, and a band word carries
the four coefficients of one diagonal for one row group.

Normal operation
~~~~~~~~~~~~~~~~

To run a job on partition ``p`` you

#. write the number of row groups to ``NEXT_GROUPS``,
#. push the ``D`` offsets, in increasing order, to ``NEXT_PUSH``,
#. write ``START``,
#. send the job's vector words, in increasing order, against vector credits,
#. send the band words, in the band word order, against band credits, and
#. take two result beats for each row group from result slot ``p``.

While a job runs you can prepare and start the next one. It is queued, and its
first band credit comes three cycles after the active job's last credit, or
later if the window does not yet hold the vector words of its first four row
groups. Two cycles stay idle between jobs, because the credit stage claims the
queued job in the cycle after the active job's last grant and loads its
positions in the cycle after that.

Throughput
~~~~~~~~~~

Each lane forms one product a cycle. A row group passes ``D`` diagonals, so each
partition finishes one row group, one row a lane, every ``D`` cycles, and the
cluster finishes eight row groups every ``D`` cycles. At the peak workload
(``D = 27``) this is 4 x 8 = 32 multiply-accumulates a cycle, or 32,000 per
1,000 cycles, less the start and end of each job. The targets are 3,875 per
1,000 cycles for a partition and 31,000 for the cluster, measured from the first
result to the last.

Four lanes are the right number. The band stream delivers one 64-bit word a
cycle, four BF16 coefficients, and a staging line holds the same four. A fifth
or sixth lane would have no coefficient to work on.

Partition
---------

Data flows from west to east through the units below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - band input
     - port registers, staging SRAM (128 band words) and its credit counters
   * - vector window
     - eight SRAM banks of 128 words, refill writes, retire logic, credit return
   * - sequencer
     - active and queued job sets with 32-entry offset tables, the credit stage
       and the issue stage, register port
   * - crossbar
     - stage 1 selects the words of two banks, stage 2 aligns four BF16 values
   * - lanes (4)
     - BF16 multiply in two stages, FP32 add loop in four
   * - result output
     - two-beat output registers
   * - memory test collars
     - one for each of the nine memories

Pipeline
~~~~~~~~

A band word passes the stages below. Cycle 0 is the cycle in which it is on
``band_valid`` at the partition's pin.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - word captured in the input register
   * - 1
     - staging SRAM write
   * - 2
     - issue: staging and bank reads
   * - 3
     - crossbar stage 1
   * - 4
     - crossbar stage 2
   * - 5, 6
     - multiply
   * - 7 to 10
     - add loop
   * - 11
     - lane output register
   * - 12, 13
     - result beats (lanes 0 and 1, then lanes 2 and 3)

The last beat of a row group therefore leaves 13 cycles after the group's last
band word arrives, one cycle inside the bound of 14. Across the cluster each
direction adds two register stages, so the port-to-port latency is
13 + 2 + 2 = 17 cycles against the bound of 20, for every copy. Adding a stage
anywhere on this path costs a cycle of that margin, so a stage must only be
added where another is taken out.

Accumulation and the row-group stagger
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's FP32 adder is pipelined in exactly four stages, with the feedback
mux in the fourth. Four row groups circulate in the loop, one in each slot, and
cycle ``t`` serves slot ``t mod 4``. The first diagonal of a group replaces the
fed-back sum by -0, and every later diagonal adds its product to it. A cycle
with no word adds -0, which leaves every value unchanged under round to nearest
even, including +0, -0 and infinities. The loop never stops and needs no enable.

Slot ``s`` starts ``s`` rotations late, so the slots finish their groups 5
cycles apart (``4(D-1) + 5s`` for the first groups), and a slot's next group
finishes ``4D`` cycles after its last. With ``D >= 5`` two groups never finish
closer than five cycles, each group's two beats leave without waiting, and one
64-bit result slot carries a partition's whole output. This is why the plan's
small result queue is not built (see ``doc/design_review.rst``).

The band word order follows from the stagger. It is defined exactly in
``doc/interface.rst``.

Credit stage, issue stage and holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer walks the job's issue positions twice. The credit stage runs
``BAND_LOOKAHEAD`` cycles (8 by default) ahead of the issue stage. For each
position that carries a word it grants one band credit, but only when the
position's vector words are already in the window, fewer than ``BAND_LIMIT``
credits are outstanding and, for a job's first position, the window holds every
vector word of the job's first four row groups. When one of these conditions
fails, the credit stage holds for a whole rotation of four cycles and tries the
same position again. The issue stage replays the credit stage's decisions,
holds included, exactly ``BAND_LOOKAHEAD`` cycles later.

A sender that answers each credit in ``BAND_LOOKAHEAD - 2`` cycles therefore has
each word captured exactly two cycles before its issue, and the latency of the
pipeline table holds even when refill is late, because the late vector word
delays the credit and the issue by the same whole rotations.

If a band word is still missing when its issue cycle comes, the sender is late.
The issue stage then holds for a whole rotation, and the credit stage and the
replay freeze with it. The results stay correct. The groups whose credits were
already granted see four more cycles of latency for each such hold.

Holds always stop every slot for a whole rotation. Stopping one slot alone would
let the slots fall into step, after which four groups finish on consecutive
cycles and their eight beats cannot leave on one 64-bit slot in time.

Vector window
~~~~~~~~~~~~~

The window is eight banks of 128 words, 1,024 word slots or 4,096 values.
Refill words are written in arrival order at a slot pointer that runs freely
modulo 1,024, so slot ``k`` is bank ``k mod 8``, address ``k div 8``. Each job's
words occupy consecutive slots from its base slot, which is the previous job's
base plus its word count. The job's first word is vector word
``floor(o_0/4)``, so vector word ``w`` lies at slot ``base + w - floor(o_0/4)``.
Two consecutive words always sit in two different banks and can be read in one
cycle.

A group of rows ``4j .. 4j+3`` at offset ``o`` reads columns ``4j + o`` to
``4j + o + 3``. These lie in word ``j + floor(o/4)`` and, unless ``o`` is a
multiple of four, in the next word too. Crossbar stage 1 takes the two bank
outputs, and stage 2 picks four values starting at ``o mod 4``.

Words are retired job by job, oldest job first. Within a job a word is retired
once the oldest unfinished row group of the issue stage has moved past it. Each
retired word returns one vector credit, at most one a cycle, and the remaining
words of a job are retired when its last group has issued.

The window depth is set by the widest band. With offsets of -2,000 and +2,000,
each group needs the words from ``j - 500`` to ``j + 500``. The issue stage holds
four consecutive groups at any time, and the credit stage, eight positions
ahead, can be up to two groups further on. The live words therefore span at
most 3 + 2 + 1,001 = 1,006 slots, which leaves 18 of the 1,024 for refill words
in flight. The refill loop (credit out through two stages, the sender, two
stages in, the bank write) takes about eight cycles, and at ``D = 5`` a
partition consumes one new word every five cycles, so 18 slots keep the window
ahead of the schedule.

A job issues nothing until the window holds every word of its first four row
groups, about 1,004 words at the widest band. This warm-up is part of the job's
latency and is reported as ``warmup_cycles``.

Jobs and configuration
~~~~~~~~~~~~~~~~~~~~~~

Each partition has two job sets, each with a 32-entry offset table and a row
group count. One belongs to the active job. The other is the ``NEXT_`` set,
which software fills and queues with ``START``. From ``START`` until the queued
job becomes active, every write to the ``NEXT_`` set is refused. Without this
rule, software that prepares a third job while a second is queued would
overwrite the queued job's table with no error, and the queued job would run
with the wrong offsets. When a queued job becomes active, the set of the job
before it is freed, reads as empty and becomes the ``NEXT_`` set. Until then
the ``NEXT_`` set keeps what software has written, even when the active job
finishes with nothing queued.

Offsets are pushed one at a time, and each must be greater than the one before.
The table is then sorted by construction, the first offset is the lowest and the
last the highest, and the sequencer needs no search to find the job's first and
last vector words.

Memory test
~~~~~~~~~~~

The cluster's BIST controller runs March C- on all 72 memories at once. Each
partition has a collar for each memory that compares the word read with the
expected background and keeps a sticky fail bit. The memory wrapper holds the
test multiplexers, so the test reaches the macro pins directly.

A test may only start when every partition is idle, with no job active or queued
and every credit returned, and job starts are refused while it runs. The test
overwrites the memories, so a job and the test must never overlap. Vector
senders may only send a job's words after its ``START`` has completed, so no
word is legally in flight during the test. A word that arrives all the same is
discarded, its credit returned and the error recorded.

Cluster top
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - stream distributor
     - for each partition, a port register at the west edge and one beside the
       partition, for both streams and ``rst_n``, and the same two stages on
       the credits; for the register requests and memory test commands, a
       shared stage in the middle of the north strip, one in the north strip
       above the partition's column and one beside the partition
   * - result merger
     - for each partition, a register beside it and one at the east edge, in
       fixed slots; for register responses, status and memory test results, a
       stage beside the partition, one above its column and a last one in the
       middle of the north strip
   * - APB register block
     - ``pclk`` registers, four-phase request and acknowledge handshakes into
       ``clk`` through ``sync_2ff`` synchronizers
   * - memory BIST controller
     - March C- sequencer, results per memory

Every copy gets the same two stages in and two out, so the latency is the same
for all eight. The stages are sized by the farthest copy. The input registers
beside column 3 and the output registers at the east edge for column 0 are each
about 530 um from the edge register, which one cycle covers with buffering on
M4 to M7.

Register requests and responses are not bound by the latency limit, because
software waits for each access to be acknowledged, so they take a third stage
each way. With a single stage from the middle of the north strip to the stage
beside each partition, the farthest row 1 copy missed setup by 409 ps at global
route (run c05), since the request fans out to all eight copies and its route
must go round the partitions. The stage above each column splits that path
into two of at most about 300 um. The memory test controller waits 16 cycles
after its last read before it takes the fail bits, and the three stages each
way with the partition's eight-cycle compare need 14 of them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
     - Reaches
   * - ``clk``
     - 1.111 ns
     - ``func``
     - streams, partitions, BIST controller, clk side of the APB block
   * - ``clk``
     - 10 ns
     - ``shift``
     - every scan flip-flop of the ``clk`` domain
   * - ``pclk``
     - 10 ns
     - both
     - APB block only, asynchronous to ``clk``

``clk`` enters at the middle of the cluster's north edge. The top tree runs
along the north strip and down the channels to each partition's ``clk`` pin and
is balanced against the partitions' own insertion delay, taken from their timing
views. ``pclk`` reaches only the APB block in the north strip.

Both resets are synchronous and active low. ``rst_n`` resets the ``clk`` domain
and ``presetn`` the ``pclk`` domain. ``rst_n`` reaches each partition through
the same two register stages as the streams, while the port registers use the
port's ``rst_n`` directly. The port registers also drop every word while
either delayed copy of the reset is low, so no word reaches a partition in its
first two cycles out of reset, even after a reset of one cycle. The outbound
stages are cleared over the same window, so no stale credit or result leaves
the cluster.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Only the APB block crosses between ``pclk`` and ``clk``. The ``pclk`` side holds
the address, direction and write data stable and raises a request. The ``clk``
side synchronizes the request in ``sync_2ff``, acts only on a request that it
has seen low since its own reset, performs the access, holds the read data and
status, and raises an acknowledge. The ``pclk`` side synchronizes the
acknowledge, takes the held response and lowers its request, and the ``clk``
side then lowers the acknowledge. Both multi-bit transfers are qualified by a
synchronized request or acknowledge.

A ``clk`` reset sets a flag in the ``clk`` domain that stays set until the
``pclk`` side has seen it and acknowledged it. Any access that is pending while
the flag is seen set ends with ``pslverr``. This holds for a reset shorter than
one ``pclk`` cycle, which a plain synchronizer of ``rst_n`` would miss, leaving
the bus waiting for an acknowledge that the reset has erased.

Resets alone
~~~~~~~~~~~~

``rst_n`` alone clears every ``clk`` register. Jobs, job sets, credits, the
memory test and words and results in flight are lost, and the window is empty.
The senders must be reset with the cluster, because their credits are gone.
After the reset the partitions return their 1,024 vector credits one a cycle. An
APB access in flight, or one that begins before the ``pclk`` side has seen the
reset flag, ends with ``pslverr`` and has no lasting effect, since the reset has
cleared whatever it changed.

``presetn`` alone clears the ``pclk`` side of the APB block. The jobs and streams
run on. The ``clk`` side completes an access that it has already seen and drops
its acknowledge when the request falls, so an access in flight takes effect at
most once. The first access after ``presetn`` waits until the acknowledge has
fallen.

Test
----

Scan is full. Every flip-flop is a scan flip-flop and every chain stays in one
clock domain. Each partition has eight chains. At the cluster, chain ``k``
(0 to 7) runs through chain ``k`` of every partition in turn and then through
the top's own ``clk`` flip-flops, and chain 8 holds the ``pclk`` flip-flops. No
chain ends on a synchronizer's first stage. Clock gates are the kit's ICG behind
the ``clock_gate`` wrapper, with ``test_mode`` on the test enable. In ``shift``
mode ``scan_en`` and ``test_mode`` are 1, and in ``func`` they are 0.

The memories are gated per access. Each ``sram_1r1w_128x64`` wrapper gates the
read clock with the read enable and the write clock with the write enable, ties
the write mask high and holds the test multiplexers. The job sets and offset
tables are gated by their write enables.

Floorplan
---------

The eight partitions stand in four columns and two rows at a pitch of
140 x 100 um, all R0, in a cluster of 650 x 260 um (2.5:1). Copies
``u_part0`` to ``u_part3`` form row 0 on the north side, from west to east,
and ``u_part4`` to ``u_part7`` form row 1.

Partition outline
~~~~~~~~~~~~~~~~~

``flow/partition/outline.tcl`` sizes the partition from the area of its cells
and memories, counting each flip-flop as the scan twin that replaces it after
the floorplan. On the floorplan of run p04 the cells take 3,715.6 um2, with
3,764 scan flip-flops, and the nine memories 2,528.1 um2, 6,243.7 um2 in all.

Utilization is measured over the core, which stands one row pair (0.54 um)
inside the outline on every side. At 53% the core must therefore hold
6,243.7 / 0.53 = 11,780.6 um2, and at 1.4:1 the outline of width W solves
(W - 1.08) x (W / 1.4 - 1.08) = 11,780.6 um2, which gives 129.72 x 92.66 um.
The width lands on the top of the outline window (below). The script snaps it
down to the site width (0.054 um) and the height down to a row pair, which
gives the outline of run p04:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 129.708 x 92.340 um, 1.405:1
   * - die area
     - 11,977 um2, against the specification's limit of 12,150 um2
   * - core
     - 128.628 x 91.260 um, 11,738.6 um2
   * - utilization of the core by cells and memories
     - 53.2%

The snap takes 0.32 um off the height, so the core is 42 um2 smaller than
53% asks for and utilization comes out 0.2 points high.
``make metrics-partition`` accepts 53% within one point.

Channels
~~~~~~~~

The pitch leaves channels of 140 - 129.708 = 10.292 um between the columns
and 100 - 92.34 = 7.66 um between the rows. Copies snap to the 0.048 um track
grid of their pin layers, and 140 um is not a whole number of tracks, so a
copy can sit up to 0.024 um off the exact pitch and a channel can be up to
0.048 um off its nominal width. Each channel is sized by what it must hold:

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
     - Contents
     - Left free
   * - between columns
     - 10.292 um
     - a 1.0 um keep-out beside each partition, the result-stage fence of the
       partition on the west and the input-stage fence of the one on the
       east, 3.0 um each
     - about 2.3 to 2.4 um in the middle, for the clock
   * - between rows
     - 7.66 um
     - a 1.0 um keep-out beside each partition and the 3.24 um control fence
       over the north pins of row 1
     - 2.42 um

The free slot of a column channel holds the channel's clock trunk drop, its
taps and their delay chains, built of 0.972 um buffers at mid-row. A chain
pushed out of its slot spreads and arrives late (run w02, where a chain spread
from 2.2 to 6.4 um and its group came 57 ps late). The register fences are
3.0 um wide, which holds two 1.35 um scan flip-flops side by side. With the
keep-outs they leave 10.292 - 2 x 1.0 - 2 x 3.0 = 2.29 um in the middle. Each
fence shrinks inward to whole sites (2.916 to 2.970 um wide on a trial
placement with the placeholder abstract), so the slot is about 2.3 to 2.4 um.
That is as much as in 1.0, where 3.8 um fences in a 12 um channel left
2.43 um (w03).

These contents set the outline window of ``flow/partition/setup.tcl``, 128.0
to 129.72 um wide and 88.0 to 94.76 um tall. The narrowest and the shortest
outlines keep their channels at 12 um, the requirements' limit. The widest
leaves a column channel of 10.28 um, which holds the fences and keep-outs
with a clock slot of 2.28 um. The tallest leaves a row channel of 5.24 um,
which holds the two keep-outs and the control fence.

``scripts/check_floorplan.tcl`` holds the placed cluster to the following
limits, reading the widths from the flow's settings. Its bad case,
``make cluster-check-bad``, widens one fence 2 um into its slot and must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
   * - array pitch
     - 140 x 100 um, each neighbour within 0.048 um
   * - column channel
     - at least 9.944 um (two fences, two keep-outs and two 0.972 um trunk
       buffers side by side), at most 12 um
   * - row channel
     - at least 5.240 um, at most 12 um
   * - free slot between the placed fences of every column channel
     - at least 1.944 um

Strips and the array's position
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The array spans 3 x 140 + 129.708 = 549.708 um by 100 + 92.34 = 192.34 um and
is centred in the cluster, so the west and east strips are 50.146 um wide and
the north and south strips 33.83 um. The copies' lower left corners stand near
x = 50.146, 190.146, 330.146 and 470.146 um, and y = 133.83 um in row 0 and
33.83 um in row 1.

The array is centred because of the bumps. The chip's bump grid is the same as
in 1.0 (Power grid and IR drop), with bump columns at x = 0 mod 50 um from the
cluster's origin. The 140 um pitch is not a multiple of the 50 um bump
period, so each column of copies stands at its own phase to the bump columns.
Because 140 mod 50 = 40, the four column centres span 30 um of the period
wherever the array is placed. Centred, the span is symmetric about a bump
column and no column is more than 15 um from one, which is the least possible.
Moving the array toward half a pitch puts a column 20 or 25 um off. In y the
row centres stand at 80 and 180 um, halfway between a VDD and a VSS bump row,
as in 1.0.

.. list-table::
   :header-rows: 1

   * - Column
     - Copies
     - Centre
     - Nearest bump column
     - Bumps over each copy
     - Expected drop, VDD and VSS
     - Run
   * - 0
     - ``u_part0``, ``u_part4``
     - 115 um
     - 100 um, 15 um west of the centre
     - 4
     - 1.634% and 1.671%
     - c08-x35
   * - 1
     - ``u_part1``, ``u_part5``
     - 255 um
     - 250 um, 5 um west of the centre
     - 6
     - 1.444% and 1.444%
     - c08-x45
   * - 2
     - ``u_part2``, ``u_part6``
     - 395 um
     - 400 um, 5 um east of the centre
     - 6
     - 1.480% and 1.402%
     - c08-x5
   * - 3
     - ``u_part3``, ``u_part7``
     - 535 um
     - 550 um, 15 um east of the centre
     - 4
     - 1.693% and 1.597%
     - c08-x15

The expected drop is the top grid's worst static drop at a copy's supply pins
in the 1.0 run whose bump array stood the same way to its copies. Runs c08-x5
to c08-x45 are sign-off's IR check alone on the c08 layout at its workload
power, with the whole bump array moved east by 5 to 45 um
(``runs/c08_bump_phase.rst``). They move the bumps under every copy at once
and keep c08's partition, which is 138 um wide and has three bump columns over
it where columns 0 and 3 now have two, so they leave out the smaller
partition's denser power and the mix of phases along the array. On that basis
the worst column drops about 0.24% more on VDD and 0.26% more on VSS than with
aligned bumps (1.458% and 1.412%, c08), within the top's share of 2.0%. A
copy half a pitch off its bump columns dropped 1.743% and 1.715% (w03-half).
The drop measured on the built layout is in the trade table below.

Outline trade
~~~~~~~~~~~~~

The requirements ask for a partition of about 1.4:1 at 53% starting
utilization, with channels of at most 12 um. Release 1.0 tied the pitch to the
bump period, 150 x 100 um, so that every copy sat under the same bumps, and no
such outline fits that pitch. To keep the column channels within 12 um it must
be at least 138 um wide, and at 1.4:1 it is then 98.3 um tall, which leaves
1.7 um between the rows, too little for row 1's north pins and the registers
beside them. The tallest outline that keeps 4 um between the rows is 1.44:1,
and its cells fill only 48%. Release 1.0 was built at 138.0 x 88.0 um and
listed its ratio as a miss.

Release 1.1 gives up equal bumps over every copy instead, which the
requirements name only as a risk. Runs c08-x5 to c08-x45 put its cost within
the top's share before the change was made. At a 140 um pitch a 1.4:1 outline
at 53% of its core is about 129.7 um wide and leaves column channels of about
10.3 um, and every strap period of the top grid divides the pitch. With 1.0's strips the cluster would be 612 um wide
(2.35:1), so the strips widen and the cluster keeps its outline.

The table shows the trade. Utilization counts the cells, each flip-flop as its
scan twin, and the nine macros over the core. The drop is the top grid's worst
static drop at a copy's supply pins, at the workload's power.

.. list-table::
   :header-rows: 1

   * - Outline
     - Ratio
     - Pitch
     - Channels, columns and rows
     - Utilization
     - Drop at the copies, VDD and VSS
     - Built
   * - 138.0 x 88.0 um
     - 1.57:1
     - 150 x 100 um
     - 12.0 and 12.0 um
     - 52.5% (p03)
     - 1.458% and 1.412%, every copy within 0.02% (c08)
     - release 1.0
   * - 138.0 x 95.6 um
     - 1.44:1
     - 150 x 100 um
     - 12.0 and 4.4 um
     - 48.3%
     - as c08, since every copy keeps its bumps
     - no
   * - 138.0 x 98.3 um
     - 1.40:1
     - 150 x 100 um
     - 12.0 and 1.7 um
     - 46.9%
     - as c08
     - no
   * - 129.708 x 92.340 um
     - 1.405:1
     - 140 x 100 um
     - 10.29 and 7.66 um
     - 53.2% (p12, w08)
     - 1.652% and 1.640% on the worst copies, columns 3 and 0 (w08)
     - release 1.1

Data flow
~~~~~~~~~

Data flows from west to east. Row 0 is fed along the north strip and row 1 along
the south strip. A partition uses M1 to M6, so only M7 crosses a partition at
the top. The registers beside each partition stand in the channel on its west
(inputs) or east (results). The APB block and the BIST controller sit in the
north strip.

Inside a partition the band SRAM sits at the west edge. The eight banks stand on
the west half in two rows of four along the north and south edges. Their pin
edges face short channels that open onto the crossbar in the centre band, so the
512 bank bits reach the crossbar over a few microns. The sequencer sits beside
the crossbar, the lanes fill the east half and the result output sits at the
east edge. Stream pins are on the middle of the west edge and result pins on the
east edge. ``clk`` is at the middle of the north edge. The north row of
memories reaches almost to the middle, so the memory test, control and scan
pins follow ``clk`` to the east, each group over a share of the edge in
proportion to its pins.

Each memory is a ``fakeregfile_128x64``, 8.36 x 33.6 um with all its signal
pins on one long edge. The nine macros take 9 x 280.9 = 2,528 um2, about 21% of
the 129.708 x 92.340 um outline.

Power grid and IR drop
----------------------

Supply enters only from a 50 um bump array over the cluster, with rows of VDD
and VSS bumps alternating. The array is the chip's grid, unchanged from 1.0.
Its bump columns stand at x = 0 mod 50 um from the cluster's origin, its VDD
rows at y = 55, 155 and 255 um and its VSS rows at 5, 105 and 205 um, with
16 um pads. The rows repeat every 100 um, as the array pitch does, so both rows
of copies stand alike in y. The 140 um column pitch is not a multiple of the
50 um period, so each column of copies has its own bump phase and its own
bumps (Floorplan). Columns 0 and 3 stand under four bumps and columns 1 and 2
under six, and each column sees its own drop.

The partition grid has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top grid has M7 straps over the partitions and strips, and M8
and M9 straps of both nets interleaved across the whole bump period, because a
bump row of one net alone would leave the other net's straps unfed. Current
enters only at the bumps, at several points on every strap under each pad.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Period of each net
   * - M7
     - vertical
     - 0.544 um
     - 10 um
   * - M8
     - horizontal
     - 1.5 um
     - 5 um
   * - M9
     - vertical
     - 1.5 um
     - 5 um

Both periods divide the 50 um bump pitch, and each net's straps stand a
quarter period to either side of a bump column or row, so a pad covers the
same straps of its own net everywhere. VDD and VSS straps stand half a period
apart. M8 and M9 carry nothing else, so their straps are as wide as the 1 um
spacing of wide metal allows. M7 also carries the top's signals across the
partitions, so its straps stay at half the density of M8 and M9.

Every strap period also divides the array pitch of 140 x 100 um, so the top
grid feeds every copy at the same points on its M6 pins, to within the
0.024 um by which a copy can sit off the pitch. Only the bump phase differs
from copy to copy. ``make cluster-sources`` writes a table of each copy's
phase, bumps and feed points and fails when one of them differs from the plan.
Its bad case is ``make cluster-sources-bad``.

The limit is a static drop of 3% of 0.70 V (21 mV) at 1.25 times the power of
the peak workload. The drop scales with the current, so at the measured power
the budget is 3% / 1.25 = 2.4%. The drops of the two levels add, so the budget
is shared as 0.4% inside a partition and 2.0% for the top grid. The partition
share is small because the nine SRAMs, counted at 1.5 mW each, put about
2 W/mm2 into the west half of each partition, and the partition's M5 and M6
straps are short.

Because the columns no longer drop alike, the top's share must hold for the
worst column. The expected worst is 1.693% on VDD (column 3, c08-x15) and
1.671% on VSS (column 0, c08-x35). With the 1.0 partition's own 0.272% and
0.243% (w03) that is 1.965% and 1.914%, within 2.4%. Inside the smaller
partition, run w08 measures 0.217% on VDD and 0.318% on VSS, within the 0.4%
share. The built layout (w08) measures 1.652% on VDD in column 3 and 1.640%
on VSS in column 0, with columns 1 and 2 at 1.429% to 1.526%, which with the
partition's own drop gives 1.87% and 1.96%.

Timing budgets
--------------

Setup is judged at SS (0.63 V, 100 C) with 5% OCV and 33 ps of uncertainty, and
hold at SS and FF with 8 ps. The memory has only a typical view, so its
delays are derated by 10% and the setup and hold times of its inputs grow by
10% at every corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
     - Reason
   * - cluster west streams
     - 500 ps
     - 500 ps
     - the senders are in the neighbouring block
   * - cluster results
     - 
     - 555 ps
     - the consumer is across the die
   * - cluster APB
     - 4.0 ns
     - 4.0 ns
     - ``pclk`` at 10 ns
   * - every cluster port in ``shift``
     - 4.0 ns
     - 4.0 ns
     - scan at 100 MHz
   * - partition ports in ``func``
     - 389 ps (minimum 0)
     - 389 ps (minimum 0)
     - 35% of the period, so the top keeps its registers within about 30 um of
       the partition's pins
   * - partition ports in ``shift``
     - 3.5 ns
     - 3.5 ns
     - 35% of 10 ns

Every partition port is registered on the partition side, so a partition input
path is the pin-to-register wire with 1,111 - 389 - 33 = 689 ps to spare less
the setup time, and an output path is clock-to-output of the port register and
the wire to the pin. The top keeps the register beside each partition within
30 um of its pins, which leaves it the same margins on its own side.

The FP32 add loop is the tightest logic path. Placed timing at SS, with scan,
clock gates, OCV and uncertainty, must come within 5% of the period (56 ps)
before the floorplan is trusted.

Boundary hold budget
~~~~~~~~~~~~~~~~~~~~

The top is repaired and signed off with the partition's timing views, and each
view carries exactly one delay for every arc. ``write_timing_model`` takes it
from the late analysis, in which every cell pin has the larger capacitance of
its Liberty range, so the view's early clock to output is later than the
netlist's. For ``res_data[47]`` at FF, with 2.3 fF on the pin, the partition
alone reads 177.0 ps through its early path and 187.3 ps through its late one,
and the view holds 188.8 ps. Flat timing also reads the clock path inside a
copy a few ps earlier than the partition alone (168.1 ps with OCV alone,
163.2 ps in the cluster), so the two errors add.

Hold on the top's registers behind the partition outputs was read both ways on
the routed cluster of run c08 with the partition of run p03, at each corner
with that corner's view and parasitics. The 768 endpoints are the registers
that a ``res_data`` or ``cfg_rdata`` bit reaches through buffers alone:

.. list-table::
   :header-rows: 1

   * - Corner
     - Endpoints
     - View less flat slack
     - As a share of the view's arc
     - Worst flat slack
     - Worst slack through the view
   * - FF
     - 768
     - 13.7 to 22.2 ps
     - 6.5% to 9.4%
     - -13.4 ps
     - +2.1 ps
   * - SS
     - 768
     - 23.7 to 41.2 ps
     - 6.6% to 10.2%
     - -6.9 ps
     - +23.2 ps

The gap scales with the arc, so the budget is a derate. The cluster's repair
stage reads the partitions' arcs with an early derate of 0.83, 12% below the
5% OCV and 1.8% above the largest share measured, and keeps its 10 ps hold
margin for the difference between global-route and extracted wires. Sign-off
and flat timing keep the plain 5%. At FF the derate puts 147 of these
endpoints below the 10 ps margin, with 1,734 ps of delay to add between them.
Setup on these paths is not at risk, because each result and status bit goes
only to the register beside its partition.

The view's hold times at the inputs carry no OCV either. A trial repair of the
c08 layout with the output budget alone (run c08b) left every output with
hold to spare in flat timing, but one input, ``u_part5/cfg_wdata[25]``, 1.2 ps
short at FF, where the view read +7.6 ps. Across all 1,456 partition inputs
at FF the view read up to 10.1 ps better than flat timing, and up to 15.7% of
the view's hold time. The repair therefore also raises the partitions' hold
checks by an early derate of 1.18. On the trial layout this leaves 40 inputs
below the 10 ps margin, with 290 ps of delay to add between them.

.. list-table::
   :header-rows: 1

   * - Boundary
     - View less flat slack at FF
     - As a share of the view's arc
     - Repair derate, early
   * - partition outputs, clock to output
     - 13.7 to 22.2 ps
     - 6.5% to 9.4% (10.2% at SS)
     - 0.83 on delay arcs
   * - partition inputs, hold time
     - -12.7 to 10.1 ps
     - up to 15.7%
     - 1.18 on hold checks

Run c09, repaired with both derates, reads hold across the hierarchy at
+12.4 ps at SS and +5.9 ps at FF in both modes (``make flat-timing``), where
c08 read -6.9 and -13.4 ps. It added 1,395 hold buffers, against 937 in c08.
