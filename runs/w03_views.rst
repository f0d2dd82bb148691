w03-views: early and late views and hand-off constraints on w03's layout
=========================================================================

Release 1.1's item "Timing views" (review item V2), demonstrated on the
released layout of run w03, since the 1.1 layout does not exist yet. No
layout flow ran. The final database, netlist and parasitics of w03's cluster,
the partition's abstract, final netlist and parasitics, the memories' views
and sign-off's extracted netlists and parasitics of both levels were copied
from ``/var/cache/iloilo/w03/build`` (read only) into this branch's own build
folder, so that every target read them from the normal build paths. The make
targets ran with ``-o cluster-final`` so that the final stage's chain did not
run, on three threads, on the commits named below.

How write_timing_model forms its arcs
-------------------------------------

OpenROAD's ``write_timing_model`` was run on w03's final database and
parasitics at SS in one session, with the constraints' setting changed
between views, and each view compared with the session's own timing of a few
ports (``res_data[0]``, ``res_data[511]``, ``band_data[0]``,
``vec_data[511]``, ``prdata[0]``):

.. list-table::
   :header-rows: 1

   * - Setting
     - ``clk`` to ``res_data[0]``, rise, at 5 fF
     - ``band_data[0]`` setup, fall
     - ``band_data[0]`` hold, rise
   * - the constraints' derates, 0.95 and 1.05 (the 1.0 views)
     - 607.00
     - -167.80
     - 248.43
   * - no derate
     - 607.00
     - -167.80
     - 248.43
   * - late derate 1.20
     - 607.00
     - -167.80
     - 248.43
   * - early derate 0.80
     - 607.00
     - -167.80
     - 248.43
   * - late derate 1.20 on the clock alone
     - 607.00
     - -167.80
     - 248.43
   * - setup uncertainty 133 ps, hold 108 ps
     - 607.00
     - -167.80
     - 248.43
   * - ideal clocks
     - 122.58
     - 296.72
     - -234.13

From these and from the session's own paths:

- It sets every derate aside (``set_timing_derate`` of cells, nets, clock or
  data alike) and leaves out clock uncertainty. The 1.0 views, written with
  the constraints' derates loaded, are the nominal analysis.
- It keeps the clocks' propagated latency in every arc: with ideal clocks the
  clock to output falls by the insertion delay.
- Clock to output comes from the late analysis alone: the nominal late
  arrival at ``res_data[0]`` is 596.90 ps (rise), the early one 575.06 ps,
  and one table holds the late one.
- It counts the port's load twice. The arrival includes the port's
  ``set_load``, and the table adds the driver's delay from the port wire's
  own capacitance (1.3308 fF for ``res_data[0]``, which it writes as the
  pin's capacitance) up to the load that the reader puts on the pin. In
  fresh sessions with ``set_load`` 0, 5 and 20 fF the arrival is 582.43,
  596.90 and 637.36 ps and the table at 5 fF reads 592.54, 607.00 and
  647.46 ps, always 10.1 ps above the arrival at the session's own load. A
  reader that loads the port with 5 fF adds the pin's 1.33 fF as well and
  reads 610.5 ps (the 1.0 table's 604.6 early and 610.5 late are rise and
  fall of that table).
- Setup is the late data less the early capture clock's latency plus the
  register's setup time, hold the late capture clock's latency less the early
  data plus the hold time, both with input delay 0 and no driver.
- The clock tree arcs are the nominal network latency to the nearest and the
  farthest sink, here the partitions' clock pins (255.32 and 277.40 ps rise
  for ``clk``), measured with the port delays set aside.

The views session now checks this on every arc it writes: with the derates
unset, each of the writer's 5,542 port tables equals the nominal analysis
within 0.001 ps at all three corners (the table at the pin's own capacitance
for a clock to output), and the session stops if a new OpenSTA forms them
otherwise. Two side findings: a ``set_load`` given after a timing update
drops the port wire's parasitics (the wire's 1.331 fF reads 0 and the
arrival 592.29 ps instead of 596.90 ps), so every session here sets its
loads first; and ``report_clock_latency`` reads other sinks while the port
budgets' reference pins stand, so the clock tree arcs are derated from the
writer's figures instead of measured.

What ran
--------

On this branch's own build folder, linked under
``/var/cache/iloilo/r11/helpers/views``, on three threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Started (UTC)
     - Time
     - Verdict
   * - ``make -o cluster-final cluster-views CLUSTER_THREADS=3``
     - ``10c93cb``
     - 16:28
     - 22 min
     - passed, six views
   * - ``make -o cluster-final cluster-handoff-sdc CLUSTER_THREADS=3``
     - ``10c93cb``
     - 16:50
     - 16 min
     - passed, six SDC, each read back
   * - ``make port-arcs PORT_ARCS_RUN="w03 layout with the 1.1 views"``
     - ``2d39bc2``
     - 17:06
     - 42 min
     - PASS, 16,626 arcs
   * - ``make cluster-views-bad CLUSTER_THREADS=3 PORT_ARCS_RUN="w03 layout"``
     - ``2d39bc2``
     - 17:50
     - 3 min
     - passed: the check refused the 1.0 views
   * - ``HANDOFF_RUN=w03-views scripts/handoff.sh``
     - ``2d39bc2``
     - 17:55
     - 1 min
     - passed, 33 files, 17 loaded

