Protocol models
===============

The connection rules and the credit loop of the link were model-checked in Murphi before the
connection unit and the packer were written. There are two models in ``model/protocol/``. The
connection model holds the messages between link partners, tiles and the crossbar. The credit-loop
model holds the packer's select stage and the receive side's counts, cycle by cycle. Both are
at the smallest size at which requests collide, and both are explicit-state runs of the Rumur
checker. The rules that the models hold are those of the interface specification, sections
Connections, Connection states and Credits, including the changes that the models forced
(listed below). The connection model was later given frames in flight in both directions, to
check that no frame crosses a connection boundary under the ordering rules of the section
Connections. It now also holds the rule that every connection ends with exactly one CLOSE
request from each tile, including a tile that the crossbar closed with a CLOSE response.

Connection model
----------------

The model holds two tiles, the link partner of each, and a crossbar that answers requests and
carries data frames from one tile to the other. A tile is its connection unit (the states
CLOSED, OUT_PENDING, OUT_ABORT, IN_PENDING and OPEN, and its credit counts), its receive path up
to ``xb_rx`` and its transmit path from ``xb_tx`` to the transmit head. A link partner opens,
accepts or rejects an inbound address frame, closes, grants credit and sends data frames
against it. Its own open yields to an inbound address frame. The crossbar keeps, for each tile,
whether it is idle, opening, announced, connected or closing, and it may refuse any open (no
route, or a third tile busy). A tile is closing from the CLOSE response that the crossbar sends
it until the crossbar takes its CLOSE request. The arbiter may pick any waiting tile, which covers arbitration wait time and
round robin.

Channels and paths are ordered queues, each of whose entries may wait any number of steps:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Queue
     - Depth
     - Stands for
   * - phy link, each direction
     - 2
     - primitives, address and data frames in flight; a full queue holds the sender
   * - request queue of the tile
     - 5
     - the connection unit's request queue and its port register (3 are enough, see below)
   * - north channel
     - 1
     - the register from which the crossbar takes the tile's requests
   * - response, crossbar to tile
     - 2
     - the response registers of the north channel and the tile port
   * - receive path
     - 1
     - data frames received from the phy that have not yet left on ``xb_rx``
   * - transmit path
     - 2
     - frames taken on ``xb_tx`` that have not yet passed the transmit head

Because a request and a response can be in these queues at once, requests and responses cross
as they do through the north-channel registers. Link down flushes both phy directions and
returns the partner to idle. Every partner grants one frame credit (one descriptor), which is
enough to show that grants are voided at close and never leak into the next connection. Fields
that are not in use (empty queue slots, a crossbar peer of an idle tile, the connection of a
closed tile) are undefined, so that states which differ only there are one state.

Frames and connection boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar names each connection when it announces it, and the name travels with the INBOUND
and ACCEPT responses, the address frame and OPEN_ACCEPT toward the partners, and every data
frame that a partner sends. The names are there for the checks alone, and no tile, partner or
crossbar decides anything by them. They come from a pool of four, and an invariant shows that
one is always free for the next connection.

- A frame that leaves ``xb_rx`` while the crossbar has the tile connected or closing goes into
  the peer's transmit path in the same step. The peer drops it at its transmit head if it has
  closed in the meantime. The crossbar discards no frame, and a frame that would be discarded
  is an error.
- While the crossbar has the tile announced, a frame waits on ``xb_rx`` until the crossbar takes
  the tile's ACCEPT. A frame also waits while the response that starts the peer's connection
  (ACCEPT or INBOUND) is still in the peer's response registers.
- The inbound address frame enters the tile's transmit path in the step in which the tile takes
  INBOUND, the earliest cycle that the crossbar may send it.
- A request records how many frames are in the receive path at its event and goes to the north
  channel once they have all left. The port register passes a request on in the next cycle,
  which the model does at once.
- A CLOSE response in OPEN sends CLOSE to the phy and queues a CLOSE request, which waits for
  the receive path like any request. With frames in the transmit path the tile stays OPEN, and
  both happen when the last of those frames has passed the head. While it waits, INBOUND gives
  a REJECT request, a second CLOSE response is ignored, and a CLOSE from the phy, a link loss or
  the idle timer closes the connection as in OPEN, with the one CLOSE request of that close.
- The crossbar ends a tile's closing state when it takes the tile's CLOSE request, ignores a
  CLOSE request from an idle tile, and announces no inbound connection to a tile that is not
  idle.
