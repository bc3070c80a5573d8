Interface
=========

This note gives what is seen at the ports and registers of the tile (``link_tile``) and the
cluster (``link_cluster``), fully enough to verify from. Internal structure is in the plan.
Every port is synchronous to ``clk`` unless the table says otherwise. Buses are little-endian,
and lane *i* of a 128-bit bus is bits ``[32*i+31:32*i]``.

Tile ports
----------

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Edge
     - Meaning
   * - ``clk``
     - in
     - north
     - Core clock, 1.0 ns in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - north
     - Synchronous reset, active low, from a register in the cluster's north channel. The tile
       registers it once more, so it enters and leaves reset one cycle after the pin changes
   * - ``tmr_tick``
     - in
     - north
     - One-cycle pulse, once a microsecond
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - north
     - Scan enable and four chains. ``scan_en`` is 0 in ``func``
   * - ``phy_rx_valid``, ``phy_rx_type[1:0]``, ``phy_rx_data[127:0]``
     - in
     - south
     - Packets from the phy. There is no ready, because the phy can't be stopped
   * - ``phy_link_up``
     - in
     - south
     - Level, 1 while the phy link is up
   * - ``phy_tx_valid``, ``phy_tx_type[1:0]``, ``phy_tx_data[127:0]``
     - out
     - south
     - Packets to the phy, held until taken or until the link falls (section Phy packets)
   * - ``phy_tx_ready``
     - in
     - south
     - The phy takes the packet in a cycle with valid and ready
   * - ``xb_rx_valid``, ``xb_rx_data[127:0]``, ``xb_rx_sof``, ``xb_rx_eof``, ``xb_rx_dwords[1:0]``, ``xb_rx_err``
     - out
     - north
     - Received frames to the crossbar
   * - ``xb_rx_ready``
     - in
     - north
     - The crossbar takes the beat in a cycle with valid and ready
   * - ``xb_tx_valid``, ``xb_tx_data[127:0]``, ``xb_tx_sof``, ``xb_tx_eof``, ``xb_tx_dwords[1:0]``, ``xb_tx_err``
     - in
     - north
     - Frames from the crossbar for the phy
   * - ``xb_tx_ready``
     - out
     - north
     - The tile takes the beat in a cycle with valid and ready
   * - ``xb_con_req_valid``, ``xb_con_req_kind[1:0]``, ``xb_con_req_addr[63:0]``, ``xb_con_req_rate[1:0]``, ``xb_con_req_persist``, ``xb_con_req_awt[15:0]``
     - out
     - north
     - Connection requests, held until taken
   * - ``xb_con_req_ready``
     - in
     - north
     - The arbiter takes the request in a cycle with valid and ready
   * - ``xb_con_rsp_valid``, ``xb_con_rsp_kind[2:0]``, ``xb_con_rsp_rate[1:0]``
     - in
     - north
     - Connection responses, one cycle each, never refused
   * - ``cfg_req_in_valid``, ``cfg_req_in_last``, ``cfg_req_in_data[7:0]``
     - in
     - east (inner)
     - Configuration requests from the center side
   * - ``cfg_rsp_out_valid``, ``cfg_rsp_out_last``, ``cfg_rsp_out_data[7:0]``
     - out
     - east (inner)
     - Configuration responses toward the center
   * - ``cfg_req_out_valid``, ``cfg_req_out_last``, ``cfg_req_out_data[7:0]``
     - out
     - west (outer)
     - Requests passed on to the next tile out
   * - ``cfg_rsp_in_valid``, ``cfg_rsp_in_last``, ``cfg_rsp_in_data[7:0]``
     - in
     - west (outer)
     - Responses from the next tile out

Every tile output is driven by a register, except ``scan_out``, which is tied to 0 until the
chains are stitched. ``DESC_DEPTH`` is a parameter of ``link_tile``, and its value is read from
the CAPABILITY register.

Cluster ports
-------------

