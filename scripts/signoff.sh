#!/usr/bin/env bash
# Sign-off of both levels from their final layouts, then the project's own
# checks. Every step runs even after a failure; the last line is the tally.
#
# Steps that read neither sign-off run (the floorplan check and the gate-level
# simulations) run beside the slice's sign-off. The top's run follows the
# slice's, since its check of levels reads the slice's own run, and the checks
# that read the top's run (flat timing, targets, clock report) follow the top's.
# OWN_CHECKS names the project's checks; those of them named in AFTER_TOP wait
# for the top's run.
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
own_checks=${OWN_CHECKS:-}
after_top=${AFTER_TOP:-flat-timing check-targets clock-report}
logs=build/signoff/logs
rm -rf "$logs"
mkdir -p "$logs"

# Runs one step; its outcome goes to LOG.status as "pass SECONDS" or "fail SECONDS"
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "pass $((SECONDS - start))" > "$logs/$name.status"
  else
    echo "fail $((SECONDS - start))" > "$logs/$name.status"
  fi
  report "$name"
}

report() {
  local name=$1
  read -r outcome seconds < "$logs/$name.status"
  if [ "$outcome" = pass ]; then
    echo "== $name: pass ($seconds s): $(tail -n 1 "$logs/$name.log")"
  else
    echo "== $name: FAIL ($seconds s), last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/   | /'
  fi
}

early=()
late=()
for target in $own_checks; do
  if [[ " $after_top " == *" $target "* ]]; then
    late+=("$target")
  else
    early+=("$target")
  fi
done

# The slice's run, the top's after it, and beside them the checks that read
# neither run. make gets the same THREADS as the stages were built with, since
# the stages' hashes include it.
(
  step rob_slice signoff run signoff/rob_slice.toml -j "$threads"
  step tinsnips_rob signoff run signoff/tinsnips_rob.toml -j "$threads"
) &
signoff_job=$!
for target in "${early[@]}"; do
  step "$target" make "$target" THREADS="$threads"
done
wait $signoff_job

for target in "${late[@]}"; do
  step "$target" make "$target" THREADS="$threads"
done

# Tally over every step, in the order above; a step without an outcome failed
passed=0
failed=0
failures=()
for name in rob_slice tinsnips_rob "${early[@]}" "${late[@]}"; do
  outcome=fail
  [ -f "$logs/$name.status" ] && read -r outcome _ < "$logs/$name.status"
  if [ "$outcome" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo
[ $failed -gt 0 ] && echo "failed: ${failures[*]}"
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
