Integrating the Iloilo-SPMV cluster
===================================

The accelerator places sixteen Iloilo-SPMV clusters, one for each HBM channel
group. A cluster (``spmv_cluster``) is a hard macro of 650 x 260 um that holds
eight copies of the partition ``spmv_partition`` (129.708 x 92.340 um) in four
columns and two rows at a pitch of 140 x 100 um, with the stream distributor,
the result merger, the APB register block and the memory test controller in
the strips around them. Band and vector streams enter on the west edge,
results leave on the east edge, and the APB port, clocks, resets and test pins
are on the north edge. The ports and registers are specified in
``doc/interface.rst``, and the design in ``doc/specification.rst``.

Every figure below names the run that gave it. Release 1.1 keeps the
cluster's outline, ports, layers and bump array and changes only the
partition's outline and the array pitch. Its partition run is p04 and its
cluster run c10. Run w03 is release 1.0's whole ``make signoff`` from a clean
checkout, whose layouts (138.0 x 88.0 um partitions at a 150 x 100 um pitch)
give SIGNOFF PASS at both levels. Figures named after w03 and earlier runs
(c08, p03) were measured on release 1.0's layouts and have not been measured
again on release 1.1's, and ``runs/`` holds the record of each.
Figures that rest on the memories' typical-only view or on the assumed memory
power of 1.5 mW a macro are estimates.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - band and vector streams
     - west
     - ``band_valid``, ``band_data``, ``vec_valid``, ``vec_data``, ``rst_n``
       in, ``band_credit``, ``vec_credit`` out
     - ``clk``
     - 500 ps
     - 500 ps
   * - results
     - east
     - ``res_valid``, ``res_data``
     - ``clk``
     - 
     - 555 ps
   * - APB3
     - north
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``presetn``
       in, ``prdata``, ``pready``, ``pslverr`` out
     - ``pclk``
     - 4.0 ns
     - 4.0 ns
   * - scan chains 0 to 7, ``func`` mode
     - north
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``clk``
     - 500 ps
     - 500 ps
   * - scan chain 8, ``func`` mode
     - north
     - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 4.0 ns
     - 4.0 ns
   * - every port, ``shift`` mode
     - 
     - 
     - ``clk`` at 100 MHz
     - 4.0 ns
     - 4.0 ns

The budgets are the specification's limits and count from the mean clock
arrival at the cluster's port registers. Every input is timed with a
``BUFx2_ASAP7_75t_R`` driving it and every output with a 5 fF load, so the
chip must drive each input at least as strongly and load each output with no
more. ``pclk`` (100 MHz) is asynchronous to ``clk`` (900 MHz). The only
crossings are inside the APB block and are bounded there, so you need no
exception between the two clocks outside the cluster.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pin placement
   * - west
     - ``band_*`` and ``vec_*`` of every partition, partitions 0 to 3 toward
       the north and 4 to 7 toward the south
   * - east
     - ``res_valid`` and ``res_data``
   * - north
     - APB, ``clk``, ``pclk``, both resets, ``test_mode``, ``scan_en``,
       ``scan_in`` and ``scan_out``, with ``clk`` at the middle of the edge

Latency, senders and the consumer
---------------------------------

Port to port, the last beat of a row group leaves the east edge exactly 17
cycles after the group's last band word was on ``band_valid`` at the west edge.
The figure is the same for every group and every one of the eight copies (run
w03, sign-off's ``+test=workload`` bench, smallest and largest latency both 17
cycles), against
the bound of 20. The vector unit downstream can therefore schedule each result
slot on a fixed latency. The cluster adds two register stages to each
direction of every stream, the same for every copy, and the partition adds 13.

The fixed latency holds when the senders keep to the following rules:

* A band sender answers each credit exactly two cycles after it is on
  ``band_credit`` at the cluster port. An earlier word waits in the partition
  and adds the difference to its group's latency. A later word holds that
  partition's schedule for a rotation of four cycles.
