diff --git a/model/link_model.py b/model/link_model.py
index 45d945e..fa9cf02 100644
--- a/model/link_model.py
+++ b/model/link_model.py
@@ -460,9 +460,11 @@ class TileModel:
         self.tx_row_credits = min(self.tx_row_credits + row_count, 1023)
 
     def can_start(self, length, grant=(0, 0)):
+        """A rate-matched connection keeps one frame credit in reserve. Rows have none."""
         avail_frames = self.tx_frame_credits + grant[0]
         avail_rows = self.tx_row_credits + grant[1]
-        return avail_frames >= 1 and avail_rows >= rows(length)
+        needed_frames = 2 if self.rate != 0 else 1
+        return avail_frames >= needed_frames and avail_rows >= rows(length)
 
     # transmit path
 
diff --git a/model/protocol/credit_loop.m b/model/protocol/credit_loop.m
index 07bd5b8..a919ce6 100644
--- a/model/protocol/credit_loop.m
+++ b/model/protocol/credit_loop.m
@@ -9,6 +9,7 @@ const
   BACK: 2;             -- stages from the receiver's select to the sender's phy port register
   RX_DELAY: 2;         -- stages from the receiver's splitter to its descriptor queue
   WAIT_LIMIT: 1;       -- cycles a startable frame may yield to primitives
+  RESERVE: 1;          -- frame credits kept back on a rate-matched connection
 
 -- TYPES
 
@@ -52,6 +53,7 @@ type
   -- sender: packer, credit check and the splitter's grant register
   sender_rec: record
     open: boolean;
+    rate_matched: boolean;   -- rate_matched, set when the connection opens
     frames: frames_t;        -- tx_frame_credits
     rows: rows_t;            -- tx_row_credits
     grant: credit_pair;      -- grant_valid, grant_frames, grant_rows
@@ -183,9 +185,11 @@ end;
 
 -- STARTSTATE
 
+ruleset matched: boolean do
 startstate "reset"
   undefine tx;
   tx.open := true;
+  tx.rate_matched := matched;
   tx.frames := 0;
   tx.rows := 0;
   tx.grant := no_credit();
@@ -222,6 +226,7 @@ startstate "reset"
     back[i] := none_packet();
   endfor;
 endstartstate;
+endruleset;
 
 -- CLOCK
 
@@ -283,7 +288,8 @@ begin
   endif;
 
   start_ok := old_tx.open & old_tx.head.valid & old_tx.sending = 0
-              & avail_frames >= 1 & avail_rows >= old_tx.head.rows;
+              & avail_frames >= (old_tx.rate_matched ? RESERVE + 1 : 1)
+              & avail_rows >= old_tx.head.rows;
   prim_ok := old_tx.sending = 0 & (old_tx.prim_wait | old_tx.close_wait);
 
   -- Between frames a startable frame and a waiting primitive take turns, so neither starves.
@@ -519,18 +525,21 @@ endruleset;
 -- CONNECTION
 
 -- A new connection opens once both ends have closed and the link carries nothing of the old
--- one. The handshake itself is in the connection model.
+-- one. The handshake itself is in the connection model. Its rate may differ from the last.
+ruleset matched: boolean do
 rule "open"
   !tx.open & !rx.open & pipes_empty() & tx.sending = 0 & rx.in_frame = 0
   & !rx.use.valid & !tx.grant.valid
 ==>
 begin
   tx.open := true;
+  tx.rate_matched := matched;
   tx.frames := 0;
   tx.rows := 0;
   tx.close_wait := false;
   rx.open := true;
 endrule;
+endruleset;
 
 -- DATA
 
@@ -556,6 +565,9 @@ invariant "a startable frame yields to primitives at most once"
 invariant "a close waits at most one frame boundary"
   tx.close_age <= WAIT_LIMIT;
 
+invariant "a rate-matched connection keeps its reserve while it sends a frame"
+  (tx.open & tx.rate_matched & tx.sending > 0) -> tx.frames >= RESERVE;
+
 cover "descriptor queue full"
   rx.queued = DESC;
 
@@ -571,6 +583,9 @@ cover "a grant arrives while a frame waits between frames"
 cover "a frame arrives after the receiver closed"
   rx.dropping;
 
+cover "a rate-matched frame waits on its last frame credit"
+  tx.open & tx.rate_matched & tx.head.valid & tx.sending = 0 & tx.frames = 1 & !tx.grant.valid;
+
 liveness "a waiting frame can start"
   !tx.head.valid;
 
