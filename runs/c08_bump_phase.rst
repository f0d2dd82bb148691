c08-swap, c08-half, c08-x5 to c08-x45: the drop with the bump array moved
=========================================================================

These runs answer two questions that the c08 IR figure leaves open: what the
chip's bump array does to the drop if it sits one bump off the plan, and what
a partition pitch that is not a multiple of the 50 um period would cost. Each
is sign-off's IR check alone (``signoff run CONFIG --only ir -j 2``) on the
routed database of run c08, at its workload power of 223.0 mW, with a copy of
the configuration whose bump sources were drawn again by a copy of
``flow/cluster/bumps.tcl`` with the array moved. The committed
``signoff/cluster_sources.toml`` and ``bumps.tcl`` were not changed, and the
unmoved copy of the generator reproduced the committed sources exactly. Each
run took about 20 minutes.

::

   PASS  ir           2 of 2 items passed, 1161 s      (c08-swap)
   PASS  ir           2 of 2 items passed, 1167 s      (c08-half)

.. list-table::
   :header-rows: 1

   * - Run
     - Array moved
     - VDD
     - VSS
     - Worst copy, VDD and VSS
   * - c08
     - not moved
     - 1.458%
     - 1.412%
     - u_part0 and u_part0, every copy within 0.13 mV
   * - c08-swap
     - 50 um in y, so VDD and VSS rows swap
     - 1.511%
     - 1.464%
     - u_part1 and u_part0
   * - c08-x5
     - 5 um east
     - 1.480%
     - 1.402%
     - 
   * - c08-x15
     - 15 um east
     - 1.693%
     - 1.597%
     - 
   * - c08-half
     - 25 um east, half a pitch
     - 1.744%
     - 1.717%
     - u_part0 and u_part2
   * - c08-x35
     - 35 um east
     - 1.634%
     - 1.671%
     - 
   * - c08-x45
     - 45 um east
     - 1.444%
     - 1.444%
     - 

Every case stays under the top's share of 2.0%. A swapped array costs about
0.05%, because the partitions' supply pins then sit under the other net's
bumps. Half a pitch costs about 0.3%, because each partition's bumps then fall
between the straps they fed. The figures feed the bump plan in
``doc/integration.rst`` and the outline trade in ``doc/specification.rst``.

Not covered: every copy moves by the same amount, and the partition is c08's,
so the runs leave out a mix of phases along one array and the denser power of
a smaller partition. In the moved generator, edge bumps with no strap of their
own net inside the outline were dropped rather than reported, which touches
only the 5 and 45 um runs.
