c08: denser top straps and a repair that routes the whole cluster
=================================================================

Run c06 missed the top's share of the IR limit (2.258% on VDD and 2.049% on
VSS against 2.0%), and the repair of c07 could not route. This run changes the
top grid, takes the repair into the chain to GDS, and rebuilds the cluster
from synthesis on the partition of p03, with ``make cluster-gds`` on 12
threads (``CLUSTER_THREADS``, now the default).

The grid
--------

The drop was worst at the partitions' supply nodes, every copy within
0.3 mV, and lower over the top's own rows. To find where it arose,
sign-off's IR script of c06 was run again on the routed database with the
sheet resistance of one group of layers cut to a tenth at a time:

.. list-table::
   :header-rows: 1

   * - Layers at a tenth
     - VDD drop
   * - none (c06 as signed)
     - 15.8 mV
   * - M8, M9 and V8
     - 8.5 mV
   * - M7 and V7
     - 12.5 mV
   * - V6
     - 15.5 mV
   * - everything above M6
     - 6.8 mV

Nearly half of the drop lay in M8 and M9, whose 1.6 um straps stood 10 um
apart for each net. The deck allows those layers 2 um at most and asks for
1 um between wide shapes, so more straps, not wider ones, were the remedy.
The same script was then run with the grid rebuilt on the c06 placement
(the grid script alone, with the bumps' feed points drawn again by
``flow/cluster/bumps.tcl``):

.. list-table::
   :header-rows: 1

   * - Straps of each net
     - VDD
     - VSS
   * - M7 0.544 um / 10 um, M8 and M9 1.6 um / 10 um (c06)
     - 2.25%
     - 2.04%
   * - M7 0.608 um / 10 um, M8 and M9 2.0 um / 10 um
     - 1.64%
     - 1.83%
   * - M7 0.544 um / 5 um, M8 and M9 1.5 um / 5 um
     - 0.95%
     - 0.91%
   * - M7 0.544 um / 10 um, M8 and M9 1.5 um / 5 um (this run)
     - 1.45%
     - 1.41%

M7 also carries the top's signals across the partitions, so its straps were
kept as they were, and M8 and M9 got straps of 1.5 um every 5 um a net. Each
pad now covers three straps of its own net, and the feed points in
``signoff/cluster_sources.toml`` went from 416 to 624.

The repair
----------

The first repair of this run kept the routed wires, read their extracted
parasitics, and routed the whole design again after it. That repair found
one setup miss (-37.5 ps), 50 slew misses and 992 hold misses, and fixed
them as it saw them. Once routed, setup was -133 ps and 79 pins were over
the slew limit, up to 1,024 ps. OpenROAD had given every net that the repair
created or split no parasitics at all, so the 36 slew buffers it placed on
the long wires to the port stages were far too few. The hold repair, whose
nets are short, held: sign-off found no hold miss at any corner on that
layout.

The repair (``flow/cluster/eco.tcl``) now clears every signal wire, reads
the constraints against the routed tree with both corners loaded, routes
globally and judges every net by its global route. Slew is repaired with a
40% margin, then setup with 10 ps and hold with 10 ps. The router
(``flow/cluster/eco_route.tcl``) then routes the whole design from those
global routes with the route stage's settings. Routing the whole design also
removes DRT-1231: routing only the changed nets stopped at the scan enable
of a status register that the repair never touched, and after the 51 nets
around it were cleared, at the same pin of another copy, 40 minutes a round.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - global route, after the stage's repair
     - +1.5
     - +10.0 (margin met)
     - overflow 0; 1,401 slew and 2,091 hold buffers
   * - detailed route
     -
     -
     - 0 markers after 42 iterations, 39 minutes, 44 GB
   * - extracted, first repair's view
     - -37.5
     - -22.4
     - 50 slew misses
   * - repair, global route of the routed placement
     - -36.4 before, +12.6 after
     - -9.8 before, +10.0 after
     - 1,011 slew buffers, 937 hold buffers, 9 scan output buffers
   * - final report, SS
     - +43.2
     - 0 misses
     - no slew or capacitance miss
   * - sign-off, func
     - +43.1 SS, +139.4 TT, +192.8 FF
     - +4.3 SS, +5.1 TT, +0.2 FF
     - 

Sign-off
--------

The first repair's layout already passed hold at every corner in a whole
sign-off run, and IR, routing and DRC with the new grid, and failed only on
its setup path (-133 ps) and its slew and capacitance misses. After the
second repair, the whole ``signoff run signoff/cluster.toml --record -j 11`` gave::

    PASS  drc          3 of 3 items passed, 2404 s
            note: 431667 markers lie in 18 rules that stock blocks break too, and are not judged
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - c06
     - c08
   * - setup, func, SS
     - met (flow +22.4 ps)
     - +43.1 ps
   * - hold, func, FF
     - -25.4 ps, 765 endpoints
     - +0.2 ps
   * - pins over the slew limit, SS
     - 252
     - 0
   * - static IR drop (limit 2.0%)
     - 2.258% VDD, 2.049% VSS
     - 1.458% VDD, 1.412% VSS
   * - spread of the drop over the copies
     - 0.3 mV
     - 0.13 mV
   * - power of the workload window
     - 222.0 mW
     - 223.0 mW
   * - router markers
     - 1
     - 0
   * - standard cells, SLVT share
     - 27,483, 8.83%
     - 31,486, 7.80%

The project's own scripts on this layout: the scan shift through the
cluster's final netlist passes on all nine chains (4,380 to 4,404 flops, and
83), and ``make metrics-cluster`` passes the outline, channels and SLVT share
and fails the clock of the port registers (35.0 ps east and 34.2 ps in the
north group from their mean, against 30 ps). ``make flat-timing`` passes setup
(+43.2 ps at SS) and the stage count (2 in and 2 out on every bit of every
copy), and misses hold on the outputs of the partitions into the merger's
stages beside them::

    func SS: hold WNS -6.9 ps TNS -17.0 ps (7 endpoints)
    func FF: hold WNS -13.4 ps TNS -283.5 ps (44 endpoints)
    u_merger/u_slice6/u_near/res_data_out[47]$_DFF_P_/D  315.5  302.1  -13.4 (VIOLATED)

The cluster's own sign-off times the partitions through their views and reads
no hold miss there, so the repair stage's margin of 10 ps does not cover the
gap between the fast view and the flat netlist on these paths. That gap, and
the port registers' clock, are the next work. The hand-off views were written
from this layout (``make handoff``).
