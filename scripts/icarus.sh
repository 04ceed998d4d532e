# Icarus compile and simulation steps
# Sourced by the simulation scripts, which set tag and work and define fail.

# Require Icarus 13 and find its vvp
# Version 12 leaves the delayed signals of the cell models' timing checks
# undriven, so every clock gate would give X.
icarus_check() {
  icarus_version="$(iverilog -V 2>&1 | head -1)"
  local major
  major="$(sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' <<< "$icarus_version")"
  [ -n "$major" ] && [ "$major" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, found '$icarus_version'"
  vvp="$(dirname "$(command -v iverilog)")/vvp"
  [ -x "$vvp" ] || fail "no vvp beside $(command -v iverilog)"
}

# Compile TOP into IMAGE from the sources that follow
icarus_compile() {
  local top="$1" image="$2"
  shift 2
  echo "$tag: compiling with $icarus_version"
  local start
  start=$(date +%s)
  if ! iverilog -g2012 -s "$top" -o "$image" "$@" > "$work/compile.log" 2>&1; then
    grep -v "sorry: \(constant selects\|ifnone\)" "$work/compile.log" | tail -20
    fail "compile failed, see $work/compile.log"
  fi
  echo "$tag: compiled in $(( $(date +%s) - start )) s, log in $work/compile.log"
}

# Run IMAGE within LIMIT seconds, and require the bench's VERDICT PASS line
icarus_simulate() {
  local image="$1" limit="$2" verdict_word="$3"
  shift 3
  echo "$tag: simulating, limit $limit s, log in $work/sim.log"
  local start status verdict
  start=$(date +%s)
  timeout "$limit" "$vvp" -n "$image" "$@" 2>&1 | tee "$work/sim.log"
  status=${PIPESTATUS[0]}
  echo "$tag: simulated in $(( $(date +%s) - start )) s"
  [ "$status" -ne 124 ] || fail "simulation timed out after $limit s"
  verdict="$(grep -E "^$verdict_word (PASS|FAIL)" "$work/sim.log" | tail -1)"
  [ -n "$verdict" ] || fail "simulation ended without a verdict (exit $status)"
  [ "$status" -eq 0 ] || fail "simulation exited with $status: $verdict"
  [[ "$verdict" == "$verdict_word PASS"* ]] || fail "$verdict"
}
