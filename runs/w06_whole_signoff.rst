w06: the whole run of the wider slew margin, ended at the cluster's route
=========================================================================

``make signoff`` (``scripts/signoff_all.sh``) on a fresh clone of commit
``7928b31`` with an empty build folder linked under ``/var/cache``, on a new
machine after w05's was replaced. The run started at 13:59:52 UTC. On this
machine every flow step takes more than twice as long as on the machine of
w03 to w05: the partition's layout took 6,505 s against 2,719 s in w05, of
which its detailed route took about 80 minutes against about 30 in p12. The
landing checks ran beside it on a fresh clone of ``7928b31`` from 14:00 to
14:32 UTC (14 passed, 0 failed) and slowed the partition's first half, and
the partition's release run (below) ran on three threads beside the cluster's
flow.

At that pace the cluster's flow needs about eight hours and the whole run
about eleven, more than one working period of the machine. The run is
to be taken on from its last saved stage by ``make signoff`` on the same
clone and build folder, which rebuilds only the stages whose input contents
changed or whose results are missing. Commit ``2cecc01`` splits the cluster's
repair into three stages for that purpose and changes no command. The run
ended with its machine before it was taken on (End of the run, below).

The flows repeat exactly at their fixed thread counts on the new machine too:
every partition figure equals w04's, and the sign-off run rewrote the
partition's rows of ``runs/signoff.csv`` without a change.

Steps so far
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Started (UTC)
     - Time
     - Verdict
   * - ``partition-layout`` (``make partition-gds partition-abstract partition-picture``)
     - 13:59:52
     - 6,505 s
     - passed
   * - ``partition-signoff`` (``signoff run signoff/partition.toml --record -j 3``)
     - 15:48:17
     - 1,883 s
     - passed, SIGNOFF PASS
   * - ``cluster-sources``
     - 15:48:17
     - 149 s
     - passed
   * - ``xcheck`` (four-state reset check on the RTL)
     - 16:19:40
     - 109 s
     - passed
   * - ``xcheck-netlist`` (the same on the partition's final netlist)
     - 16:21:29
     - 46 s
     - passed
   * - ``scan-shift`` (the partition's final netlist)
     - 16:22:15
     - 24 s
     - passed
   * - ``metrics-partition``
     - 16:22:39
     - 43 s
     - passed
   * - ``ir-maps-partition``
     - 16:23:22
     - 4 s
     - passed
   * - ``cluster-layout`` (``make cluster-gds cluster-views cluster-picture``)
     - 15:50:46
     - 
     - stopped at 18:58 after its first detailed route

Partition half
--------------

The tool's own lines::

   figures: ... synth_cells=28300 die_area_um2=11977 core_area_um2=11739
     cell_area_um2=4059.6 wire_length_um=1.5833e+05 power_mw=25.276
     period_ns=1.111 setup_slack_ns=0.05373 hold_slack_ns=0.008876
     timed_endpoints=16700 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS partition: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record

The mutant check names the same four survivors of the locked bench as in
w04, partition mutants 9 and 19 of the first draw and 90 and 108 of the
control draw.

The project's scripts on the partition, every figure as in w04::

   metrics: PASS start_utilization: 53.20% (cells 3716.8 um2, 9 memories 2528.1 um2, core 11738.6 um2), 53% within 1 point
   metrics: PASS outline_ratio: 1.405:1 (129.708 x 92.340 um), about 1.4:1 within 2%
   metrics: PASS outline_window: 129.708 x 92.340 um, window 128.00 to 129.72 by 88.00 to 94.76 um
   metrics: PASS slvt_share: 0.00% (0 of 31262 cells), at most 32%
   xcheck: PASS
   scan_shift: PASS: 8 chains of 466, 465, 465, 466, 463, 464, 465, 467 flops
   ir_maps: VDD: worst drop 1.592 mV (0.227% of 0.70 V) at (17.20, 32.67) um on u_window/g_bank\[4\].u_bank/u_write_gate/u_icg/VDD, 72229 points
   ir_maps: VSS: worst drop 2.262 mV (0.323% of 0.70 V) at (43.69, 30.24) um on clkbuf_4_2_0_clk_regs/VSS, 72229 points

Partition release run
---------------------

``signoff run signoff/partition.toml --release -j 3 --out
build/release_runs/partition`` from the project's own work tree at
``2cecc01`` (with changes to ``README.md`` and ``runs/`` not yet committed),
with ``build`` linked to this run's build folder and the committed
``runs/signoff.csv``, whose partition rows this run's ``--record`` left as
they were. It ran from 16:19:52 to 16:50:31 UTC beside the cluster's flow::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Cluster sources
---------------

``make cluster-sources`` gives w04's table line for line, every copy matching
the plan within 0.048 um::

   bumps: u_part0 column 0 row 0 at (50.160, 133.824), phase x  15.014 y  24.994, bumps 2 VDD 2 VSS, feed points 221 VDD 221 VSS
   bumps: u_part1 column 1 row 0 at (190.128, 133.824), phase x   4.982 y  24.994, bumps 3 VDD 3 VSS, feed points 221 VDD 221 VSS
   bumps: feed points of every copy within 0.032 um of u_part0's, tolerance 0.048 um
   bumps: every copy matches the plan within 0.048 um
   cluster-sources: signoff/cluster_sources.toml matches the floorplan

Cluster layout so far
---------------------

Up to its global route the cluster repeats w04 and w05 to the digit.
Synthesis to detailed placement took 8 minutes and the tree stage 6 (15:58 to
16:05 UTC). The global-route stage took 4,228 s (w04: 44 minutes) and ended
at 17:15:48 with no overflow, 1,284 slew and capacitance buffers in 729 nets
and 2,297 hold buffers, as in w04::

   final |     +0.3% |     122 |    1284 |           729 |         0
   final |       0 |    2297 |            0 |    +0.2% |  10.007 |   0.000 | u_distributor/u_slice1/u_west/band_data_out[18]$_DFF_P_/D

The first detailed route took 97.8 minutes (w04: 38) and ended its eighth
pass at 38 markers, as in w04, with a peak of 21.8 GB. Its stage was saved at
18:58:08 UTC, and the run was then stopped before the repair, which on this
machine takes longer than the time that was left. The run is taken on from
the repair stages of ``2cecc01``, to which the clone is fast-forwarded first.

End of the run
--------------

The machine was replaced before the run was taken on, and its build folder
went with it, so w06 ends here. Its partition figures stand, and its cluster
has no figure beyond the first detailed route.
