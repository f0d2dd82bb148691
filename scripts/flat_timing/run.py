#!/usr/bin/env python3
# Flat timing of the cluster

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import threading

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = {"SS": ("WC_NLDM_LIB_FILES", "slow"), "FF": ("BC_NLDM_LIB_FILES", "fast")}
MODES = ("func", "shift")
CONFIGS = ("flow/partition/config.mk", "flow/cluster/config.mk")
MEMORY_VIEW = "build/partition/lib/fakeregfile_128x64_{role}.lib"
ICG_CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')


class CannotRun(Exception):
    pass


def say(text):
    print(f"flat_timing: {text}", flush=True)


def path(name):
    return name if os.path.isabs(name) else os.path.join(ROOT, name)


def need(name, what):
    if not os.path.isfile(path(name)):
        raise CannotRun(f"the {what} {name} does not exist")
    return path(name)


# Take the kit's library lists from the flow
# The partition maps to LVT and RVT and the cluster to SLVT as well, so both
# configurations are asked and their lists joined.
def library_lists():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set")
    lists = {}
    for config in CONFIGS:
        names = [variable for variable, _ in CORNERS.values()]
        command = ["make", "--no-print-directory", "-f", os.path.join(flow_home, "Makefile"),
                   f"DESIGN_CONFIG={config}"] + [f"print-{name}" for name in names]
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode:
            raise CannotRun(f"make print-{names[0]} for {config} failed:\n{result.stdout[-2000:]}")
        for line in result.stdout.splitlines():
            match = re.match(r"^(\w+_NLDM_LIB_FILES): (.*)$", line)
            if match:
                for name in match.group(2).split():
                    lists.setdefault(match.group(1), [])
                    if name not in lists[match.group(1)]:
                        lists[match.group(1)].append(name)
        for name in names:
            if name not in lists:
                raise CannotRun(f"make printed no {name} for {config}")
    return lists


def read_text(name):
    opener = gzip.open if name.endswith(".gz") else open
    with opener(name, "rt") as handle:
        return handle.read()


# Copy the sequential libraries without the clock gates' enable condition
# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1, so
# in shift every register behind a gate would go unclocked.
def corner_libraries(corner, lists, work):
    variable, role = CORNERS[corner]
    folder = os.path.join(work, "lib")
    os.makedirs(folder, exist_ok=True)
    libraries = []
    for name in lists[variable]:
        if not os.path.isfile(name):
            raise CannotRun(f"the Liberty file {name} does not exist")
        if "_SEQ_" not in os.path.basename(name):
            libraries.append(name)
            continue
        copy = os.path.join(folder, re.sub(r"\.gz$", "", os.path.basename(name)))
        lines = read_text(name).splitlines(keepends=True)
        kept = [line for line in lines if not ICG_CONDITION.match(line)]
        if len(kept) == len(lines):
            raise CannotRun(f"{name} has no ICG enable condition to take out")
        with open(copy, "w") as handle:
            handle.write("".join(kept))
        libraries.append(copy)
    libraries.append(need(MEMORY_VIEW.format(role=role), "memory view"))
    return libraries


# Escape the slashes of flat names
# Where a SPEF divides its hierarchy with another character, a slash belongs
# to a flat name, such as the netlist's \u_band/net12. Read under -path, it
# would otherwise be taken for a level of the hierarchy.
def readable_spef(source, copy):
    with open(source) as handle:
        head = handle.read(4096)
    match = re.search(r"^\*DIVIDER\s+(\S)", head, re.M)
    if not match:
        raise CannotRun(f"{source} has no *DIVIDER line")
    if match.group(1) == "/":
        return source
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(source) as reader, open(copy, "w") as writer:
        for line in reader:
            writer.write(re.sub(r"(?<!\\)/", r"\\/", line))
    return copy


# Apply a bad case to a copy of the cluster netlist
# A line "register COPY PIN" puts one more register on the net into that copy
# pin, clocked like the register that drives the net.
def apply_patch(patch, netlist, copy):
    with open(netlist) as handle:
        text = handle.read()
    count = 0
    with open(patch) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] != "register" or len(words) != 3:
            raise CannotRun(f"{patch}: cannot read '{line}'")
        instance, pin = words[1], words[2]
        header = re.search(r"^\s*spmv_partition\s+" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S | re.M)
        if not header:
            raise CannotRun(f"{patch}: the netlist has no instance {instance}")
        connection = re.search(r"\." + re.escape(pin) + r"\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", header.group(1))
        if not connection:
            raise CannotRun(f"{patch}: {instance} has no connection on {pin}")
        net = connection.group(1).strip()
        clock = driver_clock(text, net)
        delayed = f"flat_bad_{count}"
        register = (f" DFFHQNx1_ASAP7_75t_R flat_bad_register_{count} (.CLK({clock} ),\n"
                    f"    .D({net} ),\n    .QN({delayed}));\n")
        start, end = header.span(1)
        body = header.group(1)
        body = body[:connection.start(1)] + delayed + " " + body[connection.end(1):]
        text = text[:start] + body + text[end:]
        declared = re.search(r"^\s*wire\s", text, re.M)
        text = text[:declared.start()] + f" wire {delayed};\n" + text[declared.start():]
        text = re.sub(r"^endmodule", register.replace("\\", "\\\\") + "endmodule", text, count=1, flags=re.M)
        say(f"bad case: one more register between {net} and {instance}/{pin}")
        count += 1
    if not count:
        raise CannotRun(f"{patch} names no change")
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


