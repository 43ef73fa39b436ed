#!/usr/bin/env bash
# Sign-off of both levels from their final layouts, then the project's own
# checks. Every step runs even after a failure; the last line is the tally.
#
# The slice's sign-off needs only the slice, so it starts as soon as make has
# brought the slice to GDS, and runs beside the top's stages (make
# tinsnips_rob-gds, called from here). The top's run follows the slice's,
# since its check of levels reads the slice's own run. Steps that read neither
# sign-off run (the floorplan check and the gate-level simulations) run beside
# the top's sign-off, and the checks that read the top's run (flat timing,
# targets, clock report) follow it. OWN_CHECKS names the project's checks;
# those of them named in AFTER_TOP wait for the top's run. The slice's run
# takes SLICE_JOBS jobs, fewer than THREADS, since the top's stages take
# THREADS cores (14 in its routing stages) beside it.
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
slice_jobs=${SLICE_JOBS:-4}
own_checks=${OWN_CHECKS:-}
after_top=${AFTER_TOP:-flat-timing check-targets clock-report}
make_args=${TOP_MAKE_ARGS:-}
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

# A sign-off run passes only with SIGNOFF PASS as its verdict. SIGNOFF OPEN
# exits 0 but signs nothing off, so it is tallied as "open", which counts as a
# failure.
signoff_step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^SIGNOFF PASS ' "$logs/$name.log"; then
    echo "pass $((SECONDS - start))" > "$logs/$name.status"
  elif [ $status -eq 0 ]; then
    echo "open $((SECONDS - start))" > "$logs/$name.status"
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
  elif [ "$outcome" = open ]; then
    echo "== $name: OPEN ($seconds s): $(tail -n 1 "$logs/$name.log")"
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

# The slice's run beside the top's stages; the top's run once both are done.
# make gets the same THREADS as the stages were built with, since the stages'
# hashes include it.
signoff_step rob_slice signoff run signoff/rob_slice.toml -j "$slice_jobs" &
slice_job=$!
# shellcheck disable=SC2086
step tinsnips_rob-gds make $make_args tinsnips_rob-gds THREADS="$threads"
wait $slice_job

top_ran=0
if [ "$(cut -d' ' -f1 "$logs/tinsnips_rob-gds.status")" = pass ]; then
  signoff_step tinsnips_rob signoff run signoff/tinsnips_rob.toml -j "$threads" &
  top_job=$!
  top_ran=1
fi
for target in "${early[@]}"; do
  step "$target" make "$target" THREADS="$threads"
done
[ $top_ran = 1 ] && wait $top_job

for target in "${late[@]}"; do
  step "$target" make "$target" THREADS="$threads"
done

# Tally over every step, in the order above; a step without an outcome failed
passed=0
failed=0
failures=()
for name in rob_slice tinsnips_rob-gds tinsnips_rob "${early[@]}" "${late[@]}"; do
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
