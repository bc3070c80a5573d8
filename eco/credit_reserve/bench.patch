--- a/tb/tile_tb.sv
+++ b/tb/tile_tb.sv
@@ -293,6 +293,8 @@
   longint phy_row_waits = 0;
   longint partner_rows_granted = 0;
   longint partner_rows_spent = 0;
+  longint credit_line_index = 0;  // cycle of the last CREDIT on phy_rx
+  bit tile_rate_matched = 1'b0;   // rate of the last ACCEPT or INBOUND response
 
   task automatic phy_send(input int id, input int extra_after = -1,
                           input logic [129:0] extra = '0, input bit extra_gap = 1'b0,
@@ -442,6 +444,7 @@
       end
       if (item.packet[129:128] == TYPE_XPRIM && !item.gap && item.packet[127:120] == 8'h80
           && partner_open) begin
+        credit_line_index = cycle + 1;
         tile_frames = (tile_frames + int'(item.packet[4:0]) > 63) ? 63 : tile_frames + int'(item.packet[4:0]);
         tile_rows = (tile_rows + int'(item.packet[24:16]) > 1023) ? 1023 : tile_rows + int'(item.packet[24:16]);
       end
@@ -772,9 +775,9 @@
               tx_first_index = cycle;
               tx_first_seen[tx_current.seq] = cycle;
               if (tx_current.data_frame) begin
-                if (tile_frames < 1 || tile_rows < rows_of(lib_length(tx_current.id)))
-                  fail($sformatf("phy_tx frame started with %0d frame and %0d row credits, needs 1 and %0d",
-                                 tile_frames, tile_rows, rows_of(lib_length(tx_current.id))));
+                if (tile_frames < (tile_rate_matched ? 2 : 1) || tile_rows < rows_of(lib_length(tx_current.id)))
+                  fail($sformatf("phy_tx frame started with %0d frame and %0d row credits, needs %0d and %0d",
+                                 tile_frames, tile_rows, tile_rate_matched ? 2 : 1, rows_of(lib_length(tx_current.id))));
                 tile_frames -= 1;
                 tile_rows -= rows_of(lib_length(tx_current.id));
               end
@@ -998,6 +1001,11 @@
     else xb_con_req_ready <= con_ready_random ? ($urandom % 3 != 0) : 1'b1;
   end
 
+  // A rate-matched connection keeps one frame credit in reserve.
+  always @(posedge clk)
+    if (xb_con_rsp_valid && (xb_con_rsp_kind == RSP_ACCEPT || xb_con_rsp_kind == RSP_INBOUND))
+      tile_rate_matched = xb_con_rsp_rate != 2'd0;
+
   task automatic respond(input logic [2:0] kind, input logic [1:0] rate = 2'd0);
     xb_con_rsp_valid <= 1'b1;
     xb_con_rsp_kind <= kind;
@@ -3458,7 +3466,8 @@
     if (phy_prims_seen.size() != 0 || tx_frames_out != frames_before)
       fail("primitive or frame on phy_tx before any transmit credit");
     if (con_reqs.size() != 0 || xb_con_req_valid) fail("CLOSE request before any transmit credit");
-    phy_prims.push_back(credit_packet(3, 198));
+    // The fourth frame credit is the reserve of the rate-matched connection.
+    phy_prims.push_back(credit_packet(4, 198));
     wait_tx_done(2000);
     wait_prim_close(last_seq, "credit late");
     expect_one_close("credit late", request);
@@ -4497,6 +4506,203 @@
     status_expect(32'd0, "at the end");
   endtask
 
+  // RUN: CREDIT RESERVE
+
+  task automatic credits_expect(input int frames, input int row_count, input string label);
+    logic [31:0] value;
+    reg_read(REG_CONN_STATE, value);
+    if (value[13:8] != 6'(frames) || value[25:16] != 10'(row_count))
+      fail($sformatf("%s: CONN_STATE shows %0d frame and %0d row credits, expected %0d and %0d", label,
+                     value[13:8], value[25:16], frames, row_count));
+  endtask
+
+  task automatic grant_tile(input int frames, input int row_count);
+    phy_prims.push_back(credit_packet(frames, row_count));
+    wait_cycles(30);
+  endtask
+
+  task automatic expect_started(input int frames_before, input int expected, input string label);
+    wait_cycles(200);
+    if (tx_frames_out - frames_before != expected)
+      fail($sformatf("%s: %0d frames started toward the phy, expected %0d", label, tx_frames_out - frames_before,
+                     expected));
+  endtask
+
+  // Latency from the CREDIT on phy_rx that lets a waiting frame go to its FIRST packet on phy_tx.
+  task automatic grant_latency(input int frames, input int row_count, output int latency);
+    longint deadline;
+    phy_prims.push_back(credit_packet(frames, row_count));
+    deadline = cycle + 200;
+    while (!(tx_expect.size() == 0 || cycle >= deadline)) @(posedge clk);
+    latency = int'(tx_present_index - credit_line_index);
+    wait_tx_done(200);
+  endtask
+
+  task automatic run_credit_reserve();
+    con_req_t request;
+    prim_seen_t seen;
+    logic [31:0] value;
+    int frames_before;
+    int row_latency;
+    int frame_latency;
+    int seq;
+    string label;
+    start_up();
+    partner_open_frames = 0;
+    partner_open_rows = 0;
+    partner_regrant = 1'b0;
+
+    // one, two and three credits held on a rate-matched connection
+    for (int held = 1; held <= 3; held++) begin
+      label = $sformatf("6G, %0d frame credits", held);
+      open_outbound(F_ADDR_R2, 2'd2);
+      grant_tile(held, 256);
+      credits_expect(held, 256, label);
+      frames_before = tx_frames_out;
+      for (int index = 0; index < 3; index++) xb_send(F_SHORT6);
+      expect_started(frames_before, held - 1, label);
+      credits_expect(1, 256 - 2 * (held - 1), label);
+      if (held == 1) begin
+        phy_send(F_SHORT6);
+        wait_rx_done();
+        wait_full_grant();
+      end
+      grant_tile(4 - held, 0);
+      wait_tx_done(400);
+      credits_expect(1, 250, $sformatf("%s, then %0d more", label, 4 - held));
+      close_from_phy();
+    end
+
+    // one credit on a full-rate connection
+    open_outbound(F_ADDR_R0, 2'd0);
+    grant_tile(1, 256);
+    frames_before = tx_frames_out;
+    xb_send(F_SHORT6);
+    xb_send(F_SHORT6);
+    expect_started(frames_before, 1, "24G, 1 frame credit");
+    credits_expect(0, 254, "24G, 1 frame credit");
+    grant_tile(1, 0);
+    wait_tx_done(400);
+    close_from_crossbar();
+
+    // A grant that brings the frame credits to two counts in the cycle of the decision, as
+    // one that brings the rows to rows(L) does.
+    open_outbound(F_ADDR_R2, 2'd2);
+    grant_tile(2, 1);
+    frames_before = tx_frames_out;
+    xb_send(F_SHORT6);
+    expect_started(frames_before, 0, "6G, 2 frame credits and 1 row");
+    grant_latency(0, 1, row_latency);
+    credits_expect(1, 0, "6G, rows(L) row credits exactly");
+    grant_tile(0, 2);
+    frames_before = tx_frames_out;
+    xb_send(F_SHORT6);
+    expect_started(frames_before, 0, "6G, 1 frame credit and 2 rows");
+    grant_latency(1, 0, frame_latency);
+    credits_expect(1, 0, "6G, a grant of 1 frame credit to 1 held");
+    $display("credit_reserve: %0d cycles from the last row credit, %0d from the second frame credit", row_latency,
+             frame_latency);
+    if (frame_latency != row_latency)
+      fail($sformatf("a frame started %0d cycles after the grant that brought its frame credits to two, %0d after the one that completed its rows",
+                     frame_latency, row_latency));
+    close_from_phy();
+
+    // A CLOSE response behind a frame that waits for the second credit leaves the connection
+    // open until the frame has gone.
+    open_outbound(F_ADDR_R2, 2'd2);
+    grant_tile(1, 256);
+    frames_before = tx_frames_out;
+    seq = xb_seq;
+    xb_send(F_SHORT6);
+    expect_started(frames_before, 0, "6G, 1 frame credit, before the CLOSE response");
+    close_response();
+    expect_no_prim(100);
+    expect_no_con_req(1);
+    expect_state(2'd3, 2'd2, 1'b0);
+    phy_prims.push_back(credit_packet(1, 0));
+    wait_tx_done(400);
+    wait_cycles(40);
+    if (phy_prims_seen.size() != 1 || phy_prims_seen[0].code != PRIM_CLOSE || !tx_last_index.exists(seq) ||
+        phy_prims_seen[0].index <= tx_last_index[seq])
+      fail($sformatf("CLOSE response behind a frame on one credit: %0d primitives on phy_tx, the frame ended there %s",
+                     phy_prims_seen.size(), tx_last_index.exists(seq) ? $sformatf("in cycle %0d", tx_last_index[seq]) : "never"));
+    phy_prims_seen.delete();
+    expect_con_req(REQ_CLOSE, request);
+    expect_no_con_req(20);
+    expect_state(2'd0);
+
+    // A close from the phy, a link loss or the idle timer ends the connection at once, and the
+    // waiting frame is dropped at the head when the next connection starts.
+    for (int ending = 0; ending < 3; ending++) begin
+      label = ending == 0 ? "CLOSE from the phy" : (ending == 1 ? "link loss" : "idle timer");
+      open_outbound(ending == 2 ? F_ADDR_R2P : F_ADDR_R2, 2'd2);
+      grant_tile(1, 256);
+      frames_before = tx_frames_out;
+      xb_send(F_SHORT6, 1'b0);
+      expect_started(frames_before, 0, $sformatf("6G, 1 frame credit, before the %s", label));
+      case (ending)
+        0: close_from_phy();
+        1: begin
+          link_down_pulse();
+          partner_close();
+          expect_con_req(REQ_CLOSE, request);
+        end
+        default: begin
+          reg_write(REG_IDLE_LIMIT, 32'd1);
+          ticks(1);
+          expect_prim(PRIM_CLOSE, 24'd0, 40);
+          expect_con_req(REQ_CLOSE, request);
+          reg_write(REG_IDLE_LIMIT, 32'd100);
+        end
+      endcase
+      expect_no_prim(100);
+      expect_state(2'd0);
+      open_outbound(F_ADDR_R0, 2'd0);
+      grant_tile(4, 256);
+      frames_before = tx_frames_out;
+      xb_send(F_SHORT5);
+      wait_tx_done(400);
+      if (tx_frames_out - frames_before != 1)
+        fail($sformatf("%s: %0d frames on phy_tx in the next connection, expected only its own",
+                       label, tx_frames_out - frames_before));
+      credits_expect(3, 254, $sformatf("%s, next connection", label));
+      status_expect_and_clear(ending == 2 ? (ST_UNEXPECTED | ST_IDLE_CLOSE) : ST_UNEXPECTED);
+      close_from_phy();
+    end
+
+    // The flag follows the connection open at the decision, and credits start from zero.
+    open_outbound(F_ADDR_R0, 2'd0);
+    grant_tile(2, 256);
+    frames_before = tx_frames_out;
+    xb_send(F_SHORT6);
+    expect_started(frames_before, 1, "24G, 2 frame credits");
+    credits_expect(1, 254, "24G, a credit left at the close");
+    close_from_crossbar();
+    open_inbound(F_ADDR_R1, 2'd1);
+    credits_expect(0, 0, "12G inbound after 24G");
+    grant_tile(1, 256);
+    frames_before = tx_frames_out;
+    xb_send(F_SHORT6);
+    expect_started(frames_before, 0, "12G inbound after 24G, 1 frame credit");
+    grant_tile(1, 0);
+    wait_tx_done(400);
+    credits_expect(1, 254, "12G inbound, the reserve left at the close");
+    close_from_phy();
+    open_outbound(F_ADDR_R0, 2'd0);
+    credits_expect(0, 0, "24G after 12G");
+    frames_before = tx_frames_out;
+    xb_send(F_SHORT6);
+    expect_started(frames_before, 0, "24G after 12G, no credit");
+    grant_tile(1, 2);
+    wait_tx_done(400);
+    credits_expect(0, 0, "24G after 12G, 1 frame credit");
+    close_from_phy();
+    partner_open_frames = 8;
+    partner_open_rows = 256;
+    partner_regrant = 1'b1;
+    reg_expect(REG_STATUS, 32'd0);
+  endtask
+
   // RUN SELECTION AND WATCHDOG
 
   localparam longint WATCHDOG_CYCLES = 600000;
@@ -4668,9 +4874,20 @@
   end
 
   initial begin
+    int position;
+    wait_cycles(2);
+    position = test_position("credit_reserve");
+    if (position >= 0) begin
+      wait (test_turn == position);
+      run_credit_reserve();
+      next_test();
+    end
+  end
+
+  initial begin
     wait_cycles(1);
     foreach (tests[index])
-      if (!(tests[index] inside {"workload", "ratematch", "rx_stalls", "tx_stalls", "connections", "errors", "config", "reset", "credits", "protocol", "sequences", "boundaries", "idle_close"}))
+      if (!(tests[index] inside {"workload", "ratematch", "rx_stalls", "tx_stalls", "connections", "errors", "config", "reset", "credits", "protocol", "sequences", "boundaries", "idle_close", "credit_reserve"}))
         fail($sformatf("unknown test %s", tests[index]));
   end
 
