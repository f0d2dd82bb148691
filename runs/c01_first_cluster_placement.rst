c01: first cluster placement, on a placeholder partition
========================================================

The cluster top was synthesized with the eight partitions as black boxes and
placed with ``make cluster-place`` on 4 threads, before the partition's own
abstract existed. The partitions were 140 x 96 um placeholders built from the
RTL's ports and the planned pin sides.

Synthesis gave 11,062 standard cells (1,750 um2, 4,647 flip-flops) against the
plan's 12,000. The outline is 650 x 260 um (2.50:1). The copies stand R0 at
x = 29.952, 180.288, 330.048 and 479.808 um and y = 32.064 and 132.096 um,
within 0.29 um of the 150 x 100 um pitch after snapping to the track grid, so
the channels are 9.76 to 10.34 um between columns and 4.03 um between the rows.
Every copy sees the same six bumps.

Three placement runs failed before this one, each for a cause in the scripts:
the stage fences were ignored until each region had a group, two channel fences
overlapped until the channel was split, and routability-driven global placement
diverged over the black boxes, so it is off. The floorplan check then passed::

    check_floorplan: 22 passed, 0 failed
    worst slack max -23.10  (detailed placement, slow corner, ideal clocks)

The stock clock tree gave 450 to 805 ps of insertion at the top's flip-flops,
about 350 ps of skew, and 1,565 hold buffers. The final report after the tree
read a worst slack of -373.8 ps, which is the skew rather than the logic: the
planned trunk along the north strip, balanced to the partitions' insertion
delay, is not built yet.

Global routing did not clear its overflow in 30 extra iterations and was
stopped after 25 minutes. The overflow sits where the channel between columns 0
and 1 meets the 4 um row channel (about x 130 to 170 um, y 104 to 152 um). The
next run takes the real partition abstract, which is 88 um tall instead of 96,
so the row channel can widen to 12 um at the same pitch.

Not checked in this run: detailed routing, extraction and every sign-off check
after placement. The early constraint run on the synthesized netlist passed
(sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3).
