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

Every figure below names the run that gave it. Release 1.1 keeps the cluster's
outline, ports, layers and bump array and changes only the partition's outline
and the array pitch. Its whole ``make signoff``, run w08, gives SIGNOFF PASS
at both levels, and every script of ``make signoff`` passes. One project check
that ``make signoff`` does not run misses on w08's layout, as listed under
Open items. Run w03 is release 1.0's whole ``make signoff``, whose layouts
(138.0 x 88.0 um partitions at a 150 x 100 um pitch) also give SIGNOFF PASS at
both levels. Figures named after w03 and earlier runs (c08, p03) were measured
on release 1.0's layouts and have not been measured again on release 1.1's,
and ``runs/`` holds the record of each. Figures that rest on the memories'
typical-only view or on the assumed memory power of 1.5 mW a macro are
estimates.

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
w08, sign-off's ``+test=workload`` bench, smallest and largest latency both 17
cycles), against the bound of 20. The vector unit downstream can therefore schedule each result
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
from its mean. ``make metrics-cluster`` on the routed cluster of run w08
gives the late arrival at the slow corner, with the derates of the
constraints:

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
     - 515.4 to 538.4 ps
     - 526.9 ps
     - 18.4 ps
   * - east results
     - ``clk``
     - 520
     - 503.9 to 515.7 ps
     - 509.4 ps
     - 16.1 ps
   * - north edge
     - ``clk``
     - 433
     - 505.3 to 535.5 ps
     - 516.3 ps
     - 15.5 ps
   * - north edge, APB
     - ``pclk``
     - 83
     - 87.2 to 92.6 ps
     - 89.8 ps
     - 2.7 ps

The mean of all ``clk`` port registers is 520.0 ps in this count. The clock
check of the w08 sign-off run, which counts 1,961 ``clk`` and 83 ``pclk``
port registers, reads the mean arrival as 481.8 ps at SS, 359.7 ps at TT and
290.7 ps at FF for ``clk``, and 82.1, 59.5 and 47.3 ps for ``pclk``. The
farthest ``clk`` port register is 19.3 ps from the mean at SS, 24.6 ps at TT
and 28.9 ps at FF, and the farthest ``pclk`` one 2.4 to 2.9 ps.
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
  ``clk`` registers are still refused after ``rst_n`` rises, for as long as
  ``doc/interface.rst`` (Resets) states. ``ID`` is always readable.

``presetn`` alone
  clears the ``pclk`` side of the APB block. Jobs and streams run on. An access
  in flight takes effect at most once, and whether it took effect is free. The
  first access after ``presetn`` rises waits with ``pready`` low until the
  crossing is idle.

After both resets, or after ``rst_n`` alone, bring the cluster up in this
order:

#. Release ``presetn`` and ``rst_n``, in either order.
#. Read ``CLUSTER_STATUS`` until bits 7:0 are all 1, and repeat a read that
   ends with ``pslverr`` in the first 100 ns after the later of the two
   releases. The bound of the refusal for each order of the releases is
   given in ``doc/interface.rst`` (Resets). The bits rise once every partition
   has returned its vector credits, about 1,024 ``clk`` cycles after the
   reset.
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
delays. On the netlists of run w08 every memory passes. The test
holds ``bist_mode`` at every partition for 1,296 ``clk`` cycles and ends
1,326 ``clk`` cycles (148 ``pclk`` cycles) after the ``BIST_START`` write
begins, inside the 1,280 to 1,500 cycles that ``doc/interface.rst`` states.
The first poll that saw done ended 154 ``pclk`` cycles after the write. Its
bad case gives one bit of window bank 2 in ``u_part5`` a stuck value, and the
test then reports memory 48 alone.

Power
-----

