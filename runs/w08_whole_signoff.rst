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

The machine's working period ended at 06:00 UTC with the cluster in its
final stage. ``make signoff`` was started again at 06:07:01 on the same clone
and build folder. Every stage saved before was up to date by the content of
its inputs, so the layout steps went on from the cluster's final stage, while
the partition's sign-off and scripts ran again on the unchanged partition and
gave the same figures. The second start ended at 07:22:55 UTC::

   signoff-all cluster-signoff: passed in 2449 s
   signoff-all flat-timing: passed in 558 s
   16 passed, 0 failed

Both levels give SIGNOFF PASS in this run and every script passes, so
release 1.1 is signed off on this run.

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
   * - ``partition-layout``, second start
     - 06:07:01
     - 10 s
     - passed, up to date
   * - ``partition-signoff``, second start
     - 06:07:11
     - 1,088 s
     - passed, SIGNOFF PASS, the same figures
   * - ``xcheck``, ``xcheck-netlist``, ``scan-shift``, ``metrics-partition``, ``ir-maps-partition``, second start
     - 06:25:19
     - 41, 31, 13, 27 and 2 s
     - passed, the same figures
   * - ``cluster-layout``, second start
     - 06:07:13
     - 1,504 s
     - passed
   * - ``cluster-signoff`` (``signoff run signoff/cluster.toml --record -j 11``)
     - 06:32:17
     - 2,449 s
     - passed, SIGNOFF PASS
   * - ``scan-shift-cluster``
     - 06:32:17
     - 459 s
     - passed
   * - ``bist-netlist``
     - 06:39:56
     - 252 s
     - passed
   * - ``bist-netlist-bad``
     - 06:44:08
     - 255 s
     - passed (the bad case fails as it must)
   * - ``flat-timing``
     - 07:13:06
     - 558 s
     - passed
   * - ``metrics-cluster``
     - 07:22:24
     - 27 s
     - passed
   * - ``ir-maps-cluster``
     - 07:22:51
     - 4 s
     - passed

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

The final stage (06:07 to 06:15 UTC after the second start) read setup
+21.9 ps and hold +3.8 ps at both corners, with no slew or capacitance
violation. The views stage wrote the early and late view of each corner by
06:31::

   flow: the writer's 5542 port tables are the nominal analysis within 0.001 ps
   flow: timing view build/handoff/cluster/spmv_cluster_slow_early.lib, early, 6708 tables from the analysis with derates 0.95 and 1.05

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Time
   * - synthesis to detailed placement
     - 02:12
     - about 5 min
   * - clock tree
     - 02:16
     - 4 min
   * - global route with repair
     - 03:15
     - 59 min
   * - first detailed route
     - 04:11
     - 57 min for the stage
   * - clock trim on the routed wires
     - 04:15
     - 3 min
   * - repair on a fresh global route
     - 04:49
     - 34 min
   * - whole route again
     - 05:48
     - 60 min (peak 33.9 GB)
   * - threshold swap
     - 05:50
     - 1 min
   * - final and GDS (after the second start)
     - 06:15
     - 8 min
   * - views (early and late at SS, TT and FF) and picture
     - 06:32
     - 17 min

The cluster flow took 3 h 46 min of work (w04: 3 h 32 min). The
global-route stage is the longer part. The partition's new views need 1,126
more hold buffers at the top on the global routes than in w04 (3,423 against
2,297), while the tree stage inserts 3,016 (w04: 3,165) and the repair 670
(w04: 1,113).

Cluster sign-off
----------------

