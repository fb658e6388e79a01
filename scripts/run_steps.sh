#!/usr/bin/env bash
set -u
log_dir=build/steps
mkdir -p "$log_dir"
passed=0
failed=0
failures=()
for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failures+=("$target")
  fi
  printf '%s  %-28s %4d s  %s\n' "$status" "$target" $(( $(date +%s) - start )) "$log_dir/$target.log"
  if [ "$status" = FAIL ]; then
    tail -15 "$log_dir/$target.log" | sed 's/^/    /'
  fi
done
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