The cluster draws 226.9 mW at the peak workload (run w08, sign-off power of
the final netlist at TT, ``clk`` at 1.111 ns, counted over the steady window of
``+test=workload`` from 20,643 to 49,335 ns). The workload is a 27-diagonal band
with random data, with every partition streaming and refill active.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Run
   * - eight partitions, 25.65 mW each
     - 205.2 mW
     - w08
   * - of which the memories, 13.50 mW in each partition (estimate)
     - 108.0 mW
     - w08
   * - top's own cells (the cluster less its partitions)
     - 21.7 mW
     - w08
   * - cluster
     - 226.9 mW
     - w08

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
the next (Bump plan), at most 1.652% on VDD and 1.640% on VSS (run w08), and
inside a partition run w08 gives 0.217% on VDD and 0.318% on VSS, within the
partition's 0.4% share. The worst copy totals 1.87% on VDD and 1.96% on VSS.

Bump plan
---------

Supply enters only from the chip's bump array. The IR figures of runs w03,
c10 and w08 assume the following array over the cluster, the same in releases
1.0 and 1.1. Positions are from the cluster's origin, its lower left corner, with the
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
     - 84, 42 of each net, with 312 feed points for each net (w08)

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
share of 2.0%. On the 1.1 layout (run w08) the worst copies drop 1.652% on
VDD (``u_part3``, column 3) and 1.640% on VSS (``u_part0``, column 0), and
the copies of columns 1 and 2 between 1.429% and 1.526%. Each copy's drop is
tabulated in ``runs/w08_whole_signoff.rst``.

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

Run w08, release 1.1's whole ``make signoff``, gives SIGNOFF PASS at both
levels, and ``make flat-timing``, the scan shift simulations, the memory test
on the netlists, the IR maps and the metrics of both levels pass.
``signoff/pending`` holds one row, ``cluster-check``. On w08's placement,
``make cluster-check``, which ``make signoff`` does not run, finds one stage
register 31.4 um from its pin (``u_part2/res_valid``) against the project's
30 um rule for the partition's port budget. The register reads the pin
through an AND3, which the cluster's pin-order step does not follow, so the
placer left it at the far end of its fence. The path passes ``make
flat-timing`` with 804.3 ps of setup and 102.0 ps of hold at SS (w08). The
weaknesses that remain without a missed target (the tap delay chains and their
hold buffers, the repair's estimate of the long top-level wires, the surviving
mutants and the APB master that drops an access) are listed in the README.

Views
-----

``make handoff`` collects the hand-off views in ``build/handoff/`` after
``make signoff``, and writes ``MANIFEST`` with the size, SHA-256, run and
commit of every file. Give the run's name as ``HANDOFF_RUN``. It then loads
every LEF in OpenROAD, every Liberty file in OpenSTA and each of the
cluster's SDC files in OpenSTA with the cluster's netlist, once each, and
fails when one does not load or when a constraint is dropped while an SDC
is read.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cluster/spmv_cluster.gds``
     - the cluster's layout, with the eight partitions and their memories
   * - ``cluster/spmv_cluster.lef``
     - abstract, with every layer up to M7 blocked and the supply pins on M9
   * - ``cluster/spmv_cluster_slow_early.lib``, ``_slow_late.lib``,
       ``_typical_early.lib``, ``_typical_late.lib``, ``_fast_early.lib``,
       ``_fast_late.lib``
     - timing views at SS, TT and FF, an early and a late view at each
       corner, each written in a session of its own with one corner loaded
       and without the port driver
   * - ``cluster/spmv_cluster.v``
     - the routed netlist, with the partitions as cells
   * - ``cluster/spmv_cluster_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics of the top
   * - ``cluster/spmv_cluster_slow.func.sdc``, ``_slow.shift.sdc``,
       ``_typical.func.sdc``, ``_typical.shift.sdc``, ``_fast.func.sdc``,
       ``_fast.shift.sdc``
     - constraints by corner and mode, with the port budgets' clock
       reference resolved to numbers (below)
   * - ``partition/spmv_partition.gds``, ``.lef``, ``_slow.lib``,
       ``_typical.lib``, ``_fast.lib``
     - the partition's layout, abstract and timing views
   * - ``partition/spmv_partition.v``, ``_SS.spef``, ``_TT.spef``,
       ``_FF.spef``, ``.func.sdc``, ``.shift.sdc``
     - the partition's netlist, parasitics and constraints; its constraints
       still take their clock reference from the sign-off tool and read only
       where it is installed
   * - ``ir/``
     - the static IR maps of both nets at the peak workload, for each level
   * - ``MANIFEST``
     - the list of files above, with the run and commit of each