The cluster carries the tile's phy and crossbar data ports for all eight tiles, tile *k* in bits
``[k*W+W-1:k*W]`` of each bus (``phy_rx_valid[7:0]``, ``phy_rx_type[15:0]``,
``phy_rx_data[1023:0]``, ``xb_rx_dwords[15:0]`` and so on, ``phy_link_up[7:0]`` and
``phy_tx_ready[7:0]`` included). These pass through port buffers only, so the cluster adds no
cycle to them. The other cluster ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``tmr_clk``
     - in
     - Core clock and the 100 MHz timer reference, asynchronous to each other
   * - ``rst_n``, ``tmr_rst_n``
     - in
     - Asynchronous resets, active low, of the core and the timer domains
   * - ``scan_en``, ``scan_in[33:0]``, ``scan_out[33:0]``
     - in, in, out
     - Chains 4k to 4k+3 are tile *k*'s, 32 is the center column's, 33 its timer domain
   * - ``xb_con_req_valid``, ``xb_con_req_tile[2:0]``, ``xb_con_req_kind[1:0]``, ``xb_con_req_addr[63:0]``, ``xb_con_req_rate[1:0]``, ``xb_con_req_persist``, ``xb_con_req_awt[15:0]``
     - out
     - One tile's connection request at a time, with the tile number
   * - ``xb_con_req_ready``
     - in
     - The crossbar takes the request
   * - ``xb_con_rsp_valid``, ``xb_con_rsp_tile[2:0]``, ``xb_con_rsp_kind[2:0]``, ``xb_con_rsp_rate[1:0]``
     - in
     - A response for the tile named
   * - ``xb_cfg_in_valid``, ``xb_cfg_in_data[127:0]``, ``xb_cfg_in_sof``, ``xb_cfg_in_eof``, ``xb_cfg_in_dwords[1:0]``, ``xb_cfg_in_err``
     - in
     - Configuration packets, in the form of ``xb_tx_*``
   * - ``xb_cfg_in_ready``
     - out
     - The cluster takes the beat
   * - ``xb_cfg_out_valid``, ``xb_cfg_out_data[127:0]``, ``xb_cfg_out_sof``, ``xb_cfg_out_eof``, ``xb_cfg_out_dwords[1:0]``, ``xb_cfg_out_err``
     - out
     - Configuration responses, in the form of ``xb_rx_*``
   * - ``xb_cfg_out_ready``
     - in
     - The crossbar takes the beat

Phy packets
-----------

A packet is a type and 128 bits of payload.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Type
     - Name
     - Payload
   * - ``2'b01``
     - FIRST
     - Lane 0 is the start dword. Lanes 1 to 3 hold frame dwords 0 to 2, or the CRC and zero pad
       in a short frame
   * - ``2'b10``
     - FRAME
     - Four further frame dwords. The frame's last packet holds its last data dwords, the CRC
       dword and zero pad
   * - ``2'b00``
     - PRIM
     - Four primitive dwords, lane 0 first
   * - ``2'b11``
     - XPRIM
     - One extended binary primitive

The start dword holds the frame kind in bits [31:30] (``2'b00`` data frame, ``2'b01`` address
frame), zero in bits [29:9], and the length *L* in bits [8:0]. *L* counts the frame dwords after
the start dword, CRC excluded, and is 1 to 262. A frame is the start dword, *L* dwords and the
CRC dword, so it fills ceil((*L* + 2) / 4) packets. A 1,052-byte frame (*L* = 262) fills 66.
The kinds ``2'b10`` and ``2'b11`` are used only on the configuration port.

The receiver accepts PRIM and XPRIM packets, and cycles without valid, between two packets of a
frame. The tile never sends them there, so each frame it sends is contiguous unless
``phy_tx_ready`` or the crossbar holds it. The tile drives ``phy_tx_valid`` only for a packet
with content: frame packets, one primitive, or one credit grant.

When ``phy_link_up`` falls, the tile drops all that it holds or has queued for the phy: the
waiting primitives and credit grant, the packets in its transmit stages and port register, and
the rest of a frame that has started, which the partner then sees cut short. Counting the
first cycle in which ``phy_link_up`` is 0 as cycle 1, a packet of the lost link may still be
presented in cycles 1 and 2, and ``phy_tx_valid`` is 0 from cycle 3 until the link is back.
Nothing that the tile held or queued before the loss is sent after it. The rest of a frame cut
short is still taken on ``xb_tx`` and dropped without a status bit. Whether a frame whose first
beat was taken on ``xb_tx`` before ``phy_link_up`` fell sets STATUS.unexpected is free.

The phy must keep ``phy_link_up`` at 0 for at least two cycles once it falls, and it must drop
every packet that it takes on ``phy_tx`` while ``phy_link_up`` is 0.

CRC
~~~

The CRC is CRC-32 with polynomial ``0x04C11DB7``, no reflection. The register starts at
``0xFFFFFFFF`` and takes the start dword and then frame dwords 0 to *L* - 1, each from bit 31
down to bit 0. For each bit *b*, with ``fb = crc[31] ^ b``, the register becomes
``{crc[30:0], 1'b0} ^ (fb ? 32'h04C11DB7 : 0)``. The CRC dword sent is the complement of the
register. A received frame is good when its descrambled CRC dword equals the complement of the
register computed over the received dwords.

Scrambling
~~~~~~~~~~

