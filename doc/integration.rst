Integrating the Iloilo-SPMV cluster
===================================

The accelerator places sixteen Iloilo-SPMV clusters, one for each HBM channel
group. This guide tells you what the cluster needs from the chip around it. The
ports and registers are specified in ``doc/interface.rst``, and the design in
``doc/specification.rst``.

Views
-----

``make partition-abstract`` writes the partition's abstract into
``build/partition/abstract/``: a LEF with its signal pins on the west, east and
north edges and its supply pins on M6, and Liberty for the slow, typical and
fast corners. Each Liberty file is written in a session with only its own
corner loaded, from an SDC without a driving cell, so that the fast view carries
the fast corner's clock to output.

``make handoff``, after ``make signoff``, collects the cluster's views in
``build/handoff/``, with a SHA-256 list of every file:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cluster/spmv_cluster.gds``
     - the cluster's layout, with the eight partitions and their memories
   * - ``cluster/spmv_cluster.lef``
     - abstract, with every layer up to M7 blocked and the supply pins on M9
   * - ``cluster/spmv_cluster_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views, each written with one corner loaded
   * - ``cluster/spmv_cluster.v``
     - the routed netlist, with the partitions as cells
   * - ``cluster/spmv_cluster_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics of the top
   * - ``cluster/spmv_cluster.func.sdc``, ``.shift.sdc``
     - constraints by mode
   * - ``partition/``
     - the same views of ``spmv_partition``
   * - ``ir/``
     - the static IR maps of both nets at the peak workload, for each level

The cluster's timing views leave out paths inside the partitions. For timing
across the hierarchy, link ``spmv_partition.v`` into every copy and read its
SPEF once per copy, as ``make flat-timing`` does.

Placement and supply bumps
--------------------------

The cluster is 650 x 260 um. Supply enters only from the 50 um bump
array, with rows of VDD and VSS bumps alternating. Bump columns lie at
``x = 0 mod 50 um`` and VDD rows at ``y = 55 mod 100 um`` from the cluster's
origin, with VSS rows 50 um above each VDD row. The IR figure was computed with
the bumps in exactly this phase. The bumps on the cluster's edges (the columns
at x = 0 and 650 um, and the rows at y = 5 and 255 um) are shared with the
neighbouring clusters, and the IR figure counts them as feeding the straps
under the part of their pads inside the outline, so the chip's bump array must
continue across the cluster's edges without a gap.

The cluster is 260 um tall, which is not a multiple of the 100 um bump period
across rows. Place every cluster with its origin at a multiple of 50 um in x
and of 100 um in y, so that each one sees the same bumps as the signed-off
cluster. A cluster stacked directly above another at a pitch of 260 um would
sit 60 um off the bump rows, and its IR drop would no longer be the one signed
off.

The top grid has straps of both nets on M8 and M9 across the whole bump period,
and the cluster's signals stay on M1 to M7. Keep chip-level signals above the
cluster off M8 and M9 inside its outline.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``band_*`` and ``vec_*`` of every partition, partitions 0 to 3 toward
       the north and 4 to 7 toward the south
   * - east
     - ``res_valid`` and ``res_data``
   * - north
     - APB, ``clk``, ``pclk``, both resets, ``test_mode``, ``scan_en``,
       ``scan_in`` and ``scan_out``, with ``clk`` at the middle of the edge

Timing
------

The cluster's port budgets are those of the specification's limits.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - west streams and ``rst_n``
     - 500 ps
     - 500 ps
   * - ``res_valid``, ``res_data``
     - 
     - 555 ps
   * - APB and ``presetn``
     - 4.0 ns of ``pclk``
     - 4.0 ns of ``pclk``
   * - every port in ``shift``
     - 4.0 ns
     - 4.0 ns

Budgets count from the mean clock arrival at the port registers. ``pclk`` is
asynchronous to ``clk``. The only crossings are inside the APB block and are
bounded there, so you need no exception between the two clocks outside the
cluster.

Senders and the consumer
------------------------

A band sender must answer each credit exactly two cycles after it sees it at the
cluster port to keep the fixed latency of 17 cycles port to port. A vector
sender may send a job's words only after the job's ``START`` write has
completed. The result consumer has no backpressure and must take every beat.
Both senders must be reset together with ``rst_n``, because a reset clears the
credits that the cluster has given.

Reset and test
--------------

``rst_n`` and ``presetn`` are synchronous and active low. Hold ``test_mode`` and
``scan_en`` at 0 in functional operation. In ``shift`` mode both are 1, ``clk``
runs at 100 MHz and the chains shift from ``scan_in`` to ``scan_out``. Chains 0
to 7 are in the ``clk`` domain and chain 8 in the ``pclk`` domain.
