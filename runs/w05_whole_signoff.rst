w05: the whole run with the wider slew margin, stopped in the cluster's reroute
===============================================================================

``make signoff`` (``scripts/signoff_all.sh``) on a fresh clone of commit
``7928b31`` with an empty build folder linked under ``/var/cache``. The
commit changes only the cluster's repair stage: both ``repair_design`` passes
of ``flow/cluster/eco.tcl`` judge slew with a margin of 55% in place of 40%.
The run started at 07:25:26 UTC. The machine was replaced while the cluster's
second whole route was running, after about 3 h 40 min, and the build folder
and its logs went with it. The figures below were read from the logs while
the run was going, and none of the cluster's checks ran.

Why the margin changed
----------------------

Run w04 failed the cluster's sign-off on two pins over the 320 ps slew limit
(``runs/w04_whole_signoff.rst``). Probes on w04's routed database traced the
cause. The repair stage's own global routes of the first wire, ``net15178``,
take the same way round ``u_part5`` as the detailed route (241 um, 49 um on
M5, 143 um on M6 and 49 um on M7), so the length was not at fault. On that
route the estimate read 187 ps against 356 ps extracted, and ``net11716``
175 ps against 336 ps. Extraction gives these wires 1.45 to 1.58 times the
capacitance of the layer values that the estimate uses on M5 to M7 (58.5
against 40.4 fF, and 49.0 against 31.1 fF) and 1.07 to 1.09 times the
resistance (3,443 against 3,220 ohm, and 2,369 against 2,168 ohm). A margin of
40% covers a ratio of 1.67, and these wires need 1.9.

A probe of the new margin on w04's repaired placement, with a fresh global
route, added 1,277 buffers in 828 nets with no placement failure and a
largest move of 13.2 um, and brought the two pins to 101 and 78 ps on the
estimate. Setup on the estimate went from -19.0 to -17.0 ps and hold stayed
at +12.0 ps.

What the run showed
-------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - ``partition-layout``
     - 2,719 s
     - passed; final netlist and DEF equal w04's byte for byte
   * - ``partition-signoff``
     - 883 s
     - passed, SIGNOFF PASS with 27 checks, every figure equal to w04's
   * - ``cluster-sources``
     - 69 s
     - passed
   * - ``xcheck``, ``xcheck-netlist``, ``scan-shift``
     - 24 s and less
     - passed
   * - ``metrics-partition``
     - 18 s
     - passed, 1.405:1 and 53.20%
   * - ``ir-maps-partition``
     - 2 s
     - passed
   * - ``cluster-layout``
     - stopped
     - lost in the second whole route

The partition's release run from the work tree on this build (``signoff run
signoff/partition.toml --release -j 3``, 08:25 to 08:41 UTC) gave SIGNOFF PASS
with 29 checks, the lock and the record compared.

Up to the repair stage the cluster repeated w04: the tree stage, the global
route with 1,284 slew and 2,297 hold buffers, the first detailed route at 38
markers and the clock trim, whose groups ended 3.0 ps early to 18.1 ps late.
The repair stage on its fresh global route read setup -29.8 ps and hold
-16.8 ps, as in w04, and then:

.. list-table::
   :header-rows: 1

   * - Repair step
     - w04, margin 40%
     - w05, margin 55%
   * - first slew and capacitance pass
     - 909 buffers
     - 1,625 violations, 576 cells resized, 2,301 buffers in 1,385 nets, largest move 14.6 um
   * - setup repair
     - one buffer and five resizes
     - five resizes, from -58.9 ps to +25.0 ps
   * - hold repair
     - 1,113 buffers
     - 1,118 buffers
   * - last slew pass
     - 
     - 60 violations, 61 buffers in 57 nets
   * - setup and hold on the global routes
     - -1.8 ps and +10.0 ps
     - -25.6 ps and +10.0 ps

The wider margin costs about 1,450 more buffers and 24 ps of setup on the
estimate. In w04 the estimate's -1.8 ps became +37.7 ps once routed and
extracted, so the flow's threshold swap, which speeds up paths under 10 ps of
margin, is expected to handle the rest. Whether it does, and whether the
long wires now pass the slew limit, is shown only by a complete run (w06).
