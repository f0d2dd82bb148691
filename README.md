# Iloilo-SPMV

Iloilo-SPMV is one cluster of a stencil accelerator's sparse matrix-vector
engine, built in ASAP7 for 900 MHz. It multiplies a matrix held in diagonal
format by a source vector. Each of eight copies of a hardened partition takes
one diagonal a cycle from its band stream and sums BF16 products exactly in
FP32 over four lanes, fed from a 4,096-value window of the source vector. The
top level distributes the streams, merges the results into fixed slots and
gives software a register view over APB, with a March C- memory test over all
72 SRAMs.

![The routed cluster](doc/images/cluster_layout.png)

The routed cluster (run w03), 650 x 260 um. The eight partitions stand in four
columns and two rows with their nine memories each on the west half, and the
top's registers fill the strips and the 12 um channels between them. The
partition's own picture is in `doc/images/partition_routed.png`.

## Status

Release 1.1 is in progress on `main`. It moves the partition to a 1.4:1
outline on a 140 x 100 um array pitch, inside the same 650 x 260 um cluster
and bump grid. The partition is closed at the new outline: run p12
(`runs/p12_partition_gate_taps.rst`, commit `e89923f`) gives 129.708 x 92.340
um (1.405:1, 53.2% of the core) and **SIGNOFF PASS** (29 checks), with setup
+53.7 ps at SS, hold +8.9 ps at FF and IR drop 0.227% VDD and 0.323% VSS, and
`make metrics-partition`, the four-state check and the scan shift simulation
pass on it. Its first run at this outline (p04) had failed on clock slew,
hold, port skew and IR drop, all caused by 49 clock gates hung on one tree
net, and the gates now share buffers of their own. The cluster at the new
pitch (run c11, `runs/c11_cluster_route_layers.rst`, commit `bf406b0`) passes
its floorplan check and ends global route with no overflow, setup -19.0 ps and
hold +2.6 ps after repair, where run c10 had been left 599.7 ps short. It has
reached its first detailed route (38 markers after the eighth pass, as the
flow plans) and has not been through its repair stage or sign-off. No whole
run from a clean checkout has been made at the new pitch. Until release 1.1
passes, the released design is release 1.0 below, built from commit `4fb90e0`
(tag `v1.0`), whose layouts are those of run w03. The rest of this page
describes release 1.0.

The RTL is frozen at commit `f77a9d2` (run record `runs/rtl_freeze.rst`).

Run w03 is a whole `make signoff` from a fresh clone (every layout stage on
commit `be27637`, the cluster's sign-off with the pending list of `8383591`;
`runs/w03_whole_signoff.rst`). Both levels give **SIGNOFF PASS**: the
partition (27 checks) and the cluster (28 checks, with routing, DRC and LVS
clean on the final database). Every project script passes except
`make metrics-partition`, which fails on the listed outline ratio alone.
The release runs (`signoff run --release`) give SIGNOFF PASS at both levels
with the lock compared. Because a script fails, the design is **not signed off**: one target of the
specification's floorplan, the partition's outline ratio, stays open and
listed in `signoff/pending`. Release 1.0 (below) hands the design off from
these layouts with that miss stated. The figures below come from the runs
named beside them (the benches from `f77a9d2`).

## Release 1.0

Release 1.0 is the tag `v1.0`. Its layouts are those of run w03 (built on
`be27637`), and its hand-off views are the 26 files that
`HANDOFF_RUN=w03 make handoff` collected with their manifest (commit
`feef33f`); every LEF and Liberty view in it loads. The design is **not signed
off**, because the partition's outline ratio misses the specification's
floorplan goal. Every other target in the table below is met.

| Item | Verdict | Run |
|---|---|---|
| `signoff run signoff/partition.toml` | SIGNOFF PASS, 27 checks | w03 |
| `signoff run signoff/partition.toml --release` | SIGNOFF PASS, 29 checks, lock compared | w03-release, on `30fd414` |
| `signoff run signoff/cluster.toml` | SIGNOFF PASS, 28 checks | w03 |
| `signoff run signoff/cluster.toml --release` | SIGNOFF PASS, 30 checks, lock compared | w03-release, on `b30d37f` |
| `make flat-timing`, scan shift, `make xcheck`, `make bist-netlist` and its bad case, IR maps, `make metrics-cluster` | pass | w03 |
| `make metrics-partition` | FAIL on the outline ratio alone | w03 |

