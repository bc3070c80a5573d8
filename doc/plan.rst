Herkimer-LL link-tile cluster
=============================

The cluster terminates eight 24G SAS phys in packet mode and hands their frames to the expander
crossbar. Six clusters make a 48-phy expander. Each phy has a link tile (``link_tile``, sign-off
name ``tile``), hardened once and placed eight times. The cluster (``link_cluster``, sign-off
name ``cluster``) places the tiles in a row around a center column that holds the connection
arbiter, the configuration decoder, the timer and the reset synchronizers. The kit is ASAP7 and
the core clock runs at 1.0 GHz at the SS corner (0.63 V, 100 C).

A tile moves one 128-bit beat a cycle each way. It takes post-FEC packets from its phy, splits
them into frames and primitives, descrambles and checks each frame, and passes it to the
crossbar by cut-through. In the other direction it packs crossbar frames into phy packets,
appends the CRC and scrambles. A connection unit runs the open, close and persistent-connection
states and the buffer credits. Toward slower phys a rate-match unit holds frames in one
256 x 128 single-port SRAM per direction.

Ports, packet formats, registers and the outcome of every collision are given in the interface
note. This note gives the structure behind them and the main sizes and margins.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 18 42

   * - Clock
     - Period
     - Levels
     - Notes
   * - ``clk``
     - 1.0 ns (``func``), 10 ns (``shift``)
     - tile and cluster
     - One tree a level, entering at the middle of the north edge
   * - ``tmr_clk``
     - 10 ns
     - cluster only
     - Timer reference, asynchronous to ``clk``

- Every register is reset synchronously. ASAP7's scan flops have no asynchronous clear, so full
  scan rules out asynchronous resets.
- The cluster takes ``rst_n`` and ``tmr_rst_n`` as asynchronous inputs and synchronizes each with
  two flops in its own domain (``reset_sync``, built from the synchronizer wrapper ``sync_2ff``).
  The synchronized core reset reaches each tile through a register in the north channel.
- The timer domain holds only a prescaler that counts 0 to 99 and makes a level, high for the
  first half of each count. A synchronizer carries the level into ``clk``, and an edge detector
  makes the one-cycle ``tmr_tick`` on each rising edge, once a microsecond. Tiles therefore have
  one clock and no crossing. We use a level that rises once a count rather than one that toggles,
  because a timer reset that caught a toggled level high would pull it low and make one false
  tick.
- ``shift`` runs both clocks at 10 ns with ``scan_en`` at 1. ``func`` holds ``scan_en`` at 0.
- Clock gates are the kit's ICG cell behind the wrapper ``clk_gate``, with the test enable on
  ``scan_en``. We gate the 128-bit stage registers on their valid, the descriptor entries on
  their write enable, the register bank on its write or update, and the SRAM clock on its chip
  enable. A gate's enable always includes the synchronous reset and every hardware update of the
  registers behind it, or those registers would miss their reset and their updates.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

- Core reset: every ``clk`` register of the center column and the tiles resets, connections
  close, credits go to zero, and no port accepts a transfer until the reset has ended. The timer
  domain runs on.
- Timer reset: the prescaler and its level are held at zero, so no tick reaches the tiles. Idle
  timers hold their counts and traffic runs on. Ticks resume one microsecond after the reset ends.

Tile units
----------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Module
     - Job
   * - splitter
     - ``rx_split``
     - Holds the phy port register, classifies packets, tracks frame position from the start
       dword, drops malformed frames and data frames without credit, passes primitives and
       registered credit grants to the connection unit
   * - descrambler
     - ``rx_descramble``
     - Removes the keystream, 128 bits a packet
   * - receive CRC
     - ``rx_crc``
     - CRC-32 over 1 to 4 dwords a cycle, strips CRC and pad, marks the last beat and its error
   * - connection unit
     - ``conn_unit``
     - Connection states, idle timer, transmit and receive credits, requests and responses
   * - rate match
     - ``rate_match`` (``u_rm_rx``, ``u_rm_tx``)
     - One SRAM, descriptor queue in flops, bypass FIFO, read prefetch
   * - packer
     - ``tx_pack``
     - Chooses the next packet (frame data, primitive, credit grant) and owns the start-of-frame
       decision, through ``credit_check``
   * - transmit CRC and scrambler
     - ``tx_crc``, ``tx_scramble``
     - Appends the CRC, scrambles frame dwords, holds the phy port register
   * - registers
     - ``tile_regs``
     - Configuration, status and capability registers and the configuration chain node
   * - wrappers
     - ``sram_sp_256x128``, ``clk_gate``
     - The kit SRAM ``fakeram_256x128`` and the ICG cell

