#!/usr/bin/env python3
# Memory test on the cluster netlist

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
CLUSTER_NETLIST = "build/cluster/results/asap7/spmv_cluster/base/6_final.v"
PARTITION_NETLIST = "build/partition/results/asap7/spmv_partition/base/6_final.v"
MEMORY_MODEL = "tb/models/fakeregfile_128x64.sv"
CLUSTER = "spmv_cluster"
PARTITION = "spmv_partition"
MEMORY = "fakeregfile_128x64"
PARTS = 8
TOP = "bist_netlist_tb"

# Bit of bist_fail for each memory of a partition
MEMORY_BITS = {"u_band/u_staging/u_macro": 0}
MEMORY_BITS.update({f"u_window/g_bank[{bank}].u_bank/u_macro": 1 + bank for bank in range(8)})

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
LIBERTY_FILES = [
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
]
FLAVOURS = ["R", "L", "SL"]
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")


class CannotRun(Exception):
    pass


def say(text):
    print(f"bist_netlist: {text}", flush=True)


# Show a path from the repository, also through the build link
def shown(path):
    build = os.path.realpath(os.path.join(ROOT, "build"))
    path = os.path.abspath(path)
    if path.startswith(build + os.sep):
        return os.path.join("build", os.path.relpath(path, build))
    if path.startswith(ROOT + os.sep):
        return os.path.relpath(path, ROOT)
    return path


# Run a tool into its log, echoing the bench's own lines as they come
def run(command, log, timeout, echo=None):
    say(f"running {os.path.basename(command[0])} (log {shown(log)})")
    start = time.time()
    try:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")

    # Stop the whole group on time-out, since verilator leaves its build to make
    timer = threading.Timer(timeout, os.killpg, (process.pid, signal.SIGKILL))
    timer.start()
    lines = []
    with open(log, "w") as handle:
        for line in process.stdout:
            handle.write(line)
            lines.append(line)
            if echo and line.startswith(echo):
                print(line, end="", flush=True)
    process.wait()
    timer.cancel()
    if time.time() - start >= timeout:
        raise CannotRun(f"{os.path.basename(command[0])} ran past {timeout} s")
    say(f"{os.path.basename(command[0])} took {time.time() - start:.0f} s")
    return process.returncode, lines


