w03-swap: the drop with the bump array moved one row
=====================================================

The bump plan in ``doc/integration.rst`` states what the chip's array does to
the drop when it sits one bump row off the plan, so that VDD and VSS trade
places. Run c08-swap answered this on c08's database. This run answers it
again on the signed-off layout of run w03, at its workload power of
223.2 mW, with ``make cluster-ir-moved`` (``BUMPS_MOVE_X=0``,
``BUMPS_MOVE_Y=50``). The target draws the feed points again with
``flow/cluster/bumps.tcl`` under the moved array, points a copy of the
sign-off configuration at them and runs sign-off's IR check alone. Drawn
with no move, the generator gives the committed
``signoff/cluster_sources.toml`` byte for byte. The run took 21 minutes on
two threads beside the cluster's release run::

   bumps: array moved by 50 um in y
   bumps: phase at the origin: columns at x = 0.0 mod 50, VDD rows at y = 5.0 mod 100, VSS rows at y = 55.0 mod 100
   bumps: VDD 312 feed points
   bumps: VSS 312 feed points
   PASS  ir           2 of 2 items passed, 1264 s
   drop/VDD  1.5101 % (at most 2), 10.6 mV at u_part1 (250.02, 179.408)
   drop/VSS  1.4636 % (at most 2), 10.2 mV at u_part0 (100.02, 179.024)

``scripts/ir_maps/ir_maps.py`` on the run folder gives each copy's worst
drop:

::

   ir_maps: VDD: copies 10.440 to 10.571 mV, spread 0.131 mV
   ir_maps: VSS: copies 10.093 to 10.245 mV, spread 0.152 mV

.. list-table::
   :header-rows: 1

   * - Bump array
     - VDD
     - VSS
     - Worst copy, VDD and VSS
     - Run
   * - as planned
     - 1.457% (10.20 mV)
     - 1.410% (9.87 mV)
     - u_part0 and u_part4
     - w03
   * - one row off, VDD and VSS swapped
     - 1.510% (10.57 mV)
     - 1.464% (10.25 mV)
     - u_part1 and u_part0
     - w03-swap
   * - one row off, on c08's layout
     - 1.511% (10.58 mV)
     - 1.464% (10.25 mV)
     - u_part1 and u_part0
     - c08-swap

A swapped array costs 0.053% on VDD and 0.054% on VSS. The partitions'
supply pins then sit under the other net's bumps, so each net's current takes
one more M8 and M9 step. Both rails stay under the top's share of 2.0%.
The half-pitch case (c08-half, 1.744% and 1.717%) was not run again on w03.
