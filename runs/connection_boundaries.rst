Frames held across a connection boundary
========================================

A second reading of the plan worked a rate-matched connection through its close. The receive
SRAM held three full frames (about 800 cycles of draining at a quarter rate) when the phy sent
CLOSE and then an OPEN to another device. The tile sent the CLOSE and OPEN requests at once, so
the crossbar would have routed the old frames to the new device. On transmit, a CLOSE response
dropped the frames still in the SRAM, and a stale data frame at the packer's head in IN_PENDING
waited for OPEN in front of the inbound address frame, which never came. The benches closed
connections only after their data had drained, so none of this showed.

The RTL change keeps every frame on its own connection (9691b90, then 7c1b88f, 42c801d and
280e55d). The interface note gives the rules in its section Connection boundaries:

- A request waits until the frames received before its event have left on ``xb_rx``.
- A CLOSE response leaves the connection OPEN until the transmit path has drained. CLOSE then
  follows the last frame to the phy, and a CLOSE request follows the last received frame, so
  every connection ends with one CLOSE request from each tile.
- Frames taken on ``xb_tx`` before the response that starts a connection are dropped at the
  transmit head in every state.
- No credit grant goes out while a request waits.

The tile bench's new ``boundaries`` run works the review's cases through the ports. On the RTL
before the change (acfbc20) its cases 1, 2, 3 and 6 failed: the CLOSE request came while the
three frames were still held, CONN_STATE read CLOSED with frames waiting, a stale frame reached
the phy in place of the address frame, and the CLOSE request passed a frame cut short by a link
loss. The runs that followed found three faults in the new RTL, each fixed in the commit named:

- A request waiting in an empty port register left room for only four requests, so a fifth
  OPEN was lost (bench case 8). 7c1b88f keeps the waiting request in the port register with
  its valid bit low.
- The connection model showed that a crossbar which discards a closed tile's late frames until
  the tile's next request can discard the first frame of a quick inbound connection, because
  the cluster delays that request by three cycles. 42c801d answers a CLOSE response with a CLOSE
  request, so the crossbar knows where the tile's frames end and discards nothing.
- An OPEN_ACCEPT from the phy and a CLOSE response acted on in one cycle then pushed two
  requests, and the ACCEPT was lost (protocol run). 280e55d puts the CLOSE request off by a
  cycle.

The first routed tile on the new RTL failed the sign-off command's ``port_buffers`` item:
``xb_tx_data[120]`` met logic. Global placement had already given that port a buffer
(``rebuffer243``), so port buffering passed it by, and setup repair then removed the buffer
among 198 others. d32a3c8 sets dont_touch on the buffer next to every port after port buffering.

Whole sign-off runs of the tile (``signoff run signoff/tile.toml --record``, 8 threads):

==================================  ======================  ======================
Figure                              86176b5 (run of 01:50)  280e55d (run of 06:41)
==================================  ======================  ======================
Verdict                             SIGNOFF PASS            SIGNOFF PASS
Synthesized cells                   18,076                  17,987
Placed cells                        21,805                  22,150
Die (um2)                           9,656.5                 9,676.0
Setup slack, SS (ps)                80.2                    58.1
Hold slack (ps)                     4.7                     5.9
Credit loop setup slack (ps)        221.7                   229.0
Power (mW)                          16.84                   17.02
IR drop                             0.56%                   0.37%
Mutants caught, all and control     30/30, 20/20            30/30, 20/20
Line and branch coverage            98.6%, 96.7%            98.5%, 96.6%
==================================  ======================  ======================

The run of 06:41 used the tile bench at 080ebff and the flow at d32a3c8. The credit-loop figure
is the flow's own 12_final report. Setup slack fell by 22 ps: synthesis names the new
transmit-path count as the latest path (``xb_tx_eof`` to ``u_conn.tx_path_frames[5]``), which
takes ``xb_tx_eof`` from the port into a 6-bit adder.

The cluster was built on the tile's views of 280e55d and run whole
(``signoff run signoff/cluster.toml --record``, 12 threads, bench at d84da6b), and flat timing
ran on both builds (``make flat-timing``):

==================================  ======================  ======================
Figure                              86176b5 (run of 03:33)  280e55d (run of 09:54)
==================================  ======================  ======================
Verdict                             SIGNOFF PASS            SIGNOFF PASS
Setup slack, SS (ps)                51.5                    53.0
Hold slack (ps)                     12.3                    4.3
Power, tiles included (mW)          140.6                   141.7
IR drop                             0.49%                   0.32%
Placed cells, center column         15,651                  14,928
Mutants caught, all and control     27/30, 18/20            27/30, 18/20
Flat setup, SS, func (ps)           36.0                    36.4
Flat hold, FF (ps)                  10.5                    10.0
==================================  ======================  ======================

A first cluster run on the new RTL (07:52, 47.4 ps setup, 8.8 ps hold) passed, but ``make
signoff`` from a clean checkout then built a different cluster and failed ``record`` on its cell
area (1,884.3 against 1,931 um2). The cluster's placement stages did not list the tile's timing
views as inputs, so a new tile, whose floorplan stage gave the same database, left the placement
made with an older tile's views in the build. ecfb2ed adds them. The rebuilt cluster matches the
clean checkout's byte for byte (final DEF and netlist), and the run above is on it.

The cluster's bench gained a crossbar model between tiles for its own ``boundaries`` run, which
sends a spilled frame, a frame cut by a link loss, a closed and reopened 6G connection, and
stale multi-beat frames ahead of a new connection through two and three tiles. Its longest gap
inside a frame on ``phy_tx`` was 127 cycles, which the interface note allows. The mutant draw
changed with the RTL. Mutant 105 (the end count of a dropped stale frame) survived the run of
07:52 and is caught by the bench's last case. Survivor 15 forces a bit of the row margin that a
signed compare with zero does not read, and 12, 27, 90 and 93 remain from before.
