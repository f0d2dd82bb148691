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
138.0 x 88.0 um. The band SRAM and the eight
window banks stand on the west half with their pin edges facing short channels,
the crossbar routes through the centre band, and the lanes fill the east half.

## Targets and results

The bench figures come from commit `2750a4a`, the RTL as landed, and the
partition's layout figures from run p03 on that RTL. Every flow figure names its
run, recorded in `runs/`. The partition gives SIGNOFF PASS (p03). The cluster
is not signed off: the open items are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition latency, last band word to last result beat | 14 cycles | 13 | partition bench, `+test=workload` |
| Partition throughput, first to last result | 3,875 MACs / 1,000 cycles | 4,014 | partition bench, `+test=workload` |
| Cluster latency, port to port, equal for all copies | 20 cycles | 17 for every copy | cluster bench, `+test=workload` |
| Cluster throughput | 31,000 MACs / 1,000 cycles | 32,111 | cluster bench, `+test=workload` |
| Partition placed setup, SS, func | WNS no worse than -56 ps | +63.0 ps | p01 |
| Partition setup, extracted, SS, func | 0 | +61.3 ps | p03 |
| Partition hold, extracted, FF | 0 | +6.3 ps | p03 |
| Partition static IR drop at the workload | 0.4% a rail | 0.313% (2.19 mV) | p03 |
| Partition power, workload window | | 25.3 mW, 13.6 mW of it the memories | p03 |
| SLVT share of cells | at most 32% | 0% | p01 |
| Partition outline | about 1.4:1 | 138.0 x 88.0 um, 1.57:1 | p01 (open) |
| Partition starting utilization | 53% | 51.9% | p01 |
| Cluster outline | about 2.5:1, channels at most 12 um | 650 x 260 um, channels 11.98 and 11.96 um | c05 |
| Cluster setup at global route, SS | 0 | -409 ps | c05 (open) |
| Mutants, partition | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff --only mutants` |
| Mutants, cluster | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `signoff --only mutants` |
| Coverage, both levels | 90% of lines and branches | 100% and 100% | `signoff --only coverage` |

## What is closed and what is open

Closed:

- the specification, interfaces, integration notes and design review (`doc/`),
  with every review finding fixed or answered;
- the bit-exact reference model and its cases;
- the RTL of both levels, and both benches, whose runs all pass on the RTL;
- the mutant and coverage bars at both levels;
- the partition through routing and GDS, with its abstract and timing views:
  a whole `signoff run signoff/partition.toml` gives SIGNOFF PASS in both
  modes (run p03, recorded in `runs/signoff.csv`);
- the four-state reset check and the scan shift simulation, each seen to fail
  on its bad input.

Open:

- The partition's ratio is 1.57:1 against about 1.4:1. The bump pitch fixes
  the array at 150 x 100 um and the channels at 12 um or less, and the
  partition came out smaller than planned; `doc/specification.rst` derives it.
- The cluster: global route has no overflow, but setup misses by 409 ps on the
  register broadcast to the farthest partition, hold is -40 ps after the tree,
  and detailed routing, GDS, its sign-off run, flat timing across the
  hierarchy, IR maps and the memory test on the final netlist are not done.
- The hand-off views target (GDS, LEF, Liberty, netlist, SPEF, SDC of the
  cluster), `make signoff` over both levels, the SLVT share script and RTL
  freeze are not done.

## Using the repository

You need the tools of the EDA image: OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
installed sign-off command `signoff`, which judges every level. Nothing else is
fetched.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`), about 30 minutes on 15 cores |
| `make model-check` | the reference model's self-test and the check of the committed cases |
| `make bench` | `signoff` lock, design and bench at both levels |
| `make partition-ci` | the partition flow through global placement, with its checks |
| `make partition-gds partition-abstract` | the partition to GDS, and its LEF and Liberty views |
| `make cluster-place`, `make cluster-cts` | the cluster flow through placement and clock tree |
| `make check-floorplan`, `make cluster-check` | the floorplan and scan targets on a placed database |
| `make xcheck`, `make scan-shift` | the four-state reset check and the scan shift simulation |

`build/` holds every generated file, and every stage rebuilds when the content
of its inputs changes. Link `build` to a folder of your choice before the first
run if you want the results elsewhere.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interfaces, integration notes, design review |
| `rtl/` | SystemVerilog of the partition, the cluster top and the wrappers |
| `tb/` | the self-checking benches of both levels and the memory model |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases and the bad inputs of the checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | the flow library and the scripts of each level |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each run that decided something |
