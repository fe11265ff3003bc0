#!/bin/bash
# Check the Murphi models with rumur and replay their known counterexamples
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD:-$here/../build/model/murphi}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$work"

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL missing tool $tool"
    exit 1
  fi
done

passed=0
failed=0

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the error that the run must report.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$work/$name.m
  cp "$here/murphi/$model.m" "$source"
  for setting in "$@"; do
    local key=${setting%%=*}
    local value=${setting#*=}
    if ! grep -q "^  $key: " "$source"; then
      echo "FAIL $name: no constant $key in $model.m"
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^  $key: .*;/  $key: $value;/" "$source"
  done

  if ! rumur --threads "$threads" --pack-state off --deadlock-detection stuttering \
         "$source" -o "$work/$name.c" > "$work/$name.rumur.log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
    echo "FAIL $name: model does not build (see $work/$name.rumur.log)"
    failed=$((failed + 1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$work/$name.log" | tail -1)

  if [ $status -eq 124 ]; then
    echo "FAIL $name: timed out after ${limit}s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
      echo "PASS $name: no error, $states, ${seconds}s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: status $status (see $work/$name.log)"
      failed=$((failed + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -qF "$expect" "$work/$name.log"; then
      echo "PASS $name: reports \"$expect\" as expected, $states, ${seconds}s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: expected \"$expect\", status $status (see $work/$name.log)"
      failed=$((failed + 1))
    fi
  fi
}

# Models of the design
check ring_core ring pass
check ring_global ring pass USE_GLOBAL=true WATCH=0 LOCAL_TRAFFIC=false
check ring_reset ring pass TILES=2 USE_RESET=true WATCH=0
check ring_reset_escape ring pass USE_RESET=true WATCH=0 ADAPTIVE=false
check allocator allocator pass
check ring_starvation ring pass STARVE_CHECK=true WATCH=0
check ring_starvation_late ring pass STARVE_CHECK=true WATCH=0 PAUSE_AFTER=3 STARVE_PASSES=8

# Order of adaptive packets
check ring_adaptive_order ring "packet overtook an earlier packet of its flow" WATCH=2

# Each design rule removed in turn must give a counterexample
check ring_no_bubble ring "deadlock" WATCH=0 BUBBLE_RULE=false
check ring_no_quiet ring "counter never exceeds free room" TILES=2 USE_RESET=true WATCH=0 QUIET_RULE=false
check ring_short_reset ring "counter never exceeds free room" TILES=2 USE_RESET=true WATCH=0 RESET_LENGTH_RULE=false
check ring_no_entry_pause ring "entering packet starves behind continuing traffic" STARVE_CHECK=true WATCH=0 ENTRY_PAUSE=false
check allocator_quiet_6 allocator "counter never exceeds the free room downstream" QUIET=6

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
