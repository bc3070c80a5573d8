-- CONSTANTS

const
  TILES: 2;
  PHY_DEPTH: 3;        -- primitives and frames in flight on one phy direction
  REQ_DEPTH: 5;        -- conn_unit request FIFO (4) and the north-channel register (1)
  RSP_DEPTH: 3;        -- response registers between the crossbar and conn_unit
  DESC: 1;             -- frame credits a receiver can grant

-- TYPES

type
  tile_id: scalarset(TILES);
  credit: 0..DESC;

  conn_state: enum { CLOSED, OUT_PENDING, OUT_ABORT, IN_PENDING, OPEN };
  partner_state: enum { P_IDLE, P_OPENING, P_INBOUND, P_CONN };
  xbar_state: enum { X_IDLE, X_OPENING, X_ANNOUNCED, X_CONN };

  phy_kind: enum { ADDR_FRAME, DATA_FRAME, OPEN_ACCEPT, OPEN_REJECT, CLOSE, BREAK, CREDIT };
  req_kind: enum { REQ_OPEN, REQ_ACCEPT, REQ_REJECT, REQ_CLOSE };
  rsp_kind: enum { RSP_ACCEPT, RSP_REJECT, RSP_INBOUND, RSP_CLOSE };

  phy_msg: record
    kind: phy_kind;
    persist: boolean;  -- address frame only
    reason: 0..1;      -- OPEN_REJECT only, 1 is a collision
    frames: credit;    -- CREDIT only
  end;

  req_msg: record
    kind: req_kind;
    persist: boolean;  -- REQ_OPEN only
  end;

  rsp_msg: record
    kind: rsp_kind;
    persist: boolean;  -- RSP_INBOUND only, stands for the address frame on xb_tx
  end;

  phy_queue: record
    count: 0..PHY_DEPTH;
    items: array [0..PHY_DEPTH-1] of phy_msg;
  end;

  req_queue: record
    count: 0..REQ_DEPTH;
    items: array [0..REQ_DEPTH-1] of req_msg;
  end;

  rsp_queue: record
    count: 0..RSP_DEPTH;
    items: array [0..RSP_DEPTH-1] of rsp_msg;
  end;

  -- one side of a phy link, credit fields shared by tile and partner
  link_end: record
    tx_frames: credit;   -- frame credits granted by the other end
    rx_granted: credit;  -- granted and not yet used
    rx_held: credit;     -- received and not yet passed on
  end;

  tile_rec: record
    state: conn_state;
    persist: boolean;
    addr_sent: boolean;  -- IN_PENDING only
    credits: link_end;
  end;

  partner_rec: record
    state: partner_state;
    persist: boolean;
    credits: link_end;
  end;

  xbar_rec: record
    state: xbar_state;
    peer: tile_id;
  end;

-- STATE

var
  tile: array [tile_id] of tile_rec;
  partner: array [tile_id] of partner_rec;
  link_up: array [tile_id] of boolean;
  to_partner: array [tile_id] of phy_queue;   -- phy_tx
  to_tile: array [tile_id] of phy_queue;      -- phy_rx
  req: array [tile_id] of req_queue;
  rsp: array [tile_id] of rsp_queue;
  xbar: array [tile_id] of xbar_rec;

-- QUEUES

procedure phy_push(var q: phy_queue; m: phy_msg);
begin
  assert q.count < PHY_DEPTH "phy channel overflow";
  q.items[q.count] := m;
  q.count := q.count + 1;
end;

procedure phy_pop(var q: phy_queue);
begin
  for i: 0..PHY_DEPTH-2 do
    q.items[i] := q.items[i+1];
  endfor;
  undefine q.items[PHY_DEPTH-1];
  q.count := q.count - 1;
end;

procedure phy_flush(var q: phy_queue);
begin
  undefine q.items;
  q.count := 0;
end;

procedure req_push(var q: req_queue; m: req_msg);
begin
  assert q.count < REQ_DEPTH "request FIFO overflow";
  q.items[q.count] := m;
  q.count := q.count + 1;
end;

