#!/usr/bin/env bash
# usage: scripts/run_steps.sh "STEP STEP ..." "STEP ..." ; each argument is a lane of make targets run
# in order, and the lanes run side by side
set -u
log_dir=build/steps
mkdir -p "$log_dir"
rm -f "$log_dir"/lane*.status
begin=$(date +%s)

run_lane() {
  local status_file=$1
  shift
  local target start status report
  for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1; then
      status=PASS
    else
      status=FAIL
    fi
    report=$(printf '%s  %-34s %4d s  %s' "$status" "$target" $(( $(date +%s) - start )) "$log_dir/$target.log")
    if [ "$status" = FAIL ]; then
      report+=$'\n'$(tail -15 "$log_dir/$target.log" | sed 's/^/    /')
    fi
    # one write a step, so that the lanes' lines do not mix
    printf '%s\n' "$report"
    echo "$status $target" >> "$status_file"
  done
}

# every lane in the background, each with its own status file
lane=0
lanes=()
for steps in "$@"; do
  lane=$((lane + 1))
  read -r -a targets <<< "$steps"
  run_lane "$log_dir/lane$lane.status" "${targets[@]}" &
  lanes+=("$lane:$steps")
done
wait

# a step with no status line did not run, and fails
passed=0
failed=0
failures=()
for entry in "${lanes[@]}"; do
  status_file=$log_dir/lane${entry%%:*}.status
  for target in ${entry#*:}; do
    status=$(grep -s "^[A-Z]* $target\$" "$status_file" | tail -1 | cut -d' ' -f1)
    if [ "$status" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$target")
      [ -n "$status" ] || echo "FAIL  $target: the step did not run"
    fi
  done
done
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed, $(( $(date +%s) - begin )) s"
[ "$failed" -eq 0 ]
