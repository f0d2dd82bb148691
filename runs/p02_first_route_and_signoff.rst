p02: first routed partition and its whole sign-off run
======================================================

The partition was taken from placement through the clock tree, global and
detailed routing, fill and GDS with ``make partition-gds partition-abstract`` on
8 threads, and then judged by a whole ``signoff run signoff/partition.toml`` in
both modes. The RTL was the one before the vector credit fix (commit
``c76fde8`` and earlier).

Clock tree
----------

The tree builder put all 88 clock gates on a tree of their own. The clock
script detaches the 18 memory gates before the tree and upsizes them to ICGx4,
because an ICGx1 took about 190 ps at SS to reach a memory pin, and afterwards
hangs every gate on the tap that balances its branch. The arrivals before
repair were close on every branch:

.. list-table::
   :header-rows: 1

   * - Corner
     - Free flip-flops
     - Gated flip-flops
     - Memories
   * - SS
     - 252.1 ps
     - 252.7 ps
     - 254.3 ps
   * - FF
     - 152.8 ps
     - 144.5 ps
     - 146.1 ps

Hold repair with a 15 ps margin added 2,731 buffers, most of them on scan
paths.

Routing
-------

Global routing had no overflow (M2 39.6%, M3 26.5%, M4 18.6%, M5 6.9%, M6 9.6%)
and left setup at -28.2 ps before repair and +0.2 ps after it. The densest
region is the pin channel between bank columns 2 and 3 and the centre band
below it, where M3 is 37% used against 16 to 27% elsewhere. Detailed routing
went from 10,032 violations after the first pass to none after the fifth.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.61743 % (at most 0.4), 4.32 mV at clkbuf_4_3_0_clk_regs
            fail drop/VSS: 0.67486 % (at most 0.4), 4.72 mV at clkbuf_leaf_3_clk_regs
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL partition (not signed off): 27 passed; failed: ir, record

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func
     - Hold, func
     - Setup, shift
   * - SS
     - +48.0 ps
     - +12.2 ps
     - +5,826 ps
   * - TT
     - +228.2 ps
     - +9.7 ps
     - +6,006 ps
   * - FF
     - +327.0 ps
     - +7.1 ps
     - +6,105 ps

The power of the workload window was 25.2 mW, of which 13.5 mW is the nine
memories at the specification's 1.5 mW each. The static drop was 0.62% on VDD
and 0.68% on VSS against the partition's share of 0.4%, worst at clock buffers
in the west half, where the memories draw their current. The grid had M5 straps
every 5.4 um and M6 straps every 10.8 um, fed over eight M6 pin shapes of each
net. An estimate on the placed design put the drop at 30% of that with both
pitches halved, so the next run (p03) has M5 straps every 2.7 um and M6 straps
every 5.4 um. The ``record`` check failed because ``runs/signoff.csv`` had no
row of the partition yet.

The worst setup path runs from ``rst_n`` into the enable of an offset table's
clock gate. It meets timing, and the interface now states that ``rst_n`` is
the one partition input that is not registered at the pin.

Not run here: the project's own scripts on the final netlist (the four-state
check and the scan shift ran on the placed netlist), and the cluster level.
The timing excerpt is ``excerpts/p02_final_timing.txt`` and the sign-off
summary ``excerpts/p02_signoff_summary.txt``.
