w04: the first whole ``make signoff`` at the 140 x 100 um pitch
===============================================================

``make signoff`` (``scripts/signoff_all.sh``) on a fresh clone of commit
``d585d0d`` with an empty build folder linked under ``/var/cache``. The run
started at 01:10:57 UTC. It builds the partition of run p12 and the cluster of
run c11 again from the sources and takes the cluster on through its repair
stage, final, GDS, views and sign-off, which c11 had not reached.

Beside this run, the machine ran the partition's release run (below) on three
threads from 02:18 to 02:35 UTC. The flows repeat exactly at their fixed
thread counts: the partition's final netlist and DEF equal p12's byte for
byte, and the cluster's tree stage inserted the same 3,165 hold buffers as
c11.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Started (UTC)
     - Time
     - Verdict
   * - ``partition-layout`` (``make partition-gds partition-abstract partition-picture``)
     - 01:10:57
     - 2,737 s
     - passed
   * - ``partition-signoff`` (``signoff run signoff/partition.toml --record -j 3``)
     - 01:56:34
     - 897 s
     - passed, SIGNOFF PASS
   * - ``cluster-sources``
     - 01:56:34
     - 74 s
     - passed
   * - ``xcheck`` (four-state reset check on the RTL)
     - 02:11:31
     - 42 s
     - passed
   * - ``xcheck-netlist`` (the same on the partition's final netlist)
     - 02:12:13
     - 29 s
     - passed
   * - ``scan-shift`` (the partition's final netlist)
     - 02:12:42
     - 12 s
     - passed
   * - ``metrics-partition``
     - 02:12:54
     - 21 s
     - passed
   * - ``ir-maps-partition``
     - 02:13:15
     - 2 s
     - passed
   * - ``cluster-layout`` (``make cluster-gds cluster-views cluster-picture``)
     - 01:57:48
     - 12,701 s
     - passed
   * - ``scan-shift-cluster``
     - 05:29:29
     - 542 s
     - passed
   * - ``bist-netlist``
     - 05:38:31
     - 284 s
     - passed
   * - ``bist-netlist-bad``
     - 05:43:15
     - 274 s
     - passed (the stuck bit fails memory 48 alone)
   * - ``cluster-signoff`` (``signoff run signoff/cluster.toml --record -j 11``)
     - 05:29:29
     - 2,974 s
     - **failed**, SIGNOFF FAIL on electrical alone
   * - ``flat-timing``
     - 06:19:03
     - 606 s
     - passed
   * - ``metrics-cluster``
     - 06:29:09
     - 36 s
     - passed
   * - ``ir-maps-cluster``
     - 06:29:45
     - 6 s
     - passed

Partition half
--------------

Every figure equals run p12's.

The tool's own lines::

   signoff 1.6d: partition (block, asap7)
   figures: ... synth_cells=28300 die_area_um2=11977 core_area_um2=11739
     cell_area_um2=4059.6 wire_length_um=1.5833e+05 power_mw=25.276
     period_ns=1.111 setup_slack_ns=0.05373 hold_slack_ns=0.008876
     timed_endpoints=16700 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS partition: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record

The project's scripts on the partition::

   metrics: PASS start_utilization: 53.20% (cells 3716.8 um2, 9 memories 2528.1 um2, core 11738.6 um2), 53% within 1 point
   metrics: PASS outline_ratio: 1.405:1 (129.708 x 92.340 um), about 1.4:1 within 2%
   metrics: PASS outline_window: 129.708 x 92.340 um, window 128.00 to 129.72 by 88.00 to 94.76 um
   metrics: PASS slvt_share: 0.00% (0 of 31262 cells), at most 32%
   xcheck: PASS
   scan_shift: PASS: 8 chains of 466, 465, 465, 466, 463, 464, 465, 467 flops
   ir_maps: VDD: worst drop 1.592 mV (0.227% of 0.70 V) at (17.20, 32.67) um on u_window/g_bank\[4\].u_bank/u_write_gate/u_icg/VDD, 72229 points
   ir_maps: VSS: worst drop 2.262 mV (0.323% of 0.70 V) at (43.69, 30.24) um on clkbuf_4_2_0_clk_regs/VSS, 72229 points

``make metrics-partition``, which failed in w03 on the outline ratio
(1.568:1), passes.

Partition release run
---------------------

``signoff run signoff/partition.toml --release -j 3 --out
build/release_runs/partition`` from the project's own work tree at
``d585d0d``, with ``build`` linked to this run's build folder and
``runs/signoff.csv`` taken from this run's ``--record``, so that the lock and
the record are compared. It ran from 02:18 to 02:35 UTC::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock's three items now include the locked bench. The mutant check passes
its bars, and names the four partition mutants that survive the locked bench
(9 and 19 of the first draw, 90 and 108 of the control draw), listed in the
README.

Cluster sources
---------------

``make cluster-sources`` writes each copy's bump phase and feed points and
holds them to the plan::

   bumps: u_part0 column 0 row 0 at (50.160, 133.824), phase x  15.014 y  24.994, bumps 2 VDD 2 VSS, feed points 221 VDD 221 VSS
   bumps: u_part1 column 1 row 0 at (190.128, 133.824), phase x   4.982 y  24.994, bumps 3 VDD 3 VSS, feed points 221 VDD 221 VSS
   bumps: u_part2 column 2 row 0 at (330.144, 133.824), phase x  -5.002 y  24.994, bumps 3 VDD 3 VSS, feed points 221 VDD 221 VSS
   bumps: u_part3 column 3 row 0 at (470.160, 133.824), phase x -14.986 y  24.994, bumps 2 VDD 2 VSS, feed points 221 VDD 221 VSS
   bumps: u_part4 column 0 row 1 at (50.160, 33.840), phase x  15.014 y  25.010, bumps 2 VDD 2 VSS, feed points 221 VDD 221 VSS
   bumps: u_part5 column 1 row 1 at (190.128, 33.840), phase x   4.982 y  25.010, bumps 3 VDD 3 VSS, feed points 221 VDD 221 VSS
   bumps: u_part6 column 2 row 1 at (330.144, 33.840), phase x  -5.002 y  25.010, bumps 3 VDD 3 VSS, feed points 221 VDD 221 VSS
   bumps: u_part7 column 3 row 1 at (470.160, 33.840), phase x -14.986 y  25.010, bumps 2 VDD 2 VSS, feed points 221 VDD 221 VSS
   bumps: feed points of every copy within 0.032 um of u_part0's, tolerance 0.048 um
   bumps: every copy matches the plan within 0.048 um
   cluster-sources: signoff/cluster_sources.toml matches the floorplan

Cluster layout
--------------

The cluster flow took 3 h 32 min on 10 threads (w03: 3 h 46 min with other
runs beside it). Up to its first detailed route it repeats run c11 to the
digit: the tree stage inserted 3,165 hold buffers, the global-route stage
ended with no overflow, setup -19.0 ps and hold +2.6 ps after repair (1,284
slew buffers, 2,297 hold buffers), and the first detailed route ended its
eighth pass at 38 markers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Time
   * - synthesis to detailed placement (in ``cluster-sources``, then placement)
     - 02:01
     - about 5 min
   * - clock tree
     - 02:04
     - 3 min
   * - global route with repair
     - 02:48
     - 44 min
   * - first detailed route
     - 03:26
     - 38 min (peak 22.6 GB)
   * - clock trim on the routed wires
     - 03:29
     - 2 min
   * - repair on a fresh global route
     - 03:55
     - 26 min
   * - whole route again
     - 05:02
     - 67 min (peak 42.0 GB)
   * - threshold swap, final, GDS
     - 05:11
     - 9 min
   * - views (early and late at SS, TT and FF) and picture
     - 05:29
     - 18 min

The clock trim on the routed wires::

   flow: routed groups from 471.5 to 513.3 ps, aiming at 495.2 ps
   flow: clock trim 1: groups from 23.7 ps early to 18.1 ps late, 24 buffers swapped, 6 added or removed
   flow: clock trim 4: groups from 3.0 ps early to 18.1 ps late, 0 buffers swapped, 0 added or removed

The group left 18.1 ps late is ``clk_partition5``, which has no delay chain to
shorten (the listed weakness of the trim's median target; w03: 15.3 ps).

The repair stage's fresh global route had no overflow and read setup
-29.8 ps and hold -16.8 ps under the boundary hold budget. Repair added 909
slew and capacitance buffers (w03: 1,078), one buffer and five resizes for
setup and 1,113 hold buffers (w03: 782), and left -1.8 ps of setup and
+10.0 ps of hold on the global routes::

   final |       0 |       5 |        1 |      0 |     1 |    +0.0% |   -1.792 |    -8209.4 |       -3.9 |     21 | u_distributor/u_slice7/u_west/vec_credit_out$_SDFF_PN0_/D
   final |       0 |    1113 |            0 |    +0.1% |  10.002 |   0.000 | u_distributor/u_slice0/u_west/band_data_out[2]$_DFF_P_/D

The whole route then took 67 minutes and ended with ``Number of violations
= 0`` after 4 markers had stood for several passes. On the extracted wires
the swap step found no path under its 10 ps margin and swapped no cell::

   worst slack max 37.7
   worst slack min -8.9
   flow: 0 cells swapped to a faster flavour, 0 of them undone for hold

and the same session's slew report named the two pins that sign-off fails
below::

   u_distributor/u_slice6/u_near/vec_data_out[17]$_DFF_P_/D  320.00  356.06  -36.06 (VIOLATED)
   place11716/A                          320.00  336.14  -16.14 (VIOLATED)

The flow reports them but does not stop on them. The final report reads
setup +44.0 ps and hold +0.85 ps at both corners.

The views stage wrote the early and late view of each corner from its own
analysis with the 5% OCV::

   flow: the writer's 5542 port tables are the nominal analysis within 0.001 ps
   flow: timing view build/handoff/cluster/spmv_cluster_slow_early.lib, early, 6708 tables from the analysis with derates 0.95 and 1.05
   partition_arcs: slow early: 32 tables from flat timing, largest change +44.3 ps (scan_in[6] setup_rising rise_constraint)

Cluster sign-off
----------------

``signoff run signoff/cluster.toml --record -j 11`` from 05:29:29 to 06:19:03
(2,974 s). Every check passes but one. The tool's own lines::

   FAIL  electrical   7 of 13 items passed, 106 s
           fail slew/func/SS: 2 pins over; worst u_distributor/u_slice6/u_near/vec_data_out[17]$_DFF_P_/D 0.3561 ns (at most 0.32), place11716/A 0.3361 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst u_distributor/u_slice6/u_near/vec_data_out[17]$_DFF_P_/D 0.3437 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst u_distributor/u_slice6/u_near/vec_data_out[17]$_DFF_P_/D 0.338 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 106 s
   PASS  lvs          7 of 7 items passed, 599 s
   PASS  ir           2 of 2 items passed, 2091 s
   PASS  routing      6 of 6 items passed, 2365 s
   PASS  mutants      2 of 2 items passed, 2385 s
   PASS  drc          3 of 3 items passed, 2868 s
           note: the deck ran on 338 of the die's 1690 windows; --seed draws others
           note: 438061 markers lie in 18 rules that stock blocks break too, and are not judged
   figures: ... synth_cells=12774 die_area_um2=1.69e+05 core_area_um2=1.6687e+05
     cell_area_um2=4968.4 wire_length_um=9.4802e+05 power_mw=223.45
     period_ns=1.111 setup_slack_ns=0.036577 hold_slack_ns=0.002857
     timed_endpoints=25922 exceptions=10 excepted_endpoints=320
   SIGNOFF FAIL cluster (not signed off): 27 passed; failed: electrical; not
     applicable: lock, frozen, antenna, rebuilt, faults, record

The shift mode fails on the same pins. The IR items::

   drop/VDD  1.6281 % (at most 2), 11.4 mV at u_part3 (535.014, 179.948)
   drop/VSS  1.6157 % (at most 2), 11.3 mV at u_part0 (115.014, 179.564)

The worst VDD drop is in column 3 and the worst VSS drop in column 0, the two
columns under four bumps, as the plan expects (1.693% and 1.671% expected from
c08's runs with the array moved).

Cause of the slew miss
----------------------

Both pins end long top-level wires with one driver. A probe on the final
database (slow corner, the final SPEF) reads them::

   net15178: driver wire15179 (BUFx16f_ASAP7_75t_R) at (186, 82) um, load u_distributor/u_slice6/u_near/vec_data_out[17] at (327, 82) um, 59.0 fF of wire
   net11716: driver place11717 (BUFx3_ASAP7_75t_L) at (467, 211) um, load place11716 at (627, 222) um, 49.0 fF of wire

The first runs from the column channel west of ``u_part5`` to the one east of
it. The straight line crosses the partition, where only M7 is free, so the
router takes it north through the row channel: 239.8 um routed for 141 um
between the pins, about 48 um on M5, 142 um on M6 and 48 um on M7. The second
is 179.3 um, almost all of it on M6. The repair stage judges slew on the
global routes (``repair_design -slew_margin 40``) and ended with no pin over
the limit on that estimate, so the estimate of these wires was well below the
extracted slew; which part of it differs
(the route's length or its layers) was not traced in this run. The path of
the first pin has 392.1 ps of setup to spare, so only the slew limit is at
stake.

A probe of a fix (not part of the flow) read ``5_route.odb``, extracted it,
listed the wires whose loads come within 10% of the limit (8 nets, 148 to
240 um routed; the partitions' own inputs left out), inserted a BUFx12f at the
halfway point of each routed wire and legalised only the new cells, which
landed within 2 um of their points. Its detailed route after an incremental
global route then started over on every net (317,731 markers at a tenth of
the first pass, 21.4 GB) and was stopped after 2 min 24 s, because the
cluster's sign-off was still running beside it. The repair is therefore not
shown yet.

The cluster's simulations on the netlists
-----------------------------------------

Scan shift on the routed netlists of both levels::

   scan_shift: PASS: 9 chains of 4397, 4389, 4389, 4397, 4372, 4380, 4388, 4404, 83 flops

Memory test over APB on the routed netlists, and its bad case::

   BIST length: 1326 clk cycles, 148 pclk cycles from the start of the BIST_START write to the fall of bist_mode
   bist_netlist: PASS: all 72 memories passed the test
   bist_netlist: FAIL: memory 48 (u_part5/u_window/g_bank[2].u_bank/u_macro) alone failed the test
   bist_netlist: failed as the bad case expects

The project's checks on the cluster
-----------------------------------

The script's last lines (the run ended at 06:29:51, 5 h 19 min after it
started)::

   failed steps: cluster-signoff
   15 passed, 1 failed

Flat timing across the hierarchy, both netlists and every copy's SPEF::

   flat_timing: func SS: setup WNS 25.7 ps TNS 0.0 ps, hold WNS 18.6 ps TNS 0.0 ps, endpoints 80544, unannotated 0, worst across a boundary: setup 36.3 ps (u_part3/u_bist/memory_test$_SDFF_PN0_/QN to u_part4/u_bist/memory_write$_SDFF_PN0_/SI), hold 35.7 ps (...)
   flat_timing: func FF: ... hold WNS 1.0 ps TNS 0.0 ps, endpoints 80544, unannotated 0, worst across a boundary: ... hold 1.0 ps (u_distributor/u_slice6/u_near/vec_data_out[1]$_DFF_P_/QN to u_part6/u_window/data_q[1]$_DFF_P_/D); PASS
   flat_timing: shift FF: ... hold WNS 1.0 ps TNS 0.0 ps ...; PASS
   flat_timing: every bit of every copy passes 2 stages in and 2 out
   flat_timing: PASS

The worst hold in the design, 1.0 ps at FF, now lies across the boundary,
from a stream stage into ``u_part6`` (w03: 12.6 ps across the boundary and
3.7 ps inside the top). It passes, with little margin.

Channels and the port-register clock (``make metrics-cluster``, every item
passed)::

   metrics: PASS channel_row0_column0_1: 10.260 um between u_part0 and u_part1, at most 12 um
   metrics: PASS channel_row0_column1_2: 10.308 um between u_part1 and u_part2, at most 12 um
   metrics: PASS channel_column0_rows: 7.644 um between u_part0 and u_part4, at most 12 um
   metrics: PASS port_skew_west_clk: 1056 registers on clk, insertion 521.3 to 537.3 ps, mean 530.7 ps, skew 16.0 ps, farthest 9.1 ps from the mean 530.5 ps of the port registers (all registers 530.0 ps) at u_distributor/u_slice3/u_west/vec_data_out[10]$_DFF_P_, within 30.0 ps
   metrics: PASS port_skew_east_clk: 520 registers on clk, insertion 520.8 to 537.1 ps, mean 528.5 ps, skew 16.4 ps, farthest 9.7 ps from the mean 530.5 ps of the port registers ...
   metrics: PASS port_skew_north_clk: 433 registers on clk, insertion 521.9 to 540.8 ps, mean 532.0 ps, skew 18.9 ps, farthest 10.3 ps from the mean 530.5 ps of the port registers ...
   metrics: PASS port_skew_north_pclk: 83 registers on pclk, insertion 87.9 to 92.7 ps, mean 90.3 ps, skew 4.9 ps, farthest 2.4 ps from the mean 90.3 ps of the port registers ...
   metrics: PASS slvt_share: 7.87% (2510 of 31874 cells), at most 32%

The other column channels read 10.260 or 10.308 um and the other row
channels 7.644 um. The column channels' slots hold the trunk drops, taps and
chains, which the tree stage legalised within 0.3 to 6.0 um, and every port
group is within 10.3 ps of the mean against 30 ps (w03: 13.1 ps).

Each copy's drop
----------------

``make ir-maps-cluster`` on the sign-off run's IR results. The maps are
``doc/images/cluster_ir_vdd.png`` and ``doc/images/cluster_ir_vss.png``.

.. list-table::
   :header-rows: 1

   * - Copy
     - Column
     - VDD, w04
     - VSS, w04
     - VDD, w03
     - VSS, w03
   * - u_part0
     - 0
     - 11.145 mV (1.592%)
     - 11.310 mV (1.616%)
     - 10.197 mV (1.457%)
     - 9.859 mV (1.408%)
   * - u_part1
     - 1
     - 10.090 mV (1.441%)
     - 10.358 mV (1.480%)
     - 10.193 mV (1.456%)
     - 9.866 mV (1.409%)
   * - u_part2
     - 2
     - 10.528 mV (1.504%)
     - 9.910 mV (1.416%)
     - 10.179 mV (1.454%)
     - 9.866 mV (1.409%)
   * - u_part3
     - 3
     - 11.397 mV (1.628%)
     - 10.892 mV (1.556%)
     - 10.103 mV (1.443%)
     - 9.791 mV (1.399%)
   * - u_part4
     - 0
     - 11.112 mV (1.587%)
     - 11.270 mV (1.610%)
     - 10.129 mV (1.447%)
     - 9.867 mV (1.410%)
   * - u_part5
     - 1
     - 10.045 mV (1.435%)
     - 10.290 mV (1.470%)
     - 10.126 mV (1.447%)
     - 9.837 mV (1.405%)
   * - u_part6
     - 2
     - 10.493 mV (1.499%)
     - 9.858 mV (1.408%)
     - 10.116 mV (1.445%)
     - 9.840 mV (1.406%)
   * - u_part7
     - 3
     - 11.384 mV (1.626%)
     - 10.832 mV (1.547%)
     - 10.059 mV (1.437%)
     - 9.769 mV (1.396%)

::

   ir_maps: VDD: copies 10.045 to 11.397 mV, spread 1.352 mV
   ir_maps: VSS: copies 9.858 to 11.310 mV, spread 1.452 mV

Columns 0 and 3, under four bumps each, drop most, and columns 1 and 2,
under six, least, as planned. The worst column reads 1.628% on VDD and
1.616% on VSS, 0.17 and 0.21 points over w03 and 0.07 and 0.06 points under
the plan's expectation. With the partition's own 0.227% and 0.323% the worst
copy totals 1.86% and 1.94%, within 3% / 1.25 = 2.4%.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - w03 (1.0)
     - w04 (1.1)
   * - partition outline, ratio
     - 138.024 x 88.020 um, 1.568:1
     - 129.708 x 92.340 um, 1.405:1
   * - partition starting utilization
     - 52.45%
     - 53.20%
   * - ``make metrics-partition``
     - FAIL on the outline ratio
     - PASS
   * - partition sign-off
     - SIGNOFF PASS, 27
     - SIGNOFF PASS, 27
   * - partition setup at SS, hold at FF
     - +63.9 ps, +5.4 ps
     - +53.7 ps, +8.9 ps
   * - partition IR drop
     - 0.272% VDD, 0.243% VSS
     - 0.227% VDD, 0.323% VSS
   * - channels, columns and rows
     - 11.976 and 11.964 um
     - 10.260 to 10.308 and 7.644 um
   * - cluster sign-off
     - SIGNOFF PASS, 28
     - SIGNOFF FAIL, 27 passed, electrical failed (2 pins over the slew limit)
   * - cluster setup, hold (sign-off)
     - +21.7 ps, +2.5 ps
     - +36.6 ps, +2.9 ps
   * - flat timing: setup at SS, hold at SS and FF
     - +21.7, +14.3 and +3.7 ps
     - +25.7, +18.6 and +1.0 ps
   * - worst copy's top drop, VDD and VSS
     - 1.457%, 1.410%
     - 1.628%, 1.616%
   * - port registers from the mean
     - 13.1 ps
     - 10.3 ps
   * - hold buffers in the tree, global-route and repair stages
     - 3,198, 2,449 and 782
     - 3,165, 2,297 and 1,113
   * - cluster power
     - 223.2 mW
     - 223.5 mW
   * - cluster flow
     - 3 h 46 min
     - 3 h 32 min
   * - whole run
     - 5 h 41 min, 15 passed, 1 failed (``metrics-partition``)
     - 5 h 19 min, 15 passed, 1 failed (``cluster-signoff``)

Not run
-------

The cluster's release run was started from the work tree beside the whole
run's sign-off and stopped once that sign-off had failed on ``electrical``,
since both read the same layout; it gave no verdict. ``make handoff``,
``make cluster-handoff-sdc``, ``make port-arcs`` and ``make
cluster-views-bad`` on this layout were started beside the run or not at
all, and give no verdict in this record. Release 1.1 is not tagged.