* A vector sender sends a job's words only after the job's ``START`` write has
  completed, against vector credits.
* The result consumer takes every beat, because the east stream has no
  backpressure.

Clock at the ports
------------------

``clk`` enters at the middle of the north edge. The cluster's timing views
carry the insertion delay to the port registers, and the port budgets count
from its mean. ``make metrics-cluster`` on the routed
cluster of run w03 gives the late arrival at the slow corner, with the
derates of the constraints:

.. list-table::
   :header-rows: 1

   * - Port registers
     - Clock
     - Registers
     - Insertion delay
     - Mean
     - Farthest from the mean of all port registers
   * - west streams
     - ``clk``
     - 1,056
     - 519.0 to 541.2 ps
     - 530.1 ps
     - 13.1 ps
   * - east results
     - ``clk``
     - 520
     - 528.9 to 540.0 ps
     - 535.3 ps
     - 7.9 ps
   * - north edge
     - ``clk``
     - 433
     - 521.4 to 541.2 ps
     - 533.0 ps
     - 10.7 ps
   * - north edge, APB
     - ``pclk``
     - 83
     - 87.5 to 91.8 ps
     - 89.5 ps
     - 2.2 ps

The mean of all ``clk`` port registers is 532.1 ps in this count (520.7 ps
in c08, where the east registers stood 35.0 ps from it). The clock check of
the w03 sign-off run, which counts 1,961 ``clk`` and 83 ``pclk`` port
registers, reads the mean arrival as 496.0 ps at SS, 369.5 ps at TT and
297.9 ps at FF for ``clk``, and 81.8, 59.1 and 47.0 ps for ``pclk``. The
farthest ``clk`` port register is 12.3 ps from the mean at SS, 17.5 ps at TT
and 24.9 ps at FF, and the farthest ``pclk`` one 1.9 to 2.1 ps.
Use these figures to balance the chip's clock to the senders'
and the consumer's registers against the cluster's.

Hold at the boundaries
----------------------

Every port has a minimum delay of 0 ps from the clock edge at the mean arrival
of the port registers (``-min 0``). An input must therefore not change before
that edge, and no output changes before it. Balance the clock of the senders'
and the consumer's registers to the mean arrivals given above.

Inside the cluster, the partitions' timing views read the early clock to
output too late and the hold times too short, because each arc holds one
figure from the late analysis without OCV. The cluster's repair therefore
works to a hold budget at the partition boundary: the partitions' delay arcs
derated to 0.83 and their hold checks to 1.18 early, against the plain 5% of
sign-off, derived in ``doc/specification.rst`` (Boundary hold budget).
``make flat-timing`` judges hold across the boundary on both netlists.

Resets and the first access
---------------------------

``rst_n`` and ``presetn`` are synchronous and active low, and each can be
asserted alone for any number of cycles of its own clock.

``rst_n`` alone
  clears every ``clk`` register. Jobs, job sets, credits, the memory test and
  words and results in flight are lost. The port registers clear at the first
  rising edge of ``clk`` with ``rst_n`` low, and the cluster takes no word and
  drives no credit or result until two cycles after ``rst_n`` rises. Reset the
  band and vector senders together with ``rst_n``, because the credits that the
  cluster has given are gone. After the reset the partitions return their
  1,024 vector credits each, one a cycle. An APB access to a ``clk`` register
  that is pending when ``rst_n`` falls ends with ``pslverr``, and accesses to
  ``clk`` registers are refused for up to 64 ``clk`` cycles plus three ``pclk``
  cycles (about 100 ns) after ``rst_n`` rises. ``ID`` is always readable.

``presetn`` alone
  clears the ``pclk`` side of the APB block. Jobs and streams run on. An access
  in flight takes effect at most once, and whether it took effect is free. The
  first access after ``presetn`` rises waits with ``pready`` low until the
  crossing is idle.

