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
R="USE_RESET=true WATCH=0"
check ring_core ring pass
check ring_global ring pass USE_GLOBAL=true WATCH=0 LOCAL_TRAFFIC=false
check ring_reset ring pass TILES=2 $R ADAPTIVE=false
check ring_reset_twice ring pass TILES=2 $R ADAPTIVE=false RESETS=2 DISABLES=0 IDLE_CHECK=false
check ring_reset_adaptive ring pass TILES=2 $R DISABLES=0 IDLE_CHECK=false
check ring_reset_escape ring pass $R ADAPTIVE=false RESET_ANY=false DISABLES=0 IDLE_CHECK=false
check allocator allocator pass
check ring_starvation ring pass STARVE_CHECK=true WATCH=0 STARVE_PASSES=2
check ring_starvation_late ring pass STARVE_CHECK=true WATCH=0 PAUSE_AFTER=3 STARVE_PASSES=3
check pause_escape pause pass
check pause_shared pause pass CONTINUING=2 HOLDS=2

# The bounds above are exact
check ring_starvation_bound ring "entering packet starves behind continuing traffic" STARVE_CHECK=true WATCH=0 STARVE_PASSES=1
check ring_starvation_late_bound ring "entering packet starves behind continuing traffic" STARVE_CHECK=true WATCH=0 PAUSE_AFTER=3 STARVE_PASSES=2
check pause_shared_bound pause "continuing packet held by one pause too many" CONTINUING=2 HOLDS=1

# Order of adaptive packets
check ring_adaptive_order ring "packet overtook an earlier packet of its flow" WATCH=2

# Each design rule removed in turn must give a counterexample
check ring_no_bubble ring "deadlock" WATCH=0 BUBBLE_RULE=false
check ring_no_quiet ring "exceeds free room" TILES=2 $R ADAPTIVE=false DISABLES=0 QUIET_RULE=false
check ring_first_sample_load ring "exceeds free room" TILES=2 $R ADAPTIVE=false DISABLES=0 LOAD_RULE=false
check ring_no_notice ring "deadlock" TILES=2 $R ADAPTIVE=false DISABLES=0 NOTICE_RULE=false
check ring_no_low_seen ring "liveness property \"links return to idle\" violated" TILES=2 $R ADAPTIVE=false DISABLES=0 LOW_SEEN_RULE=false
check ring_no_entry_pause ring "entering packet starves behind continuing traffic" STARVE_CHECK=true WATCH=0 ENTRY_PAUSE=false
check ring_no_turn ring "continuing packet held by a second pause" STARVE_CHECK=true WATCH=0 TURN_RULE=false
check pause_no_turn pause "continuing packet held by one pause too many" TURN_RULE=false
check allocator_quiet_6 allocator "counter never exceeds the free room downstream" QUIET=6
check allocator_first_sample_load allocator "counter never exceeds the free room downstream" LOAD_RULE=false

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
