w01: the first whole ``make signoff`` from a clean checkout
===========================================================

``make signoff`` (``scripts/signoff_all.sh``) on a fresh clone of commit
``3096b8b`` with an empty build folder linked under ``/var/cache``, on a
machine with nothing built before. The run started at 11:21 UTC. At 14:20,
before its cluster repair stage had begun, the clone was fast-forwarded to
``7e4d99b``, which changes only ``flow/cluster/eco_swap.tcl`` (a threshold
swap on the extracted wires, the last step of that stage): the first version
called ``sta::corners``, which this OpenROAD does not have, and would have
stopped the stage. The stage hashes its inputs when it starts, so the run
uses the corrected script and no stage that had run depends on it.

This record was written while the run went on. Every step below that has a
verdict is final; the cluster's layout had not reached the repair stage when
the work landed, and the steps after it had not started.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Started (UTC)
     - Time
     - Verdict
   * - ``partition-layout`` (``make partition-gds partition-abstract partition-picture``)
     - 11:21:36
     - 6,659 s
     - passed
   * - ``partition-signoff`` (``signoff run signoff/partition.toml --record -j 3``)
     - 13:12:35
     - 2,366 s
     - passed, SIGNOFF PASS
   * - ``cluster-sources``
     - 13:12:35
     - 178 s
     - passed
   * - ``xcheck`` (four-state reset check on the RTL)
     - 13:52:01
     - 147 s
     - passed
   * - ``xcheck-netlist`` (the same on the partition's final netlist)
     - 13:54:28
     - 73 s
     - passed
   * - ``scan-shift`` (the partition's final netlist)
     - 13:55:41
     - 28 s
     - passed
   * - ``metrics-partition``
     - 13:56:09
     - 54 s
     - failed on the listed outline ratio alone
   * - ``ir-maps-partition``
     - 13:57:03
     - 5 s
     - passed
   * - ``cluster-layout`` (``make cluster-gds cluster-views cluster-picture``)
     - 13:15:33
     - 
     - running when the work landed
   * - ``scan-shift-cluster``, ``bist-netlist``, ``bist-netlist-bad``,
       ``cluster-signoff``, ``flat-timing``, ``metrics-cluster``,
       ``ir-maps-cluster``
     - 
     - 
     - not started when the work landed

The partition's layout took 1 h 51 min here against about 1 h 10 min on the
earlier machine; its sign-off beside the cluster's flow took 39 minutes.

Partition sign-off
------------------

The tool's own lines::

   signoff 1.6d: partition (block, asap7)
   PASS  ir           2 of 2 items passed, 1475 s
   PASS  slack        36 of 36 items passed, 719 s
   PASS  drc          3 of 3 items passed, 2251 s
   PASS  mutants      2 of 2 items passed, 2357 s
   figures: ... die_area_um2=12149 core_area_um2=11906 cell_area_um2=4116.6
     wire_length_um=1.5728e+05 power_mw=25.29 period_ns=1.111
     setup_slack_ns=0.063924 hold_slack_ns=0.005362 timed_endpoints=16700
   SIGNOFF PASS partition: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record

The lock check is not applicable in a clone that stands alone, since the
tool finds no locked limits beside it; ``signoff run signoff/cluster.toml
--only lock`` passes in the working copy. The figures went to ``runs/signoff.csv`` by ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - p03
     - w01
   * - setup, extracted, SS, ``func``
     - +61.3 ps
     - +63.9 ps
   * - hold, extracted, FF
     - +6.3 ps
     - +5.4 ps
   * - power, workload window
     - 25.33 mW
     - 25.29 mW
   * - static IR drop, VDD and VSS (``make ir-maps-partition``)
     - 0.313%, 0.256%
     - 0.272%, 0.243%
   * - standard-cell area
     - 4,103.2 um2
     - 4,116.6 um2
   * - synthesized cells
     - 28,316
     - 28,300

The IR maps' lines::

   ir_maps: VDD: worst drop 1.906 mV (0.272% of 0.70 V) at (81.05, 74.79) um on clkbuf_1_0__f_clk/VDD, 73321 points
   ir_maps: VSS: worst drop 1.701 mV (0.243% of 0.70 V) at (17.20, 32.40) um on u_window/g_bank\[4\].u_bank/u_write_gate/u_icg/VSS, 73321 points

``make metrics-partition``::

   metrics: PASS start_utilization: 52.45% (cells 3716.8 um2, 9 memories 2528.1 um2, core 11905.9 um2), 53% within 1 point
   metrics: FAIL outline_ratio: 1.568:1 (138.024 x 88.020 um), about 1.4:1 within 2%
   metrics: PASS outline_window: 138.024 x 88.020 um, window 138 to 143 by 88 to 96 um
   metrics: PASS slvt_share: 0.00% (0 of 32048 cells), at most 32%

The outline ratio is the listed miss of ``signoff/pending`` (row
``metrics-partition``), so this step fails as it must.

Cluster layout
--------------

The cluster flow ran from synthesis on the partition abstract of this run.
Figures from its logs as far as it went before the work landed:

- Global route: no overflow on any layer (15.79% of the resources used,
  993,569 um). The stage took 1 h 40 min, against about 40 minutes in c09:
  ``repair_design`` took 1,688 s, the setup repair brought the worst of 23
  endpoints from -62.0 to +2.5 ps (``u_distributor/u_slice7/u_west`` credit
  outputs first), and the hold repair took 3,013 s and inserted 3,086 hold
  buffers to bring hold from -42.5 ps (``u_merger/u_slice1/u_near`` result
  stage and the distributor's scan inputs) to +10.0 ps.
- Detailed route: 1 h 30 min at 10 threads, 22.4 GB.
- The clock trim on the routed wires read the groups from 472.7 to 697.0 ps,
  against 484.9 to 526.0 ps in c09, and after four rounds left one group
  110.3 ps late, which its moves (swapping chain buffers, adding or removing
  one) cannot take back from a group that is late. The log::

     flow: partition insertion delay 154.4 to 252.3 ps, balanced at 203.4
     flow: routed groups from 472.7 to 697.0 ps, aiming at 505.2 ps
     flow: clock trim 1: groups from 32.5 ps early to 191.8 ps late, 15 buffers swapped, 13 added or removed
     flow: clock trim 4: groups from 2.6 ps early to 110.3 ps late, 0 buffers swapped, 1 added or removed

  Which group is late and why was not found before the work landed; it is
  the first thing to read in the next run, since a group 110 ps late would
  fail the port-register skew and cost setup or hold at the top.

What this run decides
---------------------

The partition half of ``make signoff`` passes from a clean checkout on a new
machine, with SIGNOFF PASS and every project check but the listed outline
ratio. The cluster half was in its repair stage when the work landed, so the
threshold swap, the second slew repair and the net renaming have not reached
sign-off. On this machine the whole run needs more than six hours (the
partition's layout about 1 h 50 min, the cluster's flow over 4 h), so it must
start at the very beginning of a session, and the late clock group above must
be understood first.

Landing checks
--------------

``.ci/run`` on a fresh clone of ``0bc5b41`` with an empty home folder, beside
this run's cluster flow: 14 passed, 0 failed, the longest step the cluster
bench at 1,097 s.
