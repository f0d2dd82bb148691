c09: boundary hold budget and a clock trim on the routed wires
==============================================================

Run c08 signed off at the cluster level but left two of the project's own
checks failing: hold across the hierarchy (``make flat-timing``, -13.4 ps at
FF) and the clock at the port registers (``make metrics-cluster``, 35.0 ps
from the mean against 30 ps). This run rebuilds the cluster from its clock
tree stage with both fixes, on the partition of p03, with ``make cluster-gds``
(flow at commit ``0fc3441``).

Boundary hold
-------------

Run c08b found the cause and tried the budget on the outputs
(``c08b_boundary_trial.rst``). The partition's timing view holds one delay for
each arc, written from the late analysis and without OCV, so through the view
the top read the partitions' early clock to output up to 10.2% of the arc too
late and their hold times up to 15.7% too short. The repair stage now derates
the partitions' delay arcs to 0.83 and their hold checks to 1.18 early, and
sign-off keeps the plain 5% (``doc/specification.rst``, Boundary hold budget).

Clock at the port registers
---------------------------

The clock stage balances each tap and partition driver with chains of delay
buffers, and its estimate of the trunk's wires set the chains. Measured the
way ``metrics.tcl`` measures, at SS, on the databases of c08:

.. list-table::
   :header-rows: 1

   * - Stage and parasitics
     - West
     - East
     - North
     - Tap ``clk_tap_636_80`` from the mean
     - East strip drop
   * - clock tree, placement estimate
     - 8.0 ps
     - 19.7 ps
     - 26.2 ps
     - -15.8 ps
     - 132.8 ps
   * - global route estimate
     - 9.6 ps
     - 21.5 ps
     - 25.5 ps
     - -16.5 ps
     - 136.4 ps
   * - routed, extracted, before the repair
     - 25.0 ps
     - 40.0 ps
     - 39.2 ps
     - -34.7 ps
     - 110.9 ps
   * - final, sign-off SPEF
     - 18.5 ps
     - 35.0 ps
     - 34.2 ps
     - -29.4 ps
     - 112.2 ps

Two terms moved the east result stages of slice 6 early. The balancing
stopped with its groups 27.6 ps apart (one BUFx2 step is about 23 ps), which
left the east strip's bottom tap 15.5 ps early. The trunk's drops down the
open east and west strips then extracted at 0.08 to 0.12 fF/um against the
estimate's 0.17, so they arrived about 20 ps sooner than planned, while the
crowded north trunk came out a little slower. The repair stage, tap
placement and detours were ruled out: the routed trunk's lengths equal their
bounding boxes, and the skew was already 40.0 ps before the repair.

The clock stage now trims every group to within 3 ps of its target by swapping
chain buffers between BUFx2, BUFx3, BUFx4 and BUFx5, and builds the chains
from LVT cells, whose delay follows the LVT trunk across corners. A new first
step of the repair stage (``flow/cluster/clock_trim.tcl``) extracts the
routed wires at SS and trims the groups again to their median, before the
repair clears the wiring. On copies of the c08 databases the new balancing
alone gave 25.3, 27.3 and 27.3 ps, and with the trim 9.2, 9.4 and 8.6 ps.

The run
-------

The first detailed route, at 12 threads, was stopped by the system at 49 GB
in its ninth pass (a stubborn-tiles pass on 51 markers). Since the repair
routes the whole design again, that route now stops after eight passes, and
the flow runs on 10 threads. It then took 36 minutes and 21.6 GB and left 51
markers, which the repair's own route clears.

The trim read the routed groups from 484.9 to 526.0 ps on the extracted
wires, aimed at their median of 504.3 ps, and left them within 2.8 ps of it
after three rounds (27 buffers swapped, 12 added or removed)::

   flow: routed groups from 484.9 to 526.0 ps, aiming at 504.3 ps
   flow: clock trim 1: groups from 19.4 ps early to 21.7 ps late, 20 buffers swapped, 12 added or removed
   flow: clock trim 2: groups from 6.3 ps early to 6.4 ps late, 7 buffers swapped, 0 added or removed
   flow: clock trim 3: groups from 2.8 ps early to 2.8 ps late, 0 buffers swapped, 0 added or removed

Results
-------

