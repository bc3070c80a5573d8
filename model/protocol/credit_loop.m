-- CONSTANTS

const
  DESC: 2;             -- receive descriptors (DESC_DEPTH)
  ROWS: 3;             -- receive SRAM rows
  MAX_ROWS: 2;         -- rows(L) of the longest frame
  MAX_PACKETS: 3;      -- phy packets of the longest frame
  LINK: 2;             -- stages from the sender's select to the receiver's phy port register
  BACK: 2;             -- stages from the receiver's select to the sender's phy port register
  RX_DELAY: 2;         -- stages from the receiver's splitter to its descriptor queue
  WAIT_LIMIT: 1;       -- cycles a startable frame may yield to primitives

-- TYPES

type
  frames_t: 0..DESC;
  rows_t: 0..ROWS;
  frame_rows_t: 1..MAX_ROWS;
  packets_t: 1..MAX_PACKETS;
  remaining_t: 0..MAX_PACKETS;

  packet_kind: enum { NONE, FIRST, FRAME, CREDIT, PRIM, CLOSE };
  tx_input: enum { TX_NONE, TX_PRIM, TX_CLOSE };
  rx_input: enum { RX_NONE, RX_CLOSE, RX_FRAME };

  packet: record
    kind: packet_kind;
    rows: frame_rows_t;    -- FIRST
    packets: packets_t;    -- FIRST
    frames: frames_t;      -- CREDIT
    grant_rows: rows_t;    -- CREDIT
  end;

  credit_pair: record
    valid: boolean;
    frames: frames_t;
    rows: rows_t;
  end;

  head_frame: record
    valid: boolean;
    rows: frame_rows_t;
    packets: packets_t;
  end;

  descriptor: record
    rows: frame_rows_t;
    missing: remaining_t;  -- packets not yet stored
    beats: frame_rows_t;   -- crossbar beats still to leave
  end;

  -- sender: packer, credit check and the splitter's grant register
  sender_rec: record
    open: boolean;
    frames: frames_t;        -- tx_frame_credits
    rows: rows_t;            -- tx_row_credits
    grant: credit_pair;      -- grant_valid, grant_frames, grant_rows
    head: head_frame;        -- frame at the head of the transmit queue
    sending: remaining_t;    -- packets of the current frame still to send
    prim_wait: boolean;      -- a primitive or credit of the other direction waits
    close_wait: boolean;     -- CLOSE waits
    last_prim: boolean;      -- the last slot between frames went to a primitive
    frame_wait: 0..WAIT_LIMIT+1;
    close_age: 0..WAIT_LIMIT+1;
  end;

  -- receiver: splitter, connection unit counts, descriptor queue and its packer
  receiver_rec: record
    open: boolean;
    granted_frames: frames_t;   -- outstanding, granted and not yet used
    granted_rows: rows_t;
    held_frames: frames_t;      -- used and not yet left xb_rx
    held_rows: rows_t;
    use: credit_pair;           -- credit_use, credit_use_rows
    in_frame: remaining_t;      -- packets of the arriving frame still due
    dropping: boolean;          -- that frame arrived after close and is discarded
    rx_pipe: array [0..RX_DELAY-1] of packet;
    queue: array [0..DESC-1] of descriptor;
    queued: 0..DESC;
    done: credit_pair;          -- frame_done, frame_done_rows
    busy: remaining_t;          -- packets of its own frame still to send
    close_wait: boolean;
    last_prim: boolean;
  end;

-- STATE

var
  tx: sender_rec;
  rx: receiver_rec;
  link: array [0..LINK-1] of packet;
  back: array [0..BACK-1] of packet;

-- HELPERS

function none_packet(): packet;
var p: packet;
begin
  undefine p;
  p.kind := NONE;
  return p;
end;

function no_credit(): credit_pair;
var c: credit_pair;
begin
  undefine c;
  c.valid := false;
  return c;
end;