diff --git a/model/protocol/selftest.sh b/model/protocol/selftest.sh
index 6a9ac6d..cbbc012 100755
--- a/model/protocol/selftest.sh
+++ b/model/protocol/selftest.sh
@@ -41,14 +41,15 @@ cases=(
 "announce_to_closing_tile@connection@s/^      \& xbar\[other(t)\].state = X_IDLE \& rsp/      \& (xbar[other(t)].state = X_IDLE | xbar[other(t)].state = X_CLOSING) \& rsp/@INBOUND announced before the tile's CLOSE request\|CLOSE from a tile with an inbound announced"
 "forward_while_announced@connection@/^    & xbar\[t\].state != X_ANNOUNCED & xbar\[t\].state != X_OPENING\$/d@frame of a new connection discarded"
 "forward_before_start_response@connection@s/^          \& !start_in_flight(xbar\[t\].peer)))/          ))/@frame of a new connection taken before its response\|frame of a new connection dropped"
-"start_without_row_credit@credit_loop@s/^              \& avail_frames >= 1 \& avail_rows >= old_tx.head.rows;/              \& avail_frames >= 1;/@integer overflow in subtraction in expression (avail_rows - old_tx.head.rows)"
+"start_without_row_credit@credit_loop@s/^              \& avail_rows >= old_tx.head.rows;/              \& true;/@integer overflow in subtraction in expression (avail_rows - old_tx.head.rows)"
 "grant_lost_at_frame_start@credit_loop@s/^    new_frames := avail_frames - 1;/    new_frames := old_tx.frames - 1;/@integer overflow in subtraction in expression (old_tx.frames - 1)"
 "primitive_inside_frame@credit_loop@s/^  prim_ok := old_tx.sending = 0 \& /  prim_ok := /;s/^  elsif old_tx.sending > 0 then/  elsif old_tx.sending > 0 \& !prim_ok then/@primitive inside a frame"
 "primitives_before_frames@credit_loop@s/^  take_frame := start_ok \& (!prim_ok | old_tx.last_prim);/  take_frame := start_ok \& !prim_ok;/@a startable frame yields to primitives at most once"
 "use_taken_from_voided_count@credit_loop@s/^    if rx.open then/    if true then/@integer overflow in subtraction"
 "no_void_at_close@credit_loop@/^    .*rx.granted_frames := 0;/d;/^    .*rx.granted_rows := 0;/d@invariant \"credits at the sender and in flight equal the receiver's outstanding grant\" failed"
 "grant_from_queue_counts@credit_loop@s/^  grantable_frames := DESC - old_rx.held_frames - old_rx.granted_frames;/  grantable_frames := DESC - old_rx.queued - old_rx.granted_frames;/@invariant \"receiver counts cover the descriptor queue\" failed"
-"revision_b_single_descriptor@credit_loop@s/^  DESC: 2; /  DESC: 1; /;s/^              \& avail_frames >= 1 \& /              \& avail_frames >= 2 \& /;/^cover /{N;d}@liveness property \"a waiting frame can start\" violated"
+"reserve_ignored@credit_loop@s/^              \& avail_frames >= (old_tx.rate_matched ? RESERVE + 1 : 1)\$/              \& avail_frames >= 1/@invariant \"a rate-matched connection keeps its reserve while it sends a frame\" failed"
+"revision_b_single_descriptor@credit_loop@s/^  DESC: 2; /  DESC: 1; /;s/^  tx.rate_matched := matched;/  tx.rate_matched := true;/;/^cover /{N;d}@liveness property \"a waiting frame can start\" violated"
 )
 
 # RUNS
diff --git a/model/test_link_model.py b/model/test_link_model.py
index 1ac7826..21c7f00 100644
--- a/model/test_link_model.py
+++ b/model/test_link_model.py
@@ -217,6 +217,85 @@ def test_three_full_frames_then_no_room():
     assert model.status & lm.STATUS_OVERRUN
 
 
