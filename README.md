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
The cluster, rebuilt from synthesis with its denser top grid and with the
repair stage in the chain to GDS (run c08, flow at commit `c0da823`), gives
SIGNOFF PASS in a whole `signoff run signoff/cluster.toml`. The design is
**not signed off**, because three of the project's own checks still fail:
flat timing across the hierarchy (hold), the clock skew at the cluster's port
registers and the partition's outline ratio (see "What is open"). The figures
below come from the runs named beside them (the benches from `f77a9d2`).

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
| Cluster setup, extracted, SS, func | 0 | +43.1 ps (+139.4 TT, +192.8 FF) | c08 |
| Cluster hold, extracted, FF | 0 | +0.2 ps (+4.3 SS, +5.1 TT) | c08 |
| Flat timing across the hierarchy, func | setup and hold 0 | SS setup +43.2 ps, hold -6.9 ps (7 endpoints); FF hold -13.4 ps (44 endpoints) (open) | c08 with p03 (`make flat-timing`) |
| Cluster static IR drop at 1.25 x the workload | 2.0% a rail | 1.458% VDD, 1.412% VSS at 223 mW; copies within 0.14 mV | c08 |
| Cluster power, workload window | | 223.0 mW, 202.6 mW of it the eight partitions | c08 |
| SLVT share of cells | at most 32% | partition 0%, cluster 7.80% of 31,486 | p03, c08 (`make metrics-*`) |
| Partition outline | about 1.4:1 | 138.0 x 88.0 um, 1.57:1 | p01 (open) |
| Partition starting utilization | 53% | 52.5% | p01 (`make metrics-partition`) |
| Cluster outline | about 2.5:1 | 650 x 260 um, 2.50:1 | c08 |
| Channels between partitions | at most 12 um | 11.976 and 11.964 um | c08 (`make metrics-cluster`) |
| Port registers' clock from their mean, cluster | 30 ps, the tree's own target | west 18.5 ps, east 35.0 ps, north 34.2 ps (open) | c08 (`make metrics-cluster`) |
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
- the cluster through routing, repair and GDS (c08), with the top grid of
  1.5 um M8 and M9 straps every 5 um a net, and a whole
  `signoff run signoff/cluster.toml` that gives SIGNOFF PASS in both modes (29 checks passed);
  its DRC found no class of marker beyond a stock block's;
- the landing checks (`make test`, 14 steps), which pass on a fresh clone of
  `aed9244` with an empty home folder in 12 minutes;
- the hand-off views (`make handoff` after c08: GDS, LEF, Liberty at three
  corners, netlists, SPEF, SDC and IR maps of both levels, 26 files);
- the project's own checks, each seen to fail on its bad input: the four-state
  reset check, the scan shift simulation at both levels (the cluster's final
  netlist of c08: nine chains of 4,380 to 4,404 flops, and 83), flat timing
  across the hierarchy with the per-copy stage count, the layout metrics and
  the IR maps.

Open:

- Flat timing across the hierarchy on c08 with p03 (`make flat-timing`)
  passes setup at SS (+43.2 ps) and misses hold by 6.9 ps at SS (7 endpoints)
  and by 13.4 ps at FF (44 endpoints, TNS -283.5 ps), the worst on the result
  and status outputs of `u_part6` into the merger's stages beside it. The
  cluster's own sign-off, which times the partitions by their views, reads
  +0.2 ps there. Every copy has the same 2 stages in and 2 out.
- The cluster's port registers are clocked up to 35.0 ps (east) and 34.2 ps
  (north group) from their mean after routing, against the 30 ps that the
  tree was built to (`make metrics-cluster`).
- The partition's ratio is 1.57:1 against about 1.4:1. The bump pitch fixes
  the array at 150 x 100 um and the channels at 12 um or less, and the
  partition came out smaller than planned; `doc/specification.rst` derives it.
- `make signoff` has not been run whole from a clean checkout. The partition
  of p03 and the cluster of c08 were each built by the same make targets from
  committed files, and the cluster from synthesis.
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
| `make cluster-eco` | the repair on the routed cluster, part of `make cluster-gds` |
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
