#!/bin/bash
# runs every check of the test command and reports each; any failure fails the run
cd "$(dirname "$0")/.."
checks=(lint pins-check unit sim sim-icarus sim-icarus-fault synth pack faults)
passed=0
failed=0
failures=()
passed_checks=()
for check in "${checks[@]}"; do
  started=$(date +%s)
  echo "=== $check"
  if [ "$check" = faults ]; then
    # the planted faults are judged against the clean checks that passed above
    clean=()
    for name in pins-check sim; do
      [[ " ${passed_checks[*]} " == *" $name "* ]] && clean+=("$name")
    done
    set -- FAULTS_CLEAN_PASSED="${clean[*]}"
  else
    set --
  fi
  if make --no-print-directory "$check" "$@"; then
    passed=$((passed + 1))
    passed_checks+=("$check")
    echo "=== $check passed in $(( $(date +%s) - started )) s"
  else
    failed=$((failed + 1))
    failures+=("$check")
    echo "=== $check FAILED in $(( $(date +%s) - started )) s"
  fi
done
[ "$failed" -eq 0 ] || echo "failed checks: ${failures[*]}"
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