- An ACCEPT or INBOUND response taken in CLOSED, OUT_PENDING or OUT_ABORT marks every frame then
  in the transmit path as stale. The head drops stale frames in any state, and it drops every
  frame in CLOSED, OUT_PENDING and OUT_ABORT and an address frame in OPEN.
- The tile grants no credit while a request waits in its queue or port register. A request in
  the north channel does not hold the grant, as in the connection unit.

The model leaves out:

- row credits, the rate and rate matching, which are in the credit-loop model,
- the persistence bit. The idle timer may close any OPEN connection at any step, which allows
  every close that a persistent connection can make. The run before frames were added checked
  that both ends agree on persistence,
- BREAK from the partner, which the tile handles exactly as CLOSE,
- the address frame in the receive path. An OPEN waits only for the frames ahead of it, which
  is what the rule asks,
- more than one frame in a receive path, and more than one data frame beside an address frame
  in a transmit path. The crossbar forwards a frame only into an empty transmit path,
- the crossbar's own latency between ``xb_rx`` and ``xb_tx``. Forwarding in one step meets the
  crossbar's obligation that a CLOSE response follows the connection's last beat,
- a partner that breaks its own pending open (an open time-out). The primitives have no reply to
  BREAK, so such a partner can take a late OPEN_ACCEPT for its next open. That is a matter of the
  partner's protocol and is not checked here,
- more than two tiles. Starvation by the arbiter is not modelled (see Open points).

The phy link depth and the response depth (3 each before), the persistence bit and BREAK were
cut when frames were added. With them the search was stopped after 431 s at 10.4 million
states, unfinished.

Credit-loop model
-----------------