``signoff run signoff/cluster.toml --record -j 11`` from 06:32:17 to 07:13:06
(2,449 s). Every check passes. The tool's own lines::

   PASS  electrical   13 of 13 items passed, 81 s
   PASS  slack        30 of 30 items passed, 82 s
   PASS  ir           2 of 2 items passed, 1678 s
   PASS  routing      6 of 6 items passed, 1757 s
   PASS  mutants      2 of 2 items passed, 2007 s
           note: survivor 92 (control): rtl/partition/spmv_job_registers.sv:52: u_part7.u_sequencer.u_registers.cfg_valid inverted as the condition of 'if (cfg_valid) begin', in the logic of u_part7.u_sequencer.u_registers.request_data
   PASS  drc          3 of 3 items passed, 2446 s
           note: the deck ran on 338 of the die's 1690 windows; --seed draws others
           note: 439160 markers lie in 19 rules that stock blocks break too, and are not judged
   figures: ... synth_cells=12774 die_area_um2=1.69e+05 core_area_um2=1.6687e+05
     cell_area_um2=5170.1 wire_length_um=9.4919e+05 power_mw=226.89
     period_ns=1.111 setup_slack_ns=0.021921 hold_slack_ns=0.007694
     timed_endpoints=25922 exceptions=10
   SIGNOFF PASS cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The items behind the figures::

   setup/func/SS  0.021921 ns (at least 0), u_merger/u_slice0/u_near/res_data_out[18]$_DFF_P_/QN to u_merger/u_slice0/u_east/res_data_out[18]$_DFF_P_/D
   hold/func/FF   0.007694 ns (at least 0), pwdata[9] to u_apb_pclk/request_wdata[9]$_DFFE_PP_/D
   slew/func/SS   0 pins over; worst place14091/A 0.2324 ns (at most 0.32)
   drop/VDD       1.6524 % (at most 2), 11.6 mV at u_part3 (535.014, 179.948)
   drop/VSS       1.6397 % (at most 2), 11.5 mV at u_part0 (115.014, 179.564)

The slew margin of 55% in the repair (``7928b31``) clears the miss of w04,
whose worst pin read 356.1 ps at SS; the worst pin now reads 232.4 ps. The
worst setup path moved from the stream inputs to the merger's east stage,
+21.9 ps (w04: +36.6 ps), and the worst hold is an APB input at FF, +7.7 ps
(w04: +2.9 ps).

The cluster's simulations on the netlists
-----------------------------------------

Scan shift on the routed netlists of both levels, and the memory test over
APB with its bad case::

   scan_shift: PASS: 9 chains of 4397, 4389, 4389, 4389, 4380, 4380, 4388, 4404, 83 flops
   BIST length: 1326 clk cycles, 148 pclk cycles from the start of the BIST_START write to the fall of bist_mode
   bist_netlist: PASS: all 72 memories passed the test
   bist_netlist: FAIL: memory 48 (u_part5/u_window/g_bank[2].u_bank/u_macro) alone failed the test
   bist_netlist: failed as the bad case expects

The project's checks on the cluster
-----------------------------------

Flat timing across the hierarchy, both netlists and every copy's SPEF, with
the memories' derated checks of ``constraints/cluster.func.sdc`` and
``constraints/cluster.shift.sdc``::

   flat_timing: func SS: setup WNS 18.6 ps TNS 0.0 ps, hold WNS 18.5 ps TNS 0.0 ps, endpoints 80632, unannotated 0, worst across a boundary: setup 93.1 ps (u_part3/u_sequencer/u_credit/u_ring/done[0]$_SDFF_PN1_/QN to u_part4/u_sequencer/u_registers/g_set[0].u_set/g_entry[23].entry[7]$_DFF_P_/SI), hold 38.6 ps (u_part1/u_result/res_data[33]$_DFFE_PP_/QN to u_merger/u_slice1/u_near/res_data_out[33]$_DFF_P_/D); PASS
   flat_timing: shift SS: setup WNS 835.7 ps TNS 0.0 ps, hold WNS 18.5 ps TNS 0.0 ps, ...; PASS
   flat_timing: func FF: setup WNS 190.8 ps TNS 0.0 ps (setup not judged at FF), hold WNS 7.7 ps TNS 0.0 ps, endpoints 80632, unannotated 0, worst across a boundary: ... hold 14.2 ps (u_distributor/u_slice5/u_control_near/bist_addr_out[3]$_DFF_P_/QN to u_part5/u_bist/memory_addr[3]$_DFF_P_/D); PASS
   flat_timing: shift FF: setup WNS 988.6 ps TNS 0.0 ps (setup not judged at FF), hold WNS 7.7 ps TNS 0.0 ps, ...; PASS
   flat_timing: every bit of every copy passes 2 stages in and 2 out
   flat_timing: PASS