Pipeline
~~~~~~~~

Each 128-bit path crosses the tile's height once, in a stage of its own that holds little
logic, so the long wire has most of a cycle. Crossbar lanes equal phy lanes, so no stage
realigns dwords.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Direction
     - Registers, port to port
     - Cycles
   * - receive
     - phy port, split, descramble, CRC, CRC compare, cross north into the receive rate-match,
       crossbar port (head of the bypass FIFO)
     - 6
   * - transmit
     - crossbar port, cross south into the transmit rate-match, pack, CRC, scramble and CRC
       insert, phy port
     - 5

The tile's limit is 8 cycles each way and the cluster's 10, and the cluster adds no register on
these paths. A stage added anywhere must be taken from another unit.

The CRC of a frame whose data ends on lane 3 arrives alone in the next phy packet. The receive
CRC stage holds the frame's last crossbar beat until that packet has been checked, so ``err``
can go with ``eof``. Primitives may arrive in between and take their own path to the
connection unit.

Connections
-----------

The connection unit follows the state table of the interface note. An OPEN address frame from
the phy is passed to the crossbar like any frame and, once its CRC has been checked and the
receive rate match has kept it, becomes an OPEN request with the address, rate, persistence and
arbitration wait time from the frame. The rate match reports a frame that it drops three cycles
after the frame's first beat leaves the CRC stage, so the connection unit acts on the end three
cycles after it leaves that stage. An inbound connection is announced by an INBOUND response,
and its address frame follows on the crossbar transmit port. Requests leave through a four-entry
queue in front of the north channel's register, which the protocol model showed to be the most
that can be outstanding.

A persistent connection stays open after its last frame until a close from either side or its
idle timer, which counts ``tmr_tick`` while no frame moves. The timer's close pulses the named
signal ``idle_close_event``, which revision B records in a status bit.

Frames held in a rate match outlive the connection that sent them, so the connection unit keeps
each frame on its own connection (interface note, section Connection boundaries):

- It counts the frames between the splitter and the ``xb_rx`` port. A request waits at the queue
  until the frames counted when it was made have left. An OPEN's own address frame is not
  counted. No grant goes to the phy while a request waits.
- It counts transmit frames from their last beat on ``xb_tx`` to their last beat at the packer's
  head. A CLOSE response leaves the connection open until that count is zero, and then sends
  CLOSE to the phy and a CLOSE request, so the crossbar learns where the tile's last frame on
  ``xb_rx`` ends. Every connection thus ends with one CLOSE request from each tile.
- An ACCEPT or INBOUND response that starts a connection marks the frames counted at that moment
  as stale. The packer drops them at its head whatever the state, which also keeps a stale data
  frame from holding up the inbound address frame behind it.

Open collisions were settled with the protocol model (see the Protocol models note, section Connection model): the inbound
connection wins, the tile rejects its own phy's OPEN with reason 1, and the crossbar drops the
crossed OPEN request.

Credits and the credit loop
---------------------------

Buffer credits come in two counts carried together in one extended binary primitive: frame
credits (one a descriptor) and row credits (one a 16-byte SRAM row). A receiver grants frame
credits only for free descriptors and row credits only for free rows, so ``DESC_DEPTH`` short
frames or three full ones (198 of 256 rows) can be sent back to back. A sender starts a frame
only when it holds a frame credit and as many row credits as the frame has rows. Both ends void
outstanding credits when a connection closes.