function queued_rows(): 0..DESC*MAX_ROWS;
var n: 0..DESC*MAX_ROWS;
begin
  n := 0;
  for i: 0..DESC-1 do
    if i < rx.queued then
      n := n + rx.queue[i].rows;
    endif;
  endfor;
  return n;
end;

function grant_frames_in_flight(): 0..BACK*DESC;
var n: 0..BACK*DESC;
begin
  n := 0;
  for i: 0..BACK-1 do
    if back[i].kind = CREDIT then
      n := n + back[i].frames;
    endif;
  endfor;
  return n;
end;

function grant_rows_in_flight(): 0..BACK*ROWS;
var n: 0..BACK*ROWS;
begin
  n := 0;
  for i: 0..BACK-1 do
    if back[i].kind = CREDIT then
      n := n + back[i].grant_rows;
    endif;
  endfor;
  return n;
end;

function frames_in_flight(): 0..LINK;
var n: 0..LINK;
begin
  n := 0;
  for i: 0..LINK-1 do
    if link[i].kind = FIRST then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function rows_in_flight(): 0..LINK*MAX_ROWS;
var n: 0..LINK*MAX_ROWS;
begin
  n := 0;
  for i: 0..LINK-1 do
    if link[i].kind = FIRST then
      n := n + link[i].rows;
    endif;
  endfor;
  return n;
end;

function close_in_flight(): boolean;
begin
  return exists i: 0..LINK-1 do link[i].kind = CLOSE endexists
       | exists i: 0..BACK-1 do back[i].kind = CLOSE endexists;
end;

function pipes_empty(): boolean;
begin
  return forall i: 0..LINK-1 do link[i].kind = NONE endforall
       & forall i: 0..BACK-1 do back[i].kind = NONE endforall;
end;

-- STARTSTATE

startstate "reset"
  undefine tx;
  tx.open := true;
  tx.frames := 0;
  tx.rows := 0;
  tx.grant := no_credit();
  tx.head.valid := false;
  tx.sending := 0;
  tx.prim_wait := false;
  tx.close_wait := false;
  tx.last_prim := false;
  tx.frame_wait := 0;
  tx.close_age := 0;

  undefine rx;
  rx.open := true;
  rx.granted_frames := 0;
  rx.granted_rows := 0;
  rx.held_frames := 0;
  rx.held_rows := 0;
  rx.use := no_credit();
  rx.in_frame := 0;
  rx.dropping := false;
  for i: 0..RX_DELAY-1 do
    rx.rx_pipe[i] := none_packet();
  endfor;
  rx.queued := 0;
  rx.done := no_credit();
  rx.busy := 0;
  rx.close_wait := false;
  rx.last_prim := false;

  for i: 0..LINK-1 do
    link[i] := none_packet();
  endfor;
  for i: 0..BACK-1 do
    back[i] := none_packet();
  endfor;
endstartstate;

-- CLOCK

-- One rule is one clock cycle. Its parameters are the inputs that the environment may choose:
-- phy_tx_ready at the sender, xb_rx_ready at the receiver, the next frame offered on xb_tx,
-- a primitive of the other direction, a close asked at either end, and a frame of the
-- receiver's own direction.
ruleset tx_ready: boolean; rx_ready: boolean; offer_rows: 0..MAX_ROWS; offer_extra: boolean;
        tx_event: tx_input; rx_event: rx_input do
rule "clock"
  (offer_rows = 0 -> !offer_extra)
  & ((offer_rows > 0) -> !tx.head.valid)
  & (tx_event = TX_PRIM -> !tx.prim_wait)
  & (tx_event = TX_CLOSE -> (tx.open & !tx.close_wait))
  & (rx_event = RX_CLOSE -> (rx.open & !rx.close_wait))
  & (rx_event = RX_FRAME -> (rx.busy = 0))
