#!/usr/bin/env bash
# tools/equivalence.sh TOP RTL_LIST NETLIST WORK_DIR [BLACKBOX ..]
# proves NETLIST equal to the RTL with scan_en held low; scan_out leaves both sides,
# because the stitched chains drive it and the RTL ties it low
set -euo pipefail
top=$1
rtl_list=$2
netlist=$3
work=$4
shift 4
boxes=("$@")

platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
libs=()
for kind in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT RVT SLVT; do
    libs+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib* | head -1)")
  done
done
for memory in ${EQUIVALENCE_MEMORIES}; do
  libs+=("$platform/lib/NLDM/$memory.lib")
done

netlist=$(realpath "$netlist")
rtl_files=()
while read -r file; do
  [[ -n $file ]] && rtl_files+=("$(realpath "$file")")
done < "$rtl_list"
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
cd "$work"

lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
box_args=()
for box in "${boxes[@]}"; do
  box_args+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  -o in/ref.v --findings in/findings.txt "${rtl_files[@]}" > ref.log 2>&1

# the netlist's copy keeps scan_out as an inner wire, and box pins named in EQUIVALENCE_REWIRE
# (INSTANCE.PIN[BIT]=NET) take the RTL's nets again, where stitching drives them from new flops.
# Cells whose names start with EQUIVALENCE_DROP leave the copy, their outputs held low, if those reach
# scan inputs alone: eqcheck finds no partner for spare flip-flops and then stops undecided.
python3 - "$netlist" in/net.v "$top" "${EQUIVALENCE_REWIRE:-}" "${EQUIVALENCE_DROP:-}" <<'PY'
import re, sys
source, target, top, rewire, drop = sys.argv[1:6]
text = open(source).read()
if drop:
    outputs = set()
    def leave_out(match):
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)):
            if pin in ("Q", "QN", "Y", "L", "H") and net.strip():
                outputs.add(net.strip())
        return ""
    cell = re.compile(r"(?ms)^ (\S+) (" + re.escape(drop) + r"\S*)\s+\((.*?)\);\n")
    text, count = cell.subn(leave_out, text)
    loads = {}
    for master, name, pins in re.findall(r"(?ms)^ (\S+) (\S+)\s+\((.*?)\);\n", text):
        connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        for pin, net in connections.items():
            loads.setdefault(net, []).append((master, pin, connections.get("Y", "")))
    # through buffers of the scan path to scan inputs only
    queue = list(outputs)
    while queue:
        net = queue.pop()
        for master, pin, output in loads.get(net, []):
            if pin == "SI":
                continue
            if re.match(r"(BUF|HB)", master) and pin == "A" and output:
                queue.append(output)
                continue
            if pin in ("Q", "QN", "Y"):
                continue
            sys.exit(f"equivalence: {net}, behind a cell left out, reaches {master} pin {pin}")
    start = text.index(f"module {top}")
    end = text.index("endmodule", start)
    ties = "".join(f" assign {net} = 1'b0;\n" for net in sorted(outputs) if net in loads)
    text = text[:end] + ties + text[end:]
    print(f"equivalence: {count} cells named {drop}* left out of the netlist's copy, their outputs held low")
for item in rewire.split():
    pin_ref, net = item.split("=")
    instance, pin = pin_ref.split(".", 1)
    name, bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin).groups()
    start = re.search(r"\b" + re.escape(instance) + r"\s*\(", text).end()
    match = re.compile(r"\." + name + r"\(\{([^}]*)\}\)").search(text, start)
    bits = [b.strip() for b in match.group(1).split(",")]
    bits[len(bits) - 1 - int(bit)] = net
    text = text[:match.start(1)] + ",\n    ".join(bits) + text[match.end(1):]
start = text.index(f"module {top}")
end = text.index("endmodule", start)
body = text[start:end]
body = re.sub(r"\(\s*", "(", body, count=1)
body = re.sub(r",\s*scan_out\b", "", body, count=1) if re.search(r",\s*scan_out\b", body[:body.index(";")]) else re.sub(r"\bscan_out\s*,\s*", "", body, count=1)
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
open(target, "w").write(text[:start] + body + text[end:])
PY

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [${EQUIVALENCE_CLOCKS}]"
  echo "constants: {scan_en: 0}"
  if [[ ${EQUIVALENCE_CLOCKS} == *,* ]]; then
    echo "control_rule: off"
  fi
  echo "budget_wall_s: ${EQUIVALENCE_WALL:-1200}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -o "Verdict: .*" run.log | cut -c1-300 || echo "Verdict: none (exit $status)"
exit $status