Flat setup at SS reads 18.6 ps against 21.9 ps in the cluster's own sign-off
with the partition's views. The worst hold across a boundary at FF is
14.2 ps (w04: 1.0 ps), because the partition's larger hold margin also
reaches its input registers.

Channels, SLVT share and the port-register clock (``make metrics-cluster``,
16 passed, 0 failed)::

   metrics: PASS slvt_share: 7.36% (2489 of 33796 cells), at most 32%
   metrics: PASS channel_row0_column0_1: 10.260 um between u_part0 and u_part1, at most 12 um
   metrics: PASS channel_row0_column1_2: 10.308 um between u_part1 and u_part2, at most 12 um
   metrics: PASS channel_column0_rows: 7.644 um between u_part0 and u_part4, at most 12 um
   metrics: PASS port_skew_west_clk: 1056 registers on clk, insertion 515.4 to 538.4 ps, mean 526.9 ps, skew 23.0 ps, farthest 18.4 ps from the mean 520.0 ps of the port registers (all registers 516.7 ps) at u_distributor/u_slice7/u_west/band_data_out[46]$_DFF_P_, within 30.0 ps
   metrics: PASS port_skew_east_clk: 520 registers on clk, insertion 503.9 to 515.7 ps, mean 509.4 ps, skew 11.8 ps, farthest 16.1 ps from the mean 520.0 ps ...
   metrics: PASS port_skew_north_clk: 433 registers on clk, insertion 505.3 to 535.5 ps, mean 516.3 ps, skew 30.1 ps, farthest 15.5 ps from the mean 520.0 ps ...
   metrics: PASS port_skew_north_pclk: 83 registers on pclk, insertion 87.2 to 92.6 ps, mean 89.8 ps, skew 5.4 ps, farthest 2.7 ps from the mean 89.8 ps ...

The port registers stand up to 18.4 ps from their mean (w04: 10.3 ps),
within the tree's 30 ps. The routed trim's wider spread between groups
(2.8 ps early to 8.2 ps late) and the east group's earlier mean account for
the difference.

Each copy's drop
----------------

``make ir-maps-cluster`` on the sign-off run's IR results. The maps are
``doc/images/cluster_ir_vdd.png`` and ``doc/images/cluster_ir_vss.png``, and
the partition's are ``doc/images/partition_ir_vdd.png`` and
``doc/images/partition_ir_vss.png``.

.. list-table::
   :header-rows: 1

   * - Copy
     - Column
     - VDD, w08
     - VSS, w08
     - VDD, w04
     - VSS, w04
   * - u_part0
     - 0
     - 11.305 mV (1.615%)
     - 11.478 mV (1.640%)
     - 11.145 mV (1.592%)
     - 11.310 mV (1.616%)
   * - u_part1
     - 1
     - 10.236 mV (1.462%)
     - 10.509 mV (1.501%)
     - 10.090 mV (1.441%)
     - 10.358 mV (1.480%)
   * - u_part2
     - 2
     - 10.683 mV (1.526%)
     - 10.058 mV (1.437%)
     - 10.528 mV (1.504%)
     - 9.910 mV (1.416%)
   * - u_part3
     - 3
     - 11.567 mV (1.652%)
     - 11.055 mV (1.579%)
     - 11.397 mV (1.628%)
     - 10.892 mV (1.556%)
   * - u_part4
     - 0
     - 11.282 mV (1.612%)
     - 11.440 mV (1.634%)
     - 11.112 mV (1.587%)
     - 11.270 mV (1.610%)
   * - u_part5
     - 1
     - 10.194 mV (1.456%)
     - 10.444 mV (1.492%)
     - 10.045 mV (1.435%)
     - 10.290 mV (1.470%)
   * - u_part6
     - 2
     - 10.651 mV (1.522%)
     - 10.004 mV (1.429%)
     - 10.493 mV (1.499%)
     - 9.858 mV (1.408%)
   * - u_part7
     - 3
     - 11.553 mV (1.650%)
     - 10.992 mV (1.570%)
     - 11.384 mV (1.626%)
     - 10.832 mV (1.547%)