Frame dwords and the CRC dword are scrambled on the phy side. The keystream comes from a 16-bit
register *s* that is set to ``16'hFFFF`` at every start dword. Each step gives the output bit
``s[15]`` and then sets ``s = {s[14:0], s[15]^s[14]^s[12]^s[3]}``. Keystream word *p* holds output
bits 32 *p* to 32 *p* + 31, bit *j* of the word being output bit 32 *p* + *j*. Word 0 belongs to
the start dword, which is sent plain, word 1 + *i* to frame dword *i*, and word *L* + 1 to the CRC.
Pad dwords are zero and are not scrambled. The keystream therefore advances 128 bits a packet.

Primitives
~~~~~~~~~~

A primitive dword holds a code in bits [31:24] and a parameter in bits [23:0].

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Code
     - Name
     - Meaning
   * - ``8'h00``
     - IDLE
     - Filler, ignored
   * - ``8'h01``
     - OPEN_ACCEPT
     - The inbound connection is accepted
   * - ``8'h02``
     - OPEN_REJECT
     - The connection is refused. Bits [7:0] give the reason: 0 refused or no route,
       1 collision with an inbound connection
   * - ``8'h03``
     - CLOSE
     - The connection closes
   * - ``8'h04``
     - BREAK
     - The connection is broken, handled as CLOSE

Any other code is malformed. The receiver acts on the first lane of a PRIM packet that is not
IDLE. Further such lanes in the same packet are malformed and ignored. The tile sends one
primitive a packet, in lane 0, with IDLE in lanes 1 to 3.

The only extended binary primitive is CREDIT: payload bits [127:120] are ``8'h80``, bits [4:0]
grant frame credits (0 to 16), bits [24:16] grant row credits (0 to 256), and all other bits are
zero. Any other code is malformed. A CREDIT with a field above its range or any other bit set
is malformed too.

Crossbar frames
---------------

``xb_rx_*``, ``xb_tx_*`` and both configuration ports carry frames as valid/ready beats. A beat
moves in a cycle with valid and ready. Valid never waits for ready, and a beat is held unchanged
until it is taken. Either side may leave cycles without valid inside a frame.

- A crossbar frame is the phy frame without its CRC and pad, descrambled, in the same lanes.
  Lane 0 of the ``sof`` beat is the start dword, so the receiver knows kind and length at the
  first beat.
- A frame is *L* + 1 dwords in ceil((*L* + 1) / 4) beats. The ``eof`` beat may carry fewer than
  four, and ``dwords`` gives the valid dwords of a beat modulo 4 (0 means four). A 1,052-byte
  frame is 66 beats with 3 dwords in the last. Unused dwords are zero.
- ``xb_rx_err`` is 1 on the ``eof`` beat when the frame's CRC failed, or when the frame was cut
  short by a FIRST packet inside it or by the link going down. A frame cut short ends at once
  with that ``eof`` beat, and does not count in CRC_ERRORS or STATUS.crc_error, since its CRC
  never arrived. A FIRST packet inside a frame also sets STATUS.malformed, and is itself dropped. ``xb_tx_err`` is read with
  ``eof``, and when it is 1 the tile sends the register itself instead of its complement as the
  CRC dword, so the far device rejects the frame.
- The crossbar must keep *L* and ``eof`` consistent, except in a frame that ends with ``err``,
  which may end before its *L* gives. The tile takes *L* for credits and ends the frame at
  ``eof``, with ``dwords`` for its last beat.

Connections
-----------

The connection request and response channels carry these kinds. Rates are coded 0 for 24G (full
rate), 1 for 12G, 2 for 6G and 3 for 3G. A connection whose rate is not 0 is rate-matched.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Channel
     - Kind
     - Meaning
   * - ``xb_con_req_kind``
     - 0 OPEN
     - The phy opened a connection. ``addr``, ``rate``, ``persist`` and ``awt`` come from its
       address frame
   * -
     - 1 ACCEPT
     - The phy accepted an inbound connection
   * -
     - 2 REJECT
     - The phy rejected an inbound connection
   * -
     - 3 CLOSE
     - The connection closed on the phy side, by its idle timer or by link down
   * - ``xb_con_rsp_kind``
     - 0 ACCEPT
     - The tile's OPEN is accepted, at ``rate``
   * -
     - 1 REJECT
     - The tile's OPEN is refused
   * -
     - 2 INBOUND
     - An inbound connection at ``rate``. Its address frame follows on ``xb_tx``
   * -
     - 3 CLOSE
     - The far side closed the connection

Request fields other than ``kind`` are zero for every kind but OPEN. Response kinds 4 to 7 are
ignored and set STATUS.unexpected.

