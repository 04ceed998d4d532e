#!/usr/bin/env bash
# Lock counter saturation run

set -uo pipefail

usage() {
  cat <<'EOF'
usage: scripts/lock_saturation.sh [--rtl DIR] [--testbench FILE] [--fault FILE] [--work DIR]

  --rtl DIR        RTL folder holding the files that design.json lists
                   (default: rtl)
  --testbench FILE testbench, whose module is named after the file
                   (default: tests/lock_saturation_tb.sv)
  --fault FILE     apply the sed script FILE to a copy of the RTL, and pass
                   only if the testbench then fails on the lock counters
  --work DIR       build folder (default: build/lock_saturation/clean or
                   build/lock_saturation/fault)

LOCK_SATURATION_TIMEOUT sets the simulation time limit in seconds.
EOF
}

fail() {
  echo "lock_saturation: FAIL: $*"
  exit 1
}

# Resolve the caller's paths before moving to the project root
rtl=""
testbench=""
fault=""
work=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl="${2:-}"; shift 2 || fail "--rtl needs a folder" ;;
    --testbench) testbench="${2:-}"; shift 2 || fail "--testbench needs a file" ;;
    --fault) fault="${2:-}"; shift 2 || fail "--fault needs a file" ;;
    --work) work="${2:-}"; shift 2 || fail "--work needs a folder" ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown argument $1" ;;
  esac
done
[ -n "$rtl" ] && rtl="$(realpath -ms "$rtl")"
[ -n "$testbench" ] && testbench="$(realpath -ms "$testbench")"
[ -n "$fault" ] && fault="$(realpath -ms "$fault")"
[ -n "$work" ] && work="$(realpath -ms "$work")"

cd "$(dirname "$0")/.." || fail "cannot enter the project root"
root="$(pwd)"

# Check the tools and files
python="${PYTHON_EXE:-python3}"
for tool in verilator make sed timeout "$python"; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
rtl="${rtl:-rtl}"
testbench="${testbench:-tests/lock_saturation_tb.sv}"
top="$(basename "$testbench" .sv)"
[ -d "$rtl" ] || fail "RTL folder $rtl does not exist"
bench_files=(tb/fa_sram_monitor_pkg.sv model/fa_model_pkg.sv sim/fakeram7_128x64.sv tests/icg_cell.sv "$testbench")
for file in "${bench_files[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done
[ -z "$fault" ] || [ -f "$fault" ] || fail "fault file $fault does not exist"

if [ -n "$fault" ]; then mode=fault; else mode=clean; fi
[ -n "$work" ] || work="$root/build/lock_saturation/$mode"
mkdir -p "$work" || fail "cannot create $work"
rm -rf "$work/obj" "$work/rtl" "$work/build.log" "$work/sim.log"

# Collect the RTL from its folder by the names in design.json, or a faulty copy of it
mapfile -t design_files < <("$python" -c '
import json
for name in json.load(open("design.json"))["files"]:
    print(name)
') || fail "cannot read the file list from design.json"
[ "${#design_files[@]}" -gt 0 ] || fail "design.json lists no RTL files"
rtl_files=()
for file in "${design_files[@]}"; do
  rtl_files+=("$rtl/$(basename "$file")")
done
sources=()
for file in "${rtl_files[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
  if [ -n "$fault" ]; then
    mkdir -p "$work/rtl"
    sed -f "$fault" "$file" > "$work/rtl/$(basename "$file")" || fail "cannot apply $fault to $file"
    sources+=("$work/rtl/$(basename "$file")")
  else
    sources+=("$file")
  fi
done
if [ -n "$fault" ]; then
  changed=0
  for file in "${rtl_files[@]}"; do
    cmp -s "$file" "$work/rtl/$(basename "$file")" || { echo "lock_saturation: $fault changes $file"; changed=1; }
  done
  [ "$changed" -eq 1 ] || fail "$fault changes no RTL file"
fi

# Build
echo "lock_saturation: building the $mode RTL with $(verilator --version)"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module "$top" --Mdir "$work/obj" -o lock_saturation -j 4 \
  -Itb -Imodel -I"$rtl" "${sources[@]}" "${bench_files[@]}" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "build failed, see $work/build.log"; }
echo "lock_saturation: built in $(( $(date +%s) - start )) s"

# Simulate
limit="${LOCK_SATURATION_TIMEOUT:-1800}"
echo "lock_saturation: simulating, limit $limit s, log in $work/sim.log"
start=$(date +%s)
timeout "$limit" "$work/obj/lock_saturation" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
echo "lock_saturation: simulated in $(( $(date +%s) - start )) s"
[ "$status" -ne 124 ] || fail "simulation timed out after $limit s"
verdict="$(grep -E "^LOCK-SATURATION (PASS|FAIL)" "$work/sim.log" | tail -1)"
[ -n "$verdict" ] || fail "simulation ended without a verdict (exit $status)"

# A faulty copy must fail on the counters themselves, not on anything else
if [ -n "$fault" ]; then
  [[ "$verdict" == "LOCK-SATURATION FAIL"* ]] || fail "the run passed with $fault applied"
  grep -q "^ERROR .*LOCK_COUNT.lost" "$work/sim.log" || fail "the run failed, but not on LOCK_COUNT.lost: $verdict"
  echo "lock_saturation: PASS (the fault in $fault was caught)"
  exit 0
fi
[ "$status" -eq 0 ] || fail "simulation exited with $status: $verdict"
[[ "$verdict" == "LOCK-SATURATION PASS"* ]] || fail "$verdict"
echo "lock_saturation: PASS"