==>
var
  old_tx: sender_rec;
  old_rx: receiver_rec;
  old_link: array [0..LINK-1] of packet;
  old_back: array [0..BACK-1] of packet;
  out: packet;
  reply: packet;
  arriving: packet;
  stored: packet;
  avail_frames: 0..2*DESC;
  avail_rows: 0..2*ROWS;
  start_ok: boolean;
  prim_ok: boolean;
  take_frame: boolean;
  grantable_frames: frames_t;
  grantable_rows: rows_t;
  pending_frames: frames_t;
  pending_rows: rows_t;
  new_frames: 0..2*DESC;
  new_rows: 0..2*ROWS;
begin
  old_tx := tx;
  old_rx := rx;
  old_link := link;
  old_back := back;

  -- SENDER, SPLITTER GRANT REGISTER
  arriving := old_back[BACK-1];
  tx.grant := no_credit();
  if arriving.kind = CREDIT & old_tx.open then
    tx.grant.valid := true;
    tx.grant.frames := arriving.frames;
    tx.grant.rows := arriving.grant_rows;
  endif;

  -- SENDER, PACKER SELECT
  avail_frames := old_tx.frames;
  avail_rows := old_tx.rows;
  if old_tx.grant.valid then
    avail_frames := avail_frames + old_tx.grant.frames;
    avail_rows := avail_rows + old_tx.grant.rows;
  endif;

  start_ok := old_tx.open & old_tx.head.valid & old_tx.sending = 0
              & avail_frames >= 1 & avail_rows >= old_tx.head.rows;
  prim_ok := old_tx.sending = 0 & (old_tx.prim_wait | old_tx.close_wait);

  -- Between frames a startable frame and a waiting primitive take turns, so neither starves.
  take_frame := start_ok & (!prim_ok | old_tx.last_prim);

  out := none_packet();
  new_frames := avail_frames;
  new_rows := avail_rows;

  if !tx_ready then
    -- phy_tx_ready low, nothing leaves, the grant is still taken into the counts
  elsif old_tx.sending > 0 then
    out.kind := FRAME;
    tx.sending := old_tx.sending - 1;
  elsif take_frame then
    out.kind := FIRST;
    out.rows := old_tx.head.rows;
    out.packets := old_tx.head.packets;
    new_frames := avail_frames - 1;
    new_rows := avail_rows - old_tx.head.rows;
    tx.sending := old_tx.head.packets - 1;
    undefine tx.head;
    tx.head.valid := false;
    tx.last_prim := false;
  elsif prim_ok then
    if old_tx.close_wait then
      out.kind := CLOSE;
      tx.close_wait := false;
      tx.open := false;
    else
      out.kind := PRIM;
      tx.prim_wait := false;
    endif;
    tx.last_prim := true;
  endif;

  if !tx.open then
    -- voided at close
    new_frames := 0;
    new_rows := 0;
  endif;
  assert new_frames <= DESC "transmit frame credits beyond the receiver's descriptors";
  assert new_rows <= ROWS "transmit row credits beyond the receiver's rows";
  tx.frames := new_frames;
  tx.rows := new_rows;

  -- SENDER, WAIT WATCH
  if tx_ready & start_ok & out.kind != FIRST then
    tx.frame_wait := old_tx.frame_wait + 1;
  elsif out.kind = FIRST | !tx.head.valid then
    tx.frame_wait := 0;
  endif;
  if tx_ready & old_tx.close_wait & old_tx.sending = 0 & out.kind != CLOSE then
    tx.close_age := old_tx.close_age + 1;
  elsif !tx.close_wait then
    tx.close_age := 0;
  endif;

  -- SENDER, CLOSE FROM THE RECEIVER
  -- A frame already started is finished, none starts after.
  if arriving.kind = CLOSE & tx.open then
    tx.open := false;
    tx.frames := 0;
    tx.rows := 0;
    tx.grant := no_credit();
    tx.close_wait := false;
  endif;

  -- SENDER, INPUTS
  if offer_rows > 0 then
    tx.head.valid := true;
    tx.head.rows := offer_rows;
    if offer_extra then
      tx.head.packets := offer_rows + 1;
    else
      tx.head.packets := offer_rows;
    endif;
  endif;
  if tx_event = TX_PRIM then
    tx.prim_wait := true;
  elsif tx_event = TX_CLOSE then
    tx.close_wait := true;
  endif;

  -- LINK TO THE RECEIVER
  for i: 1..LINK-1 do
    link[i] := old_link[i-1];
  endfor;
  link[0] := out;

  -- RECEIVER, SPLITTER
  -- The check sees the outstanding counts less the credit_use still in its register.
  arriving := old_link[LINK-1];
  rx.use := no_credit();
  pending_frames := 0;
  pending_rows := 0;
  if old_rx.use.valid then
    pending_frames := old_rx.use.frames;
    pending_rows := old_rx.use.rows;
  endif;
  stored := none_packet();

  switch arriving.kind
  case FIRST:
    assert old_rx.in_frame = 0 "frame start inside a frame";
    rx.in_frame := arriving.packets - 1;
    if old_rx.open then
      assert old_rx.granted_frames - pending_frames >= 1 "receiver overrun, no frame credit";
      assert old_rx.granted_rows - pending_rows >= arriving.rows "receiver overrun, no row credit";
      rx.use.valid := true;
      rx.use.frames := 1;
      rx.use.rows := arriving.rows;
      rx.dropping := false;
      stored := arriving;
    else
      -- sent before the sender saw our close, dropped silently
      rx.dropping := true;
    endif;
  case FRAME:
    assert old_rx.in_frame > 0 "frame packet outside a frame";
    rx.in_frame := old_rx.in_frame - 1;
    if !old_rx.dropping then
      stored := arriving;
    endif;
  case CREDIT, PRIM, CLOSE:
    assert old_rx.in_frame = 0 "primitive inside a frame";
    if arriving.kind = CLOSE & old_rx.open then
      rx.open := false;
      rx.granted_frames := 0;
      rx.granted_rows := 0;
      rx.close_wait := false;
    endif;
  endswitch;
  if rx.in_frame = 0 then
    rx.dropping := false;
  endif;

  -- RECEIVER, PATH TO THE DESCRIPTOR QUEUE
  for i: 1..RX_DELAY-1 do
    rx.rx_pipe[i] := old_rx.rx_pipe[i-1];
  endfor;
  rx.rx_pipe[0] := stored;

  -- RECEIVER, DESCRIPTOR QUEUE AND EGRESS
  -- Frames are stored whole before they leave, as on a rate-matched connection.
  rx.done := no_credit();
  if rx_ready & old_rx.queued > 0 & old_rx.queue[0].missing = 0 then
    if old_rx.queue[0].beats = 1 then
      rx.done.valid := true;
      rx.done.frames := 1;
      rx.done.rows := old_rx.queue[0].rows;
      for i: 0..DESC-1 do
        if i < DESC-1 then
          rx.queue[i] := rx.queue[i+1];
        endif;
      endfor;
      undefine rx.queue[DESC-1];
      rx.queued := rx.queued - 1;
    else
      rx.queue[0].beats := old_rx.queue[0].beats - 1;
    endif;
  endif;

  stored := old_rx.rx_pipe[RX_DELAY-1];
  if stored.kind = FIRST then
    assert rx.queued < DESC "descriptor queue overflow";
    assert queued_rows() + stored.rows <= ROWS "receive rows overflow";
    rx.queue[rx.queued].rows := stored.rows;
    rx.queue[rx.queued].missing := stored.packets - 1;
    rx.queue[rx.queued].beats := stored.rows;
    rx.queued := rx.queued + 1;
  elsif stored.kind = FRAME then
    assert rx.queued > 0 "frame packet without a descriptor";
    rx.queue[rx.queued-1].missing := rx.queue[rx.queued-1].missing - 1;
  endif;

  -- RECEIVER, CONNECTION UNIT COUNTS AND PACKER
  -- held rises at credit_use and falls at frame_done, so a frame is never counted in neither.
  grantable_frames := DESC - old_rx.held_frames - old_rx.granted_frames;
  grantable_rows := ROWS - old_rx.held_rows - old_rx.granted_rows;
  reply := none_packet();

  if old_rx.busy > 0 then
    rx.busy := old_rx.busy - 1;
  else
    if old_rx.close_wait & (!old_rx.last_prim | rx_event != RX_FRAME) then
      reply.kind := CLOSE;
      rx.open := false;
      rx.close_wait := false;
      rx.granted_frames := 0;
      rx.granted_rows := 0;
      rx.last_prim := true;
    elsif old_rx.open & rx.open & (grantable_frames > 0 | grantable_rows > 0)
          & (!old_rx.last_prim | rx_event != RX_FRAME) then
      reply.kind := CREDIT;
      reply.frames := grantable_frames;
      reply.grant_rows := grantable_rows;
      rx.granted_frames := rx.granted_frames + grantable_frames;
      rx.granted_rows := rx.granted_rows + grantable_rows;
      rx.last_prim := true;
    elsif rx_event = RX_FRAME then
      rx.busy := 1;
      rx.last_prim := false;
    endif;
  endif;

  -- A credit_use in the cycle of a close must not be taken from the voided count, or the count
  -- wraps. The frame is held all the same.
  if old_rx.use.valid then
    if rx.open then
      rx.granted_frames := rx.granted_frames - old_rx.use.frames;
      rx.granted_rows := rx.granted_rows - old_rx.use.rows;
    endif;
    rx.held_frames := rx.held_frames + old_rx.use.frames;
    rx.held_rows := rx.held_rows + old_rx.use.rows;
  endif;
  if old_rx.done.valid then
    rx.held_frames := rx.held_frames - old_rx.done.frames;
    rx.held_rows := rx.held_rows - old_rx.done.rows;
  endif;
  if rx_event = RX_CLOSE then
    rx.close_wait := true;
  endif;

  -- LINK BACK TO THE SENDER
  for i: 1..BACK-1 do
    back[i] := old_back[i-1];
  endfor;
  back[0] := reply;