After both resets, or after ``rst_n`` alone, bring the cluster up in this
order:

#. Release ``presetn`` and ``rst_n``, in either order.
#. Read ``CLUSTER_STATUS`` until bits 7:0 are all 1, and repeat a read that
   ends with ``pslverr`` in the first 100 ns after ``rst_n`` rises. The bits
   rise once every partition has returned its vector credits, about 1,024
   ``clk`` cycles after the reset.
#. Run the memory test, if required (below).
#. Write each partition's ``NEXT_GROUPS`` and offsets and then its ``START``.
#. Send each job's vector words once its ``START`` has completed, and answer
   the band credits.

Memory test
-----------

The memory test runs March C- on all 72 memories at once, started over APB.

#. Check that every partition is idle: ``CLUSTER_STATUS`` bits 7:0 all 1.
#. Write 1 to bit 0 of ``BIST_START``. The write ends with ``pslverr``, and
   changes nothing, when a partition is not idle or a test already runs.
#. Poll ``CLUSTER_STATUS`` until bit 9 (done) is 1. Bit 8 is 1 while the test
   runs.
#. Read bit 10 (failed). When it is 1, ``BIST_FAIL0`` to ``BIST_FAIL2`` give
   the failed memories. Memory ``m`` is memory ``m mod 9`` of partition
   ``m div 9``, where memory 0 is the staging memory and memory ``1+b`` is
   window bank ``b``.

While the test runs, every partition refuses ``START`` with ``pslverr`` and
discards vector words, setting ``STATUS.VEC_ERROR``. The test overwrites the
memories, which hold no live data when every partition is idle.

``make bist-netlist`` runs this procedure on the routed cluster netlist with
the routed partition netlist in every copy and the memory model, without
delays. On the netlists of run w03 every memory passes. The test
holds ``bist_mode`` at every partition for 1,296 ``clk`` cycles and ends
1,326 ``clk`` cycles (148 ``pclk`` cycles) after the ``BIST_START`` write
begins, inside the 1,280 to 1,500 cycles that ``doc/interface.rst`` states.
The first poll that saw done ended 154 ``pclk`` cycles after the write. Its
bad case gives one bit of window bank 2 in ``u_part5`` a stuck value, and the
test then reports memory 48 alone.

Power
-----

The cluster draws 223.2 mW at the peak workload (run w03, sign-off power of
the final netlist at TT, ``clk`` at 1.111 ns, counted over the steady window of
``+test=workload`` from 20,643 to 49,335 ns). The workload is a 27-diagonal band
with random data, with every partition streaming and refill active.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Run
   * - eight partitions, 25.29 mW each
     - 202.3 mW
     - w03
   * - of which the memories, 13.58 mW in each partition (estimate)
     - 108.6 mW
     - w03
   * - top's own cells (the cluster less its partitions), of which the
       clock tree draws 5.9 mW
     - 20.9 mW
     - w03
   * - cluster
     - 223.2 mW
     - w03

The memory power is the specification's assumed 1.5 mW a macro, because the
kit's view of the memory has only placeholder power tables, so the partition
and cluster figures are estimates. Activity comes from a run without cell delays, so
glitch power is left out. The grid is sized for 1.25 times this power,
279.0 mW.

Layers and supply
-----------------

The cluster's signals use M1 to M7, and M8 and M9 carry only the supply. Inside
the partitions signals and supply stay on M1 to M6, so at the top only M7
crosses a partition. The cluster's LEF blocks every layer up to M7 and has its
supply pins on M9. Keep chip-level signals above the cluster off M8 and M9
inside its outline.