procedure req_pop(var q: req_queue);
begin
  for i: 0..REQ_DEPTH-2 do
    q.items[i] := q.items[i+1];
  endfor;
  undefine q.items[REQ_DEPTH-1];
  q.count := q.count - 1;
end;

procedure rsp_push(var q: rsp_queue; m: rsp_msg);
begin
  assert q.count < RSP_DEPTH "response channel overflow";
  q.items[q.count] := m;
  q.count := q.count + 1;
end;

procedure rsp_pop(var q: rsp_queue);
begin
  for i: 0..RSP_DEPTH-2 do
    q.items[i] := q.items[i+1];
  endfor;
  undefine q.items[RSP_DEPTH-1];
  q.count := q.count - 1;
end;

-- MESSAGES

procedure send_phy(t: tile_id; k: phy_kind; reason: 0..1; frames: credit; persist: boolean);
var m: phy_msg;
begin
  undefine m;
  m.kind := k;
  if k = OPEN_REJECT then m.reason := reason; endif;
  if k = CREDIT then m.frames := frames; endif;
  if k = ADDR_FRAME then m.persist := persist; endif;
  if link_up[t] then
    phy_push(to_partner[t], m);
  endif;
end;

procedure send_partner(t: tile_id; k: phy_kind; frames: credit; persist: boolean);
var m: phy_msg;
begin
  undefine m;
  m.kind := k;
  if k = OPEN_REJECT then m.reason := 0; endif;
  if k = CREDIT then m.frames := frames; endif;
  if k = ADDR_FRAME then m.persist := persist; endif;
  phy_push(to_tile[t], m);
end;

procedure send_req(t: tile_id; k: req_kind; persist: boolean);
var m: req_msg;
begin
  undefine m;
  m.kind := k;
  if k = REQ_OPEN then m.persist := persist; endif;
  req_push(req[t], m);
end;

procedure send_rsp(t: tile_id; k: rsp_kind; persist: boolean);
var m: rsp_msg;
begin
  undefine m;
  m.kind := k;
  if k = RSP_INBOUND then m.persist := persist; endif;
  rsp_push(rsp[t], m);
end;

-- CREDITS

procedure open_credits(var c: link_end);
begin
  c.tx_frames := 0;
  c.rx_granted := 0;
end;

-- Outstanding grants are voided at close. Frames already held still leave.
procedure void_credits(var c: link_end);
begin
  c.tx_frames := 0;
  c.rx_granted := 0;
end;

function grantable(c: link_end): 0..DESC;
begin
  return DESC - c.rx_held - c.rx_granted;
end;

procedure take_grant(var c: link_end; frames: credit);
begin
  assert c.tx_frames + frames <= DESC "frame credits beyond the receiver's descriptors";
  c.tx_frames := c.tx_frames + frames;
end;

procedure take_frame(var c: link_end);
begin
  assert c.rx_granted > 0 "receiver overrun, frame without credit";
  c.rx_granted := c.rx_granted - 1;
  c.rx_held := c.rx_held + 1;
end;

-- TILE STATES

procedure tile_close(t: tile_id);
begin
  tile[t].state := CLOSED;
  undefine tile[t].persist;
  undefine tile[t].addr_sent;
  void_credits(tile[t].credits);
end;

procedure tile_open(t: tile_id);
begin
  tile[t].state := OPEN;
  undefine tile[t].addr_sent;
  open_credits(tile[t].credits);
end;

function other(t: tile_id): tile_id;
begin
  for u: tile_id do
    if u != t then
      return u;
    endif;
  endfor;
  error "a single tile has no crossbar peer";
end;

-- CROSSBAR

procedure xbar_idle(t: tile_id);
begin
  xbar[t].state := X_IDLE;
  undefine xbar[t].peer;
end;

procedure xbar_accept(t: tile_id);
var p: tile_id;
begin
  p := xbar[t].peer;
  assert xbar[p].state = X_OPENING "accept without an opener";
  xbar[t].state := X_CONN;
  xbar[p].state := X_CONN;
  send_rsp(p, RSP_ACCEPT, false);
end;

procedure xbar_reject(t: tile_id);
var p: tile_id;
begin
  p := xbar[t].peer;
  assert xbar[p].state = X_OPENING "reject without an opener";
  xbar_idle(t);
  xbar_idle(p);
  send_rsp(p, RSP_REJECT, false);
