#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_OUT:-$root/build/model}
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}
passed=0
failed=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found" >&2
    exit 2
  fi
done
mkdir -p "$out"

# check NAME SOURCE EXPECT [SETTING=VALUE ...]
# EXPECT is "pass" or a piece of the error that the checker must report.
check() {
  local name=$1 source=$2 expect=$3
  shift 3
  local dir=$out/$name
  local model=$dir/$name.m
  mkdir -p "$dir"
  cp "$source" "$model"

  local setting key value
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key : .*;$" "$model"; then
      echo "FAIL $name: no constant $key in $source"
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^  $key : .*;$/  $key : $value;/" "$model"
  done

  # one thread searches breadth first, so a counterexample is a shortest one
  local search_threads=$threads
  if [ "$expect" != pass ]; then
    search_threads=1
  fi

  local result detail states seconds start
  if ! rumur --quiet --threads "$search_threads" --deadlock-detection stuck "$model" --output "$dir/$name.c" \
       >"$dir/rumur.log" 2>&1; then
    result=error
    detail="rumur failed, see $dir/rumur.log"
  elif ! cc -std=gnu11 -O2 -mcx16 "$dir/$name.c" -o "$dir/$name" -lpthread >"$dir/cc.log" 2>&1; then
    result=error
    detail="cc failed, see $dir/cc.log"
  else
    start=$(date +%s.%N)
    set +e
    timeout "$time_limit" "$dir/$name" >"$dir/check.log" 2>&1
    local status=$?
    set -e
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    states=$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' "$dir/check.log" | tail -1)
    if [ "$status" -eq 124 ]; then
      result=error
      detail="over the $time_limit s limit"
    elif [ "$status" -eq 0 ] && grep -q "No error found" "$dir/check.log"; then
      result=pass
      detail="no error"
    elif grep -q "error(s) found" "$dir/check.log"; then
      result=fail
      detail=$(awk '/error trace for the error/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit }' \
        "$dir/check.log")
      detail=${detail#Assertion failed: *: }
      if grep -q "liveness property .* violated" "$dir/check.log"; then
        detail=$(grep -o 'liveness property "[^"]*" violated' "$dir/check.log" | head -1)
      fi
    else
      result=error
      detail="checker ended with status $status and no verdict"
    fi
  fi

  local verdict=FAIL
  if [ "$expect" = pass ] && [ "$result" = pass ]; then
    verdict=ok
  elif [ "$expect" != pass ] && [ "$result" = fail ] && [[ $detail == *"$expect"* ]]; then
    verdict=ok
  fi
  if [ "$verdict" = ok ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-4s %-40s %-6s %10s states %8.1f s  %s\n' \
    "$verdict" "$name" "$result" "${states:-0}" "${seconds:-0}" "$detail"
}

messages=$root/model/fmi_messages.m
pipeline=$root/model/fmi_snoop_pipeline.m
owner='pool hands X to another owner while the host holds it'
overtook='back-invalidate response overtook the writeback'
drains='liveness property "traffic drains" violated'

if [ $# -gt 0 ]; then
  for source in "$@"; do
    check "$(basename "$source" .m)" "$source" pass
  done
else
  check messages "$messages" pass
  check messages_pool_parks_read "$messages" "$drains" POOL_SERVES_READ_DURING_BI=false CORE_RESETS=0
  check messages_pool_parks_write "$messages" "$drains" POOL_TAKES_WRITE_DURING_BI=false CORE_RESETS=0
  check messages_pool_forgets_late_read "$messages" "$owner" POOL_KEEPS_HOST_AFTER_LATE_READ=false CORE_RESETS=0
  check messages_birsp_not_behind_writes "$messages" "$overtook" BLOCK_ORDERS_BIRSP=false CORE_RESETS=0
  check messages_host_birsp_before_writeback "$messages" "$overtook" HOST_WAITS_FOR_WRITE_ACCEPT=false \
    CORE_RESETS=0
  check messages_error_write_not_finished "$messages" "snoop response held by no write" \
    ERROR_WRITE_FINISHES=false CORE_RESETS=0
  check messages_hit_not_held "$messages" "$owner" BLOCK_HOLDS_HIT_SNOOP=false CORE_RESETS=0
  check messages_reset_header_before_commit "$messages" "$owner" RESET_HEADER_AFTER_COMMIT=false
  check messages_no_discard_after_reset "$messages" "with no read in flight" DISCARD_UNTIL_RESET_ACK=false
  check messages_stale_reset_ack "$messages" "reset ack while running" RESET_EPOCH=false
  check messages_both_resets_unanswered "$messages" "reset ack while running" BOTH_RESETS_WHILE_ANSWERED=false

  check pipeline "$pipeline" pass
  check pipeline_match_takes_retiring "$pipeline" 'wait mask names a read' \
    MATCH_SKIPS_RETIRING=false
  check pipeline_mask_clears_at_pick "$pipeline" "wait mask names a read" \
    MASK_CLEARS_ON_ACCEPT=false
  check pipeline_misses_always_first "$pipeline" "release passed over by too many misses" \
    MISSES_TAKE_TURNS=false
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
