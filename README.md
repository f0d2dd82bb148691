# Iloilo-SPMV

Iloilo-SPMV is one cluster of a stencil accelerator's sparse matrix-vector
engine, built in ASAP7 for 900 MHz. It multiplies a matrix held in diagonal
format by a source vector. Each of eight copies of a hardened partition takes
one diagonal a cycle from its band stream and sums BF16 products exactly in
FP32 over four lanes, fed from a 4,096-value window of the source vector. The
top level distributes the streams, merges the results into fixed slots and
gives software a register view over APB, with a March C- memory test over all
72 SRAMs.

![The routed partition](doc/images/partition_routed.png)

The routed partition (run p02; p03 differs only in its denser grid),
138.0 x 88.0 um. The band SRAM and the eight window banks stand on the west
half with their pin edges facing short channels, the crossbar routes through
the centre band, and the lanes fill the east half.

## Status

The RTL is frozen at commit `f77a9d2` (run record `runs/rtl_freeze.rst`).
The partition gives SIGNOFF PASS (p03, whole run repeated on the frozen RTL).
The cluster is routed to GDS but is **not signed off**: its first whole run
(c06) failed on the items listed under "What is open", and the ECO stage that
repairs them is the next run. The figures below come from the commits named in
`runs/` (the benches from `f77a9d2`), and each names its run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition latency, last band word to last result beat | 14 cycles | 13 | partition bench, `+test=workload` |
| Partition throughput, first to last result | 3,875 MACs / 1,000 cycles | 4,014 | partition bench, `+test=workload` |
| Cluster latency, port to port, equal for all copies | 20 cycles | 17 for every copy | cluster bench, `+test=workload` |
| Cluster throughput | 31,000 MACs / 1,000 cycles | 32,109 | cluster bench, `+test=workload` |
| Partition setup, extracted, SS, func | 0 | +61.3 ps | p03 |
| Partition hold, extracted, FF | 0 | +6.3 ps | p03 |
| Partition static IR drop at 1.25 x the workload | 0.4% a rail | 0.313% VDD, 0.256% VSS | p03 |
| Partition power, workload window | | 25.3 mW, 13.6 mW of it the memories | p03 |
| Cluster setup, extracted, SS, func | 0 | met at every corner (flow's final report +22.4 ps) | c06 |
| Cluster hold, extracted, FF | 0 | -25.4 ps, 765 endpoints (open) | c06 |
| Cluster static IR drop at 1.25 x the workload | 2.0% a rail | 2.258% VDD, 2.049% VSS at 222 mW (open); copies within 0.3 mV | c06 |
| SLVT share of cells | at most 32% | partition 0%, cluster 8.83% | p03, c06 (`make metrics-*`) |
| Partition outline | about 1.4:1 | 138.0 x 88.0 um, 1.57:1 | p01 (open) |
| Partition starting utilization | 53% | 52.5% | p01 (`make metrics-partition`) |
| Cluster outline | about 2.5:1 | 650 x 260 um, 2.50:1 | c06 |
| Channels between partitions | at most 12 um | 11.976 and 11.964 um | c06 (`make metrics-cluster`) |
| Mutants, partition | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff --only mutants` |
| Mutants, cluster | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | `signoff --only mutants` |
| Coverage, both levels | 90% of lines and branches | 100% and 100% | `signoff --only coverage` |

Figures that rest on the memories' typical-only timing view, the abstract of
the partition at the top, or the specification's assumed 1.5 mW a memory are
estimates in that sense.

## What is closed and what is open

Closed:

- the specification, interfaces, integration notes and design review (`doc/`),
  with every review finding fixed or answered;
- the bit-exact reference model and its cases;
- the RTL of both levels, frozen, and both benches, whose runs all pass;
- the mutant and coverage bars at both levels;
- the partition through routing and GDS, with its abstract and timing views,
  and a whole `signoff run signoff/partition.toml` that gives SIGNOFF PASS in
  both modes;
- the cluster through routing and GDS (c06), with lvs, equiv, grid,
  placement, clocks, sdc, constrained, exceptions, macros, rtl and bench
  passing in its sign-off run;
- the project's own checks, each seen to fail on its bad input: the four-state
  reset check, the scan shift simulation at both levels, flat timing across
  the hierarchy with the per-copy stage count, the layout metrics and the IR
  maps.

Open:

- The cluster's sign-off run c06 failed on hold at TT and FF (-25.4 ps, 765
  endpoints from the west stream inputs), slew (252 pins over 320 ps at SS),
  the scan outputs' missing port buffers, gate-level simulation (assertions in
  the partition's RTL before the first reset, since fixed) and the clk-pclk
  crossings (since listed). The repair on the routed database
  (`make cluster-eco`, run c07) fixes slew and hold and buffers the scan
  outputs, but its detailed routing stops on a pin without an access point,
  so it is not yet part of the chain to GDS.
- The cluster's static IR drop is 2.258% on VDD and 2.049% on VSS against
  2.0%, with the bumps on its edges counted (maps in `doc/images/`). Every
  copy sees the same drop within 0.3 mV. The DRC deck on the cluster's whole
  GDS had not finished when this was recorded.
- The cluster's port registers are clocked 41.2 ps (east) and 37.8 ps (north)
  from their mean after routing, against the 30 ps that the tree was built to
  (`make metrics-cluster`, open in `signoff/pending`).
- Flat timing across the hierarchy on the routed cluster of c06
  (`make flat-timing`) passes setup at SS (+16.9 ps) and misses hold by
  5.2 ps at SS (16 endpoints, from the partitions' result outputs to the
  merger's stage beside them) and by 14.9 ps at FF (385 endpoints). Every copy
  has the same 2 stages in and 2 out. The scan shift through the cluster's
  final netlist passes on all nine chains (4,380 to 4,404 flops, and 83).
- The partition's ratio is 1.57:1 against about 1.4:1. The bump pitch fixes
  the array at 150 x 100 um and the channels at 12 um or less, and the
  partition came out smaller than planned; `doc/specification.rst` derives it.
- `make handoff` and `make signoff` as a whole have not been run from a clean
  checkout.
- Cluster mutant 92 survives: no functional input tells it apart
  (`runs/rtl_freeze.rst`).

## Using the repository

You need the tools of the EDA image: OpenROAD-flow-scripts with OpenROAD and
Yosys, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and
the installed sign-off command `signoff`, which judges every level. Nothing
else is fetched.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`) |
| `make signoff` | both levels from the sources to GDS, both sign-off runs and the project's own scripts, about five hours on 15 cores |
| `make handoff` | collects GDS, LEF, Liberty, netlist, SPEF, SDC and IR maps in `build/handoff/`, after `make signoff` |
| `make model-check` | the reference model's self-test and the check of the committed cases |
| `make bench` | `signoff` lock, design and bench at both levels |
| `make partition-gds partition-abstract` | the partition to GDS, and its LEF and Liberty views |
| `make cluster-gds` | the cluster to GDS |
| `make cluster-eco` | the repair on the routed cluster (open, run c07) |
| `make check-floorplan`, `make cluster-check` | the floorplan and scan targets on a placed database |
| `make xcheck`, `make scan-shift`, `make scan-shift-cluster` | the four-state reset check and the scan shift simulations |
| `make flat-timing` | timing across the hierarchy at SS and FF in both modes, and the stage count of each copy |
| `make metrics-partition`, `make metrics-cluster` | SLVT share, utilization, outline, channels and port register clocks |
| `make ir-maps-partition`, `make ir-maps-cluster` | static IR maps of both nets from a sign-off run |

`build/` holds every generated file, and every stage rebuilds when the content
of its inputs changes. Link `build` to a folder of your choice before the first
run if you want the results elsewhere.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interfaces, integration notes, design review, pictures |
| `rtl/` | SystemVerilog of the partition, the cluster top and the wrappers |
| `tb/` | the self-checking benches of both levels and the memory model |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases and the bad inputs of the checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | the flow library and the scripts of each level |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks, `make signoff` and `make handoff` |
| `runs/` | the table of runs and a record of each run that decided something |
