c07: repair on the routed cluster
=================================

This run applied ``flow/cluster/eco.tcl`` (``make cluster-eco``) to the routed
database of c06, on 8 threads. It did not finish, so the cluster's GDS is still
the one of c06.

What the repair did
-------------------

The first attempt extracted parasitics in the repair session itself. The
detailed router then reported 256,498 markers after a tenth of its first pass:
extraction drops the router's patches from the database in memory. Extraction
now runs in a session of its own (``flow/cluster/eco_extract.tcl``), and the
repair session reads its SPEF at both corners.

The second attempt legalized with every cell that had stood before locked,
and the six cells that repair made wider overlapped their neighbours
(DPL-0033). Resized cells are now freed for legalization too.

A hold repair that read the constraints as the route stage had written them
found 207 endpoints, where sign-off found 765 at FF. The port budgets count
from the register nearest the mean clock arrival, and that register differs
between the corners once the wires are extracted, so the repair session now
reads the SDC afresh against the routed tree. It then saw the sign-off's
figure (worst hold -27.9 ps) and made these changes:

.. list-table::
   :header-rows: 1

   * - Repair
     - Result
   * - buffers for the nine ``scan_out`` ports
     - 9 buffers (BUFx4f)
   * - ``repair_design`` against the extracted wires
     - 222 slew violations, 206 buffers, 6 cells resized
   * - ``repair_timing -hold`` with 5 ps of margin, SS and FF
     - 1,028 hold buffers, worst hold then +5.0 ps
   * - nets routed again
     - 2,491

Why it stopped
--------------

The detailed router took the changed nets to 12,075 markers after its first
pass and 445 after the first optimization pass, and then stopped in the second
one::

    [ERROR DRT-1231] Pin u_merger/u_slice7/u_status_near/cfg_rdata_out\[26\]$_DFF_P_/SE
    does not have access point

The same pin stopped an earlier attempt that only routed the one net of c06's
last marker, with the fill cells in place, so neither the fill nor the new
cells are the cause. The routes around the pin, which the first routing built
before this pin's net was touched, leave it no access point once the router
recomputes access around the changed nets. The known way round is to remove
the wires of the nets around such a pin as well and route again, at about 45
minutes a round on this database. That round was not run.

Open
----

The cluster's GDS, and every figure of it, are c06's. The repair stage stays
in the flow and fails at this pin, so ``make cluster-gds`` stops there until
it is fixed.
