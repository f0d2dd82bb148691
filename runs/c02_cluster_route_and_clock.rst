c02 to c05: cluster routability and clock trunk on the partition's abstract
===========================================================================

These runs took the cluster from placement to global route with the routed
partition's own abstract (138.0 x 88.0 um, run p02) in place of the 140 x 96 um
placeholder of c01, on 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
   * - c02
     - real abstract, stock tree
     - clock tree and repair
     - -134 ps
     - -8.45 ns
     - -126 ps
     - not routed
   * - c03
     - snap to the pin grid, control fences, own trunk
     - clock tree and repair
     - -51 ps
     - -1.91 ns
     - -46 ps
     - not routed
   * - c04
     - trunk balancing calibrated
     - global route, stopped
     - 
     - 
     - 
     - over 20,000 gcells
   * - c05
     - west and east ports ordered by row strip
     - global route
     - -409 ps
     - -2.47 ns
     - -10 ps
     - 0

Clock
-----

With the stock tree (c02) the port registers were clocked at 551 to 724 ps and
the partitions' clock pins at 255 to 433 ps, and hold repair needed 2,470
buffers. The clock script now builds the planned trunk: a root under the
``clk`` pin, stops along the north strip over every channel, strip and row 0
clock pin, drops down the three channels and both strips, a driver for each
partition's pin, and 24 register taps below which the tree builder works. After
the tree, delay buffers are added in rounds until every tap and every partition
pin, with the partition's insertion of 194.7 ps from its slow view (172.0 to
217.3 ps inside), lands together. In c03 the first round assumed 15 ps a buffer
against 23 ps measured and overshot with 409 buffers. In c05 186 buffers put
the groups at 467 to 490 ps, the port registers at 524 to 573 ps, within 30 ps
of their mean, and the partition pins at 486 to 521 ps with the insertion.

The copies had been snapped to 0.576 um, which made one column channel
12.31 um and the row channel 12.01 um, over the 12 um limit. They now snap to
the 0.048 um pin pitch, giving 11.98 and 11.96 um.

Routing
-------

In c04 every overflowing gcell had zero capacity and lay over a partition row.
The partitions block M1 to M6, and only M7, which runs vertically, crosses
them, so no wire can run east to west over a partition. The stream pins of
columns 1 to 3 sat in the middle of each half of the west edge (and the result
pins likewise on the east edge), so their path round the row's own strip and
their path through the row channel were about equally long, and up to six
132-wire streams and six 65-wire result buses took the row channel, which has
about 500 horizontal tracks. Row 1's control and status stages, which had no
fence, spread over the same corner.

For c05 the column beside each edge keeps a band of pins level with its
partition, and the other three columns take the rest of the edge toward their
row's own strip, the farthest column nearest the strip. Each partition's
control and status stages are fenced over its north pins. Global route then
finished with no overflow::

    GRT-0096 Final congestion report: M2 28.3%, M3 14.5%, M4 18.0%, M5 8.1%,
    M6 10.8%, M7 2.7% used; Total 14.90%, overflow 0 / 0 / 0

Open after c05
--------------

Setup at global route misses by 409 ps on the register broadcast from
``u_distributor/u_control`` in the north strip to the farthest row 1 copy
(``u_slice7``), about 500 um of wire in one cycle. It needs buffering along its
route or a register stage nearer row 1. The flow's own repair after global
route handled about 1,000 nets every 40 s and was stopped after the first
quarter. Hold was -40 ps at SS after the clock-tree repair, with 3,152 hold
buffers, and the fast corner was not timed. Detailed routing, extraction and
the cluster's sign-off run were not reached.
