w07: the memories' checks derated, partition hold missed by 0.5 ps
==================================================================

``make signoff`` on a fresh clone of commit ``cebb002``, which derates the
setup and hold times of the memories' inputs by 10% besides their delays
(``set_timing_derate -cell_check -early 1.10`` and ``-late 1.10`` on
``fakeregfile_128x64``, in both modes at both levels). The run started at
00:12:16 UTC on a new machine, which runs the flows at the pace of w03 to
w05: the partition's layout took 2,863 s (w04: 2,737 s), with the rebuild of
w04's partition below running beside it at the lowest priority.

The constraints
---------------

Until ``cebb002`` the constraints derated only the memory's delay arcs
(``-cell_delay``), and OpenSTA leaves a setup or hold time alone under that
derate. A check grows with a derate above 1 on either side, so the hold time
takes 1.10 early. An early 0.90, the sign used for delays, would cut it to
45 ps. On a one-flop case with the kit's SS sequential library, the memory's
``wen_in`` reads:

.. list-table::
   :header-rows: 1

   * - Derate on the memory
     - Library setup time
     - Library hold time
   * - none, or the ``-cell_delay`` lines alone
     - 50.00 ps
     - 50.00 ps
   * - plus ``-cell_check -early 1.10 -late 1.10``
     - 55.00 ps
     - 55.00 ps

The memory inputs before and after
----------------------------------

The worst check at any input of the nine memories, on each layout with its
sign-off parasitics, from ``runs/excerpts/memory_pins.tcl``
(``runs/excerpts/memory_pins.txt``). w04's layout was rebuilt from
``beb003c`` on this machine and repeats w04's sign-off timing to the digit
(setup +53.73 ps, hold +8.876 ps).

.. list-table::
   :header-rows: 1

   * - Layout
     - Constraints
     - Setup time
     - Hold time
     - Setup slack, SS
     - Hold slack, SS
     - Hold slack, FF
   * - w04
     - ``beb003c``
     - 50 ps
     - 50 ps
     - +176.88 ps
     - +48.63 ps
     - +13.17 ps
   * - w04
     - ``cebb002``
     - 55 ps
     - 55 ps
     - +171.88 ps
     - +43.63 ps
     - +8.17 ps
   * - w07
     - ``beb003c``
     - 50 ps
     - 50 ps
     - +180.16 ps
     - +53.97 ps
     - +9.48 ps
   * - w07
     - ``cebb002``
     - 55 ps
     - 55 ps
     - +175.16 ps
     - +48.97 ps
     - +4.48 ps

Each slack moves by exactly the 5 ps of the check. w04's layout meets the
derated checks alone (its worst hold at FF becomes the memory's +8.17 ps),
but a build of the new constraints does not give that layout, because its
repairs see the new checks.

The partition's hold miss
-------------------------

The repairs, seeing 5 ps more setup time at the memories, placed the
partition differently from w04. The tree stage inserted 2,576 hold buffers
(w04: 2,856), and the global route's estimate read setup +2.9 ps and hold
+14.7 ps at the fast corner (w04: +18.2 and +15.0). The partition's sign-off
timing then read::

   func FF hold:   -0.0005 slack (VIOLATED)
   func SS setup:  +0.0600 slack (MET)
   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint: u_sequencer/u_issue/read_address[12]$_DFF_P_
                               0.1677   data arrival time
                               0.1681   data required time

The path is a scan input into its first flop, whose clock arrives 28 ps
after the mean arrival that the port budget counts from. The estimate had
read every hold path at +14.7 ps or more, so extraction took this one at
least 15.2 ps lower, the whole of the flow's 15 ps hold margin. The memory
inputs were at +4.48 ps, which flat timing in the cluster, 4 to 6 ps worse
than the block alone, would not keep either.

The run was stopped at 01:13 UTC, 12 minutes into the cluster's flow, since
the cluster is built on the partition's abstract. The partition's sign-off
was stopped with it, after its timing and before DRC, so no other check of
it has a verdict.

Fix
---

Commit ``ee6dbb3`` raises the partition's hold margin from 15 to 25 ps, so
that the repair covers the gap seen here with 10 ps to spare. The next whole
run is w08.