end;

-- STARTSTATE

startstate "reset"
  for t: tile_id do
    undefine tile[t];
    tile[t].state := CLOSED;
    tile[t].credits.tx_frames := 0;
    tile[t].credits.rx_granted := 0;
    tile[t].credits.rx_held := 0;

    undefine partner[t];
    partner[t].state := P_IDLE;
    partner[t].credits.tx_frames := 0;
    partner[t].credits.rx_granted := 0;
    partner[t].credits.rx_held := 0;

    link_up[t] := true;

    undefine to_partner[t];
    to_partner[t].count := 0;
    undefine to_tile[t];
    to_tile[t].count := 0;
    undefine req[t];
    req[t].count := 0;
    undefine rsp[t];
    rsp[t].count := 0;

    undefine xbar[t];
    xbar[t].state := X_IDLE;
  endfor;
endstartstate;

ruleset t: tile_id do

  -- CONN_UNIT, PHY RECEIVE

  rule "tile takes a phy message"
    to_tile[t].count > 0 & to_partner[t].count < PHY_DEPTH
  ==>
  var m: phy_msg;
  begin
    m := to_tile[t].items[0];
    phy_pop(to_tile[t]);
    switch m.kind

    case ADDR_FRAME:
      switch tile[t].state
      case CLOSED:
        tile[t].state := OUT_PENDING;
        tile[t].persist := m.persist;
        send_req(t, REQ_OPEN, m.persist);
      case IN_PENDING:
        -- The partner opened while our inbound address frame was on its way. The inbound has
        -- already won at the crossbar, so the partner's open is dropped and the partner yields
        -- on receiving our address frame.
      case OUT_ABORT:
        send_phy(t, OPEN_REJECT, 0, 0, false);
      else
        error "address frame from the phy while a connection is pending or open";
      endswitch;

    case OPEN_ACCEPT:
      if tile[t].state = IN_PENDING then
        send_req(t, REQ_ACCEPT, false);
        tile_open(t);
      else
        error "OPEN_ACCEPT outside IN_PENDING";
      endif;

    case OPEN_REJECT:
      if tile[t].state = IN_PENDING then
        send_req(t, REQ_REJECT, false);
        tile_close(t);
      else
        error "OPEN_REJECT outside IN_PENDING";
      endif;

    case CLOSE, BREAK:
      -- A close or break that crossed our own is ignored silently outside OPEN.
      if tile[t].state = OPEN then
        send_req(t, REQ_CLOSE, false);
        tile_close(t);
      elsif tile[t].state = OUT_PENDING then
        error "CLOSE or BREAK from the phy in OUT_PENDING";
      endif;

    case CREDIT:
      -- A grant sent before a crossing close is ignored outside OPEN.
      if tile[t].state = OPEN then
        take_grant(tile[t].credits, m.frames);
      endif;

    case DATA_FRAME:
      -- A frame sent before a crossing close is dropped silently outside OPEN.
      if tile[t].state = OPEN then
        take_frame(tile[t].credits);
      endif;

    endswitch;
  endrule;

  -- CONN_UNIT, RESPONSES

  rule "tile takes a response"
    rsp[t].count > 0 & to_partner[t].count < PHY_DEPTH
  ==>
  var m: rsp_msg;
  begin
    m := rsp[t].items[0];
    rsp_pop(rsp[t]);
    switch m.kind

    case RSP_ACCEPT:
      switch tile[t].state
      case OUT_PENDING:
        send_phy(t, OPEN_ACCEPT, 0, 0, false);
        tile_open(t);
      case OUT_ABORT:
        send_req(t, REQ_CLOSE, false);
        tile_close(t);
      else
        error "ACCEPT outside OUT_PENDING";
      endswitch;

    case RSP_REJECT:
      switch tile[t].state
      case OUT_PENDING:
        send_phy(t, OPEN_REJECT, 0, 0, false);
        tile_close(t);
      case OUT_ABORT:
        tile_close(t);
      else
        error "REJECT outside OUT_PENDING";
      endswitch;

    case RSP_INBOUND:
      switch tile[t].state
      case CLOSED:
        tile[t].state := IN_PENDING;
        tile[t].persist := m.persist;
        tile[t].addr_sent := false;
      case OUT_PENDING:
        send_phy(t, OPEN_REJECT, 1, 0, false);
        tile[t].state := IN_PENDING;
        tile[t].persist := m.persist;
        tile[t].addr_sent := false;
      case OUT_ABORT:
        send_req(t, REQ_REJECT, false);
        tile_close(t);
      else
        error "INBOUND while a connection is pending or open";
      endswitch;

    case RSP_CLOSE:
      -- A close that crossed our own is ignored silently outside OPEN.
      if tile[t].state = OPEN then
        send_phy(t, CLOSE, 0, 0, false);
        tile_close(t);
      endif;

    endswitch;
  endrule;

  -- CONN_UNIT, OWN ACTIONS

  rule "tile sends the inbound address frame"
    tile[t].state = IN_PENDING & !tile[t].addr_sent & link_up[t] & to_partner[t].count < PHY_DEPTH
  ==>
  begin
    send_phy(t, ADDR_FRAME, 0, 0, tile[t].persist);
    tile[t].addr_sent := true;
  endrule;

  rule "tile sees the link down"
    !link_up[t] & tile[t].state != CLOSED & tile[t].state != OUT_ABORT
  ==>
  begin
    switch tile[t].state
    case OUT_PENDING:
      -- The OPEN request cannot be taken back, so the tile waits for its answer.
      tile[t].state := OUT_ABORT;
      undefine tile[t].persist;
    case IN_PENDING:
      send_req(t, REQ_REJECT, false);
      tile_close(t);
    case OPEN:
      send_req(t, REQ_CLOSE, false);
      tile_close(t);
    endswitch;
  endrule;

  rule "idle timer closes a persistent connection"
    tile[t].state = OPEN & tile[t].persist & to_partner[t].count < PHY_DEPTH
  ==>
  begin
    send_phy(t, CLOSE, 0, 0, false);
    send_req(t, REQ_CLOSE, false);
    tile_close(t);
  endrule;

  rule "tile grants credit"
    tile[t].state = OPEN & grantable(tile[t].credits) > 0 & link_up[t] & to_partner[t].count < PHY_DEPTH
  ==>
  var n: credit;
  begin
    n := grantable(tile[t].credits);
    send_phy(t, CREDIT, 0, n, false);
    tile[t].credits.rx_granted := tile[t].credits.rx_granted + n;
  endrule;

  rule "tile sends a frame"
    tile[t].state = OPEN & tile[t].credits.tx_frames > 0 & link_up[t] & to_partner[t].count < PHY_DEPTH
  ==>
  begin
    send_phy(t, DATA_FRAME, 0, 0, false);
    tile[t].credits.tx_frames := tile[t].credits.tx_frames - 1;
  endrule;

  rule "received frame leaves the tile"
    tile[t].credits.rx_held > 0
  ==>
  begin
    tile[t].credits.rx_held := tile[t].credits.rx_held - 1;
  endrule;

  -- CROSSBAR

  -- The arbiter may pick any waiting tile, which covers both arbitration wait time and round
  -- robin. The crossbar holds a request while a response register it must fill is full.
  rule "crossbar takes a request"
    req[t].count > 0 & rsp[other(t)].count < RSP_DEPTH & rsp[t].count < RSP_DEPTH
  ==>
  var m: req_msg;
  var u: tile_id;
  begin
    m := req[t].items[0];
    req_pop(req[t]);
    u := other(t);
    switch m.kind

    case REQ_OPEN:
      switch xbar[t].state
      case X_ANNOUNCED:
        -- The inbound announced to this tile wins, so its own OPEN is dropped unanswered.
      case X_IDLE:
        if xbar[u].state = X_IDLE then
          xbar[t].state := X_OPENING;
          xbar[t].peer := u;
          xbar[u].state := X_ANNOUNCED;
          xbar[u].peer := t;
          send_rsp(u, RSP_INBOUND, m.persist);
        else
          send_rsp(t, RSP_REJECT, false);
        endif;
      else
        error "OPEN from a tile with a connection";
      endswitch;

    case REQ_ACCEPT:
      if xbar[t].state = X_ANNOUNCED then
        xbar_accept(t);
      else
        error "ACCEPT without an inbound";
      endif;

    case REQ_REJECT:
      if xbar[t].state = X_ANNOUNCED then
        xbar_reject(t);
      else
        error "REJECT without an inbound";
      endif;

    case REQ_CLOSE:
      switch xbar[t].state
      case X_CONN:
        send_rsp(xbar[t].peer, RSP_CLOSE, false);
        xbar_idle(xbar[t].peer);
        xbar_idle(t);
      case X_IDLE, X_ANNOUNCED:
        -- a close that crossed the peer's, ignored
      else
        error "CLOSE while an open is unanswered";
      endswitch;

    endswitch;
  endrule;

  rule "crossbar refuses an open"
    req[t].count > 0 & req[t].items[0].kind = REQ_OPEN
    & xbar[t].state = X_IDLE & rsp[t].count < RSP_DEPTH
  ==>
  begin
    req_pop(req[t]);
    send_rsp(t, RSP_REJECT, false);
  endrule;

  -- LINK PARTNER

  rule "partner opens"
    partner[t].state = P_IDLE & link_up[t] & to_tile[t].count < PHY_DEPTH
  ==>
  begin
    partner[t].state := P_OPENING;
    partner[t].persist := false;
    send_partner(t, ADDR_FRAME, 0, false);
  endrule;

  rule "partner opens a persistent connection"
    partner[t].state = P_IDLE & link_up[t] & to_tile[t].count < PHY_DEPTH
  ==>
  begin
    partner[t].state := P_OPENING;
    partner[t].persist := true;
    send_partner(t, ADDR_FRAME, 0, true);
  endrule;

  rule "partner accepts"
    partner[t].state = P_INBOUND & to_tile[t].count < PHY_DEPTH
  ==>
  begin
    send_partner(t, OPEN_ACCEPT, 0, false);
    partner[t].state := P_CONN;
    open_credits(partner[t].credits);
  endrule;

  rule "partner rejects"
    partner[t].state = P_INBOUND & to_tile[t].count < PHY_DEPTH
  ==>
  begin
    send_partner(t, OPEN_REJECT, 0, false);
    partner[t].state := P_IDLE;
    undefine partner[t].persist;
  endrule;

  ruleset k: phy_kind do
    rule "partner closes"
      partner[t].state = P_CONN & (k = CLOSE | k = BREAK) & to_tile[t].count < PHY_DEPTH
    ==>
    begin
      send_partner(t, k, 0, false);
      partner[t].state := P_IDLE;
      undefine partner[t].persist;
      void_credits(partner[t].credits);
    endrule;
  endruleset;

  rule "partner grants credit"
    partner[t].state = P_CONN & grantable(partner[t].credits) > 0 & to_tile[t].count < PHY_DEPTH
  ==>
  var n: credit;
  begin
    n := grantable(partner[t].credits);
    send_partner(t, CREDIT, n, false);
    partner[t].credits.rx_granted := partner[t].credits.rx_granted + n;
  endrule;

  rule "partner sends a frame"
    partner[t].state = P_CONN & partner[t].credits.tx_frames > 0 & to_tile[t].count < PHY_DEPTH
  ==>
  begin
    send_partner(t, DATA_FRAME, 0, false);
    partner[t].credits.tx_frames := partner[t].credits.tx_frames - 1;
  endrule;

  rule "partner passes a frame on"
    partner[t].credits.rx_held > 0
  ==>
  begin
    partner[t].credits.rx_held := partner[t].credits.rx_held - 1;
  endrule;

  rule "partner takes a phy message"
    to_partner[t].count > 0
  ==>
  var m: phy_msg;
  begin
    m := to_partner[t].items[0];
    phy_pop(to_partner[t]);
    switch m.kind

    case ADDR_FRAME:
      if partner[t].state = P_IDLE | partner[t].state = P_OPENING then
        -- An inbound address frame ends the partner's own pending open.
        partner[t].state := P_INBOUND;
        partner[t].persist := m.persist;
      else
        error "address frame to a partner that is answering or connected";
      endif;

    case OPEN_ACCEPT:
      if partner[t].state = P_OPENING then
        partner[t].state := P_CONN;
        open_credits(partner[t].credits);
      else
        error "OPEN_ACCEPT to a partner that is not opening";
      endif;

    case OPEN_REJECT:
      if partner[t].state = P_OPENING then
        partner[t].state := P_IDLE;
        undefine partner[t].persist;
      else
        error "OPEN_REJECT to a partner that is not opening";
      endif;

    case CLOSE:
      if partner[t].state = P_CONN then
        partner[t].state := P_IDLE;
        undefine partner[t].persist;
        void_credits(partner[t].credits);
      endif;

    case CREDIT:
      if partner[t].state = P_CONN then
        take_grant(partner[t].credits, m.frames);
      endif;

    case DATA_FRAME:
      if partner[t].state = P_CONN then
        take_frame(partner[t].credits);
      endif;

    else
      error "tile sent a BREAK";
    endswitch;
  endrule;

  -- LINK

  rule "link goes down"
    link_up[t]
  ==>
  begin
    link_up[t] := false;
    phy_flush(to_partner[t]);
    phy_flush(to_tile[t]);
    partner[t].state := P_IDLE;
    undefine partner[t].persist;
    void_credits(partner[t].credits);
    partner[t].credits.rx_held := 0;
  endrule;

  rule "link comes up"
    !link_up[t] & (tile[t].state = CLOSED | tile[t].state = OUT_ABORT)
  ==>
  begin
    link_up[t] := true;
  endrule;