What stays open, with its figure and cause:

- The partition's outline is 138.024 x 88.020 um, 1.568:1 against about
  1.4:1 (run p01, the same outline in w03). The 50 um bump period fixes the
  partition pitch at 150 x 100 um and the channels at 12 um or less, and a
  1.4:1 outline inside that pitch leaves 1.7 um between the rows. The trade is
  tabulated in `doc/specification.rst` (Floorplan).
- The cluster's clock taps arrive up to 310 ps before the partitions'
  internal clock, and delay chains of up to 17 buffers even them out. Their
  unshared delay costs hold repair 3,198, 2,449 and 782 buffers in the three
  repair stages of w03. A trunk that feeds the partitions ahead of the taps
  would shorten the chains, and is an architecture change that is not started.
- The routed clock trim aims at the median group, and a group without a delay
  chain cannot be made earlier, so one group stays 15.3 ps late in w03. Flat
  timing and both sign-off runs pass with it.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition latency, last band word to last result beat | 14 cycles | 13 | partition bench, `+test=workload` |
| Partition throughput, first to last result | 3,875 MACs / 1,000 cycles | 4,014 | partition bench, `+test=workload` |
| Cluster latency, port to port, equal for all copies | 20 cycles | 17 for every copy | cluster bench, `+test=workload` |
| Cluster throughput | 31,000 MACs / 1,000 cycles | 32,109 | cluster bench, `+test=workload` |
| Partition setup, extracted, SS, func | 0 | +63.9 ps | w03 (equal in w01 and w02) |
| Partition hold, extracted, FF | 0 | +5.4 ps | w03 |
| Partition static IR drop at 1.25 x the workload | 0.4% a rail | 0.272% VDD, 0.243% VSS | w03 (`make ir-maps-partition`) |
| Partition power, workload window | | 25.3 mW (13.6 mW of it the memories in p03) | w03, p03 |
| Cluster setup, extracted, SS, func | 0 | +21.7 ps | w03 |
| Cluster hold, extracted | 0 | +2.5 ps | w03 |
| Flat timing across the hierarchy, func and shift | setup and hold 0 | setup +21.7 ps SS; hold +14.3 ps SS, +3.7 ps FF | w03 (`make flat-timing`) |
| Cluster static IR drop at 1.25 x the workload | 2.0% a rail | 1.457% VDD, 1.410% VSS; copies within 0.138 mV | w03 (`make ir-maps-cluster`) |
| Cluster power, workload window | | 223.2 mW (202.3 mW of it the eight partitions at 25.29 mW each) | w03 |
| SLVT share of cells | at most 32% | partition 0% of 32,048, cluster 7.85% of 31,872 | w03 (`make metrics-*`) |
| Partition outline | about 1.4:1 | 138.0 x 88.0 um, 1.57:1 | p01 (open) |
| Partition starting utilization | 53% | 52.45% | w03 (`make metrics-partition`) |
| Cluster outline | about 2.5:1 | 650 x 260 um, 2.50:1 | w03 |
| Channels between partitions | at most 12 um | 11.976 and 11.964 um | w03 (`make metrics-cluster`) |
| Port registers' clock from their mean, cluster | 30 ps, the tree's own target | west 13.1 ps, east 7.9 ps, north 10.7 ps, pclk 2.2 ps; c08 35.0 ps | w03 (`make metrics-cluster`) |
| Memory test on the final netlists | all 72 memories | all 72 pass, 1,326 `clk` and 148 `pclk` cycles from the start write | w03 (`make bist-netlist`) |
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
- the cluster through routing, repair and GDS with the top grid of 1.5 um M8
  and M9 straps every 5 um a net, and a whole `signoff run
  signoff/cluster.toml` that gives SIGNOFF PASS (run w03: 28 checks passed,
  DRC with no class of marker beyond a stock block's);
- one whole `make signoff` from a clean checkout (run w03, 5 h 41 min with
  other runs beside it): SIGNOFF PASS at both levels and every project
  script passing but the listed outline ratio;
- hold and setup across the hierarchy, by a hold budget at the partition
  boundary in the cluster's repair (`doc/specification.rst`, Boundary hold
  budget); `make flat-timing` passes in both modes at SS and FF (run w03);
