Connection and link-loss repairs of the tile
============================================

Release 1.4 repairs eight defects in the way the tile opens, closes and loses a connection. In
each, the tile broke a rule that the interface note states, at a boundary that the bench had not
reached: an address frame of one crossbar beat, a response in the cycle of a frame's first beat,
a link loss a few cycles after a frame, an INBOUND that meets a frame on its way. Each repair is
one commit on the RTL, and each defect has a case in the tile bench that fails on the unrepaired
RTL. Revision A of both grades was then laid out again from synthesis, and revision B is the same
two metal-only changes on the new layout.

The defects and their repairs
-----------------------------

**1. The OPEN request of a one-beat address frame (9b261a2).** An address frame of L = 3 fills
one crossbar beat, so its first beat and its end leave the receive CRC stage in the same cycle.
The connection unit took the request's fields and the new connection's persistence from
registers that load at the first beat, and so read their old values. The request carried the
previous frame's fields and the connection was not persistent. The fields now come from the beat
in the CRC stage when it is also the frame's first beat, selected by registered flags.

**2. The first frame of a rate-matched connection (adae028).** The crossbar may start a new
connection's beats in the cycle of its ACCEPT or INBOUND response. The connection unit set
``rate_matched`` a cycle after acting on the response, and the transmit rate match turned it into
its store mode a cycle later. A ``sof`` taken in the response's cycle or the next took the bypass,
and the frame was cut through to the phy. With an ACCEPT at 6G, the FIRST was on ``phy_tx`` 9
cycles after the response and the ``eof`` was taken 178 cycles after it. The rate match now sends
the beat in its input stage to the store in the cycle that its rate-matched input rises, and the
connection unit raises that input (``rate_matched_start``) in the cycle that it acts on a response
that starts a rate-matched connection. ``rate_match`` keeps its ports.

**3. A data frame taken in the closing cycle (40a1de4).** The splitter tests a data frame's FIRST
against the receive credits, which a close voids only at the end of its cycle. A FIRST in the
port register in the cycle that a close is acted on was taken, but its credit use reached the
connection unit after the CLOSE request had counted the frames in the receive path, so the frame
left ``xb_rx`` 35 cycles after the CLOSE request. The splitter now decodes ``data_first`` from its
port register. A request pushed in that cycle holds its valid low for one cycle, and a credit use
in the cycle after a push joins the frames that the request waits for.

**4. An address frame received before a link loss (69b834e).** The connection unit acted on an
address frame's end only while its registered ``link_up`` was 1, although the frame had been
received whole and was on its way to ``xb_rx``. With the link falling one to five cycles after
the frame's last packet, the frame left ``xb_rx`` and no OPEN request followed. The end no longer
looks at ``link_up``, because the splitter cuts a frame in progress when the link falls. The state
goes to OUT_PENDING, and the link loss, applied again in the next cycle, makes it OUT_ABORT.

**5. An INBOUND that overtakes an address frame (470e40b).** The unit fixed an address frame's
handling at its first beat and decided its request at its end. An INBOUND acted on in between
moved the state to IN_PENDING, where the end of a forwarded frame did nothing, so the frame left
``xb_rx`` good with no OPEN request. The unit now knows when a forwarded frame is on its way. An
INBOUND acted on then pushes the frame's OPEN at once, with the frame's fields and ahead of any
request of the inbound connection, and the crossbar drops it as the OPEN that lost the collision.

**6. An address frame that the receive rate match drops (aff7ab4).** The OPEN was sent at the
frame's end in the CRC stage, three cycles before the rate match reports a drop. On a 6G
connection with 16 frames waiting for a slow crossbar, an address frame right behind a CLOSE was
dropped and still got its OPEN request. Its drop also freed a count that the CLOSE request was
waiting on, and the CLOSE request went out 130 cycles before the connection's last ``eof``. The
unit now carries an address frame's end for three cycles and acts on it then, eight cycles after
the frame's last packet on ``phy_rx`` against five before. A dropped frame gets no OPEN and leaves
the tile CLOSED, and its drop frees a count only if another request was pushed after the frame
entered the receive path. The rate match is unchanged.

