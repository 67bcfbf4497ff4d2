#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--revision", nargs=2, action="append", required=True, metavar=("NAME", "DESCRIPTION"),
                    help="a revision and its design description")
parser.add_argument("--models", nargs="*", default=[], help="cell and macro models read ahead of the sources")
parser.add_argument("--seeds", type=int, required=True)
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
parser.add_argument("--work", required=True)
parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top}, {timescale} and {plusargs}")
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)


# runs of a description, each with its seed taken out
def bench_runs(description):
    runs = []
    for entry in description["bench"]["plusargs"]:
        words = [word for word in entry.split() if not word.startswith("+seed=")]
        name = ",".join(word.lstrip("+") for word in words)
        if name not in [run[0] for run in runs]:
            runs.append((name, words))
    return runs


def file_list(name, description):
    path = os.path.join(args.work, name, "files.f")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        for source in args.models + description["files"] + description["bench"]["files"]:
            out.write(source + "\n")
        for folder in description["inc"] + description["bench"]["inc"]:
            out.write("+incdir+" + folder + "\n")
    return path


# a run passes on exit 0 with BENCH PASS as its last line and no failure printed
def judge(log_file, status):
    lines = open(log_file, errors="replace").read().splitlines()
    failure = None
    for line in lines:
        if line.startswith("BENCH FAIL"):
            failure = line
            break
        if re.match(r"(ERROR|Error|%Error|error)\b", line) or re.search(r": error: ", line):
            failure = failure or line.strip()
    last = lines[-1].strip() if lines else ""
    if failure is None and status == 0 and last == "BENCH PASS":
        return True, ""
    if failure is None:
        failure = f"no verdict (exit {status}, last line '{last[:60]}')"
    return False, failure


def run_one(revision, files, top, timescale, period, run, seed):
    name, words = run
    plusargs = " ".join(words + [f"+seed={seed}", f"+period_ns={period}"])
    command = args.simulate.format(files=files, top=top, timescale=timescale, plusargs=plusargs)
    log_file = os.path.join(args.work, revision, f"{name.replace('=', '_').replace(',', '_')}_seed{seed}.log")
    with open(log_file, "w") as log:
        log.write(command + "\n")
        log.flush()
        try:
            status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return revision, name, seed, False, f"time-out after {args.timeout} s"
    passed, failure = judge(log_file, status)
    return revision, name, seed, passed, failure


jobs = []
revisions = []
for revision, path in args.revision:
    description = json.load(open(path))
    runs = bench_runs(description)
    if not runs:
        sys.exit(f"FAIL bench seeds: {path} names no bench run")
    files = file_list(revision, description)
    timescale = description["bench"].get("timescale") or "1ns/1ps"
    period = description["clocks"][0]["period_ns"]
    revisions.append((revision, runs))
    for run in runs:
        for seed in range(1, args.seeds + 1):
            jobs.append((revision, files, description["bench"]["top"], timescale, period, run, seed))

with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = list(pool.map(lambda job: run_one(*job), jobs))

# summary table, one row a run and seed
summary = os.path.join(args.work, "summary.txt")
width = max(len(result[1]) for result in results)
with open(summary, "w") as out:
    out.write(f"{'revision':<9} {'run':<{width}} {'seed':>4}  result  first failure\n")
    for revision, name, seed, passed, failure in results:
        out.write(f"{revision:<9} {name:<{width}} {seed:>4}  {'pass' if passed else 'FAIL':<6}  {failure}\n")

# pass counts
failed = 0
print(f"{'run':<{width}}  " + "  ".join(f"{revision:>8}" for revision, _ in revisions))
for name in dict.fromkeys(result[1] for result in results):
    counts = []
    for revision, _ in revisions:
        rows = [result for result in results if result[0] == revision and result[1] == name]
        counts.append(f"{sum(row[3] for row in rows)}/{len(rows)}" if rows else "-")
    print(f"{name:<{width}}  " + "  ".join(f"{count:>8}" for count in counts))
for revision, name, seed, passed, failure in results:
    if not passed:
        failed += 1
        print(f"FAIL {revision} {name} seed {seed}: {failure}")
print(f"{'PASS' if failed == 0 else 'FAIL'} bench seeds: {len(results) - failed} of {len(results)} runs passed "
      f"over seeds 1 to {args.seeds}, table in {summary}")
sys.exit(0 if failed == 0 else 1)