The top grid has M7 straps of 0.544 um every 10 um a net, and M8 and M9 straps
of 1.5 um every 5 um a net, with the two nets interleaved. Current enters only
at the bumps. On release 1.0's layout the static drop at the workload's
power is 1.457% on VDD and 1.410% on VSS in the top and 0.272% and 0.243%
inside a partition (run w03), 1.73% in all against 3% / 1.25 = 2.4%. On
release 1.1's layout the drop in the top differs from one column of copies to
the next (Bump plan), and inside a partition run p04 gives 0.494% on VDD and
0.413% on VSS, over the partition's 0.4% share at one clock buffer. That miss is
open (``signoff/pending``).

Bump plan
---------

Supply enters only from the chip's bump array. The IR figures of runs w03 and
c10 assume the following array over the cluster, the same in releases 1.0 and
1.1. Positions are from the cluster's origin, its lower left corner, with the
cluster placed R0.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - pitch
     - 50 um in x and in y
   * - columns
     - x = 0, 50, ... 650 um (14 columns)
   * - first VDD bump
     - (0, 55) um
   * - VDD rows
     - y = 55, 155 and 255 um
   * - VSS rows
     - y = 5, 105 and 205 um
   * - alternation
     - by row: each row of bumps is one net, and VDD and VSS rows alternate,
       so each net repeats every 50 um along a row and every 100 um across rows
   * - pad
     - 16 x 16 um, centred on the bump
   * - feed points
     - three M9 straps of the bump's net under each pad, each fed at three
       points 5.33 um apart, nine for each pad and fewer where the pad
       crosses the outline
   * - bumps over the outline
     - 84, 42 of each net, with 312 feed points for each net (w03, on the
       same outline and top grid)

The bumps on the cluster's edges (the columns at x = 0 and 650 um and the rows
at y = 5 and 255 um) also feed the neighbouring clusters. The IR figure
counts each of them as feeding only the straps under the part of its pad that
lies inside the outline, so the chip's array must continue across the
cluster's edges without a gap.

The partition pitch of 140 um is not a multiple of the 50 um bump period, so
each column of copies stands at its own phase to the bump columns and under
its own bumps. The array is centred in the cluster, which keeps every column
within 15 um of a bump column. The copies of row 0 have their lower edge at
y = 133.83 um and those of row 1 at 33.83 um, so both rows stand alike, with
VDD bumps 21.17 um and VSS bumps 71.17 um above each copy's lower edge. The
positions below are nominal, and a copy can sit up to 0.024 um off them
because copies snap to the track grid. A bump counts as over a copy when its
centre is inside the copy's outline. The bump columns at x = 50 and 600 um
stand 0.146 um outside columns 0 and 3, more than a copy can move when it
snaps.

.. list-table::
   :header-rows: 1

   * - Column
     - Copies
     - Left edge
     - Nearest bump column
     - Bump columns, from the copy's left edge
     - Bumps over each copy
   * - 0
     - ``u_part0``, ``u_part4``
     - 50.146 um
     - 100 um, 15 um west of the centre
     - 49.854 and 99.854 um
     - 4
   * - 1
     - ``u_part1``, ``u_part5``
     - 190.146 um
     - 250 um, 5 um west of the centre
     - 9.854, 59.854 and 109.854 um
     - 6
   * - 2
     - ``u_part2``, ``u_part6``
     - 330.146 um
     - 400 um, 5 um east of the centre
     - 19.854, 69.854 and 119.854 um
     - 6
   * - 3
     - ``u_part3``, ``u_part7``
     - 470.146 um
     - 550 um, 15 um east of the centre
     - 29.854 and 79.854 um
     - 4

Every strap period of the top grid divides the array pitch, so the grid feeds
every copy at the same points on its M6 pins, and only the bumps above differ.
The drop expected for each column, from release 1.0's runs with the bump array
moved, is derived under Floorplan in ``doc/specification.rst``. The worst is
1.693% on VDD in column 3 and 1.671% on VSS in column 0, within the top's
share of 2.0%. The drop of each column has not been measured on the 1.1
layout yet.