**7. An INBOUND while the link is down (1bd3590).** The link-loss branch of the state logic came
before the response, so an INBOUND acted on in CLOSED with ``link_up`` at 0 moved the state to
IN_PENDING for one cycle. In that cycle the packer started the inbound address frame, and a
started frame always finishes, so it reached ``phy_tx`` five cycles later. Such an INBOUND now
pushes the REJECT request itself and the state stays CLOSED, so the packer drops the frame at its
head and sets STATUS.unexpected.

**8. What the tile holds for the phy at a link loss (bb20b5f).** Nothing discarded the primitive
queue, the packer's output register, the transmit CRC and scrambler stages or the entries of the
phy port when the link fell. The phy then took the lost connection's OPEN_ACCEPT, CLOSE, address
frame or the rest of a frame on the new link. The connection unit now gives ``tx_flush`` from the
cycle after ``phy_link_up`` falls until two cycles after ``link_up`` rises again. While it holds,
the packer sends nothing and drops a frame that is on its way, and ``tx_scramble`` clears its
valid bits, so ``phy_tx_valid`` is 0 from the third cycle of the loss. ``tx_scramble`` is a kept
unit, and it gains one input (``flush``).

Bench cases
-----------

The cases run in the tile bench on the frames that f5efd79 appended to its library (address frames
of L = 3, 4, 5, 11, 20 and 200 and data frames of 12 lengths), so every earlier case keeps its
index and packets. Each case failed on the RTL before its repair:

======  ==========================================  ============================================
Repair  Bench run and case                          On the unrepaired RTL
======  ==========================================  ============================================
1       connections, address frames of L = 3, 4     fails at L = 3 only (7bc9374)
        and 5 into the OPEN request and CONN_STATE
2       ratematch, the first frame of a 6G          cut through at ``sof`` offsets 0 and 1, after
        connection with ``sof`` 0 to 2 cycles       ACCEPT and after INBOUND (d178788)
        after the response
3       boundaries case 12, a data frame whose      ``eof`` 35 cycles after the CLOSE request at
        FIRST meets a CLOSE response                offset 0, rates 0 and 2 (524414f)
4       protocol, a good address frame and the      no OPEN request for d = 0 to 3 (3003d20)
        link down d = 0 to 5 cycles after it
5       protocol, an INBOUND k cycles after the     the frame on ``xb_rx`` without an OPEN
        FIRST of an address frame                   request at 18 spacings (2d45c83)
6       boundaries case 13, an address frame        an OPEN request for a dropped frame, and the
        behind a full receive store                 CLOSE request before the last ``eof``
                                                    (1e262e2)
7       protocol, an INBOUND in CLOSED with the     the frame on ``phy_tx`` in cycle A + 5 for
        link back k = 1 to 6 cycles later           every k (5f08053)
8       connections, packets held for the phy at    ``phy_tx_valid`` in cycle 3 of the loss, and
        a link loss                                 all four held packets sent after it (a2b512e)
======  ==========================================  ============================================

The failing lines on the unrepaired RTL, as each case's commit gives them (the longest cut at
``...``)::

   BENCH FAIL connections: address frame of L = 3: OPEN request addr 5000c5a000001000 rate 0 persist 0 awt 0010, the frame carries aed7c76233f47de3 3 1 effd (cycle 2429, 2430000)
   BENCH FAIL ratematch: first frame of a rate-matched connection on phy_tx before it was stored whole: ACCEPT, sof at offset 0 (FIRST presented in cycle 4963, eof taken in cycle 5130) ...
   BENCH FAIL boundaries: rate 0: data frame whose FIRST met the CLOSE response left xb_rx after the CLOSE request, at offsets 0 (eof in cycle 17624, CLOSE request in cycle 17589) (cycle 18148, 18149000)
   BENCH FAIL protocol: a good address frame that ended before a link loss left xb_rx without an OPEN request, at d = 0 1 2 3 (cycle 5399, 5400000)
   BENCH FAIL protocol: INBOUND k cycles after the FIRST of an address frame: the frame left xb_rx without an OPEN request at (L = 6 every 1 cycles, k = 4) (L = 6 every 2 cycles, k = 4 5) ...
   BENCH FAIL boundaries: full receive store: OPEN request in cycle 20872 for the address frame of L = 11 that never left xb_rx (STATUS 0000000c) (cycle 21116, 21117000)
   BENCH FAIL protocol: INBOUND acted on in cycle A with the link down: its address frame was presented on phy_tx at (k = 1, sof at offset 0: in cycle A + 5 with the link up) ...
   BENCH FAIL connections: phy_tx_valid in cycle 3 of a link loss, type 0 lane0 01000000 (cycle 2637, 2638000)

