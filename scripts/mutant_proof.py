#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--label", required=True)
parser.add_argument("--sby", default="sby")
parser.add_argument("--work", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--files", nargs="+", required=True)
parser.add_argument("--libraries", nargs="+", required=True, help="cell libraries and macro models, read as black boxes")
parser.add_argument("--depth", type=int, default=6)
parser.add_argument("--cover-depth", type=int, default=20)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
name = re.sub(r"\W", "_", args.label)


def fail(reason):
    print(f"FAIL mutant proof {args.label}: {reason}")
    sys.exit(1)


for path in args.files + args.libraries:
    if not Path(path).is_file():
        fail(f"no file {path}")
files = " ".join(str(Path(path).resolve()) for path in args.files)
libraries = "\n".join(f"read_liberty -lib {Path(path).resolve()}" if ".lib" in path else
                      f"read_verilog -lib {Path(path).resolve()}" for path in args.libraries)

# macros and kit cells become free inputs, and so do the registers behind clock gates, which may
# then take any value in any cycle; the properties need neither
job = work / f"{name}.sby"
job.write_text(f"""[tasks]
prove
cover

[options]
prove: mode prove
prove: depth {args.depth}
cover: mode cover
cover: depth {args.cover_depth}

[engines]
smtbmc yices

[script]
{libraries}
read_slang --top {args.top} {files}
hierarchy -top {args.top}
proc
flatten
opt_clean
cutpoint -blackbox
opt_clean
select -set ungated w:clk %co1:+$dff[CLK] t:$dff %i
cutpoint t:$dff @ungated %d
""")

for task in ("prove", "cover"):
    shutil.rmtree(work / f"{name}_{task}", ignore_errors=True)
try:
    result = subprocess.run([args.sby, "-f", str(job)], cwd=work, capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"no answer in {args.timeout} s")
log = work / f"{name}.log"
log.write_text(result.stdout + result.stderr)

for line in result.stdout.splitlines():
    if re.search(r"(Assert failed|Unreached cover|Reached cover|summary: (engine|successful|counterexample|  failed))", line):
        line = re.sub(r"^SBY\s+\S+\s+\[\S*_(prove|cover)\]", r"\1", line)
        print("  " + re.sub(r"(\.\./)+\S*/([^/\s]+\.sv:)", r"\2", line))
statuses = {}
for task in ("prove", "cover"):
    status = work / f"{name}_{task}" / "status"
    statuses[task] = status.read_text().split()[0] if status.is_file() else "missing"
print(f"  prove: {statuses['prove']}, cover: {statuses['cover']}")
if result.returncode or set(statuses.values()) != {"PASS"}:
    fail(f"prove {statuses['prove']}, cover {statuses['cover']} (exit {result.returncode}), log in {log}")
print(f"PASS mutant proof {args.label}: every property holds in {args.top} by induction of depth {args.depth}, "
      f"and every guarded case occurs")