The credit loop closes in one cycle in the packer's select stage. Its inputs are the credit
registers, the grant registered by the splitter, the connection state and the head of the frame
waiting to go, whose row count is computed into a register when the head changes. Its outputs
are the packer's select and the next credit counts.

- ``credit_check`` is a kept module boundary. It forms ``avail_frames`` (the frame count plus the
  grant of the same cycle) as a named net and tests it with an OR over all its bits.
- Revision B takes bit 0 out of that OR through a spare inverter and AND on the rate-matched
  flag, so a rate-matched connection needs two frame credits. Note that a partner that grants
  one frame credit at a time then never lets a rate-matched frame start. The protocol model
  shows it, and it belongs with the drive vendor's approval of the change.
- The connection unit, the packer's control and the transmit queue head are placed together
  beside the phy ports, and the loop must keep at least 100 ps of setup slack at SS in
  revision A, because revision B adds gates to it and may not resize.

Rate match and SRAM use
-----------------------

Each direction has one single-port SRAM, so one access a cycle is shared between write and
read, and a stored beat costs two accesses. The SRAM therefore carries at most half a beat a
cycle, and a connection at full rate must stay out of it.

- A connection that is not rate-matched uses the bypass path, a four-beat fall-through FIFO in
  flops. Its head is the crossbar port register on receive and the packer's input on transmit.
- On transmit the tile holds ``xb_tx_ready`` low rather than store. Ready follows the FIFO's fill
  level with room left for the beats in flight between the north edge and the FIFO.
- On receive a stall longer than the FIFO spills the frame into the SRAM at whatever beat it has
  reached, the FIFO's beats going out first, since the phy can't be stopped. The tile grants no
  credit until the queue has drained and the bypass is back in use.
- A rate-matched connection stores every frame, and a frame is sent on once it is stored whole.
  The phy side has priority at both SRAMs: receive writes can't be stalled and transmit reads
  feed the phy. The crossbar side uses the other cycles and is held by valid and ready. A 6G
  connection needs a quarter of the cycles for its crossbar side, so the SRAM keeps up.
- The rate-match unit reads ahead into a two-entry prefetch register, so the SRAM output never
  feeds logic directly.
- The descriptor queue holds ``DESC_DEPTH`` entries in flops: row count, the last beat's dword
  count and the error mark. Rows are a circular buffer read in order, so no start row is kept.
- The FIFO absorbs a crossbar stall of up to 3 cycles. A longer one spills, and a beat bound for
  the SRAM passes one more register before its write. The bypass resumes at the next frame start
  once the queue, the prefetch and any read in flight are empty.
- A transmit frame that must be stored starts its write only with a free descriptor and 66 free
  rows. A receive frame that finds no room is dropped and sets STATUS.overrun, which correct
  credits leave reachable only by an address frame that meets a closed rate-matched
  connection's frames still waiting for a slow crossbar. Such an address frame gets OPEN_REJECT
  (reason 0) toward the phy instead of an OPEN request, and the tile stays CLOSED, so the partner
  can open again once the store has drained. The connection unit acts on an address frame only
  once the rate match would have reported its drop.

Configuration
-------------

Configuration packets arrive on the cluster's configuration port. ``cfg_decoder`` checks their
CRC, sends the access over the west or east chain (or to ``cluster_regs``), waits for the
response and returns a response packet with its own CRC. One access is in flight at a time. Each
tile's ``tile_regs`` holds the chain node, which registers both links, takes a request at hop 0
and passes others on with the hop count less one.

Cluster center column
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Module
     - Job
   * - connection arbiter
     - ``conn_arbiter``
     - Takes the eight tiles' requests, picks by arbitration wait time with round-robin ties,
       forwards one at a time with the tile number, and routes each response back
   * - configuration decoder
     - ``cfg_decoder``
     - Configuration packets in and out, CRC, chain accesses
   * - timer
     - ``tmr_tick``
     - Prescaler in ``tmr_clk``, synchronizer, tick pulse
   * - resets
     - ``reset_sync``
     - The two reset synchronizers
   * - registers
     - ``cluster_regs``
     - Cluster identity, arbiter settings, status
   * - north channel
     - ``north_channel``
     - Request and response registers at each end, the reset and tick registers of every tile

