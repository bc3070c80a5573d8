-- CONSTANTS

const
  TILES: 2;
  CONNS: 4;            -- connection names, enough for the live one and those of older frames
  PHY_DEPTH: 2;        -- primitives and frames in flight on one phy direction
  REQ_DEPTH: 5;        -- conn_unit request queue and port register
  RSP_DEPTH: 2;        -- response registers between the crossbar and conn_unit
  TX_DEPTH: 2;         -- frames taken on xb_tx and not yet past the transmit head
  DESC: 1;             -- frame credits a receiver can grant, also the receive path's depth

-- TYPES

type
  tile_id: scalarset(TILES);
  conn_id: scalarset(CONNS);
  credit: 0..DESC;

  conn_state: enum { CLOSED, OUT_PENDING, OUT_ABORT, IN_PENDING, OPEN };
  partner_state: enum { P_IDLE, P_OPENING, P_INBOUND, P_CONN };
  xbar_state: enum { X_IDLE, X_OPENING, X_ANNOUNCED, X_CONN, X_CLOSING };

  phy_kind: enum { ADDR_FRAME, DATA_FRAME, OPEN_ACCEPT, OPEN_REJECT, CLOSE, BREAK, CREDIT };
  req_kind: enum { REQ_OPEN, REQ_ACCEPT, REQ_REJECT, REQ_CLOSE };
  rsp_kind: enum { RSP_ACCEPT, RSP_REJECT, RSP_INBOUND, RSP_CLOSE };

  -- conn fields name the connection that a frame belongs to. They serve the checks only,
  -- and no tile or partner decides anything by them.
  phy_msg: record
    kind: phy_kind;
    reason: 0..1;      -- OPEN_REJECT only, 1 is a collision
    frames: credit;    -- CREDIT only
    conn: conn_id;     -- frames and OPEN_ACCEPT from the tile, data frames from the partner
  end;

  req_msg: record
    kind: req_kind;
    wait: credit;      -- receive frames still ahead of the request
  end;

  rsp_msg: record
    kind: rsp_kind;
    conn: conn_id;     -- RSP_ACCEPT and RSP_INBOUND
  end;

  tx_frame: record
    address: boolean;
    stale: boolean;    -- taken before the response that started the tile's connection
    conn: conn_id;     -- data frames only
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

  rx_path: record
    count: 0..DESC;
    items: array [0..DESC-1] of conn_id;
  end;

  tx_path: record
    count: 0..TX_DEPTH;
    items: array [0..TX_DEPTH-1] of tx_frame;
  end;

  -- one side of a phy link, credit fields shared by tile and partner
  link_end: record
    tx_frames: credit;   -- frame credits granted by the other end
    rx_granted: credit;  -- granted and not yet used
    rx_held: credit;     -- received and not yet passed on
  end;

  tile_rec: record
    state: conn_state;
    addr_sent: boolean;  -- IN_PENDING only
    closing: 0..TX_DEPTH; -- OPEN only, frames still ahead of a CLOSE response's CLOSE
    conn: conn_id;       -- IN_PENDING and OPEN
    credits: link_end;
  end;

  partner_rec: record
    state: partner_state;
    conn: conn_id;       -- P_INBOUND and P_CONN
    credits: link_end;
  end;

  xbar_rec: record
    state: xbar_state;
    peer: tile_id;
    conn: conn_id;
  end;

-- STATE

var
  tile: array [tile_id] of tile_rec;
  partner: array [tile_id] of partner_rec;
  link_up: array [tile_id] of boolean;
  to_partner: array [tile_id] of phy_queue;   -- phy_tx
  to_tile: array [tile_id] of phy_queue;      -- phy_rx
  req: array [tile_id] of req_queue;
  north: array [tile_id] of req_queue;        -- north-channel register, one entry used
  rsp: array [tile_id] of rsp_queue;
  rx: array [tile_id] of rx_path;             -- received, not yet left on xb_rx
  tx: array [tile_id] of tx_path;             -- taken on xb_tx, not yet past the head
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

