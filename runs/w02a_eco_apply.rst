w02a: the fixed threshold-swap step on w02's routed database
============================================================

Run w02 failed the cluster's sign-off on routing, DRC and LVS because its
threshold-swap step wrote the final stage's database from a session that had
extracted the wires, and that database lost the router's patches. Commit
``f10dcd6`` splits the step: ``flow/cluster/eco_swap.tcl`` writes only its
list of swaps (``5_5_eco_swaps.txt``) and ``flow/cluster/eco_apply.tcl``
applies it to ``5_5_eco_routed.odb`` in a session without extraction.

This run takes w02's own ``5_5_eco_routed.odb`` (the routed database of the
repair stage, written before the faulty step) in w02's build folder, with the
checkout at ``be27637``, and runs by hand, at four threads, the stage's last
two steps, the final stage (``do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
do-6_report``), ``do-gds``, and then::

    signoff run signoff/cluster.toml --only routing,drc,lvs -j 4 --out ...

It started at 23:54 UTC and ended at 01:12 UTC. It decides whether the fix
holds; it is not a sign-off run.

Results
-------

- Swap step: ``worst slack max 27.2``, ``worst slack min 1.2``;
  ``flow: 0 cells swapped to a faster flavour, 0 of them undone for hold``
  (as in w02). Apply step: ``flow: 0 cells swapped on the routed database``.
- ``lvs``: 7 of 8 items passed in 643 s; the one failure is
  ``nothing fails under the pending row cluster:lvs: remove the row``.
- ``routing``: 6 of 7 items passed in 958 s; the one failure is
  ``nothing fails under the pending row cluster:routing: remove the row``.
- ``drc``: 3 of 4 items passed in 4,301 s; the one failure is
  ``nothing fails under the pending row cluster:drc: remove the row``. The
  tool's notes: ``the deck ran on 338 of the die's 1690 windows`` and
  ``433366 markers lie in 18 rules that stock blocks break too, and are not
  judged`` (the same classes as in run c08).

The three pending rows ``cluster:routing``, ``cluster:drc`` and
``cluster:lvs`` are removed. The swap step swapped nothing here, so the run
shows that the split step keeps the router's patches; a list with swaps was
applied once by hand in w02's closing work (one swap, 41 router markers in a
40 x 20 um box before and after). The next whole run decides the rest.
