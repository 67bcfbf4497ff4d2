#!/usr/bin/env bash
# scripts/layout_picture.sh DEF PNG WIDTH LEF..
# draws a routed DEF without its power grid, which would hide the cells and signal wires
set -euo pipefail
def=$1
png=$2
width=$3
shift 3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

awk '/^SPECIALNETS/{skip = 1} !skip {print} /^END SPECIALNETS/{skip = 0}' "$def" > "$work/layout.def"

platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
{
  echo "read_lef $platform/lef/asap7_tech_1x_201209.lef"
  for flavor in R L SL; do
    echo "read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef"
  done
  for lef in "$@"; do
    echo "read_lef $(realpath "$lef")"
  done
  echo "read_def $work/layout.def"
  echo "save_image -width $width $(realpath -m "$png")"
} > "$work/picture.tcl"

QT_QPA_PLATFORM=offscreen openroad -exit -no_init "$work/picture.tcl" > "$work/picture.log" 2>&1 || { tail -5 "$work/picture.log"; exit 1; }
test -s "$png"
