Runs
====

One row for each flow run that decided something. Figures are at the slow
corner in ``func`` unless the row says otherwise. WNS and TNS are setup slack,
hold is the worst hold slack at the fast corner, overflow is global-route
overflow, and area is the standard-cell area placed (without the memories). A
dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - p01
     - partition
     - detailed placement
     - +63.0
     - 0
     - 
     - 0 (probe)
     - 
     - 3,747
     - ``p01_first_placement.rst``
   * - c01
     - cluster
     - clock tree (trial), global route stopped
     - -23.1 (placed)
     - 
     - 
     - not cleared
     - 
     - 1,750
     - ``c01_first_cluster_placement.rst``
   * - p02
     - partition
     - GDS, whole sign-off run
     - +48.0
     - 0
     - +7.1
     - 0
     - 0
     - 4,049
     - ``p02_first_route_and_signoff.rst``
   * - c02
     - cluster
     - clock tree, real abstract, stock tree
     - -134
     - -8,450
     - -126 (SS)
     - 
     - 
     - 
     - ``c02_cluster_route_and_clock.rst``
   * - c03
     - cluster
     - clock tree, own trunk
     - -51
     - -1,910
     - -46 (SS)
     - 
     - 
     - 
     - ``c02_cluster_route_and_clock.rst``
   * - c04
     - cluster
     - global route stopped
     - 
     - 
     - 
     - over 20,000 gcells
     - 
     - 
     - ``c02_cluster_route_and_clock.rst``
   * - c05
     - cluster
     - global route
     - -409
     - -2,470
     - -10 (SS)
     - 0
     - 
     - 
     - ``c02_cluster_route_and_clock.rst``
   * - p03
     - partition
     - GDS, whole sign-off run
     - +61.3
     - 0
     - +6.3
     - 0
     - 0
     - 4,103
     - ``p03_denser_grid.rst``
   * - c06
     - cluster
     - GDS, whole sign-off run (FAIL)
     - +22.4
     - 0
     - -25.4
     - 0
     - 1
     - 4,697
     - ``c06_cluster_first_gds.rst``
   * - c07
     - cluster
     - ECO on the routed database, stopped in detailed routing
     - 
     - 
     - +5.0 (repair)
     - 
     - 445 after pass 1
     - 
     - ``c07_cluster_eco.rst``
   * - c08
     - cluster
     - GDS with the repair in the chain, whole sign-off run (PASS)
     - +43.1
     - 0
     - +0.2
     - 0
     - 0
     - 4,914
     - ``c08_grid_and_repair.rst``
   * - c08-swap, c08-half, c08-x5 to c08-x45
     - cluster
     - sign-off IR check alone on c08, bump array moved
     - 
     - 
     - 
     - 
     - 
     - 
     - ``c08_bump_phase.rst``
   * - c08b
     - cluster
     - repair trial on c08 with the boundary budget on outputs, final stage, flat timing
     - +41.4 (flat)
     - 0
     - -1.2 (flat, 1 endpoint)
     - 
     - 0 markers
     - 
     - ``c08b_boundary_trial.rst``
   * - c09
     - cluster
     - from the clock tree to GDS with the boundary hold budget and the clock trim, whole sign-off run (FAIL)
     - -13.9
     - -13.9
     - +5.9 (flat)
     - 0
     - 0 markers
     - 
     - ``c09_boundary_and_skew.rst``
   * - w01
     - both
     - whole ``make signoff`` from a clean checkout: partition SIGNOFF PASS, cluster still in its flow when the work landed
     - +63.9 (partition)
     - 0
     - +5.4 (partition)
     - 
     - 
     - 4,117 (partition)
     - ``w01_whole_signoff.rst``
   * - w02
     - both
     - whole ``make signoff``; cluster SIGNOFF FAIL (routing, DRC and LVS on a database that lost its router patches)
     - +27.2 (cluster)
     - 0
     - +3.5 (cluster)
     - 0
     - 25,104 M2 minimum-area markers
     - 5,018 (cluster)
     - ``w02_whole_signoff.rst``
   * - w02a
     - cluster
     - the fixed swap step, final stage, GDS and sign-off's routing, DRC and LVS on w02's routed database
     - +27.2 (cluster)
     - 0
     - 
     - 
     - 0 judged markers
     - 
     - ``w02a_eco_apply.rst``
   * - w03
     - both
     - whole ``make signoff``: SIGNOFF PASS at both levels; every own script passes but the listed outline ratio
     - +21.7 (cluster)
     - 0
     - +2.5 (cluster)
     - 0
     - 0 judged markers
     - 4,990 (cluster)
     - ``w03_whole_signoff.rst``
   * - w03-swap, w03-half
     - cluster
     - sign-off IR check alone on w03, bump array one row off and half a pitch off
     - 
     - 
     - 
     - 
     - 
     - 
     - ``w03_bump_moved.rst``
   * - w03-release
     - both
     - ``signoff run --release`` on w03's build: SIGNOFF PASS, partition 29 and cluster 30 checks
     - +21.7 (cluster)
     - 0
     - +2.5 (cluster)
     - 0
     - 0 judged markers
     - 4,990 (cluster)
     - ``w03_whole_signoff.rst``
   * - p04
     - partition
     - 1.4:1 outline (129.708 x 92.340 um), GDS, abstract and a whole sign-off run: SIGNOFF FAIL on slew, hold, port skew and IR drop
     - +77.2
     - 0
     - -7.0
     - 0
     - 0 judged markers
     - 4,204
     - ``p04_partition_1p4.rst``
   * - c10
     - cluster
     - placement and clock tree on p04's abstract at the 140 x 100 um pitch; global route stopped in its repair (setup -599.7 ps on one endpoint)
     - +2.3 (tree stage)
     - 
     - 
     - 
     - 
     - 
     - ``c10_cluster_140_pitch.rst``
   * - w03-views
     - cluster
     - early and late views and hand-off SDC on w03's layout: ``make port-arcs`` PASS, all 16,626 arcs within 0.01 ps of flat timing; its bad case, the 1.0 views, refused (up to +70.6 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``w03_views.rst``
   * - p12
     - partition
     - p04's outline with the clock gates grouped on taps of their own: GDS, abstract and SIGNOFF PASS (29 passed)
     - +53.7
     - 0
     - +8.9
     - 0
     - 0 judged markers
     - 4,060
     - ``p12_partition_gate_taps.rst``
   * - c11
     - cluster
     - p12's abstract at the 140 x 100 um pitch, M5 to M7 derated 10% in global route; first detailed route (stops after its eighth pass by design)
     - -19.0 (global route, after repair)
     - -182.3
     - +2.6
     - 0
     - 38 (first route)
     - 
     - ``c11_cluster_route_layers.rst``
   * - w04
     - both
     - whole ``make signoff`` from a fresh clone of ``d585d0d`` at the 140 x 100 um pitch: partition SIGNOFF PASS (27) and every partition script, ``metrics-partition`` included; cluster to GDS and views, sign-off FAIL on electrical alone (two pins over the 320 ps slew limit by 36.1 and 16.1 ps)
     - +36.6
     - 0
     - +2.9
     - 0
     - 0 judged markers
     - 
     - ``w04_whole_signoff.rst``
   * - w04-release
     - partition
     - ``signoff run --release`` on w04's build from the work tree: SIGNOFF PASS, 29 checks, lock and record compared
     - +53.7
     - 0
     - +8.9
     - 0
     - 0 judged markers
     - 4,060
     - ``w04_whole_signoff.rst``
   * - w05
     - both
     - whole ``make signoff`` from a fresh clone of ``7928b31`` (slew margin 55%): partition SIGNOFF PASS (27), every partition script and its release run (29) passed; cluster through its repair stage, lost with the machine in its second whole route
     - -25.6 (cluster, global route after repair)
     - 
     - +10.0 (cluster, global route after repair)
     - 0
     - 
     - 
     - ``w05_whole_signoff.rst``
   * - w06
     - both
     - whole ``make signoff`` from a fresh clone of ``7928b31`` on a slower machine: partition SIGNOFF PASS (27) with every figure as in w04, every partition script and its release run (29, lock and record compared) passed; cluster through global route (no overflow, 1,284 slew and 2,297 hold buffers as in w04) and its first detailed route (38 markers, as in w04), stopped before the repair; its machine was then replaced and the run ended there
     - +53.7 (partition)
     - 0
     - +8.9 (partition)
     - 0 (both)
     - 0 judged markers (partition)
     - 4,060 (partition)
     - ``w06_whole_signoff.rst``
   * - w07
     - partition
     - whole ``make signoff`` from a fresh clone of ``cebb002`` (memory setup and hold times derated by 10%): partition to GDS and abstract, sign-off timing at FF hold -0.5 ps on ``scan_in[0]`` (estimate +14.7 ps); stopped in the cluster's synthesis
     - +60.0 (partition)
     - 0
     - -0.5 (partition)
     - 0 (partition)
     - 
     - 
     - ``w07_whole_signoff.rst``
   * - w08
     - both
     - whole ``make signoff`` from a fresh clone of ``ee6dbb3`` (derated memory checks, partition hold margin 25 ps), in two starts on one build folder: SIGNOFF PASS at both levels (partition 27, cluster 28), 16 steps passed and 0 failed; cluster slew 232.4 ps at worst; flat timing setup +18.6 ps, hold +7.7 ps at FF; top drop 1.652% VDD and 1.640% VSS on the worst copy; release runs passed (partition 29, cluster 30), port arcs and hand-off passed; ``make cluster-check`` fails ``register_reach`` at 31.4 um against 30 um
     - +70.6 (partition), +21.9 (cluster)
     - 0
     - +12.8 (partition), +7.7 (cluster)
     - 0 (both)
     - 0 judged markers (both)
     - 4,272 (partition), 5,170 (cluster)
     - ``w08_whole_signoff.rst``