The model is one sender (a tile's transmit side) and the receiver it sends to, built as the
tile's own receive side, so both ends of the loop are there. One rule is one clock cycle, and
every register is updated from the values of the cycle before. The tables are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Table
     - Contents
   * - transmit credit counts
     - ``tx_frame_credits`` and ``tx_row_credits``, zeroed at close
   * - splitter grant register
     - ``grant_valid``, ``grant_frames``, ``grant_rows``, one cycle after the CREDIT packet
   * - packer select
     - the head frame (rows and packets), packets still to send, a waiting primitive, a waiting
       CLOSE, and which of frame and primitive went last
   * - receive splitter
     - the credit test at the FIRST packet, the ``credit_use`` register, the frame being received
   * - connection unit counts
     - outstanding frames and rows (granted, not yet used), held frames and rows (used, not yet
       left ``xb_rx``)
   * - descriptor queue
     - each frame's rows, packets still to arrive, beats still to leave
   * - receiver's packer
     - its own frame in progress, a batched CREDIT for all that is grantable, a waiting CLOSE

The receiver has 2 descriptors and 3 rows. Frames have 1 or 2 rows and 1 to 3 packets, so that
a short frame and a longer one can share the queue. The link is 2 stages each way, and the path
from the receiver's splitter to its descriptor queue is 2 stages. The inputs chosen each cycle
are ``phy_tx_ready``, ``xb_rx_ready``, a new frame at the head of the transmit queue, a
primitive of the other direction, a close at either end, and a frame of the receiver's own
direction. Frames are stored whole before they leave, as on a rate-matched connection. A new
connection opens only once both ends have closed and nothing of the old one is on the link,
which the connection model shows to be the case.

The only stalls are ``phy_tx_ready`` and ``xb_rx_ready``. The only bypasses are the same-cycle
grant in the start-of-frame test and the splitter's allowance for a ``credit_use`` still in its
register. The model leaves out the bypass FIFO and the spill to the SRAM (a spilled receive path
grants nothing, which only delays grants), CRC errors and malformed packets, and the full sizes
(8 descriptors, 256 rows, 66-packet frames). Revision A's model has no reserve rule. Revision B's
copy, which the credit-reserve patch makes in the patched source tree, opens each connection
rate-matched or not and adds the reserve to the start test (see Revision B below).

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Kind
     - Model
     - Check
   * - Ownership
     - connection
     - Each tile has one state. Once a tile's request and response queues and its north
       channel are empty, the tile and the crossbar agree (OPEN with connected, OPEN with closing
       while a CLOSE response waits for the transmit path, CLOSED with idle, OUT_PENDING with
       opening, IN_PENDING with announced). A closing tile's peer is idle at the crossbar. Once the phy link is empty, the tile and its partner agree.
       Crossbar pairs are symmetric.
   * - Unexpected messages
     - connection
     - A message in a state with no rule for it is an error, at tile, partner and crossbar. Only
       the cases that the specification lists as ignored are taken silently.
   * - Data
     - connection
     - A frame arriving in OPEN has credit. A partner's frame credits never exceed what the tile
       has outstanding, and the reverse. No queue overflows.
   * - Data
     - credit loop
     - The sender's credits, the grant register, the grants and FIRST packets in flight and the
       ``credit_use`` register add up to the receiver's outstanding counts, exactly. The
       splitter never finds a FIRST without credit. Held counts cover the descriptor queue, and
       held plus outstanding never exceeds the descriptors and rows. No count leaves its range.
   * - Order
     - connection
     - No frame is forwarded by the crossbar into a connection other than its own, none goes
       from a tile to the phy in another connection, and no partner receives one. The CLOSE that
       answers a CLOSE response goes to the phy after the last frame of its connection. The
       crossbar discards no frame. No frame of a new connection enters a transmit path before
       the response that starts it, or is dropped at the head. No inbound connection is
       announced to a tile whose CLOSE request the crossbar has not yet taken.
   * - Order
     - credit loop
     - No FIRST inside a frame, no frame packet outside one, no primitive inside a frame.
       Frames keep their order because there is one transmit queue and the link is a shift
       register.
   * - Progress
     - both
     - Liveness (a state where the property holds can be reached from every state): every tile
       can return to closed with the crossbar idle and its paths empty; a waiting frame can
       start; the connection can close. A frame that may start yields to a primitive at most once, and a waiting CLOSE
       misses at most one frame boundary.

Covers in the credit-loop model show that the queue fills, all rows are used, a frame yields
to a primitive, a grant meets a waiting frame and a frame arrives after the receiver has
closed. A cover that is never reached fails the run.

Results
-------

The figures are from one run of ``make model MODEL_OUT=build/model-close-ack/make`` on the
models as they stand here, with 4 threads and the C compiled at ``-O2 -mcx16``, on a machine
shared with other jobs.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 14 26

   * - Model
     - States
     - Rules fired
     - Wall time
     - Result
   * - connection
     - 1,155,757
     - 9,642,654
     - 99 s
     - no error, liveness holds
   * - credit loop
     - 308,452
     - 8,348,866
     - 78 s
     - no error, liveness holds, every cover reached

Most of the time of both goes into proving liveness. The connection model's search took 36 s
of its run. With the answering CLOSE request it has fewer states than before (2,120,618 in
203 s), because a tile that waits to send its CLOSE request can no longer be announced a new
connection. Before frames were added it had 1,565,275 states and took 59 s.

``make model-selftest MODEL_OUT=build/model-close-ack/st`` gave 26 passed, 0 failed: every case
below made its model fail with the expected message.

Counterexamples and rule changes
--------------------------------

Each of these was found against the rules of its time, except ``fifo_depth_2``, which shows the
depth that the current rules need. The fixed rule is in the model, and ``make model-selftest``
puts the old rule back with ``sed`` and expects the failure again. Where a case ran against the
rules before the answering CLOSE request, the self-test puts all of those back together.

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - Self-test case
     - Counterexample
     - Rule that fixed it
   * - ``fifo_depth_4``
     - With the north-channel register held, a tile closes (CLOSE), its phy opens again (OPEN),
       an inbound wins the collision, the phy accepts (ACCEPT) and closes (CLOSE) and opens
       again (OPEN). Five requests wait, and a two-entry queue overflows. The self-test runs it
       against the rules before the answering CLOSE request.
     - The connection unit holds four requests in front of the north-channel register.
   * - ``fifo_depth_2``
     - With the current rules, an OPEN that lost a collision waits in the north channel while
       the phy accepts the inbound (ACCEPT), the idle timer closes it (CLOSE) and the phy opens
       again (OPEN). Three requests wait in front of the north channel.
     - Three entries are enough, because no inbound is announced to a tile before its CLOSE
       request is taken. The connection unit keeps five.
   * - ``link_down_out_pending_closes``
     - Link down in OUT_PENDING sent CLOSE while the OPEN was unanswered. The crossbar has no
       meaning for it, and a late ACCEPT would open the tile's next connection.
     - OUT_ABORT waits for the answer, then closes or refuses it.
   * - ``link_down_in_pending_closes``
     - A tile's CLOSE, crossed by its peer's, reached the crossbar after a new inbound had been
       announced to that tile. Taken as a refusal, it left the tile IN_PENDING at an idle
       crossbar.
     - Link down in IN_PENDING sends REJECT. Since no CLOSE can now cross an inbound
       announcement, a CLOSE request from an announced tile is an error in the model.
   * - ``phy_open_in_in_pending``
     - The partner opened while the tile's inbound address frame was on its way. No rule
       covered an address frame in IN_PENDING.
     - Dropped silently. The partner yields to the inbound address frame.
   * - ``crossing_close_response``, ``crossing_close_phy``
     - A crossing close arrived after the tile had closed and reopened, in OUT_PENDING or
       IN_PENDING, where it would set STATUS.unexpected in normal traffic.
     - CLOSE and BREAK outside OPEN are ignored silently.
   * - ``stale_frame_overrun``
     - The idle timer closed the connection, and the partner sent a frame on its grant before
       the CLOSE reached it. The frame arrived in CLOSED and would set STATUS.overrun.
     - Frames and CREDIT primitives outside OPEN are dropped silently.
   * - ``crossbar_answers_dropped_open``
     - A crossbar that answered the losing OPEN sent REJECT to a tile in IN_PENDING.
     - The crossbar drops that OPEN unanswered (confirms the rule as written).
   * - ``use_taken_from_voided_count``
     - The receiver closed in the cycle in which a frame's ``credit_use`` was applied. The use
       was taken from the voided outstanding count, which went below zero (a 5-bit register
       wraps to 31 and over-grants on the next connection).
     - On close the outstanding counts are set to zero and a ``credit_use`` of that cycle is
       not subtracted. The frame still counts as held.
   * - ``primitives_before_frames``
     - With primitives given priority between frames, a new primitive every cycle kept a frame
       with credit from starting.
     - A startable frame and a waiting primitive or CLOSE take turns between frames.
   * - ``port_holds_only_clear_requests``
     - A received frame waited for ``xb_rx`` when the idle timer closed the connection (CLOSE).
       The crossbar, already idle for the tile because the peer had closed, announced a new
       inbound. The partner opened (OPEN, which lost the collision), accepted the inbound
       (ACCEPT), was closed by the idle timer (CLOSE) and opened again (OPEN). All five waited
       behind the frame, and with a port register that takes only a request that no longer
       waits, the fifth overflowed a queue of four. The self-test runs it against the rules
       before the answering CLOSE request, which rule out the announcement.
     - The port register holds a waiting request with its valid bit low, so the tile holds
       five requests in front of the north channel, all of which may wait.
   * - ``grant_before_crossbar_takes_accept``
     - The tile granted credit once its ACCEPT had left the port, while the ACCEPT still waited
       in the north channel for the crossbar. The partner's first frame left ``xb_rx`` while
       the crossbar still had the tile announced, and the crossbar discarded it as a frame of
       a closed connection.
     - Every connection ends with one CLOSE request from each tile. The crossbar keeps a tile
       closing until it takes that request, and forwards the tile's frames until then. A frame
       from an announced tile waits on ``xb_rx`` until the ACCEPT is taken. With these rules
       the connection unit's own grant rule (queue and port empty) passes. The self-test puts
       back the earlier rules: no answering CLOSE request, the tile idle at the crossbar from
       its CLOSE response, and late frames discarded.
   * - ``forward_while_announced``
     - With the grant no longer waiting for the north channel, the accepting tile's first frame
       reached ``xb_rx`` while its ACCEPT still waited in the north channel. Taken by the
       crossbar then, it could only be discarded.
     - The crossbar holds ``xb_rx`` of an announced tile until it takes the ACCEPT.
   * - ``forward_before_start_response``
     - The crossbar took the ACCEPT, sent ACCEPT to the opener and forwarded the accepting
       tile's first frame in the same step. The frame entered the opener's transmit path before
       the opener took its ACCEPT response from the response registers, so the opener marked it
       stale and dropped it. The model had no check for this before.
     - The first beat of a new connection goes to a tile only once the response that starts
       the connection has reached the tile (see Open points).

These cases break a rule on purpose, to show that the checks can fail:

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Self-test case
     - Break
     - Failure
   * - ``start_without_row_credit``
     - The packer starts a frame with a frame credit alone.
     - The transmit row count goes below zero.
   * - ``grant_lost_at_frame_start``
     - The new frame count ignores a grant of the same cycle.
     - The transmit frame count goes below zero.
   * - ``primitive_inside_frame``
     - A primitive may go between two packets of a frame.
     - The receiver sees a primitive inside a frame.
   * - ``no_void_at_close``
     - The receiver keeps its outstanding counts at close.
     - Credits no longer add up after the next open.
   * - ``grant_from_queue_counts``
     - Grants are computed from the descriptor queue instead of the held count, which lags the
       splitter by the path between them.
     - Held plus outstanding exceeds the descriptors.
   * - ``request_skips_receive_path``
     - A request goes to the north channel at once, not after the frames received before its
       event.
     - A frame of the closed connection is forwarded into the next one.
   * - ``close_skips_transmit_path``
     - A CLOSE response closes the connection at once, with frames still in the transmit path.
     - CLOSE goes to the phy ahead of a frame of its connection.
   * - ``no_stale_frame_drop``
     - The transmit head keeps the frames taken before a new connection's response.
     - A data frame, or the address frame of a refused inbound, reaches the phy in the next
       connection.
   * - ``revision_b_single_descriptor``
     - Revision B's reserve rule (two frame credits) against a receiver with one descriptor.
     - Liveness fails: no frame can ever start.
   * - ``close_response_unanswered``
     - The tile does not answer a CLOSE response with a CLOSE request.
     - The crossbar keeps the closed tile closing, and tile and crossbar disagree.
   * - ``announce_to_closing_tile``
     - The crossbar may announce an inbound connection to a closing tile.
     - An inbound is announced while the tile's CLOSE request waits.

The last case shows that revision B's rule stops a rate-matched connection for good when the
partner never grants more than one frame credit at a time.

Revision B
----------

The credit-reserve patch changes the credit-loop model with the RTL, and ``make rev-b-model``
runs the models of the patched tree. A connection there opens rate-matched or not, a rate-matched
one starts a frame only with two frame credits available, and an invariant checks that it keeps
one in reserve while it sends. The run on the tree with both changes reached 419,404 states in
125 s with no error and every cover reached. Its self-test passed 9 of 9 cases, among them
``reserve_ignored``, in which the reserve is left out of the start test and the invariant fails.
The connection model is the same in both revisions (1,155,757 states in 118 s on that tree).

Open points
-----------

- ACCEPT, REJECT and CLOSE requests rank above every OPEN at the arbiter, so a stream of OPEN
  requests can't hold them back. This is not model-checked, because the model's arbiter may
  pick any tile.
- The interface specification, section Connection states, explains five outstanding requests
  by a sequence that begins with the old connection's CLOSE waiting while an inbound is
  announced. With the answering CLOSE request the crossbar announces nothing before it has
  taken that CLOSE, and the model needs three entries in front of the north channel, four
  outstanding with the north channel's register (``fifo_depth_2``). The connection unit's five
  leave a margin.
- The interface specification, section Connection boundaries, lets the beats of a new
  connection start in the cycle of the response that starts it. At the cluster's ports the
  response passes the arbiter's response register, while ``xb_tx`` beats pass straight through
  to the tile. A first beat sent in the response's cycle at the cluster therefore reaches the
  tile one cycle before the response and is dropped as stale. The crossbar must count that
  cycle at the tile, which is one cycle after ``xb_con_rsp`` at the cluster
  (``forward_before_start_response``).
- The crossbar's hold of ``xb_rx`` for an announced tile until it takes the ACCEPT is not yet
  in the interface specification. Every frame older than the ACCEPT has left ``xb_rx`` before
  it, so the hold can't deadlock, and the model's liveness check agrees.
- The model has two tiles. With more, a tile whose CLOSE request has been taken can be
  announced a new connection by a third tile while the closing tile's late frames are still
  forwarded to it. Those frames must then be discarded by the crossbar, since forwarding them
  after the new connection's response would put them into it. This is not model-checked.
- Revision B needs a partner that grants two or more frame credits, or a rule for partners that
  do not.

Running
-------

``make model`` builds and runs both models, with the checker command and its options in
``mk/model.mk``. ``make model-selftest`` runs the cases above and prints one line for each, then
the count passed and failed. A run that takes more than 300 s fails. Neither target is part of
CI. The generated C, the checkers and their logs are placed in ``build/model/``.
