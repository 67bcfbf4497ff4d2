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
# Cells whose names start with EQUIVALENCE_DROP leave the copy, their outputs held low, where those
# reach scan inputs alone: eqcheck finds no partner for spare flip-flops and then stops undecided.
python3 - "$netlist" in/net.v "$top" "${EQUIVALENCE_REWIRE:-}" "${EQUIVALENCE_DROP:-}" <<'PY'
import re, sys
source, target, top, rewire, drop = sys.argv[1:6]
text = open(source).read()
if drop:
    instance = re.compile(r"(?ms)^ (\S+) (\S+)\s+\((.*?)\);\n")
    cells = {}
    loads = {}
    for match in instance.finditer(text):
        master, name, pins = match.groups()
        connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        cells[name] = (master, connections, match.span())
        for pin, net in connections.items():
            if pin not in ("Q", "QN", "Y", "L", "H"):
                loads.setdefault(net, []).append((name, pin))
    def outputs(name):
        return [net for pin, net in cells[name][1].items() if pin in ("Q", "QN", "Y", "L", "H") and net]
    # a named cell leaves the copy while its outputs reach only scan inputs, through the scan path's
    # buffers, or cells that leave too; the others stay, as the revision's wired spares do
    leaving = set(name for name in cells if name.startswith(drop))
    changed = True
    while changed:
        changed = False
        for name in sorted(leaving):
            queue = outputs(name)
            seen = set()
            stays = False
            while queue and not stays:
                net = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load, pin in loads.get(net, []):
                    master = cells[load][0]
                    if pin == "SI" or load in leaving:
                        continue
                    if re.match(r"(BUF|HB)", master) and pin == "A":
                        queue.extend(outputs(load))
                        continue
                    stays = True
            if stays:
                leaving.discard(name)
                changed = True
    held = sorted(set(net for name in leaving for net in outputs(name)))
    for name in sorted(leaving, key=lambda name: cells[name][2][0], reverse=True):
        begin, finish = cells[name][2]
        text = text[:begin] + text[finish:]
    start = text.index(f"module {top}")
    end = text.index("endmodule", start)
    text = text[:end] + "".join(f" assign {net} = 1'b0;\n" for net in held if net in loads) + text[end:]
    kept = sum(1 for name in cells if name.startswith(drop)) - len(leaving)
    print(f"equivalence: {len(leaving)} cells named {drop}* left out of the netlist's copy, their outputs held low, {kept} kept")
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
