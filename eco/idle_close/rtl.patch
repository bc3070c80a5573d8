diff --git a/model/link_model.py b/model/link_model.py
index 09313ef..45d945e 100644
--- a/model/link_model.py
+++ b/model/link_model.py
@@ -270,7 +270,8 @@ STATUS_OVERRUN = 1 << 2
 STATUS_SPILL = 1 << 3
 STATUS_OPEN_REJECTED = 1 << 4
 STATUS_UNEXPECTED = 1 << 5
-STATUS_MASK = 0x3F
+STATUS_IDLE_CLOSE = 1 << 6
+STATUS_MASK = 0x7F
 
 IDLE_LIMIT_RESET = 100
 
@@ -627,13 +628,20 @@ class TileModel:
         elif self.state == OUT_PENDING:
             self.state = OUT_ABORT
 
-    def tick(self):
-        """One tmr_tick; returns True when the idle timer closes the connection."""
+    def tick(self, crossing=None):
+        """One tmr_tick; returns True when the idle timer closes the connection. crossing is
+        another close (a call on the model) acted on when the timer expires or a cycle later:
+        it ends the connection instead, and STATUS.idle_close is set all the same."""
         if self.state != OPEN or not self.persist or self.idle_limit == 0:
             return False
         self.idle_count += 1
         if self.idle_count < self.idle_limit:
             return False
+        self.status |= STATUS_IDLE_CLOSE
+        if crossing is not None:
+            crossing()
+        if self.state != OPEN:
+            return False
         self._send_close()
         self._close_with_request()
         return True
diff --git a/model/test_link_model.py b/model/test_link_model.py
index 0d4d417..1ac7826 100644
--- a/model/test_link_model.py
+++ b/model/test_link_model.py
@@ -257,6 +257,71 @@ def test_idle_close_and_crossing_close():
     assert model.status & lm.STATUS_UNEXPECTED
 
 
+def test_idle_close_sets_status_until_cleared():
+    model = lm.TileModel()
+    open_tile(model, persist=1)
+    model.write(lm.REG_IDLE_LIMIT, 2)
+    assert not model.tick()
+    assert model.read(lm.REG_STATUS) == 0
+    assert model.tick()
+    assert model.read(lm.REG_STATUS) == lm.STATUS_IDLE_CLOSE
+    model.write(lm.REG_STATUS, ~lm.STATUS_IDLE_CLOSE & lm.MASK32)
+    assert model.read(lm.REG_STATUS) == lm.STATUS_IDLE_CLOSE
+    model.write(lm.REG_STATUS, lm.STATUS_IDLE_CLOSE)
+    assert model.read(lm.REG_STATUS) == 0
+    assert lm.TileModel().read(lm.REG_STATUS) == 0
+
+
+@pytest.mark.parametrize("event", ["phy_close", "phy_break", "close_response", "link_down",
+                                   "not_persistent"])
+def test_other_closes_leave_idle_close_clear(event):
+    model = lm.TileModel()
+    open_tile(model, persist=0 if event == "not_persistent" else 1)
+    model.write(lm.REG_IDLE_LIMIT, 1)
+    if event == "phy_close":
+        model.phy_primitive(lm.PRIM_CLOSE)
+    elif event == "phy_break":
+        model.phy_primitive(lm.PRIM_BREAK)
+    elif event == "close_response":
+        model.response(lm.RSP_CLOSE)
+    elif event == "link_down":
+        model.link_down()
+    else:
+        assert not model.tick()
+        model.phy_primitive(lm.PRIM_CLOSE)
+    assert model.state == lm.CLOSED
+    assert not model.tick()
+    assert model.status & lm.STATUS_IDLE_CLOSE == 0
+
+
+@pytest.mark.parametrize("event", ["phy_close", "close_response", "link_down"])
+def test_close_at_idle_expiry_ends_the_connection_and_sets_idle_close(event):
+    model = lm.TileModel()
+    open_tile(model, persist=1)
+    model.write(lm.REG_IDLE_LIMIT, 1)
+    closes_before = model.to_phy.count(("prim", lm.PRIM_CLOSE, 0))
+    crossing = {"phy_close": lambda: model.phy_primitive(lm.PRIM_CLOSE),
+                "close_response": lambda: model.response(lm.RSP_CLOSE),
+                "link_down": model.link_down}[event]
+    assert not model.tick(crossing)
+    assert model.state == lm.CLOSED
+    assert model.status == lm.STATUS_IDLE_CLOSE
+    closes = model.to_phy.count(("prim", lm.PRIM_CLOSE, 0)) - closes_before
+    assert closes == (1 if event == "close_response" else 0)
+    assert request_kinds(model) == [lm.REQ_OPEN, lm.REQ_CLOSE]
+
+
+def test_idle_expiry_during_a_close_response_wait_closes_by_the_timer():
+    model = lm.TileModel()
+    open_tile(model, persist=1)
+    model.xb_tx_frame(6)
+    model.write(lm.REG_IDLE_LIMIT, 1)
+    assert model.tick(lambda: model.response(lm.RSP_CLOSE))
+    assert model.state == lm.CLOSED
+    assert model.status & lm.STATUS_IDLE_CLOSE
+    assert model.to_phy.count(("prim", lm.PRIM_CLOSE, 0)) == 1
+
+
 def test_link_down_while_open_pending():
     model = lm.TileModel()
     model.phy_address_frame(lm.address_payload(1, 0, 0, 0))
