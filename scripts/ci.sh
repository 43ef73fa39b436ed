#!/usr/bin/env bash
# Landing checks, each counted; the last line is the tally
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
passed=0
failed=0
failures=()
mkdir -p build/ci

record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "== $name: pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL ($seconds s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  record "$name" $? $((SECONDS - start))
}

# signoff prints its verdict last; --only and --early give PARTIAL at best
signoff_step() {
  signoff run "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
  true
}

# Function checks run beside the flow, on cores of their own. Mutants run on
# one core in a session of their own: with -j 6, one CI run stopped when a
# bench of the unmutated design did not start ("prlimit: failed to execute
# ...: Text file busy"), the tool starting a run's script while it was still
# open for writing elsewhere in its parallel runs.
function_checks() {
  signoff_step signoff/tinsnips_rob.toml --only lock,design,bench,coverage -j 5 \
    --out build/signoff/ci-top-function > build/ci/top-function.log 2>&1
  echo $? > build/ci/top-function.status
  signoff_step signoff/rob_slice.toml --only lock,design,bench,coverage -j 5 \
    --out build/signoff/ci-slice-function > build/ci/slice-function.log 2>&1
  echo $? > build/ci/slice-function.status
}
mutant_checks() {
  signoff_step signoff/tinsnips_rob.toml --only mutants -j 1 \
    --out build/signoff/ci-top-mutants > build/ci/top-mutants.log 2>&1
  echo $? > build/ci/top-mutants.status
}
rm -f build/ci/*.status
function_start=$SECONDS
function_checks &
function_pid=$!
mutant_checks &
mutant_pid=$!

# Flow of the slice through global placement, its early run, the top's early run
step slice-flow make ci-flow THREADS="$threads"
step slice-early signoff_step signoff/rob_slice.toml --early build/rob_slice/place.odb \
  -j "$threads" --out build/signoff/ci-slice-early
step top-synth make tinsnips_rob-synth THREADS="$threads"
step top-early signoff_step signoff/tinsnips_rob.toml --early build/tinsnips_rob/synth.v \
  -j "$threads" --out build/signoff/ci-top-early

# Floorplan and scan targets of the placed slice, and the same check on a damaged copy
step floorplan-check make ci-floorplan THREADS="$threads"

# The metal spacing check on a written layout with a gap at a short edge on each layer
step spacing-check-bad make check-spacing-bad THREADS="$threads"

wait $function_pid $mutant_pid
for name in top-function slice-function top-mutants; do
  status=$(cat "build/ci/$name.status" 2>/dev/null || echo 1)
  record "$name" "$status" $((SECONDS - function_start))
done

echo
[ $failed -gt 0 ] && echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
