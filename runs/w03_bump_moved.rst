w03-swap, w03-half: the drop with the bump array moved
======================================================

The bump plan in ``doc/integration.rst`` states what the chip's array does to
the drop when it sits one bump row off the plan, so that VDD and VSS trade
places, or half a pitch along the rows. Runs c08-swap and c08-half answered
this on c08's database. These runs answer it again on the signed-off layout of
run w03, at its workload power of
223.2 mW, with ``make cluster-ir-moved`` (``BUMPS_MOVE_X=0``,
``BUMPS_MOVE_Y=50`` for w03-swap, ``BUMPS_MOVE_X=25`` and
``BUMPS_MOVE_Y=0`` for w03-half). The target draws the feed points again with
``flow/cluster/bumps.tcl`` under the moved array, points a copy of the
sign-off configuration at them and runs sign-off's IR check alone. Drawn
with no move, the generator gives the committed
``signoff/cluster_sources.toml`` byte for byte. Each run took 20 to 21
minutes on two threads beside the release runs. w03-swap::

   bumps: array moved by 50 um in y
   bumps: phase at the origin: columns at x = 0.0 mod 50, VDD rows at y = 5.0 mod 100, VSS rows at y = 55.0 mod 100
   bumps: VDD 312 feed points
   bumps: VSS 312 feed points
   PASS  ir           2 of 2 items passed, 1264 s
   drop/VDD  1.5101 % (at most 2), 10.6 mV at u_part1 (250.02, 179.408)
   drop/VSS  1.4636 % (at most 2), 10.2 mV at u_part0 (100.02, 179.024)

w03-half, whose array keeps 78 of the 84 bumps over the outline, since one
edge column moves off it::

   bumps: array moved by 25 um in x
   bumps: 78 bumps at 50 um pitch, pad 16 um
   PASS  ir           2 of 2 items passed, 1218 s
   drop/VDD 1.7431 % (at most 2), 12.2 mV at u_part0 (100.02, 179.408)
   drop/VSS 1.715 % (at most 2), 12 mV at u_part2 (400.02, 179.024)

``scripts/ir_maps/ir_maps.py`` on each run folder gives each copy's worst
drop::

   ir_maps: VDD: copies 10.440 to 10.571 mV, spread 0.131 mV     (w03-swap)
   ir_maps: VSS: copies 10.093 to 10.245 mV, spread 0.152 mV     (w03-swap)
   ir_maps: VDD: copies 12.053 to 12.202 mV, spread 0.149 mV     (w03-half)
   ir_maps: VSS: copies 11.823 to 12.005 mV, spread 0.182 mV     (w03-half)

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
   * - half a pitch in x
     - 1.743% (12.20 mV)
     - 1.715% (12.01 mV)
     - u_part0 and u_part2
     - w03-half
   * - half a pitch in x, on c08's layout
     - 1.744% (12.21 mV)
     - 1.717% (12.02 mV)
     - u_part0 and u_part2
     - c08-half

A swapped array costs 0.053% on VDD and 0.054% on VSS. The partitions'
supply pins then sit under the other net's bumps, so each net's current takes
one more M8 and M9 step. Half a pitch costs 0.286% on VDD and 0.305% on VSS, because each
partition's bumps then fall between the straps that they fed. Every case
stays under the top's share of 2.0%, and the w03 figures agree with c08's
within 0.002%. The other phases of c08-x5 to c08-x45 were not run again.