- the clock at the cluster's port registers, by a balance of the taps, a
  second trim on the legalized delay chains, clock cells held in place after
  the tree stage and a trim on the routed wires: every group within 13.1 ps of the mean against 30 ps (run w03);
- the memory test over APB on the routed netlists of both levels
  (`make bist-netlist`, with its stuck-bit bad case);
- the landing checks (`make test`, 14 steps), which pass on a fresh clone of
  `8383591` with an empty home folder in 28 minutes (beside the run w03);
- the hand-off views with a manifest of run and commit (`make handoff`),
  each LEF and Liberty view loaded once;
- the release runs (`signoff run --release`) at both levels, SIGNOFF PASS
  with the lock compared (run w03-release);
- the project's own checks, each seen to fail on its bad input: the four-state
  reset check, the scan shift simulation at both levels (the w03 netlists: nine
  chains of 4,364 to 4,404 flops, and 83), flat timing across the hierarchy
  with the per-copy stage count, the layout metrics, the IR maps and the
  memory test on the netlists.

Open:

- The partition's ratio is 1.57:1 against about 1.4:1. The bump pitch fixes
  the array at 150 x 100 um and the channels at 12 um or less; the trade is
  tabulated in `doc/specification.rst` (Floorplan).
- The cluster's taps arrive up to 310 ps before the partitions' internal
  clock and are evened out by delay chains of up to 17 buffers. Their
  unshared delay costs hold repair about 6,400 buffers over three stages in
  w03 (3,198, 2,449 and 782). A trunk that feeds the partitions ahead of the
  taps would shorten the chains; it is an architecture change and is not
  started.
- The routed clock trim aims at the median group, and a partition's group
  without a delay chain cannot be made earlier: one group stayed 15.3 ps
  late in w03 (`runs/w03_whole_signoff.rst`, The clock groups). Flat timing
  and sign-off pass with it.
- The cluster's timing views carry no OCV and one clock to output for each
  arc, so they read the ports better than flat timing (table in
  `doc/integration.rst`, Views).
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
| `make handoff` | collects GDS, LEF, Liberty, netlist, SPEF, SDC and IR maps in `build/handoff/` with a manifest, after `make signoff` (`HANDOFF_RUN=name`) |
| `make bist-netlist` | the memory test over APB on the routed netlists of both levels |
| `make model-check` | the reference model's self-test and the check of the committed cases |
| `make bench` | `signoff` lock, design and bench at both levels |
| `make partition-gds partition-abstract` | the partition to GDS, and its LEF and Liberty views |
| `make cluster-gds` | the cluster to GDS |
| `make cluster-eco` | the repair on the routed cluster, part of `make cluster-gds` |
| `make check-floorplan`, `make cluster-check` | the floorplan and scan targets on a placed database |
| `make cluster-sources`, `make cluster-sources-bad` | the bump feed points for sign-off and the per-copy table of bump phases and feed points, and its bad case |
| `make cluster-check-bad` | the cluster's floorplan check with the clock slot narrowed, which must fail |
| `make port-arcs`, `make cluster-views-bad` | the cluster's early and late timing views against flat timing of the same layout, and the bad case of views written the 1.0 way |
| `make xcheck`, `make scan-shift`, `make scan-shift-cluster` | the four-state reset check and the scan shift simulations |
| `make flat-timing` | timing across the hierarchy at SS and FF in both modes, and the stage count of each copy |
| `make metrics-partition`, `make metrics-cluster` | SLVT share, utilization, outline, channels and port register clocks |
| `make ir-maps-partition`, `make ir-maps-cluster` | static IR maps of both nets from a sign-off run |
| `make cluster-ir-moved` | sign-off's IR check on the routed cluster with the bump array moved (`BUMPS_MOVE_X`, `BUMPS_MOVE_Y` in um) |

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
