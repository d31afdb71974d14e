#!/usr/bin/env bash
# tools/sim_check.sh LOG TOP SEED [--netlist] FILES_AND_ARGUMENTS...
set -u
log=$1
top=$2
seed=$3
shift 3

# Netlists run on the kit's cell models without their specify blocks.
options=()
if [ "${1:-}" = "--netlist" ]; then
  options+=(-nospecify)
  shift
fi
mkdir -p "$(dirname "$log")"

if ! command -v poppy > /dev/null; then
  echo "$top FAIL: poppy is not on PATH" | tee "$log"
  exit 1
fi

# SIM_TIME_LIMIT bounds a run, 1800 s unless a check asks for more.
# A run passes only if the simulator exits 0 and the bench prints its own PASS line, so a bench that stops early,
# or a build that runs nothing, fails.
start=$SECONDS
timeout "${SIM_TIME_LIMIT:-1800}" poppy sim --threads "${THREADS:-3}" --seed "$seed" --top "$top" "${options[@]}" "$@" > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))
if [ "$status" -eq 0 ] && grep -q "^$top PASS" "$log"; then
  echo "$top seed $seed: $(grep -m 1 "^$top PASS" "$log") ($seconds s)"
  exit 0
fi
[ "$status" -eq 124 ] && echo "$top seed $seed: time-out after $seconds s"
grep -E "^(FAIL|ERROR|FATAL)|^$top FAIL|error:" "$log" | head -n 12
echo "$top seed $seed: FAIL, simulator exit $status ($seconds s), see $log"
exit 1