Scan and spares
---------------

- Every flop is swapped for an ``SDFHx*`` after the floorplan and the chains are stitched by
  location after the first global placement. The tile has 4 chains and the center column 2, so
  the cluster has 34. ``SDFH`` has only QN, so chains invert. The timer-domain flops have their
  own chain, and no chain ends on a synchronizer's first stage.
- Spare cells are added after global placement in every region of about 25 x 25 um of the tile:
  NAND2, NOR2, INV, AND2, AO21, AOI22, OAI21 and one ``SDFHx1`` on a scan chain and an ungated
  clock leaf. Their area is at least 2% of the region's cell area after revision B has used
  some, so the credit-loop region and the ``tile_regs`` and ``conn_unit`` region get about 2.5%
  and two spare flops each. A region's spares start at the mean of its cells, at least 7 um
  inside the region, and the stages after detailed placement hold them where it put them, since
  legalization pushed a spare flop out of its region at both grades.

Floorplan
---------

The tile is a tall rectangle. Phy ports sit on the south edge, crossbar ports on the north, and
the configuration chain on east and west.

- The die is 53.892 x 180.63 um at both grades. Release 1.1 sized it from 53% standard-cell
  utilization (cells, spares, taps and buffers over the core area less the SRAM footprints),
  computed from the area with scan flops, since ``SDFHx1`` is 0.073 um2 larger than
  ``DFFHQNx1`` (about 220 um2 for 3,000 flops), which alone would move the tile from 53% to about
  56%. The flows of both grades now give that width (``DIE_WIDTH``), so that the tile's and the
  cluster's outlines and pins stay as released. The width holds while the cells fill the die to
  no more than 54.5%, the target and its tolerance of 1.5 points, and the floorplan check holds
  the placed tile to the same. Beyond that the flow widens the die to the target, every pin
  moves, and the floorplan check fails on the given width.
- The two SRAMs (16.72 x 84 um each) stand in a column flush with the east edge, pins facing
  west. The transmit SRAM is in the south half, nearer the packer, and the receive SRAM in the
  north half, nearer the crossbar egress. A gap of about 12 um between them holds
  ``tile_regs`` and the chain pins on both edges. Two SRAMs and the gap set the height near
  180 um.
- The logic band west of the SRAMs holds the phy-side units in its south part and the
  crossbar-side units in its north part. Both 128-bit paths run its full height in their
  crossing stages. The 180 um crossing takes about 100 ps of wire.
- About 380 pins stand on the north edge. M5 is vertical with a 48 nm pitch, so at two tracks'
  pitch (96 nm) a 58 um edge has about 600 slots. The south edge's 264 phy pins spread under the
  logic band, receive to the west and transmit to the east. ``clk`` stands at the middle of the
  north edge so that mirroring keeps it in place.
- Power: M1 and M2 rails, M5 straps, M6 straps and M6 pins. The SRAMs' M4 supply stripes join
  the M5 straps. Signals route on M1 to M6 and may cross the SRAMs on M5 and M6.

The cluster is a row: tiles 0 to 3 in R0 west of the center column and tiles 4 to 7 in MY east
of it, so that every tile's inner edge faces the column. The gaps between tiles are about 2 um.
A north channel of at most 12 um runs the full width and holds the crossbar port buffers, the
request and response buses between tiles and arbiter (registered at each end), and the clock,
reset and tick distribution. A south strip of about 3 um holds the phy port buffers. The center
column is about 30 um wide. M7 straps cross the tiles' M6 pins. The clock enters at the middle of
the north edge, and the tree is balanced to the tiles' clock pins with their insertion delay from
the tile's timing view.

The cluster's outline follows from the tile's:

- Width: 2 um at each outer edge, eight tiles, six gaps of 2 um and the 30 um column give
  477.14 um. ``place_macro`` moves each copy by a few tens of nm so that its M5 pins stand on
  the tracks, and the gaps come out at 2.01 um.
- Height: the tiles stand 3.312 um above the south edge (one row of margin and the strip, on the
  48 nm grid of the M4 chain pins), and the die ends on the last whole row below the 12 um limit
  of the north channel (195.75 um, a channel of 11.81 um).
