p01: first placement of the partition
=====================================

The partition RTL with all four lanes, scan flip-flops and the 86 clock gates of
the RTL was synthesized, floorplanned and placed with ``make partition-place``
on 8 threads. Synthesis gave 28,364 cells and 5,927 um2 with the nine memories,
close to the plan's 28,000.

The outline script sizes the core for 53% utilization and clips it to the
window of 138 to 143 by 88 to 96 um. At 53% the partition would be about
131 x 90 um, below the window's width, so the outline is the smallest that
fits, 138.024 x 88.020 um (1.57:1), and the starting utilization is 51.9%.

A first placement with SLVT allowed mapped a third of the cells to SLVT, over
the limit of 32%. The next run used LVT and RVT only. Its worst path lost
about 40 ps, and the run still met the placement target with room::

    setup WNS 63.0 ps (limit -55.6 ps)
    cells 27633 without taps, SLVT 0 (0.0%)
    Design area 6224 um^2 52% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - With SLVT
     - LVT and RVT only
   * - SLVT share of cells
     - 33%
     - 0%
   * - placed WNS
     - +157.7 ps
     - +63.0 ps
   * - TNS
     - 0
     - 0

The worst path runs from ``u_band/credited`` through the issue and credit
stages to the replay line ``u_sequencer/u_replay/line[*]``, 16 cells deep, with
an advance enable that fans out to about 220 replay flip-flops at 95 to 105 ps
per net. It meets timing here, but it is the first path to watch after the
clock tree. A global-route probe on an earlier netlist showed no overflow and
18.8% of the tracks in use (M5 7.7%, M6 7.8%).

Not checked in this run: hold (no clock tree), routing, extraction and the
sign-off checks. The full timing excerpt is ``excerpts/p01_place_timing.txt``.
