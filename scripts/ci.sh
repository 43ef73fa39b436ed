#!/usr/bin/env bash
# Landing checks, each counted; the last line is the tally
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# signoff prints its verdict last; PARTIAL is the best that --only and --early give
verdict() {
  local log=$1
  shift
  signoff run "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [ $status -eq 0 ] && tail -n 1 "$log.out" | grep -Eq 'SIGNOFF (PARTIAL|PASS|OPEN)'
}

mkdir -p build/ci

step top-function verdict build/ci/top-function -j "$threads" signoff/tinsnips_rob.toml \
  --only "${CI_FUNCTION_CHECKS:-lock,design,bench}" --out build/signoff/ci-top-function
step slice-function verdict build/ci/slice-function -j "$threads" signoff/rob_slice.toml \
  --only lock,design,bench --out build/signoff/ci-slice-function
step slice-flow make ci-flow THREADS="$threads"
step slice-early verdict build/ci/slice-early -j "$threads" signoff/rob_slice.toml \
  --early build/rob_slice/place.odb --out build/signoff/ci-slice-early
step top-synth make tinsnips_rob-synth THREADS="$threads"
step top-early verdict build/ci/top-early -j "$threads" signoff/tinsnips_rob.toml \
  --early build/tinsnips_rob/synth.v --out build/signoff/ci-top-early
step floorplan-check make check-floorplan
step floorplan-check-bad make check-floorplan-bad

echo
[ $failed -gt 0 ] && echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
