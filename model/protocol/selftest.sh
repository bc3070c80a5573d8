#!/usr/bin/env bash
# Each case breaks one rule of a model with sed and must make the checker fail with the given message.
set -u

rumur=${RUMUR:-rumur}
rumur_flags=${RUMUR_FLAGS:---threads 4}
cc=${CC:-gcc}
cflags=${MODEL_CFLAGS:--O2 -mcx16}
out=${MODEL_OUT:-build/model}/selftest
limit=${MODEL_TIMEOUT:-300}
here=$(dirname "$0")

# NAME|MODEL|SED EXPRESSION|EXPECTED MESSAGE
cases=(
"fifo_depth_3|connection|s/^  REQ_DEPTH: 5;/  REQ_DEPTH: 3;/|request FIFO overflow"
"fifo_depth_4|connection|s/^  REQ_DEPTH: 5;/  REQ_DEPTH: 4;/|request FIFO overflow"
"link_down_out_pending_closes|connection|s/^      tile\[t\].state := OUT_ABORT;/      send_req(t, REQ_CLOSE, false); tile_close(t);/|CLOSE while an open is unanswered"
"link_down_in_pending_closes|connection|s/^      send_req(t, REQ_REJECT, false);/      send_req(t, REQ_CLOSE, false);/;s/^      case X_IDLE, X_ANNOUNCED:/      case X_ANNOUNCED: xbar_reject(t);\n      case X_IDLE:/|tile and crossbar agree"
"phy_open_in_in_pending|connection|s/^        -- The partner opened while our inbound address frame.*/        error \"address frame from the phy in IN_PENDING\";/|address frame from the phy in IN_PENDING"
"crossing_close_response|connection|s/^      -- A close that crossed our own is ignored silently outside OPEN./      if tile[t].state != OPEN \& tile[t].state != CLOSED then error \"response CLOSE outside OPEN and CLOSED\"; endif;/|response CLOSE outside OPEN and CLOSED"
"crossing_close_phy|connection|s/^      -- A close or break that crossed our own is ignored silently outside OPEN./      if tile[t].state = IN_PENDING then error \"phy CLOSE in IN_PENDING\"; endif;/|phy CLOSE in IN_PENDING"
"stale_frame_overrun|connection|s/^      -- A frame sent before a crossing close is dropped silently outside OPEN./      if tile[t].state != OPEN then error \"frame outside OPEN counted as overrun\"; endif;/|frame outside OPEN counted as overrun"
"crossbar_answers_dropped_open|connection|s/^        -- The inbound announced to this tile wins, so its own OPEN is dropped unanswered./        send_rsp(t, RSP_REJECT, false);/|REJECT outside OUT_PENDING"
)

mkdir -p "$out"
passed=0
failed=0

for entry in "${cases[@]}"; do
  IFS='|' read -r name model expr expected <<< "$entry"
  source_file="$here/$model.m"
  broken="$out/$name.m"
  log="$out/$name.log"

  sed -e "$expr" "$source_file" > "$broken"
  if cmp -s "$source_file" "$broken"; then
    echo "FAIL $name: the break did not apply"
    failed=$((failed + 1))
    continue
  fi

  if ! $rumur $rumur_flags --output "$out/$name.c" "$broken" > "$log" 2>&1 \
     || ! $cc $cflags -o "$out/$name" "$out/$name.c" -lpthread >> "$log" 2>&1; then
    echo "FAIL $name: did not build, see $log"
    failed=$((failed + 1))
    continue
  fi

  timeout "$limit" "$out/$name" >> "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -q -- "$expected" "$log"; then
    steps=$(grep -c '^Rule ' "$log")
    echo "PASS $name: \"$expected\" after $steps steps"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected \"$expected\", see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