- Each port that meets one tile pin stands on the die edge straight across from that pin, on the
  same layer, so its buffer and wire stay in the strip or the channel. The other ports (the
  connection and configuration ports, the column's scan ports, resets and the timer clock)
  spread over the center column.
- The column's rows and the channels take their supply from M7 straps of 0.544 um at a 5.4 um
  pitch through stacked vias. The same straps cross the tiles' M6 supply pins.
- The center column's own flops form scan chains 32 (core clock) and 33 (timer clock). Tile k's
  chains pass through the cluster's buffers to ``scan_in`` and ``scan_out[4k+3:4k]``.

Budgets
-------

Port budgets at the cluster in ``func`` are the specification's: ``phy_*`` 380 ps in and out and
``xb_*`` 500 ps in and out, counted from the mean clock arrival, with a ``BUFx4_ASAP7_75t_R``
driver. The loads are 4 fF for ``phy_*`` (the phy abuts) and 10 fF for ``xb_*`` (about 50 um of
channel wire and a receiver).

The tile's budgets follow from these. A ``BUFx4`` into 10 fF takes about 57 ps at SS, so each
cluster port keeps 60 ps for its buffer and wire, and the tile sees 440 ps outside its ``phy_*``
pins and 560 ps outside its ``xb_*`` pins. Its ``xb_con_*``, ``cfg_*``, ``rst_n`` and
``tmr_tick`` pins meet registers in the north channel or a neighbor tile, and get 600 ps each
way. Every tile port meets a register directly, so these budgets leave the port paths short.

The static IR-drop limit of 3% is shared: 2% to the tile and 1% to the cluster, since their drops
add. Each SRAM is counted with 3 mW on top of its Liberty power.

Sizing
------

``DESC_DEPTH`` is the sizing parameter, planned at 8 and accepted from 4 to 16. It is set once,
from the first synthesis, as the module's own default, because the cluster instantiates the tile
with no override.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cells
     - Requirements' estimate
     - Planned size
     - Ceiling on the synthesized count
   * - Tile
     - 26,000
     - 18,000
     - 36,000
   * - Center column
     - 14,000
     - 7,500
     - 15,000
   * - Cluster, all levels, placed
     - about 222,000
     -
     -

The planned sizes come from the first synthesis at ``DESC_DEPTH`` 16. The ceiling is twice the
planned size, because synthesis settings alone move the count by half. It is the limit that the
sign-off command judges, not a size to reach.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Synthesis of the tile, slow corner, registers kept
     - ``DESC_DEPTH`` 4
     - 8
     - 16
   * - Cells
     - 16,315
     - 16,804
     - 16,835
   * - Registers
     - 4,801
     - 4,645
     - 5,079

The runs at 4 and 16 were built for area with no clock, and the one at 8 is the flow's first
synthesis with its constraints, so the rows compare the depth's share rather than exact counts.
The depth moves the tile by only about 40 cells an entry, because a descriptor is about 11 bits
in each of the two queues. We set it to 16, which comes nearest the estimate, and the tile is
still about 30% under it: the flow's synthesis at depth 16 gives 18,076 cells and 5,117 registers,
and the placed tile with scan, spares, buffers and taps holds about 20,000. Most of the tile is the
128-bit stage registers, FIFOs and prefetch entries (about 4,000 flops) and the CRC and keystream
XOR trees, whose sizes follow from the data path and not from the estimate. Nothing is padded.

The center column synthesizes to 7,421 cells (2,125 registers) with the tile as a black box.
Placed, it holds 12,943, most of the increase being the port buffers that every cluster port
needs. In release 1.1 the routed column holds 14,115 cells with 536 hold buffers, and the whole
cluster holds 188,347 placed cells (taps and fill aside: eight tiles of 21,779 and the column)
and 154,661 synthesized ones (eight tiles of 18,405 and the column's 7,421, as the sign-off
command counts them) in its signed-off layout, against about 222,000 in the requirements, for
the same reasons as the tile. Release 1.0 held 196,466 placed and 156,909 synthesized cells; the
clock gates of release 1.1 took out load multiplexers, and its hold repair stops at its margin.

Revision B
----------

Revision B is a metal-only respin of the tile with two changes, each a script on the routed
revision-A tile that rewires placed spares only. The interface note (section Revision B) gives
what is seen at the ports and registers.

1. The credit reserve: on a rate-matched connection, ``avail_frames`` must be two or more for a
   frame to start. The script takes bit 0 of ``avail_frames`` out of the OR in ``credit_check``
   and feeds it through a spare inverter on the rate-matched flag and a spare AND.
2. The idle-close status: STATUS bit 6, set by ``idle_close_event`` and cleared by writing one or
   by reset. Revision A keeps the bit reserved (it reads 0) and places spare flops and AO21 gates
   near ``tile_regs`` and ``conn_unit``. The bit is a spare scan flop on an ungated clock leaf,
   which keeps its chain position, so the status bank's clock gate is not touched.

Change 1 awaits the drive vendor's approval, so change 2 is applied first. The tile after
change 2 alone is a complete revision, signed off on its own, that ships if the approval is
refused. Each change has an RTL patch in ``eco/``, which make applies to a copy of the revision-A
sources, so that revision A still builds from its own RTL and scripts. The benches gain cases for
each change in the same way.

No cell is added, removed, moved or resized, and the changes add no hold buffer. Every layer
through V0 must match revision A in a GDS comparison, each change is proved equivalent to its
changed RTL, and both revisions meet the same targets, the credit loop's included. The cluster is
signed off again with the revision-B tile.

Each revision-B tile has its own sign-off configuration with the tile's limits and a frozen
table on the routed revision-A tile, whose goals allow no cell added, removed, resized or moved.
A comparison of our own holds every layer through V0 of both revisions' GDS to be equal, tile
and cluster. Spares are judged on the final layout, where clock-tree and repair buffers count as
cell area: revision A needs 2% in every region and 2.5% with two spare flops where revision B
draws, and the spare check on revision B counts only the spares that it left unwired, over
revision A's final cells, and needs 2% and one spare flop in every region.

A tile that takes a metal-only respin is synthesized so that resynthesis after a small edit
leaves the untouched units gate for gate as they were. The transmit and receive CRC, the
scrambler and the descrambler keep their ports and are built once, as ``credit_check`` is, and
each revision-B resynthesis takes revision A's port times and operator choices. A check of our
own holds every kept unit that no patch touches to be text-identical in both netlists. The
sign-off equivalence check then compares the revision-B layout, whose kept units are revision
A's, with a resynthesis whose kept units are the same, and the ECO scripts find the nets that
they rewire by names that resynthesis keeps.

The 1.1 GHz grade
-----------------

Release 1.2 adds a second speed grade, ``tile_1100`` and ``cluster_1100``: revision A's function
at 0.909 ns at SS, implemented again from synthesis as a mask set of its own. The uncertainty,
the derates, the cluster's port budgets (phy 380 ps, crossbar 500 ps), the shift and timer clocks,
the cycle counts and every bar other than the period stay as in release 1.1. Each SRAM is counted
with 3.3 mW, the same energy a cycle as 3 mW at 1.0 GHz.

The grade takes the released flow with a settings file of its own (``flow/tile_1100.mk``,
``flow/cluster_1100.mk``). Each names the released settings as its base and gives only what
differs, and make writes the whole file into the grade's build folder (``build/tile_1100``,
``build/cluster_1100``). The period and budgets reach the constraints as environment variables
whose defaults are release 1.1's values, so that the released builds stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Tile setting
     - Release 1.1
     - Grade
   * - RTL
     - ``rtl/``
     - ``rtl/`` with ``grade/ready_select/rtl.patch``
   * - ``clk`` period
     - 1,000 ps
     - 909 ps
   * - Threshold voltages
     - RVT, LVT
     - RVT and LVT in synthesis, SLVT also in repair and fill
   * - Die
     - release 1.1's width, given since release 1.4
     - release 1.1's width, given
   * - Clock-gate cell in the layout
     - ``ICGx4_ASAP7_75t_R``
     - ``ICGx4_ASAP7_75t_L``
   * - Rate-match gates
     - one gate each
     - split before the tree into gates of at most 24 registers
   * - Credit-loop repair margin
     - 200 ps uncertainty on the loop's endpoints
     - 130 ps as a delay limit through ``credit_check``