procedure rx_pop(var q: rx_path);
begin
  for i: 0..DESC-1 do
    if i < DESC - 1 then
      q.items[i] := q.items[i+1];
    endif;
  endfor;
  undefine q.items[DESC-1];
  q.count := q.count - 1;
end;

procedure tx_push(var q: tx_path; f: tx_frame);
begin
  assert q.count < TX_DEPTH "transmit path overflow";
  q.items[q.count] := f;
  q.count := q.count + 1;
end;

procedure tx_pop(var q: tx_path);
begin
  for i: 0..TX_DEPTH-2 do
    q.items[i] := q.items[i+1];
  endfor;
  undefine q.items[TX_DEPTH-1];
  q.count := q.count - 1;
end;

-- MESSAGES

procedure send_phy(t: tile_id; k: phy_kind; reason: 0..1; frames: credit);
var m: phy_msg;
begin
  undefine m;
  m.kind := k;
  if k = OPEN_REJECT then m.reason := reason; endif;
  if k = CREDIT then m.frames := frames; endif;
  if k = ADDR_FRAME | k = OPEN_ACCEPT then m.conn := tile[t].conn; endif;
  if link_up[t] then
    phy_push(to_partner[t], m);
  endif;
end;

procedure send_phy_frame(t: tile_id; c: conn_id);
var m: phy_msg;
begin
  undefine m;
  m.kind := DATA_FRAME;
  m.conn := c;
  if link_up[t] then
    phy_push(to_partner[t], m);
  endif;
end;

procedure send_partner(t: tile_id; k: phy_kind; frames: credit);
var m: phy_msg;
begin
  undefine m;
  m.kind := k;
  if k = OPEN_REJECT then m.reason := 0; endif;
  if k = CREDIT then m.frames := frames; endif;
  if k = DATA_FRAME then m.conn := partner[t].conn; endif;
  phy_push(to_tile[t], m);
end;

-- The port register passes a request to the north channel's register in the next cycle.
procedure advance_request(t: tile_id);
begin
  if north[t].count = 0 & req[t].count > 0 & req[t].items[0].wait = 0 then
    north[t].items[0] := req[t].items[0];
    north[t].count := 1;
    req_pop(req[t]);
  endif;
end;

-- A request waits for every frame already in the receive path. For an OPEN these are the
-- frames ahead of its own address frame, which the model does not place in the path.
procedure send_req(t: tile_id; k: req_kind);
var m: req_msg;
begin
  undefine m;
  m.kind := k;
  m.wait := rx[t].count;
  req_push(req[t], m);
  advance_request(t);
end;

procedure send_rsp(t: tile_id; k: rsp_kind);
var m: rsp_msg;
begin
  undefine m;
  m.kind := k;
  rsp_push(rsp[t], m);
end;

procedure send_rsp_conn(t: tile_id; k: rsp_kind; c: conn_id);
var m: rsp_msg;
begin
  undefine m;
  m.kind := k;
  m.conn := c;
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

-- The inbound address frame is on xb_tx from the cycle of its INBOUND response.
procedure take_address_frame(t: tile_id);
var f: tx_frame;
begin
  undefine f;
  f.address := true;
  f.stale := false;
  tx_push(tx[t], f);
end;

-- TILE STATES

procedure tile_close(t: tile_id);
begin
  tile[t].state := CLOSED;
  undefine tile[t].addr_sent;
  undefine tile[t].closing;
  undefine tile[t].conn;
  void_credits(tile[t].credits);
end;

procedure tile_open(t: tile_id);
begin
  tile[t].state := OPEN;
  undefine tile[t].addr_sent;
  tile[t].closing := 0;
  open_credits(tile[t].credits);
end;

-- Frames taken on xb_tx before a response that starts a connection belong to an earlier one.
procedure mark_stale(t: tile_id; c: conn_id);
begin
  for i: 0..TX_DEPTH-1 do
    if i < tx[t].count then
      assert tx[t].items[i].address | tx[t].items[i].conn != c
        "frame of a new connection taken before its response";
      tx[t].items[i].stale := true;
    endif;
  endfor;
