w02: the second whole ``make signoff`` from a clean checkout
============================================================

``make signoff`` (``scripts/signoff_all.sh``) on a fresh clone of commit
``89fcc00`` with an empty build folder linked under ``/var/cache``, on a
machine with nothing built before. The run started at 17:59 UTC. At 18:26,
while the partition was in its detailed route and before any cluster stage
had started, the clone was fast-forwarded to ``0720d80``, which changes only
``flow/cluster/clock_balance.tcl``, ``clock_repair.tcl`` and
``clock_trim.tcl`` (a second trim of the clock groups on the legalized delay
chains, whole-buffer moves for a group far off, and a line per group in the
logs). No partition stage reads those files, and every cluster stage hashed
them when it started, so the whole cluster half ran on ``0720d80``.

This machine is faster than the one of w01: the partition's layout took
51 minutes against 1 h 51 min.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Started (UTC)
     - Time
     - Verdict
   * - ``partition-layout`` (``make partition-gds partition-abstract partition-picture``)
     - 17:59:27
     - 3,077 s
     - passed
   * - ``partition-signoff`` (``signoff run signoff/partition.toml --record -j 3``)
     - 18:50:44
     - 1,030 s
     - passed, SIGNOFF PASS
   * - ``cluster-sources``
     - 18:50:44
     - 83 s
     - passed
   * - ``xcheck`` (four-state reset check on the RTL)
     - 19:07:54
     - 62 s
     - passed
   * - ``xcheck-netlist`` (the same on the partition's final netlist)
     - 19:08:56
     - 32 s
     - passed
   * - ``scan-shift`` (the partition's final netlist)
     - 19:09:28
     - 14 s
     - passed
   * - ``metrics-partition``
     - 19:09:42
     - 29 s
     - failed on the listed outline ratio alone
   * - ``ir-maps-partition``
     - 19:10:11
     - 3 s
     - passed
   * - ``cluster-layout`` (``make cluster-gds cluster-views cluster-picture``)
     - 18:52:07
     - 12,329 s
     - passed
   * - ``scan-shift-cluster``
     - 22:17:36
     - 489 s
     - passed
   * - ``bist-netlist``
     - 22:25:45
     - 260 s
     - passed
   * - ``bist-netlist-bad``
     - 22:30:05
     - 300 s
     - passed (the stuck bit fails memory 48 alone)
   * - ``cluster-signoff`` (``signoff run signoff/cluster.toml --record -j 11``)
     - 22:17:36
     - 2,943 s
     - failed, SIGNOFF FAIL
   * - ``flat-timing``
     - 23:06:39
     - 570 s
     - passed
   * - ``metrics-cluster``
     - 23:16:09
     - 29 s
     - passed
   * - ``ir-maps-cluster``
     - 23:16:38
     - 4 s
     - passed

The script's last lines::

   failed steps: cluster-signoff metrics-partition
   14 passed, 2 failed

Partition half
--------------

Every figure equals w01's to the last digit: the partition flow repeats
exactly at its fixed eight threads on another machine.

The tool's own lines::

   signoff 1.6d: partition (block, asap7)
   figures: ... synth_cells=28300 die_area_um2=12149 core_area_um2=11906
     cell_area_um2=4116.6 wire_length_um=1.5728e+05 power_mw=25.29
     period_ns=1.111 setup_slack_ns=0.063924 hold_slack_ns=0.005362
     timed_endpoints=16700
   SIGNOFF PASS partition: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record

The IR maps' lines::

   ir_maps: VDD: worst drop 1.906 mV (0.272% of 0.70 V) at (81.05, 74.79) um on clkbuf_1_0__f_clk/VDD, 73321 points
   ir_maps: VSS: worst drop 1.701 mV (0.243% of 0.70 V) at (17.20, 32.40) um on u_window/g_bank\[4\].u_bank/u_write_gate/u_icg/VSS, 73321 points

``make metrics-partition`` fails on the listed outline ratio alone
(``metrics: FAIL outline_ratio: 1.568:1 (138.024 x 88.020 um), about 1.4:1
within 2%``), the row ``metrics-partition`` of ``signoff/pending``.

The clock groups
----------------

w01 left one clock group 110.3 ps late after the trim on the routed wires,
from 191.8 ps late before it. This run's lines show the cause in two parts.

1. The tree stage balances the 24 taps and 8 partition drivers with chains of
   delay buffers. The taps nearest the trunk's root arrive first (187.6 ps
   against 497.4 ps for the latest group before balancing), so their chains
   are long: up to 17 buffers. The balance stacks a chain's buffers on the
   tap and the legalizer then spreads them. Measured again after
   legalization, the groups ran from 494.8 to 522.4 ps (``clk_tap_100_230``
   24.9 ps late); a second trim on the legalized chains brought them to 494.8
   to 504.9 ps. w01 had no second trim.
2. The route stage's repair adds some 1,600 slew buffers and 2,500 hold
   buffers and legalizes again, which moves the chains once more:
   ``clk_tap_325_180``'s chain of 16 spread from 2.2 to 6.4 um and its group
   read 553.0 ps on the routed wires, 57 ps late. The routed groups ran from
   468.4 to 553.0 ps (w01: 472.7 to 697.0 ps). The trim, which now moves a
   group far off by as many whole buffers as its error holds, brought them to
   2.8 ps early to 11.2 ps late in five rounds (w01: 2.6 ps early to
   110.3 ps late after four, since it took one buffer a round).

The tree stage's lines::

   flow: clock round 1: groups from 187.6 to 497.4 ps, aiming at 497.4 ps
   flow:   clk_tap_100_230        522.4 ps legalized, chain of 11 within 4.0 um
   flow: clock trim 1: groups from 1.0 ps early to 24.9 ps late, 26 buffers swapped, 7 added or removed
   flow: clock trim 4: groups from 2.6 ps early to 7.5 ps late, 0 buffers swapped, 0 added or removed

The routed trim's lines::

   flow: routed groups from 468.4 to 553.0 ps, aiming at 497.7 ps
   flow:   clk_tap_325_180        553.0 ps routed, chain of 16 within 6.4 um
   flow: clock trim 1: groups from 29.3 ps early to 55.3 ps late, 22 buffers swapped, 7 added or removed
   flow: clock trim 5: groups from 2.8 ps early to 11.2 ps late, 0 buffers swapped, 0 added or removed

The second part is fixed after this run (commit ``01146fb``): every
cell that drives a clock net is held in place (FIRM) from the end of the
tree stage, and the routed trim frees only the cells that it edits. That fix
has not run yet.

Cluster layout
--------------

The cluster flow took 3 h 25 min: synthesis to placement 4 minutes, the
tree stage 3 minutes (3,198 hold buffers), the global-route stage 48 minutes
(``repair_design`` 963 s, 1,627 buffers; setup from -86.1 ps to +10.8 ps;
hold from -24.6 ps to +10.0 ps with 2,479 hold buffers in 1,835 s), the first
detailed route about 30 minutes, and the repair stage 1 h 35 min. In the
repair stage the fresh global route read setup -31.2 ps and hold -35.2 ps
(``u_merger/u_slice7/u_near`` result stage first) after the trim; repair
added 1,050 slew buffers and 1,086 hold buffers and left +0.9 ps and +10.0 ps
on the global routes. The whole route that follows took 62 minutes on 10
threads (peak 39.4 GB) and ended with no router marker. On the extracted
wires the swap step found no path under 10 ps of setup (``worst slack max
27.2``, ``worst slack min 1.2``) and swapped no cell.

Cluster sign-off
----------------

The tool's own lines::

   FAIL  routing      5 of 17 items passed, 2284 s
   FAIL  drc          2 of 7 items passed, 2940 s
   FAIL  lvs          6 of 7 items passed, 627 s
   figures: ... synth_cells=12774 die_area_um2=1.69e+05 core_area_um2=1.6687e+05
     cell_area_um2=5018.4 wire_length_um=9.4918e+05 power_mw=223.29
     period_ns=1.111 setup_slack_ns=0.027162 hold_slack_ns=0.003531
     timed_endpoints=25922 exceptions=10 excepted_endpoints=320
   SIGNOFF FAIL cluster (not signed off): 15 passed; failed: gatesim, equiv,
     rtl, structure, crossings, routing, power, ir, drc, lvs, parasitics,
     slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults,
     record

Ten of the thirteen failed checks fail on one item alone, ``pending/*``:
``nothing fails under the pending row cluster:NAME: remove the row``. The
rows for slack, electrical, parasitics, gatesim, equiv, rtl, structure,
crossings, power and IR described the faults of run c09, which this flow
fixed: every net has parasitics at all three corners, the worst slew is
313.2 ps at SS against 320 ps, and the netlist reads. Those rows are removed.

Routing, DRC and LVS fail on the layout itself. ``rules/Min_Area/M2`` reads
25,104 markers, with corner-spacing and minimum-area markers on M2 to M6
besides, spread over the whole top level; the GDS breaks V1.M2.EN.2 (18,779),
M3.S.6 (1,283), M2.S.6 (122) and V1.S.3 (1), and 6 M2 shapes of the database
are missing from it. The router's own report at the end of the repair
stage's route had none. ``drt::check_drc`` on one 40 x 20 um box (x 280 to
320 um, y 240 to 260 um) of each database found:

.. list-table::
   :header-rows: 1

   * - Database
     - Markers in the box
   * - ``5_3_fillcell.odb`` (first route)
     - 39
   * - ``5_5_eco_routed.odb`` (repair stage's route)
     - 41
   * - the same, read and written again
     - 41
   * - the same, after ``extract_parasitics``, written
     - 38,206
   * - ``5_route.odb`` (written by the swap step), ``6_final.odb``
     - 38,206

A database written after ``extract_parasitics`` has lost the router's
patches. The swap step, new in this flow, was the first to write a database
from a session that had extracted. It now writes only its list of swaps, and
a session without extraction applies them to the routed database
(``flow/cluster/eco_apply.tcl``); applied to this run's routed database with
one test swap, the box still reads 41 markers. The fix has not run through
the flow.

Timing, electrical, power and IR were judged on this damaged database and
its own extraction, so they may move by a little when the routes keep their
patches: setup +27.2 ps at SS and hold +3.5 ps, power 223.3 mW.

The project's checks on the cluster
-----------------------------------

Flat timing across the hierarchy (``make flat-timing``), every copy's SPEF
and both netlists, passes in both modes::

   flat_timing: func SS: setup WNS 27.2 ps TNS 0.0 ps, hold WNS 17.1 ps TNS 0.0 ps, endpoints 80458, unannotated 0
   flat_timing: func FF: ... hold WNS 5.6 ps TNS 0.0 ps, endpoints 80458, unannotated 0, worst across a boundary: ... hold 12.3 ps
   flat_timing: PASS

Port-register clock (``make metrics-cluster``, 16 passed, 0 failed)::

   metrics: PASS port_skew_west_clk: 1056 registers on clk, ... farthest 12.6 ps from the mean 538.0 ps of the port registers
   metrics: PASS port_skew_east_clk: 520 registers on clk, ... farthest 12.9 ps from the mean 538.0 ps of the port registers
   metrics: PASS port_skew_north_clk: 433 registers on clk, ... farthest 12.6 ps from the mean 538.0 ps of the port registers
   metrics: PASS port_skew_north_pclk: 83 registers on pclk, ... farthest 2.5 ps from the mean 89.6 ps of the port registers

IR maps (``make ir-maps-cluster``)::

   ir_maps: VDD: worst drop 10.197 mV (1.457% of 0.70 V) at (100.02, 179.41) um on u_part0/VDD, 267471 points
   ir_maps: VDD: copies 10.059 to 10.197 mV, spread 0.138 mV
   ir_maps: VSS: worst drop 9.867 mV (1.410% of 0.70 V) at (100.02, 79.04) um on u_part4/VSS, 267471 points
   ir_maps: VSS: copies 9.769 to 9.867 mV, spread 0.098 mV

Scan shift on the cluster netlist with the partition netlist in each copy:
``scan_shift: PASS: 9 chains of 4389, 4389, 4397, 4381, 4396, 4364, 4396,
4404, 83 flops``. Memory test on the netlists: ``BIST PASS: 72 memories``,
1,326 ``clk`` and 148 ``pclk`` cycles from the start write; the bad case
reports ``memory 48 (u_part5/u_window/g_bank[2].u_bank/u_macro) alone failed
the test``.

The picture ``doc/images/cluster_layout.png`` is this run's.

What this run decides
---------------------

- The late clock group of w01 came from the delay chains' legalization.
  The second trim in the tree stage and the whole-buffer moves of the routed
  trim bring the routed groups to within 2.8 ps early and 11.2 ps late, and
  every port-register group to within 12.9 ps of the mean (30 ps allowed).
- Flat timing passes at SS and FF in both modes, and the project's checks
  on the cluster pass.
- The cluster is not signed off: its final database lost the router's patches
  in the swap step. The fix (swaps applied in a session without extraction)
  and the clock cells held in place after the tree stage have not run; the
  next whole run starts from a clean checkout with both.
- The partition half repeats exactly on a faster machine in 51 minutes; the
  whole run took 5 h 26 min here (17:59 to 23:25).