The cluster keeps its release 1.1 settings with the period and the grade's RTL. Its outline
follows the tile's width as in release 1.1.

The crossbar's handshake inputs (``xb_rx_ready``, ``xb_tx_valid``) arrive 590 ps after the clock
and feed clock-gate enables, while the rate match's gates are clocked 55 to 90 ps ahead of their
registers. The grade's RTL patch works out each of these enables, and the transmit side's
registered ready, for both values of the late input from registers alone, so that the input only
selects between them. Synthesis keeps the two values as nets. The function, the cycles and the
interface are those of the unpatched RTL, and the patched ``rate_match`` is proved equal to the
text that it patches. The gates are split so that each is clocked nearer its registers, and an
LVT gate needs 16 ps less setup than an RVT one.

Tile budgets at the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.0 GHz each cluster port kept 60 ps for its buffer and wire. At the grade the tile's budgets
are taken from the routed cluster instead (``make cluster_1100-port-delays``). For every tile pin
it gives the delay that the cluster adds and the input or output delay that the tile's
constraints must give the pin, counted from the tile's mean clock arrival. The cluster's hold
buffers at its phy and beat inputs add up to 115 ps at SS, so those inputs get budgets of their
own. We measured two routed clusters of the grade, and each budget is the larger need rounded up
to 5 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Tile pins
     - Need, cluster of trial t3
     - Need, cluster of trial t5
     - Release 1.1
     - Grade
   * - ``phy_*`` inputs
     - 507.4
     - 449.1
     - 440
     - 510
   * - ``phy_*`` outputs
     - 425.6
     - 421.6
     - 440
     - 430
   * - ``xb_tx_data``, ``sof``, ``eof``, ``dwords``, ``err``
     - 642.9
     - 578.9
     - 560
     - 645
   * - ``xb_rx_ready``, ``xb_tx_valid``
     - 585.8
     - 536.3
     - 560
     - 590
   * - crossbar outputs
     - 572.4
     - 569.5
     - 560
     - 590
   * - ``xb_con_*``, ``cfg_*``, ``rst_n``, ``tmr_tick``
     - 528.7
     - 433.2
     - 600
     - 600
   * - ``scan_in``, ``scan_out``
     - 621.8
     - 557.1
     - 600
     - 600

