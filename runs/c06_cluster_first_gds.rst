c06: the cluster to GDS and its first whole sign-off run
========================================================

This run took the cluster from synthesis to GDS for the first time, on the
partition's abstract and views of run p03, with the third register stage on
register requests and responses (change D2) and the flow at both corners from
global route on. It ran on 8 threads, and 12 for detailed routing.

Causes and fixes before the run
-------------------------------

At global route in c05 the register request from the shared stage in the
middle of the north strip missed setup by 409 ps to the stage beside the
farthest row 1 copy::

    Startpoint: u_distributor/u_control/cfg_wdata_out[2]$_DFF_P_
    Endpoint: u_distributor/u_slice7/u_control_near/cfg_wdata_out[2]$_DFF_P_
    -408.83   slack (VIOLATED)

Each copy now has a stage above its column in the north strip both ways,
fenced in ``mid0`` to ``mid7``. The cluster bench passes with the same
latency (17) and 32,109 MACs per 1,000 cycles.

The scan stitch left each partition's old path to its ``scan_out`` port in
place: timing-driven placement had buffered it (seven buffers a chain) before
the stitch moved the port to the chain's last flop, so the buffers drove a net
with no load, and a netlist written from the database gave each port two
drivers. The stitch now removes every buffer, inverter or tie cell that
drove only the port.

The clock scripts name each buffer's output net after the buffer, which a
Verilog netlist does not allow (256 nets). A step before detailed routing
renames those nets.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - clock tree, SS, placement parasitics
     - +0.7
     - +10.0 (margin met)
     - 3,208 hold buffers; trunk groups 476.8 to 496.0 ps
   * - global route, SS and FF, after repair
     - -8.7 (one path)
     - +0.7
     - overflow 0; 1,353 more hold buffers
   * - detailed route
     -
     -
     - one marker after 64 iterations (M3 spacing, VSS and ``net15137`` at
       567.4, 127.4 um); 62 minutes, 34 GB
   * - final report, SS
     - +22.4
     - -9.6
     - cell area 4,697 um2 outside the partitions

Global route ended without overflow::

    GRT-0096 Final congestion report: M2 30.10%, M3 15.67%, M4 18.75%,
    M5 7.93%, M6 9.51%, M7 2.84%; Total 15.45%, overflow 0 / 0 / 0

The flow's repair after global route took 69 minutes, most of it in
``repair_design`` on global-route parasitics, which handled about 1,000 nets
every two minutes.

Sign-off run
------------

``signoff run signoff/cluster.toml`` on this GDS failed these checks:

* ``structure``: ``paddr[0]`` and ``paddr[1]`` are never read. The interface
  states that ``paddr[1:0]`` is ignored, so they are now listed under
  ``[[allow]]``.
* ``electrical``: 252 pins over the 320 ps slew limit at SS (worst 552 ps on
  long wires to the port stages), and nine ``scan_out`` ports driven by a flop
  that also feeds logic, with no buffer between.
* ``slack``: hold misses at TT (-16.3 ps, 200 endpoints) and FF (-25.4 ps,
  765 endpoints), all from west stream inputs to the port stages (worst
  ``vec_data[251]`` to ``u_distributor/u_slice3/u_west``). Setup passed.
* ``crossings``: the handshake between ``clk`` and ``pclk`` had no
  ``[[crossing]]`` entries. They are now listed: four synchronizers and the
  held request and response fields as qualified data.

Every other check that had run by then passed, among them ``lvs``, ``equiv``,
``grid``, ``placement``, ``clocks``, ``sdc`` and ``constrained``.

The project's metrics script on the routed database (``make metrics-cluster``)
gave an SLVT share of 8.83% (2,427 of 27,483 cells), channels of 11.976 and
11.964 um and a ratio of 2.500:1. The port registers' clock insertion spread
more than at the clock tree: the east stages sit 41.2 ps from the mean of the
port registers and the north ones 37.8 ps, against the 30 ps that the tree was
built to.

Second pass on the same layout
------------------------------

With the RTL assertions starting at the first reset and the crossings and the
ignored address bits listed, the checks that the first run had not reached
were run on the same GDS (``--only``). ``gatesim`` (14 runs on the synthesized
and final netlists), ``power`` (222.0 mW), ``structure`` and ``crossings``
passed. ``routing`` failed on the router's one marker::

    rules/Metal_Spacing/M3: 1 ... VSS and net15137 at 567.369 127.416 um

``ir`` failed. The feed points took only the bumps whose pads lie wholly
inside the outline, which leaves the outer 40 um of the west and south edges
without a VSS bump::

    drop/VDD: 2.6307 % (at most 2), 18.4 mV at u_part0 (100.02, 179.408)
    drop/VSS: 3.0203 % (at most 2), 21.1 mV at hold23059 (1.323, 21.06)

The bumps on the cluster's edges are shared with its neighbours and hold the
rails at the supply, so they now feed the straps under the part of their pads
inside the outline (84 bumps, ``signoff/cluster_sources.toml``). The drop fell
to 2.2579% on VDD and 2.0489% on VSS, still over 2.0%, with the worst point at
each partition's supply node and every copy within 0.3 mV of the others
(``make ir-maps-cluster``, ``doc/images/cluster_ir_*.png``).

What followed
-------------

The electrical and hold misses and the marker are repaired on the routed
database by ``flow/cluster/eco.tcl`` (``make cluster-eco``), run c07.
