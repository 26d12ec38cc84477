#!/bin/sh
set -eu

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD:-$model_dir/../build/model}
mkdir -p "$build_dir"

for tool in rumur cc timeout patch; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found (apt-get install rumur gcc patch)" >&2
    exit 1
  fi
done

passed=0
failed=0

# One checker run. The expected outcome is "pass" or the text of the assertion
# that must fail. Constants are overridden as NAME=VALUE, and a planted fault
# is given as the path of a patch from the repository root.
check() {
  name=$1
  source=$2
  expect=$3
  shift 3

  copy=$build_dir/$name.m
  cp "$model_dir/$source" "$copy"
  for setting in "$@"; do
    case $setting in
      *.patch)
        patch --quiet "$copy" < "$model_dir/../$setting"
        ;;
      *)
        sed -i "s/^  ${setting%%=*}: [^;]*;/  ${setting%%=*}: ${setting#*=};/" "$copy"
        ;;
    esac
  done

  rumur --threads 4 --deadlock-detection stuck --pack-state off \
    --set-capacity 2000000000 --output "$build_dir/$name.c" "$copy" >/dev/null
  cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread

  start=$(date +%s)
  status=0
  timeout 300 "$build_dir/$name" >"$build_dir/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' "$build_dir/$name.log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    result=FAIL
    note="timed out after 300 s"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$build_dir/$name.log"; then
      result=PASS
      note="no error"
    else
      result=FAIL
      note=$(grep -m 1 -E "failed|violated|deadlock|error" "$build_dir/$name.log" || echo "exit $status")
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "Assertion failed: .*$expect" "$build_dir/$name.log"; then
      result=PASS
      note="fails as expected: $expect"
    else
      result=FAIL
      note="expected the assertion \"$expect\""
    fi
  fi

  echo "$result $name: ${states:-?} states, $seconds s, $note"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# MESSAGE PROTOCOL
check messages messages.m pass

# ALLOCATION RESERVE AT MODEL SIZE
check reserve_0 messages.m "credited cell dropped for space" \
  WINDOW=4 SEQ_MOD=8 QUEUE_DEPTH=1 FAULTS=0 ALLOC_RESERVE=0
check reserve_1 messages.m pass \
  WINDOW=4 SEQ_MOD=8 QUEUE_DEPTH=1 FAULTS=0 ALLOC_RESERVE=1

# CORE PIPELINE
check pipeline pipeline.m pass

# PLANTED FAULTS IN THE BANK WRITE YIELD
check yield_late pipeline.m "bank takes two accesses in one cycle" \
  tests/faults/model/yield_late.patch
check yield_read_claimed pipeline.m "bank takes two accesses in one cycle" \
  tests/faults/model/yield_read_claimed.patch

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