end;

procedure close_to_phy(t: tile_id);
begin
  for i: 0..TX_DEPTH-1 do
    if i < tx[t].count then
      assert tx[t].items[i].stale | tx[t].items[i].address | tx[t].items[i].conn != tile[t].conn
        "CLOSE to the phy ahead of a frame of its connection";
    endif;
  endfor;
  send_phy(t, CLOSE, 0, 0);
  send_req(t, REQ_CLOSE);
  tile_close(t);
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

-- TRANSMIT HEAD

-- Stale frames and frames in CLOSED or OUT_PENDING are dropped, the inbound address frame
-- goes in IN_PENDING, and a data frame goes in OPEN against a credit.
function head_drops(t: tile_id): boolean;
var f: tx_frame;
begin
  f := tx[t].items[0];
  return f.stale
         | tile[t].state = CLOSED | tile[t].state = OUT_PENDING | tile[t].state = OUT_ABORT
         | (f.address & tile[t].state = OPEN);
end;

function head_sends(t: tile_id): boolean;
var f: tx_frame;
begin
  f := tx[t].items[0];
  return !f.stale
         & ((f.address & tile[t].state = IN_PENDING)
            | (!f.address & tile[t].state = OPEN & tile[t].credits.tx_frames > 0));
end;

-- Room on phy_tx for what leaves the head, and for the CLOSE that may follow it.
function close_room(t: tile_id; sent: 0..1): boolean;
begin
  if tile[t].state = OPEN & tile[t].closing = 1 then
    return to_partner[t].count + sent < PHY_DEPTH;
  endif;
  return to_partner[t].count + sent <= PHY_DEPTH;
end;

-- CROSSBAR

-- An ACCEPT or INBOUND response still on its way to the tile
function start_in_flight(t: tile_id): boolean;
begin
  for i: 0..RSP_DEPTH-1 do
    if i < rsp[t].count & (rsp[t].items[i].kind = RSP_ACCEPT | rsp[t].items[i].kind = RSP_INBOUND) then
      return true;
    endif;
  endfor;
  return false;
end;

procedure xbar_idle(t: tile_id);
begin
  xbar[t].state := X_IDLE;
  undefine xbar[t].peer;
  undefine xbar[t].conn;
end;

-- The tile stays busy, and its frames still go to the peer, until its own CLOSE request.
procedure xbar_closing(t: tile_id);
begin
  xbar[t].state := X_CLOSING;
end;

procedure xbar_accept(t: tile_id);
var p: tile_id;
begin
  p := xbar[t].peer;
  assert xbar[p].state = X_OPENING "accept without an opener";
  xbar[t].state := X_CONN;
  xbar[p].state := X_CONN;
  send_rsp_conn(p, RSP_ACCEPT, xbar[t].conn);
end;

procedure xbar_reject(t: tile_id);
var p: tile_id;
begin
  p := xbar[t].peer;
  assert xbar[p].state = X_OPENING "reject without an opener";
  xbar_idle(t);
  xbar_idle(p);
  send_rsp(p, RSP_REJECT);
end;

function close_request_waits(t: tile_id): boolean;
begin
  for i: 0..REQ_DEPTH-1 do
    if i < req[t].count & req[t].items[i].kind = REQ_CLOSE then
      return true;
    endif;
  endfor;
  return north[t].count > 0 & north[t].items[0].kind = REQ_CLOSE;
end;

