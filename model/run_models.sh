#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$root/model/murphi
build=${MODEL_BUILD:-$root/build/model}
limit=300
mkdir -p "$build"

command -v rumur >/dev/null || { echo "FAIL rumur not installed (apt-get install rumur)"; exit 1; }
command -v cc >/dev/null || { echo "FAIL no C compiler"; exit 1; }

status=0

# BUILD AND RUN
# run NAME SOURCE EXPECT [sed expressions...]
# EXPECT is "pass", or the text of the error that the variant must end in.
run() {
  local name=$1 source=$2 expect=$3
  shift 3
  local model=$build/$name.m
  cp "$source" "$model"
  for expression in "$@"; do
    sed -i "$expression" "$model"
  done
  if [ $# -gt 0 ] && cmp -s "$source" "$model"; then
    echo "FAIL $name: variant edits matched nothing"
    status=1
    return
  fi

  if ! rumur --threads 2 --output "$build/$name.c" "$model" >"$build/$name.gen.log" 2>&1; then
    echo "FAIL $name: rumur"
    cat "$build/$name.gen.log"
    status=1
    return
  fi
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  local start=$SECONDS
  local result=0
  timeout $limit "$build/$name" >"$build/$name.log" 2>&1 || result=$?
  local seconds=$((SECONDS - start))
  local explored
  explored=$(grep -E "states, [0-9]+ rules fired" "$build/$name.log" | tr -s ' \t' ' ' || true)

  if [ $result -eq 124 ]; then
    echo "FAIL $name: over $limit s"
    status=1
  elif [ "$expect" = pass ]; then
    if [ $result -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
      echo "PASS $name:$explored (${seconds} s)"
    else
      echo "FAIL $name: $(grep -A2 'error trace for' "$build/$name.log" | tail -1 | tr -s ' \t' ' ')"
      status=1
    fi
  else
    if [ $result -ne 0 ] && grep -A2 "error trace for" "$build/$name.log" | grep -qF "$expect"; then
      echo "PASS $name fails as expected: $expect (${seconds} s)"
    else
      echo "FAIL $name: expected \"$expect\", got: $(grep -A2 'error trace for' "$build/$name.log" | tail -1 | tr -s ' \t' ' ')"
      status=1
    fi
  fi
}

messages=$source_dir/rfc_messages.m
pipeline=$source_dir/rfc_pipeline.m

# MODELS WITH EVERY FIX
run rfc_messages "$messages" pass
run rfc_messages_no_reset "$messages" pass \
  's/^  RESETS        : true;/  RESETS        : false;/'
run rfc_pipeline "$pipeline" pass

# COUNTEREXAMPLES
# Each fix turned off must still fail on its own property, so that the
# properties above cannot pass for want of reach.
run rfc_pipeline_r1 "$pipeline" 'invariant "R1 no victim is still referenced" failed' \
  's/^  MERGED_VIEW            : true;/  MERGED_VIEW            : false;/'
run rfc_pipeline_r2 "$pipeline" 'invariant "R2 tag word matches the line state" failed' \
  's/^  WHOLE_WORD_FROM_MERGED : true;/  WHOLE_WORD_FROM_MERGED : false;/'
run rfc_pipeline_r6 "$pipeline" 'invariant "R6 every hit names its own line" failed' \
  's/^  REPLAY                 : true;/  REPLAY                 : false;/'
run rfc_pipeline_rob_full "$pipeline" 'stage 3 finds the reorder buffer full' \
  's/^  CREDITS                : true;/  CREDITS                : false;/'
run rfc_pipeline_miss_full "$pipeline" 'stage 3 finds the miss queue full' \
  's/^  CREDITS                : true;/  CREDITS                : false;/' \
  's/^  MISS_SIZE     : 2;/  MISS_SIZE     : 1;/'
run rfc_pipeline_ready "$pipeline" 'request accepted at the edge that applies a change' \
  's/^  READY_LOW_BEFORE_APPLY : true;/  READY_LOW_BEFORE_APPLY : false;/'
run rfc_messages_drain "$messages" 'configuration applied under traffic' \
  's/^  DRAIN_ON_COUNT : true;/  DRAIN_ON_COUNT : false;/'
run rfc_messages_handshake "$messages" 'invalidate sent before the last one was taken' \
  's/^  ACK_LOW_FIRST  : true;/  ACK_LOW_FIRST  : false;/'

# RTL SCHEMES
# The replay register and the invalidate walk, each broken the way an RTL
# edit could break it.
run rfc_pipeline_kill "$pipeline" 'invariant "accepted minus returned matches the requests held" failed' \
  '/^  requeue := /s/(compare_killed | fail)/fail/'
run rfc_pipeline_walk "$pipeline" 'invalidate of a line in use' \
  's/^  walk_hold := inval_valid | walk_busy | drop_valid;/  walk_hold := false;/'
run rfc_pipeline_restart "$pipeline" 'invariant "no stale line open to requests" failed' \
  's/^    if !walk_busy then/    if true then/'

# REACH
# Conditions that the passing runs must visit. Each is added as a false
# invariant, so a run that ends on it shows a trace into the condition.
cover() {
  local name=$1 source=$2 condition=$3
  cp "$source" "$build/$name.src.m"
  printf '\ninvariant "reached" !(%s);\n' "$condition" >>"$build/$name.src.m"
  run "$name" "$build/$name.src.m" 'invariant "reached" failed'
}

cover reach_rob_full "$pipeline" "rob_count = ROB_SIZE"
cover reach_miss_full "$pipeline" "miss_count = MISS_SIZE & input_valid"
cover reach_replay_kill "$pipeline" "replay_valid & compare_valid & compare_killed"
cover reach_replay_alternate "$pipeline" "replay_valid & compare_valid & !compare_killed"
cover reach_no_free_way "$pipeline" "compare_valid & lines[0].count > 0 & lines[1].count > 0"
cover reach_port_wait "$pipeline" "input_valid & !compare_valid & write_valid & !write.hit"
cover reach_drain_stall "$pipeline" "stall & write_valid"
cover reach_walk_wait "$pipeline" "walk_busy & input_valid"
cover reach_walk_drop "$pipeline" "drop_valid & exists w : way_t do lines[w].valid & reference(lines[w].tile) + WALK_FIRST = drop_owner end"
cover reach_walk_restart "$pipeline" "inval_valid & walk_busy"
cover reach_drain_lite_reset "$messages" "lite_reset & drain_state = DRAIN_WAIT & accept_stall"
cover reach_drain_clk_reset "$messages" "clk_reset & lite_state = LITE_WAIT_ACK"

if [ $status -ne 0 ]; then
  echo "MODEL FAIL"
else
  echo "MODEL PASS"
fi
exit $status
