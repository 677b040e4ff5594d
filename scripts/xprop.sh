#!/usr/bin/env bash
# ============================================================================
# xprop.sh : four-state Icarus run of the block after reset
# ============================================================================
# Usage: scripts/xprop.sh [+hold=N]
# Exits 0 only when the run prints XPROP PASS.

set -euo pipefail
cd "$(dirname "$0")/.."

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=build/checks/xprop
mkdir -p "$out"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -o "$out/xprop.vvp" \
  -s xprop_tb \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv \
  "${rtl[@]}" \
  tests/xprop/xprop_tb.sv

vvp -n "$out/xprop.vvp" "$@" | tee "$out/xprop.log"
grep -q '^XPROP PASS$' "$out/xprop.log"
