#!/usr/bin/env bash
# Run make steps in turn and tally them
name=$1
shift
passed=0
failed=0
failures=""
for step in "$@"; do
  echo "$name: $step"
  if ${MAKE:-make} --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "$name: $step passed"
  else
    failed=$((failed + 1))
    failures="$failures $step"
    echo "$name: $step FAILED"
  fi
done

# Report the tally and fail if any step failed
echo "$name: $passed passed, $failed failed${failures:+ ($failures )}"
test "$failed" -eq 0