``flow/cluster/bumps.tcl`` (``make cluster-sources``) lays out the array at
the phase above and writes the feed points for ``signoff/cluster_sources.toml``,
a bump map and a table of each copy's phase, bumps and feed points. It fails
when a copy's phase, bumps or feed points differ from the plan. Its bad case
is ``make cluster-sources-bad``, which must fail.

The cluster is 260 um tall, which is not a multiple of the 100 um period
across rows. Place every cluster with its origin at a multiple of 50 um in x
and of 100 um in y, for example at a vertical pitch of 300 um, so that each
one sees the same bumps as the signed-off cluster. A cluster stacked directly
above another at 260 um would sit 60 um off the bump rows. Mirroring about the
y axis keeps the plan, because the bump columns and the array are both
symmetric about the cluster's middle. A cluster mirrored about the x axis sees
VDD and VSS swapped unless its origin is moved to 50 mod 100 um in y.

The drop was also computed with the bump array moved, on release 1.0's layout,
where every copy sat under the same bumps. Each case is sign-off's IR check
alone at the same power, with the feed points drawn again under each pad of
the moved array in the same way. ``make cluster-ir-moved`` runs it on the
routed cluster (``BUMPS_MOVE_X`` and ``BUMPS_MOVE_Y`` in um, one row in y by
default):

.. list-table::
   :header-rows: 1

   * - Bump array
     - VDD
     - VSS
     - Worst copy, VDD and VSS
     - Run
   * - as planned
     - 1.457% (10.20 mV)
     - 1.410% (9.87 mV)
     - u_part0 and u_part4
     - w03
   * - moved 50 um in y (VDD and VSS swapped)
     - 1.510% (10.57 mV)
     - 1.464% (10.25 mV)
     - u_part1 and u_part0
     - w03-swap
   * - moved 25 um in x (half a pitch)
     - 1.743% (12.20 mV)
     - 1.715% (12.01 mV)
     - u_part0 and u_part2
     - w03-half

On that layout every copy stayed within 0.03% of the worst copy in each case.
On release 1.1's layout a move in x changes the phase of every column, and
half a pitch puts the farthest column 20 um off a bump column. The moved cases
have not been run on release 1.1's layout, and a cluster placed off the plan
is not the cluster that was signed off.

Open items
----------

Run w03, a whole ``make signoff`` from a clean checkout, gives SIGNOFF PASS
at both levels, and ``make flat-timing``, the scan shift simulations, the
memory test on the netlists, the IR maps and the cluster's metrics pass. One
listed miss remains, in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Run
   * - partition outline ratio (``make metrics-partition``)
     - 1.568:1 (138.024 x 88.020 um) against about 1.4:1. The bump period fixes
       the pitch at 150 x 100 um and the channels may be at most 12 um wide.
       The trade is tabulated under Floorplan in ``doc/specification.rst``.
     - p01, the same outline in p03

Views
-----

``make handoff`` collects the hand-off views in ``build/handoff/`` after
``make signoff``, and writes ``MANIFEST`` with the size, SHA-256, run and
commit of every file. Give the run's name as ``HANDOFF_RUN``. It then loads
every LEF in OpenROAD and every Liberty file in OpenSTA once, and fails when
one does not load.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cluster/spmv_cluster.gds``
     - the cluster's layout, with the eight partitions and their memories
   * - ``cluster/spmv_cluster.lef``
     - abstract, with every layer up to M7 blocked and the supply pins on M9
   * - ``cluster/spmv_cluster_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF, each written with one corner loaded and
       without the port driver
   * - ``cluster/spmv_cluster.v``
     - the routed netlist, with the partitions as cells
   * - ``cluster/spmv_cluster_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics of the top
   * - ``cluster/spmv_cluster.func.sdc``, ``.shift.sdc``
     - constraints by mode
   * - ``partition/spmv_partition.gds``, ``.lef``, ``_slow.lib``,
       ``_typical.lib``, ``_fast.lib``
     - the partition's layout, abstract and timing views
   * - ``partition/spmv_partition.v``, ``_SS.spef``, ``_TT.spef``,
       ``_FF.spef``, ``.func.sdc``, ``.shift.sdc``
     - the partition's netlist, parasitics and constraints
   * - ``ir/``
     - the static IR maps of both nets at the peak workload, for each level
   * - ``MANIFEST``
     - the list of files above, with the run and commit of each

