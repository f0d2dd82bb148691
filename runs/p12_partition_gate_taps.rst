p12: the partition's clock gates on taps of their own
=====================================================

Run p04 built the partition at 1.4:1 and failed sign-off on four items, each
traced to one place on the clock tree. The tree stage moves every clock gate
to the register tree's tap whose arrival suits its registers. In p04 it hung
49 gates of the offset tables' register file directly on one upper tree net
(``clknet_2_2_0_clk_regs``, driven by a BUFx24, spanning 43 x 63 um) and 15
more on ``clknet_1_0__leaf_clk`` (71 x 57 um). The long, heavily loaded net
gave the gates' clock pins up to 354 ps of slew, the registers behind the
slowest gates came late (port skew) and their scan inputs failed hold at FF,
and the BUFx24 switching that load drew the partition's worst IR drop.

``flow/partition/clock.tcl`` now sorts the gates by the arrival that they
want, groups those within 10 ps of each other that stand within 30 um (half
perimeter), at most 8 to a group, and gives each group of two or more a
BUFx6f of its own at the group's centre. Each buffer first hangs on the tap
due 20 ps ahead of its gates and is moved once its own delay is measured.
The tap choice also counts 2 ps for each load already hung on a tap, so that
no single net collects the gates again. The tree stage of this run reported::

    flow: gatetap_6_buf (8 gates) on clknet_0_clk, buffer 45.7 ps, tap due at 117.1 ps
    flow: gatetap_12_buf (8 gates) on clknet_0_clk_regs, buffer 39.1 ps, tap due at 123.2 ps
    flow: 24 gate groups, 17 gate taps

The run is ``make partition-gds partition-abstract partition-picture`` on 8
threads (44 min 41 s) on commit ``09886c4`` with the change to
``flow/partition/clock.tcl``, then ``signoff run signoff/partition.toml -j 4``
twice: the first run failed only on the four pending rows of p04, which
nothing failed under any longer, and the second, with those rows removed,
gave the verdict below. Global route had no overflow (M2 39.9%, M3 28.9%,
M4 19.0%), its repair found setup at +18.3 ps and inserted 170 hold buffers,
and detailed routing took 30 minutes.

.. image:: ../doc/images/partition_p12.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Figure
     - w03 (1.0)
     - p04
     - p12
   * - outline, ratio
     - 138.024 x 88.020 um, 1.568:1
     - 129.708 x 92.340 um, 1.405:1
     - 129.708 x 92.340 um, 1.405:1
   * - die area (at most 12,150 um2)
     - 12,149 um2
     - 11,977 um2
     - 11,977 um2
   * - setup, func, SS
     - +63.9 ps
     - +77.2 ps
     - +53.7 ps
   * - hold, func, FF
     - +5.4 ps
     - -7.0 ps, 18 endpoints
     - +8.9 ps
   * - worst slew at SS (at most 320 ps)
     - 
     - 354.1 ps, 55 pins over
     - 263.1 ps, 0 pins over
   * - port registers from the mean at SS (at most 55.6 ps)
     - 
     - 99.6 ps, 2 of 817 over
     - 28.7 ps
   * - static IR drop (at most 0.4%)
     - 0.272% VDD, 0.243% VSS
     - 0.494% VDD, 0.413% VSS
     - 0.227% VDD, 0.323% VSS
   * - power of the workload window
     - 25.29 mW
     - 25.34 mW
     - 25.28 mW

The second sign-off run ends::

    SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own scripts pass on this layout::

    metrics: PASS start_utilization: 53.20% (cells 3716.8 um2, 9 memories 2528.1 um2, core 11738.6 um2), 53% within 1 point
    metrics: PASS outline_ratio: 1.405:1 (129.708 x 92.340 um), about 1.4:1 within 2%
    metrics: PASS outline_window: 129.708 x 92.340 um, window 128.00 to 129.72 by 88.00 to 94.76 um
    metrics: PASS slvt_share: 0.00% (0 of 31262 cells), at most 32%
    xcheck: PASS
    scan_shift: PASS: 8 chains of 466, 465, 465, 466, 463, 464, 465, 467 flops
    ir_maps: VSS: worst drop 2.262 mV (0.323% of 0.70 V) at (43.69, 30.24) um on clkbuf_4_2_0_clk_regs/VSS, 72229 points

The maps are ``doc/images/partition_p12_ir_vdd.png`` and
``doc/images/partition_p12_ir_vss.png``. The worst VSS point is still a
register-tree buffer, at 0.323% against 0.4%, so the margin is 0.08 points.

The partition's rows in ``signoff/pending`` are gone. This layout is what the
cluster is built on next, and the whole run from a clean checkout has not yet
been made on it. Setup at SS is 10.2 ps below w03's; the worst path runs from
the band input's credit register to the replay line of the sequencer.