All figures are in ps at SS. The scan ports keep 600 ps. Only shift data uses them, which runs
at 10 ns, and the cluster's own timing on the tile's views times their functional paths. The
run record 1.1 GHz grade closure gives the trials.

Revision B of the 1.1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 brings both revision-B changes to the grade as a metal-only respin of its routed
tile, with revision B's scripts, RTL patches and bench patches. The grade's revision A is the
frozen start.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - Frozen start
     - ``tile``, ``cluster``
     - ``tile_1100``, ``cluster_1100``
   * - Change 2 alone, the fallback
     - ``tile_b_status``, ``cluster_b_status``
     - ``tile_1100_b_status``, ``cluster_1100_b_status``
   * - Both changes
     - ``tile_b``, ``cluster_b``
     - ``tile_1100_b``, ``cluster_1100_b``
   * - Sources
     - ``rtl/``, ``tb/``, ``model/``, ``tests/`` with change 2, then change 1
     - the same with the ready-select patch first

The fallback ships as eight change-2 tiles in the frozen cluster, so that cluster is signed off
at both grades. A B stepping of the grade is timed with the constraints and SDC variables of
``tile_1100`` and ``cluster_1100`` in both modes, and its resynthesis takes the grade's kept nets,
threshold voltages, kept units with their port times and revision A's operator choices.
``rate_match`` is not a kept unit, so its patched text is rebuilt flat, and the equivalence of
both grade tiles was run first on trial ECO databases.