``2d39bc2`` differs from ``10c93cb`` only in the port-arc tables' caption
(``PORT_ARCS_RUN``). An earlier attempt at the views stopped after SS,
because a comment of ``abstract.tcl`` was edited while its sessions ran, and
the whole stage was run again.

Views
-----

Each corner's early and late sessions, then the flat step for the arcs that
meet a partition (SS shown; TT and FF alike with smaller figures)::

   flow: write_timing_model wrote 6708 tables to build/cluster/objects/asap7/spmv_cluster/base/views/spmv_cluster_slow_early_writer.lib
   flow: the writer's 5542 port tables are the nominal analysis within 0.001 ps
   flow: min clock tree path: largest change from the writer -13.3 ps (clk, cell_fall)
   flow: max clock tree path: largest change from the writer +14.4 ps (clk, cell_fall)
   flow: hold: largest change from the writer +40.6 ps (band_data[409], fall_constraint)
   flow: setup: largest change from the writer +44.7 ps (rst_n, fall_constraint)
   flow: clock to output: largest change from the writer -70.6 ps (vec_credit[7], cell_rise)
   flow: timing view build/handoff/cluster/spmv_cluster_slow_early.lib, early, 6708 tables from the analysis with derates 0.95 and 1.05
   flow: 8 arcs meet a partition, listed in build/cluster/objects/asap7/spmv_cluster/base/views/partition_arcs_slow_early.txt
   flow: clock to output: largest change from the writer +25.1 ps (band_credit[2], cell_fall)
   flow: timing view build/handoff/cluster/spmv_cluster_slow_late.lib, late, 6708 tables from the analysis with derates 0.95 and 1.05
   partition_arcs: slow: 8 arcs meet a partition: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4], scan_in[5], scan_in[6], scan_in[7]
   partition_arcs: slow early: 32 tables from flat timing, largest change +36.8 ps (scan_in[2] setup_rising rise_constraint)
   partition_arcs: slow late: 32 tables from flat timing, largest change +36.8 ps (scan_in[2] setup_rising rise_constraint)
   stage: views done

The writer's own output in these sessions is the 1.0 view byte for byte but
for the library's name, and ``make cluster-views-bad`` wrote the three 1.0
files byte for byte. The first port-arc run, before the flat step existed,
failed on those eight ports alone (32 of 5,542 arcs at SS, up to +36.8 ps),
since ``scan_in[0]`` to ``scan_in[7]`` feed the partitions' chains directly
and the abstracts are nominal.

Port arcs
---------