An address frame has *L* of at least 3 (6 as a rule). Frame dword 0 is ``addr[31:0]``, dword 1
is ``addr[63:32]``, and dword 2 is ``{awt[15:0], 13'b0, persist, rate[1:0]}``. Address frames
travel like data frames in both directions but need and use no credit.

Connection states
~~~~~~~~~~~~~~~~~

Each tile is in one of four states, readable in CONN_STATE.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - State
     - Event
     - Outcome
   * - CLOSED
     - A good address frame from the phy
     - The frame goes out on ``xb_rx``, and an OPEN request is sent. Next: OUT_PENDING
   * - CLOSED
     - An address frame with a CRC error
     - The frame goes out with ``err``. No request, no change
   * - CLOSED
     - A good address frame for which the receive rate match has no room
     - The frame is dropped and sets STATUS.overrun. OPEN_REJECT (reason 0) to the phy, so that
       the partner can open again later. No request, no change
   * - CLOSED
     - INBOUND response
     - Next: IN_PENDING. The address frame that follows on ``xb_tx`` goes to the phy. An
       address frame from the phy that is already going out on ``xb_rx`` and has not been acted
       on gets its OPEN request now, which the crossbar drops as the OPEN that lost the
       collision
   * - CLOSED, ``phy_link_up`` 0
     - INBOUND response
     - REJECT request. The address frame that follows on ``xb_tx`` is dropped
   * - OUT_PENDING
     - ACCEPT response
     - OPEN_ACCEPT to the phy. Next: OPEN at the response's rate
   * - OUT_PENDING
     - REJECT response
     - OPEN_REJECT (reason 0) to the phy, STATUS.open_rejected. Next: CLOSED
   * - OUT_PENDING
     - INBOUND response (open collision)
     - The inbound connection wins. OPEN_REJECT (reason 1) to the phy. Next: IN_PENDING. The
       OPEN_REJECT and the inbound address frame go to the phy in either order
   * - IN_PENDING
     - OPEN_ACCEPT from the phy
     - ACCEPT request. Next: OPEN
   * - IN_PENDING
     - OPEN_REJECT from the phy
     - REJECT request. Next: CLOSED
   * - OPEN
     - CLOSE or BREAK from the phy
     - CLOSE request. Next: CLOSED
   * - OPEN
     - CLOSE response
     - CLOSE to the phy and a CLOSE request, after the frames already taken on ``xb_tx`` (see
       Connection boundaries). Next: CLOSED
   * - OPEN, persistent
     - The idle timer reaches IDLE_LIMIT
     - CLOSE to the phy and a CLOSE request. Next: CLOSED
   * - OPEN
     - ``phy_link_up`` falls
     - CLOSE request. Next: CLOSED
   * - IN_PENDING
     - ``phy_link_up`` falls
     - REJECT request. Next: CLOSED. The address frame that follows on ``xb_tx`` is dropped
       and sets STATUS.unexpected
   * - IN_PENDING
     - An address frame from the phy (the partner opened while our inbound was on its way)
     - Dropped without a request or status bit. The inbound connection has already won. No
       OPEN_REJECT is sent, so the partner takes the inbound address frame as the end of its
       own OPEN
   * - OPEN or OUT_PENDING
     - An address frame from the phy
     - Dropped without a request, and sets STATUS.unexpected
   * - OUT_PENDING
     - ``phy_link_up`` falls
     - No request, since the OPEN can't be taken back. Next: OUT_ABORT, which CONN_STATE reads
       as OUT_PENDING
   * - OUT_ABORT
     - ACCEPT, REJECT or INBOUND response
     - After ACCEPT a CLOSE request, after INBOUND a REJECT request, after REJECT nothing.
       Next: CLOSED. The address frame that follows an INBOUND on ``xb_tx`` is dropped and
       sets STATUS.unexpected
   * - OUT_ABORT
     - A good address frame from the phy (the link is back up)
     - OPEN_REJECT (reason 0) to the phy, no request. The state holds. One with a CRC error
       is dropped and gets no answer
   * - OUT_ABORT
     - CLOSE, BREAK, CREDIT or a data frame from the phy
     - Ignored without a status bit. The state holds

- The crossbar must not answer an OPEN request from a tile to which it has announced an inbound
  connection, since that tile has already rejected its own OPEN toward the phy.
- A CLOSE request is sent only for an OPEN connection. Every connection ends with exactly one
  CLOSE request from the tile, also when the crossbar closed it by a CLOSE response. The tile is
  busy at the crossbar until that request is taken, and the crossbar announces no inbound
  connection to it before. The crossbar ignores a CLOSE request from a tile that is idle there.
- A CLOSE response in any state but OPEN, and a CLOSE or BREAK from the phy in CLOSED or
  IN_PENDING, is a close that crossed another and is ignored without a status bit. A CLOSE or
  BREAK from the phy in OUT_PENDING can't come from a correct partner, so it is ignored and sets
  STATUS.unexpected. Frames and CREDIT primitives from the phy
  in any state but OPEN were sent before such a close and are dropped without a status bit and
  without changing a credit count. Only a data frame in OPEN without credit sets STATUS.overrun.
- Any other primitive or response that the state does not expect is ignored and sets
  STATUS.unexpected.
- Primitives toward the phy wait in a queue of four, behind the up to two packets that the phy
  port holds, while ``phy_tx_ready`` or a frame holds them. One more is dropped and sets
  STATUS.unexpected. The ones that wait go in order.
- The tile holds up to five requests that the arbiter has not taken: four in a queue and one in
  the port register, where a request that waits for the receive path stays with its valid bit
  low. A crossbar that keeps the rules of this note leaves at most three outstanding (a CLOSE, an
  OPEN that lost a collision and the winning inbound's ACCEPT). A sixth request is dropped and
  sets STATUS.unexpected.
- Frames that have started always finish, unless the link falls (section Phy packets). No
  frame starts toward the phy in CLOSED or OUT_PENDING. Frames from ``xb_tx`` in those states
  are taken and dropped, and set STATUS.unexpected. In IN_PENDING only the address frame passes.
- The idle timer runs only on a persistent OPEN connection. It counts ``tmr_tick`` and is
  cleared by any frame beat in either direction. IDLE_LIMIT = 0 turns it off and clears its
  count. An inbound connection is persistent when the persist bit of its address frame is 1.
- While ``phy_link_up`` is 0 the tile ignores ``phy_rx_*``.

Connection boundaries
~~~~~~~~~~~~~~~~~~~~~

A rate-matched connection can leave three full frames in either rate match when it closes, and
they take about 800 cycles to drain at a quarter of the line rate. The tile keeps every frame on
the connection it was sent in, by these rules.

- A request is presented on ``xb_con_req`` only after every frame that the tile received from the
  phy before the request's event has left on ``xb_rx``, and at the earliest in the cycle after
  that frame's ``eof`` beat was taken. For an OPEN these are the frames ahead of its own address
  frame. Later requests wait behind it in order. So the CLOSE request after a CLOSE or BREAK from
  the phy, a link loss or the idle timer follows the connection's last frame, and the next OPEN
  follows that CLOSE. CONN_STATE reads CLOSED while such a CLOSE request waits. Frames received
  before a BREAK or a link loss are delivered, not discarded, and a good address frame among
  them gets its OPEN request. With the receive path empty, requests go out as before.
- A CLOSE response in OPEN, while frames taken on ``xb_tx`` in its cycle or earlier have not all
  left the transmit head, leaves the connection OPEN. Those frames go to the phy against credits
  as usual, CLOSE follows the last of them, and the state becomes CLOSED then, with a CLOSE
  request that follows the last frame received from the phy. Meanwhile a CLOSE
  or BREAK from the phy, a link loss or the idle timer closes the connection as in OPEN (the
  crossbar ignores the CLOSE request that results), another CLOSE response is ignored without a
  status bit, and an INBOUND response gets a REJECT request, its address frame being dropped
  with STATUS.unexpected.
- Frames taken on ``xb_tx`` before the cycle of an ACCEPT or INBOUND response that arrives in
  CLOSED or OUT_PENDING belong to an earlier connection. The transmit head drops them in every
  state, each setting STATUS.unexpected, so they neither hold up the inbound address frame
  behind them nor reach the phy in the new connection. A frame already on its way to the phy
  finishes.

The crossbar must keep to this order on its side:

- The CLOSE response comes no earlier than the cycle in which the connection's last beat is
  taken on ``xb_tx``.
- Beats of an earlier connection end before the cycle of the response that starts a new one.
  The new connection's beats may start in that cycle. These cycles are the tile's. At the
  cluster's ports a response takes three cycles more than a beat to reach the tile (the
  arbiter's register and both ends of the north channel), so there the new connection's beats
  start three cycles after its response at the earliest.
- After announcing an inbound connection to a tile, the crossbar holds that tile's data frames
  on ``xb_rx`` until it has taken the tile's ACCEPT or REJECT request. It still takes the
  address frame of an OPEN that lost the collision, and drops it with that OPEN. Every older
  frame has left before the ACCEPT or REJECT request, so the hold cannot lock up.
- The crossbar forwards a closing tile's frames to its former partner only until it sends that
  partner a response that starts another connection, and discards later ones.
- Frames that leave ``xb_rx`` before the tile's CLOSE request belong to the closing connection
  and go to its partner, which drops them if it has closed in the meantime. The tile grants its
  phy no credit while a request waits, so the first data frame of an inbound connection follows
  its ACCEPT request.

Credits
-------

Frames on the phy link are sent against credits, in both directions. A frame of length *L* takes
one frame credit and rows(*L*) = ceil((*L* + 1) / 4) row credits, one for each crossbar beat.
Three maximum-size frames take 198 of the 256 rows.

- The tile grants its phy partner frame credits for free descriptors and row credits for free
  rows of the receive rate-match, less what it has already granted and not yet seen used. The
  grant goes in one CREDIT primitive covering all that has freed since the last, sent between
  frames. The first grant follows the connection's opening.
- A frame that arrives takes its credits. The room is granted again when the frame's last beat
  has left on ``xb_rx``. A data frame that arrives without credit is dropped and sets
  STATUS.overrun. The tile counts a grant as given from the cycle its packer chooses it, before
  it is presented on ``phy_tx``, so a frame that arrives after that cycle is taken against it.
- While the receive path is spilled into its SRAM, no credit is granted until its queue has
  drained.
- The tile counts the credits that its partner grants (frame credits to 63 and row credits to
  1023, saturating) and starts a frame toward the phy only when it holds one frame credit and
  rows(*L*) row credits. A grant that arrives in the cycle of the decision counts for it.
  Revision B keeps one frame credit in reserve on a rate-matched connection (section Revision B).
- On close, both sides void their credits. The tile's own count goes to zero and the room it
  had granted is taken back.

Rate matching
-------------

A connection that is not rate-matched runs at one beat a cycle each way. Latency is counted
from port register to port register: a beat presented on an input in cycle *t* is in the input
port register in cycle *t* + 1, and a latency of *n* cycles shows it on the output in cycle
*t* + 1 + *n*. With no contention, the first beat of a frame takes 6 cycles from ``phy_rx`` to
``xb_rx`` and 5 cycles from ``xb_tx`` to ``phy_tx``. When ``xb_rx_ready`` stays low for
longer than the tile can hold, the frame continues through the SRAM, in order, and later frames
follow it there until the queue has drained. A frame on a rate-matched connection is stored
whole before it is sent on, in both directions. A frame whose first beat meets the close of its
rate-matched connection may take the bypass. Order and data are kept in every case. Timing
inside a spill is not specified.

Configuration
-------------

A configuration packet is one beat on ``xb_cfg_in`` with ``sof``, ``eof`` and ``dwords`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Lane
     - Request
   * - 0
     - Start dword, kind ``2'b10``, *L* = 2
   * - 1
     - Command: bit 31 write, bit 23 cluster target, bits [26:24] tile number (ignored for the
       cluster), bits [7:0] register byte address (a multiple of 4), all other bits 0
   * - 2
     - Write data, ignored for a read
   * - 3
     - CRC over lanes 0 to 2

The response is one beat on ``xb_cfg_out`` with ``sof``, ``eof`` and ``dwords`` = 0: lane 0 a
start dword of kind ``2'b11`` and *L* = 2, lane 1 the command with bit 30 set on error, lane 2
the read data (zero for writes and errors), lane 3 the CRC over lanes 0 to 2.

- A packet with a bad CRC, ``err`` set, a wrong kind, *L* or ``dwords``, or more than one beat
  (the rest is taken up to ``eof``) makes no access and gets an error response. So does an
  access whose tile does not answer within 255 cycles.
- An unmapped address reads as zero and ignores writes, without error.
- ``xb_cfg_in_ready`` is 0 from the acceptance of a packet until its response has been taken,
  so one access is in flight at a time and the order of accesses is the order of packets.

Configuration chain
~~~~~~~~~~~~~~~~~~~

The center column reaches the tiles over two chains: west through tiles 3, 2, 1 and 0, and east
through tiles 4, 5, 6 and 7. Each link is ``data[7:0]`` with ``valid`` and ``last``, one byte a
cycle, registered in every tile.

- A request is 7 bytes: hop count, ``{write, 7'b0}``, address, then the write data from bits
  [7:0] to [31:24]. ``last`` marks the seventh.
- A tile that receives hop 0 takes the access. Any other hop count is passed on two cycles later
  on ``cfg_req_out`` with the count less one, since the pins go straight into a register. Tiles
  3 and 4 are hop 0 of their chains.
- A tile whose request's last byte is on ``cfg_req_in`` in cycle *t* makes the access in cycle
  *t* + 2 and sends a 5-byte response on ``cfg_rsp_out`` from cycle *t* + 3: status (0), then the
  read data from bits [7:0] to [31:24], with ``last`` on the fifth. A request whose ``last`` is
  not on its seventh byte makes no access and gets no response. Responses that arrive on
  ``cfg_rsp_in`` are passed on to ``cfg_rsp_out`` one cycle later.

Tile registers
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - TILE_ID
     - RO
     - [31:16] ``16'h4C54``, [15:8] ``8'h0A`` (revision A), [7:0] 0
   * - 0x04
     - CAPABILITY
     - RO
     - [4:0] ``DESC_DEPTH``, [16:8] 256 (SRAM rows), others 0
   * - 0x08
     - IDLE_LIMIT
     - RW
     - [15:0] idle limit in timer ticks, reset value 100, 0 turns the timer off
   * - 0x0C
     - STATUS
     - W1C
     - [0] crc_error, [1] malformed, [2] overrun, [3] spill, [4] open_rejected,
       [5] unexpected, [6] idle_close (revision B; reserved in revision A, reads 0).
       Others read 0. Spill is set when the receive path of a connection that is not
       rate-matched uses the SRAM, after a crossbar stall longer than the FIFO or behind frames
       that a closed rate-matched connection left there
   * - 0x10
     - CONN_STATE
     - RO
     - [1:0] state (0 CLOSED, 1 OUT_PENDING, 2 IN_PENDING, 3 OPEN), [3:2] rate,
       [4] persistent, [5] rate-matched, [13:8] frame credits held, [25:16] row credits held
   * - 0x14
     - RX_FRAMES
     - RO
     - [15:0] frames sent on ``xb_rx``, wrapping
   * - 0x18
     - TX_FRAMES
     - RO
     - [15:0] frames sent on ``phy_tx``, wrapping
   * - 0x1C
     - CRC_ERRORS
     - RO
     - [15:0] receive CRC errors, wrapping

Cluster registers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - CLUSTER_ID
     - RO
     - [31:16] ``16'h4C43``, [15:8] ``8'h0A``, [7:0] 0
   * - 0x04
     - ARB_CONTROL
     - RW
     - [0] awt_enable, reset value 1
   * - 0x08
     - STATUS
     - W1C
     - [0] cfg_crc_error, [1] cfg_malformed, [2] chain_timeout
   * - 0x0C
     - CFG_COUNT
     - RO
     - [15:0] configuration packets answered, wrapping

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A STATUS bit set by an event in the cycle that a write clears it
     - The bit stays set. This holds for idle_close in revision B too
   * - Revision B: the idle timer expires in the cycle that another close is acted on, or one
       cycle before
     - The other close ends the connection. STATUS.idle_close is set
   * - Revision B, change 1: one frame credit held and a grant in the cycle of the start
       decision, on a rate-matched connection
     - The grant counts, and a frame starts when the sum is two or more
   * - A counter read in the cycle that it counts
     - The read returns the value before the count
   * - A write to IDLE_LIMIT while the idle timer runs
     - The new limit applies from the next tick
   * - A credit grant received in the cycle that the packer decides on a frame start
     - The grant counts for that decision
   * - A credit returned (a frame's last beat leaving ``xb_rx``) in the cycle that a grant is sent
     - The returned room goes into the next grant
   * - Two or more tiles request in one cycle
     - ACCEPT, REJECT and CLOSE requests go before any OPEN, in round-robin order. Among OPEN
       requests the highest ``awt`` goes first when awt_enable is 1. Ties, and every OPEN when
       awt_enable is 0, go in round-robin order starting after the last tile served, with one
       pointer for requests of every kind
   * - Two address frames from the phy close together in CLOSED
     - When the first beat of the second is acted on no later than the end of the first, which
       goes out on ``xb_rx``, the second is dropped as in OUT_PENDING and sets STATUS.unexpected
   * - An OPEN request crossing an INBOUND response
     - The inbound connection wins, as in the state table. An address frame from the phy goes
       out on ``xb_rx`` when the INBOUND is acted on in or after the cycle in which the frame's
       first beat is acted on, and it is dropped as in IN_PENDING when the INBOUND comes earlier
   * - CLOSE from the phy and a CLOSE response close together, or crossing
     - The connection closes once, and the later CLOSE is ignored. A primitive is acted on two
       cycles after it is on ``phy_rx``, the end of an address frame eight cycles after the
       frame's last packet (the one with its CRC) is on ``phy_rx``, and a response one cycle
       after it is on ``xb_con_rsp``. An address frame is handled by the state in which its
       first beat is acted on, five cycles after its FIRST is on ``phy_rx``, or for a frame of
       L = 3, whose only beat waits for its CRC, five cycles after its last packet. The
       OPEN_REJECT of one that met OUT_ABORT goes at its end even if a response has ended
       OUT_ABORT in the meantime. If the phy's CLOSE is acted on first, or in the same cycle, the tile sends one
       CLOSE request. If the response is acted on first, it sends one CLOSE primitive and one
       CLOSE request
   * - Several events acted on in one cycle
     - They take effect in this order: link loss, phy primitive, end of an address frame,
       response, idle timer
   * - Configuration packets from the crossbar
     - Handled one at a time, in arrival order
   * - A frame start toward the phy and a pending primitive or grant
     - Between frames a CLOSE goes first. Otherwise a frame that may start and a waiting
       primitive or grant take turns, so neither waits for ever. Inside a frame neither goes
   * - A receive credit used (a data frame arriving) in the cycle that the connection closes
     - The close wins. The outstanding grant is voided to zero and the use is not subtracted.
       The frame itself leaves ``xb_rx`` before the CLOSE request

Revision B
----------

Revision B is the same tile with two changes, made in metal only. Change 2 can ship alone, so
the tile after change 2 alone is a revision of its own. Ports, timing and every other register
and rule are as in revision A. TILE_ID keeps the revision field ``8'h0A``, because the respin
changes nothing else.

Change 1, the credit reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a rate-matched connection (CONN_STATE.rate_matched = 1) a frame toward the phy starts only
when two or more frame credits are available, counting the credits held and a grant that
arrives in the cycle of the decision. One credit is always kept in reserve. A connection that is
not rate-matched keeps the rule of revision A and starts a frame on one credit.

- Row credits are unchanged. A frame still needs rows(*L*) row credits, and the reserve holds no
  rows.
- With exactly one frame credit available, the frame at the transmit head waits, and the held
  credit stays in the count. Primitives and grants go meanwhile, as between frames. The frame
  starts in the cycle that a grant brings the sum to two, the grant counting for that decision.
- A CLOSE response waits for the waiting frame to go, as it waits for a frame without credit in
  revision A. A close from the phy, a link loss or the idle timer ends the connection at once,
  and the frame is then dropped at the head as a stale frame.
- The rule follows the rate-matched flag of the connection that is open at the decision. The
  flag is set from the connection's rate when it opens, and credits start from zero in every
  connection, so a frame never starts on a reserve left by a connection of the other kind.

Change 2, the idle-close status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

STATUS.idle_close (bit 6) is set when the idle timer closes a persistent connection. It reads 1
from the first cycle in which the connection is CLOSED by the timer, the cycle in which the
CLOSE primitive and the CLOSE request are issued. It is read by a configuration read of STATUS,
cleared by a configuration write of STATUS with bit 6 at 1, and cleared by a reset of the core
domain.

- A CLOSE primitive or BREAK from the phy, a CLOSE response, a link loss and the closing of a
  connection that is not persistent never set the bit.
- An event and a clear in the same cycle leave the bit set, as for the other STATUS bits.
- The timer expires one cycle before its close is acted on. If another close is acted on in
  either of those cycles, that close ends the connection, and the bit is still set.
- A reset of the timer domain alone stops ``tmr_tick``, so no idle close can happen, and the bit
  holds its value. A reset of the core domain clears the bit with the other registers, and a
  read in the first cycle that the chain accepts after the reset returns 0 in bit 6.

Resets
------

- The cluster synchronizes ``rst_n`` into ``clk`` and ``tmr_rst_n`` into ``tmr_clk``, each with
  two flops. A reset takes effect within two clock edges of its fall and ends two edges after its
  rise, and each clock must run during its reset. The tiles enter and leave reset two cycles
  after the center column, one cycle for the north channel's register and one for the tile's
  own reset register.
- At a tile pin, count the cycles of a change of ``rst_n`` from 1, the first cycle with the new
  level. After a fall, the tile's registers take their reset at the end of cycle 2, so outputs
  show reset values from cycle 3 and a transfer in cycle 2 is lost. After a rise, the registers
  leave reset at the end of cycle 2: inputs presented in cycle 1 are ignored and those in
  cycle 2 are the first that are taken.
- While the core is in reset, no port accepts a transfer: ``xb_tx_ready`` and
  ``xb_cfg_in_ready`` are 0, every valid output is 0, and ``phy_rx_*``, ``xb_con_rsp_*`` and the
  chain inputs are ignored. After it, every connection is CLOSED, credits are zero and registers
  hold their reset values. The timer domain runs on.
- A reset of the timer domain alone stops ``tmr_tick``. Idle timers hold their counts and
  traffic runs on. The first tick comes one microsecond after the timer reset ends.
