#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# the kit ships behavioural models of the RVT cells only
model_dir = os.path.join(args.platform, "verilog", "stdcell")
sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
sources.append(os.path.join(model_dir, "empty.v"))
if len(sources) < 6:
    sys.exit(f"FAIL cell models: no RVT models in {model_dir}")

# each file repeats the primitives it uses
primitives = {}
modules = []
for path in sources:
    text = open(path).read()
    for primitive in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.S | re.M):
        primitives[primitive.split("(")[0].split()[1]] = primitive
    modules += re.findall(r"^module\b.*?^endmodule\b", text, re.S | re.M)

# a register output changes a little after its clock, so that data never races a
# clock that passes through more zero-delay buffers on its way to the next register
registered = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
modules = [registered.sub(r"\1buf #(0.05) (\2, \3);", module) for module in modules]

with open(args.output, "w") as out:
    out.write("`timescale 1ns/10ps\n")
    out.write("\n".join(primitives.values()) + "\n")
    for flavour in FLAVOURS:
        for module in modules:
            out.write("`celldefine\n")
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module))
            out.write("\n`endcelldefine\n")

print(f"cell models: {len(modules)} cells in {len(FLAVOURS)} flavours, {args.output}")
