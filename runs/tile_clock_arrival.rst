Tile clock arrival after the connection repairs
===============================================

The tile with the connection and link-loss repairs, laid out with the flow unchanged, met timing
but its mean clock arrival at the slow corner rose from 203.8 to 223.1 ps, and its latest register
from 234.5 to 252.9 ps. The bar for both is release 1.0's figure (210.3 and 237.7 ps), since the
cluster balances its tree to the tile's. The rise was even over the units (11 to 28 ps each).

We compared the two trees from the placed databases. The clock enters at the same place, the root
buffer sits at the port in both, and the trunk is as fast: the third-level buffers see the clock
at 44.8 and 45.7 ps, and the gates right under them at about 130 ps, derates included. Every gate
is an ICGx4 in both, and none is split. The difference is in the levels below the trunk::

    before  [INFO CTS-0102]  Path depth 5 - 7
            [INFO CTS-0901]  Latency 209.8 - 230.9 ps, skew 21.2 ps, ...
            [WARNING CTS-0927] clk reaches a clock gate or divider 112.4 ps before its last register.
    after   [INFO CTS-0102]  Path depth 6 - 7
            [INFO CTS-0901]  Latency 221.5 - 247.8 ps, skew 26.3 ps, ...
            [WARNING CTS-0927] clk reaches a clock gate or divider 124.2 ps before its last register.

The tree builder clocks the gate whose own subtree is deepest straight from the trunk and
balances every other branch to it, so the shortest latency rose with that subtree (11.7 ps
and 11.8 ps). The deepest is the connection unit's queue gate, which clocks 340 registers
through a BUFx12f and 15 leaf buffers. Before the repairs its subtree took 111.6 ps, after them
118.1 ps, with weaker leaf buffers and leaf slews of 37 ps in place of 35 ps. The three transmit
buffer gates followed at 112 to 115 ps. The other 23 large gates (128 to 140 registers) have
subtrees of 93 to 105 ps, and under the trunk they would have ended 15 to 20 ps early, so the
builder put each of them a buffer level lower. Their clock pins moved from 125 to 135 ps to 150 to
162 ps, which was more than the gap, and their 3,050 registers came 17 to 27 ps later. After
the repairs 3,744 registers sat at depth 7, against 60 before. A wider skew limit does not change
this, since the builder returned the same tree with -max_skew 50.

Splitting the deepest gates takes them out of that balance. The flow already splits named gates
into bands for the 1.1 GHz grade. Two settings were run from the placed tile:

- Gates of one sink cluster each (24 registers) for the queue gate and the three transmit buffer
  gates. The deepest gate came down to 113.3 ps, but with 29 more gates to reach the trunk came
  out slower (its second-level buffer at the west edge, its third level at 50.5 ps against 44.8).
  The latency rose to 223.6 to 250.8 ps and the hold buffers to 666.
- Every gate of more than 140 registers, that is the queue gate alone, split into three bands of
  at most 114. Each band's subtree takes 93 to 94 ps like the other large gates, the large gates
  are again right under the trunk at 127 to 140 ps, and the builder gave 213.7 to 231.7 ps with
  18.0 ps of skew. We keep this one (CLOCK_GATE_SPLIT = 140 for every gate).

==================================  ============  ============  ============  ============
Slow corner unless marked, in ps    Before        Repaired      Split at 24   Split > 140
                                    repairs       flow as is    (four gates)  (queue gate)
==================================  ============  ============  ============  ============
Mean clock arrival                  203.8         223.1         218.3         206.4
Latest register clock arrival       234.5         252.9         251.2         235.9
Tree builder latency                209.8-230.9   221.5-247.8   223.6-250.8   213.7-231.7
Setup WNS, slow and fast            59.8, 211.9   46.6, 216.1   46.4, 206.2   50.4, 201.5
Hold WNS, slow and fast             21.7, 8.3     14.7, 8.7     21.8, 8.3     23.6, 8.1
Credit loop slack                   234.5         238.6         212.9         231.9
Hold buffers after 09_cts           326           485                         368
Hold buffers on the final layout    347           517           666           429
DRC markers after routing           0             0             0             0
Design area (um2)                   6554          6611                        6606
==================================  ============  ============  ============  ============

Arrivals are the flow's own timer on the final SPEF (the mean as the final summary gives it, the
latest over all register clock pins). The sign-off command was not run on any of these layouts.
The repaired tile keeps 82 hold buffers more than the tile before the repairs, and we did not
trace them further.
The first split's figures after 09_cts and its area were not kept.

The 1.1 GHz grade names its own gates to split and keeps its values. Rebuilt from synthesis
with this flow, its final DEF is the same file as before (mean clock arrival 209.8 ps). The
revision-B ECO scripts were not run on the new tile, and the cluster was not rebuilt with it.