function conn_free(c: conn_id): boolean;
begin
  for t: tile_id do
    if (xbar[t].state != X_IDLE & xbar[t].conn = c)
       | ((tile[t].state = IN_PENDING | tile[t].state = OPEN) & tile[t].conn = c)
       | ((partner[t].state = P_INBOUND | partner[t].state = P_CONN) & partner[t].conn = c) then
      return false;
    endif;
    for i: 0..RSP_DEPTH-1 do
      if i < rsp[t].count & !isundefined(rsp[t].items[i].conn) & rsp[t].items[i].conn = c then
        return false;
      endif;
    endfor;
    for i: 0..PHY_DEPTH-1 do
      if i < to_partner[t].count & !isundefined(to_partner[t].items[i].conn)
         & to_partner[t].items[i].conn = c then
        return false;
      endif;
      if i < to_tile[t].count & !isundefined(to_tile[t].items[i].conn)
         & to_tile[t].items[i].conn = c then
        return false;
      endif;
    endfor;
    for i: 0..DESC-1 do
      if i < rx[t].count & rx[t].items[i] = c then
        return false;
      endif;
    endfor;
    for i: 0..TX_DEPTH-1 do
      if i < tx[t].count & !tx[t].items[i].address & tx[t].items[i].conn = c then
        return false;
      endif;
    endfor;
  endfor;
  return true;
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
    undefine north[t];
    north[t].count := 0;
    undefine rsp[t];
    rsp[t].count := 0;
    undefine rx[t];
    rx[t].count := 0;
    undefine tx[t];
    tx[t].count := 0;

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
        send_req(t, REQ_OPEN);
      case IN_PENDING:
        -- The partner opened while our inbound address frame was on its way. The inbound has
        -- already won at the crossbar, so the partner's open is dropped and the partner yields
        -- on receiving our address frame.
      case OUT_ABORT:
        send_phy(t, OPEN_REJECT, 0, 0);
      else
        error "address frame from the phy while a connection is pending or open";
      endswitch;

    case OPEN_ACCEPT:
      if tile[t].state = IN_PENDING then
        send_req(t, REQ_ACCEPT);
        tile_open(t);
      else
        error "OPEN_ACCEPT outside IN_PENDING";
      endif;

    case OPEN_REJECT:
      if tile[t].state = IN_PENDING then
        send_req(t, REQ_REJECT);
        tile_close(t);
      else
        error "OPEN_REJECT outside IN_PENDING";
      endif;

    case CLOSE, BREAK:
      -- A close or break that crossed our own is ignored silently outside OPEN.
      if tile[t].state = OPEN then
        send_req(t, REQ_CLOSE);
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
        rx[t].items[rx[t].count] := m.conn;
        rx[t].count := rx[t].count + 1;
      endif;

    endswitch;
  endrule;

  -- CONN_UNIT, RESPONSES

  rule "tile takes a response"
    rsp[t].count > 0 & to_partner[t].count < PHY_DEPTH
    & (rsp[t].items[0].kind != RSP_INBOUND | tx[t].count < TX_DEPTH)
  ==>
  var m: rsp_msg;
  begin
    m := rsp[t].items[0];
    rsp_pop(rsp[t]);
    if (m.kind = RSP_ACCEPT | m.kind = RSP_INBOUND)
       & (tile[t].state = CLOSED | tile[t].state = OUT_PENDING | tile[t].state = OUT_ABORT) then
      mark_stale(t, m.conn);
    endif;
    if m.kind = RSP_INBOUND then
      take_address_frame(t);
    endif;
    switch m.kind

    case RSP_ACCEPT:
      switch tile[t].state
      case OUT_PENDING:
        tile[t].conn := m.conn;
        send_phy(t, OPEN_ACCEPT, 0, 0);
        tile_open(t);
      case OUT_ABORT:
        send_req(t, REQ_CLOSE);
        tile_close(t);
      else
        error "ACCEPT outside OUT_PENDING";
      endswitch;

    case RSP_REJECT:
      switch tile[t].state
      case OUT_PENDING:
        send_phy(t, OPEN_REJECT, 0, 0);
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
        tile[t].addr_sent := false;
        tile[t].conn := m.conn;
      case OUT_PENDING:
        send_phy(t, OPEN_REJECT, 1, 0);
        tile[t].state := IN_PENDING;
        tile[t].addr_sent := false;
        tile[t].conn := m.conn;
      case OUT_ABORT:
        send_req(t, REQ_REJECT);
        tile_close(t);
      case OPEN:
        -- Busy with the last frames of a closed connection.
        if tile[t].closing > 0 then
          send_req(t, REQ_REJECT);
        else
          error "INBOUND while a connection is open";
        endif;
      else
        error "INBOUND while a connection is pending";
      endswitch;

    case RSP_CLOSE:
      -- A close that crossed our own is ignored silently outside OPEN.
      if tile[t].state = OPEN & tile[t].closing = 0 then
        if tx[t].count > 0 then
          tile[t].closing := tx[t].count;
        else
          close_to_phy(t);
        endif;
      endif;

    endswitch;
  endrule;

  -- CONN_UNIT, TRANSMIT HEAD

  rule "transmit head drops a frame"
    tx[t].count > 0 & head_drops(t) & close_room(t, 0)
  ==>
  var f: tx_frame;
  begin
    f := tx[t].items[0];
    assert f.address | xbar[t].state = X_IDLE | xbar[t].conn != f.conn
           | (xbar[t].state != X_OPENING & xbar[t].state != X_ANNOUNCED)
      "frame of a new connection dropped";
    tx_pop(tx[t]);
    if tile[t].state = OPEN & tile[t].closing > 0 then
      tile[t].closing := tile[t].closing - 1;
      if tile[t].closing = 0 then
        close_to_phy(t);
      endif;
    endif;
  endrule;

  rule "transmit head sends a frame"
    tx[t].count > 0 & head_sends(t) & link_up[t] & close_room(t, 1)
  ==>
  var f: tx_frame;
  begin
    f := tx[t].items[0];
    tx_pop(tx[t]);
    if f.address then
      send_phy(t, ADDR_FRAME, 0, 0);
      tile[t].addr_sent := true;
    else
      assert f.conn = tile[t].conn "frame of an earlier connection sent to the phy";
      send_phy_frame(t, f.conn);
      tile[t].credits.tx_frames := tile[t].credits.tx_frames - 1;
      if tile[t].closing > 0 then
        tile[t].closing := tile[t].closing - 1;
        if tile[t].closing = 0 then
          close_to_phy(t);
        endif;
      endif;
    endif;
  endrule;

  -- CONN_UNIT, OWN ACTIONS

  rule "tile sees the link down"
    !link_up[t] & tile[t].state != CLOSED & tile[t].state != OUT_ABORT
  ==>
  begin
    switch tile[t].state
    case OUT_PENDING:
      -- The OPEN request cannot be taken back, so the tile waits for its answer.
      tile[t].state := OUT_ABORT;
    case IN_PENDING:
      send_req(t, REQ_REJECT);
      tile_close(t);
    case OPEN:
      send_req(t, REQ_CLOSE);
      tile_close(t);
    endswitch;
  endrule;

  -- Any open connection may be persistent, so the idle timer may close it at any step.
  rule "idle timer closes a connection"
    tile[t].state = OPEN & to_partner[t].count < PHY_DEPTH
  ==>
  begin
    send_phy(t, CLOSE, 0, 0);
    send_req(t, REQ_CLOSE);
    tile_close(t);
  endrule;

  -- No grant while a request waits in the tile's queue or port. A request in the north
  -- channel does not hold the grant.
  rule "tile grants credit"
    tile[t].state = OPEN & grantable(tile[t].credits) > 0
    & req[t].count = 0
    & link_up[t] & to_partner[t].count < PHY_DEPTH
  ==>
  var n: credit;
  begin
    n := grantable(tile[t].credits);
    send_phy(t, CREDIT, 0, n);
    tile[t].credits.rx_granted := tile[t].credits.rx_granted + n;
  endrule;

  -- CROSSBAR

  -- Until the crossbar takes the tile's CLOSE request, the tile's frames go to the peer,
  -- which drops them at its transmit head once it has closed. The peer drops every frame taken
  -- before the response that starts its connection, so a frame waits on xb_rx while the tile
  -- is announced and until that response has reached the peer.
  rule "received frame leaves on xb_rx"
    rx[t].count > 0
    & xbar[t].state != X_ANNOUNCED & xbar[t].state != X_OPENING
    & ((xbar[t].state != X_CONN & xbar[t].state != X_CLOSING)
       | (tx[xbar[t].peer].count < TX_DEPTH - 1
          & !start_in_flight(xbar[t].peer)))
  ==>
  var c: conn_id;
  begin
    c := rx[t].items[0];
    rx_pop(rx[t]);
    tile[t].credits.rx_held := tile[t].credits.rx_held - 1;
    for i: 0..REQ_DEPTH-1 do
      if i < req[t].count & req[t].items[i].wait > 0 then
        req[t].items[i].wait := req[t].items[i].wait - 1;
      endif;
    endfor;
    advance_request(t);
    if xbar[t].state = X_CONN | xbar[t].state = X_CLOSING then
      assert c = xbar[t].conn "frame forwarded into another connection";
      tx[xbar[t].peer].items[tx[xbar[t].peer].count].address := false;
      tx[xbar[t].peer].items[tx[xbar[t].peer].count].stale := false;
      tx[xbar[t].peer].items[tx[xbar[t].peer].count].conn := c;
      tx[xbar[t].peer].count := tx[xbar[t].peer].count + 1;
    else
      assert xbar[t].state = X_IDLE | c != xbar[t].conn "frame of a new connection discarded";
      error "frame discarded by the crossbar";
    endif;
  endrule;

  -- The arbiter may pick any waiting tile, which covers both arbitration wait time and round
  -- robin. The crossbar holds a request while a response register it must fill is full.
  rule "crossbar takes a request"
    north[t].count > 0 & rsp[other(t)].count < RSP_DEPTH & rsp[t].count < RSP_DEPTH
    & !(north[t].items[0].kind = REQ_OPEN & xbar[t].state = X_IDLE)
  ==>
  var m: req_msg;
  var u: tile_id;
  begin
    m := north[t].items[0];
    req_pop(north[t]);
    advance_request(t);
    u := other(t);
    switch m.kind

    case REQ_OPEN:
      switch xbar[t].state
      case X_ANNOUNCED:
        -- The inbound announced to this tile wins, so its own OPEN is dropped unanswered.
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
        send_rsp(xbar[t].peer, RSP_CLOSE);
        xbar_closing(xbar[t].peer);
        xbar_idle(t);
      case X_CLOSING:
        xbar_idle(t);
      case X_IDLE:
        -- ignored, the tile has no connection here
      case X_ANNOUNCED:
        error "CLOSE from a tile with an inbound announced";
      else
        error "CLOSE while an open is unanswered";
      endswitch;

    endswitch;
  endrule;

  ruleset c: conn_id do
    rule "crossbar announces an inbound"
      north[t].count > 0 & north[t].items[0].kind = REQ_OPEN & xbar[t].state = X_IDLE
      & xbar[other(t)].state = X_IDLE & rsp[other(t)].count < RSP_DEPTH
      & conn_free(c)
    ==>
    var u: tile_id;
    begin
      u := other(t);
      assert !close_request_waits(u) "INBOUND announced before the tile's CLOSE request";
      xbar[t].state := X_OPENING;
      xbar[t].peer := u;
      xbar[t].conn := c;
      xbar[u].state := X_ANNOUNCED;
      xbar[u].peer := t;
      xbar[u].conn := c;
      send_rsp_conn(u, RSP_INBOUND, c);
      req_pop(north[t]);
      advance_request(t);
    endrule;
  endruleset;

  rule "crossbar refuses an open"
    north[t].count > 0 & north[t].items[0].kind = REQ_OPEN
    & xbar[t].state = X_IDLE & rsp[t].count < RSP_DEPTH
  ==>
  begin
    req_pop(north[t]);
    advance_request(t);
    send_rsp(t, RSP_REJECT);
  endrule;

  -- LINK PARTNER

  rule "partner opens"
    partner[t].state = P_IDLE & link_up[t] & to_tile[t].count < PHY_DEPTH
  ==>
  begin
    partner[t].state := P_OPENING;
    send_partner(t, ADDR_FRAME, 0);
  endrule;

  rule "partner accepts"
    partner[t].state = P_INBOUND & to_tile[t].count < PHY_DEPTH
  ==>
  begin
    send_partner(t, OPEN_ACCEPT, 0);
    partner[t].state := P_CONN;
    open_credits(partner[t].credits);
  endrule;

  rule "partner rejects"
    partner[t].state = P_INBOUND & to_tile[t].count < PHY_DEPTH
  ==>
  begin
    send_partner(t, OPEN_REJECT, 0);
    partner[t].state := P_IDLE;
    undefine partner[t].conn;
  endrule;

  -- BREAK acts as CLOSE at the tile, so the partner closes with CLOSE only.
  rule "partner closes"
    partner[t].state = P_CONN & to_tile[t].count < PHY_DEPTH
  ==>
  begin
    send_partner(t, CLOSE, 0);
    partner[t].state := P_IDLE;
    undefine partner[t].conn;
    void_credits(partner[t].credits);
  endrule;

  rule "partner grants credit"
    partner[t].state = P_CONN & grantable(partner[t].credits) > 0 & to_tile[t].count < PHY_DEPTH
  ==>
  var n: credit;
  begin
    n := grantable(partner[t].credits);
    send_partner(t, CREDIT, n);
    partner[t].credits.rx_granted := partner[t].credits.rx_granted + n;
  endrule;

  rule "partner sends a frame"
    partner[t].state = P_CONN & partner[t].credits.tx_frames > 0 & to_tile[t].count < PHY_DEPTH
  ==>
  begin
    send_partner(t, DATA_FRAME, 0);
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
        partner[t].conn := m.conn;
      else
        error "address frame to a partner that is answering or connected";
      endif;

    case OPEN_ACCEPT:
      if partner[t].state = P_OPENING then
        partner[t].state := P_CONN;
        partner[t].conn := m.conn;
        open_credits(partner[t].credits);
      else
        error "OPEN_ACCEPT to a partner that is not opening";
      endif;

    case OPEN_REJECT:
      if partner[t].state = P_OPENING then
        partner[t].state := P_IDLE;
      else
        error "OPEN_REJECT to a partner that is not opening";
      endif;

    case CLOSE:
      if partner[t].state = P_CONN then
        partner[t].state := P_IDLE;
        undefine partner[t].conn;
        void_credits(partner[t].credits);
      endif;

    case CREDIT:
      if partner[t].state = P_CONN then
        take_grant(partner[t].credits, m.frames);
      endif;

    case DATA_FRAME:
      if partner[t].state = P_CONN then
        assert m.conn = partner[t].conn "frame delivered into another connection";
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
    undefine partner[t].conn;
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
         & req[t].count = 0 & north[t].count = 0 & rsp[t].count = 0
         & rx[t].count = 0 & tx[t].count = 0;