Each frozen start's final DEF is held to a digest of its release before any ECO or cluster
import runs on it (``signoff/released_masks.txt``), so that the new metal is laid over the masks
already made. A revision-B net cannot take a hold buffer, and change 1's AND must keep the
credit loop at 100 ps or more at SS, the fallback at the grade's bar of 133 ps. At least 2% of
every region's cell area stays in unwired spares, and the tile's power at the workload stays
under the grade's 18.0 mW.

Release 1.4
-----------

Release 1.4 repairs eight defects of the tile's connection and link-loss handling. Each repair
makes the tile keep a rule of the interface note:

1. An OPEN request carries the fields of its address frame, also of a frame of one crossbar beat
   (section Connections).
2. A frame on a rate-matched connection is stored whole, also the first one when its beats start
   in the cycle of the opening response (sections Rate matching and Connection boundaries).
3. A data frame taken in the cycle of a close leaves ``xb_rx`` before the CLOSE request (section
   Where requests meet).
4. A good address frame received before a link loss gets its OPEN request (section Connection
   boundaries).
5. An address frame that an INBOUND response overtakes on its way out gets its OPEN request
   (sections Connection states and Where requests meet).
6. An address frame that the receive rate match drops gets no OPEN request, and the CLOSE request
   still follows every earlier frame (sections Connection states and Connection boundaries).
7. An INBOUND response acted on in CLOSED while the link is down is refused, and its address frame
   never reaches the phy (section Connection states).
8. At a link loss the tile drops all that it holds for the phy (section Phy packets).

The repairs change six modules across the tile, one of them the kept unit ``tx_scramble``, so no
metal-only change can carry them. Revision A of both grades is synthesized, placed and routed
again from the repaired RTL as a new mask set. The connection unit's queue gate clocks 340
registers, and the tree builder balanced every large gate to its deeper subtree. The tile's flow
splits it into bands of at most 140 registers (``CLOCK_GATE_SPLIT`` in ``flow/tile.mk``). The
grade keeps its own split settings. The repaired cells would widen a die sized from the target by
four sites, so the 1.0 GHz tile keeps release 1.1's width as the grade does (section Floorplan),
and both keep release 1.1's outlines and pins. At that width the tile's mean clock arrival is
later than release 1.0's, which release 1.1 kept as a target of its recovery, and the cluster,
which balances its tree to the tile's, needs more hold buffers than in release 1.1. The run record
Connection and link-loss repairs of the tile gives the figures.

The grade's cluster keeps a setup floor of 25 ps in its routed-cluster ECO stage
(``ECO_SETUP_FLOOR`` in ``flow/cluster_1100.mk``). Flat timing counts its configuration inputs
about 13 ps later than the cluster flow does, and the repaired layout left them at +5.6 ps in the
flow and -7.0 ps flat. The 1.0 GHz cluster keeps its floor of 0, which its layout clears by more
than 40 ps.

Revision B stays the same two metal-only changes, with the same RTL patches, now on the repaired
revision A of each grade. The bench patches carry the same lines on the bench with the repairs'
cases. Where a synthesis keeps only the complement of the STATUS read strobe, as the grade's
does, the idle-close script inverts it with one spare inverter more. The frozen starts are the
repaired layouts of both grades, whose digests stand in ``signoff/released_masks.txt``.

Release 1.5
-----------

Release 1.5 repairs one more defect. A good address frame from the phy that the receive rate
match dropped for want of room got no answer in release 1.4, so a partner waiting for
OPEN_ACCEPT or OPEN_REJECT hung. The connection unit now answers such a frame with OPEN_REJECT
(reason 0), as OUT_ABORT answers a frame that it can't serve (section Rate match and SRAM use).
No descriptor or row is held back from the partner's credit, so the bursts stay as they were.

The repair changes the connection unit alone. Revision A of both grades is synthesized, placed
and routed again from it as a new mask set. The 1.0 GHz tile now takes the grade's spare
settings (section Scan and spares), because its new layout had lost region 1_0's spare
flop. Revision B is the
same two metal-only changes on it, and the frozen starts' digests in
``signoff/released_masks.txt`` are those of the new layouts.
