#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : gate-level scan shift through all sixteen chains
# ============================================================================
# Usage: scripts/scan_shift.sh [DATABASE] [CHAINS_CSV] [+seed=N]
# DATABASE is an .odb, or a netlist (.v) already written from one.
# Defaults: build/kimzeyite_ing/results/3_3_detail_place.odb and
# build/kimzeyite_ing/reports/scan_chains.csv. SCAN_SHIFT_DIR sets the work
# folder (build/checks/scan). Exits 0 only when the run prints SCAN SHIFT PASS.

set -euo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/kimzeyite_ing/results/3_3_detail_place.odb}
chains_csv=${2:-build/kimzeyite_ing/reports/scan_chains.csv}
shift $(( $# < 2 ? $# : 2 ))
out=${SCAN_SHIFT_DIR:-build/checks/scan}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out/models"

for input in "$database" "$chains_csv"; do
  if [[ ! -f $input ]]; then
    echo "scan shift: $input not found" >&2
    exit 1
  fi
done

# ---------------------------------------------------------------- netlist
if [[ $database == *.v ]]; then
  cp "$database" "$out/netlist.v"
else
  cat > "$out/write_netlist.tcl" <<TCL
set_thread_count 4
read_db $(realpath "$database")
write_verilog $(realpath "$out")/netlist.v
TCL
  openroad -no_init -no_splash -threads 4 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
    { cat "$out/write_netlist.log" >&2; exit 1; }
fi

# ---------------------------------------------------------------- cell models
# The kit ships RVT models only, so the L and SL flavours are renamed
# copies. Tap, filler and decap cells take the kit's empty modules.
# Flip-flop QN gets 10 ps so that a flop behind a clock gate, whose clock
# edge comes a few zero-delay steps later, still captures the old SI.
models=()
for library in "$cells"/asap7sc7p5t_*.v "$cells/empty.v"; do
  name=$(basename "$library" .v)
  for flavour in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
        -e 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' \
        "$library" > "$out/models/${name}_${flavour}.v"
    models+=("$out/models/${name}_${flavour}.v")
  done
done

# ---------------------------------------------------------------- chain table
python3 tests/scan/scan_trace.py "$out/netlist.v" "$chains_csv" \
  "${models[@]}" macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv \
  > "$out/chains.txt"

# ---------------------------------------------------------------- simulation
iverilog -g2012 -o "$out/scan_shift.vvp" \
  -s scan_shift_tb \
  "${models[@]}" \
  macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv \
  "$out/netlist.v" \
  tests/scan/scan_shift_tb.sv \
  > "$out/compile.log" 2>&1 || { head -40 "$out/compile.log" >&2; exit 1; }

vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" "$@" | tee "$out/scan_shift.log"
grep -q '^SCAN SHIFT PASS$' "$out/scan_shift.log"