endrule;
endruleset;

-- CONNECTION

-- A new connection opens once both ends have closed and the link carries nothing of the old
-- one. The handshake itself is in the connection model.
rule "open"
  !tx.open & !rx.open & pipes_empty() & tx.sending = 0 & rx.in_frame = 0
  & !rx.use.valid & !tx.grant.valid
==>
begin
  tx.open := true;
  tx.frames := 0;
  tx.rows := 0;
  tx.close_wait := false;
  rx.open := true;
endrule;

-- DATA

invariant "credits at the sender and in flight equal the receiver's outstanding grant"
  (tx.open & rx.open & !close_in_flight())
  ->
  (tx.frames + (tx.grant.valid ? tx.grant.frames : 0) + grant_frames_in_flight() + frames_in_flight()
     + (rx.use.valid ? rx.use.frames : 0)
   = rx.granted_frames
   & tx.rows + (tx.grant.valid ? tx.grant.rows : 0) + grant_rows_in_flight() + rows_in_flight()
     + (rx.use.valid ? rx.use.rows : 0)
   = rx.granted_rows);

invariant "receiver counts cover the descriptor queue"
  rx.queued <= rx.held_frames & queued_rows() <= rx.held_rows
  & rx.held_frames + rx.granted_frames <= DESC & rx.held_rows + rx.granted_rows <= ROWS;

-- ORDER AND PROGRESS

invariant "a startable frame yields to primitives at most once"
  tx.frame_wait <= WAIT_LIMIT;

invariant "a close waits at most one frame boundary"
  tx.close_age <= WAIT_LIMIT;

cover "descriptor queue full"
  rx.queued = DESC;

cover "receive rows all in use"
  queued_rows() = ROWS;

cover "a frame yields once to a primitive"
  tx.frame_wait = WAIT_LIMIT;

cover "a grant arrives while a frame waits between frames"
  tx.grant.valid & tx.head.valid & tx.sending = 0;

cover "a frame arrives after the receiver closed"
  rx.dropping;

liveness "a waiting frame can start"
  !tx.head.valid;

liveness "the connection can close"
  !tx.open & !rx.open;
