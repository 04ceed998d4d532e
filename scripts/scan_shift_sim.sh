#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail

usage() {
  cat <<'EOF'
usage: scripts/scan_shift_sim.sh [--db FILE] [--netlist FILE] [--work DIR]

  --db FILE        stitched database that gives the chains (default: the
                   latest stage in build/flow, from 10_final.odb back to 5_stitched.odb)
  --netlist FILE   simulate this netlist instead of one written from the database
  --work DIR       build folder (default: build/targets/scan_shift)

SCAN_SHIFT_TIMEOUT sets the simulation time limit in seconds.
EOF
}

fail() {
  echo "scan_shift_sim: FAIL: $*"
  exit 1
}

# Resolve the caller's paths before moving to the project root
database="${SCAN_DB:-}"
netlist=""
work=""
while [ $# -gt 0 ]; do
  case "$1" in
    --db) database="${2:-}"; shift 2 || fail "--db needs a file" ;;
    --netlist) netlist="${2:-}"; shift 2 || fail "--netlist needs a file" ;;
    --work) work="${2:-}"; shift 2 || fail "--work needs a folder" ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown argument $1" ;;
  esac
done
[ -n "$database" ] && database="$(realpath -ms "$database")"
[ -n "$netlist" ] && netlist="$(realpath -ms "$netlist")"
[ -n "$work" ] && work="$(realpath -ms "$work")"

cd "$(dirname "$0")/.." || fail "cannot enter the project root"
root="$(pwd)"
tag=scan_shift_sim
source scripts/icarus.sh

# Check the tools
python="${PYTHON_EXE:-python3}"
for tool in openroad iverilog timeout "$python"; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
icarus_check

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the ASAP7 cell models cannot be found"
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
cell_files=("$cell_dir"/asap7sc7p5t_*_RVT_*.v)
[ -f "${cell_files[0]}" ] || fail "no cell models in $cell_dir"

testbench="tests/scan_shift_tb.sv"
sram_model="sim/fakeram7_128x64.sv"
sram_monitor="tb/fa_sram_monitor_pkg.sv"
[ -f "$testbench" ] || fail "$testbench is missing"
[ -f "$sram_model" ] || fail "$sram_model is missing"
[ -f "$sram_monitor" ] || fail "$sram_monitor is missing"

# Pick the database
if [ -z "$database" ]; then
  for stage in 10_final 9_route 8_grt 7_cts 6_placed 5_stitched; do
    if [ -f "build/flow/$stage.odb" ]; then
      database="$root/build/flow/$stage.odb"
      break
    fi
  done
fi
[ -n "$database" ] || fail "no stitched database in build/flow, give one with --db"
[ -f "$database" ] || fail "database $database does not exist"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "netlist $netlist does not exist"

[ -n "$work" ] || work="$root/build/targets/scan_shift"
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/chains.txt "$work"/netlist.v "$work"/scan_shift.vvp "$work"/compile.log "$work"/sim.log "$work"/sim_netlist.v
echo "scan_shift_sim: chains from $database"

# Trace the chains in the database
# Each chain is followed from scan_in through buffers, inverters and the
# SI to QN hop of each scan flop to its scan_out. Every hop through QN
# inverts, so the bench is given the number of inversions.
cat > "$work/chains.tcl" <<'EOF'
source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(SCAN_DB)
set block [ord::get_db_block]

proc next_loads {net} {
  set loads {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend loads [list port [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend queue [$other getNet] [expr {$inverted + [string match INV* $master]}]
          }
        }
      }
    }
  }
  return $loads
}

set table [open $::env(SCAN_WORK)/chains.txt w]
set faults 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "chain $chain: scan_in\[$chain\] is not connected"
    incr faults
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set end ""
  while {$end eq ""} {
    set loads [next_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind load inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      set end $load
      break
    }
    incr length
    incr inversions
    set net [[$load findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "an open QN after $length flops"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "chain $chain: ends at $end"
    incr faults
    continue
  }
  puts $table "$chain $length $inversions"
  puts "chain $chain: $length flops, $inversions inversions"
}
close $table
if {$faults} {
  puts "chains.tcl: $faults chains are not stitched from scan_in to scan_out"
  exit 1
}

# Leave out taps and fill, which have no model
if {$::env(SCAN_NETLIST) eq ""} {
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} { lappend physical [$master getName] }
  }
  write_verilog -remove_cells [lsort -unique $physical] $::env(SCAN_WORK)/netlist.v
  puts "wrote $::env(SCAN_WORK)/netlist.v"
}
EOF
start=$(date +%s)
if ! PROJECT_ROOT="$root" SCAN_DB="$database" SCAN_WORK="$work" SCAN_NETLIST="$netlist" FLOW_THREADS=2 \
    openroad -no_init -threads 2 -exit "$work/chains.tcl" > "$work/chains.log" 2>&1; then
  grep -E "^(chain|chains.tcl|Error|\[ERROR)" "$work/chains.log" | tail -20
  fail "cannot trace the chains in $database, see $work/chains.log"
fi
grep -E "^chain [0-9]+:" "$work/chains.log" | sed 's/^/scan_shift_sim: /'
[ "$(wc -l < "$work/chains.txt")" -eq 16 ] || fail "the database gives $(wc -l < "$work/chains.txt") chains, not 16"
echo "scan_shift_sim: traced in $(( $(date +%s) - start )) s"
if [ -z "$netlist" ]; then
  netlist="$work/netlist.v"
  [ -f "$netlist" ] || fail "openroad wrote no netlist"
fi
echo "scan_shift_sim: netlist $netlist"

# Model the cells
# Each flop type gets a copy with an output delay, so that a flop whose
# clock passes more cells than its neighbour's cannot take the neighbour's
# new value at the same edge.
"$python" scripts/cell_models.py --tag scan_shift_sim --netlist "$netlist" --output "$work/sim_cells.v" \
  --delay-flops "$work/sim_netlist.v" --single-driver scan_out "${cell_files[@]}" \
  || fail "cannot prepare the netlist for simulation"

# Compile and simulate
icarus_compile scan_shift_tb "$work/scan_shift.vvp" \
  "$testbench" "$sram_monitor" "$work/sim_cells.v" "$work/sim_netlist.v" "$sram_model" "${cell_files[@]}"
icarus_simulate "$work/scan_shift.vvp" "${SCAN_SHIFT_TIMEOUT:-3600}" SCAN-SHIFT +chains="$work/chains.txt"
echo "scan_shift_sim: PASS"
