#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail

level=${1:-}
if [[ $level != pcd_engine && $level != pcd_top ]]; then
  echo "usage: $0 pcd_engine|pcd_top" >&2
  echo "  ENGINE_NETLIST, TOP_NETLIST and OUT override the synthesised netlists and the work directory" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
engine_netlist=${ENGINE_NETLIST:-$root/build/pcd_engine/1_synth.v}
top_netlist=${TOP_NETLIST:-$root/build/pcd_top/1_synth.v}
out=${OUT:-$root/build/checks/$level/fourstate}
mkdir -p "$out"

progress() {
  echo "[$(date +%H:%M:%S)] $*"
}

fail() {
  echo "FAIL: $*"
  exit 1
}

# Collect the netlists of the level
netlists=("$engine_netlist")
if [[ $level == pcd_top ]]; then
  netlists+=("$top_netlist")
fi
sources=()
for netlist in "${netlists[@]}"; do
  [[ -f $netlist ]] || fail "no netlist at $netlist"
  progress "netlist $netlist ($(date -r "$netlist" '+%Y-%m-%d %H:%M'))"

  # Point every cell at the kit's RVT model, which has the same function
  target=$out/$(basename "$(dirname "$netlist")")_$(basename "$netlist")
  sed -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' "$netlist" > "$target"
  sources+=("$target")
done
if [[ $level == pcd_top ]]; then
  progress "the engines are simulated from their synthesised netlist, eight copies"
fi

# Compile with the kit's cell models and the macro model
kit_files=(
  "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
)
progress "compiling ${level}_fourstate_tb with Icarus"
if ! iverilog -g2012 -o "$out/fourstate.vvp" -s "${level}_fourstate_tb" \
    "$root/tests/fourstate/pcd_top_fourstate_tb.v" "${sources[@]}" "${kit_files[@]}" \
    "$root/tb/models/fakeram7_64x256.sv" > "$out/compile.log" 2>&1; then
  grep -i error "$out/compile.log" | head -10 || true
  fail "Icarus could not compile the bench (see $out/compile.log)"
fi
grep -i "warning: port" "$out/compile.log" | sort | uniq -c | head -5 || true

# Run and take the verdict from the bench
progress "simulating"
vvp -n "$out/fourstate.vvp" > "$out/sim.log" 2>&1 || true
grep -m 12 '^ERROR' "$out/sim.log" || true
errors=$(grep -c '^ERROR' "$out/sim.log" || true)
if (( errors > 12 )); then
  echo "... $errors errors in all, see $out/sim.log"
fi
grep -E '^(Start|rst_n|First|ing[0-3]_credit|PASS|FAIL)' "$out/sim.log" || true
if grep -q '^PASS:' "$out/sim.log"; then
  progress "done"
  exit 0
fi
grep -q '^FAIL:' "$out/sim.log" || echo "FAIL: the simulation ended without a verdict (see $out/sim.log)"
exit 1
