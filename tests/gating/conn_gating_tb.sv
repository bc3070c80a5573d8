`timescale 1ns/1ps

module conn_gating_tb;
  import link_pkg::*;

  localparam int PHASES = 48;
  localparam int PHASE_CYCLES = 400;
  localparam int DEPTH = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // INPUTS
  logic         tmr_tick;
  logic         phy_link_up;
  logic [15:0]  idle_limit;
  logic         xb_con_req_ready;
  logic         xb_con_rsp_valid;
  logic [2:0]   xb_con_rsp_kind;
  logic [1:0]   xb_con_rsp_rate;
  logic         prim_valid;
  logic [7:0]   prim_code;
  logic         credit_use;
  logic [6:0]   credit_use_rows;
  logic         data_first;
  logic         overrun;
  logic         rx_beat_valid;
  logic         rx_beat_sof;
  logic         rx_beat_eof;
  logic [8:0]   rx_beat_length;
  logic         addr_valid;
  logic [95:0]  addr_lanes;
  logic         end_valid;
  logic         end_addr;
  logic         end_good;
  logic         rx_spilled;
  logic [5:0]   rx_frames_held;
  logic [8:0]   rx_rows_held;
  logic         rx_frame_done;
  logic         rx_frame_drop;
  logic         tx_take_eof;
  logic         tx_head_eof;
  logic         tx_head_eof_plain;
  logic         grant_valid;
  logic [4:0]   grant_frames;
  logic [8:0]   grant_rows;
  logic         credit_spend;
  logic [6:0]   spend_rows;
  logic         tx_beat;
  logic         address_sent;
  logic         address_persist;
  logic         prim_send_taken;
  logic         grant_send_taken;

  // OUTPUTS OF BOTH UNITS
  localparam int OUT_BITS = 1 + 2 + 64 + 2 + 1 + 16 + 5 + 9 + 1 + 1 + 6 + 10 + 2 + 2 + 1 + 1 + 1 + 8 + 8
                          + 1 + 5 + 9 + 4 + 1 + 1;

  logic [OUT_BITS-1:0] gated_out;
  logic [OUT_BITS-1:0] reference_out;

  `define CONN_PORTS(out) \
    .clk (clk), .rst_n (rst_n), .tmr_tick (tmr_tick), .phy_link_up (phy_link_up), \
    .idle_limit (idle_limit), \
    .xb_con_req_valid (out[0]), .xb_con_req_kind (out[2:1]), .xb_con_req_addr (out[66:3]), \
    .xb_con_req_rate (out[68:67]), .xb_con_req_persist (out[69]), .xb_con_req_awt (out[85:70]), \
    .xb_con_req_ready (xb_con_req_ready), .xb_con_rsp_valid (xb_con_rsp_valid), \
    .xb_con_rsp_kind (xb_con_rsp_kind), .xb_con_rsp_rate (xb_con_rsp_rate), \
    .prim_valid (prim_valid), .prim_code (prim_code), .credit_use (credit_use), \
    .credit_use_rows (credit_use_rows), .data_first (data_first), .overrun (overrun), \
    .rx_credit_frames (out[90:86]), .rx_credit_rows (out[99:91]), \
    .rx_beat_valid (rx_beat_valid), .rx_beat_sof (rx_beat_sof), .rx_beat_eof (rx_beat_eof), \
    .rx_beat_length (rx_beat_length), .addr_valid (addr_valid), .addr_lanes (addr_lanes), \
    .end_valid (end_valid), .end_addr (end_addr), .end_good (end_good), .rx_discard (out[100]), \
    .rx_spilled (rx_spilled), .rx_frames_held (rx_frames_held), .rx_rows_held (rx_rows_held), \
    .rx_frame_done (rx_frame_done), .rx_frame_drop (rx_frame_drop), \
    .tx_take_eof (tx_take_eof), .tx_head_eof (tx_head_eof), .tx_head_eof_plain (tx_head_eof_plain), \
    .tx_stale (out[101]), .grant_valid (grant_valid), .grant_frames (grant_frames), \
    .grant_rows (grant_rows), .credit_spend (credit_spend), .spend_rows (spend_rows), \
    .tx_frame_credits (out[107:102]), .tx_row_credits (out[117:108]), .tx_beat (tx_beat), \
    .address_sent (address_sent), .address_persist (address_persist), \
    .conn_state (out[119:118]), .conn_rate (out[121:120]), .conn_persist (out[122]), \
    .rate_matched (out[123]), .rate_matched_start (out[160]), .prim_send_valid (out[124]), \
    .prim_send_code (out[132:125]), .prim_send_reason (out[140:133]), \
    .prim_send_taken (prim_send_taken), .grant_send_valid (out[141]), \
    .grant_send_frames (out[146:142]), .grant_send_rows (out[155:147]), \
    .grant_send_taken (grant_send_taken), .tx_flush (out[161]), \
    .open_rejected_event (out[156]), .overrun_event (out[157]), .spill_event (out[158]), \
    .unexpected_event (out[159])

  conn_unit dut (
    .scan_en (1'b0),
    `CONN_PORTS(gated_out)
  );

  conn_unit_ref reference (
    `CONN_PORTS(reference_out)
  );

  `undef CONN_PORTS

  // STIMULUS
  // Each phase draws its own odds, so that some phases hold the request port and the
  // primitive queue long enough to fill every entry and others drain them.
  int ready_odds;
  int taken_odds;
  int event_odds;
  int link_odds;
  logic framed;
  int frame_beats = 0;
  logic frame_address = 1'b0;

  function automatic logic chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  function automatic logic [7:0] draw_prim();
    case ($urandom_range(5))
      0: return PRIM_OPEN_ACCEPT;
      1: return PRIM_OPEN_REJECT;
      2: return PRIM_CLOSE;
      3: return PRIM_BREAK;
      4: return PRIM_IDLE;
      default: return 8'($urandom);
    endcase
  endfunction

  task automatic drive();
    tmr_tick = chance(20);
    phy_link_up = chance(link_odds);
    idle_limit = chance(50) ? 16'($urandom_range(3)) : 16'($urandom);
    xb_con_req_ready = chance(ready_odds);
    xb_con_rsp_valid = chance(event_odds);
    xb_con_rsp_kind = chance(90) ? 3'($urandom_range(3)) : 3'($urandom);
    xb_con_rsp_rate = 2'($urandom);
    prim_valid = chance(event_odds);
    prim_code = draw_prim();
    credit_use = chance(10);
    credit_use_rows = 7'($urandom);
    data_first = chance(10);
    overrun = chance(5);
    rx_beat_valid = chance(50);
    rx_beat_sof = chance(50);
    rx_beat_eof = chance(50);
    rx_beat_length = 9'($urandom);
    addr_valid = chance(50);
    addr_lanes = {$urandom, $urandom, $urandom};
    end_valid = chance(event_odds);
    end_addr = chance(70);
    end_good = chance(80);

    // In framed phases one frame arrives at a time, with its end on its last beat. A forwarded
    // address frame that never gets an end of its own holds back every later OPEN, so random
    // ends alone seldom take the unit to OUT_PENDING.
    if (framed) begin
      rx_beat_sof = rx_beat_valid && (frame_beats == 0);
      if (rx_beat_sof) begin
        frame_beats = 1 + $urandom_range(1);
        frame_address = chance(75);
      end
      addr_valid = rx_beat_sof && frame_address;
      end_valid = rx_beat_valid && (frame_beats == 1);
      end_addr = frame_address;
      rx_beat_eof = end_valid;
      frame_beats -= int'(rx_beat_valid);
    end

    rx_spilled = chance(10);
    rx_frames_held = 6'($urandom_range(8));
    rx_rows_held = 9'($urandom);
    rx_frame_done = chance(10);
    rx_frame_drop = chance(5);
    tx_take_eof = chance(10);
    tx_head_eof = chance(10);
    tx_head_eof_plain = chance(10);
    grant_valid = chance(20);
    grant_frames = 5'($urandom);
    grant_rows = 9'($urandom);
    credit_spend = chance(20);
    spend_rows = 7'($urandom);
    tx_beat = chance(20);
    address_sent = chance(10);
    address_persist = chance(50);
    prim_send_taken = chance(taken_odds);
    grant_send_taken = chance(30);
  endtask

  // COMPARISON
  // The registers behind the new gates are compared as well as the outputs, so that a missed
  // load shows in the cycle after it, whether or not an output reads the entry then.
  int errors = 0;
  logic checking = 1'b0;

  task automatic compare(string name, logic [63:0] gated, logic [63:0] expected);
    if (gated !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH %s at %0t: %h, expected %h", name, $time, gated, expected);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      compare("outputs[63:0]", gated_out[63:0], reference_out[63:0]);
      compare("outputs[127:64]", gated_out[127:64], reference_out[127:64]);
      compare("outputs[161:128]", 64'(gated_out[161:128]), 64'(reference_out[161:128]));
      for (int entry = 0; entry < DEPTH; entry++) begin
        compare($sformatf("queue_kind[%0d]", entry), 64'(dut.queue_kind[entry]), 64'(reference.queue_kind[entry]));
        compare($sformatf("queue_addr[%0d]", entry), dut.queue_addr[entry], reference.queue_addr[entry]);
        compare($sformatf("queue_rate[%0d]", entry), 64'(dut.queue_rate[entry]), 64'(reference.queue_rate[entry]));
        compare($sformatf("queue_persist[%0d]", entry), 64'(dut.queue_persist[entry]),
                64'(reference.queue_persist[entry]));
        compare($sformatf("queue_awt[%0d]", entry), 64'(dut.queue_awt[entry]), 64'(reference.queue_awt[entry]));
        compare($sformatf("prim_queue_code[%0d]", entry), 64'(dut.prim_queue_code[entry]),
                64'(reference.prim_queue_code[entry]));
        compare($sformatf("prim_queue_reason[%0d]", entry), 64'(dut.prim_queue_reason[entry]),
                64'(reference.prim_queue_reason[entry]));
      end
    end
  end

  // COVERAGE OF THE GATE ENABLES
  // Every load that a gate lets through is counted at the edge that takes it.
  int queue_push_hits [DEPTH];
  int queue_shift_hits [DEPTH];
  int queue_push_on_pop_hits;
  int port_queue_hits;
  int port_push_hits;
  int prim_push_hits [DEPTH];
  int prim_shift_hits [DEPTH];
  int prim_push_on_pop_hits;
  int queue_reset_hits [DEPTH];
  int port_reset_hits;
  int prim_reset_hits [DEPTH];

  function automatic bit queue_fill(int entry);
    return dut.queue_push && dut.queue_slot == 3'(entry);
  endfunction

  function automatic bit prim_fill(int entry);
    return dut.prim_take && dut.prim_slot == 3'(entry);
  endfunction

  always @(posedge clk) begin
    if (checking && rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        queue_push_hits[entry] += int'(queue_fill(entry));
        queue_shift_hits[entry] += int'(dut.port_from_queue && entry < DEPTH - 1 && !queue_fill(entry));
        prim_push_hits[entry] += int'(prim_fill(entry));
        prim_shift_hits[entry] += int'(dut.prim_pop && entry < DEPTH - 1 && !prim_fill(entry));
      end
      queue_push_on_pop_hits += int'(dut.queue_push & dut.port_from_queue);
      prim_push_on_pop_hits += int'(dut.prim_take & dut.prim_pop);
      port_queue_hits += int'(dut.port_from_queue);
      port_push_hits += int'(dut.port_from_push);
    end
    if (checking && !rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        queue_reset_hits[entry] += int'(dut.queue_addr[entry] != 64'd0 || dut.queue_kind[entry] != REQ_OPEN);
        prim_reset_hits[entry] += int'(dut.prim_queue_code[entry] != PRIM_IDLE);
      end
      port_reset_hits += int'(dut.xb_con_req_addr != 64'd0 || dut.xb_con_req_kind != REQ_OPEN);
    end
  end

  int missing = 0;

  task automatic require(string name, int hits);
    $display("COVER %-24s %0d", name, hits);
    if (hits == 0) begin
      missing++;
    end
  endtask

  // RUN
  initial begin
    void'($urandom(5));
    ready_odds = 50;
    taken_odds = 50;
    event_odds = 30;
    link_odds = 90;
    framed = 1'b0;
    drive();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    for (int phase = 0; phase < PHASES; phase++) begin
      ready_odds = (phase % 3 == 0) ? 2 : ((phase % 3 == 1) ? 90 : 40);
      taken_odds = (phase % 4 == 1) ? 2 : ((phase % 4 == 2) ? 90 : 40);
      event_odds = 20 + 10 * (phase % 4);
      // The primitive queue empties while the link is down, so the phases that seldom take a
      // primitive keep the link up until every entry has filled.
      link_odds = (phase % 5 == 4) ? 70 : ((phase % 4 == 1) ? 100 : 97);
      framed = (phase % 3 != 2);
      for (int cycle = 0; cycle < PHASE_CYCLES; cycle++) begin
        @(negedge clk);
        drive();
        // The synchronous reset comes at the end of a phase, when the queues hold entries
        rst_n = (cycle < PHASE_CYCLES - 2);
      end
    end

    @(negedge clk);
    for (int entry = 0; entry < DEPTH; entry++) begin
      require($sformatf("queue push %0d", entry), queue_push_hits[entry]);
      if (entry < DEPTH - 1) begin
        require($sformatf("queue shift %0d", entry), queue_shift_hits[entry]);
      end
      require($sformatf("queue reset %0d", entry), queue_reset_hits[entry]);
      require($sformatf("prim push %0d", entry), prim_push_hits[entry]);
      if (entry < DEPTH - 1) begin
        require($sformatf("prim shift %0d", entry), prim_shift_hits[entry]);
      end
      require($sformatf("prim reset %0d", entry), prim_reset_hits[entry]);
    end
    require("queue push on pop", queue_push_on_pop_hits);
    require("prim push on pop", prim_push_on_pop_hits);
    require("port from queue", port_queue_hits);
    require("port from push", port_push_hits);
    require("port reset", port_reset_hits);

    $display("COMPARED %0d cycles, %0d mismatches, %0d enables not covered", PHASES * PHASE_CYCLES,
             errors, missing);
    if (errors != 0 || missing != 0) begin
      $error("GATING FAIL");
    end else begin
      $display("GATING PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PHASES * PHASE_CYCLES * 2 + 100);
    $error("GATING FAIL: watchdog");
    $finish;
  end

endmodule
