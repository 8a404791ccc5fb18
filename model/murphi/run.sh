#!/bin/sh
# Murphi checks of the ordering protocol and the slice append pipeline
#
# Usage: model/murphi/run.sh [ordering] [append]
# The rules of the architecture plan are run as well and must fail, each with
# its own counterexample, so that a model that has stopped seeing them fails.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
models=$root/model/murphi
work=${MURPHI_WORK:-$root/build/murphi}
threads=${MURPHI_THREADS:-4}
limit=${MURPHI_SECONDS:-300}

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run.sh: $tool not found; install the Debian package rumur and a C compiler" >&2
    exit 2
  fi
done

mkdir -p "$work" || exit 2
passed=0
failed=0

# check NAME MODEL DEADLOCK_MODE EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the error that the run must end with.
check() {
  name=$1
  model=$2
  deadlock=$3
  expect=$4
  shift 4

  source=$work/$name.m
  cp "$models/$model.m" "$source"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: " "$source"; then
      echo "FAIL $name: no constant $constant in $model.m"
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
  done

  if ! rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
         --pack-state off --colour off -o "$work/$name.c" "$source" \
       || ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread; then
    echo "FAIL $name: model does not build"
    failed=$((failed + 1))
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$work/$name" >"$work/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$work/$name.log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: stopped after $limit s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
      echo "pass $name: $explored in $seconds s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: see $work/$name.log"
      grep -A 2 'error trace for\|not hit' "$work/$name.log" | sed 's/^/    /'
      failed=$((failed + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "$expect" "$work/$name.log"; then
      echo "pass $name: fails as expected ($expect) after $explored in $seconds s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: expected \"$expect\", see $work/$name.log"
      failed=$((failed + 1))
    fi
  fi
}

targets=${*:-ordering append}

for target in $targets; do
  case $target in
    ordering)
      check ordering ordering stuck pass
      check ordering_splice_on_pass ordering stuck "bin out of patch order" \
        SPLICE_ON_PASS=true
      check ordering_patch_from_pointer ordering stuck "wrong patch number" \
        PATCH_FROM_POINTER=true
      check ordering_limit_at_flush ordering stuck "entry of the next pass binned" \
        LIMIT_AT_FLUSH=true
      # A pass of two patches keeps the search for the hang short
      check ordering_plan_flush_hang ordering stuck "deadlock" \
        LIMIT_AT_FLUSH=true SPLICE_ON_PASS=true CHECK_BINS=false \
        LAST_PATCH=1 PATCHES=3
      ;;
    append)
      check append append stuttering pass
      check append_plan_flush_idle append stuttering "FLUSH done with entries not in memory" \
        PLAN_FLUSH_IDLE=true
      check append_done_at_walk_end append stuttering "FLUSH done with entries not in memory" \
        DONE_AT_WALK_END=true
      check append_token_ungated append stuttering "FLUSH done with entries not in memory" \
        TOKEN_UNGATED=true
      # A second write buffer entry lets two grants follow each other
      check append_level_requests append stuttering "grant finds no chunk" \
        LEVEL_REQUESTS=true WRITE_BUFFER=2
      ;;
    *)
      echo "run.sh: unknown model $target" >&2
      exit 2
      ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