::

   ir_maps: VDD: copies 10.194 to 11.567 mV, spread 1.373 mV
   ir_maps: VSS: copies 10.004 to 11.478 mV, spread 1.474 mV

Every copy drops about 0.15 mV more than in w04, in proportion to the power,
226.9 mW against 223.5 mW (the partition's 25.65 mW against 25.28 mW, from
its added hold buffers). The worst column reads 1.652% on VDD and 1.640% on
VSS, within the top's 2.0%. With the partition's own 0.217% and 0.318% the
worst copy totals 1.87% and 1.96%, within 3% / 1.25 = 2.4%.

Cluster release run, views and hand-off
---------------------------------------

These ran after the whole run on the same build folder, each beside the
next where their inputs allowed.

.. list-table::
   :header-rows: 1

   * - Step
     - Tree
     - Started (UTC)
     - Time
     - Verdict
   * - ``make cluster-handoff-sdc CLUSTER_THREADS=2``
     - the run's clone (``ee6dbb3``)
     - 06:45
     - about 25 min, beside the cluster's sign-off
     - passed, six SDC, each read back
   * - ``signoff run signoff/cluster.toml --release -j 8 --out build/release_runs/cluster``
     - the project's work tree at ``cb5a88a``, with the run's ``runs/signoff.csv``
     - 07:26:13
     - 3,108 s
     - SIGNOFF PASS, 30 checks, lock 3 of 3 and record 21 of 21
   * - ``make port-arcs PORT_ARCS_THREADS=3 PORT_ARCS_RUN="w08 layout"``
     - the run's clone
     - 07:25
     - about 40 min
     - PASS, 16,626 arcs
   * - ``make cluster-views-bad CLUSTER_THREADS=3``
     - the run's clone
     - 08:05
     - about 4 min
     - passed: the check refused the views written the 1.0 way
   * - ``HANDOFF_RUN=w08 make handoff``
     - the run's clone
     - 08:12
     - about 2 min
     - passed, 33 files, 17 loaded
   * - ``make cluster-check``
     - the run's clone
     - 07:50
     - about 2 min
     - FAIL on ``register_reach``, 22 of 23 items passed

The release run's own lines::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The port arcs and their bad case::

   port_arcs: SS: read with read_liberty -min and -max, the pair gives each side's own figures on all 6700 (largest difference 0.00 ps)
   port_arcs: PASS all 16626 arcs of 6 views read no better than flat timing by more than 1.0 ps; largest +0.0 ps, band_data[246] setup to clk in the early view at SS
   port_arcs: FAIL 16527 of 16626 arcs read better than flat timing by more than 1.0 ps; largest +72.8 ps, clk to vec_credit[4], early in the early view at SS
   port_arcs: the bad case was refused, as it must be

The hand-off constraints read back with every port path at the constraints'
slack, at every corner and in both modes::

   flow: build/handoff/cluster/spmv_cluster_slow.func.sdc gives the constraints' slack on all 3350 port path sets within 0.001 ps

``make handoff`` collected 33 files with their manifest and loaded each LEF,
Liberty and SDC file once (``load_check: PASS all 17 files loaded``). The
manifest names commit ``ee6dbb3`` with a modified tree, because the run had
rewritten two committed outputs, ``runs/signoff.csv`` and
``doc/images/cluster_layout.png``, which were then committed as the run's
figures.

The cluster's floorplan check
-----------------------------

``make cluster-check`` is not a step of ``make signoff``, and was run on
w08's placed database after the whole run. It fails one item::

   check: PASS channels: columns 10.260 10.308 um, at least 9.944; rows 7.644 um, at least 5.240; at most 12
   check: PASS free_slot: u_part0-u_part1 2.322, u_part1-u_part2 2.376, u_part2-u_part3 2.376, u_part4-u_part5 2.322, u_part5-u_part6 2.376, u_part6-u_part7 2.376 um, at least 1.944 (two BUFx12f_ASAP7_75t_L)
   check: FAIL register_reach: farthest 31.4 um (u_part2/res_valid), 1 pins beyond 30 um
   22 passed, 1 failed

