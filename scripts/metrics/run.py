#!/usr/bin/env python3
# Layout metrics driver

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "metrics.tcl")
KIT_LIBS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
PARTITION = "build/partition/results/asap7/spmv_partition/base"
CLUSTER = "build/cluster/results/asap7/spmv_cluster/base"
FIGURES = ["utilization", "ratio", "slvt", "channels", "skew"]

# Inputs of each level
# The partition's starting utilization is read from its floorplan, the rest
# from the final database.
LEVELS = {
    "partition": {
        "start": f"{PARTITION}/2_floorplan.odb",
        "odb": f"{PARTITION}/6_final.odb",
        "spef": f"{PARTITION}/6_final.spef",
        "sdc": "constraints/partition.func.sdc",
        "libs": ["build/partition/lib/fakeregfile_128x64_slow.lib"],
        "start_figures": ["utilization"],
        "figures": ["ratio", "slvt", "skew"],
    },
    "cluster": {
        "start": None,
        "odb": f"{CLUSTER}/6_final.odb",
        "spef": f"{CLUSTER}/6_final.spef",
        "sdc": "constraints/cluster.func.sdc",
        "libs": ["build/partition/abstract/spmv_partition_slow.lib"],
        "start_figures": [],
        "figures": ["ratio", "slvt", "channels", "skew"],
    },
}
VERDICT = re.compile(r"^metrics: (PASS|FAIL|NOTE) (\w+): ")
SUMMARY = re.compile(r"^metrics: (\d+) passed, (\d+) failed$")


def say(text):
    print(f"metrics: {text}", flush=True)


# Run one OpenROAD session
# A database is copied first, because a flow run in progress may rewrite it.
def session(name, odb, figures, args, work):
    environment = dict(os.environ)
    copy = os.path.join(work, f"{name}.odb")
    if not os.path.exists(odb):
        return None, f"no database {odb}"
    shutil.copyfile(odb, copy)
    environment.update({
        "METRICS_LEVEL": args.level,
        "METRICS_ODB": copy,
        "METRICS_FIGURES": " ".join(figures),
        "METRICS_KIT_LIBS": KIT_LIBS,
        "METRICS_LIBS": " ".join(args.libs),
        "METRICS_SPEF": args.spef,
        "METRICS_SDC": args.sdc,
        "METRICS_PATCH": args.patch or "",
    })
    log = os.path.join(work, f"{name}.log")
    say(f"{name}: {', '.join(figures)} from {odb} (log {os.path.relpath(log, ROOT)})")
    command = ["timeout", str(args.timeout), "openroad", "-no_init", "-exit", "-threads", str(args.threads), SCRIPT]
    lines = []
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                handle.write(line)
                if line.startswith("metrics:"):
                    print(line, end="", flush=True)
                lines.append(line.rstrip("\n"))
            code = process.wait()
    except FileNotFoundError:
        return None, "timeout or openroad is not installed"
    if code == 124:
        return None, f"openroad ran past {args.timeout} s"
    summary = [line for line in lines if SUMMARY.match(line)]
    if not summary:
        tail = [line for line in lines if line.strip()][-3:]
        return None, f"openroad stopped with code {code} before its summary: {' | '.join(tail)}"
    results = [VERDICT.match(line).groups() for line in lines if VERDICT.match(line)]
    failed = int(SUMMARY.match(summary[-1]).group(2))
    if (code != 0) != (failed > 0):
        return None, f"openroad returned {code} with {failed} failed"
    return results, None


def main():
    parser = argparse.ArgumentParser(description="layout metrics of one level")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--odb", help="final database")
    parser.add_argument("--start", help="floorplan database (partition)")
    parser.add_argument("--spef", help="routed parasitics of the final database")
    parser.add_argument("--sdc", help="functional constraints")
    parser.add_argument("--libs", nargs="*", help="block Liberty files beside the kit's")
    parser.add_argument("--only", help="comma-separated figures: " + ", ".join(FIGURES))
    parser.add_argument("--patch", help="Tcl file sourced after the database is read")
    parser.add_argument("--expect-fail", metavar="ITEM",
                        help="succeed only if every session runs and ITEM fails ('inputs' for a run that cannot start)")
    parser.add_argument("--work", help="folder for copies and logs")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    level = LEVELS[args.level]
    args.odb = args.odb or level["odb"]
    args.start = args.start or level["start"]
    args.spef = args.spef or level["spef"]
    args.sdc = args.sdc or level["sdc"]
    args.libs = level["libs"] if args.libs is None else args.libs
    work = os.path.join(ROOT, args.work or f"build/metrics/{args.level}")
    os.makedirs(work, exist_ok=True)

    start_figures = level["start_figures"]
    figures = level["figures"]
    if args.only:
        chosen = args.only.split(",")
        unknown = [figure for figure in chosen if figure not in FIGURES]
        if unknown:
            parser.error(f"unknown figures {unknown}")
        start_figures = [figure for figure in start_figures if figure in chosen]
        figures = [figure for figure in figures if figure in chosen]
        left = [figure for figure in level["start_figures"] + level["figures"] if figure not in chosen]
        say(f"left out on request: {', '.join(left) or 'nothing'}")

    # Measure
    results = []
    errors = []
    sessions = [("start", args.start, start_figures), ("final", args.odb, figures)]
    for name, odb, chosen in sessions:
        if not chosen:
            continue
        found, error = session(name, odb, chosen, args, work)
        if error:
            say(f"FAIL inputs: cannot run: {error}")
            errors.append(error)
            results.append(("FAIL", "inputs"))
        else:
            results.extend(found)

    # Verdict
    failed = sorted({name for verdict, name in results if verdict == "FAIL"})
    passed = sum(1 for verdict, name in results if verdict == "PASS")
    say(f"{args.level}: {passed} passed, {len(failed)} failed{': ' + ', '.join(failed) if failed else ''}")
    if args.expect_fail:
        ran = "inputs" not in failed or args.expect_fail == "inputs"
        if ran and args.expect_fail in failed:
            say(f"bad case: {args.expect_fail} failed as it must")
            return 0
        say(f"bad case: {args.expect_fail} did not fail" + ("" if ran else ", because the run could not start"))
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
