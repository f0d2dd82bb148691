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

The routed cluster (run w04), 650 x 260 um. The eight partitions stand in four
columns and two rows at a pitch of 140 x 100 um, with their nine memories each
on the west half, and the top's registers fill the strips and the channels
between them. The partition's own picture is in
`doc/images/partition_routed.png`.

## Status

Release 1.1 is in progress on `main` and is not released: the released design
is still release 1.0 (below), built from commit `4fb90e0` (tag `v1.0`), whose
layouts are those of run w03.

Release 1.1 moves the partition to the specification's outline of about 1.4:1
on a 140 x 100 um array pitch, inside the same 650 x 260 um cluster, ports and
bump grid. It also derates the setup and hold times of the memories' inputs by
10%, as the specification asks, where 1.0 derated only the memories' delays
(what changed and why is under Release 1.1 below).

Its whole `make signoff` is run w08, from a fresh clone of `ee6dbb3`
(`runs/w08_whole_signoff.rst`). The partition gives **SIGNOFF PASS** (27
checks) and every partition script passes: 129.708 x 92.340 um, 1.405:1,
53.20% starting utilization, setup +70.6 ps at SS, hold +12.8 ps at FF, the
memories' inputs at +17.48 ps of hold at FF against their derated 55 ps hold
time, IR drop 0.217% VDD and 0.318% VSS. Its release run (`signoff run
signoff/partition.toml --release`) gives SIGNOFF PASS with 29 checks, the
lock and the record compared (w08). The cluster's layout reached its routed
repair, with no router marker left, and the run was stopped before the
cluster's GDS and sign-off, so the cluster is not signed off on this release
yet, and its figures in the table below are those of run w04. `make signoff`
on the same build folder takes it on from the final stage.

