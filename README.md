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

The routed cluster (run w08), 650 x 260 um. The eight partitions stand in four
columns and two rows at a pitch of 140 x 100 um, with their nine memories each
on the west half, and the top's registers fill the strips and the channels
between them. The partition's own picture is in
`doc/images/partition_routed.png`.

## Status

Release 1.1 is signed off. It is the tag `v1.1` (commit `5204050`), and its
layouts are those of run w08, a whole `make signoff` from a fresh clone of
commit `ee6dbb3` (`runs/w08_whole_signoff.rst`). Every figure of release 1.1
in this README comes from w08 unless another run is named, and no file that
builds the design has changed between `ee6dbb3` and the tag.

Release 1.1.1 (tag `v1.1.1`) corrects the documents alone. The interface now
gives the refusal of APB accesses after both resets as ending at the later of
two bounds, and the integration notes name the `cluster-check` miss below. No
file that builds the design has changed since `v1.1`, so the figures of w08
stand for it.

In w08 both levels give **SIGNOFF PASS** (partition 27 checks, cluster 28)
and every script of `make signoff` passes, 16 steps of 16. The release runs
(`signoff run --release`) at both levels give SIGNOFF PASS with the lock and
the record compared. The hand-off views of the w08 layout are collected by
`HANDOFF_RUN=w08 make handoff`, and `make port-arcs` passes on them.

One check of the project's own fails on the w08 layout and stands in
`signoff/pending`: `make cluster-check`, which is not part of `make
signoff`, finds one stage register 31.4 um from its partition pin against
the floorplan's rule of 30 um (`u_part2/res_valid`). The rule is a planning
margin for the partition's 389 ps port budget, not a target of the
specification, and that path passes flat timing with 804.3 ps of setup to
spare. Its cause and fix are under Open below.

Release 1.1 moves the partition to the specification's outline of about
1.4:1 on a 140 x 100 um array pitch, inside the same 650 x 260 um cluster,
ports and bump grid. It also derates the setup and hold times of the
memories' inputs by 10%, as the specification asks, where 1.0 derated only
the memories' delays (what changed and why is under Release 1.1 below).