Early and late views
~~~~~~~~~~~~~~~~~~~~

A Liberty arc holds one figure, and flat timing gives a port two: at SS,
``clk`` to ``res_data[0]`` is 543.0 ps early and 626.7 ps late. A chip's hold
check needs the early figure and its setup check the late one, so each corner
has two views. Each view is written from its own analysis of the routed
cluster with the constraints' OCV, cells and nets derated 0.95 early and
1.05 late, and with the clock propagated, so that every arc counts the
cluster's clock insertion delay from the ``clk`` or ``pclk`` port:

* the early view's clock to output is the earliest arrival, and the late
  view's the latest;
* both views hold the same setup and hold requirements, each from its own
  side of the analysis: setup is the late data against the early capture
  clock, and hold the early data against the late capture clock, each with
  the register's check time and without clock uncertainty;
* a clock-to-output table reads the analysis's arrival at a 5 fF load on the
  port, the load of the budgets, and follows the driver's slope at other
  loads;
* the clock tree arcs give the insertion delay to the nearest partition's
  clock pin early and to the farthest's late.

The partitions enter that analysis as their abstracts, so the arcs whose
paths meet a partition, ``scan_in[0]`` to ``scan_in[7]``, are taken from
flat timing of both netlists instead.

Read the two views of a corner as the min and the max library of that
corner, for example in OpenSTA:

.. code-block:: tcl

   read_liberty -corner slow -min spmv_cluster_slow_early.lib
   read_liberty -corner slow -max spmv_cluster_slow_late.lib
   # or: define_scene ... -liberty_min {... spmv_cluster_slow_early.lib}
   #                    -liberty_max {... spmv_cluster_slow_late.lib}
   set_timing_derate -cell_delay -early 1.0 [get_cells <cluster instances>]
   set_timing_derate -cell_delay -late 1.0 [get_cells <cluster instances>]

The min analysis then reads the early view's clock to output and hold
requirements, and the max analysis the late view's clock to output and setup
requirements. In a tool without ``-min`` and ``-max`` reading, pair the two
views for its min and max analyses in its own way. Never read one view for
both: at SS the late view's ``clk`` to ``res_data[0]`` is 626.7 ps and the
early view's 543.0 ps.

The views carry the OCV in their arcs, so exempt the cluster's instances
from the chip's derate, as above. With the chip's 5% on them, the pair reads
``clk`` to ``res_data[0]`` at 515.8 and 658.1 ps instead. Time the chip with
propagated clocks: with an ideal clock OpenSTA takes the clock tree arcs'
insertion delay off every clock to output, and that delay is the
partitions' and not the port registers', so the early ``res_data[0]`` would
read 300.4 ps.

Port arcs against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make port-arcs`` (``scripts/handoff/port_arcs.py``) compares every arc of
every view with flat timing of the same layout: both netlists with their
parasitics, as ``make flat-timing`` reads them, with the constraints'
derates. It reads each view alone and both views of a corner as a
``-min`` and ``-max`` pair, and fails when a view reads better than flat
timing by more than 1 ps: an early clock to output later than flat timing's
earliest, a late one earlier than its latest, or a setup or hold requirement
smaller than flat timing's. It also fails when a view, an arc or a figure is
missing. Its bad case, ``make cluster-views-bad``, writes one view a corner
the 1.0 way and must be refused.

On the w08 layout, all 16,626 arcs of the six views read within 0.01 ps of
flat timing, and the pair reads each side's own figures. Views written the
1.0 way read up to 72.8 ps better on the same layout (the early clock to
output of ``vec_credit[4]`` at SS), and the check refuses them. Negative setup and positive hold
figures are the requirement at the port. Each row of the first table takes
the view that the chip reads for it, and the worse of the rise and the fall.