@@ -284,7 +349,9 @@ def test_status_event_beats_clear():
     model.status = lm.STATUS_CRC_ERROR | lm.STATUS_MALFORMED
     model.write(lm.REG_STATUS, 0xFFFFFFFF, events=lm.STATUS_CRC_ERROR)
     assert model.read(lm.REG_STATUS) == lm.STATUS_CRC_ERROR
-    model.write(lm.REG_STATUS, 0xFFFFFFFF, events=1 << 6)
+    model.write(lm.REG_STATUS, 0xFFFFFFFF, events=lm.STATUS_IDLE_CLOSE)
+    assert model.read(lm.REG_STATUS) == lm.STATUS_IDLE_CLOSE
+    model.write(lm.REG_STATUS, 0xFFFFFFFF, events=1 << 7)
     assert model.read(lm.REG_STATUS) == 0
 
 
@@ -428,7 +495,8 @@ def test_close_wait_ends_as_in_open(event):
     model.phy_credit(1, 2)
     model.transmit()
     assert ("frame", lm.KIND_DATA, 6) not in model.to_phy
-    assert model.status == lm.STATUS_UNEXPECTED
+    idle_close = lm.STATUS_IDLE_CLOSE if event == "idle_timer" else 0
+    assert model.status == lm.STATUS_UNEXPECTED | idle_close
     assert request_kinds(model) == [lm.REQ_OPEN, lm.REQ_CLOSE]
 
 
diff --git a/rtl/conn_unit.sv b/rtl/conn_unit.sv
index 41b4e0d..86d2ac1 100644
--- a/rtl/conn_unit.sv
+++ b/rtl/conn_unit.sv
@@ -89,7 +89,8 @@ module conn_unit
   output logic         open_rejected_event,
   output logic         overrun_event,
   output logic         spill_event,
-  output logic         unexpected_event
+  output logic         unexpected_event,
+  output logic         idle_close_event
 );
 
   // INPUT REGISTERS
@@ -233,7 +234,6 @@ module conn_unit
   // address frame end, response, idle timer. A CLOSE from the phy thus wins over
   // a CLOSE response in the same cycle, and each cycle pushes at most one request
   // and one primitive.
-  logic        idle_close_event;
   logic [1:0]  state_next;
   logic        out_abort_next;
   logic        closing_next;
diff --git a/rtl/link_tile.sv b/rtl/link_tile.sv
index 1539c93..722373c 100644
--- a/rtl/link_tile.sv
+++ b/rtl/link_tile.sv
@@ -95,6 +95,7 @@ module link_tile #(
   logic         conn_overrun_event;
   logic         spill_event;
   logic         conn_unexpected_event;
+  logic         idle_close_event;
   logic         rx_discard;
   logic [15:0]  idle_limit;
 
@@ -434,7 +435,8 @@ module link_tile #(
     .open_rejected_event (open_rejected_event),
     .overrun_event       (conn_overrun_event),
     .spill_event         (spill_event),
-    .unexpected_event    (conn_unexpected_event)
+    .unexpected_event    (conn_unexpected_event),
+    .idle_close_event    (idle_close_event)
   );
 
   // PACKER
@@ -580,6 +582,7 @@ module link_tile #(
     .spill_event         (spill_event),
     .open_rejected_event (open_rejected_event),
     .unexpected_event    (unexpected_event),
+    .idle_close_event    (idle_close_event),
     .rx_frame_event      (rx_frame_done),
     .tx_frame_event      (frame_sent),
     .conn_state          (conn_state),
diff --git a/rtl/tile_regs.sv b/rtl/tile_regs.sv
index 69d2535..58bad27 100644
--- a/rtl/tile_regs.sv
+++ b/rtl/tile_regs.sv
@@ -29,6 +29,7 @@ module tile_regs #(
   input  logic        spill_event,
   input  logic        open_rejected_event,
   input  logic        unexpected_event,
+  input  logic        idle_close_event,
   input  logic        rx_frame_event,       // frame left on xb_rx
   input  logic        tx_frame_event,       // frame left on phy_tx
 
@@ -159,7 +160,7 @@ module tile_regs #(
     .gclk    (bank_clk)
   );
 
-  logic [5:0]  status;           // bit 6 is reserved and not stored
+  logic [5:0]  status;           // bits 5:0, behind the bank's gate
   logic [15:0] rx_frames;
   logic [15:0] tx_frames;
   logic [15:0] crc_errors;
@@ -191,6 +192,19 @@ module tile_regs #(
     end
   end
 
+  // IDLE-CLOSE STATUS
+  // Bit 6 has its own flop on the ungated clock, because the metal-only change makes it from a
+  // spare scan flop and leaves the bank's clock gate and enable alone.
+  logic status_idle_close;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      status_idle_close <= 1'b0;
+    end else begin
+      status_idle_close <= idle_close_event | (status_idle_close & ~(write_status & access_wdata[6]));
+    end
+  end
+
   // READ MUX
   logic [31:0] read_data;
 
@@ -199,7 +213,7 @@ module tile_regs #(
       ADDR_TILE_ID:    read_data = {16'h4C54, 8'h0A, 8'h00};
       ADDR_CAPABILITY: read_data = {15'd0, 9'd256, 3'd0, DEPTH_FIELD};
       ADDR_IDLE_LIMIT: read_data = {16'd0, idle_limit};
-      ADDR_STATUS:     read_data = {25'd0, 1'b0, status};
+      ADDR_STATUS:     read_data = {25'd0, status_idle_close, status};
       ADDR_CONN_STATE: read_data = {6'd0, tx_row_credits, 2'd0, tx_frame_credits,
                                     2'd0, conn_rate_matched, conn_persist, conn_rate, conn_state};
       ADDR_RX_FRAMES:  read_data = {16'd0, rx_frames};