endruleset;

-- OWNERSHIP

function channels_empty(t: tile_id): boolean;
begin
  return to_partner[t].count = 0 & to_tile[t].count = 0
         & req[t].count = 0 & rsp[t].count = 0;
end;

invariant "tile and crossbar agree once their channels are empty"
  forall t: tile_id do
    (req[t].count = 0 & rsp[t].count = 0)
    ->
    ((tile[t].state = OPEN) = (xbar[t].state = X_CONN)
     & (tile[t].state = CLOSED -> xbar[t].state = X_IDLE)
     & (tile[t].state = OUT_PENDING -> xbar[t].state = X_OPENING)
     & (tile[t].state = IN_PENDING -> xbar[t].state = X_ANNOUNCED))
  endforall;

invariant "tile and partner agree once the phy channels are empty"
  forall t: tile_id do
    (link_up[t] & to_partner[t].count = 0 & to_tile[t].count = 0)
    ->
    ((tile[t].state = OPEN) = (partner[t].state = P_CONN)
     & (tile[t].state = OUT_PENDING -> partner[t].state = P_OPENING)
     & ((tile[t].state = IN_PENDING & tile[t].addr_sent) -> partner[t].state = P_INBOUND))
  endforall;

invariant "crossbar pairs are symmetric"
  forall t: tile_id do
    (xbar[t].state = X_CONN -> (xbar[xbar[t].peer].state = X_CONN & xbar[xbar[t].peer].peer = t))
    & (xbar[t].state = X_OPENING -> (xbar[xbar[t].peer].state = X_ANNOUNCED & xbar[xbar[t].peer].peer = t))
  endforall;

invariant "both ends of a connection agree on persistence"
  forall t: tile_id do
    (tile[t].state = OPEN & tile[other(t)].state = OPEN & xbar[t].state = X_CONN
     & channels_empty(t) & channels_empty(other(t)))
    -> tile[t].persist = tile[other(t)].persist
  endforall;

-- DATA

invariant "credits in flight never exceed the receiver's room"
  forall t: tile_id do
    (link_up[t] & tile[t].state = OPEN & partner[t].state = P_CONN)
    ->
    (partner[t].credits.tx_frames <= tile[t].credits.rx_granted
     & tile[t].credits.tx_frames <= partner[t].credits.rx_granted)
  endforall;

-- DEADLOCK

liveness "every tile can return to closed with the crossbar idle"
  forall t: tile_id do
    tile[t].state = CLOSED & partner[t].state = P_IDLE & xbar[t].state = X_IDLE & channels_empty(t)
  endforall;
