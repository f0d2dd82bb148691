p03: the partition with a denser grid
=====================================

Run p02 missed the partition's IR share (0.62% on VDD and 0.68% on VSS against
0.4%). The drop was worst at clock buffers in the west half, where the nine
memories draw 13.5 mW of the partition's 25 mW, and the current there reached
the M6 pins over straps that were 5.4 um apart on M5 and 10.8 um apart on M6.
An estimate on the placed design put the drop at 30% of that with both pitches
halved. This run has M5 straps every 2.7 um and M6 straps every 5.4 um, which
doubles the supply pin shapes on M6 to 16 a net. It also carries the RTL's
vector credit fix (commit ``50f7a0b``), so the partition was rebuilt from
synthesis with ``make partition-gds partition-abstract`` on 8 threads.

The denser straps cost no routing: global route had no overflow, with setup at
+19.8 ps and hold at +14.1 ps, and detailed routing converged to no violation.
The first detailed routing job was ended part way with the session that
started it and was run again from the global-route database.

The whole ``signoff run signoff/partition.toml`` then passed every check but
the two rows of ``signoff/pending`` that this run made obsolete::

    PASS  slack        36 of 36 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/drop/*: nothing fails under the pending row partition:ir:drop/*: remove the row
            note: static, with ideal supplies: VDD over its 16 pin shapes on M6; VSS over its 16 pin shapes on M6
    FAIL  record       0 of 1 items passed
            note: 18 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - Figure
     - p02
     - p03
   * - static IR drop (limit 0.4%)
     - 0.62% VDD, 0.68% VSS
     - 0.313% (2.19 mV)
   * - setup, func, SS
     - +48.0 ps
     - +61.3 ps
   * - hold, func, FF
     - +7.1 ps
     - +6.3 ps
   * - power of the workload window
     - 25.2 mW
     - 25.3 mW
   * - cell area
     - 4,049 um2
     - 4,103 um2
   * - clock skew, port-register skew
     - 
     - 69 ps, 44 ps
   * - clock slew at the typical corner (limit 60 ps)
     - 
     - 20.2 ps

The run was recorded in ``runs/signoff.csv``, and both pending rows were
removed. A second whole run on the same layout then gave::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On the final netlist of this run the scan shift simulation passed
with chains of 464 to 467 flip-flops, and the four-state check found no
unknown control output after any reset::

    scan_shift: PASS: 8 chains of 465, 465, 466, 464, 465, 464, 465, 467 flops
    xcheck: partition: PASS

The cluster level was not run.