The bench's phy partner now keeps the rule for ``phy_tx`` at a link loss that the interface note
gains with repair 8 (section Phy packets). The repaired RTL passes every case. The tile bench ran
whole on it in the sign-off run of the working build of a501b3a's code (below), in which 30 of 30
and 20 of 20 mutants were caught.

Checks taken against the repaired text
--------------------------------------

The repairs changed the text that three of our own checks compare with, so each check was moved
onto the repaired text.

- The gating test and the proofs of the gated connection unit compared it with its ungated
  280e55d text, which now differs in function (86,081 mismatches). Their reference is now that
  text with the repairs applied as a patch of their function alone
  (``tests/cases/gating/conn_unit_repairs.patch``), so that the two differ by the clock gates
  only (e1cfa23). The gating bench delivers framed phases and keeps the link up where primitives
  are seldom taken, so that every gate enable is hit again at about the earlier counts (0ab2f17).
- The grade's ready-select patch applies to the repaired ``rate_match``. Its proof and directed
  tests now read that text from the checkout instead of release 1.1's (27a9306), and the grade's
  benches reach the new store route on both sides (0decb83).
- Both revision-B bench patches were merged onto the bench with the new cases. Each carries the
  same added and removed lines as before (d61fa8e).

Layout
------

The repairs add 22 registers and change six modules (``conn_unit``, ``rx_split``, ``tx_pack``,
``tx_scramble``, ``link_tile``, ``rate_match``) spread over the tile, and one of them is a kept
unit that gains a port. No set of spares can take that, so we did not try an ECO. Revision A of
both grades was synthesized, placed and routed again from the repaired RTL, as a new mask set.

Laid out with the flow unchanged, the repaired 1.0 GHz tile met timing, but its mean clock
arrival at SS rose from 203.8 to 223.1 ps. The tree builder had balanced every large gate to the
connection unit's queue gate, whose subtree the repairs had made deeper. The tile flow now splits
that gate into three bands (``CLOCK_GATE_SPLIT = 140``). The record Tile clock arrival after the
connection repairs gives the cause and both splits that were run. The 1.1 GHz grade keeps its own
split settings, and its final DEF is the same file with or without the new split.

The first build with the split, of 161182b, still sized the 1.0 GHz tile from the 53% target. The
repaired cells made its die four sites wider than release 1.1's (54.108 um) and the cluster
478.872 um wide, which moved every pin of the tile and the cluster and failed the grade's LEF
comparison against the 1.0 GHz tile. In that build the tile's mean clock arrival at SS was
206.4 ps, with 429 hold buffers, and the cluster's repair put in 444 hold buffers (396 after the
tree, 13 on global routes, 35 in the ECO stage). The tile flow now gives the die release 1.1's
width, 53.892 um, as the grade's flow does (d631233), and the cells fill it within the floorplan
check's tolerance::

   FLOORPLAN width 53.892 um given, 53.2% filled there, 54.5% allowed; 54.108 um at the target

In the release's working build, of 2d63e83's code, the grade's LEF comparison
(``make grade-lef-compare``) finds the outlines, the 681 pins of the tile and the 4,716 of the
cluster, and the pin shapes of both grades equal.

Every figure below in the 1.4 columns comes from the flow's own reports, logs and final DEFs of
that working build, whose four final DEFs have the digests of ``signoff/released_masks.txt``. Its
grade tile and cluster are the same files as in the build of 161182b. The 1.3 columns are release
1.1's and release 1.2's layouts, which release 1.3 rebuilt byte for byte, with the figures that
our records give for them. Hold buffers are counted by instance name in each final DEF and split
by repair step (after the tree, on global routes, in the ECO stage) from the flow's logs. In the
1.0 GHz tile's tree stage the flow took one repair of 252 hold buffers back and kept two others
of 11 and 416. The hold buffers named in the checkpoints after each step give the same split for
the 1.0 GHz tile and cluster.