.. Generated by scripts/handoff/port_arcs.py from build/handoff/cluster, build/signoff/cluster/layout/final.v and build/signoff/partition/layout/final.v.

.. list-table:: Port arcs of the cluster's timing views against flat timing, w08 layout (ps)
   :header-rows: 1

   * - Arc
     - Corner
     - View
     - Flat
     - Flat less view
   * - clk to res_data[0], early
     - SS
     - 546.8
     - 546.8
     - +0.0
   * - clk to res_data[0], late
     - SS
     - 631.2
     - 631.2
     - +0.0
   * - clk to res_data[511], early
     - SS
     - 524.1
     - 524.1
     - +0.0
   * - clk to res_data[511], late
     - SS
     - 607.5
     - 607.5
     - +0.0
   * - band_data[0] setup to clk
     - SS
     - -177.7
     - -177.7
     - +0.0
   * - band_data[0] hold to clk
     - SS
     - 301.3
     - 301.3
     - +0.0
   * - vec_data[511] setup to clk
     - SS
     - -74.0
     - -74.0
     - +0.0
   * - vec_data[511] hold to clk
     - SS
     - 241.2
     - 241.2
     - +0.0
   * - pclk to prdata[0], early
     - SS
     - 179.9
     - 179.9
     - +0.0
   * - pclk to prdata[0], late
     - SS
     - 219.1
     - 219.1
     - +0.0
   * - clk to res_data[0], early
     - TT
     - 409.0
     - 409.0
     - +0.0
   * - clk to res_data[0], late
     - TT
     - 467.9
     - 467.9
     - +0.0
   * - clk to res_data[511], early
     - TT
     - 400.5
     - 400.5
     - +0.0
   * - clk to res_data[511], late
     - TT
     - 461.1
     - 461.1
     - +0.0
   * - band_data[0] setup to clk
     - TT
     - -169.2
     - -169.2
     - +0.0
   * - band_data[0] hold to clk
     - TT
     - 255.2
     - 255.2
     - +0.0
   * - vec_data[511] setup to clk
     - TT
     - -104.6
     - -104.6
     - +0.0
   * - vec_data[511] hold to clk
     - TT
     - 209.6
     - 209.6
     - +0.0
   * - pclk to prdata[0], early
     - TT
     - 130.2
     - 130.2
     - +0.0
   * - pclk to prdata[0], late
     - TT
     - 154.1
     - 154.1
     - +0.0
   * - clk to res_data[0], early
     - FF
     - 329.0
     - 329.0
     - +0.0
   * - clk to res_data[0], late
     - FF
     - 374.1
     - 374.1
     - +0.0
   * - clk to res_data[511], early
     - FF
     - 330.0
     - 330.0
     - +0.0
   * - clk to res_data[511], late
     - FF
     - 377.8
     - 377.8
     - +0.0
   * - band_data[0] setup to clk
     - FF
     - -157.7
     - -157.7
     - +0.0
   * - band_data[0] hold to clk
     - FF
     - 227.7
     - 227.7
     - +0.0
   * - vec_data[511] setup to clk
     - FF
     - -116.8
     - -116.8
     - +0.0
   * - vec_data[511] hold to clk
     - FF
     - 193.1
     - 193.1
     - +0.0
   * - pclk to prdata[0], early
     - FF
     - 101.2
     - 101.2
     - +0.0
   * - pclk to prdata[0], late
     - FF
     - 117.8
     - 117.8
     - +0.0

