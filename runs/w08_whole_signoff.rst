w08: the whole run on the derated memory checks
===============================================

``make signoff`` (``scripts/signoff_all.sh``) on a fresh clone of commit
``ee6dbb3`` with an empty build folder linked under ``/var/cache``. It carries
the derate of the memories' setup and hold times (``cebb002``) and the
partition's hold margin of 25 ps (``ee6dbb3``), and otherwise the flow of
w04 to w06 with the cluster's slew margin of 55% (``7928b31``). The run
started at 01:15:02 UTC. The landing checks ran beside it on a fresh clone
of ``68d56aa`` from 01:55 to 02:20 UTC (14 passed, 0 failed), and the
partition's release run on three threads beside the cluster's flow.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Started (UTC)
     - Time
     - Verdict
   * - ``partition-layout`` (``make partition-gds partition-abstract partition-picture``)
     - 01:15:02
     - 3,023 s
     - passed
   * - ``partition-signoff`` (``signoff run signoff/partition.toml --record -j 3``)
     - 02:05:25
     - 1,124 s
     - passed, SIGNOFF PASS
   * - ``cluster-sources``
     - 02:05:25
     - 83 s
     - passed
   * - ``xcheck`` (four-state reset check on the RTL)
     - 02:24:09
     - 44 s
     - passed
   * - ``xcheck-netlist`` (the same on the partition's final netlist)
     - 02:24:53
     - 36 s
     - passed
   * - ``scan-shift`` (the partition's final netlist)
     - 02:25:29
     - 15 s
     - passed
   * - ``metrics-partition``
     - 02:25:44
     - 27 s
     - passed
   * - ``ir-maps-partition``
     - 02:26:11
     - 4 s
     - passed
   * - ``cluster-layout`` (``make cluster-gds cluster-views cluster-picture``)
     - 02:06:48
     - 
     - stopped at 06:00 in the final stage

Partition
---------

The 25 ps margin makes the tree stage's hold repair insert 5,745 buffers
(w07: 2,576, w04: 2,856), and the global route's estimate reads setup +5.0 ps
and hold +25.0 ps at the fast corner. The partition grows from 31,262 to
34,082 cells and from 4,059.6 to 4,272.1 um2 of cells, and its power in the
workload window from 25.276 to 25.649 mW. The tool's own lines::

   figures: ... synth_cells=28300 die_area_um2=11977 core_area_um2=11739
     cell_area_um2=4272.1 wire_length_um=1.6057e+05 power_mw=25.649
     period_ns=1.111 setup_slack_ns=0.070572 hold_slack_ns=0.012796
     timed_endpoints=16700 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS partition: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record

The worst hold is still the path of w07, ``scan_in[0]`` into
``u_sequencer/u_issue/read_address[12]``, now at +12.8 ps at FF in both
modes. The mutant check names the four survivors of the locked bench that
w04 named, partition mutants 9 and 19 of the first draw and 90 and 108 of the
control draw.

The memory inputs, worst check of the nine memories on the sign-off
parasitics (``runs/excerpts/memory_pins.txt``):

.. list-table::
   :header-rows: 1

   * - Layout and constraints
     - Setup and hold time
     - Setup slack, SS
     - Hold slack, SS
     - Hold slack, FF
   * - w04, before the derate
     - 50 ps
     - +176.88 ps
     - +48.63 ps
     - +13.17 ps
   * - w04, derated
     - 55 ps
     - +171.88 ps
     - +43.63 ps
     - +8.17 ps
   * - w08, before the derate
     - 50 ps
     - +182.14 ps
     - +73.50 ps
     - +22.48 ps
   * - w08, derated (sign-off)
     - 55 ps
     - +177.14 ps
     - +68.50 ps
     - +17.48 ps

The project's scripts on the partition::

   metrics: PASS start_utilization: 53.20% (cells 3716.8 um2, 9 memories 2528.1 um2, core 11738.6 um2), 53% within 1 point
   metrics: PASS outline_ratio: 1.405:1 (129.708 x 92.340 um), about 1.4:1 within 2%
   metrics: PASS slvt_share: 0.00% (0 of 34082 cells), at most 32%
   scan_shift: PASS: 8 chains of 466, 465, 465, 465, 464, 464, 465, 467 flops
   ir_maps: VDD: worst drop 1.519 mV (0.217% of 0.70 V) at (37.75, 31.05) um on clkbuf_4_3_0_clk_regs/VDD, 75005 points
   ir_maps: VSS: worst drop 2.223 mV (0.318% of 0.70 V) at (116.21, 27.54) um on clkbuf_leaf_109_clk_regs/VSS, 75005 points

Partition release run
---------------------

``signoff run signoff/partition.toml --release -j 3 --out
build/release_runs/partition`` from the project's own work tree at
``68d56aa``, with ``build`` linked to this run's build folder and
``runs/signoff.csv`` as this run's ``--record`` wrote it. It ran from 02:32
to 02:51 UTC beside the cluster's flow::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Cluster layout so far
---------------------

Synthesis to detailed placement took 5 minutes and the tree stage 4 (02:06
to 02:16 UTC). The global-route stage took 3,539 s and ended at 03:15 with no
overflow, 1,365 slew and capacitance buffers in 749 nets (w04: 1,284 in 729)
and 3,423 hold buffers (w04: 2,297), whose repair took 2,195 s of the stage.
The partition's views changed with its layout, and its boundary paths now
need more hold at the top::

   [INFO RSZ-0038] Inserted 1365 buffers in 749 nets.
       final |       0 |    3423 |            0 |    +0.2% |  10.008 |   0.000 | u_distributor/u_slice3/u_west/vec_data_out[29]$_DFF_P_/D

The first detailed route took 54.5 minutes (w04: 38) and ended at 44 markers
(w04: 38), with a peak of 22.3 GB. The routed clock trim then took the
groups from 446.7 to 496.7 ps to within 2.8 ps early and 8.2 ps late of the
median target of 481.6 ps (w04: one group 18.1 ps late)::

   flow: clock trim 3: groups from 2.8 ps early to 8.2 ps late, 0 buffers swapped, 0 added or removed

The repair on a fresh global route at the 55% slew margin found 1,604 slew
violations, resized 568 cells and inserted 2,214 buffers in 1,348 nets (w05,
on w04's placement: 1,625, 576 and 2,301 in 1,385), moved no cell more than
13.7 um, and left setup at +22.5 ps and hold at +10.0 ps on the estimate
(w05: -25.6 and +10.0 ps), with 670 hold buffers and a third pass of 40
buffers in 40 nets. Its stage was saved at 04:49 UTC.

The whole route of the repaired placement took about 60 minutes and ended
at 0 markers, with a peak of 33.9 GB. The threshold swap found no path within
10 ps of its limit, so the routed database stands as the repair left it::

   flow: router markers after the repair: 0
   flow: 0 cells swapped to a faster flavour, 0 of them undone for hold

The run was stopped at 06:00 UTC in the final stage, before the cluster's
GDS, views and sign-off, at the end of the machine's working period. Every
stage up to the repair and its route is saved, and ``make signoff`` on the
same clone and build folder takes the run on from the final stage. On this
machine the whole run needs about 6.5 hours (partition 50 minutes, cluster
flow about 4 hours, cluster sign-off about 50 minutes and the checks after
it), so a run from an empty build folder must span two working periods.