# Read one module of a netlist
# Only the declared names and the instances are kept, which is all that the
# checks and the copy for the simulator need.
def read_netlist(path, module):
    if not os.path.exists(path):
        raise CannotRun(f"missing netlist {path}")
    stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path)))
    say(f"{module}: {shown(path)} ({stamp} UTC)")
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^module\s+%s\b" % module, text, re.M)
    if not header:
        raise CannotRun(f"no module {module} in {path}")
    end = text.find("endmodule", header.start())
    if end < 0:
        raise CannotRun(f"module {module} in {path} has no endmodule")
    body = text[header.start():end]
    declared = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[\d+:\d+\]\s*)?\\?(\S+?)\s*;", body, re.M))
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(", body, re.M):
        if match.group(1) in ("module", "assign"):
            continue
        instances.append((match.group(1), match.group(2).strip().lstrip("\\"),
                          header.start() + match.start(2), header.start() + match.end(2)))
    if not instances:
        raise CannotRun(f"module {module} in {path} has no instances")
    return text, declared, instances


# Copy a netlist for the simulator, renaming instances that share a net's name
# Verilog keeps instances and nets in one name space, while the database
# keeps them apart, so a clock buffer named after its net would stop the
# compiler.
def simulated_copy(path, module, text, declared, instances, work):
    clashes = [item for item in instances if item[1] in declared]
    if not clashes:
        return path
    say(f"{len(clashes)} instances share a net's name, for example {clashes[0][1]}, and are renamed in the copy")
    pieces = []
    position = 0
    for _, name, begin, end in sorted(clashes, key=lambda item: item[2]):
        pieces += [text[position:begin], f"\\{name}__instance "]
        position = end
    pieces.append(text[position:])
    copy = os.path.join(work, os.path.basename(path).replace(".v", f"_{module}.v"))
    with open(copy, "w") as handle:
        handle.write(f"// Generated by scripts/bist_netlist/run.py from {shown(path)}, "
                     "with the instances that share a net's name renamed\n")
        handle.write("".join(pieces))
    return copy


# Check that the netlists hold every memory of the test
def check_netlists(cluster, partition):
    parts = sorted(name for cell, name, _, _ in cluster[2] if cell == PARTITION)
    expected = [f"u_part{p}" for p in range(PARTS)]
    if parts != expected:
        raise CannotRun(f"the cluster netlist has {PARTITION} instances {', '.join(parts) or 'none'}, "
                        f"not {expected[0]} to {expected[-1]}")
    if any(cell == MEMORY for cell, _, _, _ in cluster[2]):
        raise CannotRun(f"the cluster netlist holds a {MEMORY} outside the partitions")
    memories = sorted(name for cell, name, _, _ in partition[2] if cell == MEMORY)
    if memories != sorted(MEMORY_BITS):
        raise CannotRun(f"the partition netlist has memories {', '.join(memories) or 'none'}, "
                        f"not the nine of {', '.join(sorted(MEMORY_BITS))}")
    say(f"{len(memories)} memories in each of {len(parts)} partitions, {len(memories) * len(parts)} in all")


# Copy the kit's cell models for every threshold flavour
# The kit ships models of the R cells only. The L and SL cells have the same
# functions, so each copy only renames the modules.
def cell_models(work):
    kit = os.path.join(PLATFORM, "verilog/stdcell")
    folder = os.path.join(work, "cells")
    os.makedirs(folder, exist_ok=True)
    models = []
    for name in CELL_FILES:
        source = os.path.join(kit, name)
        if not os.path.exists(source):
            raise CannotRun(f"missing cell model {source}")
        with open(source) as handle:
            text = handle.read()
        for flavour in FLAVOURS:
            copy = os.path.join(folder, name.replace(".v", f"_{flavour}.v"))
            with open(copy, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(copy)
    return models


# Write two-state cell models from the kit's Liberty
# The kit's Verilog models rely on primitives and timing checks that
# Verilator does not take. Yosys gives every cell's function but leaves out
# the clock gates, whose state tables it cannot read, so their latch is
# written here.
def liberty_models(work, timeout):
    folder = os.path.join(work, "liberty_cells")
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(folder, "cells.ys")
    with open(script, "w") as handle:
        handle.write("# Generated by scripts/bist_netlist/run.py\n")
        for name in LIBERTY_FILES:
            path = os.path.join(PLATFORM, "lib/NLDM", name)
            if not os.path.exists(path):
                raise CannotRun(f"missing Liberty file {path}")
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write(f"write_verilog -noattr {os.path.join(folder, 'cells.v')}\n")
    code, _ = run(["yosys", "-q", "-s", script], os.path.join(folder, "yosys.log"), timeout)
    if code != 0:
        raise CannotRun("yosys could not write the cell models")
    with open(os.path.join(folder, "cells.v")) as handle:
        text = handle.read()

    # Add the clock gates and the cells without function
    kit = os.path.join(PLATFORM, "verilog/stdcell")
    with open(os.path.join(kit, "asap7sc7p5t_SEQ_RVT_TT_220101.v")) as handle:
        gates = sorted(set(re.findall(r"^module\s+(ICG\w+_ASAP7_75t_R)\b", handle.read(), re.M)))
    if not gates:
        raise CannotRun("no clock gate in the kit's models")
    for gate in gates:
        if not re.search(r"^module\s+%s\b" % gate, text, re.M):
            text += (f"\nmodule {gate} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n"
                     "  reg enable;\n  always @(CLK or ENA or SE)\n    if (!CLK) enable = ENA | SE;\n"
                     "  assign GCLK = CLK & enable;\nendmodule\n")
    with open(os.path.join(kit, "empty.v")) as handle:
        text += "\n" + handle.read()

    models = []
    for flavour in FLAVOURS:
        copy = os.path.join(folder, f"cells_{flavour}.v")
        with open(copy, "w") as handle:
            handle.write("// Generated by scripts/bist_netlist/run.py from the kit's Liberty\n")
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        models.append(copy)
    return models


# Give one memory a stuck bit
# The model is copied under another name, and a wrapper of the model's name
# forces the bit in every write to the chosen word of the chosen instance.
# That cell then reads back its stuck value whatever was written, while the
# other 71 instances run the model unchanged.
def stuck_models(work, model, path, word, bit, value):
    with open(model) as handle:
        text = handle.read()
    text, count = re.subn(r"^module\s+%s\b" % MEMORY, f"module {MEMORY}_cell", text, flags=re.M)
    if count != 1:
        raise CannotRun(f"{model} does not hold exactly one module {MEMORY}")
    copy = os.path.join(work, f"{MEMORY}_cell.sv")
    with open(copy, "w") as handle:
        handle.write(f"// Generated by scripts/bist_netlist/run.py from {shown(model)}, renamed\n")
        handle.write(text)

    target = f"{TOP}.dut.{path.replace('/', '.', 1)}"
    wrapper = os.path.join(work, f"{MEMORY}.sv")
    with open(wrapper, "w") as handle:
        handle.write(f"""// Generated by scripts/bist_netlist/run.py: {MEMORY} with bit {bit} of word {word} stuck at {value} in {path}

module {MEMORY} (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  string instance_path;
  logic stuck;
  logic [63:0] cell_wdata;

  initial begin
    instance_path = $sformatf("%m");
    stuck = instance_path == "{target}";
    if (stuck) $display("BIST stuck bit {bit} of word {word} at {value} in %s", instance_path);
  end

  always_comb begin
    cell_wdata = wdata_in;
    if (stuck && waddr_in == 7'd{word}) cell_wdata[{bit}] = 1'b{value};
  end

  {MEMORY}_cell u_cell (
    .rclk(rclk),
    .ren_in(ren_in),
    .raddr_in(raddr_in),
    .rdata_out(rdata_out),
    .wclk(wclk),
    .wen_in(wen_in),
    .waddr_in(waddr_in),
    .wdata_in(cell_wdata),
    .wmask_in(wmask_in)
  );

endmodule
""")
    return [copy, wrapper]


# Map an instance path to its memory number
def memory_number(path):
    match = re.match(r"^u_part(\d+)/(.+)$", path)
    if not match or int(match.group(1)) >= PARTS or match.group(2) not in MEMORY_BITS:
        raise CannotRun(f"{path} names no memory, for example u_part5/u_window/g_bank[2].u_bank/u_macro")
    return int(match.group(1)) * len(MEMORY_BITS) + MEMORY_BITS[match.group(2)]


# Build the bench and run the test
def simulate(args, work, netlists, models):
    bench = os.path.join(HERE, f"{TOP}.sv")
    if args.simulator == "icarus":
        program = os.path.join(work, f"{TOP}.vvp")
        say("compiling with iverilog")
        command = ["iverilog", "-g2012", "-s", TOP, "-o", program, bench] + netlists + models + cell_models(work)
        code, lines = run(command, os.path.join(work, "iverilog.log"), args.timeout)
        if code != 0:
            # The kit's models draw a "sorry" for their specify blocks, which Icarus ignores
            errors = [line.rstrip() for line in lines
                      if re.search(r":\s*(error|sorry)\b", line) and "ifnone" not in line]
            for line in errors[:10]:
                say(line)
            raise CannotRun("iverilog could not build the bench")
        say("simulating with vvp")
        command = ["vvp", "-n", program]
    else:
        cells = liberty_models(work, args.timeout)
        build = os.path.join(work, "verilator")
        if os.path.exists(build):
            shutil.rmtree(build)
        say("compiling with verilator")
        # Unknown starts become random values, as the sign-off's gate runs take them
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-assign", "unique", "--x-initial", "unique",
                   "--top-module", TOP, "--Mdir", build, "-j", str(args.jobs),
                   bench] + netlists + models + cells
        code, lines = run(command, os.path.join(work, "verilator.log"), args.timeout)
        program = os.path.join(build, "V" + TOP)
        if code != 0 or not os.path.exists(program):
            for line in [line.rstrip() for line in lines if line.startswith("%Error")][:10]:
                say(line)
            raise CannotRun("verilator could not build the bench")
        say(f"simulating with the verilated bench, random start seed {args.seed}")
        command = [program, "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    code, lines = run(command, os.path.join(work, "simulation.log"), args.timeout, "BIST")
    return code, [line.rstrip() for line in lines if line.startswith("BIST")]


def main():
    parser = argparse.ArgumentParser(description="Run the memory test on the routed cluster netlist.")
    parser.add_argument("--cluster-netlist", default=CLUSTER_NETLIST, help="routed cluster netlist (.v)")
    parser.add_argument("--partition-netlist", default=PARTITION_NETLIST,
                        help="routed partition netlist (.v), in every copy")
    parser.add_argument("--memory-model", default=MEMORY_MODEL, help="model of the memory macro")
    parser.add_argument("--stuck", metavar="PATH", help="give the memory at PATH (u_partP/INSTANCE) a stuck bit")
    parser.add_argument("--stuck-word", type=int, default=77, help="word of the stuck bit")
    parser.add_argument("--stuck-bit", type=int, default=41, help="bit of the stuck bit")
    parser.add_argument("--stuck-value", type=int, choices=[0, 1], default=1, help="value of the stuck bit")
    parser.add_argument("--expect-fail", action="store_true",
                        help="succeed only when the test runs and fails on the stuck memory alone, for the bad case")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus",
                        help="icarus (four-state, kit models) or verilator (two-state, models from Liberty)")
    parser.add_argument("--jobs", type=int, default=4, help="verilator's build jobs")
    parser.add_argument("--seed", type=int, default=1, help="verilator's seed for the random start")
    parser.add_argument("--timeout", type=int, default=3600, help="time-out of each tool run in seconds")
    parser.add_argument("--work", default="build/bistnet", help="work folder, relative to the repository")
    args = parser.parse_args()

    start = time.time()
    work = os.path.join(ROOT, args.work)
    os.makedirs(work, exist_ok=True)
    try:
        if args.expect_fail and not args.stuck:
            raise CannotRun("--expect-fail needs a --stuck memory")
        for tool in (("iverilog", "vvp") if args.simulator == "icarus" else ("verilator", "yosys")):
            if shutil.which(tool) is None:
                raise CannotRun(f"{tool} is not installed")

        # Read and check both netlists
        cluster_path = os.path.join(ROOT, args.cluster_netlist)
        partition_path = os.path.join(ROOT, args.partition_netlist)
        cluster = read_netlist(cluster_path, CLUSTER)
        partition = read_netlist(partition_path, PARTITION)
        check_netlists(cluster, partition)
        netlists = [simulated_copy(cluster_path, CLUSTER, *cluster, work),
                    simulated_copy(partition_path, PARTITION, *partition, work)]

        # Choose the memory models
        model = os.path.join(ROOT, args.memory_model)
        if not os.path.exists(model):
            raise CannotRun(f"missing memory model {model}")
        expected = set()
        if args.stuck:
            if not 0 <= args.stuck_word < 128 or not 0 <= args.stuck_bit < 64:
                raise CannotRun(f"no bit {args.stuck_bit} of word {args.stuck_word} in a 128 x 64 memory")
            expected = {memory_number(args.stuck)}
            say(f"bad case: bit {args.stuck_bit} of word {args.stuck_word} stuck at {args.stuck_value} "
                f"in {args.stuck}, memory {min(expected)}")
            models = stuck_models(work, model, args.stuck, args.stuck_word, args.stuck_bit, args.stuck_value)
        else:
            models = [model]

        code, lines = simulate(args, work, netlists, models)
        verdicts = [line for line in lines if re.match(r"^BIST (PASS|FAIL|ERROR)\b", line)]
        if code != 0 or len(verdicts) != 1 or lines[-1] != verdicts[0] or verdicts[0].startswith("BIST ERROR"):
            raise CannotRun(f"the bench stopped without a verdict of the test ({verdicts[-1] if verdicts else 'none'})")
        failed = set()
        match = re.match(r"^BIST FAIL: memories ([\d,]+)$", verdicts[0])
        if match:
            failed = {int(number) for number in match.group(1).split(",")}
        elif not verdicts[0].startswith("BIST PASS"):
            raise CannotRun(f"unparsed verdict: {verdicts[0]}")
        listed = {int(match.group(1)) for match in (re.match(r"^BIST memory (\d+) failed\b", line) for line in lines)
                  if match}
        if listed != failed:
            raise CannotRun("the memories listed as failed differ from the verdict")
        if args.stuck:
            armed = [line for line in lines if line.startswith("BIST stuck bit")]
            if len(armed) != 1:
                raise CannotRun(f"the stuck bit was placed in {len(armed)} memory instances, not one")
    except CannotRun as error:
        say(f"CANNOT RUN: {error}")
        return 1

    say(f"wall time {time.time() - start:.0f} s")
    names = ", ".join(str(number) for number in sorted(failed))
    if args.expect_fail:
        if failed == expected:
            say(f"FAIL: memory {names} ({args.stuck}) alone failed the test")
            say("failed as the bad case expects")
            return 0
        say(f"FAIL: the bad case must fail on memory {min(expected)} alone, and memories {names or 'none'} failed")
        return 1
    if failed:
        say(f"FAIL: memories {names} failed the test")
        return 1
    say(f"PASS: all {PARTS * len(MEMORY_BITS)} memories passed the test")
    return 0


if __name__ == "__main__":
    sys.exit(main())
