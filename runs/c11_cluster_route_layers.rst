c11: the cluster on p12's abstract, and the long nets at global route
=====================================================================

This run builds the cluster at the 140 x 100 um pitch around the partition of
run p12, which passes its own sign-off. It follows run c10, whose global route
left a band-stream input stage 599.7 ps short of setup after repair. The run
is ``make cluster-grt CLUSTER_THREADS=8`` on commit ``bf406b0``, followed by
``make cluster-route CLUSTER_THREADS=10``.

Placement
---------

The stream registers in each fence beside a partition now take the placer's
places in the order of their pins (``flow/cluster/stage_order.tcl``, sourced
before the scan chains are stitched). ``make cluster-check`` passes all 23
items on the placed database, among them::

    check: PASS register_reach: farthest 23.8 um (u_part0/res_valid), 0 pins beyond 30 um
    check: PASS free_slot: u_part0-u_part1 2.322, u_part1-u_part2 2.376, u_part2-u_part3 2.376, u_part4-u_part5 2.322, u_part5-u_part6 2.376, u_part6-u_part7 2.376 um, at least 1.944 (two BUFx12f_ASAP7_75t_L)

c10 had one register 31.5 um from its pin. The tree stage's repair ended at
+4.2 ps of setup and inserted 3,165 hold buffers (c10: 3,556; w03: 3,198).

Cause of c10's global-route miss
--------------------------------

Probes on this run's clock-tree database, at the slow corner, read setup after
a global route with no repair. With the flow's settings (pin access first, the
platform's 25% derating on every layer) the router needed about 32 rounds
beyond its first pass to clear the overflow, and setup read -1,187.3 ps
(TNS -13,828.5 ps), against -20.9 ps on the placement estimate. The overflow
sits in the column channels beside the stream pins (for example 459 to 468 um
in x and 189 to 191 um in y, between u_part2 and u_part3), where the stream
wires come down the channel into the fences, and the later rounds send long
nets round those gcells. Wire demand fell from 1,736,509 to 1,634,956 gcell
tracks when the rounds were not needed.

The cluster's cells have their pins on M1 and M2 alone, so the derating that
reserves room for pin access is kept on M2 to M4 and lowered to 10% on M5 to
M7 (``flow/cluster/fastroute.tcl``, read at the floorplan). With that, the
overflow cleared in 11 rounds and setup before repair read -119.9 ps
(TNS -4,181.6 ps).

.. list-table::
   :header-rows: 1

   * - Global route on c11's tree, slow corner, before repair
     - WNS
     - TNS
   * - placement estimate
     - -20.9 ps
     - -232.8 ps
   * - 25% on M2 to M7, flow's rounds
     - -1,187.3 ps
     - -13,828.5 ps
   * - 10% on M5 to M7
     - -119.9 ps
     - -4,181.6 ps
   * - 10% on M5 to M7, resistance-aware layers
     - -11.7 ps
     - -79.9 ps

Resistance-aware layer assignment (``global_route -resistance_aware``) lifts
the critical nets from M2 and M3 (46 and 36 ohm/um) to M5 to M7, and reads
best of all. It cannot be used: the repair that follows it stopped both in the
flow and in a probe with::

    [ERROR GRT-0183] Net u_merger/u_slice5/u_status_mid/net10866: heap underflow during 3D maze routing.

This is a fault of the router's incremental mode after resistance-aware
routing, and the flow does not use that option.

Global route
------------

The global-route stage took 58 minutes on 8 threads. The router cleared its
overflow in 11 rounds and ended with none::

    M2             1996419        517636           25.93%             0 /  0 /  0
    M5             1979067        160017            8.09%             0 /  0 /  0
    M6             1726018        186502           10.81%             0 /  0 /  0
    M7             1533207         56197            3.67%             0 /  0 /  0
    Total         11551299       1634956           14.15%             0 /  0 /  0

Repair at both corners then added 1,284 buffers for slew and capacitance,
7 for setup and 2,297 for hold::

    final |       2 |      37 |        7 |      0 |     2 |    +0.0% |  -25.025 |    -8234.2 |     -266.2 |     14 | u_distributor/u_slice7/u_west/band_credit_out$_SDFF_PN0_/D
    final |       0 |    2297 |            0 |    +0.2% |  10.007 |   0.000 | u_distributor/u_slice1/u_west/band_data_out[18]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - End of the global-route stage
     - w03 (1.0)
     - c10
     - c11
   * - overflow
     - 0
     - not reported (stopped)
     - 0
   * - setup WNS, TNS
     - 
     - -599.7 ps, TNS not reported
     - -19.0 ps, -182.3 ps
   * - hold WNS
     - 
     - -20.3 ps
     - +2.6 ps
   * - pins over the slew limit
     - 
     - 
     - 29, worst by 1.2 ps
   * - slew and capacitance buffers
     - 1,627
     - 1,744
     - 1,284
   * - hold buffers
     - 2,449
     - 
     - 2,297

A fresh global route of the stage's database (slow corner alone) reads
-27.1 ps (TNS -297.6 ps). The 12 worst endpoints are the valid and credit
registers of the west port stages of row 1 (``u_distributor/u_slice5`` to
``u_slice7``), and the worst path comes from ``rst_n``::

                   500.0 1045.2 v input external delay
       0.7   17.7   64.8 1558.9 v u_distributor/u_slice7/u_west/_273_/Y (AND3x2_ASAP7_75t_SL)
    u_distributor/u_slice7/u_west/vec_credit_out$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1531.90 1559.00  -27.10 (VIOLATED)

The synchronous reset enters at the middle of the north edge and runs through
seven buffers to the south-west corner, about 480 um, after the 500 ps input
budget. The repair stage after the first detailed route judges setup again on
a fresh global route, as in w03, where it took -39.9 ps to +4.0 ps.

Detailed route
--------------

``make cluster-route CLUSTER_THREADS=10`` took 39 min 11 s (w03: 57 min) and
peaked at 21.7 GB. As planned for this stage, the router stops after its
eighth pass, because the repair stage routes the whole design again::

    [INFO DRT-0199]   Number of violations = 38.

Markers fell from 12,041 after the first pass to 38, with 940,223 um of wire.

Not run
-------

The repair stage (clock trim, repair on a fresh global route, the whole
route again and the threshold swap), the final stage, GDS, sign-off, flat
timing, the port-register clock, the views and the IR drop of each copy were
not run. The run stopped here, and the next run of the
cluster is the whole ``make signoff`` from a clean checkout.