``make port-arcs`` measured all 1,675 port arcs of each view and of flat
timing (sign-off's netlists and SPEF) at SS, TT and FF; the verdict lines are
in ``excerpts/w03_views_port_arcs.txt`` and every row in the build folder's
``port_arcs/port_arcs.tsv``::

   port_arcs: SS: read with read_liberty -min and -max, the pair gives each side's own figures on all 6700 (largest difference 0.00 ps)
   port_arcs: SS early: 2771 arcs, 0 better than flat timing by more than 1.0 ps, largest +0.0 ps (band_data[155] hold to clk)
   port_arcs: FF late: 2771 arcs, 0 better than flat timing by more than 1.0 ps, largest +0.0 ps (band_data[473] hold to clk)
   port_arcs: PASS all 16626 arcs of 6 views read no better than flat timing by more than 1.0 ps; largest +0.0 ps, band_data[155] hold to clk in the early view at SS

Its bad case read the 1.0 views as both the early and the late view, with
the same flat figures (``excerpts/w03_views_bad_case.txt``)::

   port_arcs: SS early: 2771 arcs, 2771 better than flat timing by more than 1.0 ps, largest +70.6 ps (clk to vec_credit[7], early)
   port_arcs: SS late: 2771 arcs, 2738 better than flat timing by more than 1.0 ps, largest +52.7 ps (scan_in[2] setup to clk)
   port_arcs: FAIL 16527 of 16626 arcs read better than flat timing by more than 1.0 ps; largest +70.6 ps, clk to vec_credit[7], early in the early view at SS
   port_arcs: the bad case was refused, as it must be

The largest amount by which a view reads better than flat timing, for each
kind of arc, with the 1.0 views and with the 1.1 views (ps, largest over the
arcs of both views of the corner):

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc
     - 1.0 views
     - 1.0 arc, view against flat
     - 1.1 views
   * - SS
     - early clock to output
     - +70.6
     - ``clk`` to ``vec_credit[7]``, rise, 698.5 against 627.8
     - +0.0
   * - SS
     - late clock to output
     - +25.1
     - ``clk`` to ``band_credit[2]``, fall, 729.5 against 754.6
     - +0.0
   * - SS
     - setup
     - +52.7
     - ``scan_in[2]``, rise, -233.4 against -180.7
     - +0.0
   * - SS
     - hold
     - +40.6
     - ``band_data[409]``, fall, 141.5 against 182.2
     - +0.0
   * - TT
     - early clock to output
     - +50.4
     - ``clk`` to ``vec_credit[7]``, rise, 520.1 against 469.6
     - +0.0
   * - TT
     - late clock to output
     - +19.2
     - ``clk`` to ``scan_out[5]``, fall, 507.7 against 526.9
     - +0.0
   * - TT
     - setup
     - +39.0
     - ``scan_in[2]``, fall, -193.2 against -154.1
     - +0.0
   * - TT
     - hold
     - +29.5
     - ``band_data[409]``, fall, 152.8 against 182.3
     - +0.0
   * - FF
     - early clock to output
     - +38.8
     - ``clk`` to ``band_credit[4]``, rise, 403.6 against 364.8
     - +0.0
   * - FF
     - late clock to output
     - +15.9
     - ``clk`` to ``scan_out[5]``, fall, 407.6 against 423.4
     - +0.0
   * - FF
     - setup
     - +31.5
     - ``scan_in[2]``, fall, -170.7 against -139.3
     - +0.0
   * - FF
     - hold
     - +23.3
     - ``band_data[409]``, fall, 159.1 against 182.4
     - +0.0

Every 1.1 figure is 0.01 ps or less, the rounding of the figures that the
flat step writes. The 1.0 rows of ``doc/integration.rst`` (five ports at SS
and FF, largest -64.3 ps on an early clock to output) were a sample of
these.

Hand-off constraints
--------------------

Each corner and mode, written and then read back (SS ``func`` shown, the
other five alike)::

   flow: the resolved port delays agree with the paths of 3350 port and side pairs
   flow: hand-off constraints build/handoff/cluster/spmv_cluster_slow.func.sdc, 4 references resolved
   flow: build/handoff/cluster/spmv_cluster_slow.func.sdc gives the constraints' slack on all 3350 port path sets within 0.001 ps
   stage: handoff-sdc done

The reference registers are the ones that sign-off's one-corner sessions of
w03 took (its ``effective.sdc`` of each corner): ``band_data_out[60]`` of
``u_distributor/u_slice1/u_west`` at SS, ``cfg_wdata_out[13]`` of
``u_distributor/u_slice3/u_control_near`` at TT and ``cfg_rdata_out[8]`` of
``u_merger/u_slice7/u_status_mid`` at FF for ``clk``, and
``request_wdata[21]`` of ``u_apb_pclk`` for ``pclk``. The timer applies a
reference pin's late arrival to ``-max`` port delays and its early arrival
to ``-min`` ones, input and output alike, with no reconvergence credit, so
the numbers reproduce it exactly.

Hand-off collection and load::

   handoff: 33 files of run w03-views, commit 2d39bc2d46b6 (clean tree), listed in build/handoff/MANIFEST
   load_check: PASS build/handoff/cluster/spmv_cluster_slow_early.lib: cell spmv_cluster_slow_early/spmv_cluster, 1696 pins, 2775 timing arc sets, 0 warnings
   load_check: PASS build/handoff/cluster/spmv_cluster_slow.func.sdc: 2 clocks and every input delay on 31880 instances, 0 warnings
   load_check: PASS all 17 files loaded

(The partition's LEF and three views, the cluster's LEF, its six views and
its six SDC.) A copy of the SS ``func`` SDC with one port misspelt was
refused::

   load_check: FAIL build/sdc_bad/cluster/spmv_cluster_slow.func.sdc: exit code 1, load_check: error check_setup: Warning: There is 1 input port missing set_input_delay.; Warning 366: spmv_cluster_slow.func.sdc line 24, port 'band_dta[0]' not found.; ...

Reading the pair at the chip
----------------------------

In OpenSTA with the SS pair read by ``-min`` and ``-max`` and a propagated
clock, ``clk`` to ``res_data[0]`` reads 543.0 ps early and 626.7 ps late.
With a global 5% derate it reads 515.8 and 658.1 ps, and a derate of 1.0 on
the cluster's instance restores 543.0 and 626.7 ps. With an ideal clock the
timer takes the clock tree arc's insertion delay off (300.4 ps early), and
that delay is the partitions' clock pins', not the port registers'.

What was not run
----------------

- No layout flow, no sign-off and no ``make flat-timing``: the layouts and
  sign-off's netlists and parasitics are w03's.
- ``make handoff`` as a target: ``scripts/handoff.sh`` ran alone after the
  two stages above, which it would have found up to date.
- The reason for writing the views without ``set_driving_cell`` was kept
  and not tested again.
- Loads other than the budgets' 5 fF: a clock-to-output table follows the
  driver's slope, derated, away from it, and the check compares at 5 fF only.
- The clock tree arcs are the writer's derated, and no check compares them.
- The partition's constraints are still handed off as written, sourcing
  ``/opt/signoff/sdc.tcl``, and are not loaded.
- The views remain of ``func`` mode alone, as in 1.0.