The repair added 1,395 hold buffers (937 in c08, 1,204 in the trial c08b)
and its route ended with no marker. ``make flat-timing`` and
``make metrics-cluster`` on the sign-off netlist and parasitics of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - c08
     - c09
   * - flat hold, ``func`` SS
     - -6.9 ps (7 endpoints)
     - +12.4 ps
   * - flat hold, ``func`` FF
     - -13.4 ps (44 endpoints, TNS -283.5 ps)
     - +5.9 ps
   * - flat hold, ``shift`` SS and FF
     - -6.9 and -13.4 ps
     - +12.4 and +5.9 ps
   * - flat setup, ``func`` SS
     - +43.2 ps
     - -13.9 ps (1 endpoint)
   * - stages in and out of every copy
     - 2 and 2
     - 2 and 2
   * - west port registers from the mean
     - 18.5 ps
     - 14.4 ps
   * - east port registers from the mean
     - 35.0 ps
     - 23.7 ps
   * - north ``clk`` port registers from the mean
     - 34.2 ps
     - 22.8 ps
   * - SLVT share
     - 7.80% of 31,486
     - 7.93% of 31,357

::

   flat_timing: func SS: setup WNS -13.9 ps TNS -13.9 ps, hold WNS 12.4 ps TNS 0.0 ps, ... FAIL (timing)
   flat_timing: func FF: setup WNS 177.6 ps TNS 0.0 ps (setup not judged at FF), hold WNS 5.9 ps TNS 0.0 ps, ... PASS
   metrics: PASS port_skew_east_clk: 520 registers on clk, insertion 501.0 to 512.4 ps, mean 506.9 ps,
            skew 11.4 ps, farthest 23.7 ps from the mean 524.7 ps of the port registers ...
   metrics: PASS port_skew_north_clk: 433 registers on clk, insertion 501.8 to 540.6 ps, ... farthest 22.8 ps ...

Both fixes hold: no hold miss across the hierarchy at either corner or in
either mode, and every group of port registers within 30 ps of the mean. The
scan shift (nine chains of 4,380 to 4,404 flops, and 83) and
``make bist-netlist`` (all 72 memories pass) pass on the run's netlist.

What failed
-----------

The run is not signed off. The whole ``signoff run signoff/cluster.toml
--record -j 11`` ended in 36 minutes with::

   SIGNOFF FAIL cluster (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure,
   crossings, power, ir, parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

DRC, LVS, routing, clocks, placement, grid, the benches, coverage and mutants
passed. Sign-off reads the same setup miss as flat timing and more faults:

::

   FAIL  slack        29 of 30 items passed
        fail setup/func/SS: -0.013943 ns (at least 0), u_distributor/u_slice3/u_west/band_data_out[16]$_DFF_P_/QN
        to u_distributor/u_slice3/u_near/band_data_out[16]$_DFF_P_/D; 1 of 12382 endpoints miss
   FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 2 pins over; worst place14311/A 0.3889 ns (at most 0.32), place14212/A 0.3371 ns (at most 0.32)
   FAIL  parasitics   0 of 3 items passed
        fail SS: 8 of 33123 loaded nets have no or partial parasitics (unrouted or open?): clk_tap_475_132_delay7, ...

The setup miss is the band stream of copy 3, from its west port register to
the register beside the copy, about 530 um of repeated wire, the longest
stream path in the cluster. Its clocks moved little (launch 534.4 ps in both
runs, capture 10 ps earlier in c09), but its data took 1,002.6 ps against
955.8 ps in c08, because the repeaters came out in other places along the
same wire (the largest single stage grew from 103 to 125 ps). In c08 the same
path was the worst at +43.4 ps, so its margin depends on where placement and
repair drop the repeaters. The repair's setup pass stopped on it 9 ps short
by its own estimate.

The same eight nets stopped every check that reads the final netlist in
yosys (gatesim, equiv, rtl, structure, crossings, and power and ir, which
need the gate-level activity)::

   ERROR gatesim      7 of 8 items passed
        error final/build: yosys exited with 1: .../layout/final.v:31558: ERROR: Cannot add cell
        `\clk_partition4_delay3' because a signal with the same name was already created ...

Each joins the last buffer of a delay chain to its tap or partition driver,
and each carries the name of a buffer. The clock scripts named every new
buffer's output net after the buffer, and the route stage renamed such nets
(``flow/cluster/route_names.tcl``), but the trim runs after it, so the nets
of its new buffers kept names that the netlist also gives to cells. The
parasitics of those nets are very likely lost to the same clash. The chain
script now names each net apart from its buffer (``clock_balance.tcl``, after
this run). The scan shift and memory test runs in Icarus accepted the netlist.
The slew misses are two repeaters on long stream wires.

These are the next work: the long stream paths need a margin that does not
depend on repeater placement (a setup margin for those paths in the repair,
or a layer and spacing rule for the stream wires), and the repair's slew
margin must cover the two pins.

The run's figures were not kept in ``runs/signoff.csv``, which still holds
those of c08, the last run that passed, because this run produced no power
figure.
