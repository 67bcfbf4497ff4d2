#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--label", required=True)
parser.add_argument("--files", nargs="+", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)

bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_check_tb.sv")
file_list = os.path.join(args.work, "files.f")
with open(file_list, "w") as out:
    for path in args.files + [bench]:
        out.write(os.path.abspath(path) + "\n")

command = args.simulate.format(files=file_list, top="reset_check_tb")
log_file = os.path.join(args.work, "simulation.log")
with open(log_file, "w") as log:
    status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode

result = None
for line in open(log_file):
    if re.match(r"  \w+ \S+ after ", line):
        print(line.rstrip())
    match = re.match(r"(PASS|FAIL) reset check: (.*)", line)
    if match:
        result = f"{match.group(1)} reset check {args.label}: {match.group(2)}"
if result is None:
    print(f"FAIL reset check {args.label}: the simulation ended without a result (exit {status}), see {log_file}")
    sys.exit(1)
print(result)
sys.exit(0 if result.startswith("PASS") and status == 0 else 1)
