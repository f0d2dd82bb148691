w03: the third whole ``make signoff`` from a clean checkout
===========================================================

``make signoff`` (``scripts/signoff_all.sh``) on a fresh clone of commit
``be27637`` with an empty build folder linked under ``/var/cache``, on the
machine of w02. The run started at 23:47 UTC. At 01:13, while the cluster
was in its global-route stage, the clone was fast-forwarded to ``8383591``,
which changes only ``signoff/pending`` (the rows ``cluster:routing``,
``cluster:drc`` and ``cluster:lvs`` removed after run w02a) and ``runs/``.
No flow stage reads either, and the cluster's sign-off started hours later,
so every layout stage ran on ``be27637`` and the cluster's sign-off read the
pending list of ``8383591``.

Besides this run, the machine ran run w02a (its own record) on up to four
threads until 01:12, two partition release runs (below) on three threads
from 01:14 to 01:58, and the landing checks on a fresh clone of
``8383591`` from 02:02 to 02:30 (14 passed, 0 failed); the partition's
layout took 3,388 s against 3,077 s in w02 for that reason. The flows repeat exactly at their fixed thread counts, so the load
changes times, not results.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Started (UTC)
     - Time
     - Verdict
   * - ``partition-layout`` (``make partition-gds partition-abstract partition-picture``)
     - 23:47:41
     - 3,388 s
     - passed
   * - ``partition-signoff`` (``signoff run signoff/partition.toml --record -j 3``)
     - 00:44:09
     - 1,259 s
     - passed, SIGNOFF PASS
   * - ``cluster-sources``
     - 00:44:09
     - 77 s
     - passed
   * - ``xcheck`` (four-state reset check on the RTL)
     - 01:05:08
     - 58 s
     - passed
   * - ``xcheck-netlist`` (the same on the partition's final netlist)
     - 01:06:06
     - 33 s
     - passed
   * - ``scan-shift`` (the partition's final netlist)
     - 01:06:39
     - 14 s
     - passed
   * - ``metrics-partition``
     - 01:06:53
     - 24 s
     - failed on the listed outline ratio alone
   * - ``ir-maps-partition``
     - 01:07:17
     - 2 s
     - passed
   * - ``cluster-layout`` (``make cluster-gds cluster-views cluster-picture``)
     - 00:45:26
     - 13,538 s
     - passed
   * - ``scan-shift-cluster``
     - 04:31:04
     - 504 s
     - passed
   * - ``bist-netlist``
     - 04:39:28
     - 260 s
     - passed
   * - ``bist-netlist-bad``
     - 04:43:48
     - 281 s
     - passed (the stuck bit fails memory 48 alone)
   * - ``cluster-signoff`` (``signoff run signoff/cluster.toml --record -j 11``)
     - 04:31:04
     - 2,721 s
     - passed, SIGNOFF PASS
   * - ``flat-timing``
     - 05:16:25
     - 687 s
     - passed
   * - ``metrics-cluster``
     - 05:27:52
     - 35 s
     - passed
   * - ``ir-maps-cluster``
     - 05:28:27
     - 7 s
     - passed

The script's last lines (the run ended at 05:28:34, 5 h 41 min after it
started)::

   failed steps: metrics-partition
   15 passed, 1 failed

Partition half
--------------

Every figure equals w01's and w02's to the last digit.

The tool's own lines::

   signoff 1.6d: partition (block, asap7)
   figures: ... synth_cells=28300 die_area_um2=12149 core_area_um2=11906
     cell_area_um2=4116.6 wire_length_um=1.5728e+05 power_mw=25.29
     period_ns=1.111 setup_slack_ns=0.063924 hold_slack_ns=0.005362
     timed_endpoints=16700 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS partition: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record

The IR maps' lines::

   ir_maps: VDD: worst drop 1.906 mV (0.272% of 0.70 V) at (81.05, 74.79) um on clkbuf_1_0__f_clk/VDD, 73321 points
   ir_maps: VSS: worst drop 1.701 mV (0.243% of 0.70 V) at (17.20, 32.40) um on u_window/g_bank\[4\].u_bank/u_write_gate/u_icg/VSS, 73321 points

Scan shift on the final netlist: ``scan_shift: PASS: 8 chains of 465, 465,
466, 464, 466, 462, 466, 467 flops``.

``make metrics-partition`` fails on the listed outline ratio alone
(``metrics: FAIL outline_ratio: 1.568:1 (138.024 x 88.020 um), about 1.4:1
within 2%``), the row ``metrics-partition`` of ``signoff/pending``.

Partition release run
---------------------

``signoff run signoff/partition.toml --release -j 3`` from the project's
own work tree at ``8383591``, with ``build`` linked to this run's build
folder, so that the lock is compared too. A first release run from the clone
(01:14 to 01:35) gave the same verdict with ``lock`` not applicable, since
a clone outside the work tree has no lock to compare. The second ran from
01:38 to 01:58 UTC::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=25.29 period_ns=1.111 setup_slack_ns=0.063924
     hold_slack_ns=0.005362 timed_endpoints=16700
   SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

A third partition release run, from the work tree at ``30fd414`` on the same
build folder with three threads (06:36 to 06:56 UTC), gave the same verdict
with the same figures::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clock groups
----------------

The tree stage balanced the groups as in w02 (``flow: clock round 3: groups
from 487.5 to 503.4 ps``), measured them again after legalization and
trimmed them a second time (``flow: clock trim 4: groups from 2.6 ps early
to 7.5 ps late``), and then held every cell that drives a clock net in place
(``flow: 722 clock cells fixed in place``, new in this run). On the routed
wires the groups read 468.1 to 524.2 ps (w02: 468.4 to 553.0 ps), and
``clk_tap_325_180``'s chain of 16, which the route stage's legalization
spread from 2.2 to 6.4 um in w02, stayed within 2.2 um. The routed trim's
lines::

   flow: routed groups from 468.1 to 524.2 ps, aiming at 496.4 ps
   flow:   clk_tap_14_230         524.2 ps routed, chain of 9 within 7.2 um
   flow:   clk_partition4         511.4 ps routed, chain of 0 within 0.0 um
   flow: clock trim 1: groups from 28.3 ps early to 27.7 ps late, 15 buffers swapped, 5 added or removed
   flow: clock trim 4: groups from 2.6 ps early to 15.3 ps late, 0 buffers swapped, 0 added or removed

The group left 15.3 ps late has no delay buffer to remove: the trim aims at
the median of the groups, and a partition's group without a chain
(``clk_partition4``, chain of 0) cannot be made earlier by it. That is a
weakness of the trim's target, which could aim no earlier than the latest
group without a chain; it is listed, not changed in this run. The chain of
``clk_tap_14_230`` reads 7.2 um on the routed wires against 2.8 um in the
tree stage's report, which comes before the second trim; that trim added or
removed seven buffers, and which chains they were in was not traced.

Cluster layout
--------------

The cluster flow took 3 h 46 min (slower than w02's 3 h 25 min with the
other runs beside it): synthesis to placement about 8 minutes, the tree stage
4 minutes (3,198 hold buffers), the global-route stage 65 minutes
(``repair_design`` 1,139 s, 1,627 buffers; 2,449 hold buffers), the first
detailed route 57 minutes (peak 43.0 GB), and the repair stage from 02:59 to
04:20. In the repair stage the fresh global route read setup -39.9 ps and
hold -36.3 ps under the boundary hold budget after the trim; repair added
1,078 slew buffers and 782 hold buffers (w02: 1,086) and left +4.0 ps and
+10.0 ps on the global routes. The whole route that follows took 55 minutes
and ended with ``Number of violations = 0``. The swap step then read the
extracted wires and swapped one cell, and the apply step, in a session
without extraction, applied it::

   flow: round 1: 1 paths under 10 ps, 1 cells swapped
   flow:   wire21741 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_L
   worst slack max 21.7
   worst slack min -3.0
   flow: 1 cells swapped on the routed database

The -3.0 ps of hold is the flow's own reading under the boundary hold budget
(the partitions' arcs derated to 0.83 and their hold checks to 1.18 early);
sign-off and flat timing below judge it.

Cluster sign-off
----------------

The tool's own lines::

   PASS  slack        30 of 30 items passed, 101 s
   PASS  ir           2 of 2 items passed, 1630 s
   PASS  routing      6 of 6 items passed, 1872 s
   PASS  drc          3 of 3 items passed, 2718 s
           note: the deck ran on 338 of the die's 1690 windows; --seed draws others
           note: 433195 markers lie in 18 rules that stock blocks break too, and are not judged
   figures: ... synth_cells=12774 die_area_um2=1.69e+05 core_area_um2=1.6687e+05
     cell_area_um2=4990.3 wire_length_um=9.4783e+05 power_mw=223.22
     period_ns=1.111 setup_slack_ns=0.021702 hold_slack_ns=0.002525
     timed_endpoints=25922 exceptions=10 excepted_endpoints=320
   SIGNOFF PASS cluster: 28 passed; not applicable: lock, frozen, antenna,
     rebuilt, faults, record

Routing, DRC and LVS, which failed in w02 on the database that lost its
router patches, pass: the split swap step holds through the whole flow.
The clone outside the work tree has no lock to compare (``lock`` not
applicable); the release run below compares it.

The cluster's simulations on the netlists
-----------------------------------------

Scan shift on the routed netlists of both levels::

   scan_shift: PASS: 9 chains of 4389, 4389, 4397, 4381, 4396, 4364, 4396, 4404, 83 flops

Memory test over APB on the routed netlists::

   BIST length: 1326 clk cycles, 148 pclk cycles from the start of the BIST_START write to the fall of bist_mode
   bist_netlist: PASS: all 72 memories passed the test

and its bad case::

   bist_netlist: FAIL: memory 48 (u_part5/u_window/g_bank[2].u_bank/u_macro) alone failed the test
   bist_netlist: failed as the bad case expects

The project's checks on the cluster
-----------------------------------

Flat timing across the hierarchy (``make flat-timing``), both netlists and
every copy's SPEF, passes in both modes at SS and FF::

   flat_timing: func SS: setup WNS 21.7 ps TNS 0.0 ps, hold WNS 14.3 ps TNS 0.0 ps, endpoints 80458, unannotated 0, worst across a boundary: setup 65.4 ps ..., hold 34.2 ps (u_part6/u_result/res_data[10]$_DFFE_PP_/QN to u_merger/u_slice6/u_near/res_data_out[10]$_DFF_P_/D)
   flat_timing: func FF: ... hold WNS 3.7 ps TNS 0.0 ps, endpoints 80458, unannotated 0, worst across a boundary: ... hold 12.6 ps
   flat_timing: shift FF: ... hold WNS 3.7 ps TNS 0.0 ps ...; PASS
   flat_timing: every bit of every copy passes 2 stages in and 2 out
   flat_timing: PASS

Across the partition boundary the worst hold is 12.6 ps at FF (c08: -13.4
ps). The worst hold in the whole design, 3.7 ps at FF, lies inside the top.

Port-register clock (``make metrics-cluster``, 16 passed, 0 failed)::

   metrics: PASS port_skew_west_clk: 1056 registers on clk, insertion 519.0 to 541.2 ps, mean 530.1 ps, skew 22.2 ps, farthest 13.1 ps from the mean 532.1 ps of the port registers
   metrics: PASS port_skew_east_clk: 520 registers on clk, insertion 528.9 to 540.0 ps, mean 535.3 ps, skew 11.2 ps, farthest 7.9 ps from the mean 532.1 ps of the port registers
   metrics: PASS port_skew_north_clk: 433 registers on clk, insertion 521.4 to 541.2 ps, mean 533.0 ps, skew 19.8 ps, farthest 10.7 ps from the mean 532.1 ps of the port registers
   metrics: PASS port_skew_north_pclk: 83 registers on pclk, insertion 87.5 to 91.8 ps, mean 89.5 ps, skew 4.3 ps, farthest 2.2 ps from the mean 89.5 ps of the port registers
   metrics: PASS slvt_share: 7.85% (2503 of 31872 cells), at most 32%

IR maps (``make ir-maps-cluster``), with each copy's worst drop:

.. list-table::
   :header-rows: 1

   * - Copy
     - VDD
     - VSS
   * - u_part0
     - 10.197 mV (1.457%)
     - 9.859 mV (1.408%)
   * - u_part1
     - 10.193 mV (1.456%)
     - 9.866 mV (1.409%)
   * - u_part2
     - 10.179 mV (1.454%)
     - 9.866 mV (1.409%)
   * - u_part3
     - 10.103 mV (1.443%)
     - 9.791 mV (1.399%)
   * - u_part4
     - 10.129 mV (1.447%)
     - 9.867 mV (1.410%)
   * - u_part5
     - 10.126 mV (1.447%)
     - 9.837 mV (1.405%)
   * - u_part6
     - 10.116 mV (1.445%)
     - 9.840 mV (1.406%)
   * - u_part7
     - 10.059 mV (1.437%)
     - 9.769 mV (1.396%)

::

   ir_maps: VDD: copies 10.059 to 10.197 mV, spread 0.138 mV
   ir_maps: VSS: copies 9.769 to 9.867 mV, spread 0.098 mV

The maps are ``doc/images/cluster_ir_vdd.png`` and ``cluster_ir_vss.png``
(and the partition's ``partition_ir_vdd.png`` and ``partition_ir_vss.png``),
written by ``scripts/ir_maps`` in this run.

Cluster release run
-------------------

A first ``signoff run signoff/cluster.toml --release -j 4`` from the
project's own work tree, with ``build`` linked to this run's build folder,
started at 04:31 under ``nice`` beside the whole run's sign-off. By 05:47 it
had passed 25 checks and none had failed, with DRC, routing and mutants still
running. It was then stopped unfinished and gave no verdict.

The second ran alone, ``signoff run signoff/cluster.toml --release -j 11``
from the work tree at ``b30d37f`` on the same build folder, from 06:01 to
06:48 UTC (46 minutes)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 593 s
   PASS  gatesim      14 of 14 items passed, 1411 s
   PASS  routing      6 of 6 items passed, 1838 s
   PASS  ir           2 of 2 items passed, 1918 s
   PASS  mutants      2 of 2 items passed, 2219 s
   PASS  drc          3 of 3 items passed, 2772 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=223.22 period_ns=1.111 setup_slack_ns=0.021702
     hold_slack_ns=0.002525 timed_endpoints=25922
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run also compares the limits with the locked ones (``lock``) and
every figure with ``runs/signoff.csv`` (``record``). Both release runs read
this run's build folder, so their verdicts rest on the same layouts as the
sign-off runs above.

What stays open
---------------

- ``make metrics-partition``: the outline ratio, 1.568:1 against about
  1.4:1, listed in ``signoff/pending`` with the trade in
  ``doc/specification.rst``.
- The delay chains at the taps (hold buffers 3,198, 2,449 and 782 in the
  three stages) and the routed trim's median target (one group 15.3 ps late),
  both listed in the README.



Hand-off
--------

``HANDOFF_RUN=w03 make handoff`` in the run's clone, fast-forwarded to
``feef33f`` (which changes only records, the README, pictures and the
integration notes; the build stages found their inputs unchanged and did not
run again)::

   handoff: 26 files of run w03, commit feef33fcb43c (clean tree), listed in build/handoff/MANIFEST
   load_check: PASS build/handoff/cluster/spmv_cluster.lef: macro spmv_cluster, 650.00 x 260.00 um, 1683 pins, 15 obstructions, 0 warnings
   load_check: PASS build/handoff/cluster/spmv_cluster_slow.lib: cell spmv_cluster_slow/spmv_cluster, 1696 pins, 2775 timing arc sets, 0 warnings
   load_check: PASS build/handoff/partition/spmv_partition.lef: macro spmv_partition, 138.02 x 88.02 um, 314 pins, 10 obstructions, 0 warnings
   load_check: PASS all 8 views loaded

The manifest's commit is the checkout at collection; the layouts were built
on ``be27637``, as above. The port-arc table of ``doc/integration.rst``
(Views) was made again on these views and w03's flat netlists
(``scripts/handoff/port_arcs.py --threads 3``). The largest differences are
-64.3 ps on the early clock to output and +36.6 ps on an input's setup, both
at SS, against -65.9 and +37.7 ps on c08's views.