======================================  ==================  ==================  ==================  ==================
1.0 GHz grade, SS unless marked, ps     ``tile`` 1.3        ``tile`` 1.4        ``cluster`` 1.3     ``cluster`` 1.4
======================================  ==================  ==================  ==================  ==================
Setup WNS, SS and FF                    59.8, 211.9         57.5, 203.6         not kept            47.7, 260.7
Hold WNS, SS and FF                     21.7, 8.3           14.8, 8.1           FF 8.7              39.9, 10.1
Credit loop                             234.5               214.2
Mean clock arrival                      203.8               212.7               342.6               360.7
Latest tile register                    234.5               at least 237.8
Tile clock pins in the cluster                                                  145.7 to 169.2      159.8 to 170.7
Hold buffers                            347                 475                 536                 1,421
Of them tree, global routes, ECO stage  326, 18, 3          427, 39, 9          472, 54, 10         508, 544, 369
DRC markers after routing               0                   0                                       0
Design area, um2                        6,554               6,596               not kept            79,845
Die, um                                 53.892 x 180.63     53.892 x 180.63     477.144 x 195.75    477.144 x 195.75
Synthesized cells (registers)           18,405 (5,145)      18,802 (5,167)      7,421               7,421
======================================  ==================  ==================  ==================  ==================

======================================  ==================  ==================  ==================  ==================
1.1 GHz grade, SS unless marked, ps     ``tile_1100`` 1.3   ``tile_1100`` 1.4   ``cluster_1100``    ``cluster_1100``
                                                                                1.3                 1.4
======================================  ==================  ==================  ==================  ==================
Setup WNS, SS and FF                    28.0, not kept      26.4, 120.7         27.6, not kept      5.6, 179.5
Hold WNS, SS and FF                     8.1, worse corner   11.0, 8.1           10.0, worse corner  18.8, 10.1
Credit loop                             159.0               175.4
Mean clock arrival                      210.7               209.8               340.0               375.4
Tile clock pins in the cluster                                                                      183.4 to 192.2
Hold buffers                            763                 817                 1,280               1,205
Of them tree, global routes, ECO stage  644, 103, 16        668, 125, 27        962, 55, 263        374, 436, 395
DRC markers after routing                                   0                                       0
Design area, um2                        not kept            6,640               not kept            79,809
Die, um                                 53.892 x 180.63     53.892 x 180.63     477.144 x 195.75    477.144 x 195.75
Synthesized cells (registers)           18,591 (5,145)      19,259 (5,167)      7,574               7,574
======================================  ==================  ==================  ==================  ==================

Sources of the 1.3 columns: the records Tile clock arrival after the connection repairs and Power
and area recovery of the tile (trial u200) for ``tile``, Sign-off from a clean checkout of release
1.1 and Hold buffers of the cluster in release 1.1 for ``cluster``, 1.1 GHz grade closure (trial
t5) and Hold buffers of the 1.1 GHz grade for the grade. The grade cluster's mean arrival of
release 1.2 is its flow's final report as the integration note of release 1.3 gave it.
Synthesized cells are the sign-off command's counts of release 1.3's clean-checkout run, and
those of 1.4 are counted in the synthesized netlists, the clusters' eight tile instances aside.
The latest register of the 1.4 tile is the launching register of the tile's final skew report at
SS (``u_conn.prim_queue_code[0][1]``). The latest over all registers was not taken in this build.
The grade's tile flow inserted 668 hold buffers after the tree and 125 on global routes, of which
790 remain in the routed DEF, and 817 in the final DEF.

Clock arrival and hold buffers at release 1.1's width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At release 1.1's width the tile's mean clock arrival at SS is 212.7 ps in the flow's final report,
and its credit loop is 214.2 ps. The sign-off timing of the same tile gives a mean of 215.0 ps
(below). Release 1.1's power recovery held the tile's clock arrival to no later than release
1.0's (a sign-off mean of 210.3 ps and a latest register of 237.7 ps), since the cluster balances
its tree to the tile's. That was a target of the recovery (record Power and area recovery of the
tile), not a limit of the specification, and release 1.4 no longer keeps it. The wider die of
161182b's build kept it (206.4 ps in the flow, 206.1 ps in sign-off timing). The credit loop keeps
release 1.1's 190 ps with 24 ps to spare, and the grade's loop its 133 ps with 42 ps. The 1.0 GHz
cluster's worst setup path stays inside the configuration decoder (``u_cfg_decoder.state[1]`` to
``crc[12]``, 47.7 ps), the class of release 1.1.

