Design review
=============

The plan was reviewed before design work started, and again each time the
architecture changed. Each finding below names the case that fails, its
severity, the fix now in the design (or the reason for none) and the test or
run that covers it. Test names are bench runs (``partition:`` or ``cluster:``
followed by the run's plusarg) or sign-off checks.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A sender holding 128 band credits fills staging during the stagger's
       first rotations, and the backlog of six words never drains, so every
       later group leaves 19 cycles after its word (24 port to port).
     - high
     - Band credits are granted ``BAND_LOOKAHEAD`` cycles before issue, only
       for positions whose vector words are in the window, with at most
       ``BAND_LIMIT`` outstanding (default 8, the round trip plus two).
     - ``partition:workload`` and ``cluster:workload`` latency against the
       goals, ``partition:senders``
   * - R2
     - Single-slot skips at ``D = 27`` while the window fills let the four
       slots restart in one rotation, after which groups finish on consecutive
       cycles and eight beats fall due in four cycles.
     - high
     - Every hold stops all slots for a whole rotation, and a job issues
       nothing until the window holds every word of its first four row groups.
     - ``partition:senders`` (throttled refill), the bench's five-cycle group
       spacing check and the RTL's staging order assertion
   * - R3
     - Back-to-back jobs over the same rows place the second job's first word
       on a slot that the first job still reads, so two groups take the next
       iterate silently, and retiring stops.
     - high
     - Refill words go to a free-running slot pointer in arrival order, each
       job has its own base slot, and words retire job by job.
     - ``partition:backtoback`` at offsets of -2,000 and +2,000, the RTL's
       live-slot assertion
   * - R4
     - Changing an offset of the running job, or starting the memory test
       during a job, corrupts results with no error.
     - medium
     - Active and queued job sets, refusal of every write to the active set
       and of a second start, and refusal of a test start unless every
       partition is idle.
     - ``partition:config``, ``cluster:apb``, ``cluster:bist``
   * - R5
     - After a ``clk`` reset alone, a request still high from before the reset
       is taken as a new one and the access repeats on reset registers.
     - medium
     - Four-phase handshakes, the ``clk`` side acts only on a request seen low
       since its reset, and a pending access ends with ``pslverr``.
     - ``cluster:reset_clk``, ``cluster:reset_pclk``
   * - R6
     - With the whole IR budget split 1.6% and 0.8% and bump columns of one
       net, the top grid drops about 1% more than its share.
     - medium
     - M8 and M9 straps of both nets across the whole bump period, sources on
       every strap under each pad, and the split moved to 0.4% for the
       partition and 2.0% for the top.
     - sign-off ``ir`` at both levels with the bump sources
   * - R7
     - At an outline of 150 x 100 um the channels are 0 um wide and cannot
       hold the port registers beside each partition.
     - medium
     - Outline window 138 to 143 by 88 to 96 um, which keeps every channel at
       4 um or more.
     - ``scripts/check_floorplan.tcl`` (channel widths)
   * - R8
     - At ``D = 27`` with offsets to 1,961, a 1,920-row job measured from its
       first issue reaches only 3,740 multiply-accumulates per 1,000 cycles.
     - medium
     - Throughput is measured from the first result to the last, the warm-up
       is reported as ``warmup_cycles``, and the workload has 3,840 rows a
       partition.
     - ``partition:workload``, ``cluster:workload``
   * - R9
     - With 4,160 rows and an offset of +2,000, the last group asks for a word
       past the job's last value, which is never sent.
     - low
     - The second word is needed only when the column is not a multiple of
       four.
     - ``partition:lastcol`` with exactly ``W`` refill words
   * - R10
     - The cluster is 260 um tall and the bump rows repeat every 100 um, so a
       cluster placed above another sits on shifted bumps.
     - low
     - The integration notes give the bump phase at the cluster's origin and
       ask for clusters at multiples of 100 um in y.
     - ``doc/integration.rst``, the bump sources of the IR run

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``rst_n`` low for four ``clk`` cycles between two ``pclk`` edges is never
       seen by a synchronizer of ``rst_n``, so a pending access waits for an
       acknowledge that the reset erased, and the bus hangs.
     - medium
     - A ``clk`` reset sets a flag that stays set until the ``pclk`` side has
       acknowledged it, and a pending access ends with ``pslverr``.
     - ``cluster:reset_clk`` (short reset between ``pclk`` edges)
   * - S2
     - With job B queued, writing job C's offsets lands in B's table with no
       error, and B runs with C's offsets.
     - medium
     - Every write to the ``NEXT_`` set is refused from ``START`` until the
       queued job becomes active.
     - ``partition:config``, ``cluster:apb``
   * - S3
     - An idle partition's sender holds all 1,024 vector credits and may
       prefetch during the memory test, whose writes then destroy the words.
     - medium
     - Vector words may only follow a completed ``START``, a test start is
       refused while a job is active or queued, job starts are refused during
       the test, and a word that arrives during the test is discarded with its
       credit returned and ``VEC_ERROR`` set.
     - ``partition:bist``, ``cluster:bist``
   * - S4
     - A band sender that answers three cycles early has its words wait in
       staging, so groups leave in cycle 16 (21 port to port).
     - medium
     - The fixed latency is promised only to a sender that answers in exactly
       ``BAND_LOOKAHEAD - 2`` cycles, and an earlier word adds the difference
       to its group's latency. ``doc/interface.rst`` states both.
     - ``partition:senders`` (early sender, latency grows by the difference)
   * - S5
     - A refill word one cycle late delays a band credit by one cycle, the
       band word then misses its issue slot, and the group leaves in cycle 16.
     - medium
     - The credit stage holds whole rotations for a missing vector word and the
       issue stage replays the hold, so each word still arrives two cycles
       before its issue.
     - ``partition:senders`` (throttled refill, latency still within 14)

Changes made during design
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan's small result queue can never hold an entry. Groups finish at
       least five cycles apart by the stagger, holds only spread them, and each
       group needs two beats, so a queue would be logic that no input reaches.
     - low
     - The queue is not built, and the two output beats are driven directly
       from the lane output register.
     - the RTL's assertion that no group arrives while a beat is pending, the
       bench's five-cycle spacing check
   * - D2
     - At global route of the cluster (run c05), the register request from the
       shared stage in the middle of the north strip to the stage beside the
       farthest row 1 copy missed setup by 409 ps. The request fans out to all
       eight copies, and its route must go round the partitions.
     - high
     - Register requests and memory test commands take a third stage, above
       each copy's column in the north strip, and responses, status and fail
       bits take a third stage back. Streams are unchanged.
     - cluster bench (all runs), run c06
   * - D3
     - Flat timing of run c08 with p03 missed hold by 13.4 ps at FF on
       ``u_part6/res_data[47]`` into the result stage beside it, where the
       cluster's sign-off through the partition's fast view read +2.8 ps. The
       view holds one clock to output for each arc, from the late analysis
       (188.8 ps against an early 177.0 ps inside the partition), and flat
       timing reads the copy's own clock path 4.9 ps earlier than the partition
       alone. Across the 768 result and register-read bits the view read 6.5%
       to 10.2% of the arc later than flat timing.
     - medium
     - A boundary hold budget: the cluster's repair derates the partitions'
       delay arcs to 0.83 and their hold checks to 1.18 early, while sign-off
       keeps 5% (specification, Boundary hold budget). A trial with the output
       budget alone (c08b) left one input 1.2 ps short, which the check
       derate covers.
     - ``make flat-timing``, run c09

Review of the changed plan
--------------------------

The specification and interface, with the credit and issue stages, the pushed
offset table, the refusals of the second review and the dropped result queue,
were reviewed again against the requirements and these two documents alone.
The cases were worked by hand and with small cycle simulations of the
schedule.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A credit counts as outstanding from its grant until its word is
       captured, seven cycles at ``T = 6``. A limit of 6 then holds the
       schedule after every six grants, and a partition issues 0.6 words a
       cycle.
     - high
     - ``BAND_LIMIT`` defaults to 8, equal to ``BAND_LOOKAHEAD``, and the
       interface states that a limit below ``T + 2`` lowers the throughput.
     - ``partition:workload`` and ``cluster:workload`` throughput against the
       goals
   * - C2
     - A ``rst_n`` of one or two cycles reaches the partitions two cycles
       late, so stale credits and half result groups leave the cluster after
       the senders have left reset, and the vector sender ends up with 1,025
       credits.
     - high
     - The outbound stages (credits, results, register responses) are held
       clear while ``rst_n`` or either of its delayed copies is low.
     - ``cluster:reset_clk`` (one-cycle reset in mid-traffic)
   * - C3
     - A reset that falls after the ``clk`` side has acknowledged an access
       lets the access end without ``pslverr``, and a stale acknowledge of the
       reset flag can clear a second flag before the ``pclk`` side sees it,
       which hangs the bus.
     - medium
     - The interface states that an access already acknowledged may end
       either way, with its read data. The held response is not cleared by the
       reset, the flag is cleared only by an acknowledge seen low since the
       flag was set, and the request synchronizer does not count its own reset
       value as a request seen low.
     - ``cluster:reset_clk``
   * - C4
     - The specification put vector word ``w`` at slot ``base + w``, but a
       job's first word is ``floor(o_0/4)``, which is negative for a negative
       first offset.
     - medium
     - The specification now gives ``base + w - floor(o_0/4)``, as the RTL
       implements.
     - ``partition:workload``, ``partition:backtoback``
   * - C5
     - A cluster sender one cycle slower than 2 cycles has every eighth word
       late, holds the schedule and raises latency to 16 at the partition.
     - low
     - None. The fixed latency is promised to a sender that answers in exactly
       2 cycles, and a slower one may raise ``BAND_LOOKAHEAD`` by one and see
       14 cycles at the partition. The interface states the rule.
     - ``partition:senders`` (slow sender)
   * - C6
     - The cluster's ``rst_n`` and the partition's minimum port delays were
       missing from the budget table.
     - low
     - ``rst_n`` has the west streams' 500 ps in the locked limits and the
       SDC, and the partition's minimum port delays are 0, which is
       pessimistic for hold.
     - sign-off ``sdc`` and ``constrained`` at both levels
   * - C7
     - Clusters stacked at a pitch of 260 um sit at different bump phases.
     - low
     - As R10, the integration notes ask for cluster origins on the bump grid.
     - ``doc/integration.rst``
   * - C8
     - A write of 1 to an error bit of ``STATUS`` in the cycle in which a new
       error sets it had no stated outcome.
     - low
     - The interface states the outcome in pin cycles: an error caused in the
       cycle after the write's ``cfg_valid``, or later, sets the bit again.
     - ``partition:protocol``

These cases were also worked and held: the band word
order for ``D`` of 5 and 6 with ``G`` from 1 to 9, the result spacing with holds
and across job boundaries (a minimum gap of 5 over 3,000 random job
sequences, so the dropped queue is not needed), a late refill word and a late
band word, the first-four-groups rule across a job boundary, the window depth
(a worst live span of 1,005 slots against the 1,006 derived), the memory test
rules, ``presetn`` alone, the register refusals, the floorplan sizes and the
recomputed budgets.

Review of the third register stage
----------------------------------

Change D2 was reviewed against the requirements, the specification and the
interface alone, with cycle simulations of the cluster RTL around a stand-in
partition. No fault was found in these cases:

* A register write and read to each partition. The response returns two
  cycles later than before, and the ``clk`` side waits for ``cfg_done`` with
  no fixed count, with the address and data held from the accept.
* A memory test. The last read reaches the partition three cycles after it
  leaves the controller, its fail bit returns 14 cycles after it, and the
  controller takes the bits after 16. The test ends 1,298 cycles after its
  start, inside the 1,280 to 1,500 of the interface.
* A job start right after a memory test. ``bist_mode`` and the request pass
  the same stages, so their order is kept.
* ``rst_n`` alone for 1, 2, 3 and 5 cycles during a register access or a
  memory test, and ``presetn`` alone during an access. No stale response,
  status or fail bit reaches the ``clk`` side, and the pending access ends
  with ``pslverr``.
* A start on a stale idle bit. A late idle can only refuse a start, and the
  next access comes at least 36 cycles after a ``cfg_done``.

Two margins are noted. The memory test has two cycles to spare, so another
stage on either path, or a longer compare in the partition, must raise the
controller's wait, whose counter already reaches its largest value at 16. The
stand-in partition dropped ``sts_idle`` with the ``cfg_done`` of a start, which
the interface does not state.

Review of the release 1.1 outline
---------------------------------

The change to a 1.4:1 partition on a 140 x 100 um pitch (Floorplan in
``doc/specification.rst``) was reviewed against the requirements, the plan and
the release 1.0 documents and scripts. The cases were recomputed by hand, and
no flow was run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - With the planned outline of about 129.7 um, a column channel is
       10.3 um wide. Two 3.8 um register fences and two 1.0 um keep-outs take
       9.6 um of it, and about 0.8 um is left after snapping, over the 42 um
       beside the stream pins. The channel's clock trunk drop and tap
       (0.97 um buffers) and their delay chains are pushed about 21 um along
       the channel, and in w02 a chain spread from 2.2 to 6.4 um came 57 ps
       late.
     - medium
     - The fences narrow to 3.0 um, which still holds two 1.35 um scan
       flip-flops side by side, and each channel's width follows from its
       contents. The outline window is 128.0 to 129.72 um wide, so a column
       channel holds the fences, the keep-outs and a clock slot of at least
       2.28 um. The built outline, 129.708 um wide (p04), leaves a
       10.292 um channel and a slot of about 2.3 to 2.4 um once the fences
       shrink to whole sites, against the 1.944 um of two trunk buffers side
       by side.
     - ``scripts/check_floorplan.tcl`` (channel widths and the free slot)
       with its bad case ``make cluster-check-bad``, and
       ``make metrics-cluster`` on the routed cluster of run w08: channels
       10.260 to 10.308 um, every port-register group within 18.4 ps of the
       mean (PASS)
   * - V2
     - At SS, flat timing reads ``clk`` to ``res_data[0]`` at 543.0 ps early
       and 626.7 ps late. One arc cannot be at most 543.0 ps for the chip's
       hold check and at least 626.7 ps for its setup check, even with the
       chip's 5% OCV on it (at most 571.6 ps, at least 596.9 ps).
     - medium
     - The cluster has an early and a late timing view at each corner, read
       with ``-min`` and ``-max``, and each is compared with flat timing of the
       same layout.
     - the port-arc table of ``doc/integration.rst``, made by
       ``scripts/handoff/port_arcs.py``, which fails when a view reads better
       than flat timing, and its bad case on a view written as in 1.0
   * - V3
     - The bump phase was taken from the middle of a copy, which at the new
       pitch gives x = 15.0 mod 50 um and moves the array off the chip's bump
       map. ``flow/cluster/bumps.tcl`` then stops, because ``u_part1`` sees
       bumps at local x 24.9, 74.9 and 124.9 um and ``u_part0`` at 14.8,
       64.8 and 114.8 um. Columns 0 and 3 stand under four bumps and columns
       1 and 2 under six.
     - low
     - The bump array stays at the chip's phase, with columns at x = 0 mod
       50 um and the first VDD bump at (0, 55) um. The rule that every copy
       sees the same bumps becomes a table of each copy's phase, bumps and
       feed points, checked against the plan.
     - ``make cluster-sources`` and its bad case ``make cluster-sources-bad``,
       the drop of each copy in the IR maps of run w08 (worst column 1.652%
       VDD and 1.640% VSS)

These cases were also worked on the planned outline and held: the
utilization, the fit of the memories in the west half, the pin count of
every edge, the strap periods of 10 and 5 um, which divide 140 um, the worst
column's drop of 1.693% in the top and 0.272% in the partition, and the
latency wires, which are about 11 um shorter than in 1.0.