The cluster's timing views leave out paths inside the partitions, and each
arc holds one delay, written without the 5% OCV. Setup and hold at the ports
therefore read better through the views than in flat timing, and the early
clock to output reads later. The table compares a few port arcs of the w03
views with flat timing of the same layout (``scripts/handoff/port_arcs.py``).
Negative setup and positive hold figures are the requirement at the port.

.. list-table:: Port arcs of the cluster's timing view against flat timing (ps)
   :header-rows: 1

   * - Arc
     - Corner
     - View
     - Flat
     - Flat less view
   * - clk to res_data[0], early
     - SS
     - 604.6
     - 543.0
     - -61.6
   * - clk to res_data[0], late
     - SS
     - 610.5
     - 626.7
     - +16.2
   * - clk to res_data[511], early
     - SS
     - 628.1
     - 563.8
     - -64.3
   * - clk to res_data[511], late
     - SS
     - 633.5
     - 650.5
     - +17.0
   * - band_data[0] setup to clk
     - SS
     - -167.8
     - -131.2
     - +36.6
   * - band_data[0] hold to clk
     - SS
     - 248.4
     - 283.5
     - +35.1
   * - vec_data[511] setup to clk
     - SS
     - -240.2
     - -207.7
     - +32.5
   * - vec_data[511] hold to clk
     - SS
     - 294.2
     - 326.4
     - +32.2
   * - pclk to prdata[0], early
     - SS
     - 212.4
     - 181.1
     - -31.3
   * - pclk to prdata[0], late
     - SS
     - 223.3
     - 220.6
     - -2.7
   * - clk to res_data[0], early
     - FF
     - 360.4
     - 326.8
     - -33.6
   * - clk to res_data[0], late
     - FF
     - 360.7
     - 372.1
     - +11.4
   * - clk to res_data[511], early
     - FF
     - 381.6
     - 345.3
     - -36.3
   * - clk to res_data[511], late
     - FF
     - 382.4
     - 394.7
     - +12.3
   * - band_data[0] setup to clk
     - FF
     - -160.7
     - -139.7
     - +21.0
   * - band_data[0] hold to clk
     - FF
     - 189.4
     - 210.5
     - +21.1
   * - vec_data[511] setup to clk
     - FF
     - -196.3
     - -177.0
     - +19.3
   * - vec_data[511] hold to clk
     - FF
     - 224.9
     - 244.9
     - +20.0
   * - pclk to prdata[0], early
     - FF
     - 118.3
     - 101.7
     - -16.6
   * - pclk to prdata[0], late
     - FF
     - 118.5
     - 118.4
     - -0.1

Time the cluster flat for sign-off: link ``spmv_partition.v`` into every copy
and read its SPEF once per copy, as ``make flat-timing`` does. If you time it
by its views, add 40 ps to the setup and hold requirements of the inputs, and
take the early clock to output 70 ps earlier than the view's.

Test
----

Hold ``test_mode`` and ``scan_en`` at 0 in functional operation. In ``shift``
mode both are 1, ``clk`` runs at 100 MHz and the chains shift from ``scan_in``
to ``scan_out``. Chains 0 to 7 are in the ``clk`` domain and run through chain
``k`` of every partition in turn and then the top's own flip-flops. Chain 8 is
in the ``pclk`` domain. The scan shift simulation of the w03 netlists passes on
all nine chains (4,364 to 4,404 flip-flops, and 83).
