c10: the cluster at a 140 x 100 um pitch
========================================

This run places the cluster around the partition of run p04 (129.708 x
92.340 um) on the new 140 x 100 um array pitch, with 3.0 um register fences,
the chip's bump grid kept (columns at x = 0 mod 50 um, first VDD bump at
(0, 55) um), and the clock trunk centred in each column channel's free slot.
It is ``make cluster-grt CLUSTER_THREADS=10`` on commit ``bda9b3c``, with
p04's abstract and timing views. It was run to judge the floorplan at
placement and global route. Global route was stopped at landing, and the
cluster was not routed.

The floorplan check on the placed database (``make cluster-check``) passes
every item but one::

    check: PASS array: pitch 140 x 100 um within 0.048, 4 columns at x 50.160 190.128 330.144 470.160, 2 rows at y 33.840 133.824
    check: PASS channels: columns 10.260 10.308 um, at least 9.944; rows 7.644 um, at least 5.240; at most 12
    check: PASS free_slot: u_part0-u_part1 2.322, u_part1-u_part2 2.376, u_part2-u_part3 2.376, u_part4-u_part5 2.322, u_part5-u_part6 2.376, u_part6-u_part7 2.376 um, at least 1.944 (two BUFx12f_ASAP7_75t_L)
    check: FAIL register_reach: farthest 31.5 um (u_part2/band_valid), 1 pins beyond 30 um
    22 passed, 1 failed

The one miss is the valid bit of u_part2's band stream, whose register in the
fence beside the partition was placed 31.5 um from its pin against 30 um
(w03: 23.2 um). The fence runs 10 um beyond the pins at either end, and the
placer put this flop at the far end. It is open.

``make cluster-sources`` writes the per-copy table and holds it to the plan.
The sign-off feed points are unchanged from 1.0, because the bump grid and
the strap periods are::

    bumps: u_part0 column 0 row 0 at (50.160, 133.824), phase x  15.014 y  24.994, bumps 2 VDD 2 VSS, feed points 221 VDD 221 VSS
    bumps: u_part1 column 1 row 0 at (190.128, 133.824), phase x   4.982 y  24.994, bumps 3 VDD 3 VSS, feed points 221 VDD 221 VSS
    bumps: u_part2 column 2 row 0 at (330.144, 133.824), phase x  -5.002 y  24.994, bumps 3 VDD 3 VSS, feed points 221 VDD 221 VSS
    bumps: u_part3 column 3 row 0 at (470.160, 133.824), phase x -14.986 y  24.994, bumps 2 VDD 2 VSS, feed points 221 VDD 221 VSS
    bumps: feed points of every copy within 0.032 um of u_part0's, tolerance 0.048 um
    bumps: every copy matches the plan within 0.048 um
    cluster-sources: signoff/cluster_sources.toml matches the floorplan

``make cluster-sources-bad`` refuses both planted faults (a wrong planned
phase for column 1, and u_part5 moved 2 um east).

The clock-tree stage balanced the taps with delay chains of up to 19 buffers.
After legalization most chains stay within 2 um, but clk_tap_535_232 spread
to 4.0 um and clk_tap_626_232, in the east strip, to 6.4 um, the spread that
made a group late in w02. Repair after the tree took setup from -112.2 ps to
+2.3 ps and inserted 3,556 hold buffers (w03: 3,198).

.. list-table::
   :header-rows: 1

   * - Figure
     - w03 (1.0)
     - c10
   * - column channels, row channel
     - 11.976, 11.964 um
     - 10.260 to 10.308, 7.644 um
   * - free slot in a column channel
     - 2.430 um
     - 2.322 to 2.376 um
   * - setup after the tree's repair
     - 
     - +2.3 ps
   * - hold buffers in the tree stage
     - 3,198
     - 3,556

Global route's repair was read from its log when the run was stopped at
landing, before its last global route and congestion report::

    final |       3 |      21 |        5 |      0 |     0 |    +0.0% | -599.723 |    -8808.8 |     -599.7 |      1 | u_distributor/u_slice3/u_near/band_data_out
    final |       0 |     227 |            0 |    +0.2% | -20.266 | -31.220 | u_merger/u_slice2/u_near/res_data_out[63]$_DFF_P_/D

One endpoint, the second input stage of u_part3's band stream, is left
599.7 ps short of setup, and hold is 20.3 ps short. Neither path has been
read yet, and the overflow is not known.

Not run: detailed routing, the repair stages, sign-off, flat timing, the
port-register clock and the IR drop of each column. The partition of p04 does
not pass its own sign-off yet, so this cluster will be built again on the
next partition.