The runs before w08, each with its record in `runs/`: w04 signed off the
partition and failed the cluster's sign-off on two pins over the slew limit,
whose cause (the repair's wire estimate against extraction) is fixed by a
slew margin of 55% in the cluster's repair (`7928b31`, w05). w05 and w06 ended
with their machines before the cluster's sign-off. w07, the first run on the
derated memory checks, missed the partition's hold at FF by 0.5 ps on a scan
input, 15.2 ps below the global route's estimate, and the partition's hold
repair now keeps 25 ps in place of 15 (`ee6dbb3`). w08 ran in two starts on
one build folder, because a whole run takes about six hours on this machine.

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
  query-based scripts (p12, w08).
- The column channels are 10.29 um wide and the row channels 7.66 um. The
  register fences narrow from 3.8 to 3.0 um, so that each column channel keeps
  a slot of 2.32 to 2.38 um in its middle for the clock's drops, taps and
  delay chains (`make cluster-check`, c11 and w08).
- The partition's clock gates share buffers of their own on the register
  tree, at most eight a buffer. The first run at the new outline (p04) had
  hung 49 gates on one tree net and failed clock slew, hold, port skew and IR
  drop on it (p12).
- Each copy stands at its own phase to the chip's bump columns. `make
  cluster-sources` writes a table of each copy's phase, bumps and feed points
  and fails when one differs from the plan; every strap period of the top
  grid divides 140 um, so every copy is fed at the same points (w08).
- The stream registers in each fence take the placer's places in the order of
  their pins, and global route derates M5 to M7 by 10% instead of 25%, which
  took the cluster's global route from 599.7 ps short (c10) to closing (c11).
- The cluster's repair stage judges slew with a margin of 55% in place of
  40%, because extraction reads the long top-level wires up to 1.9 times
  their estimated slew, and two of them failed the limit in w04 (w05). The
  worst pin of w08 reads 232.4 ps against 320 ps.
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

Release 1.1 is from run w08 and release 1.0 from run w03, unless a cell
names another run. The last column names the tool that gives each figure.

| Target | Limit | Release 1.1 (w08) | Release 1.0 (w03) | Measured by |
|---|---|---|---|---|
| Partition latency, last band word to last result beat | 14 cycles | 13 | 13 | partition bench, `+test=workload`, in sign-off |
| Partition throughput, first to last result | 3,875 MACs / 1,000 cycles | 4,014 | 4,014 | partition bench, `+test=workload` |
| Cluster latency, port to port, equal for all copies | 20 cycles | 17 for every copy | 17 for every copy | cluster bench, `+test=workload` |
| Cluster throughput | 31,000 MACs / 1,000 cycles | 32,109 | 32,109 | cluster bench, `+test=workload` |
| Partition setup, extracted, SS, func | 0 | +70.6 ps | +63.9 ps | `signoff run signoff/partition.toml` |
| Partition hold, extracted, FF | 0 | +12.8 ps | +5.4 ps | `signoff run signoff/partition.toml` |
| Memory inputs' setup and hold, with times derated by 10% (55 ps) | 0 | setup +177.1 ps SS, hold +68.5 ps SS and +17.5 ps FF | checked at 50 ps | `runs/excerpts/memory_pins.txt` on the partition's sign-off parasitics |
| Partition static IR drop at the workload's power (3% / 1.25 = 2.4%, split 0.4% partition and 2.0% top) | 0.4% a rail | 0.217% VDD, 0.318% VSS | 0.272% VDD, 0.243% VSS | sign-off, `make ir-maps-partition` |
| Partition power, workload window | | 25.65 mW | 25.3 mW (13.6 mW of it the memories in p03) | sign-off |
| Cluster setup, extracted, SS, func | 0 | +21.9 ps | +21.7 ps | `signoff run signoff/cluster.toml` |
| Cluster hold, extracted | 0 | +7.7 ps at FF | +2.5 ps | `signoff run signoff/cluster.toml` |
| Cluster slew, every pin, SS, TT and FF | 320 ps | 232.4 ps at worst (SS) | within the limit | `signoff run signoff/cluster.toml` |
| Flat timing across the hierarchy, func and shift | setup and hold 0 | setup +18.6 ps SS; hold +18.5 ps SS, +7.7 ps FF | setup +21.7 ps SS; hold +14.3 ps SS, +3.7 ps FF | `make flat-timing` |
| Cluster static IR drop at the workload's power (3% / 1.25 = 2.4%, split 0.4% partition and 2.0% top) | 2.0% a rail | 1.652% VDD, 1.640% VSS on the worst copy; copies 10.194 to 11.567 mV (VDD) | 1.457% VDD, 1.410% VSS; copies within 0.138 mV | sign-off, `make ir-maps-cluster` |
| Worst copy's total drop, partition and top | 2.4% a rail | 1.87% VDD, 1.96% VSS | 1.73% VDD, 1.65% VSS | the two rows above |
| Cluster power, workload window | | 226.9 mW | 223.2 mW (202.3 mW of it the eight partitions at 25.29 mW each) | sign-off |
| SLVT share of cells | at most 32% | partition 0% of 34,082, cluster 7.36% of 33,796 | partition 0% of 32,048, cluster 7.85% of 31,872 | `make metrics-*` |
| Partition outline | about 1.4:1 | 129.7 x 92.3 um, 1.405:1 | 138.0 x 88.0 um, 1.57:1 (FAIL, p01) | `make metrics-partition` |
| Partition starting utilization | 53% | 53.20% | 52.45% | `make metrics-partition` |
| Cluster outline | about 2.5:1 | 650 x 260 um, 2.50:1 | 650 x 260 um, 2.50:1 | `make metrics-cluster` |
| Channels between partitions | at most 12 um | 10.260 to 10.308 and 7.644 um | 11.976 and 11.964 um | `make metrics-cluster` |
| Port registers' clock from their mean, cluster | 30 ps, the tree's own target | west 18.4 ps, east 16.1 ps, north 15.5 ps, pclk 2.7 ps | west 13.1 ps, east 7.9 ps, north 10.7 ps, pclk 2.2 ps | `make metrics-cluster` |
| Scan shift through every chain, final netlists | every chain | partition 8 chains of 464 to 467 flops; cluster 9 chains of 4,380 to 4,404 and 83 | 9 chains of 4,364 to 4,404 and 83 | `make scan-shift`, `make scan-shift-cluster` |
| Memory test on the final netlists | all 72 memories | all 72 pass, 1,326 `clk` and 148 `pclk` cycles from the start write | all 72 pass, the same cycles | `make bist-netlist` |
| Mutants, partition | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off, `mutants` |
| Mutants, cluster | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off, `mutants` |
| Coverage, both levels | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off, `coverage` |

Figures that rest on the memories' typical-only timing view, the abstract of
the partition at the top, or the specification's assumed 1.5 mW a memory are
estimates in that sense.

## What is closed and what is open

Closed, each with the run that shows it:

- the specification, interfaces, integration notes and design review (`doc/`),
  with every review finding fixed or answered;
- the bit-exact reference model and its cases;
- the RTL of both levels, frozen, and both benches, whose runs all pass (the
  bench is locked since release 1.0);
- the mutant and coverage bars at both levels (w08);
- the partition at the specification's outline through routing and GDS, with
  its abstract and timing views, and `signoff run signoff/partition.toml`
  giving SIGNOFF PASS in both modes on the derated memory checks (w08);
- the cluster through routing, repair and GDS with the top grid of 1.5 um M8
  and M9 straps every 5 um a net, and `signoff run signoff/cluster.toml`
  giving SIGNOFF PASS with 28 checks, DRC with no class of marker beyond a
  stock block's (w08);
- one whole `make signoff` from a clean checkout with SIGNOFF PASS at both
  levels and every project script passing, 16 steps of 16 (w08, in two
  starts on one build folder);
- the release runs at both levels, SIGNOFF PASS with the lock and the record
  compared (w08, from the work tree with the run's record);
- hold and setup across the hierarchy, by a hold budget at the partition
  boundary in the cluster's repair (`doc/specification.rst`, Boundary hold
  budget): `make flat-timing` passes in both modes at SS and FF (w08);
- the clock at the cluster's port registers, by a balance of the taps, a
  second trim on the legalized delay chains, clock cells held in place after
  the tree stage and a trim on the routed wires: every group within 18.4 ps
  of the mean against 30 ps (w08);
- the static IR drop of each copy against the shared limit, with the maps
  `doc/images/cluster_ir_vdd.png`, `cluster_ir_vss.png`,
  `partition_ir_vdd.png` and `partition_ir_vss.png` (w08);
- the memory test over APB on the routed netlists of both levels
  (`make bist-netlist`, with its stuck-bit bad case, w08);
- the hand-off views with a manifest of run and commit (`HANDOFF_RUN=w08 make
  handoff`, 33 files, every LEF, Liberty and SDC file loaded), the early and
  late timing views held to flat timing by `make port-arcs` (16,626 arcs),
  and the bad case of views written the 1.0 way refused by `make
  cluster-views-bad` (w08 layout);
- the landing checks (`make test`, 14 steps), which pass on a fresh clone of
  the tag `v1.1` with an empty home folder in about 12 minutes when nothing
  else runs beside them;
- the project's own checks, each seen to fail on its bad input: the four-state
  reset check, the scan shift simulation at both levels, flat timing across
  the hierarchy with the per-copy stage count, the layout metrics, the IR
  maps, the bump table and the memory test on the netlists.

Open, none of them a target of the specification:

- `make cluster-check` fails `register_reach` on w08's placement: the stage
  register of `u_part2/res_valid` stands 31.4 um from the pin against 30 um
  (c11: 23.8 um at worst). The register reads the pin through an AND3, and
  `flow/cluster/stage_order.tcl` follows only buffers and inverters, so it
  leaves that register out of the pin order. Following any single gate there
  changes the layout and waits for the next run (`runs/w08_whole_signoff.rst`,
  The cluster's floorplan check). `make signoff` does not run this check.
- The cluster's taps arrive up to 310 ps before the partitions' internal
  clock and are evened out by delay chains of up to 17 buffers. Their
  unshared delay costs hold repair 3,016, 3,423 and 670 buffers in the tree,
  global-route and repair stages of w08. A trunk that feeds the partitions
  ahead of the taps would shorten the chains; it is an architecture change
  and is not started.
- The routed clock trim aims at the median group, and a partition's group
  without a delay chain cannot be made earlier. In w08 the groups end
  between 2.8 ps early and 8.2 ps late of the target. Flat timing and
  sign-off pass with it.
- The repair stage estimates the long M5 to M7 wires of the cluster at about
  two thirds of their extracted capacitance, and the 55% slew margin makes up
  for that on every net at once, at the cost of about 1,450 more buffers
  than at 40% (run w05). A layer setting matched to extraction would judge
  each wire at its own figure.
- The partition's hold margin of 25 ps covers the difference between the
  global route's estimate and extraction on the scan inputs (15.2 ps in w07)
  at the cost of about 2,800 more hold buffers. Which part of the path
  extraction reads slower than the estimate is not traced.
- Cluster mutant 92 survives: no functional input tells it apart
  (`runs/rtl_freeze.rst`).
- Partition mutants 9 and 19 (first draw) and 90 and 108 (control draw)
  survive the bench, which is locked since release 1.0, so a better test for
  them is not yet written: 9 sticks bit 11 of a schedule ring's first offset,
  19 bit 5 of a job set's count, and 90 and 108 change the issue ring's load
  (w08's sign-off notes). The bars (28 of 30 and 18 of 20 against 26 and
  14) are met.
- An APB master that drops an access before `pready` and starts the next
  setup phase in the following cycle, with `psel` still high, can get the
  dropped access's `prdata` and `pslverr` for the new access while the new
  write still takes effect. A scratch simulation of the RTL shows it when the
  dropped access's acknowledge rises in the last `pclk` cycle before the
  drop. The interface forbids that master (`doc/interface.rst`, APB
  registers); the RTL is frozen and not changed for it, and the bench, which
  is locked, has no test of it.
- The DRC deck runs on 338 of the cluster's 1,690 windows in each sign-off
  run, drawn by the tool, so the whole die is not checked in one run.

## Using the repository

You need the tools of the EDA image: OpenROAD-flow-scripts with OpenROAD and
Yosys, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and
the installed sign-off command `signoff`, which judges every level. Nothing
else is fetched.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`) |
| `make signoff` | both levels from the sources to GDS, both sign-off runs and the project's own scripts, about five hours on 15 cores of the machine of runs w03 to w05, about six hours on that of w07 and w08 (w08: 6 h 1 min of work), and over twice that on the machine of w06; a run that is stopped is taken on from its last saved stage by running it again |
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