The 1.0 GHz cluster needs 1,421 hold buffers, against 444 in the wider build and 536 in release
1.1. The cluster flow's logs give each hold repair with the endpoints that it set out to repair
and the worst hold slack before and after it:

==================================  ===========  =============================================  =============================================  ========
Hold repair in the cluster flow     Endpoints    Worst hold at the start                        Worst hold at the end                          Buffers
                                    to repair
==================================  ===========  =============================================  =============================================  ========
After the tree                      923          -17.4 ps, ``u_cfg_decoder.packet[69]``         10.0 ps, ``u_tile_3/phy_rx_data[52]``          508
Global routes, in the setup repair  33, 2, 3     -9.6 ps, ``u_north_channel.tile_end_addr[5]``  0.4 ps, ``u_north_channel.arb_req_addr[227]``  10, 2, 5
Global routes, after it             695          0.4 ps, as above                               10.1 ps, ``u_tile_2/phy_rx_data[72]``          527
ECO stage on the routed cluster     456          4.1 ps, ``u_tile_5/xb_tx_data[110]``           10.1 ps, ``u_tile_7/phy_rx_data[2]``           369
==================================  ===========  =============================================  =============================================  ========

The three main repairs each ended at the 10 ps margin, and the next step put hundreds of
endpoints back under it. Before the first repair on global routes the flow's design repair put
515 buffers on 511 nets and resized 318 cells, and the setup repair resized 623 (418 of them to
another threshold voltage). The global-route stage ended at ``GROUTE setup 37.8 ps hold 7.6 ps``,
and the ECO stage started from the routed cluster at ``ECO before: setup 47.7 ps hold 4.1 ps``.

We classified the hold buffers of the final DEF by the pins that they drive, with a short Python
script that reads the DEF's components and nets. From each hold buffer's output net it follows
other buffers (hold, repair and port buffers alike) to the first pins that are not buffer inputs.
Where those are logic gates, it follows the gates on to the registers that they feed. 29 hold
buffers reach registers through a gate, and 16 of them drive more than one gate. Every hold
buffer's ends are of one kind, so each counts once:

=======================================================  ============
Pins at the ends of the hold buffer                      Hold buffers
=======================================================  ============
Tile ``phy_rx`` (663 ``data``, 6 ``valid``, 5 ``type``)  674
Tile ``xb_tx`` (405 ``data``, 7 ``sof``, 7 ``dwords``)   419
Data inputs of the configuration decoder's registers     260
Data inputs of the arbiter's registers                   18
Scan inputs of the center column's registers             20
Tile ``scan_in``                                         20
Tile ``phy_tx_ready``                                    6
Tile ``phy_link_up``                                     4
=======================================================  ============

22 of the decoder's and 7 of the arbiter's are the ones that reach their registers through a
gate. The 20 scan inputs are those of the north channel (18), the arbiter and the reset
synchronizer. The 1,123 at tile pins are spread unevenly over the tiles:

============  ===================  ========================
Tile          Clock pin at SS, ps  Hold buffers at its pins
============  ===================  ========================
``u_tile_0``  165.6                229
``u_tile_1``  165.3                178
``u_tile_2``  170.7                92
``u_tile_3``  170.1                204
``u_tile_4``  159.8                4
``u_tile_5``  167.2                152
``u_tile_6``  166.4                115
``u_tile_7``  168.7                149
============  ===================  ========================

The clock pins are the cluster flow's final report. We did not trace why the repair needs so many
more buffers at this width than at 54.108 um, nor why ``u_tile_4`` needs so few.

