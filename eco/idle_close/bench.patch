--- a/tb/tile_tb.sv
+++ b/tb/tile_tb.sv
@@ -40,6 +40,7 @@
   localparam logic [31:0] ST_SPILL = 32'h08;
   localparam logic [31:0] ST_OPEN_REJECTED = 32'h10;
   localparam logic [31:0] ST_UNEXPECTED = 32'h20;
+  localparam logic [31:0] ST_IDLE_CLOSE = 32'h40;
 
   localparam int RX_READY_ALWAYS = 0;
   localparam int RX_READY_QUARTER = 1;
@@ -109,9 +110,22 @@
   int errors = 0;
   bit finished = 1'b0;
 
+  string tests [$];              // +test=A,B runs A and then B in one simulation
+  int test_turn = 0;
+
   initial begin
+    string list;
+    int start;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("test=%s", list)) list = "workload";
+    start = 0;
+    for (int index = 0; index <= list.len(); index++) begin
+      if (index == list.len() || list[index] == ",") begin
+        tests.push_back(list.substr(start, index - 1));
+        start = index + 1;
+      end
+    end
+    test_name = tests[0];
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
@@ -1798,6 +1812,7 @@
     partner_close();
     expect_con_req(REQ_CLOSE, request);
     expect_state(2'd0);
+    status_expect_and_clear(ST_IDLE_CLOSE);
 
     // reset value of the limit, and a limit of zero
     reg_write(REG_IDLE_LIMIT, 32'd100);
@@ -1808,6 +1823,7 @@
     expect_prim(PRIM_CLOSE, 24'd0, 40);
     partner_close();
     expect_con_req(REQ_CLOSE, request);
+    status_expect_and_clear(ST_IDLE_CLOSE);
     reg_write(REG_IDLE_LIMIT, 32'd0);
     open_outbound(F_ADDR_R0P, 2'd0);
     ticks(150, 2);
@@ -1819,6 +1835,7 @@
     expect_prim(PRIM_CLOSE, 24'd0, 40);
     partner_close();
     expect_con_req(REQ_CLOSE, request);
+    status_expect_and_clear(ST_IDLE_CLOSE);
 
     // a connection that is not persistent ignores the timer
     open_outbound(F_ADDR_R0, 2'd0);
@@ -2686,7 +2703,7 @@
     wait_rx_done();
     wait_cycles(20);
     reg_expect(REG_CONN_STATE, 32'd0);
-    reg_expect(REG_STATUS, 32'd0);
+    status_expect_and_clear(ST_IDLE_CLOSE);
 
     // after a new OPEN, the peer's late CLOSE response is ignored
     open_outbound(F_ADDR_R0, 2'd0);
@@ -2803,7 +2820,7 @@
     expect_no_con_req(20);
     respond(RSP_REJECT);
     expect_prim(PRIM_OPEN_REJECT, 24'd0);
-    status_expect_and_clear(ST_OPEN_REJECTED);
+    status_expect_and_clear(ST_OPEN_REJECTED | ST_IDLE_CLOSE);
   endtask
 
   // A good address frame of L = 6 is on phy_rx in cycles 0 and 1, and phy_link_up is 0 for 40
@@ -3387,7 +3404,7 @@
       expect_state(2'd3, 2'd2, ending == 1);
     end
     reg_write(REG_IDLE_LIMIT, 32'd100);
-    reg_expect(REG_STATUS, 32'd0, ~ST_SPILL);
+    reg_expect(REG_STATUS, ST_IDLE_CLOSE, ~ST_SPILL);
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
     close_from_crossbar();
   endtask
@@ -3541,6 +3558,7 @@
     expect_con_req(REQ_CLOSE, request);
     wait_cycles(20);
     reg_expect(REG_CONN_STATE, 32'd0);
+    status_expect_and_clear(ST_IDLE_CLOSE);
     reg_write(REG_IDLE_LIMIT, 32'd100);
 
     partner_open_frames = 8;
@@ -4201,11 +4219,302 @@
     if (only == 0 || only == 13) boundary_full_store_address();
   endtask
 
+  // RUN: IDLE CLOSE STATUS
+
+  task automatic status_expect(input logic [31:0] expected, input string label);
+    logic [31:0] value;
+    reg_read(REG_STATUS, value);
+    if (value != expected) fail($sformatf("%s: STATUS reads %h, expected %h", label, value, expected));
+  endtask
+
+  task automatic expect_idle_close(input string label);
+    con_req_t request;
+    expect_prim(PRIM_CLOSE, 24'd0, 40);
+    expect_con_req(REQ_CLOSE, request);
+    expect_no_con_req(10);
+    if (request.kind != REQ_CLOSE) fail($sformatf("%s: no CLOSE request after the idle close", label));
+  endtask
+
+  // Each close of a persistent connection whose timer has counted two of four ticks.
+  task automatic close_without_timer(input int kind);
+    con_req_t request;
+    string label;
+    label = kind == 0 ? "CLOSE from the phy" : kind == 1 ? "BREAK from the phy" :
+            kind == 2 ? "CLOSE response" : "link loss";
+    open_outbound(F_ADDR_R0P, 2'd0);
+    ticks(2);
+    case (kind)
+      0: close_from_phy();
+      1: begin
+        phy_prim(PRIM_BREAK);
+        partner_close();
+        expect_con_req(REQ_CLOSE, request);
+      end
+      2: close_from_crossbar();
+      default: begin
+        phy_link_up <= 1'b0;
+        partner_close();
+        expect_con_req(REQ_CLOSE, request);
+        wait_cycles(10);
+        phy_link_up <= 1'b1;
+      end
+    endcase
+    ticks(6);
+    expect_no_prim(10);
+    expect_state(2'd0);
+    status_expect(32'd0, label);
+  endtask
+
+  // The connection is persistent with IDLE_LIMIT at 1, so the tick given at the offset closes
+  // it. The access is a read of CONN_STATE (0), a read of STATUS (1) or a write of STATUS
+  // with bit 6 at 1 (2), which is followed by a read.
+  task automatic tick_against_access(input int offset, input int access, output logic [31:0] value);
+    open_outbound(F_ADDR_R0P, 2'd0);
+    wait_cycles(10);
+    fork
+      begin
+        wait_cycles(offset);
+        ticks(1);
+      end
+      begin
+        case (access)
+          0: reg_read(REG_CONN_STATE, value);
+          1: reg_read(REG_STATUS, value);
+          default: reg_write(REG_STATUS, ST_IDLE_CLOSE);
+        endcase
+      end
+    join
+    expect_idle_close($sformatf("tick at offset %0d", offset));
+    if (access == 2) reg_read(REG_STATUS, value);
+    reg_write(REG_STATUS, 32'hFFFF_FFFF);
+  endtask
+
+  // Another close meets the idle close of a persistent connection with IDLE_LIMIT at 1. The
+  // tick goes in at a falling edge, and a CLOSE from the phy (kind 0) or a CLOSE response
+  // (kind 1) goes in offset cycles later.
+  task automatic close_against_tick(input int kind, input int offset, output bit tile_close,
+                                    output bit status_set);
+    con_req_t request;
+    logic [31:0] value;
+    open_outbound(F_ADDR_R0P, 2'd0);
+    wait_cycles(10);
+    while (!phy_idle()) @(posedge clk);
+    phy_prims_seen.delete();
+    @(negedge clk);
+    fork
+      begin
+        repeat (offset < 0 ? -offset : 0) @(negedge clk);
+        tmr_tick <= 1'b1;
+        @(negedge clk);
+        tmr_tick <= 1'b0;
+      end
+      begin
+        repeat (offset > 0 ? offset : 0) @(negedge clk);
+        if (kind == 0) begin
+          phy_prim(PRIM_CLOSE);
+        end else begin
+          xb_con_rsp_valid <= 1'b1;
+          xb_con_rsp_kind <= RSP_CLOSE;
+          xb_con_rsp_rate <= 2'd0;
+          @(negedge clk);
+          xb_con_rsp_valid <= 1'b0;
+        end
+      end
+    join
+    if (kind == 0) partner_close();
+    expect_con_req(REQ_CLOSE, request, 100);
+    expect_no_con_req(30);
+    tile_close = phy_prims_seen.size() != 0;
+    if (phy_prims_seen.size() > 1 || (tile_close && phy_prims_seen[0].code != PRIM_CLOSE))
+      fail($sformatf("%s at offset %0d from the tick: %0d primitives on phy_tx, the first %h",
+                     kind == 0 ? "CLOSE from the phy" : "CLOSE response", offset, phy_prims_seen.size(),
+                     phy_prims_seen[0].code));
+    phy_prims_seen.delete();
+    expect_state(2'd0);
+    reg_read(REG_STATUS, value);
+    status_set = value[6];
+    if (value != (status_set ? ST_IDLE_CLOSE : 32'd0))
+      fail($sformatf("%s at offset %0d from the tick: STATUS reads %h",
+                     kind == 0 ? "CLOSE from the phy" : "CLOSE response", offset, value));
+    reg_write(REG_STATUS, 32'hFFFF_FFFF);
+  endtask
+
+  task automatic run_idle_close();
+    con_req_t request;
+    logic [31:0] value;
+    logic [31:0] state_value [int];
+    logic [31:0] read_value [int];
+    logic [31:0] write_value [int];
+    bit closed;
+    bit seen_open;
+    bit seen_closed;
+    bit tile_close [int];
+    bit status_set [int];
+    int phy_first_set;
+    int response_first_set;
+    int both_closes;
+    start_up();
+    status_expect(32'd0, "after reset");
+
+    // set by the idle close of an outbound and of an inbound rate-matched connection
+    reg_write(REG_IDLE_LIMIT, 32'd3);
+    open_outbound(F_ADDR_R0P, 2'd0);
+    ticks(3);
+    expect_idle_close("outbound persistent");
+    status_expect(ST_IDLE_CLOSE, "idle close of an outbound persistent connection");
+    status_expect(ST_IDLE_CLOSE, "second read after the idle close");
+    reg_write(REG_STATUS, ~ST_IDLE_CLOSE);
+    status_expect(ST_IDLE_CLOSE, "write of STATUS with bit 6 at 0");
+    reg_write(REG_STATUS, ST_IDLE_CLOSE);
+    status_expect(32'd0, "write of STATUS with bit 6 at 1");
+    open_inbound(F_ADDR_R2P, 2'd2);
+    expect_state(2'd3, 2'd2, 1'b1);
+    ticks(3);
+    expect_idle_close("inbound persistent");
+    status_expect(ST_IDLE_CLOSE, "idle close of an inbound rate-matched persistent connection");
+    reg_write(REG_STATUS, 32'hFFFF_FFFF);
+
+    // every other close leaves it clear
+    reg_write(REG_IDLE_LIMIT, 32'd4);
+    for (int kind = 0; kind < 4; kind++) close_without_timer(kind);
+    reg_write(REG_IDLE_LIMIT, 32'd1);
+    open_outbound(F_ADDR_R0, 2'd0);
+    ticks(4);
+    expect_no_prim(10);
+    expect_state(2'd3, 2'd0, 1'b0);
+    close_from_phy();
+    open_inbound(F_ADDR_R1, 2'd1);
+    ticks(4);
+    close_from_crossbar();
+    status_expect(32'd0, "closes of connections that are not persistent");
+    reg_write(REG_IDLE_LIMIT, 32'd0);
+    open_outbound(F_ADDR_R0P, 2'd0);
+    ticks(4);
+    expect_no_prim(10);
+    close_from_phy();
+    status_expect(32'd0, "persistent connection with IDLE_LIMIT at 0");
+
+    // the bit against an access in the cycle of the close, before and after it
+    reg_write(REG_IDLE_LIMIT, 32'd1);
+    seen_open = 1'b0;
+    seen_closed = 1'b0;
+    for (int offset = 0; offset < 16; offset++) begin
+      tick_against_access(offset, 0, state_value[offset]);
+      tick_against_access(offset, 1, read_value[offset]);
+      tick_against_access(offset, 2, write_value[offset]);
+      closed = state_value[offset][1:0] == 2'd0;
+      if (closed) seen_closed = 1'b1;
+      else seen_open = 1'b1;
+      if (read_value[offset] != (closed ? ST_IDLE_CLOSE : 32'd0))
+        fail($sformatf("tick at offset %0d: CONN_STATE reads %h and STATUS %h in the same access cycle",
+                       offset, state_value[offset], read_value[offset]));
+      if (write_value[offset] != (closed ? 32'd0 : ST_IDLE_CLOSE))
+        fail($sformatf("tick at offset %0d: CONN_STATE reads %h in the access cycle, STATUS reads %h after a clear in that cycle",
+                       offset, state_value[offset], write_value[offset]));
+    end
+    if (!seen_open || !seen_closed) fail("the tick sweep did not cross the access cycle");
+
+    // a CLOSE from the phy or a CLOSE response meets the idle close
+    phy_first_set = 99;
+    response_first_set = 99;
+    both_closes = 0;
+    for (int offset = -6; offset <= 4; offset++) begin
+      close_against_tick(0, offset, tile_close[offset], status_set[offset]);
+      if (status_set[offset] && !tile_close[offset]) both_closes++;
+      if (status_set[offset] && phy_first_set == 99) phy_first_set = offset;
+      if (offset > -6 && (status_set[offset - 1] > status_set[offset] || tile_close[offset - 1] > tile_close[offset]))
+        fail($sformatf("CLOSE from the phy at offset %0d from the tick: a later CLOSE gives an earlier outcome", offset));
+    end
+    if (both_closes != 2 || status_set[-6] || !tile_close[4])
+      fail($sformatf("CLOSE from the phy: the bit is set without a CLOSE on phy_tx at %0d offsets, expected the 2 at which the timer expires and acts",
+                     both_closes));
+    for (int offset = -6; offset <= 4; offset++) begin
+      close_against_tick(1, offset, tile_close[offset], status_set[offset]);
+      if (!tile_close[offset]) fail($sformatf("CLOSE response at offset %0d from the tick: no CLOSE on phy_tx", offset));
+      if (status_set[offset] && response_first_set == 99) response_first_set = offset;
+      if (offset > -6 && status_set[offset - 1] > status_set[offset])
+        fail($sformatf("CLOSE response at offset %0d from the tick: a later response gives an earlier outcome", offset));
+    end
+    if (response_first_set != phy_first_set + 2)
+      fail($sformatf("the bit is set from offset %0d with a CLOSE from the phy and from %0d with a CLOSE response, which is acted on two cycles sooner",
+                     phy_first_set, response_first_set));
+
+    // a reset of the core alone in mid-traffic clears it
+    open_outbound(F_ADDR_R0P, 2'd0);
+    ticks(1);
+    expect_idle_close("before the core reset");
+    open_outbound(F_ADDR_R0, 2'd0);
+    for (int index = 0; index < 10; index++) begin
+      phy_send(F_MAX0 + index % 8);
+      xb_send(F_MAX0 + (index + 5) % 8);
+    end
+    wait_cycles(100);
+    status_expect(ST_IDLE_CLOSE, "in traffic before the core reset");
+    wait_cycles(100);
+    reset_hold(4);
+    chain_send(8'd0, 1'b0, REG_STATUS, 32'h0);
+    reset_release();
+    chain_wait_response(value);
+    if (value != 32'd0) fail($sformatf("STATUS reads %h in the first access after a reset of the core", value));
+    expect_state(2'd0);
+    reg_expect(REG_IDLE_LIMIT, 32'd100);
+    reg_write(REG_IDLE_LIMIT, 32'd1);
+    open_outbound(F_ADDR_R0P, 2'd0);
+    ticks(1);
+    expect_idle_close("after the core reset");
+    status_expect(ST_IDLE_CLOSE, "idle close after the core reset");
+
+    // The tile sees a reset of the timer domain as ticks that stop. The bit holds either
+    // value, and the timer its count.
+    reg_write(REG_IDLE_LIMIT, 32'd3);
+    open_outbound(F_ADDR_R0P, 2'd0);
+    ticks(2);
+    wait_cycles(1000);
+    status_expect(ST_IDLE_CLOSE, "ticks stopped, bit set");
+    wait_cycles(1000);
+    expect_state(2'd3, 2'd0, 1'b1);
+    ticks(1);
+    expect_idle_close("third tick after the stop");
+    status_expect(ST_IDLE_CLOSE, "idle close after the ticks resume");
+    reg_write(REG_STATUS, ST_IDLE_CLOSE);
+    open_outbound(F_ADDR_R0P, 2'd0);
+    ticks(2);
+    for (int index = 0; index < 4; index++) begin
+      phy_send(F_MAX0 + index);
+      xb_send(F_MAX4 + index);
+    end
+    wait_rx_done();
+    wait_tx_done();
+    wait_cycles(1000);
+    status_expect(32'd0, "ticks stopped, bit clear, traffic");
+    expect_state(2'd3, 2'd0, 1'b1);
+    ticks(2);
+    expect_no_prim(20);
+    ticks(1);
+    expect_idle_close("three ticks after the traffic");
+    status_expect(ST_IDLE_CLOSE, "idle close after traffic and the ticks resume");
+    reg_write(REG_STATUS, ST_IDLE_CLOSE);
+    status_expect(32'd0, "at the end");
+  endtask
+
   // RUN SELECTION AND WATCHDOG
 
   localparam longint WATCHDOG_CYCLES = 600000;
 
   // Each run has its own process, which keeps the simulator's code for any one of them small.
+  // The runs of a list take turns, and each starts from its own reset.
+  function automatic int test_position(input string name);
+    foreach (tests[index])
+      if (tests[index] == name) return index;
+    return -1;
+  endfunction
+
+  task automatic next_test();
+    test_turn++;
+    if (test_turn == tests.size()) end_run();
+    test_name = tests[test_turn];
+  endtask
+
   task automatic end_run();
     wait_cycles(20);
     if (rx_expect.size() != 0 || tx_expect.size() != 0)
@@ -4216,105 +4525,153 @@
   endtask
 
   initial begin
+    int position;
     wait_cycles(2);
-    if (test_name == "workload") begin
+    position = test_position("workload");
+    if (position >= 0) begin
+      wait (test_turn == position);
       run_workload();
-      end_run();
+      next_test();
     end
   end
 
   initial begin
+    int position;
     wait_cycles(2);
-    if (test_name == "ratematch") begin
+    position = test_position("ratematch");
+    if (position >= 0) begin
+      wait (test_turn == position);
       run_ratematch();
-      end_run();
+      next_test();
     end
   end
 
   initial begin
+    int position;
     wait_cycles(2);
-    if (test_name == "rx_stalls") begin
+    position = test_position("rx_stalls");
+    if (position >= 0) begin
+      wait (test_turn == position);
       run_rx_stalls();
-      end_run();
+      next_test();
     end
   end
 
   initial begin
+    int position;
     wait_cycles(2);
-    if (test_name == "tx_stalls") begin
+    position = test_position("tx_stalls");
+    if (position >= 0) begin
+      wait (test_turn == position);
       run_tx_stalls();
-      end_run();
+      next_test();
     end
   end
 
   initial begin
+    int position;
     wait_cycles(2);
-    if (test_name == "connections") begin
+    position = test_position("connections");
+    if (position >= 0) begin
+      wait (test_turn == position);
       run_connections();
-      end_run();
+      next_test();
     end
   end
 
   initial begin
+    int position;
     wait_cycles(2);
-    if (test_name == "errors") begin
+    position = test_position("errors");
+    if (position >= 0) begin
+      wait (test_turn == position);
       run_errors();
-      end_run();
+      next_test();
     end
   end
 
   initial begin
+    int position;
     wait_cycles(2);
-    if (test_name == "config") begin
+    position = test_position("config");
+    if (position >= 0) begin
+      wait (test_turn == position);
       run_config();
-      end_run();
+      next_test();
     end
   end
 
   initial begin
+    int position;
     wait_cycles(2);
-    if (test_name == "reset") begin
+    position = test_position("reset");
+    if (position >= 0) begin
+      wait (test_turn == position);
       run_reset();
-      end_run();
+      next_test();
     end
   end
 
   initial begin
+    int position;
     wait_cycles(2);
-    if (test_name == "credits") begin
+    position = test_position("credits");
+    if (position >= 0) begin
+      wait (test_turn == position);
       run_credits();
-      end_run();
+      next_test();
     end
   end
 
   initial begin
+    int position;
     wait_cycles(2);
-    if (test_name == "protocol") begin
+    position = test_position("protocol");
+    if (position >= 0) begin
+      wait (test_turn == position);
       run_protocol();
-      end_run();
+      next_test();
     end
   end
 
   initial begin
+    int position;
     wait_cycles(2);
-    if (test_name == "sequences") begin
+    position = test_position("sequences");
+    if (position >= 0) begin
+      wait (test_turn == position);
       run_sequences();
-      end_run();
+      next_test();
     end
   end
 
   initial begin
+    int position;
     wait_cycles(2);
-    if (test_name == "boundaries") begin
+    position = test_position("boundaries");
+    if (position >= 0) begin
+      wait (test_turn == position);
       run_boundaries();
-      end_run();
+      next_test();
+    end
+  end
+
+  initial begin
+    int position;
+    wait_cycles(2);
+    position = test_position("idle_close");
+    if (position >= 0) begin
+      wait (test_turn == position);
+      run_idle_close();
+      next_test();
     end
   end
 
   initial begin
     wait_cycles(1);
-    if (!(test_name inside {"workload", "ratematch", "rx_stalls", "tx_stalls", "connections", "errors", "config", "reset", "credits", "protocol", "sequences", "boundaries"}))
-      fail($sformatf("unknown test %s", test_name));
+    foreach (tests[index])
+      if (!(tests[index] inside {"workload", "ratematch", "rx_stalls", "tx_stalls", "connections", "errors", "config", "reset", "credits", "protocol", "sequences", "boundaries", "idle_close"}))
+        fail($sformatf("unknown test %s", tests[index]));
   end
 
   initial begin
--- a/tb/cluster_tb.sv
+++ b/tb/cluster_tb.sv
@@ -60,6 +60,7 @@
   localparam logic [7:0] REG_ARB_CONTROL = 8'h04;
   localparam logic [7:0] REG_CLUSTER_STATUS = 8'h08;
   localparam logic [7:0] REG_CFG_COUNT = 8'h0C;
+  localparam logic [31:0] ST_IDLE_CLOSE = 32'h40;
 
   // CLOCKS AND RESETS
 
@@ -2246,6 +2247,10 @@
 
     expect_idle_close(2, last_beat, 1000.0 - slack, 2000.0 + slack);
     cfg_expect(2, 0, REG_CONN_STATE, 32'h0000_FF1F, 32'h0);
+    cfg_expect(2, 0, REG_STATUS, 32'hFFFF_FFFF, ST_IDLE_CLOSE);
+    cfg_write(2, 0, REG_STATUS, ~ST_IDLE_CLOSE);
+    cfg_expect(2, 0, REG_STATUS, 32'hFFFF_FFFF, ST_IDLE_CLOSE);
+    cfg_write(2, 0, REG_STATUS, ST_IDLE_CLOSE);
     cfg_expect(2, 0, REG_STATUS, 32'hFFFF_FFFF, 32'h0);
 
     // A closing phy and crossbar after the idle close are ignored without a status bit
@@ -2263,6 +2268,8 @@
     cfg_write(5, 0, REG_IDLE_LIMIT, 32'd1);
     expect_idle_close(5, $realtime, 0.0, 1000.0 + slack);
     cfg_expect(5, 0, REG_CONN_STATE, 32'h0000_0003, 32'h0);
+    for (int t = 0; t < TILES; t++)
+      cfg_expect(t, 0, REG_STATUS, 32'hFFFF_FFFF, t == 5 ? ST_IDLE_CLOSE : 32'h0);
   endtask
 
   task automatic test_timer_reset();
@@ -2296,12 +2303,24 @@
 
     // Two or three ticks were counted before the reset, so one or two remain
     expect_idle_close(0, released, 1000.0, 2000.0 + slack);
+    cfg_expect(0, 0, REG_STATUS, 32'hFFFF_FFFF, ST_IDLE_CLOSE);
     for (int t = 1; t < TILES; t++) begin
       cfg_expect(t, 0, REG_STATUS, 32'hFFFF_FFFF, 32'h0);
       cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_0003, 32'h3);
       cfg_expect(t, 0, REG_RX_FRAMES, 32'hFFFF_FFFF, 32'd13);
       cfg_expect(t, 0, REG_TX_FRAMES, 32'hFFFF_FFFF, 32'd12);
     end
+
+    // The bit holds through a second timer reset, and a write of one clears it
+    #(2.7);
+    tmr_rst_n = 1'b0;
+    wait_ns(3000.0);
+    cfg_expect(0, 0, REG_STATUS, 32'hFFFF_FFFF, ST_IDLE_CLOSE);
+    #(5.9);
+    tmr_rst_n = 1'b1;
+    cfg_expect(0, 0, REG_STATUS, 32'hFFFF_FFFF, ST_IDLE_CLOSE);
+    cfg_write(0, 0, REG_STATUS, ST_IDLE_CLOSE);
+    cfg_expect(0, 0, REG_STATUS, 32'hFFFF_FFFF, 32'h0);
   endtask
 
   // A mixed run: short and long frames, errors both ways, stalls on every ready and valid,
