RTL freeze
==========

The RTL is frozen at commit ``f77a9d2``. The last two changes were the third
register stage on the cluster's register requests and responses (``8f72efe``,
change D2 in ``doc/design_review.rst``), and, asked for by the cluster's
gate-level runs in c06, the partition's assertions starting at the first reset,
which leaves the netlist unchanged. The other misses of c06 are in layout and
are repaired in the flow and its ECO stage. From here on an RTL change needs a reason from a
report, a review or a failing test, and CI runs coverage with the benches and
mutants.

Die outlines as built
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Ratio
     - Run
   * - ``spmv_partition``
     - 138.024 x 88.020
     - 12,149
     - 11,906 um2 inside the rails' inset
     - 1.568:1
     - p03
   * - ``spmv_cluster``
     - 650.000 x 260.000
     - 169,000
     - 1.08 um inset on every side
     - 2.500:1
     - c06

The partition's copies stand at a pitch of 150 x 100 um, all R0, with
channels of 11.976 um between columns and 11.964 um between the rows.

Bench and coverage at freeze
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Latency (cycles)
     - MACs per 1,000 cycles
     - Mutants
     - Coverage
   * - partition
     - 13
     - 4,014
     - 28 of 30, 18 of 20
     - 100% lines, 100% branches
   * - cluster
     - 17 for every copy
     - 32,109
     - 30 of 30, 19 of 20
     - 100% lines, 100% branches

The one cluster survivor, 92, changes when ``u_part7``'s job registers load
their request word. The word at the partition's pins stays constant from one
cycle before a request to ten cycles after it, since the APB block accepts no
new access until the response returns, so no functional input tells the
mutant apart. It shows only with ``test_mode`` held at 1, which is not a
functional state.