The final database gives the same figure. A probe on it lists the pin's
net::

   pin at 459.612 169.152
     u_merger/u_slice2/u_near/_131_ AND3x4_ASAP7_75t_SL at 460.998 197.64

``res_valid`` is the lowest pin of its result group (``res_data[63]`` stands
at y = 190.8 um), but its stage register stands at the north end of the
fence. The register reads the pin through an AND3, and
``flow/cluster/stage_order.tcl`` follows only buffers and inverters from a
register to its partition pin, so it leaves this register out of the order
and the placer's place stands. In c11 the farthest register was 23.8 um
away. The fix is to follow any single gate there, as the check itself does.
It changes the layout and waits for the next run. The path itself has ample
margin in flat timing of w08 (a probe with ``report_checks -through
u_part2/res_valid``)::

   u_part2/u_result/res_valid$_SDFF_PN0_ to u_merger/u_slice2/u_near/res_valid_out$_SDFF_PN0_
   max, SS:  804.3   slack (MET)
   min, SS:  102.0   slack (MET)

The miss stands in ``signoff/pending`` under ``cluster-check``. The
cluster's release run above ran before that row was written. The partition's
release run, repeated at ``bce9961`` with the row in place (``signoff run
signoff/partition.toml --release -j 4``, 08:19 to 08:38 UTC), gives
``SIGNOFF PASS partition: 29 passed``, since sign-off leaves a row of the
project's own scripts to the project.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - w04 (before the derate)
     - w08
   * - memories' setup and hold time in the constraints
     - 50 ps (delays derated only)
     - 55 ps (checks derated by 10%)
   * - memory inputs: setup at SS, hold at SS and FF
     - +176.88, +48.63 and +13.17 ps
     - +177.14, +68.50 and +17.48 ps
   * - partition sign-off
     - SIGNOFF PASS, 27
     - SIGNOFF PASS, 27
   * - partition setup at SS, hold at FF
     - +53.7 ps, +8.9 ps
     - +70.6 ps, +12.8 ps
   * - partition cells, cell area, power
     - 31,262, 4,059.6 um2, 25.28 mW
     - 34,082, 4,272.1 um2, 25.65 mW
   * - partition IR drop
     - 0.227% VDD, 0.323% VSS
     - 0.217% VDD, 0.318% VSS
   * - cluster sign-off
     - SIGNOFF FAIL, 27 passed, electrical failed (2 pins over the slew limit)
     - SIGNOFF PASS, 28
   * - cluster setup at SS, hold at FF (sign-off)
     - +36.6 ps, +2.9 ps
     - +21.9 ps, +7.7 ps
   * - cluster worst slew at SS
     - 356.1 ps (2 pins over 320 ps)
     - 232.4 ps
   * - flat timing: setup at SS, hold at SS and FF
     - +25.7, +18.6 and +1.0 ps
     - +18.6, +18.5 and +7.7 ps
   * - worst copy's top drop, VDD and VSS
     - 1.628%, 1.616%
     - 1.652%, 1.640%
   * - port registers from the mean
     - 10.3 ps
     - 18.4 ps
   * - cluster cells, SLVT share
     - 31,874, 7.87%
     - 33,796, 7.36%
   * - hold buffers in the cluster's tree, global-route and repair stages
     - 3,165, 2,297 and 1,113
     - 3,016, 3,423 and 670
   * - cluster power
     - 223.5 mW
     - 226.9 mW
   * - ``make cluster-check``, farthest stage register
     - not recorded
     - 31.4 um (FAIL, c11: 23.8 um)
   * - whole run
     - 5 h 19 min, 15 passed, 1 failed (``cluster-signoff``)
     - 6 h 1 min of work in two starts (4 h 45 min and 1 h 16 min), 16 passed, 0 failed

Not run or not judged
---------------------

The DRC deck ran on 338 of the cluster's 1,690 windows, as sign-off draws
them, so the whole die was not checked in this run. The cases with the bump
array moved (w03-swap, w03-half) have not been run on this layout. The
memory-pin probe (``runs/excerpts/memory_pins.tcl``) was run on the
partition's sign-off parasitics only; at the top, the memories' derated
checks act in flat timing, which passes.