The 1.1 GHz cluster's setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's cluster meets setup at SS with 5.6 ps, against 27.6 ps in release 1.2's flow. 19 of
the 20 worst paths run from the configuration port's ``xb_cfg_in_valid`` into the decoder's
``packet`` registers, the class that was worst in release 1.3's sign-off too (+30.7 ps, into
``packet[10]``). The other runs from ``xb_con_rsp_tile[1]`` to the arbiter's ``tile_rsp_valid[1]``
(12.1 ps, through four hold buffers). From the final report at SS::

   Startpoint: xb_cfg_in_valid (input port clocked by clk)
   Endpoint: u_cfg_decoder.packet[51]$_SDFFE_PP0P_
                         394.1  394.1   clock network delay (propagated)
                         500.0  894.1 ^ input external delay
        2    3.9   13.4   21.0  917.9 ^ input1232/Y (BUFx6f_ASAP7_75t_L)
        3    2.0   24.7   42.6  960.5 ^ _188550781488_/Y (AND4x2_ASAP7_75t_L)
       ...
        1    0.9   25.2   45.8 1136.8 ^ _997095004355_/Y (AO32x1_ASAP7_75t_R)
        1    1.1   14.6   32.1 1168.9 ^ hold7070/Y (BUFx2_ASAP7_75t_R)
        1    1.0   13.2   27.6 1196.5 ^ hold7071/Y (BUFx2_ASAP7_75t_R)
                         909.0  909.0   clock clk (rise edge)
                         352.8 1261.8   clock network delay (propagated)
                         -30.0 1231.8   clock uncertainty
                         -29.6 1202.2   library setup time
                                  5.6   slack (MET)

The input delay counts from a clock at 394.1 ps, while the register is clocked at 352.8 ps, 41 ps
earlier. Two hold buffers take 59.7 ps of the path. The other ``packet`` bits on the list have
two or three hold buffers and registers clocked at 342.5 to 353.2 ps. The class sat at the bottom
from the tree on: 1.6 ps after the tree (three hold buffers on the worst path), 4.6 ps on global
routes, and 5.6 ps before and after the ECO stage. The final hold reports do not list these
registers among their 20 worst ends at either corner. Those are the tiles' ``phy_rx``,
``xb_tx`` and ``scan_in`` pins at FF (10.1 ps) and the tiles' ``xb_tx`` pins at SS (18.8 ps), so
the reports do not show how much hold margin the buffers leave at the ``packet`` registers. The
record Hold buffers of the cluster in release 1.1 traced the buffers at these registers at 1.0 GHz.
We did not trace them in this layout.

Revision B
----------

Revision B is the same two changes, with the same RTL patches and bench patches, on the repaired
revision A of each grade, and each frozen start is checked against its 1.4 digest before any ECO
or cluster import runs on it.

On the repaired 1.0 GHz tile of 161182b's build both ECO scripts ran as they did in release 1.3.
The idle-close script takes three decoded nets of the register bank by name, and the repaired
tile's netlist has all three (``u_regs.write_status``, ``_767208159869_`` and the read strobe
``_797961961824_``). The release's tile has the same synthesized netlist, and its final netlist
holds the three nets too. The scripts were not run on it.

On the grade's repaired tile the idle-close script stopped at first with ``no net
_797961961824_``. The read strobe (a read access out of reset) is the complement of an OR3
(``_636206754863_``) whose fan-in is ``tile_rst_n``, ``u_regs.access_valid`` and
``u_regs.access_write``. Release
1.2's netlist and the repaired 1.0 GHz netlist invert that OR3 into the strobe, while the repaired
grade's synthesis keeps the OR3 alone. Where the strobe is missing, the script now takes the OR3,
holds it to the same fan-in, and inverts it with the nearest free spare inverter into a new net
(``eco_idle_close_read_strobe``) ahead of the read gate (da5056c). Change 2 thus uses one spare
inverter more on the grade's tile than on the 1.0 GHz tile. Where the strobe exists, the script
wires the same spares as before.

Sign-off runs of the working builds
-----------------------------------

Four runs of the sign-off command on working builds came before the clean-checkout run. None is
a sign-off of the release. The last two ran on the release's working build, whose final DEFs have
the recorded digests, and only the command's timing and clock checks ran in them (verdict
PARTIAL).

- A full sign-off of the repaired tile on the working build of a501b3a's code, before the queue
  gate's split, gave setup +55.4 ps and hold +4.2 ps at FF (``phy_rx_data[11]`` to
  ``u_rx_split.port_data[11]``), 15.998 mW at the workload, mutants 30 of 30 and 20 of 20, and
  coverage of 98.5% of lines and 97.1% of branches. The hold is under the 5 ps that release 1.1
  keeps in sign-off, and the layout is not the one released.