+# CREDIT RESERVE
+
+@pytest.mark.parametrize("rate, credits, starts", [(2, 1, False), (2, 2, True), (2, 3, True),
+                                                   (1, 1, False), (0, 1, True)])
+def test_rate_matched_start_keeps_one_frame_credit(rate, credits, starts):
+    model = lm.TileModel()
+    open_tile(model, rate=rate)
+    model.phy_credit(credits, 100)
+    model.xb_tx_frame(6)
+    assert model.transmit() == int(starts)
+    assert model.tx_frame_credits == credits - int(starts)
+    assert model.read(lm.REG_CONN_STATE) >> 8 & 0x3F == credits - int(starts)
+
+
+def test_same_cycle_grant_counts_toward_the_reserve():
+    model = lm.TileModel()
+    open_tile(model, rate=2)
+    model.phy_credit(1, 100)
+    assert not model.can_start(6)
+    assert model.can_start(6, grant=(1, 0))
+    assert not model.can_start(6, grant=(0, 10))
+
+
+def test_reserve_holds_no_rows():
+    model = lm.TileModel()
+    open_tile(model, rate=2)
+    model.phy_credit(2, 1)
+    assert not model.can_start(6)
+    assert model.can_start(6, grant=(0, 1))
+    model.phy_credit(0, 1)
+    model.xb_tx_frame(6)
+    assert model.transmit() == 1
+    assert (model.tx_frame_credits, model.tx_row_credits) == (1, 0)
+
+
+def test_frame_waiting_on_the_reserve_holds_a_close_response():
+    model = lm.TileModel()
+    open_tile(model, rate=2)
+    model.phy_credit(1, 100)
+    model.xb_tx_frame(6)
+    model.response(lm.RSP_CLOSE)
+    assert model.transmit() == 0 and model.state == lm.OPEN
+    model.phy_credit(1, 0)
+    assert model.transmit() == 1
+    assert model.to_phy[-2:] == [("frame", lm.KIND_DATA, 6), ("prim", lm.PRIM_CLOSE, 0)]
+    assert model.state == lm.CLOSED
+
+
+def test_frame_waiting_on_the_reserve_is_dropped_after_a_phy_close():
+    model = lm.TileModel()
+    open_tile(model, rate=2)
+    model.phy_credit(1, 100)
+    model.xb_tx_frame(6)
+    assert model.transmit() == 0
+    model.phy_primitive(lm.PRIM_CLOSE)
+    assert model.transmit() == 1
+    assert ("frame", lm.KIND_DATA, 6) not in model.to_phy
+    assert model.status == lm.STATUS_UNEXPECTED
+
+
+def test_reserve_follows_the_rate_of_the_open_connection():
+    model = lm.TileModel()
+    open_tile(model, rate=0)
+    model.phy_credit(1, 100)
+    model.phy_primitive(lm.PRIM_CLOSE)
+    open_tile(model, rate=2)
+    model.phy_credit(1, 100)
+    model.xb_tx_frame(6)
+    assert model.transmit() == 0
+    model.phy_credit(1, 0)
+    assert model.transmit() == 1
+    model.phy_primitive(lm.PRIM_CLOSE)
+    open_tile(model, rate=0)
+    model.phy_credit(1, 100)
+    model.xb_tx_frame(6)
+    assert model.transmit() == 1
+    assert model.to_phy.count(("frame", lm.KIND_DATA, 6)) == 2
+
+
 def test_cut_frame_is_no_crc_error():
     model = lm.TileModel(desc_depth=8)
     open_tile(model)
diff --git a/rtl/credit_check.sv b/rtl/credit_check.sv
index 839f2f6..51970ab 100644
--- a/rtl/credit_check.sv
+++ b/rtl/credit_check.sv
@@ -27,19 +27,14 @@ module credit_check (
   assign rows_margin = {2'b00, tx_row_credits} + {3'b000, grant_rows_now} - {5'd0, head_rows};
 
   // FRAME AND ROW TESTS
-  // Keep the test as an OR over every bit. Revision B takes bit 0 out of it
-  // and ANDs it with the inverted rate-matched flag, using spares only.
+  // A rate-matched connection keeps one frame credit in reserve, so a lone credit in bit 0
+  // starts a frame only on a connection that is not rate-matched.
   logic frame_ok;
   logic rows_ok;
 
-  assign frame_ok = |avail_frames;
+  assign frame_ok = (|avail_frames[6:1]) | (avail_frames[0] & ~rate_matched);
   assign rows_ok = (rows_margin >= 0);
 
   assign start_ok = frame_ok & rows_ok;
 
-  // Revision A leaves the flag at the boundary for the revision-B change
-  logic unused_rate_matched;
-
-  assign unused_rate_matched = rate_matched;
-
 endmodule
