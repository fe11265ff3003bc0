#!/usr/bin/env bash
# Full sign-off: both levels to GDS, the sign-off command on each level,
# then the project's own checks. Every step runs, and the summary at the
# end lists the failures.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/signoff_logs
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local log="$log_dir/${name}.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log"
  fi
}

# The command's verdict is its last line. Only SIGNOFF PASS passes the step:
# OPEN means that every miss stands in signoff/pending, which is not signed off.
# RECORD=1 renews runs/signoff.csv from this run, to be committed with it.
run_signoff() {
  local config=$1
  local name
  name=$(basename "$config" .toml)
  local record=()
  if [ "${RECORD:-0}" = 1 ]; then
    record=(--record)
  fi
  signoff run "$config" "${record[@]}" 2>&1 | tee "$log_dir/signoff_${name}.out"
  tail -n 1 "$log_dir/signoff_${name}.out" | grep -q '^SIGNOFF PASS'
}

# The partition's sign-off runs while the top is built on its views.
step build_partition make pp-final pp-views
( passed=0; failed=0; failures=()
  step signoff_port_pair run_signoff signoff/port_pair.toml > "$log_dir/partition_step.out"
  echo "$passed $failed ${failures[*]}" > "$log_dir/partition_step.count" ) &
partition_job=$!
step build_top make top-final
wait "$partition_job"
cat "$log_dir/partition_step.out"
read -r partition_passed partition_failed partition_failures < "$log_dir/partition_step.count"
passed=$((passed + partition_passed))
failed=$((failed + partition_failed))
failures+=($partition_failures)
step signoff_group_switch run_signoff signoff/group_switch.toml
step floorplan_partition make check-floorplan CHECK_STAGE=6_final
step floorplan_top make check-floorplan-top CHECK_STAGE=6_final
step flat_timing make check-flat-timing
step clock_report make check-clock-report
step clock_latency make check-clock-latency
step clock_slew make check-clock-slew
step port_register_spread make check-port-registers
step scan_shift make check-scan
step reset_xcheck make check-reset
step hold_buffer_area make check-hold-area
step slvt_share make check-slvt
step ir_drop_sum make check-ir-sum

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