end;

invariant "tile and crossbar agree once their channels are empty"
  forall t: tile_id do
    (req[t].count = 0 & north[t].count = 0 & rsp[t].count = 0)
    ->
    ((tile[t].state = OPEN & tile[t].closing = 0) = (xbar[t].state = X_CONN)
     & (tile[t].state = OPEN & tile[t].closing > 0) = (xbar[t].state = X_CLOSING)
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
    & (xbar[t].state = X_CLOSING -> xbar[xbar[t].peer].state = X_IDLE)
    & (xbar[t].state = X_OPENING -> (xbar[xbar[t].peer].state = X_ANNOUNCED & xbar[xbar[t].peer].peer = t))
  endforall;

-- DATA

invariant "credits in flight never exceed the receiver's room"
  forall t: tile_id do
    (link_up[t] & tile[t].state = OPEN & partner[t].state = P_CONN)
    ->
    (partner[t].credits.tx_frames <= tile[t].credits.rx_granted
     & tile[t].credits.tx_frames <= partner[t].credits.rx_granted)
  endforall;

invariant "a connection name is free for the next connection"
  exists c: conn_id do conn_free(c) endexists;

-- DEADLOCK

ruleset t: tile_id do
  liveness "every tile can return to closed with the crossbar idle"
    tile[t].state = CLOSED & partner[t].state = P_IDLE & xbar[t].state = X_IDLE & channels_empty(t);
endruleset;