The runs before w08, each with its record in `runs/`: w04 signed off the
partition and failed the cluster's sign-off on two pins over the slew limit,
whose cause (the repair's wire estimate against extraction) is fixed by a
slew margin of 55% in the cluster's repair (`7928b31`, w05). w05 and w06 ended
with their machines before the cluster's sign-off. w07, the first run on the
derated memory checks, missed the partition's hold at FF by 0.5 ps on a scan
input, 15.2 ps below the global route's estimate, and the partition's hold
repair now keeps 25 ps in place of 15 (`ee6dbb3`).

## Release 1.1

Release 1.1 moves the partition to the specification's outline. In release
1.0 the array pitch was tied to the 50 um bump period, 150 x 100 um, and no
outline of about 1.4:1 at 53% starting utilization fits that pitch with
channels of at most 12 um, so the partition was built at 1.568:1 and `make
metrics-partition` failed. Release 1.1 builds the array at 140 x 100 um
inside the same 650 x 260 um cluster, ports, layers and bump grid, and gives
up equal bumps over every copy instead (the trade is tabulated under
Floorplan in `doc/specification.rst`). The RTL, the clocking and the scan
chains are those of 1.0.

What changed, with the run that shows it:

- The partition is 129.708 x 92.340 um (1.405:1) at 53.20% starting
  utilization, with its macros, pins and grid placed again by the same
  query-based scripts (p12, w04).
- The column channels are 10.29 um wide and the row channels 7.66 um. The
  register fences narrow from 3.8 to 3.0 um, so that each column channel keeps
  a slot of 2.32 to 2.38 um in its middle for the clock's drops, taps and
  delay chains (`make cluster-check`, c11 and w04).
- The partition's clock gates share buffers of their own on the register
  tree, at most eight a buffer. The first run at the new outline (p04) had
  hung 49 gates on one tree net and failed clock slew, hold, port skew and IR
  drop on it (p12).
- Each copy stands at its own phase to the chip's bump columns. `make
  cluster-sources` writes a table of each copy's phase, bumps and feed points
  and fails when one differs from the plan; every strap period of the top
  grid divides 140 um, so every copy is fed at the same points (w04).
- The stream registers in each fence take the placer's places in the order of
  their pins, and global route derates M5 to M7 by 10% instead of 25%, which
  took the cluster's global route from 599.7 ps short (c10) to closing (c11).
- The cluster's repair stage judges slew with a margin of 55% in place of
  40%, because extraction reads the long top-level wires up to 1.9 times
  their estimated slew, and two of them failed the limit in w04 (w05).
- The memories' setup and hold times are derated by 10% at every corner in
  both modes at both levels, besides their delays (`set_timing_derate
  -cell_check`, with 1.10 on the early side too, since a hold check grows
  with a derate above 1). In 1.0 the checks read 50 ps where the
  specification asks for 55 ps (w07, w08).
- The partition's hold repair keeps 25 ps in place of 15, because extraction
  read a scan input's hold 15.2 ps below the global route's estimate (w07).
  It inserts about 5,700 hold buffers in place of 2,900, and the partition
  has 34,082 cells in place of 31,262 (w08).
- The cluster's timing views come as an early and a late view at each
  corner, each from its own analysis with the constraints' 5% OCV, and
  `make port-arcs` fails when a view reads better than flat timing of the same
  layout by more than 1 ps. The 1.0 views read up to 70.6 ps better
  (w03-views). `make handoff` also hands off constraints for each corner and
  mode that read without the sign-off tool's files.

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

The figures of release 1.0 (with the runs named in the fourth column) and of
release 1.1 so far: the partition from run w08, the cluster from run w04, the
last whole run that reached the cluster's sign-off. Neither is signed off.

| Target | Limit | Release 1.0 | Run | 1.1 in progress (partition w08, cluster w04) |
|---|---|---|---|---|
| Partition latency, last band word to last result beat | 14 cycles | 13 | partition bench, `+test=workload` | 13 (w08's sign-off bench) |
| Partition throughput, first to last result | 3,875 MACs / 1,000 cycles | 4,014 | partition bench, `+test=workload` | 4,014 |
| Cluster latency, port to port, equal for all copies | 20 cycles | 17 for every copy | cluster bench, `+test=workload` | 17 for every copy |
| Cluster throughput | 31,000 MACs / 1,000 cycles | 32,109 | cluster bench, `+test=workload` | 32,109 |
| Partition setup, extracted, SS, func | 0 | +63.9 ps | w03 (equal in w01 and w02) | +70.6 ps |
| Partition hold, extracted, FF | 0 | +5.4 ps | w03 | +12.8 ps |
| Memory inputs' setup and hold, with times derated by 10% (55 ps) | 0 | checked at 50 ps | w03 | setup +177.1 ps SS, hold +68.5 ps SS and +17.5 ps FF (`runs/excerpts/memory_pins.txt`) |
| Partition static IR drop at the workload's power (3% / 1.25 = 2.4%, split 0.4% partition and 2.0% top) | 0.4% a rail | 0.272% VDD, 0.243% VSS | w03 (`make ir-maps-partition`) | 0.217% VDD, 0.318% VSS |
| Partition power, workload window | | 25.3 mW (13.6 mW of it the memories in p03) | w03, p03 | 25.65 mW |
| Cluster setup, extracted, SS, func | 0 | +21.7 ps | w03 | +36.6 ps |
| Cluster hold, extracted | 0 | +2.5 ps | w03 | +2.9 ps |
| Cluster slew, every pin, SS, TT and FF | 320 ps | within the limit | w03 | 2 pins over at SS, by 36.1 and 16.1 ps (FAIL) |
| Flat timing across the hierarchy, func and shift | setup and hold 0 | setup +21.7 ps SS; hold +14.3 ps SS, +3.7 ps FF | w03 (`make flat-timing`) | setup +25.7 ps SS; hold +18.6 ps SS, +1.0 ps FF |
| Cluster static IR drop at the workload's power (3% / 1.25 = 2.4%, split 0.4% partition and 2.0% top) | 2.0% a rail | 1.457% VDD, 1.410% VSS; copies within 0.138 mV | w03 (`make ir-maps-cluster`) | 1.628% VDD, 1.616% VSS on the worst copy; copies 10.045 to 11.397 mV (VDD) |
| Cluster power, workload window | | 223.2 mW (202.3 mW of it the eight partitions at 25.29 mW each) | w03 | 223.5 mW |
| SLVT share of cells | at most 32% | partition 0% of 32,048, cluster 7.85% of 31,872 | w03 (`make metrics-*`) | partition 0% of 34,082, cluster 7.87% of 31,874 (w04) |
| Partition outline | about 1.4:1 | 138.0 x 88.0 um, 1.57:1 | p01 (open) | 129.7 x 92.3 um, 1.405:1 |
| Partition starting utilization | 53% | 52.45% | w03 (`make metrics-partition`) | 53.20% |
| Cluster outline | about 2.5:1 | 650 x 260 um, 2.50:1 | w03 | 650 x 260 um, 2.50:1 |
| Channels between partitions | at most 12 um | 11.976 and 11.964 um | w03 (`make metrics-cluster`) | 10.260 to 10.308 and 7.644 um |
| Port registers' clock from their mean, cluster | 30 ps, the tree's own target | west 13.1 ps, east 7.9 ps, north 10.7 ps, pclk 2.2 ps; c08 35.0 ps | w03 (`make metrics-cluster`) | west 9.1 ps, east 9.7 ps, north 10.3 ps, pclk 2.4 ps |
| Memory test on the final netlists | all 72 memories | all 72 pass, 1,326 `clk` and 148 `pclk` cycles from the start write | w03 (`make bist-netlist`) | all 72 pass, 1,326 `clk` and 148 `pclk` cycles |
| Mutants, partition | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff --only mutants` | 28 of 30, 18 of 20 |
| Mutants, cluster | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | `signoff --only mutants` | 30 of 30, 19 of 20 |
| Coverage, both levels | 90% of lines and branches | 100% and 100% | `signoff --only coverage` | 100% and 100% |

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

- Release 1.1 is not signed off yet. The partition is signed off at the new
  outline on the derated memory checks (w08). The cluster's sign-off on the
  55% slew margin and the derated checks is run w08, stopped before it, and the
  cluster's release run, the port-arc check on the new layout and `make
  handoff` follow it. Release 1.0 keeps its partition at 1.57:1 and its
  memory checks at 50 ps.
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
- The repair stage estimates the long M5 to M7 wires of the cluster at about
  two thirds of their extracted capacitance, and the 55% slew margin makes up
  for that on every net at once, at the cost of about 1,450 more buffers
  than in w04 (run w05). A layer setting matched to extraction would judge
  each wire at its own figure.
- Cluster mutant 92 survives: no functional input tells it apart
  (`runs/rtl_freeze.rst`).
- Partition mutants 9 and 19 (first draw) and 90 and 108 (control draw)
  survive the bench, which is locked since release 1.0, so a better test for
  them is not yet written: 9 sticks bit 11 of a schedule ring's first offset,
  19 bit 5 of a job set's count, and 90 and 108 change the issue ring's load
  (run w04's sign-off notes). The bars (28 of 30 and 18 of 20 against 26 and
  14) are met.
- An APB master that drops an access before `pready` and starts the next
  setup phase in the following cycle, with `psel` still high, can get the
  dropped access's `prdata` and `pslverr` for the new access while the new
  write still takes effect. A scratch simulation of the RTL shows it when the
  dropped access's acknowledge rises in the last `pclk` cycle before the
  drop. The interface forbids that master (`doc/interface.rst`, APB
  registers); the RTL is frozen and not changed for it, and the bench, which
  is locked, has no test of it.

## Using the repository

You need the tools of the EDA image: OpenROAD-flow-scripts with OpenROAD and
Yosys, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and
the installed sign-off command `signoff`, which judges every level. Nothing
else is fetched.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`) |
| `make signoff` | both levels from the sources to GDS, both sign-off runs and the project's own scripts, about five hours on 15 cores of the machine of runs w03 to w05, about 6.5 hours on that of w07 and w08, and over twice that on the machine of w06; a run that is stopped is taken on from its last saved stage by running it again |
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
