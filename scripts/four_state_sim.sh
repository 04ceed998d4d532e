#!/usr/bin/env bash
# Four-state reset simulation

set -uo pipefail

usage() {
  cat <<'EOF'
usage: scripts/four_state_sim.sh [--netlist FILE] [--rtl-root DIR] [--work DIR] [--seed N]

  --netlist FILE   simulate a gate-level netlist instead of the RTL (or set NETLIST)
  --rtl-root DIR   take the RTL files named in design.json from DIR (default: project root)
  --work DIR       build folder (default: build/four_state/rtl or build/four_state/netlist)
  --seed N         stream and traffic seed (default: 1)

FOUR_STATE_TIMEOUT sets the simulation time limit in seconds.
EOF
}

fail() {
  echo "four_state_sim: FAIL: $*"
  exit 1
}

# Resolve the caller's paths before moving to the project root
netlist="${NETLIST:-}"
rtl_root=""
work=""
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist="${2:-}"; shift 2 || fail "--netlist needs a file" ;;
    --rtl-root) rtl_root="${2:-}"; shift 2 || fail "--rtl-root needs a folder" ;;
    --work) work="${2:-}"; shift 2 || fail "--work needs a folder" ;;
    --seed) seed="${2:-}"; shift 2 || fail "--seed needs a number" ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown argument $1" ;;
  esac
done
[ -n "$netlist" ] && netlist="$(realpath -ms "$netlist")"
[ -n "$rtl_root" ] && rtl_root="$(realpath -ms "$rtl_root")"
[ -n "$work" ] && work="$(realpath -ms "$work")"
[[ "$seed" =~ ^[0-9]+$ ]] || fail "seed must be a number, got '$seed'"

cd "$(dirname "$0")/.." || fail "cannot enter the project root"
root="$(pwd)"
tag=four_state_sim
source scripts/icarus.sh
[ -n "$rtl_root" ] || rtl_root="$root"

# Check the tools
python="${PYTHON_EXE:-python3}"
for tool in iverilog timeout "$python"; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

icarus_check

# Find the cell models and the testbench
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the ASAP7 cell models cannot be found"
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
seq_cells="$(ls "$cell_dir"/asap7sc7p5t_SEQ_RVT_*.v 2> /dev/null | head -1)"
[ -f "$seq_cells" ] || fail "no sequential cell models in $cell_dir"

testbench="tests/four_state_tb.sv"
sram_model="sim/fakeram7_128x64.sv"
sram_monitor="tb/fa_sram_monitor_pkg.sv"
[ -f "$testbench" ] || fail "$testbench is missing"
[ -f "$sram_model" ] || fail "$sram_model is missing"
[ -f "$sram_monitor" ] || fail "$sram_monitor is missing"

# Choose the build folder
if [ -n "$netlist" ]; then
  mode=netlist
  [ -f "$netlist" ] || fail "netlist $netlist does not exist"
else
  mode=rtl
fi
[ -n "$work" ] || work="$root/build/four_state/$mode"
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/four_state.vvp "$work"/compile.log "$work"/sim.log

# Collect the sources. The testbench goes first, so its timescale also
# covers the design files that follow it. The SRAM model imports the
# monitor package, which Icarus needs to see before the model.
sources=("$testbench" "$sram_monitor")
if [ "$mode" = rtl ]; then
  mapfile -t design_files < <("$python" -c '
import json
for name in json.load(open("design.json"))["files"]:
    print(name)
') || fail "cannot read the file list from design.json"
  [ "${#design_files[@]}" -gt 0 ] || fail "design.json lists no RTL files"
  for file in "${design_files[@]}"; do
    [ -f "$rtl_root/$file" ] || fail "$rtl_root/$file is missing"
    sources+=("$rtl_root/$file")
  done
  sources+=("$sram_model" "$seq_cells")
  echo "four_state_sim: RTL from $rtl_root, ${#design_files[@]} files"
else
  cell_files=("$cell_dir"/asap7sc7p5t_*_RVT_*.v)
  [ -f "${cell_files[0]}" ] || fail "no cell models in $cell_dir"

  # Wrap the other threshold flavours onto their RVT models
  "$python" scripts/cell_models.py --tag four_state_sim --netlist "$netlist" --output "$work/flavour_cells.v" \
    "${cell_files[@]}" || fail "cannot model the cells of the netlist"
  sources+=("$netlist" "$sram_model" "$work/flavour_cells.v" "${cell_files[@]}")
  echo "four_state_sim: gate-level netlist $netlist"
fi

# Compile and simulate
icarus_compile four_state_tb "$work/four_state.vvp" "${sources[@]}"
echo "four_state_sim: seed $seed"
icarus_simulate "$work/four_state.vvp" "${FOUR_STATE_TIMEOUT:-1800}" FOUR-STATE +seed="$seed"
echo "four_state_sim: PASS ($mode)"
