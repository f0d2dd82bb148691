p04: the partition at 1.4:1
===========================

Release 1.0 kept the partition at 138.024 x 88.020 um (1.568:1), because the
150 x 100 um array pitch left no 1.4:1 outline at 53%. This run builds the
partition for a 140 x 100 um pitch. ``flow/partition/outline.tcl`` now sizes
the core, where utilization is measured, at 53% and 1.4:1, and the north pins
of the memory test, register and scan groups stand east of ``clk``, since the
narrower outline leaves no room for them west of it. The RTL, constraints and
scan chains are those of release 1.0. The run is ``make partition-gds
partition-abstract partition-picture`` on commit ``715629c`` and 8 threads,
followed by ``signoff run signoff/partition.toml -j 4``.

A first floorplan sized the whole outline at 53% (128.412 x 91.260 um). Its
core, 0.54 um inside the outline on every side, would have held 54.4%, outside
the starting utilization of 53% within one point that
``make metrics-partition`` holds, so it was stopped at global route and the
script changed. The outline then follows from the floorplan's own area::

    flow: cells 3715.6 um2 with 3764 scan flops, memories 2528.1 um2
    flow: outline at 53% of the core: 129.72 x 92.66 um
    flow: outline 129.708 x 92.340 um, ratio 1.405, core utilization 53.2%

.. image:: ../doc/images/partition_p04.png
   :width: 480

Placement and global route were judged against p03 before routing. Placed
setup at SS was +50.1 ps (p01: +63.0 ps). Global route had no overflow on any
layer (M2 40%, M3 29%, M4 19% used) and setup of +4.6 ps at global route,
where the worst path was the free ``scan_en`` fanning out to the credit ring,
which sign-off holds at 0 in ``func``. Detailed routing ended with no
violation in 43 minutes for the whole stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - w03 (1.0)
     - p04
   * - outline, ratio
     - 138.024 x 88.020 um, 1.568:1
     - 129.708 x 92.340 um, 1.405:1
   * - starting utilization of the core
     - 52.45%
     - 53.20%
   * - die area (at most 12,150 um2)
     - 12,149 um2
     - 11,977 um2
   * - setup, func, SS
     - +63.9 ps
     - +77.2 ps
   * - hold, func, FF
     - +5.4 ps
     - -7.0 ps, 18 endpoints
   * - static IR drop (at most 0.4%)
     - 0.272% VDD, 0.243% VSS
     - 0.494% VDD, 0.413% VSS
   * - clock slew limit pins over
     - 0
     - 55 at SS, 65 at FF
   * - port registers over the skew limit
     - 0
     - 2 of 817
   * - power of the workload window
     - 25.29 mW
     - 25.34 mW
   * - standard-cell area
     - 
     - 4,204 um2

``make metrics-partition`` passes every item, the outline ratio among them::

    metrics: PASS start_utilization: 53.20% (cells 3716.8 um2, 9 memories 2528.1 um2, core 11738.6 um2), 53% within 1 point
    metrics: PASS outline_ratio: 1.405:1 (129.708 x 92.340 um), about 1.4:1 within 2%
    metrics: PASS outline_window: 129.708 x 92.340 um, window 128.00 to 129.72 by 88.00 to 94.76 um
    metrics: PASS slvt_share: 0.00% (0 of 33270 cells), at most 32%

The four-state check and the scan shift simulation pass on the routed
netlist (``scan_shift: PASS: 8 chains of 466, 465, 465, 466, 463, 464, 465,
467 flops``), and so do 25 of sign-off's checks, DRC, LVS, routing, equivalence
and the gate-level bench among them. Four fail::

    FAIL  electrical   fail slew/func/SS: 55 pins over; worst u_sequencer/u_registers/g_set[0].u_set/g_entry[29].u_entry_gate/u_icg/CLK 0.3541 ns (at most 0.32)
    FAIL  slack        fail hold/func/FF: -0.006975 ns (at least 0), u_sequencer/u_registers/request_write$_DFFE_PP_/QN to u_sequencer/u_registers/g_set[0].u_set/g_entry[28].entry[11]$_DFF_P_/SI; 18 of 8231 endpoints miss
    FAIL  clocks       fail port_skew/func/SS/clk: 0.099611 ns (at most 0.05555), u_sequencer/u_registers/g_set[0].u_set/g_entry[20].entry[6]$_DFF_P_/CLK at 0.3529, mean 0.2533; 2 of 817 port registers over
    FAIL  ir           fail drop/VDD: 0.494 % (at most 0.4), 3.46 mV at clkbuf_2_2_0_clk_regs (92.88, 42.39)

Three of the four sit in the register file of the offset tables
(``u_sequencer/u_registers``). Its 64 entry gates are clock gates with slow
edges on their clock pins, the two late port registers are entries behind
such gates, and every hold miss ends on an entry's scan input. In 1.0 the
register file's ``cfg`` pins stood east of ``clk`` as now, but the memory test
pins stood west of it, so the register group now spans more of the north edge
and its entries are placed farther apart. That is the working cause, not yet
confirmed on the clock tree's report. The IR drop is a single point: the
second-level buffer ``clkbuf_2_2_0_clk_regs`` (BUFx24 at 92.1, 42.1 um) drops
3.46 mV while every other bin of the map stays under about 1 mV
(``doc/images/partition_p04_ir_vdd.png``). Its rail connection has not been
read yet.

What follows: read the tree around the register file and the buffer's rail
and vias, put the fixes into the partition's clock and grid scripts, and run
the partition again from the clock-tree stage. The 1.0 layout (w03) remains
the released design until the whole run on the new layout passes.
