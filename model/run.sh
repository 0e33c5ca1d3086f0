#!/bin/bash
# Buffet model checks

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
out=${MODEL_OUT:-$root/build/model}
limit=300
threads=4
failed=0

# Each check: name, model, expected outcome ("pass" or the errors it may report), constant settings.
checks=(
  "messages;buffet_messages.m;pass;"
  "messages_input_first;buffet_messages.m;pass;INPUT_FIRST=true"
  "messages_drain_first;buffet_messages.m;pass;DRAIN_FIRST=true"
  "pipeline_psum_w1;buffet_pipeline.m;pass;"
  "pipeline_psum_w1_drain_first;buffet_pipeline.m;pass;DRAIN_FIRST=true"
  "pipeline_psum_w3;buffet_pipeline.m;pass;W=3 CAP=6 STAGING_DEPTH=3 DRAIN_DEPTH=2"
  "pipeline_input;buffet_pipeline.m;pass;PSUM=false W=2 CAP=4"
  "pipeline_input_one_pass;buffet_pipeline.m;pass;PSUM=false W=2 CAP=3 PASSES=1"
  "messages_no_update_wait;buffet_messages.m;read returns a stale or torn line|update lands on a line it did not read;BROKEN=1"
  "messages_psum_cap_short;buffet_messages.m;deadlock;PSUM_CAP=5"
  "messages_input_cap_short;buffet_messages.m;deadlock;INPUT_CAP=5"
  "messages_weight_cap_short;buffet_messages.m;deadlock;WEIGHT_CAP=1"
  "pipeline_count_at_write;buffet_pipeline.m;fill overwrites a line;BROKEN=1"
  "pipeline_late_state;buffet_pipeline.m;read returns a stale or torn line;BROKEN=2"
  "pipeline_late_state_input;buffet_pipeline.m;credit below zero|read of a freed or unfilled entry;BROKEN=2 PSUM=false W=2 CAP=4"
  "pipeline_late_update_write;buffet_pipeline.m;read returns a stale or torn line;BROKEN=3"
)

# check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$out" || exit 1
echo "rumur $(rumur --version 2>&1 | head -n 1), results in $out"

summary="$out/summary.txt"
printf '%-34s %10s %8s  %s\n' check states seconds result > "$summary"

fail() {
  echo "FAIL: $name: $1"
  printf '%-34s %10s %8s  %s\n' "$name" - - "FAIL ($1)" >> "$summary"
  failed=1
}

for check in "${checks[@]}"; do
  IFS=';' read -r name model expect settings <<< "$check"
  source="$out/$name.m"
  log="$out/$name.log"
  echo "== $name: $model ${settings:-(as written)}"

  # set the constants, each of which must match exactly one line
  cp "$here/$model" "$source" || exit 1
  ok=1
  for setting in $settings; do
    key=${setting%%=*}
    value=${setting#*=}
    if [ "$(grep -c "^  $key: [a-z0-9]*;" "$source")" != 1 ]; then
      fail "no single constant $key in $model"
      ok=0
      continue
    fi
    sed -i "s/^  $key: [a-z0-9]*;/  $key: $value;/" "$source"
  done
  if [ $ok = 0 ]; then
    continue
  fi

  # generate and compile the verifier
  deadlock=off
  case $model in
    buffet_messages.m) deadlock=stuck ;;
  esac
  if ! rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
         --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    fail "rumur could not generate the verifier (see $out/$name.rumur.log)"
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    fail "the verifier did not compile (see $out/$name.cc.log)"
    continue
  fi

  # run it under the time limit
  start=$(date +%s%N)
  timeout "$limit" "$out/$name" > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
  if [ $status = 124 ]; then
    fail "no result within $limit s"
    continue
  fi
  if [ -z "$states" ]; then
    fail "no state count in $log"
    continue
  fi

  # compare the outcome with the expected one
  reason=$(grep -A 2 "error trace for" "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
  [ -z "$reason" ] && reason=$(grep -m 1 -e "not hit" -e "violated" "$log" | sed 's/^[[:space:]]*//')
  if [ "$expect" = pass ]; then
    if [ $status = 0 ] && grep -q "No error found" "$log"; then
      result=pass
    else
      result="FAIL (${reason:-exit status $status})"
      failed=1
    fi
  else
    if [ $status != 0 ] && [ -n "$reason" ] && echo "$reason" | grep -q -E "$expect"; then
      result="fails as expected ($reason)"
    else
      result="FAIL (expected one of: $expect, got: ${reason:-exit status $status})"
      failed=1
    fi
  fi
  echo "   $states states, $seconds s, $result"
  printf '%-34s %10s %8s  %s\n' "$name" "$states" "$seconds" "$result" >> "$summary"
done

echo
cat "$summary"
if [ $failed != 0 ]; then
  echo "MODEL CHECKS FAILED"
  exit 1
fi
echo "MODEL CHECKS PASSED"
