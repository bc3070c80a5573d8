#!/usr/bin/env bash
set -u

# SETTINGS
rumur=${RUMUR:-rumur}
rumur_flags=${RUMUR_FLAGS:---threads 4}
cc=${CC:-gcc}
cflags=${MODEL_CFLAGS:--O2 -mcx16}
out=${MODEL_OUT:-build/model}/selftest
limit=${MODEL_TIMEOUT:-300}
here=$(dirname "$0")
only=${1:-}

# CASES
# Each case breaks one rule with sed and must make the checker fail with the given message. The
# checker tries liveness only when nothing else failed, so a case aimed at liveness drops the covers.
# NAME@MODEL@SED EXPRESSION@EXPECTED MESSAGE (a grep pattern)

# Rules before every connection ended with a CLOSE request from each tile: the tile does not
# answer a CLOSE response, and the crossbar frees the tile at once and discards its later frames.
unanswered_close="/^  send_req(t, REQ_CLOSE);\$/d;s/^        xbar_closing(xbar\[t\].peer);/        xbar_idle(xbar[t].peer);/;/^      error \"frame discarded by the crossbar\";/d;/^    & xbar\[t\].state != X_ANNOUNCED & xbar\[t\].state != X_OPENING\$/d;/^        error \"CLOSE from a tile with an inbound announced\";/d;/^     & (tile\[t\].state = OPEN & tile\[t\].closing > 0) = (xbar\[t\].state = X_CLOSING)\$/d;/^      assert !close_request_waits(u) /d"
# The grant waits until the crossbar has taken every request, the one in the north channel too.
grant_after_north="s/^    \& req\[t\].count = 0\$/    \& req[t].count = 0 \& north[t].count = 0/"

cases=(
"fifo_depth_2@connection@s/^  REQ_DEPTH: 5;/  REQ_DEPTH: 2;/@request FIFO overflow"
"fifo_depth_4@connection@${unanswered_close};${grant_after_north};s/^  REQ_DEPTH: 5;/  REQ_DEPTH: 4;/@request FIFO overflow"
"link_down_out_pending_closes@connection@s/^      tile\[t\].state := OUT_ABORT;/      send_req(t, REQ_CLOSE); tile_close(t);/@CLOSE while an open is unanswered"
"link_down_in_pending_closes@connection@s/^      send_req(t, REQ_REJECT);/      send_req(t, REQ_CLOSE);/@CLOSE from a tile with an inbound announced"
"phy_open_in_in_pending@connection@s/^        -- The partner opened while our inbound address frame.*/        error \"address frame from the phy in IN_PENDING\";/@address frame from the phy in IN_PENDING"
"crossing_close_response@connection@s/^      -- A close that crossed our own is ignored silently outside OPEN./      if tile[t].state != OPEN \& tile[t].state != CLOSED then error \"response CLOSE outside OPEN and CLOSED\"; endif;/@response CLOSE outside OPEN and CLOSED"
"crossing_close_phy@connection@s/^      -- A close or break that crossed our own is ignored silently outside OPEN./      if tile[t].state = IN_PENDING then error \"phy CLOSE in IN_PENDING\"; endif;/@phy CLOSE in IN_PENDING"
"stale_frame_overrun@connection@s/^      -- A frame sent before a crossing close is dropped silently outside OPEN./      if tile[t].state != OPEN then error \"frame outside OPEN counted as overrun\"; endif;/@frame outside OPEN counted as overrun"
"crossbar_answers_dropped_open@connection@s/^        -- The inbound announced to this tile wins, so its own OPEN is dropped unanswered./        send_rsp(t, RSP_REJECT);/@REJECT outside OUT_PENDING"
"request_skips_receive_path@connection@s/^  m.wait := rx\[t\].count;/  m.wait := 0;/@frame discarded by the crossbar\|frame forwarded into another connection"
"close_skips_transmit_path@connection@s/^        if tx\[t\].count > 0 then/        if false then/@CLOSE to the phy ahead of a frame of its connection"
"no_stale_frame_drop@connection@s/^      mark_stale(t, m.conn);/      -- frames kept/@frame of an earlier connection sent to the phy\|address frame to a partner that is answering or connected"
"port_holds_only_clear_requests@connection@${unanswered_close};${grant_after_north};s/^  assert q.count < REQ_DEPTH \"request FIFO overflow\";/  assert q.count < REQ_DEPTH - 1 | (q.count = REQ_DEPTH - 1 \& q.items[0].wait = 0) \"request FIFO overflow\";/@request FIFO overflow"
"grant_before_crossbar_takes_accept@connection@${unanswered_close}@frame of a new connection discarded"
"close_response_unanswered@connection@/^  send_req(t, REQ_CLOSE);\$/d@invariant \"tile and crossbar agree once their channels are empty\" failed"
"announce_to_closing_tile@connection@s/^      \& xbar\[other(t)\].state = X_IDLE \& rsp/      \& (xbar[other(t)].state = X_IDLE | xbar[other(t)].state = X_CLOSING) \& rsp/@INBOUND announced before the tile's CLOSE request\|CLOSE from a tile with an inbound announced"
"forward_while_announced@connection@/^    & xbar\[t\].state != X_ANNOUNCED & xbar\[t\].state != X_OPENING\$/d@frame of a new connection discarded"
"forward_before_start_response@connection@s/^          \& !start_in_flight(xbar\[t\].peer)))/          ))/@frame of a new connection taken before its response\|frame of a new connection dropped"
"start_without_row_credit@credit_loop@s/^              \& avail_frames >= 1 \& avail_rows >= old_tx.head.rows;/              \& avail_frames >= 1;/@integer overflow in subtraction in expression (avail_rows - old_tx.head.rows)"
"grant_lost_at_frame_start@credit_loop@s/^    new_frames := avail_frames - 1;/    new_frames := old_tx.frames - 1;/@integer overflow in subtraction in expression (old_tx.frames - 1)"
"primitive_inside_frame@credit_loop@s/^  prim_ok := old_tx.sending = 0 \& /  prim_ok := /;s/^  elsif old_tx.sending > 0 then/  elsif old_tx.sending > 0 \& !prim_ok then/@primitive inside a frame"
"primitives_before_frames@credit_loop@s/^  take_frame := start_ok \& (!prim_ok | old_tx.last_prim);/  take_frame := start_ok \& !prim_ok;/@a startable frame yields to primitives at most once"
"use_taken_from_voided_count@credit_loop@s/^    if rx.open then/    if true then/@integer overflow in subtraction"
"no_void_at_close@credit_loop@/^    .*rx.granted_frames := 0;/d;/^    .*rx.granted_rows := 0;/d@invariant \"credits at the sender and in flight equal the receiver's outstanding grant\" failed"
"grant_from_queue_counts@credit_loop@s/^  grantable_frames := DESC - old_rx.held_frames - old_rx.granted_frames;/  grantable_frames := DESC - old_rx.queued - old_rx.granted_frames;/@invariant \"receiver counts cover the descriptor queue\" failed"
"revision_b_single_descriptor@credit_loop@s/^  DESC: 2; /  DESC: 1; /;s/^              \& avail_frames >= 1 \& /              \& avail_frames >= 2 \& /;/^cover /{N;d}@liveness property \"a waiting frame can start\" violated"
)

# RUNS
mkdir -p "$out"
passed=0
failed=0

for entry in "${cases[@]}"; do
  IFS='@' read -r name model expr expected <<< "$entry"
  if [ -n "$only" ] && [[ "$name" != $only ]] && [[ "$model" != $only ]]; then
    continue
  fi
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
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