- Timing alone (``--only timing``, 7 threads) on the tile of the working build of 161182b gave
  setup +54.3 ps at SS and +163.4 ps at TT (``xb_rx_ready`` to the enable of
  ``u_rm_rx.g_rx_store.u_store_gate``), hold +7.0 ps at FF and +20.0 ps at SS (``phy_rx_data[50]``
  and ``phy_rx_data[0]`` into ``u_rx_split.port_data``), and a mean clock arrival of 206.1 ps at SS
  with the port registers within 8.4 ps of it.
- Timing and clocks (``--only timing,clocks``, 7 threads) on the tile of the release's working
  build gave setup +57.4 ps at SS and +164.8 ps at TT (``xb_rx_ready`` to
  ``u_rm_rx.buffer_count[1]``) and +216.5 ps at FF, hold +6.5 ps at FF (``u_rm_tx.s0_data[119]``
  to the transmit SRAM's ``wd_in[119]``), +18.1 ps at SS and +13.8 ps at TT (``xb_tx_data[126]``
  to ``u_rm_tx.g_tx_input.skid_beat[131]``), a mean clock arrival of 215.0 ps at SS (the clock
  check's ``clock_latency``), a clock skew of 17.9 ps, and the 823 port registers within 9.6 ps
  of the mean.
- The same checks on the cluster of the same build, timed with the tile's timing views, gave setup
  +52.5 ps at SS (``xb_rx_ready[0]`` to ``u_tile_0``), +184.1 ps at TT and +256.3 ps at FF, hold
  +11.0 ps at FF (``u_north_channel.arb_req_addr[286]`` to the scan input of
  ``arb_req_addr[276]``), +41.5 ps at SS and +23.0 ps at TT, a mean clock arrival of 365.1 ps at
  SS, a clock skew of 24.6 ps, and the 409 port registers within 13.1 ps of the mean.

The last two keep the 5 ps of sign-off hold that release 1.1 keeps at each level.

Sign-off
--------

``make signoff`` from a clean checkout of 2d63e83 (the record Sign-off of release 1.4) rebuilt the
layouts of the working build byte for byte and gave SIGNOFF PASS on all twelve configurations,
with the bench, coverage and mutants on the repaired RTL::

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tile_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile gave +57.4 ps setup, +6.5 ps hold, 16.13 mW, 30 of 30 and 20 of 20 mutants, and 98.5% of
lines and 97.1% of branches covered; the grade's tile +25.2 ps, +8.1 ps and 17.88 mW. The own
scripts failed twice: flat timing of the grade's clusters (-7.0 ps, which the grade cluster's
setup ECO of e7279b5 mended on a working build), and the spare check of the grade's tile, whose
region 1_0 holds no spare flop. Both are in that record.

After the grade cluster's setup floor (e7279b5) and the grade tile's spare margin and hold
(927bd52), a second clean-checkout run, of ec6d162, gave SIGNOFF PASS on all twelve
configurations with every own check passed (same record).

Not run or not checked
----------------------

- Change 2 on the grade's repaired tile uses one spare inverter more than in release 1.3, the
  free one nearest the new status flop. Why the grade's synthesis keeps only the complement of the
  strobe was not traced.
- The ECO path reports of the repaired tiles (hold of the rewired nets at SS and FF, and the credit
  loop through change 1's AND) are not quoted here.
- The tile's mean clock arrival at SS (212.7 ps in the flow, 215.0 ps in sign-off timing) is later
  than release 1.0's 210.3 ps, which release 1.1 kept. Why the given width puts the tree later than
  the wider die of 161182b's build (206.4 ps) was not traced, and the latest over all register
  clock pins was not taken.
- The tile's 475 hold buffers against 347 in release 1.1 and the 1.0 GHz cluster's 1,421 against
  444 and 536 were not traced to a cause. The cluster's are classified by the pins that they drive
  only. The clocking of the grade cluster's ``packet`` registers was not traced either.
- On the release's working build only the timing and clock checks of the sign-off command ran, on
  ``tile`` and ``cluster``, before the clean-checkout run, which ran every check on the same
  layouts.
- The flow figures of release 1.1's cluster at setup and its design area, the grade's tile and
  cluster at the fast corner, and their design areas were not kept in our records, so those cells
  of the tables are empty.
- The bench ran on the repaired RTL in the sign-off run of a501b3a's code and in the clean-checkout
  run of 2d63e83. It did not run on the layouts of 161182b's build.