.. list-table:: Largest amount by which a view reads better than flat timing, w08 layout (ps)
   :header-rows: 1

   * - View
     - Quantity
     - Arcs
     - Largest
     - Arc
   * - SS early
     - early clock to output
     - 579
     - +0.0
     - clk to band_credit[0], early
   * - SS early
     - setup
     - 1096
     - +0.0
     - band_data[246] setup to clk
   * - SS early
     - hold
     - 1096
     - +0.0
     - band_data[468] hold to clk
   * - SS late
     - late clock to output
     - 579
     - +0.0
     - clk to band_credit[0], late
   * - SS late
     - setup
     - 1096
     - +0.0
     - band_data[246] setup to clk
   * - SS late
     - hold
     - 1096
     - +0.0
     - band_data[468] hold to clk
   * - TT early
     - early clock to output
     - 579
     - +0.0
     - clk to band_credit[0], early
   * - TT early
     - setup
     - 1096
     - +0.0
     - band_data[374] setup to clk
   * - TT early
     - hold
     - 1096
     - +0.0
     - vec_data[322] hold to clk
   * - TT late
     - late clock to output
     - 579
     - +0.0
     - clk to res_data[344], late
   * - TT late
     - setup
     - 1096
     - +0.0
     - band_data[374] setup to clk
   * - TT late
     - hold
     - 1096
     - +0.0
     - vec_data[322] hold to clk
   * - FF early
     - early clock to output
     - 579
     - +0.0
     - clk to band_credit[0], early
   * - FF early
     - setup
     - 1096
     - +0.0
     - band_data[381] setup to clk
   * - FF early
     - hold
     - 1096
     - +0.0
     - vec_data[301] hold to clk
   * - FF late
     - late clock to output
     - 579
     - +0.0
     - clk to band_credit[0], late
   * - FF late
     - setup
     - 1096
     - +0.0
     - band_data[381] setup to clk
   * - FF late
     - hold
     - 1096
     - +0.0
     - vec_data[301] hold to clk

The views leave out the paths inside the cluster. For sign-off across the
boundary, time the cluster flat: link ``spmv_partition.v`` into every copy
and read its SPEF once per copy, as ``make flat-timing`` does.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The constraints in ``constraints/`` take the port budgets' clock reference
from the sign-off tool (``at_mean_arrival``), which is not handed off.
``make cluster-handoff-sdc`` writes them again from the final layout, one
file for each corner and mode, with propagated clocks and the constraints'
derates, driver and load. It resolves the reference to numbers: an input
delay becomes the budget plus the clock's arrival at the reference register,
and an output delay the budget less it, early for ``-min`` and late for
``-max``, as the timer applies a reference pin. The register is the one that
sign-off takes at that corner, so the numbers differ by corner. Use the file
of the corner that you time. A second session reads each file back on the
layout, and every port path must keep the constraints' slack: all 3,350 do,
within 0.001 ps, at every corner and in both modes (run w08).

.. list-table:: The clock's arrival at the reference registers, run w08 (ps)
   :header-rows: 1

   * - Corner
     - ``clk`` early
     - ``clk`` late
     - ``pclk`` early
     - ``pclk`` late
   * - SS
     - 446.56
     - 516.97
     - 74.35
     - 89.81
   * - TT
     - 335.54
     - 383.77
     - 54.19
     - 64.69
   * - FF
     - 271.04
     - 310.29
     - 43.36
     - 51.31

Each file names its register in its head. Read it with ``spmv_cluster.v``,
the partition's view of the same corner and the kit's libraries of that
corner. ``make handoff`` loads each file so and fails on any warning while
it is read, since OpenSTA drops a constraint whose object it cannot find
with no more than a warning. The files leave out the memories' own 10%
derate, because the memories sit inside the partitions. The partition's
constraints are still handed off as written and take their reference from
the sign-off tool, so they are not loaded.

Test
----

Hold ``test_mode`` and ``scan_en`` at 0 in functional operation. In ``shift``
mode both are 1, ``clk`` runs at 100 MHz and the chains shift from ``scan_in``
to ``scan_out``. Chains 0 to 7 are in the ``clk`` domain and run through chain
``k`` of every partition in turn and then the top's own flip-flops. Chain 8 is
in the ``pclk`` domain. The scan shift simulation of the w08 netlists passes on
all nine chains (4,380 to 4,404 flip-flops, and 83).
