#!/usr/bin/env bash
# ============================================================================
# run.sh  Build and run the unit tests
# ============================================================================
#
# Usage: tests/unit/run.sh [TEST ...]   (default: every tests/unit/*_test.f)
# Each test must print TEST PASS, and must fail with +corrupt_reference.

set -u
cd "$(dirname "$0")/../.."

build_root=${UNIT_BUILD:-build/unit}
threads=${UNIT_THREADS:-4}
mkdir -p "$build_root"

if [ $# -gt 0 ]; then
  tests=("$@")
else
  tests=()
  for list in tests/unit/*_test.f; do
    tests+=("$(basename "$list" .f)")
  done
fi

passed=0
failed=0

for test in "${tests[@]}"; do
  work="$build_root/$test"
  rm -rf "$work"

  # Build
  if ! verilator --binary --timing -Wno-fatal -j "$threads" -Mdir "$work" \
       --top-module "$test" -f "tests/unit/$test.f" > "$work.build.log" 2>&1; then
    echo "FAIL $test: build, see $work.build.log"
    failed=$((failed + 1))
    continue
  fi

  # Run on the true reference
  if ! timeout 60 "$work/V$test" > "$work.log" 2>&1 || ! grep -q "^TEST PASS" "$work.log"; then
    echo "FAIL $test: see $work.log"
    failed=$((failed + 1))
    continue
  fi

  # The same test against a corrupted reference must fail
  if timeout 60 "$work/V$test" +corrupt_reference > "$work.corrupt.log" 2>&1 || grep -q "^TEST PASS" "$work.corrupt.log"; then
    echo "FAIL $test: passes against a corrupted reference, see $work.corrupt.log"
    failed=$((failed + 1))
    continue
  fi

  echo "PASS $test: $(grep -m1 -E '^[0-9]+ checks' "$work.log")"
  passed=$((passed + 1))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