# The clock net of the register behind a net, through buffers and inverters
def driver_clock(text, net):
    for _ in range(8):
        pattern = r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(([^;]*?)\.(Y|QN|Q)\s*\(\s*" + re.escape(net) + r"\s*\)([^;]*);"
        match = re.search(pattern, text, re.M | re.S)
        if not match:
            raise CannotRun(f"cannot find the driver of {net}")
        pins = match.group(3) + match.group(5)
        clock = re.search(r"\.CLK\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", pins)
        if clock:
            return clock.group(1).strip()
        source = re.search(r"\.A\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", pins)
        if not source:
            raise CannotRun(f"{match.group(2)}, which drives {net}, is neither a register nor a buffer")
        net = source.group(1).strip()
    raise CannotRun(f"no register within eight cells of {net}")


def tcl_list(items):
    return "[list " + " ".join("{" + item + "}" for item in items) + "]"


def run_session(args, mode, corner, libraries, spefs, netlists, latency_check):
    folder = os.path.join(args.work, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    facts = os.path.join(folder, "facts.tsv")
    if os.path.exists(facts):
        os.remove(facts)
    settings = {
        "mode": mode,
        "corner": corner,
        "threads": str(args.threads),
        "libs": tcl_list(libraries),
        "partition_netlist": "{" + netlists[0] + "}",
        "cluster_netlist": "{" + netlists[1] + "}",
        "partition_spef": "{" + spefs[0] + "}",
        "cluster_spef": "{" + spefs[1] + "}",
        "sdc": tcl_list([path(f"constraints/cluster.{mode}.sdc")]),
        "report_dir": "{" + folder + "}",
        "facts_file": "{" + facts + "}",
        "unannotated_limit": str(args.unannotated_limit),
        "stages": str(args.stages),
        "latency_check": "1" if latency_check else "0",
    }
    session = os.path.join(folder, "session.tcl")
    with open(session, "w") as handle:
        handle.write(f"# Generated by scripts/flat_timing/run.py for {mode} at {corner}\n")
        for key, value in settings.items():
            handle.write(f"set ::flat({key}) {value}\n")
        handle.write(f"if {{[catch {{source {{{os.path.join(HERE, 'flat_timing.tcl')}}}}} message]}} {{\n"
                     "    puts \"flat_timing: FAIL cannot run: $message\"\n"
                     "    exit 1\n}\n"
                     "exit [expr {[llength $::flat(failures)] ? 2 : 0}]\n")
    log = os.path.join(folder, "sta.log")
    say(f"{mode} {corner}: running sta (log {os.path.relpath(log, ROOT)})")
    command = ["sta", "-no_splash", "-threads", str(args.threads), "-exit", session]
    errors = []
    try:
        process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        raise CannotRun("sta is not installed")
    watchdog = threading.Timer(args.timeout, process.kill)
    watchdog.start()
    with open(log, "w") as handle:
        for line in process.stdout:
            handle.write(line)
            if line.startswith("flat_timing:"):
                print(f"  {line.rstrip()}", flush=True)
            elif line.startswith("Error"):
                errors.append(line.rstrip())
                print(f"  {line.rstrip()}", flush=True)
    code = process.wait()
    if not watchdog.is_alive():
        raise CannotRun(f"sta ran past {args.timeout} s in {mode} {corner}")
    watchdog.cancel()
    result = {"mode": mode, "corner": corner, "code": code, "errors": errors, "failures": [], "boundary": []}
    if os.path.exists(facts):
        with open(facts) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                if words[0] == "failure":
                    result["failures"].append((words[1], words[2]))
                elif words[0] == "boundary":
                    result["boundary"].append(words[1:])
                else:
                    result[words[0]] = words[1:]
    if code == 1 or "endpoints" not in result:
        raise CannotRun(f"sta stopped in {mode} {corner} with exit code {code}, see {os.path.relpath(log, ROOT)}")
    if code not in (0, 2):
        raise CannotRun(f"sta exited with code {code} in {mode} {corner}")
    if errors:
        result["failures"].append(("sta", f"{len(errors)} error lines, first: {errors[0]}"))
    return result


def summary_line(result):
    setup = result.get("setup", ["?", "?", "?"])
    hold = result.get("hold", ["?", "?", "?"])
    worst = {}
    for side, slack, start, end in result["boundary"]:
        worst.setdefault(side, (slack, start, end))
    boundary = ", ".join(f"{side} {worst[side][0]} ps ({worst[side][1]} to {worst[side][2]})"
                         for side in ("setup", "hold") if side in worst)
    note = "" if result["corner"] == "SS" else " (setup not judged at FF)"
    kinds = sorted(set(kind for kind, _ in result["failures"]))
    verdict = f"FAIL ({', '.join(kinds)})" if kinds else "PASS"
    return (f"{result['mode']} {result['corner']}: setup WNS {setup[0]} ps TNS {setup[1]} ps{note}, "
            f"hold WNS {hold[0]} ps TNS {hold[1]} ps, endpoints {result['endpoints'][0]}, "
            f"unannotated {result.get('unannotated', ['?'])[0]}, worst across a boundary: {boundary}; {verdict}")


def check(args):
    work = path(args.work)
    args.work = work
    os.makedirs(work, exist_ok=True)

    # Gather the inputs
    partition_netlist = need(args.partition_netlist, "partition netlist")
    cluster_netlist = need(args.cluster_netlist, "cluster netlist")
    for mode in args.modes:
        need(f"constraints/cluster.{mode}.sdc", "SDC")
    spef_sources = {}
    for corner in args.corners:
        spef_sources[corner] = (need(os.path.join(args.partition_spef_dir, f"{corner}.spef"), "partition SPEF"),
                                need(os.path.join(args.cluster_spef_dir, f"{corner}.spef"), "cluster SPEF"))
    lists = library_lists()
    say(f"partition netlist {os.path.relpath(partition_netlist, ROOT)}, cluster netlist "
        f"{os.path.relpath(cluster_netlist, ROOT)}")

    if args.bad:
        cluster_netlist = apply_patch(path(args.bad), cluster_netlist, os.path.join(work, "cluster_bad.v"))

    results = []
    for corner in args.corners:
        libraries = corner_libraries(corner, lists, work)
        spefs = (readable_spef(spef_sources[corner][0], os.path.join(work, "spef", f"partition_{corner}.spef")),
                 readable_spef(spef_sources[corner][1], os.path.join(work, "spef", f"cluster_{corner}.spef")))
        say(f"{corner}: {len(libraries)} Liberty files, SPEF {os.path.relpath(spef_sources[corner][0], ROOT)} "
            f"and {os.path.relpath(spef_sources[corner][1], ROOT)}")
        for mode in args.modes:
            results.append(run_session(args, mode, corner, libraries, spefs,
                                       (partition_netlist, cluster_netlist), not results))

    # Write the summary
    summary = path(args.summary) if args.summary else os.path.join(work, "summary.txt")
    lines = [summary_line(result) for result in results]
    with open(summary, "w") as handle:
        handle.write("# Generated by scripts/flat_timing/run.py\n")
        handle.write(f"# partition {os.path.relpath(partition_netlist, ROOT)}, cluster "
                     f"{os.path.relpath(cluster_netlist, ROOT)}\n")
        for line in lines:
            handle.write(line + "\n")
    say(f"summary in {os.path.relpath(summary, ROOT)}")
    for line in lines:
        say(line)
    return [(result["mode"], result["corner"], kind, text) for result in results for kind, text in result["failures"]]


def main():
    parser = argparse.ArgumentParser(description="Flat timing of spmv_cluster with its partition netlists")
    parser.add_argument("--partition-netlist", default="build/signoff/partition/layout/final.v")
    parser.add_argument("--partition-spef-dir", default="build/signoff/partition/parasitics")
    parser.add_argument("--cluster-netlist", default="build/signoff/cluster/layout/final.v")
    parser.add_argument("--cluster-spef-dir", default="build/signoff/cluster/parasitics")
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--work", default="build/flat", help="work folder, relative to the repository")
    parser.add_argument("--summary", help="summary file, by default summary.txt in the work folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--stages", type=int, default=2, help="register stages each way between a port and a copy")
    parser.add_argument("--unannotated-limit", type=int, default=10)
    parser.add_argument("--timeout", type=int, default=3600, help="time-out of each sta session in seconds")
    parser.add_argument("--bad", help="a bad case to apply to a copy of the cluster netlist")
    parser.add_argument("--expect-fail", metavar="KIND",
                        help="succeed only when the run fails with a failure of this kind, for the bad cases")
    args = parser.parse_args()
    try:
        failures = check(args)
    except CannotRun as error:
        say(f"FAIL cannot run: {error}")
        return 1
    for mode, corner, kind, text in failures:
        say(f"FAIL {mode} {corner} {kind}: {text}")
    if args.expect_fail:
        if any(kind == args.expect_fail for _, _, kind, _ in failures):
            say(f"failed on {args.expect_fail} as the bad case expects")
            return 0
        say(f"FAIL: the bad case gave no {args.expect_fail} failure")
        return 1
    if failures:
        say(f"FAIL: {len(failures)} failures")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
