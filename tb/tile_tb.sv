`timescale 1ns/1ps

module tile_tb;

  `include "cases.svh"

  localparam logic [1:0] TYPE_PRIM = 2'b00;
  localparam logic [1:0] TYPE_FIRST = 2'b01;
  localparam logic [1:0] TYPE_FRAME = 2'b10;
  localparam logic [1:0] TYPE_XPRIM = 2'b11;

  localparam logic [7:0] PRIM_IDLE = 8'h00;
  localparam logic [7:0] PRIM_OPEN_ACCEPT = 8'h01;
  localparam logic [7:0] PRIM_OPEN_REJECT = 8'h02;
  localparam logic [7:0] PRIM_CLOSE = 8'h03;
  localparam logic [7:0] PRIM_BREAK = 8'h04;

  localparam logic [1:0] REQ_OPEN = 2'd0;
  localparam logic [1:0] REQ_ACCEPT = 2'd1;
  localparam logic [1:0] REQ_REJECT = 2'd2;
  localparam logic [1:0] REQ_CLOSE = 2'd3;

  localparam logic [2:0] RSP_ACCEPT = 3'd0;
  localparam logic [2:0] RSP_REJECT = 3'd1;
  localparam logic [2:0] RSP_INBOUND = 3'd2;
  localparam logic [2:0] RSP_CLOSE = 3'd3;

  localparam logic [7:0] REG_TILE_ID = 8'h00;
  localparam logic [7:0] REG_CAPABILITY = 8'h04;
  localparam logic [7:0] REG_IDLE_LIMIT = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_CONN_STATE = 8'h10;
  localparam logic [7:0] REG_RX_FRAMES = 8'h14;
  localparam logic [7:0] REG_TX_FRAMES = 8'h18;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h1C;

  localparam logic [31:0] ST_CRC_ERROR = 32'h01;
  localparam logic [31:0] ST_MALFORMED = 32'h02;
  localparam logic [31:0] ST_OVERRUN = 32'h04;
  localparam logic [31:0] ST_SPILL = 32'h08;
  localparam logic [31:0] ST_OPEN_REJECTED = 32'h10;
  localparam logic [31:0] ST_UNEXPECTED = 32'h20;

  localparam int RX_READY_ALWAYS = 0;
  localparam int RX_READY_QUARTER = 1;
  localparam int RX_READY_RANDOM = 2;
  localparam int RX_READY_LOW = 3;

  // DUT PORTS

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tmr_tick = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic phy_rx_valid = 1'b0;
  logic [1:0] phy_rx_type = '0;
  logic [127:0] phy_rx_data = '0;
  logic phy_link_up = 1'b1;
  logic phy_tx_valid;
  logic [1:0] phy_tx_type;
  logic [127:0] phy_tx_data;
  logic phy_tx_ready = 1'b1;
  logic xb_rx_valid;
  logic [127:0] xb_rx_data;
  logic xb_rx_sof;
  logic xb_rx_eof;
  logic [1:0] xb_rx_dwords;
  logic xb_rx_err;
  logic xb_rx_ready = 1'b1;
  logic xb_tx_valid = 1'b0;
  logic [127:0] xb_tx_data = '0;
  logic xb_tx_sof = 1'b0;
  logic xb_tx_eof = 1'b0;
  logic [1:0] xb_tx_dwords = '0;
  logic xb_tx_err = 1'b0;
  logic xb_tx_ready;
  logic xb_con_req_valid;
  logic [1:0] xb_con_req_kind;
  logic [63:0] xb_con_req_addr;
  logic [1:0] xb_con_req_rate;
  logic xb_con_req_persist;
  logic [15:0] xb_con_req_awt;
  logic xb_con_req_ready = 1'b1;
  logic xb_con_rsp_valid = 1'b0;
  logic [2:0] xb_con_rsp_kind = '0;
  logic [1:0] xb_con_rsp_rate = '0;
  logic cfg_req_in_valid = 1'b0;
  logic cfg_req_in_last = 1'b0;
  logic [7:0] cfg_req_in_data = '0;
  logic cfg_rsp_out_valid;
  logic cfg_rsp_out_last;
  logic [7:0] cfg_rsp_out_data;
  logic cfg_req_out_valid;
  logic cfg_req_out_last;
  logic [7:0] cfg_req_out_data;
  logic cfg_rsp_in_valid = 1'b0;
  logic cfg_rsp_in_last = 1'b0;
  logic [7:0] cfg_rsp_in_data = '0;

  link_tile dut (.*);

  // CLOCK, CYCLE COUNT AND FAILURES

  real period_ns = 1.0;
  string test_name = "workload";
  longint cycle = 0;
  int errors = 0;
  bit finished = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // reset_request is set at a falling edge, so rst_n follows it at the next rising edge.
  always @(posedge clk) rst_n <= !reset_request;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $time);
    if (errors >= 8) begin
      finish_run();
    end
  endtask

  // CASE LIBRARY

  logic [131:0] phy_mem [PHY_PACKETS];
  logic [135:0] xb_mem [XB_BEATS];
  logic [67:0] index_mem [FRAMES];
  logic [107:0] access_mem [REGISTER_ACCESSES];

  initial begin
    $readmemh("tests/cases/tile/phy_packets.hex", phy_mem);
    $readmemh("tests/cases/tile/xb_beats.hex", xb_mem);
    $readmemh("tests/cases/tile/frame_index.hex", index_mem);
    $readmemh("tests/cases/tile/register_accesses.hex", access_mem);
  end

  function automatic int lib_phy_first(int id);
    return int'(index_mem[id][67:52]);
  endfunction

  function automatic int lib_phy_count(int id);
    return int'(index_mem[id][51:44]);
  endfunction

  function automatic int lib_xb_first(int id);
    return int'(index_mem[id][43:28]);
  endfunction

  function automatic int lib_xb_count(int id);
    return int'(index_mem[id][27:20]);
  endfunction

  function automatic int lib_kind(int id);
    return int'(index_mem[id][19:16]);
  endfunction

  function automatic int lib_length(int id);
    return int'(index_mem[id][15:4]);
  endfunction

  function automatic int rows_of(int length);
    return (length + 4) / 4;
  endfunction

  function automatic logic [129:0] lib_packet(int id, int position);
    return phy_mem[lib_phy_first(id) + position][129:0];
  endfunction

  function automatic logic [135:0] lib_beat(int id, int position);
    return xb_mem[lib_xb_first(id) + position];
  endfunction

  function automatic logic [129:0] prim_packet(logic [7:0] code, logic [23:0] parameter_value);
    return {TYPE_PRIM, 96'h0, code, parameter_value};
  endfunction

  function automatic logic [129:0] credit_packet(int frames, int row_count);
    logic [127:0] data;
    data = '0;
    data[127:120] = 8'h80;
    data[4:0] = 5'(frames);
    data[24:16] = 9'(row_count);
    return {TYPE_XPRIM, data};
  endfunction

  // Address fields as the library frame carries them.
  function automatic logic [63:0] lib_addr(int id);
    logic [135:0] beat;
    beat = lib_beat(id, 0);
    return {beat[95:64], beat[63:32]};
  endfunction

  function automatic logic [31:0] lib_addr_word(int id);
    logic [135:0] beat;
    beat = lib_beat(id, 0);
    return beat[127:96];
  endfunction

  // CONNECTION AND CREDIT STATE OF THE BENCH

  int desc_depth = 0;             // read from CAPABILITY at start-up
  bit partner_open = 1'b0;       // the phy partner's view of the connection
  int partner_frames = 0;        // receive credits the tile granted and the partner holds
  int partner_rows = 0;
  int rx_held_frames = 0;        // data frames in the tile, not yet out on xb_rx
  int rx_held_rows = 0;
  int tile_frames = 0;           // transmit credits the partner granted to the tile
  int tile_rows = 0;
  int partner_open_frames = 8;   // partner grant at open
  int partner_open_rows = 256;
  bit partner_regrant = 1'b1;
  int partner_regrant_delay = 8;
  bit tile_open = 1'b0;          // the tile has shown an open connection at its ports
  longint tile_close_cycle = 0;
  bit reset_request = 1'b1;      // changed at the falling edge only
  bit source_hold = 1'b1;        // reset_request and the first cycle after it
  bit force_phy_noise = 1'b0;
  bit con_hold = 1'b0;
  bit meet = 1'b0;               // a phy primitive and a response at set cycles
  longint meet_phy_due = 0;      // edges that drive them
  longint meet_response_due = 0;
  logic [7:0] meet_code = '0;
  logic [2:0] meet_kind = '0;
  logic [1:0] meet_rate = '0;

  typedef struct {
    longint due;
    int frames;
    int row_count;
  } regrant_t;
  regrant_t regrants[$];

  // PHY PARTNER, SENDING SIDE

  typedef struct {
    int id;
    int extra_after;     // packet index after which extra goes, -1 for none
    logic [129:0] extra;
    bit extra_gap;
    bit expect_drop;     // sent without credit and expected to be dropped
    int keep;            // packets sent before the line stops, 0 for all
  } phy_request_t;

  typedef struct {
    logic [129:0] packet;
    bit gap;
    int seq;
    bit first;
    bit last;
  } line_item_t;

  typedef struct {
    int id;
    int seq;
    bit data_frame;
    bit cut;             // cut short on the line
    int cut_packets;     // packets sent before the cut, 0 for the library's count
  } rx_expect_t;

  phy_request_t phy_requests[$];
  logic [129:0] phy_prims[$];
  line_item_t phy_line[$];
  rx_expect_t rx_expect[$];
  bit phy_hold = 1'b0;
  int phy_seq = 0;
  longint phy_first_index [int];
  longint phy_last_index [int];
  longint phy_credit_waits = 0;
  longint phy_frame_ends [$];
  longint phy_frame_starts [$];
  longint phy_row_waits = 0;
  longint partner_rows_granted = 0;
  longint partner_rows_spent = 0;

  task automatic phy_send(input int id, input int extra_after = -1,
                          input logic [129:0] extra = '0, input bit extra_gap = 1'b0,
                          input bit expect_drop = 1'b0, input int keep = 0);
    phy_request_t request;
    request.id = id;
    request.extra_after = extra_after;
    request.extra = extra;
    request.extra_gap = extra_gap;
    request.expect_drop = expect_drop;
    request.keep = keep;
    phy_requests.push_back(request);
  endtask

  task automatic phy_prim(input logic [7:0] code, input logic [23:0] parameter_value = '0);
    phy_prims.push_back(prim_packet(code, parameter_value));
  endtask

  // A library frame straight onto an idle line, one packet every spacing cycles, with no credit
  // taken and no entry for the receive checker.
  task automatic line_frame(input int id, input int spacing = 1);
    line_item_t item;
    item.seq = -1;
    item.first = 1'b0;
    item.last = 1'b0;
    for (int position = 0; position < lib_phy_count(id); position++) begin
      item.packet = lib_packet(id, position);
      item.gap = 1'b0;
      phy_line.push_back(item);
      if (position < lib_phy_count(id) - 1)
        for (int gap = 1; gap < spacing; gap++) begin
          item.gap = 1'b1;
          phy_line.push_back(item);
        end
    end
  endtask

  function automatic bit phy_idle();
    return phy_requests.size() == 0 && phy_prims.size() == 0 && phy_line.size() == 0;
  endfunction

  always @(posedge clk) begin
    line_item_t item;
    phy_request_t request;
    rx_expect_t expect_item;
    int length;
    int kind;
    bit credit_ok;
    bit pass;
    int packets;

    // due regrants
    while (regrants.size() > 0 && regrants[0].due <= cycle) begin
      if (partner_open) phy_prims.push_back(credit_packet(regrants[0].frames, regrants[0].row_count));
      void'(regrants.pop_front());
    end

    // timed primitive and response
    if (meet && cycle == meet_response_due) begin
      xb_con_rsp_valid <= 1'b1;
      xb_con_rsp_kind <= meet_kind;
      xb_con_rsp_rate <= meet_rate;
    end else if (meet && cycle == meet_response_due + 1) begin
      xb_con_rsp_valid <= 1'b0;
    end
    if (meet && cycle == meet_phy_due) begin
      if (phy_line.size() != 0) fail("phy line busy when the timed primitive is due");
      item.packet = prim_packet(meet_code, 24'h0);
      item.gap = 1'b0;
      item.seq = -1;
      item.first = 1'b0;
      item.last = 1'b0;
      phy_line.push_back(item);
    end
    if (meet && cycle > meet_phy_due && cycle > meet_response_due + 1) meet = 1'b0;

    // next frame or primitive
    if (phy_line.size() == 0 && !source_hold && phy_link_up && !meet) begin
      if (phy_prims.size() > 0) begin
        item.packet = phy_prims.pop_front();
        item.gap = 1'b0;
        item.seq = -1;
        item.first = 1'b0;
        item.last = 1'b0;
        phy_line.push_back(item);
      end else if (phy_requests.size() > 0 && !phy_hold) begin
        request = phy_requests[0];
        length = lib_length(request.id);
        kind = lib_kind(request.id);
        credit_ok = partner_open && partner_frames >= 1 && partner_rows >= rows_of(length);
        if (kind != 0 || !index_mem[request.id][0] || credit_ok || request.expect_drop) begin
          void'(phy_requests.pop_front());
          pass = (index_mem[request.id][0] == 1'b1) && (kind != 0 || credit_ok) && !request.expect_drop;
          if (kind == 0 && credit_ok && !request.expect_drop) begin
            partner_frames -= 1;
            partner_rows -= rows_of(length);
            partner_rows_spent += rows_of(length);
            rx_held_frames += 1;
            rx_held_rows += rows_of(length);
          end
          if (pass) begin
            expect_item.id = request.id;
            expect_item.seq = phy_seq;
            expect_item.data_frame = (kind == 0);
            expect_item.cut = index_mem[request.id][2] || request.keep > 0;
            expect_item.cut_packets = request.keep;
            rx_expect.push_back(expect_item);
          end
          packets = request.keep > 0 ? request.keep : lib_phy_count(request.id);
          for (int position = 0; position < packets; position++) begin
            item.packet = lib_packet(request.id, position);
            item.gap = 1'b0;
            item.seq = phy_seq;
            item.first = (position == 0);
            item.last = (position == packets - 1);
            phy_line.push_back(item);
            if (position == request.extra_after) begin
              item.packet = request.extra;
              item.gap = request.extra_gap;
              item.seq = -1;
              item.first = 1'b0;
              item.last = 1'b0;
              phy_line.push_back(item);
            end
          end
          phy_seq++;
        end else begin
          phy_credit_waits++;
          if (partner_open && partner_frames >= 1) phy_row_waits++;
        end
      end
    end

    // drive the line
    if (phy_line.size() > 0 && !source_hold) begin
      item = phy_line.pop_front();
      phy_rx_valid <= !item.gap;
      phy_rx_type <= item.gap ? 2'($urandom) : item.packet[129:128];
      phy_rx_data <= item.gap ? {4{$urandom}} : item.packet[127:0];
      if (item.first) begin
        phy_first_index[item.seq] = cycle + 1;
        phy_frame_starts.push_back(cycle + 1);
      end
      if (item.last) begin
        phy_last_index[item.seq] = cycle + 1;
        phy_frame_ends.push_back(cycle + 1);
      end
      if (item.packet[129:128] == TYPE_XPRIM && !item.gap && item.packet[127:120] == 8'h80
          && partner_open) begin
        tile_frames = (tile_frames + int'(item.packet[4:0]) > 63) ? 63 : tile_frames + int'(item.packet[4:0]);
        tile_rows = (tile_rows + int'(item.packet[24:16]) > 1023) ? 1023 : tile_rows + int'(item.packet[24:16]);
      end
    end else begin
      phy_rx_valid <= force_phy_noise ? 1'($urandom) : 1'b0;
      phy_rx_type <= 2'($urandom);
      phy_rx_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // CROSSBAR SINK, RECEIVE SIDE

  typedef struct {
    int seq;
    int position;
    int length;
  } stall_t;

  stall_t rx_stalls[$];
  int rx_ready_mode = RX_READY_ALWAYS;
  int rx_stall_left = 0;
  int rx_frames_out = 0;
  int rx_position = 0;
  logic [135:0] rx_beats [$];
  longint rx_sof_index = 0;
  bit rx_prev_valid = 1'b0;
  bit rx_prev_ready = 1'b0;
  logic [133:0] rx_prev_beat = '0;
  bit rx_tolerate_errored = 1'b0;
  bit rx_tolerate_any = 1'b0;
  bit rx_measure = 1'b0;
  int rx_frame_cycles_max = 0;
  int rx_latency_max = 0;
  bit rx_latency_measure = 1'b0;
  longint rx_sof_seen [int];
  longint rx_eof_seen [int];

  task automatic check_rx_frame(input longint eof_index);
    rx_expect_t expected;
    logic [135:0] want;
    logic [135:0] got;
    bit errored;
    errored = rx_beats[rx_beats.size() - 1][135];
    if (rx_expect.size() == 0) begin
      if (!(rx_tolerate_any || (rx_tolerate_errored && errored))) fail($sformatf("xb_rx frame of %0d beats that was not sent", rx_beats.size()));
      rx_beats.delete();
      return;
    end
    expected = rx_expect[0];
    if ((rx_tolerate_any || (rx_tolerate_errored && errored)) &&
        (rx_beats.size() != lib_xb_count(expected.id) || rx_beats[0][127:0] != lib_beat(expected.id, 0)[127:0])) begin
      rx_beats.delete();
      return;
    end
    void'(rx_expect.pop_front());
    rx_eof_seen[expected.seq] = eof_index;
    if (expected.cut) begin
      check_cut_frame(expected);
      rx_beats.delete();
      return;
    end
    if (rx_beats.size() != lib_xb_count(expected.id))
      fail($sformatf("xb_rx frame %0d (case %0d) has %0d beats, expected %0d", expected.seq, expected.id,
                     rx_beats.size(), lib_xb_count(expected.id)));
    for (int position = 0; position < rx_beats.size() && position < lib_xb_count(expected.id); position++) begin
      want = lib_beat(expected.id, position);
      got = rx_beats[position];
      if (got != want) begin
        fail($sformatf("xb_rx frame %0d (case %0d) beat %0d: got flags %h data %h, expected flags %h data %h",
                       expected.seq, expected.id, position, got[135:128], got[127:0], want[135:128], want[127:0]));
        break;
      end
    end
    if (expected.data_frame) begin
      rx_held_frames -= 1;
      rx_held_rows -= rows_of(lib_length(expected.id));
    end
    rx_sof_seen[expected.seq] = rx_sof_index;
    if (rx_measure && lib_length(expected.id) == 262 && int'(eof_index - rx_sof_index + 1) > rx_frame_cycles_max)
      rx_frame_cycles_max = int'(eof_index - rx_sof_index + 1);
    if (rx_latency_measure && phy_first_index.exists(expected.seq)) begin
      if (int'(rx_sof_index - phy_first_index[expected.seq]) - 1 > rx_latency_max)
        rx_latency_max = int'(rx_sof_index - phy_first_index[expected.seq]) - 1;
    end
    rx_beats.delete();
  endtask

  // The received beats must come out as they are, and the frame ends with an errored eof beat,
  // which may be a beat of its own.
  task automatic check_cut_frame(input rx_expect_t expected);
    int last;
    int received;
    last = rx_beats.size() - 1;
    received = expected.cut_packets > 0 ? expected.cut_packets : lib_phy_count(expected.id);
    if (!rx_beats[last][135])
      fail($sformatf("xb_rx frame %0d (case %0d), cut short, ends without err", expected.seq, expected.id));
    if (rx_beats.size() > received + 1 || rx_beats.size() > lib_xb_count(expected.id) + 1)
      fail($sformatf("xb_rx frame %0d (case %0d), cut short after %0d packets, has %0d beats", expected.seq,
                     expected.id, received, rx_beats.size()));
    for (int position = 0; position < last && position < lib_xb_count(expected.id); position++) begin
      if (rx_beats[position] != lib_beat(expected.id, position)) begin
        fail($sformatf("xb_rx frame %0d (case %0d), cut short, beat %0d: got flags %h data %h, expected flags %h data %h",
                       expected.seq, expected.id, position, rx_beats[position][135:128], rx_beats[position][127:0],
                       lib_beat(expected.id, position)[135:128], lib_beat(expected.id, position)[127:0]));
        break;
      end
    end
    if (expected.data_frame) begin
      rx_held_frames -= 1;
      rx_held_rows -= rows_of(lib_length(expected.id));
    end
  endtask

  always @(posedge clk) begin
    logic [135:0] beat;
    bit ready_next;
    if (!rst_n) begin
      rx_prev_valid <= 1'b0;
      rx_beats.delete();
      rx_position = 0;
    end else begin
      // valid and data held until taken
      if (rx_prev_valid && !rx_prev_ready &&
          (!xb_rx_valid || {xb_rx_err, xb_rx_eof, xb_rx_sof, xb_rx_dwords, xb_rx_data} != rx_prev_beat))
        fail("xb_rx beat changed or withdrawn before it was taken");
      rx_prev_valid <= xb_rx_valid;
      rx_prev_ready <= xb_rx_ready;
      rx_prev_beat <= {xb_rx_err, xb_rx_eof, xb_rx_sof, xb_rx_dwords, xb_rx_data};

      if (xb_rx_valid && xb_rx_ready) begin
        beat = {xb_rx_err, xb_rx_eof, xb_rx_sof, 1'b0, 2'b00, xb_rx_dwords, xb_rx_data};
        if (xb_rx_sof != (rx_beats.size() == 0))
          fail($sformatf("xb_rx sof is %0b on beat %0d of a frame", xb_rx_sof, rx_beats.size()));
        if (xb_rx_sof) rx_sof_index = cycle;
        if (!xb_rx_eof && (xb_rx_err || xb_rx_dwords != 2'd0))
          fail("xb_rx err or dwords set on a beat that is not the last");
        rx_beats.push_back(beat);
        rx_position = rx_beats.size();
        if (rx_beats.size() > 70) begin
          fail("xb_rx frame longer than 70 beats");
          rx_beats.delete();
        end
        if (xb_rx_eof) begin
          check_rx_frame(cycle);
          rx_frames_out++;
          rx_position = 0;
        end
      end
    end

    // ready for the next cycle
    if (rx_stalls.size() > 0 && rx_stalls[0].seq == rx_frames_out && rx_stalls[0].position == rx_position) begin
      rx_stall_left = rx_stalls[0].length;
      void'(rx_stalls.pop_front());
    end
    case (rx_ready_mode)
      RX_READY_QUARTER: ready_next = ((cycle + 1) % 4) == 0;
      RX_READY_RANDOM: ready_next = ($urandom % 4) != 0;
      RX_READY_LOW: ready_next = 1'b0;
      default: ready_next = 1'b1;
    endcase
    if (rx_stall_left > 0) begin
      ready_next = 1'b0;
      rx_stall_left--;
    end
    xb_rx_ready <= ready_next;
  end

  // receive credit bound
  always @(posedge clk) begin
    if (rst_n && partner_open &&
        (partner_frames + rx_held_frames > desc_depth || partner_rows + rx_held_rows > 256))
      fail($sformatf("receive credit beyond room: %0d frames and %0d rows granted, %0d and %0d held",
                     partner_frames, partner_rows, rx_held_frames, rx_held_rows));
  end

  // FRAMES SEEN ON XB_RX

  // Frames that may pass or be dropped are found here by their first beat. A frame is whole
  // when it equals the library frame named by rx_watch_id, beat for beat.
  typedef struct {
    logic [127:0] first;
    int beats;
    bit err;
    bit whole;
    longint sof_index;
    longint eof_index;
  } rx_seen_t;

  rx_seen_t rx_seen[$];
  rx_seen_t rx_seen_current;
  bit rx_seen_on = 1'b0;
  int rx_watch_id = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      rx_seen_current.beats = 0;
    end else if (rx_seen_on && xb_rx_valid && xb_rx_ready) begin
      if (xb_rx_sof) begin
        rx_seen_current.first = xb_rx_data;
        rx_seen_current.beats = 0;
        rx_seen_current.whole = 1'b1;
        rx_seen_current.sof_index = cycle;
      end
      if (rx_seen_current.beats >= lib_xb_count(rx_watch_id) ||
          {xb_rx_err, xb_rx_eof, xb_rx_sof, 3'b000, xb_rx_dwords, xb_rx_data} != lib_beat(rx_watch_id, rx_seen_current.beats))
        rx_seen_current.whole = 1'b0;
      rx_seen_current.beats++;
      if (xb_rx_eof) begin
        rx_seen_current.err = xb_rx_err;
        rx_seen_current.eof_index = cycle;
        if (rx_seen_current.beats != lib_xb_count(rx_watch_id)) rx_seen_current.whole = 1'b0;
        rx_seen.push_back(rx_seen_current);
      end
    end
  end

  // The first frame seen that starts as the library frame does, or -1.
  function automatic int rx_seen_find(int id);
    foreach (rx_seen[index])
      if (rx_seen[index].first == lib_beat(id, 0)[127:0]) return index;
    return -1;
  endfunction

  task automatic rx_seen_start(input int id);
    rx_seen.delete();
    rx_watch_id = id;
    rx_seen_on = 1'b1;
  endtask

  // PHY PARTNER, RECEIVING SIDE

  typedef struct {
    int id;
    int seq;
    bit data_frame;
    bit custom;          // packets from tx_custom_packets instead of the library
  } tx_expect_t;

  typedef struct {
    logic [7:0] code;
    logic [23:0] parameter_value;
    longint index;
  } prim_seen_t;

  tx_expect_t tx_expect[$];
  prim_seen_t phy_prims_seen[$];
  stall_t tx_stalls[$];
  bit phy_tx_random = 1'b0;
  int tx_stall_left = 0;
  bit tx_in_frame = 1'b0;
  int tx_position = 0;
  tx_expect_t tx_current;
  longint tx_first_index = 0;
  int tx_frames_out = 0;
  bit tx_prev_valid = 1'b0;
  bit tx_prev_ready = 1'b0;
  logic [129:0] tx_prev_packet = '0;
  bit tx_measure = 1'b0;
  bit phy_tx_hold = 1'b0;
  bit phy_tx_quarter = 1'b0;      // ready one cycle in four
  bit between_measure = 1'b0;
  int between_count = 0;
  int between_max = 0;
  int tx_frame_cycles_max = 0;
  bit tx_latency_measure = 1'b0;
  int tx_latency_max = 0;
  longint tx_present_index = 0;
  longint xb_accept_index [int];
  longint tx_last_index [int];
  longint tx_first_seen [int];
  logic [129:0] tx_custom_packets [$];
  bit link_was_up = 1'b1;
  int link_loss_cycle = 1000;     // cycle of the last link loss, from 1
  bit link_loss_reported = 1'b0;
  int tx_gap_cycles = 0;

  always @(posedge clk) begin
    logic [129:0] packet;
    logic [129:0] want;
    bit ready_next;
    int frames;
    int row_count;
    if (!rst_n) begin
      tx_prev_valid <= 1'b0;
      tx_in_frame = 1'b0;
    end else begin
      packet = {phy_tx_type, phy_tx_data};

      // A link loss cuts a frame short and drops what the tile holds for the phy. Its first
      // cycle with phy_link_up at 0 is cycle 1, and from cycle 3 phy_tx_valid is 0.
      if (!phy_link_up && link_was_up) begin
        link_loss_cycle = 1;
        link_loss_reported = 1'b0;
        tx_in_frame = 1'b0;
      end else if (link_loss_cycle < 1000) begin
        link_loss_cycle++;
      end
      link_was_up = phy_link_up;
      if (tx_prev_valid && !tx_prev_ready && (!phy_tx_valid || packet != tx_prev_packet) && link_loss_cycle > 3)
        fail("phy_tx packet changed or withdrawn before it was taken");
      if (!phy_link_up && link_loss_cycle >= 3 && phy_tx_valid && !link_loss_reported) begin
        fail($sformatf("phy_tx_valid in cycle %0d of a link loss, type %0d lane0 %h", link_loss_cycle, phy_tx_type,
                       phy_tx_data[31:0]));
        link_loss_reported = 1'b1;
      end
      if (phy_tx_valid && phy_tx_type == TYPE_FIRST && !(tx_prev_valid && !tx_prev_ready))
        tx_present_index = cycle;
      tx_prev_valid <= phy_tx_valid;
      tx_prev_ready <= phy_tx_ready;
      tx_prev_packet <= packet;
      if (tx_in_frame && !phy_tx_valid) tx_gap_cycles++;

      // the phy drops what it takes while the link is down
      if (phy_tx_valid && phy_tx_ready && phy_link_up) begin
        case (phy_tx_type)
          TYPE_FIRST: begin
            if (tx_in_frame) fail("phy_tx FIRST packet inside a frame");
            if (tx_expect.size() == 0) begin
              fail($sformatf("phy_tx frame that was not sent, start dword %h", phy_tx_data[31:0]));
              tx_in_frame = 1'b0;
            end else begin
              if (between_measure && between_count > between_max) between_max = between_count;
              between_count = 0;
              tx_current = tx_expect.pop_front();
              tx_in_frame = 1'b1;
              tx_position = 0;
              tx_first_index = cycle;
              tx_first_seen[tx_current.seq] = cycle;
              if (tx_current.data_frame) begin
                if (tile_frames < 1 || tile_rows < rows_of(lib_length(tx_current.id)))
                  fail($sformatf("phy_tx frame started with %0d frame and %0d row credits, needs 1 and %0d",
                                 tile_frames, tile_rows, rows_of(lib_length(tx_current.id))));
                tile_frames -= 1;
                tile_rows -= rows_of(lib_length(tx_current.id));
              end
              if (tx_latency_measure && xb_accept_index.exists(tx_current.seq) &&
                  int'(tx_present_index - xb_accept_index[tx_current.seq]) - 1 > tx_latency_max)
                tx_latency_max = int'(tx_present_index - xb_accept_index[tx_current.seq]) - 1;
            end
          end
          TYPE_FRAME: begin
            if (!tx_in_frame) fail("phy_tx FRAME packet outside a frame");
          end
          TYPE_PRIM: begin
            between_count = tx_expect.size() > 0 ? between_count + 1 : 0;
            if (tx_in_frame) fail("phy_tx primitive inside a frame");
            if (phy_tx_data[31:24] == PRIM_IDLE) fail("phy_tx primitive packet with IDLE in lane 0");
            if (phy_tx_data[63:56] != PRIM_IDLE || phy_tx_data[95:88] != PRIM_IDLE || phy_tx_data[127:120] != PRIM_IDLE)
              fail($sformatf("phy_tx primitive packet with more than lane 0 used: %h", phy_tx_data));
            phy_prims_seen.push_back('{phy_tx_data[31:24], phy_tx_data[23:0], cycle});
            case (phy_tx_data[31:24])
              PRIM_OPEN_ACCEPT: begin
                tile_open = 1'b1;
                partner_open = 1'b1;
                partner_frames = 0;
                partner_rows = 0;
                tile_frames = 0;
                tile_rows = 0;
                if (partner_open_frames > 0 || partner_open_rows > 0)
                  phy_prims.push_back(credit_packet(partner_open_frames, partner_open_rows));
              end
              PRIM_CLOSE: begin
                partner_close();
                tile_closed();
              end
              PRIM_OPEN_REJECT: tile_closed();
              default: ;
            endcase
          end
          default: begin
            between_count = tx_expect.size() > 0 ? between_count + 1 : 0;
            if (tx_in_frame) fail("phy_tx credit packet inside a frame");
            if (phy_tx_data[127:120] != 8'h80 || phy_tx_data[119:25] != '0 || phy_tx_data[15:5] != '0)
              fail($sformatf("phy_tx extended primitive is not a well-formed CREDIT: %h", phy_tx_data));
            frames = int'(phy_tx_data[4:0]);
            row_count = int'(phy_tx_data[24:16]);
            if (frames > 16 || row_count > 256) fail($sformatf("phy_tx CREDIT out of range: %0d frames, %0d rows", frames, row_count));
            if (frames == 0 && row_count == 0) fail("phy_tx CREDIT that grants nothing");
            if (partner_open) begin
              partner_frames += frames;
              partner_rows += row_count;
              partner_rows_granted += row_count;
            end else if (!tile_open && cycle > tile_close_cycle + 8) begin
              fail("phy_tx CREDIT while no connection is open");
            end
          end
        endcase

        if (tx_in_frame && (phy_tx_type == TYPE_FIRST || phy_tx_type == TYPE_FRAME)) begin
          want = tx_current.custom ? tx_custom_packets[tx_position] : lib_packet(tx_current.id, tx_position);
          if (packet != want)
            fail($sformatf("phy_tx frame %0d (case %0d) packet %0d: got %h, expected %h",
                           tx_current.seq, tx_current.id, tx_position, packet, want));
          tx_position++;
          if (tx_position == (tx_current.custom ? tx_custom_packets.size() : lib_phy_count(tx_current.id))) begin
            tx_in_frame = 1'b0;
            tx_frames_out++;
            tx_last_index[tx_current.seq] = cycle;
            if (tx_measure && lib_length(tx_current.id) == 262 && int'(cycle - tx_first_index + 1) > tx_frame_cycles_max)
              tx_frame_cycles_max = int'(cycle - tx_first_index + 1);
            if (tx_current.data_frame && partner_regrant)
              regrants.push_back('{cycle + partner_regrant_delay, 1, rows_of(lib_length(tx_current.id))});
          end
        end
      end
    end

    // ready for the next cycle
    if (tx_stalls.size() > 0 && tx_stalls[0].seq == tx_frames_out && tx_stalls[0].position == tx_position) begin
      tx_stall_left = tx_stalls[0].length;
      void'(tx_stalls.pop_front());
    end
    ready_next = phy_tx_random ? (($urandom % 3) != 0) : (phy_tx_quarter ? ((cycle + 1) % 4 == 0) : !phy_tx_hold);
    if (tx_stall_left > 0) begin
      ready_next = 1'b0;
      tx_stall_left--;
    end
    phy_tx_ready <= ready_next;
  end

  // A grant may still leave the transmit pipeline for a few cycles after the tile shows a close.
  task automatic tile_closed();
    tile_open = 1'b0;
    tile_close_cycle = cycle;
  endtask

  task automatic partner_close();
    partner_open = 1'b0;
    partner_frames = 0;
    partner_rows = 0;
    tile_frames = 0;
    tile_rows = 0;
    regrants.delete();
    for (int index = phy_prims.size() - 1; index >= 0; index--)
      if (phy_prims[index][129:128] == TYPE_XPRIM) phy_prims.delete(index);
  endtask

  // CROSSBAR SOURCE, TRANSMIT SIDE

  typedef struct {
    logic [135:0] beat;
    int seq;
    int gap_after;       // cycles without valid after this beat is taken
  } xb_item_t;

  xb_item_t xb_line[$];
  int xb_seq = 0;
  int xb_gap_mode = 0;         // 0 none, 1 random gaps between beats
  int xb_gap_left = 0;
  bit xb_presenting = 1'b0;
  longint xb_eof_index [int];

  task automatic xb_send(input int id, input bit expect_pass = 1'b1, input bit err_override = 1'b0);
    xb_item_t item;
    tx_expect_t expected;
    for (int position = 0; position < lib_xb_count(id); position++) begin
      item.beat = lib_beat(id, position);
      if (err_override && position == lib_xb_count(id) - 1) item.beat[135] = 1'b1;
      item.seq = xb_seq;
      item.gap_after = 0;
      xb_line.push_back(item);
    end
    if (expect_pass) begin
      expected.id = id;
      expected.seq = xb_seq;
      expected.data_frame = lib_kind(id) == 0;
      expected.custom = 1'b0;
      tx_expect.push_back(expected);
    end
    xb_seq++;
  endtask

  always @(posedge clk) begin
    xb_item_t item;
    if (source_hold) begin
      xb_presenting = 1'b0;
    end else if (xb_tx_valid && xb_tx_ready && rst_n) begin
      item = xb_line.pop_front();
      if (item.beat[133]) xb_accept_index[item.seq] = cycle;
      if (item.beat[134]) xb_eof_index[item.seq] = cycle;
      xb_presenting = 1'b0;
      if (xb_gap_mode == 1) xb_gap_left = ($urandom % 4 == 0) ? int'($urandom % 3) + 1 : 0;
      if (item.gap_after > 0) xb_gap_left = item.gap_after;
    end

    if (!xb_presenting && xb_gap_left > 0) begin
      xb_gap_left--;
    end else if (!xb_presenting && xb_line.size() > 0 && !source_hold) begin
      xb_presenting = 1'b1;
    end
    if (xb_presenting) begin
      item = xb_line[0];
      xb_tx_valid <= 1'b1;
      xb_tx_data <= item.beat[127:0];
      xb_tx_sof <= item.beat[133];
      xb_tx_eof <= item.beat[134];
      xb_tx_err <= item.beat[135];
      xb_tx_dwords <= item.beat[129:128];
    end else begin
      xb_tx_valid <= 1'b0;
      xb_tx_data <= {$urandom, $urandom, $urandom, $urandom};
      xb_tx_sof <= 1'($urandom);
      xb_tx_eof <= 1'($urandom);
      xb_tx_err <= 1'($urandom);
      xb_tx_dwords <= 2'($urandom);
    end
  end

  // CONNECTION REQUESTS AND RESPONSES

  typedef struct {
    logic [1:0] kind;
    logic [63:0] addr;
    logic [1:0] rate;
    logic persist;
    logic [15:0] awt;
    longint index;
    longint shown;       // first cycle on the port
  } con_req_t;

  con_req_t con_reqs[$];
  bit con_ready_random = 1'b0;
  bit con_prev_valid = 1'b0;
  bit con_prev_ready = 1'b0;
  logic [84:0] con_prev = '0;
  longint con_shown = 0;

  always @(posedge clk) begin
    logic [84:0] current;
    if (!rst_n) begin
      con_prev_valid <= 1'b0;
    end else begin
      current = {xb_con_req_kind, xb_con_req_addr, xb_con_req_rate, xb_con_req_persist, xb_con_req_awt};
      if (con_prev_valid && !con_prev_ready && (!xb_con_req_valid || current != con_prev))
        fail("xb_con_req changed or withdrawn before it was taken");
      con_prev_valid <= xb_con_req_valid;
      con_prev_ready <= xb_con_req_ready;
      con_prev <= current;
      if (xb_con_req_valid && !(con_prev_valid && !con_prev_ready)) begin
        con_shown = cycle;
        if (xb_con_req_kind == REQ_CLOSE || xb_con_req_kind == REQ_REJECT) tile_closed();
        if (xb_con_req_kind == REQ_ACCEPT) tile_open = 1'b1;
      end
      if (xb_con_req_valid && xb_con_req_ready) begin
        if (xb_con_req_kind != REQ_OPEN &&
            (xb_con_req_addr != '0 || xb_con_req_rate != '0 || xb_con_req_persist || xb_con_req_awt != '0))
          fail($sformatf("xb_con_req kind %0d with nonzero fields", xb_con_req_kind));
        con_reqs.push_back('{xb_con_req_kind, xb_con_req_addr, xb_con_req_rate, xb_con_req_persist,
                             xb_con_req_awt, cycle, con_shown});
      end
    end
    if (con_hold) xb_con_req_ready <= 1'b0;
    else xb_con_req_ready <= con_ready_random ? ($urandom % 3 != 0) : 1'b1;
  end

  task automatic respond(input logic [2:0] kind, input logic [1:0] rate = 2'd0);
    xb_con_rsp_valid <= 1'b1;
    xb_con_rsp_kind <= kind;
    xb_con_rsp_rate <= rate;
    @(posedge clk);
    xb_con_rsp_valid <= 1'b0;
    xb_con_rsp_kind <= 3'($urandom);
    xb_con_rsp_rate <= 2'($urandom);
  endtask

  task automatic expect_con_req(input logic [1:0] kind, output con_req_t request, input int limit = 200);
    longint deadline;
    deadline = cycle + limit;
    while (!(con_reqs.size() != 0 || cycle >= deadline)) @(posedge clk);
    if (con_reqs.size() == 0) begin
      fail($sformatf("no connection request of kind %0d", kind));
      request = '{default: '0};
      return;
    end
    request = con_reqs.pop_front();
    if (request.kind != kind) fail($sformatf("connection request of kind %0d, expected %0d", request.kind, kind));
  endtask

  task automatic expect_no_con_req(input int cycles);
    repeat (cycles) @(posedge clk);
    if (con_reqs.size() != 0) begin
      fail($sformatf("unexpected connection request of kind %0d", con_reqs[0].kind));
      con_reqs.delete();
    end
  endtask

  task automatic expect_prim(input logic [7:0] code, input logic [23:0] parameter_value = '0, input int limit = 200);
    prim_seen_t seen;
    longint deadline;
    deadline = cycle + limit;
    while (!(phy_prims_seen.size() != 0 || cycle >= deadline)) @(posedge clk);
    if (phy_prims_seen.size() == 0) begin
      fail($sformatf("no primitive %h on phy_tx", code));
      return;
    end
    seen = phy_prims_seen.pop_front();
    if (seen.code != code || seen.parameter_value != parameter_value)
      fail($sformatf("phy_tx primitive %h(%h), expected %h(%h)", seen.code, seen.parameter_value, code, parameter_value));
  endtask

  task automatic expect_no_prim(input int cycles);
    repeat (cycles) @(posedge clk);
    if (phy_prims_seen.size() != 0) begin
      fail($sformatf("unexpected primitive %h on phy_tx", phy_prims_seen[0].code));
      phy_prims_seen.delete();
    end
  endtask

  // CONFIGURATION CHAIN

  typedef struct {
    logic [7:0] bytes [7];
    int count;
    bit last_ok;
    longint index;
  } chain_message_t;

  chain_message_t chain_responses[$];
  chain_message_t chain_forwards[$];
  chain_message_t rsp_collect;
  chain_message_t fwd_collect;

  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_collect.count = 0;
      fwd_collect.count = 0;
    end else begin
      if (cfg_rsp_out_valid) begin
        if (rsp_collect.count < 7) rsp_collect.bytes[rsp_collect.count] = cfg_rsp_out_data;
        rsp_collect.count++;
        if (cfg_rsp_out_last) begin
          rsp_collect.index = cycle;
          chain_responses.push_back(rsp_collect);
          rsp_collect.count = 0;
        end
      end
      if (cfg_req_out_valid) begin
        if (fwd_collect.count < 7) fwd_collect.bytes[fwd_collect.count] = cfg_req_out_data;
        if (fwd_collect.count == 0) fwd_collect.index = cycle;
        fwd_collect.count++;
        if (cfg_req_out_last) begin
          chain_forwards.push_back(fwd_collect);
          fwd_collect.count = 0;
        end
      end
    end
  end

  typedef struct {
    logic [7:0] hop;
    bit write;
    logic [7:0] address;
    logic [31:0] wdata;
  } chain_job_t;

  chain_job_t chain_jobs[$];
  chain_job_t chain_current;
  int chain_byte = 0;

  // Requests go out one byte a cycle, with noise on the link between them and during reset.
  always @(posedge clk) begin
    logic [7:0] bytes [7];
    if (chain_byte == 0 && chain_jobs.size() > 0 && !source_hold) begin
      chain_current = chain_jobs.pop_front();
      chain_byte = 1;
    end
    if (chain_byte > 0) begin
      bytes = '{chain_current.hop, {chain_current.write, 7'b0}, chain_current.address, chain_current.wdata[7:0],
                chain_current.wdata[15:8], chain_current.wdata[23:16], chain_current.wdata[31:24]};
      cfg_req_in_valid <= 1'b1;
      cfg_req_in_last <= (chain_byte == 7);
      cfg_req_in_data <= bytes[chain_byte - 1];
      chain_byte = (chain_byte == 7) ? 0 : chain_byte + 1;
    end else begin
      cfg_req_in_valid <= source_hold ? 1'($urandom) : 1'b0;
      cfg_req_in_last <= 1'($urandom);
      cfg_req_in_data <= 8'($urandom);
    end
  end

  task automatic chain_send(input logic [7:0] hop, input bit write, input logic [7:0] address,
                            input logic [31:0] wdata);
    chain_jobs.push_back('{hop, write, address, wdata});
  endtask


  task automatic chain_wait_response(output logic [31:0] rdata, input int limit = 60);
    chain_message_t response;
    longint deadline;
    rdata = '0;
    deadline = cycle + limit + 7 * chain_jobs.size() + 7;
    while (!(chain_responses.size() != 0 || cycle >= deadline)) @(posedge clk);
    if (chain_responses.size() == 0) begin
      fail("no response on cfg_rsp_out");
      return;
    end
    response = chain_responses.pop_front();
    if (response.count != 5) fail($sformatf("cfg_rsp_out response of %0d bytes", response.count));
    if (response.bytes[0] != 8'h00) fail($sformatf("cfg_rsp_out status %h", response.bytes[0]));
    rdata = {response.bytes[4], response.bytes[3], response.bytes[2], response.bytes[1]};
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] rdata);
    chain_send(8'd0, 1'b0, address, $urandom);
    chain_wait_response(rdata);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] ignored;
    chain_send(8'd0, 1'b1, address, wdata);
    chain_wait_response(ignored);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] rdata;
    reg_read(address, rdata);
    if ((rdata & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, rdata, expected, mask));
  endtask

  // TIMER TICKS

  task automatic ticks(input int count, input int spacing = 5);
    repeat (count) begin
      tmr_tick <= 1'b1;
      @(posedge clk);
      tmr_tick <= 1'b0;
      repeat (spacing - 1) @(posedge clk);
    end
  endtask

  // WAITS

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_rx_done(input int limit = 20000);
    longint deadline;
    deadline = cycle + limit;
    while (!((phy_idle() && rx_expect.size() == 0) || cycle >= deadline)) @(posedge clk);
    if (!(phy_idle() && rx_expect.size() == 0)) fail($sformatf("receive path stuck: %0d requests, %0d frames expected on xb_rx",
                                       phy_requests.size(), rx_expect.size()));
  endtask

  task automatic wait_tx_done(input int limit = 20000);
    longint deadline;
    deadline = cycle + limit;
    while (!((xb_line.size() == 0 && tx_expect.size() == 0 && !tx_in_frame) || cycle >= deadline)) @(posedge clk);
    if (!(xb_line.size() == 0 && tx_expect.size() == 0 && !tx_in_frame)) fail($sformatf("transmit path stuck: %0d beats queued, %0d frames expected on phy_tx",
                                       xb_line.size(), tx_expect.size()));
  endtask

  // The tile grants nothing while one of its requests waits for the crossbar.
  task automatic expect_no_grant(input int cycles);
    repeat (cycles) @(posedge clk);
    if (partner_frames != 0 || partner_rows != 0)
      fail($sformatf("CREDIT of %0d frames and %0d rows on phy_tx while a request waits", partner_frames, partner_rows));
  endtask

  task automatic wait_full_grant(input int limit = 400);
    longint deadline;
    deadline = cycle + limit;
    while (!((partner_frames + rx_held_frames == desc_depth && partner_rows + rx_held_rows == 256) || cycle >= deadline)) @(posedge clk);
    if (!(partner_frames + rx_held_frames == desc_depth && partner_rows + rx_held_rows == 256))
      fail($sformatf("receive room not all granted: %0d frames and %0d rows granted, %0d and %0d held",
                     partner_frames, partner_rows, rx_held_frames, rx_held_rows));
  endtask

  // RESET AND SET-UP

  task automatic clear_bench();
    phy_requests.delete();
    phy_prims.delete();
    phy_line.delete();
    rx_expect.delete();
    tx_expect.delete();
    xb_line.delete();
    con_reqs.delete();
    phy_prims_seen.delete();
    chain_responses.delete();
    chain_forwards.delete();
    rx_stalls.delete();
    tx_stalls.delete();
    regrants.delete();
    rx_beats.delete();
    partner_open = 1'b0;
    tile_open = 1'b0;
    tile_close_cycle = cycle;
    partner_frames = 0;
    partner_rows = 0;
    rx_held_frames = 0;
    rx_held_rows = 0;
    tile_frames = 0;
    tile_rows = 0;
    rx_frames_out = 0;
    tx_frames_out = 0;
    tx_in_frame = 1'b0;
    rx_stall_left = 0;
    tx_stall_left = 0;
  endtask

  task automatic check_quiet_outputs();
    if (phy_tx_valid || xb_rx_valid || xb_con_req_valid || cfg_rsp_out_valid || cfg_req_out_valid || xb_tx_ready)
      fail($sformatf("port active in reset: phy_tx_valid %b xb_rx_valid %b xb_con_req_valid %b cfg_rsp_out_valid %b cfg_req_out_valid %b xb_tx_ready %b",
                     phy_tx_valid, xb_rx_valid, xb_con_req_valid, cfg_rsp_out_valid, cfg_req_out_valid, xb_tx_ready));
  endtask

  task automatic input_noise();
    cfg_rsp_in_valid <= 1'($urandom);
    cfg_rsp_in_last <= 1'($urandom);
    cfg_rsp_in_data <= 8'($urandom);
    xb_con_rsp_valid <= 1'($urandom);
    xb_con_rsp_kind <= 3'($urandom);
    xb_con_rsp_rate <= 2'($urandom);
    tmr_tick <= 1'($urandom);
  endtask

  // Cycle 1 is the first with rst_n low at the pin. The tile takes its reset at the end of
  // cycle 2, so its outputs must be idle from cycle 3 on, while the inputs toggle.
  task automatic reset_hold(input int cycles);
    @(negedge clk);
    reset_request = 1'b1;
    source_hold = 1'b1;
    repeat (2) @(posedge clk);
    clear_bench();
    force_phy_noise = 1'b1;
    input_noise();
    @(posedge clk);
    for (int count = 0; count < cycles; count++) begin
      input_noise();
      @(posedge clk);
      check_quiet_outputs();
    end
  endtask

  // Inputs still toggle in cycle 1 after the rise of rst_n, which the tile must ignore. The
  // sources start in cycle 2, the first that the tile takes, and the task returns at its start.
  task automatic reset_release();
    @(negedge clk);
    reset_request = 1'b0;
    @(posedge clk);
    input_noise();
    @(negedge clk);
    source_hold = 1'b0;
    force_phy_noise = 1'b0;
    @(posedge clk);
    cfg_rsp_in_valid <= 1'b0;
    xb_con_rsp_valid <= 1'b0;
    tmr_tick <= 1'b0;
  endtask

  task automatic apply_reset(input int cycles);
    reset_hold(cycles);
    reset_release();
  endtask

  task automatic start_up();
    logic [31:0] capability;
    apply_reset(6);
    @(posedge clk);
    reg_read(REG_CAPABILITY, capability);
    desc_depth = int'(capability[4:0]);
    if (desc_depth < 4 || desc_depth > 16 || capability[16:8] != 9'd256)
      fail($sformatf("CAPABILITY reads %h", capability));
  endtask

  // The phy opens: its address frame passes to the crossbar and becomes an OPEN request.
  task automatic open_outbound(input int address_id, input logic [1:0] rate, input bit wait_grant = 1'b1);
    con_req_t request;
    phy_send(address_id);
    expect_con_req(REQ_OPEN, request);
    if (request.addr != lib_addr(address_id) || request.rate != lib_addr_word(address_id)[1:0] ||
        request.persist != lib_addr_word(address_id)[2] || request.awt != lib_addr_word(address_id)[31:16])
      fail($sformatf("OPEN request fields addr %h rate %0d persist %0d awt %h do not match the address frame",
                     request.addr, request.rate, request.persist, request.awt));
    respond(RSP_ACCEPT, rate);
    expect_prim(PRIM_OPEN_ACCEPT);
    if (wait_grant) wait_full_grant();
  endtask

  // The crossbar opens toward the phy, and the partner accepts.
  task automatic open_inbound(input int address_id, input logic [1:0] rate, input bit wait_grant = 1'b1);
    con_req_t request;
    respond(RSP_INBOUND, rate);
    wait_cycles(2);
    xb_send(address_id);
    wait_tx_done(400);
    phy_prim(PRIM_OPEN_ACCEPT);
    partner_open = 1'b1;
    partner_frames = 0;
    partner_rows = 0;
    tile_frames = 0;
    tile_rows = 0;
    if (partner_open_frames > 0 || partner_open_rows > 0)
      phy_prims.push_back(credit_packet(partner_open_frames, partner_open_rows));
    expect_con_req(REQ_ACCEPT, request);
    if (wait_grant) wait_full_grant();
  endtask

  task automatic close_from_phy();
    con_req_t request;
    phy_prim(PRIM_CLOSE);
    partner_close();
    expect_con_req(REQ_CLOSE, request);
  endtask

  task automatic close_from_crossbar();
    con_req_t request;
    close_response();
    expect_prim(PRIM_CLOSE);
    expect_one_close("CLOSE response", request);
  endtask

  // CLOSE RESPONSE AND ITS REQUEST

  longint close_response_index = 0;
  int close_tx_seqs [$];         // frames due on phy_tx whose eof was taken before the response

  task automatic close_response();
    close_response_index = cycle;
    close_tx_seqs.delete();
    foreach (tx_expect[index])
      if (xb_eof_index.exists(tx_expect[index].seq)) close_tx_seqs.push_back(tx_expect[index].seq);
    respond(RSP_CLOSE);
  endtask

  // The tile answers a CLOSE response with a CLOSE request once it has closed. Frames from the
  // phy that started before the response and go out on xb_rx must end there first, and frames
  // taken on xb_tx before it must have started on phy_tx.
  task automatic check_close_request(input con_req_t request, input string label);
    foreach (close_tx_seqs[index])
      if (!tx_first_seen.exists(close_tx_seqs[index]) || tx_first_seen[close_tx_seqs[index]] >= request.shown)
        fail($sformatf("%s: CLOSE request in cycle %0d, before transmit frame %0d started on phy_tx",
                       label, request.shown, close_tx_seqs[index]));
    foreach (rx_eof_seen[seq])
      if (phy_first_index.exists(seq) && phy_first_index[seq] < close_response_index && rx_eof_seen[seq] >= request.shown)
        fail($sformatf("%s: CLOSE request in cycle %0d, receive frame %0d ended on xb_rx in cycle %0d",
                       label, request.shown, seq, rx_eof_seen[seq]));
    if (!rx_tolerate_any)
      foreach (rx_expect[index])
        if (phy_first_index.exists(rx_expect[index].seq) && phy_first_index[rx_expect[index].seq] < close_response_index)
          fail($sformatf("%s: CLOSE request in cycle %0d, receive frame %0d not yet out on xb_rx",
                         label, request.shown, rx_expect[index].seq));
  endtask

  task automatic expect_one_close(input string label, output con_req_t request, input int limit = 200);
    expect_con_req(REQ_CLOSE, request, limit);
    if (request.kind == REQ_CLOSE) check_close_request(request, label);
    expect_no_con_req(20);
    if (xb_con_req_valid) fail($sformatf("%s: a second request of kind %0d waits on xb_con_req", label, xb_con_req_kind));
  endtask

  task automatic expect_state(input logic [1:0] state, input logic [1:0] rate = 2'd0, input bit persist = 1'b0);
    logic [31:0] value;
    reg_read(REG_CONN_STATE, value);
    if (value[1:0] != state || (state == 2'd3 && (value[3:2] != rate || value[4] != persist || value[5] != (rate != 0))))
      fail($sformatf("CONN_STATE reads %h, expected state %0d rate %0d persist %0d", value, state, rate, persist));
  endtask

  task automatic status_expect_and_clear(input logic [31:0] expected);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value != expected) fail($sformatf("STATUS reads %h, expected %h", value, expected));
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
  endtask

  // PORT TRACE

  bit trace = 1'b0;

  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace && rst_n) begin
      if (phy_rx_valid && phy_link_up)
        $display("%0d phy_rx type %0d lane0 %h lane1 %h", cycle, phy_rx_type, phy_rx_data[31:0], phy_rx_data[63:32]);
      if (phy_tx_valid && phy_tx_ready)
        $display("%0d phy_tx type %0d lane0 %h lane1 %h", cycle, phy_tx_type, phy_tx_data[31:0], phy_tx_data[63:32]);
      if (xb_rx_valid && xb_rx_ready && (xb_rx_sof || xb_rx_eof))
        $display("%0d xb_rx sof %b eof %b err %b lane0 %h", cycle, xb_rx_sof, xb_rx_eof, xb_rx_err, xb_rx_data[31:0]);
      if (xb_tx_valid && xb_tx_ready && (xb_tx_sof || xb_tx_eof))
        $display("%0d xb_tx sof %b eof %b err %b lane0 %h", cycle, xb_tx_sof, xb_tx_eof, xb_tx_err, xb_tx_data[31:0]);
      if (xb_con_req_valid && xb_con_req_ready)
        $display("%0d con_req kind %0d addr %h rate %0d persist %b", cycle, xb_con_req_kind, xb_con_req_addr, xb_con_req_rate, xb_con_req_persist);
      if (xb_con_rsp_valid)
        $display("%0d con_rsp kind %0d rate %0d", cycle, xb_con_rsp_kind, xb_con_rsp_rate);
      if (cfg_req_in_valid && cfg_req_in_last)
        $display("%0d chain request ends", cycle);
    end
  end

  // RUN: WORKLOAD

  // Latency runs from port register to port register. A first beat presented at the input in
  // cycle t (for xb_tx, taken in cycle t) is in the port register in cycle t+1, and a latency
  // of n shows it at the output in cycle t+1+n, the first cycle it is presented there.
  task automatic run_workload();
    int frames_each_way = 24;
    logic [31:0] value;
    start_up();
    $display("FIGURE desc_depth %0d", desc_depth);
    partner_open_frames = 8;
    partner_open_rows = 256;
    partner_regrant_delay = 8;
    open_outbound(F_ADDR_R0, 2'd0);
    wait_cycles(40);

    // isolated frames for latency
    rx_latency_measure = 1'b1;
    tx_latency_measure = 1'b1;
    phy_send(F_MAX0);
    wait_rx_done();
    wait_cycles(60);
    xb_send(F_MAX1);
    wait_tx_done();
    wait_cycles(60);
    phy_send(F_MAX2, 0, prim_packet(PRIM_IDLE, 24'h0));
    wait_rx_done();
    wait_cycles(60);
    phy_send(F_MAX3, 0, credit_packet(0, 0));
    wait_rx_done();
    wait_cycles(60);
    phy_send(F_SHORT6, 0, credit_packet(1, 2));
    wait_rx_done();
    wait_cycles(60);
    rx_latency_measure = 1'b0;
    tx_latency_measure = 1'b0;

    // sustained both ways
    rx_measure = 1'b1;
    tx_measure = 1'b1;
    phy_credit_waits = 0;
    for (int index = 0; index < frames_each_way; index++) begin
      phy_send(F_MAX0 + index % 8);
      xb_send(F_MAX0 + (index + 3) % 8);
    end
    wait_rx_done();
    wait_tx_done();
    rx_measure = 1'b0;
    tx_measure = 1'b0;
    if (phy_credit_waits != 0)
      fail($sformatf("phy partner waited %0d cycles for receive credit in the sustained run", phy_credit_waits));

    wait_cycles(40);
    wait_full_grant();
    reg_expect(REG_RX_FRAMES, 32'(rx_frames_out));
    reg_expect(REG_TX_FRAMES, 32'(tx_frames_out));
    reg_expect(REG_CRC_ERRORS, 32'd0);
    reg_expect(REG_STATUS, 32'd0);
    reg_read(REG_CONN_STATE, value);
    if (value[5:0] != 6'b000011) fail($sformatf("CONN_STATE reads %h in the workload", value));

    $display("FIGURE frame_cycles %0d", rx_frame_cycles_max > tx_frame_cycles_max ? rx_frame_cycles_max : tx_frame_cycles_max);
    $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
    $display("FIGURE tx_latency_cycles %0d", tx_latency_max);
    if (rx_frame_cycles_max != 66 || tx_frame_cycles_max != 66)
      fail($sformatf("maximum-size frames took %0d cycles on xb_rx and %0d on phy_tx", rx_frame_cycles_max, tx_frame_cycles_max));
    close_from_crossbar();
  endtask

  // RUN: RATE MATCHED

  // Burst length: frames that start back to back at line rate from the first.
  function automatic int burst_length(int first);
    int count;
    count = 1;
    for (int index = first + 1; index < phy_frame_starts.size(); index++) begin
      if (phy_frame_starts[index] != phy_frame_ends[index - 1] + 1) break;
      count++;
    end
    return count;
  endfunction

  task automatic run_ratematch();
    int first;
    int full_frames;
    int short_frames;
    start_up();
    open_outbound(F_ADDR_R2, 2'd2);
    expect_state(2'd3, 2'd2, 1'b0);
    rx_ready_mode = RX_READY_QUARTER;

    // full-size burst
    phy_frame_starts.delete();
    phy_frame_ends.delete();
    first = 0;
    for (int index = 0; index < 6; index++) phy_send(F_MAX0 + index);
    wait_rx_done(40000);
    full_frames = burst_length(first);
    for (int seq = 1; seq <= 6; seq++)
      if (rx_sof_seen.exists(seq) && rx_sof_seen[seq] <= phy_last_index[seq])
        fail($sformatf("rate-matched frame %0d left on xb_rx count_before its last packet arrived", seq));
    wait_cycles(20);
    wait_full_grant(2000);

    // two-packet burst
    phy_frame_starts.delete();
    phy_frame_ends.delete();
    for (int index = 0; index < 3 * desc_depth + 6; index++) phy_send(F_SHORT6);
    wait_rx_done(40000);
    short_frames = burst_length(0);
    wait_full_grant(2000);
    $display("FIGURE burst_full_frames %0d", full_frames);
    $display("FIGURE burst_short_frames %0d", short_frames);
    if (full_frames < 3) fail($sformatf("%0d full-size frames accepted back to back, at least 3 expected", full_frames));
    if (short_frames < desc_depth)
      fail($sformatf("%0d two-packet frames accepted back to back, DESC_DEPTH is %0d", short_frames, desc_depth));

    // one-packet frames while the crossbar takes nothing: exactly the descriptors are granted
    rx_ready_mode = RX_READY_LOW;
    for (int index = 0; index < 2 * desc_depth; index++) phy_send(F_SHORT2);
    wait_cycles(300);
    if (rx_held_frames != desc_depth || phy_requests.size() != desc_depth)
      fail($sformatf("%0d frames taken with the crossbar stopped, descriptors %0d", rx_held_frames, desc_depth));
    rx_ready_mode = RX_READY_QUARTER;
    wait_rx_done(40000);
    wait_full_grant(2000);

    // frames cut short while they are stored
    for (int id = F_CUT10_FIRST; id <= F_CUT_MAX; id++) begin
      phy_send(F_SHORT3);
      phy_send(id);
      phy_send(F_SHORT6, -1, '0, 1'b0, 1'b1);
      phy_send(F_SHORT5);
      wait_rx_done(4000);
      wait_cycles(20);
      status_expect_and_clear(ST_MALFORMED);
      wait_full_grant(2000);
    end
    reg_expect(REG_CRC_ERRORS, 32'd0);

    // transmit on the rate-matched connection, crossbar side slow
    rx_ready_mode = RX_READY_ALWAYS;
    xb_gap_mode = 1;
    tx_measure = 1'b1;
    for (int index = 0; index < 4; index++) xb_send(F_MAX4 + index);
    for (int index = 0; index < 12; index++) xb_send(F_SHORT1 + index);
    wait_tx_done(40000);
    tx_measure = 1'b0;
    if (tx_frame_cycles_max != 66) fail($sformatf("stored maximum-size frame took %0d cycles on phy_tx", tx_frame_cycles_max));
    xb_gap_mode = 0;

    // stored frames fill every descriptor while the phy takes nothing
    phy_tx_hold = 1'b1;
    for (int index = 0; index < 2 * desc_depth; index++) xb_send(F_SHORT1 + index % 12);
    wait_cycles(600);
    phy_tx_hold = 1'b0;
    wait_tx_done(40000);
    reg_expect(REG_STATUS, 32'd0);
    close_from_phy();
    expect_state(2'd0);

    ratematch_first_frame();
  endtask

  // The first frame of a 6G connection starts on xb_tx offset cycles after the response that
  // opens it, one beat a cycle, while phy_tx_ready is high one cycle in four. Offsets 0 and 1 are
  // the earliest that the crossbar may use. After an ACCEPT it is a data frame of L = 200, after an INBOUND an address frame of
  // L = 200. Either must be stored whole before its FIRST packet is presented on phy_tx.
  task automatic ratematch_first_frame();
    con_req_t request;
    string early;
    string label;
    int id;
    int seq;
    longint response_at;
    early = "";
    for (int inbound = 0; inbound < 2; inbound++) begin
      for (int offset = 0; offset <= 2; offset++) begin
        if (inbound) label = $sformatf("INBOUND, sof at offset %0d", offset);
        else label = $sformatf("ACCEPT, sof at offset %0d", offset);
        id = inbound ? F_ADDR_R2_L200 : F_LEN200;
        if (!inbound) begin
          phy_send(F_ADDR_R2);
          expect_con_req(REQ_OPEN, request);
          wait_rx_done();
        end
        phy_tx_quarter = 1'b1;
        wait_cycles(10);

        // response in cycle r, sof in cycle r + offset
        @(negedge clk);
        response_at = cycle + 2;
        seq = xb_seq;
        while (cycle <= response_at + offset) begin
          if (cycle == response_at + offset - 1) xb_send(id);
          if (cycle == response_at) begin
            xb_con_rsp_valid <= 1'b1;
            xb_con_rsp_kind <= inbound ? RSP_INBOUND : RSP_ACCEPT;
            xb_con_rsp_rate <= 2'd2;
          end else begin
            xb_con_rsp_valid <= 1'b0;
          end
          @(negedge clk);
        end
        xb_con_rsp_valid <= 1'b0;

        if (inbound) begin
          wait_tx_done(2000);
          phy_prim(PRIM_OPEN_ACCEPT);
          partner_open = 1'b1;
          partner_frames = 0;
          partner_rows = 0;
          tile_frames = 0;
          tile_rows = 0;
          phy_prims.push_back(credit_packet(partner_open_frames, partner_open_rows));
          expect_con_req(REQ_ACCEPT, request);
        end else begin
          expect_prim(PRIM_OPEN_ACCEPT);
          wait_tx_done(2000);
        end
        if (!xb_eof_index.exists(seq) || !tx_first_seen.exists(seq))
          fail($sformatf("%s: the first frame did not pass", label));
        else if (tx_present_index <= xb_eof_index[seq])
          early = {early, $sformatf(" %s (FIRST presented in cycle %0d, eof taken in cycle %0d)", label,
                                    tx_present_index, xb_eof_index[seq])};
        phy_tx_quarter = 1'b0;
        wait_full_grant();
        expect_state(2'd3, 2'd2, 1'b0);
        close_from_phy();
        expect_state(2'd0);
      end
    end
    reg_expect(REG_STATUS, 32'd0);
    if (early != "")
      fail($sformatf("first frame of a rate-matched connection on phy_tx before it was stored whole:%s", early));
  endtask

  // RUN: RECEIVE STALLS

  task automatic run_rx_stalls();
    int frame;
    logic [31:0] value;
    start_up();
    open_outbound(F_ADDR_R0, 2'd0);
    frame = rx_frames_out;
    for (int length = 1; length <= 10; length++) begin
      for (int position = 0; position < 66; position++) begin
        rx_stalls.push_back('{frame, position, length});
        phy_send(F_MAX0 + frame % 8);
        frame++;
      end
    end
    wait_rx_done(400000);
    reg_read(REG_STATUS, value);
    if (!value[3]) fail("STATUS.spill not set after 10-cycle stalls");
    if (value & ~ST_SPILL) fail($sformatf("STATUS reads %h after stalls", value));
    wait_full_grant(2000);

    // back to full rate after the drain
    rx_measure = 1'b1;
    rx_frame_cycles_max = 0;
    for (int index = 0; index < 8; index++) phy_send(F_MAX0 + index);
    wait_rx_done();
    rx_measure = 1'b0;
    if (rx_frame_cycles_max != 66) fail($sformatf("after the drain, frames took %0d cycles on xb_rx", rx_frame_cycles_max));
    reg_expect(REG_RX_FRAMES, 32'(rx_frames_out));
  endtask

  // RUN: TRANSMIT STALLS

  task automatic run_tx_stalls();
    int frame;
    start_up();
    partner_open_frames = 4;
    partner_open_rows = 256;
    partner_regrant_delay = 3;
    open_outbound(F_ADDR_R0, 2'd0);
    frame = tx_frames_out;
    for (int length = 1; length <= 10; length++) begin
      for (int position = 0; position < 66; position++) begin
        tx_stalls.push_back('{frame, position, length});
        xb_send(F_MAX0 + frame % 8);
        frame++;
      end
    end
    wait_tx_done(200000);

    // gaps on both sides and short frames
    xb_gap_mode = 1;
    phy_tx_random = 1'b1;
    for (int index = 0; index < 40; index++) xb_send(index % 2 ? F_SHORT1 + index % 12 : F_MAX0 + index % 8);
    wait_tx_done(100000);
    xb_gap_mode = 0;
    phy_tx_random = 1'b0;

    // receive runs alongside
    rx_ready_mode = RX_READY_RANDOM;
    for (int index = 0; index < 12; index++) begin
      xb_send(F_MAX0 + index % 8);
      phy_send(F_SHORT1 + index);
    end
    wait_tx_done(100000);
    wait_rx_done(100000);
    rx_ready_mode = RX_READY_ALWAYS;
    reg_expect(REG_TX_FRAMES, 32'(tx_frames_out));
    reg_expect(REG_STATUS, 32'd0, ~ST_SPILL);
  endtask

  // RUN: CONNECTIONS

  task automatic run_connections();
    con_req_t request;
    logic [31:0] value;
    start_up();
    con_ready_random = 1'b1;

    // reject
    phy_send(F_ADDR_R0);
    expect_con_req(REQ_OPEN, request);
    expect_state(2'd1);
    respond(RSP_REJECT);
    expect_prim(PRIM_OPEN_REJECT, 24'd0);
    expect_state(2'd0);
    status_expect_and_clear(ST_OPEN_REJECTED);

    // open and close from either side, more than three times, room left unused
    for (int round = 0; round < 5; round++) begin
      open_outbound(round % 2 ? F_ADDR_R1 : F_ADDR_R0, round % 2 ? 2'd1 : 2'd0);
      expect_state(2'd3, round % 2 ? 2'd1 : 2'd0, 1'b0);
      if (round == 2) begin
        phy_send(F_SHORT6);
        wait_rx_done();
      end
      if (round % 2) close_from_phy();
      else close_from_crossbar();
      expect_state(2'd0);
      expect_no_con_req(10);
    end
    status_expect_and_clear(32'd0);

    // full-rate transfer on the next connection
    open_outbound(F_ADDR_R0, 2'd0);
    rx_measure = 1'b1;
    tx_measure = 1'b1;
    rx_frame_cycles_max = 0;
    tx_frame_cycles_max = 0;
    for (int index = 0; index < 6; index++) begin
      phy_send(F_MAX0 + index);
      xb_send(F_MAX2 + index);
    end
    wait_rx_done();
    wait_tx_done();
    rx_measure = 1'b0;
    tx_measure = 1'b0;
    if (rx_frame_cycles_max != 66 || tx_frame_cycles_max != 66)
      fail($sformatf("after five connections, frames took %0d cycles on xb_rx and %0d on phy_tx", rx_frame_cycles_max, tx_frame_cycles_max));
    close_from_phy();

    // inbound, persistent, idle close at a written limit
    open_inbound(F_ADDR_R0P, 2'd0);
    expect_state(2'd3, 2'd0, 1'b1);
    reg_write(REG_IDLE_LIMIT, 32'd5);
    ticks(4);
    phy_send(F_SHORT2);
    wait_rx_done();
    ticks(4);
    xb_send(F_SHORT3);
    wait_tx_done();
    ticks(4);
    expect_no_prim(20);
    expect_state(2'd3, 2'd0, 1'b1);
    ticks(1);
    expect_prim(PRIM_CLOSE, 24'd0, 40);
    partner_close();
    expect_con_req(REQ_CLOSE, request);
    expect_state(2'd0);

    // reset value of the limit, and a limit of zero
    reg_write(REG_IDLE_LIMIT, 32'd100);
    open_outbound(F_ADDR_R0P, 2'd0);
    ticks(99, 2);
    expect_no_prim(20);
    ticks(1);
    expect_prim(PRIM_CLOSE, 24'd0, 40);
    partner_close();
    expect_con_req(REQ_CLOSE, request);
    reg_write(REG_IDLE_LIMIT, 32'd0);
    open_outbound(F_ADDR_R0P, 2'd0);
    ticks(150, 2);
    expect_no_prim(20);
    expect_no_con_req(1);
    expect_state(2'd3, 2'd0, 1'b1);
    reg_write(REG_IDLE_LIMIT, 32'd3);
    ticks(3);
    expect_prim(PRIM_CLOSE, 24'd0, 40);
    partner_close();
    expect_con_req(REQ_CLOSE, request);

    // a connection that is not persistent ignores the timer
    open_outbound(F_ADDR_R0, 2'd0);
    ticks(10);
    expect_no_prim(20);
    expect_state(2'd3, 2'd0, 1'b0);
    close_from_crossbar();

    // inbound rejected by the phy
    respond(RSP_INBOUND, 2'd1);
    wait_cycles(2);
    expect_state(2'd2);
    xb_send(F_ADDR_R1);
    wait_tx_done(400);
    phy_prim(PRIM_OPEN_REJECT, 24'd0);
    expect_con_req(REQ_REJECT, request);
    expect_state(2'd0);

    // open collision: the inbound connection wins
    phy_send(F_ADDR_R0);
    expect_con_req(REQ_OPEN, request);
    respond(RSP_INBOUND, 2'd2);
    expect_prim(PRIM_OPEN_REJECT, 24'd1);
    expect_state(2'd2);
    xb_send(F_ADDR_R2P);
    wait_tx_done(400);
    phy_prim(PRIM_OPEN_ACCEPT);
    partner_open = 1'b1;
    expect_con_req(REQ_ACCEPT, request);
    wait_full_grant();
    expect_state(2'd3, 2'd2, 1'b1);

    // link down closes, and the phy is ignored while it is down
    phy_link_up <= 1'b0;
    partner_close();
    expect_con_req(REQ_CLOSE, request);
    expect_state(2'd0);
    force_phy_noise = 1'b1;
    wait_cycles(30);
    force_phy_noise = 1'b0;
    phy_link_up <= 1'b1;
    expect_no_con_req(20);
    if (rx_frames_out != 0 && rx_expect.size() != 0) fail("frames left over after link down");
    status_expect_and_clear(32'd0);

    // unexpected responses and frames
    respond(3'd5);
    wait_cycles(10);
    status_expect_and_clear(ST_UNEXPECTED);
    xb_send(F_SHORT5, 1'b0);
    wait_cycles(40);
    if (xb_line.size() != 0) fail("xb_tx frame in CLOSED was not taken");
    expect_no_prim(10);
    status_expect_and_clear(ST_UNEXPECTED);
    phy_prim(PRIM_OPEN_ACCEPT);
    wait_cycles(20);
    expect_no_con_req(1);
    status_expect_and_clear(ST_UNEXPECTED);
    phy_send(F_ADDR_R0);
    expect_con_req(REQ_OPEN, request);
    respond(RSP_CLOSE);
    wait_cycles(10);
    expect_state(2'd1);
    respond(RSP_ACCEPT, 2'd0);
    expect_prim(PRIM_OPEN_ACCEPT);
    wait_full_grant();
    status_expect_and_clear(32'd0);
    close_from_phy();

    connection_short_address();
    connection_link_loss_flush();
    con_ready_random = 1'b0;
  endtask

  // With phy_tx_ready low, the tile holds something for the phy when the link falls for 40
  // cycles, and phy_tx_ready rises 20 cycles after the link is back. The tile is CLOSED then and
  // has nothing new to send, so every packet presented on phy_tx from the cycle that the link is
  // back is one of the lost link. Cases: 0 the OPEN_ACCEPT of an ACCEPT response, 1 the CLOSE
  // that answers a CLOSE response, 2 the FIRST of an inbound address frame, 3 an OPEN_ACCEPT
  // queued behind a frame that has started. A tile that presents such a packet is reset, so
  // that the run goes on.
  task automatic connection_link_loss_flush();
    con_req_t request;
    logic [31:0] value;
    longint deadline;
    int presented;
    string label;
    string stale;
    stale = "";
    for (int held = 0; held < 4; held++) begin
      case (held)
        0: begin
          label = "OPEN_ACCEPT";
          phy_send(F_ADDR_R0);
          expect_con_req(REQ_OPEN, request);
          phy_tx_hold = 1'b1;
          respond(RSP_ACCEPT, 2'd0);
        end
        1: begin
          label = "CLOSE";
          open_outbound(F_ADDR_R0, 2'd0);
          phy_tx_hold = 1'b1;
          respond(RSP_CLOSE);
          expect_con_req(REQ_CLOSE, request);
        end
        2: begin
          label = "inbound address frame";
          phy_tx_hold = 1'b1;
          respond(RSP_INBOUND, 2'd0);
          xb_send(F_ADDR_R0, 1'b0);
          wait_xb_taken(100);
        end
        default: begin
          label = "OPEN_ACCEPT behind a frame";
          open_outbound(F_ADDR_R0, 2'd0);
          xb_send(F_SHORT12);
          while (!tx_in_frame) @(posedge clk);
          phy_tx_hold = 1'b1;
          phy_prim(PRIM_CLOSE);
          partner_close();
          expect_con_req(REQ_CLOSE, request);
          phy_send(F_ADDR_R1);
          expect_con_req(REQ_OPEN, request);
          respond(RSP_ACCEPT, 2'd0);
        end
      endcase
      deadline = cycle + 100;
      while (!phy_tx_valid && cycle < deadline) @(posedge clk);
      if (!phy_tx_valid) fail($sformatf("link loss with %s held: nothing presented on phy_tx before the loss", label));
      wait_cycles(10);

      // link loss, which returns the partner to idle
      @(negedge clk);
      phy_link_up <= 1'b0;
      partner_close();
      wait_cycles(40);
      @(negedge clk);
      phy_link_up <= 1'b1;
      presented = -1;
      for (int count = 0; count < 60; count++) begin
        if (phy_tx_valid && presented < 0) presented = count;
        if (count == 20 && presented < 0) phy_tx_hold = 1'b0;
        @(negedge clk);
      end
      if (presented >= 0) begin
        stale = {stale, $sformatf(" (%s: presented %0d cycles after the link was back)", label, presented)};
        apply_reset(4);
        phy_tx_hold = 1'b0;
        wait_cycles(5);
        continue;
      end

      case (held)
        0, 3: expect_con_req(REQ_CLOSE, request);
        2: expect_con_req(REQ_REJECT, request);
        default: ;
      endcase
      expect_no_con_req(20);
      expect_no_prim(1);
      expect_state(2'd0);
      reg_read(REG_STATUS, value);
      if ((value & ~ST_UNEXPECTED) != 32'd0) fail($sformatf("link loss with %s held: STATUS reads %h", label, value));
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
    end
    if (stale != "")
      fail($sformatf("what the tile held for the phy at a link loss was presented on phy_tx after the link was back:%s", stale));
  endtask

  // Address frames of L = 3, 4 and 5. At L = 3 the frame is one crossbar beat, so its first beat
  // is also its last.
  task automatic connection_short_address();
    con_req_t request;
    logic [31:0] fields;
    logic [31:0] value;
    for (int id = F_ADDR_L3; id <= F_ADDR_L5; id++) begin
      fields = lib_addr_word(id);
      phy_send(id);
      expect_con_req(REQ_OPEN, request);
      if (request.addr != lib_addr(id) || request.rate != fields[1:0] || request.persist != fields[2] ||
          request.awt != fields[31:16])
        fail($sformatf("address frame of L = %0d: OPEN request addr %h rate %0d persist %0d awt %h, the frame carries %h %0d %0d %h",
                       lib_length(id), request.addr, request.rate, request.persist, request.awt, lib_addr(id),
                       fields[1:0], fields[2], fields[31:16]));
      respond(RSP_ACCEPT, fields[1:0]);
      expect_prim(PRIM_OPEN_ACCEPT);
      wait_full_grant();
      reg_read(REG_CONN_STATE, value);
      if (value[5:0] != {fields[1:0] != 2'd0, fields[2], fields[1:0], 2'd3})
        fail($sformatf("address frame of L = %0d: CONN_STATE reads %h, expected OPEN at rate %0d, persistent %0d",
                       lib_length(id), value, fields[1:0], fields[2]));
      close_from_phy();
      expect_state(2'd0);
    end
    status_expect_and_clear(32'd0);
  endtask

  // RUN: ERRORS

  task automatic run_errors();
    con_req_t request;
    logic [31:0] value;
    logic [31:0] count_before;
    start_up();

    // outside OPEN a data frame is dropped without status, an errored address frame passes
    phy_send(F_SHORT4, -1, '0, 1'b0, 1'b1);
    phy_prims.push_back(credit_packet(3, 30));
    wait_rx_done();
    wait_cycles(20);
    reg_expect(REG_CONN_STATE, 32'd0);
    phy_send(F_RXBAD_ADDR);
    wait_rx_done();
    expect_no_con_req(30);
    status_expect_and_clear(ST_CRC_ERROR);

    // receive CRC errors on an open connection
    open_outbound(F_ADDR_R0, 2'd0);
    phy_send(F_RXBAD_MAX);
    phy_send(F_MAX1);
    phy_send(F_RXBAD_CRC5);
    phy_send(F_RXBAD_DATA7);
    phy_send(F_SHORT7);
    wait_rx_done();
    reg_expect(REG_CRC_ERRORS, 32'd4);
    status_expect_and_clear(ST_CRC_ERROR);

    // crossbar error marks give a CRC error at the phy
    xb_send(F_TXERR_MAX);
    xb_send(F_MAX2);
    xb_send(F_TXERR7);
    xb_send(F_SHORT1);
    wait_tx_done();

    // primitives and gaps inside a frame
    rx_latency_measure = 1'b1;
    phy_send(F_MAX4, 0, prim_packet(PRIM_IDLE, 24'h0));
    phy_send(F_MAX5, 1, credit_packet(1, 66));
    phy_send(F_SHORT9, 0, '0, 1'b1);
    phy_send(F_SHORT7, 0, prim_packet(PRIM_IDLE, 24'h123456));
    phy_send(F_SHORT3, 0, prim_packet(PRIM_IDLE, 24'h0));
    phy_send(F_SHORT11, 1, '0, 1'b1);
    phy_send(F_SHORT7, 1, prim_packet(PRIM_IDLE, 24'h0));
    phy_send(F_SHORT3, 0, '0, 1'b1);
    phy_send(F_SHORT11, 2, credit_packet(0, 3));
    wait_rx_done();
    rx_latency_measure = 1'b0;
    if (rx_latency_max > 8) fail($sformatf("receive latency of %0d cycles with a primitive inside the frame", rx_latency_max));
    reg_expect(REG_STATUS, 32'd0);

    // malformed line sequences
    rx_tolerate_errored = 1'b1;
    phy_send(F_MAL_L0);
    wait_rx_done();
    wait_cycles(20);
    status_expect_and_clear(ST_MALFORMED);
    phy_send(F_MAL_L263);
    wait_rx_done();
    wait_cycles(20);
    status_expect_and_clear(ST_MALFORMED);
    phy_send(F_MAL_KIND2);
    wait_rx_done();
    wait_cycles(20);
    status_expect_and_clear(ST_MALFORMED);
    phy_send(F_MAL_LONE, -1, '0, 1'b0, 1'b1);
    wait_rx_done();
    wait_cycles(20);
    status_expect_and_clear(ST_MALFORMED);
    phy_send(F_MAL_CUT);
    wait_rx_done();
    wait_cycles(30);
    reg_read(REG_STATUS, value);
    if (!value[1] || (value & ~(ST_MALFORMED | ST_CRC_ERROR)) != 0)
      fail($sformatf("STATUS reads %h after a FIRST packet inside a frame", value));
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    phy_send(F_MAL_CUT_HELD);
    wait_rx_done();
    wait_cycles(30);
    reg_read(REG_STATUS, value);
    if (!value[1] || (value & ~(ST_MALFORMED | ST_CRC_ERROR)) != 0)
      fail($sformatf("STATUS reads %h after a FIRST packet in place of a held frame's CRC", value));
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_no_con_req(1);
    rx_tolerate_errored = 1'b0;
    wait_full_grant();
    for (int index = 0; index < 3; index++) phy_send(F_MAX0 + index);
    wait_rx_done();

    // A data frame cut short by a FIRST packet is malformed and no CRC error, and its room
    // comes back. The FIRST packet that cuts it is dropped with the rest of its frame, so that
    // frame takes no credit.
    reg_read(REG_CRC_ERRORS, count_before);
    for (int id = F_CUT10_FIRST; id <= F_CUT_MAX; id++) begin
      phy_send(id);
      phy_send(F_SHORT6, -1, '0, 1'b0, 1'b1);
      wait_rx_done();
      wait_cycles(20);
      status_expect_and_clear(ST_MALFORMED);
      reg_expect(REG_CRC_ERRORS, count_before);
      wait_full_grant();
    end

    // malformed primitives
    phy_prims.push_back({TYPE_PRIM, 32'h0, 32'h0, 32'h0, 32'h55000000});
    wait_cycles(20);
    status_expect_and_clear(ST_MALFORMED);
    phy_prims.push_back({TYPE_PRIM, 32'h0, 32'h0, 32'h66000000, 32'h0});
    wait_cycles(20);
    status_expect_and_clear(ST_MALFORMED);
    phy_prims.push_back({TYPE_XPRIM, 8'h81, 120'h10001});
    wait_cycles(20);
    status_expect_and_clear(ST_MALFORMED);
    phy_prims.push_back({TYPE_PRIM, 8'h66, 24'h0, PRIM_OPEN_ACCEPT, 24'h0, 32'h0, 32'h0});
    wait_cycles(20);
    status_expect_and_clear(ST_MALFORMED | ST_UNEXPECTED);
    expect_state(2'd3);

    // a data frame beyond the granted room is dropped while the crossbar holds the others
    wait_full_grant();
    rx_ready_mode = RX_READY_LOW;
    for (int index = 0; index < 3; index++) phy_send(F_MAX0 + index);
    phy_send(F_MAX3, -1, '0, 1'b0, 1'b1);
    phy_send(F_SHORT2);
    wait_cycles(400);
    rx_ready_mode = RX_READY_ALWAYS;
    wait_rx_done();
    reg_read(REG_STATUS, value);
    if ((value & ~ST_SPILL) != ST_OVERRUN) fail($sformatf("STATUS reads %h after frames beyond the room", value));
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    wait_full_grant();

    // a second non-IDLE lane is malformed, the first still acts
    phy_prims.push_back({TYPE_PRIM, 32'h0, 32'h0, 8'h04, 24'h0, 8'h03, 24'h0});
    partner_close();
    expect_con_req(REQ_CLOSE, request);
    status_expect_and_clear(ST_MALFORMED);
    expect_state(2'd0);

    // the link drops inside a frame, which ends at once with err and is no CRC error
    open_outbound(F_ADDR_R0, 2'd0);
    reg_read(REG_CRC_ERRORS, count_before);
    phy_send(F_CUT_MAX);
    while (phy_requests.size() != 0) @(posedge clk);
    link_down_pulse();
    partner_close();
    expect_con_req(REQ_CLOSE, request);
    wait_rx_done(200);
    reg_expect(REG_CRC_ERRORS, count_before);
    status_expect_and_clear(32'd0);
    expect_state(2'd0);
  endtask

  // RUN: CONFIGURATION

  task automatic run_config();
    logic [31:0] value;
    logic [31:0] count_before;
    chain_message_t forward;
    bit read_new [int];
    bit write_left [int];

    // read in the first cycle after reset
    reset_hold(5);
    chain_send(8'd0, 1'b0, REG_TILE_ID, 32'h0);
    reset_release();
    chain_wait_response(value);
    if (value != 32'h4C54_0A00) fail($sformatf("first read after reset gives %h", value));
    if (chain_forwards.size() != 0) fail("chain request forwarded during or after reset");
    reg_read(REG_CAPABILITY, value);
    desc_depth = int'(value[4:0]);

    // register file
    for (int index = 0; index < REGISTER_ACCESSES; index++) begin
      if (access_mem[index][104]) reg_write(access_mem[index][103:96], access_mem[index][95:64]);
      else reg_expect(access_mem[index][103:96], access_mem[index][63:32], access_mem[index][31:0]);
    end

    // requests for tiles further out
    for (int hop = 1; hop < 5; hop++) begin
      chain_send(8'(hop), hop % 2, 8'(4 * hop), 32'hA5C3_0F00 + hop);
      wait_cycles(20);
      if (chain_forwards.size() != 1 || chain_responses.size() != 0) begin
        fail($sformatf("hop %0d request: %0d forwarded, %0d answered", hop, chain_forwards.size(), chain_responses.size()));
      end else begin
        forward = chain_forwards.pop_front();
        if (forward.count != 7 || forward.bytes[0] != 8'(hop - 1) || forward.bytes[1] != {1'(hop % 2), 7'b0} ||
            forward.bytes[2] != 8'(4 * hop) || {forward.bytes[6], forward.bytes[5], forward.bytes[4], forward.bytes[3]} != 32'hA5C3_0F00 + hop)
          fail($sformatf("hop %0d request forwarded wrongly", hop));
      end
      chain_forwards.delete();
      chain_responses.delete();
    end
    reg_expect(REG_IDLE_LIMIT, 32'd100);

    // responses from further out pass through
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 5; index++) begin
        cfg_rsp_in_valid <= 1'b1;
        cfg_rsp_in_last <= (index == 4);
        cfg_rsp_in_data <= index == 0 ? 8'h00 : 8'(8'h30 * round + index);
        @(posedge clk);
      end
      cfg_rsp_in_valid <= 1'b0;
      cfg_rsp_in_last <= 1'($urandom);
      cfg_rsp_in_data <= 8'($urandom);
      chain_wait_response(value);
      if (value != {8'(8'h30 * round + 4), 8'(8'h30 * round + 3), 8'(8'h30 * round + 2), 8'(8'h30 * round + 1)})
        fail($sformatf("forwarded response carries %h", value));
    end

    // STATUS clear against an event in the same cycle. The cycle in which CRC_ERRORS counts
    // stands for the cycle of the crc_error event, and a read and a write reach the register
    // bank at the same point after their last byte.
    for (int offset = 0; offset < 24; offset++) begin
      reg_read(REG_CRC_ERRORS, count_before);
      fork
        begin
          wait_cycles(offset);
          phy_send(F_RXBAD_ADDR);
        end
        begin
          wait_cycles(12);
          reg_read(REG_CRC_ERRORS, value);
        end
      join
      read_new[offset] = (value != count_before);
      wait_rx_done();
      wait_cycles(10);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      fork
        begin
          wait_cycles(offset);
          phy_send(F_RXBAD_ADDR);
        end
        begin
          wait_cycles(12);
          reg_write(REG_STATUS, ST_CRC_ERROR);
        end
      join
      wait_rx_done();
      wait_cycles(10);
      reg_read(REG_STATUS, value);
      write_left[offset] = value[0];
      if (read_new[offset] == write_left[offset])
        fail($sformatf("event offset %0d: the counter read saw it %0b, the STATUS bit stayed %0b", offset,
                       read_new[offset], write_left[offset]));
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
    end
    if (!read_new[0] || read_new[23]) fail("the event sweep did not cross the access cycle");
    reg_expect(REG_CRC_ERRORS, 32'd48);
    expect_no_con_req(1);

    // reserved bit and unmapped writes
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'd0);
  endtask

  // RUN: RESET

  task automatic run_reset();
    con_req_t request;
    logic [31:0] value;
    start_up();
    open_outbound(F_ADDR_R0, 2'd0);
    reg_write(REG_IDLE_LIMIT, 32'd7);
    for (int index = 0; index < 10; index++) begin
      phy_send(F_MAX0 + index % 8);
      xb_send(F_MAX0 + (index + 5) % 8);
    end
    wait_cycles(250);

    // reset in mid-traffic, then a chain read, a phy frame and a crossbar beat in the first cycle after
    reset_hold(4);
    phy_send(F_ADDR_R0);
    xb_send(F_SHORT5, 1'b0);
    chain_send(8'd0, 1'b0, REG_IDLE_LIMIT, 32'h0);
    reset_release();
    chain_wait_response(value);
    if (value != 32'd100) fail($sformatf("IDLE_LIMIT reads %h in the first access after reset", value));
    expect_con_req(REQ_OPEN, request);
    expect_state(2'd1);
    wait_rx_done();
    wait_tx_done(200);
    reg_expect(REG_IDLE_LIMIT, 32'd100);
    reg_expect(REG_RX_FRAMES, 32'd1);
    reg_expect(REG_TX_FRAMES, 32'd0);
    reg_expect(REG_CRC_ERRORS, 32'd0);
    status_expect_and_clear(ST_UNEXPECTED);
    respond(RSP_ACCEPT, 2'd0);
    expect_prim(PRIM_OPEN_ACCEPT);
    wait_full_grant();
    for (int index = 0; index < 6; index++) begin
      phy_send(F_MAX0 + index);
      xb_send(F_MAX1 + index);
    end
    wait_rx_done();
    wait_tx_done();

    // reset while stalled and spilled, then a frame in the first cycle after
    rx_ready_mode = RX_READY_LOW;
    for (int index = 0; index < 3; index++) phy_send(F_MAX0 + index);
    wait_cycles(150);
    rx_ready_mode = RX_READY_ALWAYS;
    reset_hold(3);
    phy_send(F_ADDR_R1);
    reset_release();
    expect_con_req(REQ_OPEN, request);
    wait_rx_done();
    respond(RSP_ACCEPT, 2'd1);
    expect_prim(PRIM_OPEN_ACCEPT);
    wait_full_grant();
    for (int index = 0; index < 4; index++) phy_send(F_MAX4 + index);
    wait_rx_done(20000);
    reg_expect(REG_STATUS, 32'd0);
    close_from_phy();
  endtask

  // RUN: CREDITS

  task automatic run_credits();
    logic [31:0] value;
    start_up();

    // the tile waits for credit and starts on the grant
    partner_open_frames = 0;
    partner_open_rows = 0;
    partner_regrant = 1'b0;
    open_outbound(F_ADDR_R0, 2'd0);
    xb_send(F_MAX0);
    wait_cycles(100);
    if (tx_frames_out != 0) fail("frame sent count_before any credit");
    phy_prims.push_back(credit_packet(1, 65));
    wait_cycles(100);
    if (tx_frames_out != 0) fail("frame sent with one row too few");
    phy_prims.push_back(credit_packet(0, 1));
    wait_tx_done(300);

    // the last row of credit arrives at offsets around the frame reaching the packer
    for (int offset = 0; offset < 8; offset++) begin
      xb_send(F_SHORT11);
      phy_prims.push_back(credit_packet(1, 2));
      wait_cycles(offset);
      phy_prims.push_back(credit_packet(0, 1));
      wait_tx_done(400);
      reg_read(REG_CONN_STATE, value);
      if (value[13:8] != 6'd0 || value[25:16] != 10'd0)
        fail($sformatf("CONN_STATE shows %0d frame and %0d row credits after offset %0d", value[13:8], value[25:16], offset));
    end

    // grants at every offset from a frame start
    for (int offset = 0; offset < 16; offset++) begin
      phy_prims.push_back(credit_packet(1, 2));
      wait_cycles(30);
      xb_send(F_SHORT6);
      xb_send(F_SHORT5);
      wait_cycles(offset);
      phy_prims.push_back(credit_packet(1, 2));
      wait_tx_done(400);
      reg_read(REG_CONN_STATE, value);
      if (value[13:8] != 6'd0 || value[25:16] != 10'd0)
        fail($sformatf("CONN_STATE shows %0d frame and %0d row credits after offset %0d", value[13:8], value[25:16], offset));
    end

    // receive room returned at every offset from a grant
    for (int offset = 0; offset < 20; offset++) begin
      rx_stalls.push_back('{rx_frames_out + 1, 1, offset});
      phy_send(F_SHORT6);
      phy_send(F_SHORT7);
      wait_rx_done();
      wait_full_grant();
    end

    // saturation and void on close
    repeat (5) phy_prims.push_back(credit_packet(16, 256));
    wait_cycles(30);
    reg_read(REG_CONN_STATE, value);
    if (value[13:8] != 6'd63 || value[25:16] != 10'd1023)
      fail($sformatf("CONN_STATE shows %0d frame and %0d row credits, expected 63 and 1023", value[13:8], value[25:16]));
    close_from_crossbar();
    partner_close();
    reg_read(REG_CONN_STATE, value);
    if (value != 32'd0) fail($sformatf("CONN_STATE reads %h after close", value));
    open_outbound(F_ADDR_R0, 2'd0);
    reg_read(REG_CONN_STATE, value);
    if (value[25:8] != '0) fail($sformatf("credits not zero at open: %h", value));
    partner_regrant = 1'b1;
    partner_open_frames = 8;
    partner_open_rows = 256;
    close_from_phy();
  endtask

  // RUN: PROTOCOL MODEL CASES

  task automatic run_protocol();
    con_req_t request;
    start_up();

    // a CLOSE response with no connection is a crossed close
    respond(RSP_CLOSE);
    phy_prim(PRIM_CLOSE);
    phy_prim(PRIM_BREAK);
    wait_cycles(20);
    expect_no_prim(1);
    expect_no_con_req(1);
    expect_state(2'd0);
    reg_expect(REG_STATUS, 32'd0);

    // the phy closes first, and the crossed CLOSE response is ignored
    open_outbound(F_ADDR_R0, 2'd0);
    phy_prim(PRIM_CLOSE);
    partner_close();
    wait_cycles(8);
    respond(RSP_CLOSE);
    expect_con_req(REQ_CLOSE, request);
    expect_no_con_req(30);
    expect_no_prim(1);
    expect_state(2'd0);
    reg_expect(REG_STATUS, 32'd0);

    // the crossbar closes first, and the crossed CLOSE or BREAK from the phy is ignored
    for (int round = 0; round < 2; round++) begin
      open_outbound(F_ADDR_R0, 2'd0);
      close_response();
      wait_cycles(3);
      phy_prim(round == 0 ? PRIM_CLOSE : PRIM_BREAK);
      expect_prim(PRIM_CLOSE);
      expect_one_close("crossed close", request);
      expect_no_con_req(10);
      expect_no_prim(1);
      expect_state(2'd0);
      reg_expect(REG_STATUS, 32'd0);
    end

    // The phy's CLOSE is acted on two cycles after phy_rx and the response one cycle after
    // xb_con_rsp. The phy wins when it is acted on first or in the same cycle, which is when
    // the response comes one or more cycles after the phy's CLOSE. Either way the tile sends
    // one CLOSE request, and a CLOSE primitive only when the response wins.
    for (int offset = -3; offset <= 3; offset++) begin
      open_outbound(F_ADDR_R0, 2'd0);
      meet_at(PRIM_CLOSE, RSP_CLOSE, 2'd0, offset);
      partner_close();
      if (offset >= 1) begin
        expect_con_req(REQ_CLOSE, request);
        expect_no_con_req(30);
        expect_no_prim(1);
      end else begin
        expect_prim(PRIM_CLOSE);
        expect_con_req(REQ_CLOSE, request);
        expect_no_con_req(30);
        expect_no_prim(1);
      end
      if (xb_con_req_valid) fail($sformatf("a second request waits on xb_con_req after the closes met at offset %0d", offset));
      expect_state(2'd0);
      reg_expect(REG_STATUS, 32'd0);
    end

    // phy CLOSE or BREAK while an OPEN is pending
    for (int round = 0; round < 2; round++) begin
      phy_send(F_ADDR_R0);
      expect_con_req(REQ_OPEN, request);
      phy_prim(round == 0 ? PRIM_CLOSE : PRIM_BREAK);
      wait_cycles(20);
      expect_no_con_req(1);
      expect_no_prim(1);
      expect_state(2'd1);
      reg_expect(REG_STATUS, ST_UNEXPECTED);
      reg_write(REG_STATUS, ST_UNEXPECTED);
      reg_expect(REG_STATUS, 32'd0);
      respond(RSP_ACCEPT, 2'd0);
      expect_prim(PRIM_OPEN_ACCEPT);
      wait_full_grant();
      expect_state(2'd3);
      close_from_phy();
      expect_state(2'd0);
      reg_expect(REG_STATUS, 32'd0);
    end

    // The phy's CLOSE or BREAK against the ACCEPT of a pending OPEN. In the same cycle the
    // primitive takes effect first. Acted on in OUT_PENDING it is ignored and sets
    // STATUS.unexpected, and the connection opens. Acted on later, it closes the new connection.
    for (int round = 0; round < 2; round++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        phy_send(F_ADDR_R0);
        expect_con_req(REQ_OPEN, request);
        meet_at(round == 0 ? PRIM_CLOSE : PRIM_BREAK, RSP_ACCEPT, 2'd0, offset);
        expect_prim(PRIM_OPEN_ACCEPT);
        if (offset >= 1) begin
          expect_no_con_req(30);
          wait_full_grant();
          expect_state(2'd3);
          close_from_phy();
        end else begin
          expect_con_req(REQ_CLOSE, request);
          partner_close();
          expect_no_con_req(30);
          expect_no_prim(1);
        end
        expect_state(2'd0);
        status_expect_and_clear(offset >= 1 ? ST_UNEXPECTED : 32'd0);
        reg_expect(REG_STATUS, 32'd0);
      end
    end

    // The phy's OPEN_ACCEPT against a CLOSE response while an inbound connection is pending.
    // Acted on first, it opens and the response closes. Acted on later, the response crosses in
    // IN_PENDING and is ignored, and the connection opens.
    for (int offset = -2; offset <= 2; offset++) begin
      respond(RSP_INBOUND, 2'd0);
      xb_send(F_ADDR_R0);
      wait_tx_done(400);
      partner_open = 1'b1;
      partner_frames = 0;
      partner_rows = 0;
      tile_frames = 0;
      tile_rows = 0;
      meet_at(PRIM_OPEN_ACCEPT, RSP_CLOSE, 2'd0, offset);
      phy_prims.push_back(credit_packet(partner_open_frames, partner_open_rows));
      expect_con_req(REQ_ACCEPT, request);
      if (offset >= 1) begin
        expect_prim(PRIM_CLOSE);
        if (request.kind == REQ_ACCEPT) expect_con_req(REQ_CLOSE, request);
        else fail($sformatf("OPEN_ACCEPT and CLOSE response at offset %0d: the ACCEPT request is missing", offset));
        expect_no_con_req(30);
        expect_no_prim(1);
      end else begin
        expect_no_prim(30);
        wait_full_grant();
        expect_state(2'd3);
        close_from_phy();
      end
      expect_state(2'd0);
      reg_expect(REG_STATUS, 32'd0);
    end

    // BREAK is taken as CLOSE
    open_outbound(F_ADDR_R0, 2'd0);
    phy_prim(PRIM_BREAK);
    partner_close();
    expect_con_req(REQ_CLOSE, request);
    expect_state(2'd0);

    // five requests held while the arbiter is busy: CLOSE, a losing OPEN, ACCEPT, CLOSE, OPEN
    open_outbound(F_ADDR_R0, 2'd0);
    con_ready_hold(1'b1);
    phy_prim(PRIM_CLOSE);
    partner_close();
    wait_cycles(20);
    phy_send(F_ADDR_R1);
    wait_rx_done();
    wait_cycles(10);
    respond(RSP_INBOUND, 2'd0);
    expect_prim(PRIM_OPEN_REJECT, 24'd1);
    xb_send(F_ADDR_R0P);
    wait_tx_done(400);
    phy_prim(PRIM_OPEN_ACCEPT);
    partner_open = 1'b1;
    partner_frames = 0;
    partner_rows = 0;
    expect_no_grant(40);
    phy_prim(PRIM_CLOSE);
    partner_close();
    wait_cycles(20);
    phy_send(F_ADDR_R2);
    wait_rx_done();
    wait_cycles(20);
    if (con_reqs.size() != 0) fail("a request passed while the arbiter held ready low");
    con_ready_hold(1'b0);
    expect_con_req(REQ_CLOSE, request);
    expect_con_req(REQ_OPEN, request);
    if (request.addr != lib_addr(F_ADDR_R1)) fail("the losing OPEN carries the wrong address");
    expect_con_req(REQ_ACCEPT, request);
    expect_con_req(REQ_CLOSE, request);
    expect_con_req(REQ_OPEN, request);
    if (request.addr != lib_addr(F_ADDR_R2)) fail("the last OPEN carries the wrong address");
    respond(RSP_ACCEPT, 2'd2);
    expect_prim(PRIM_OPEN_ACCEPT);
    wait_full_grant();
    expect_state(2'd3, 2'd2, 1'b0);
    close_from_phy();

    // link down while an OPEN is pending, then each answer
    phy_send(F_ADDR_R0);
    expect_con_req(REQ_OPEN, request);
    link_down_pulse();
    expect_no_con_req(20);
    expect_state(2'd1);
    rx_tolerate_any = 1'b1;
    phy_send(F_ADDR_R1, -1, '0, 1'b0, 1'b1);
    expect_prim(PRIM_OPEN_REJECT, 24'd0);
    wait_cycles(20);
    rx_tolerate_any = 1'b0;
    expect_no_con_req(20);
    expect_state(2'd1);
    respond(RSP_ACCEPT, 2'd0);
    expect_con_req(REQ_CLOSE, request);
    expect_no_prim(20);
    expect_state(2'd0);

    phy_send(F_ADDR_R0);
    expect_con_req(REQ_OPEN, request);
    link_down_pulse();
    respond(RSP_REJECT);
    expect_no_con_req(20);
    expect_no_prim(1);
    expect_state(2'd0);

    phy_send(F_ADDR_R0);
    expect_con_req(REQ_OPEN, request);
    link_down_pulse();
    respond(RSP_INBOUND, 2'd0);
    expect_con_req(REQ_REJECT, request);
    xb_send(F_ADDR_R0P, 1'b0);
    wait_cycles(40);
    if (xb_line.size() != 0) fail("the inbound address frame after an aborted OPEN was not taken");
    expect_no_prim(1);
    expect_state(2'd0);
    reg_expect(REG_STATUS, 32'd0, ~ST_UNEXPECTED);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);

    // link down while an inbound connection is pending
    respond(RSP_INBOUND, 2'd0);
    wait_cycles(5);
    link_down_pulse();
    expect_con_req(REQ_REJECT, request);
    expect_state(2'd0);
    xb_send(F_ADDR_R0, 1'b0);
    wait_cycles(40);
    status_expect_and_clear(ST_UNEXPECTED);

    // the phy opens while an inbound connection is pending, and loses
    respond(RSP_INBOUND, 2'd0);
    wait_cycles(5);
    phy_send(F_ADDR_R1, -1, '0, 1'b0, 1'b1);
    phy_prim(PRIM_CLOSE);
    respond(RSP_CLOSE);
    wait_cycles(30);
    expect_no_con_req(1);
    expect_state(2'd2);
    reg_expect(REG_STATUS, 32'd0);
    xb_send(F_ADDR_R0);
    wait_tx_done(400);
    phy_prim(PRIM_OPEN_ACCEPT);
    partner_open = 1'b1;
    partner_frames = 0;
    partner_rows = 0;
    expect_con_req(REQ_ACCEPT, request);
    wait_full_grant();
    close_from_crossbar();

    // frames and grants outside OPEN are dropped without status or credit
    phy_send(F_SHORT6, -1, '0, 1'b0, 1'b1);
    phy_prims.push_back(credit_packet(5, 50));
    wait_rx_done();
    wait_cycles(20);
    reg_expect(REG_CONN_STATE, 32'd0);
    reg_expect(REG_STATUS, 32'd0);

    // the same after an idle close, with the frame inside the old grant
    open_outbound(F_ADDR_R0P, 2'd0);
    reg_write(REG_IDLE_LIMIT, 32'd1);
    ticks(1);
    expect_prim(PRIM_CLOSE, 24'd0, 40);
    expect_con_req(REQ_CLOSE, request);
    phy_send(F_SHORT6, -1, '0, 1'b0, 1'b1);
    phy_prims.push_back(credit_packet(2, 20));
    wait_rx_done();
    wait_cycles(20);
    reg_expect(REG_CONN_STATE, 32'd0);
    reg_expect(REG_STATUS, 32'd0);

    // after a new OPEN, the peer's late CLOSE response is ignored
    open_outbound(F_ADDR_R0, 2'd0);
    phy_prim(PRIM_BREAK);
    partner_close();
    expect_con_req(REQ_CLOSE, request);
    phy_send(F_ADDR_R1);
    expect_con_req(REQ_OPEN, request);
    respond(RSP_CLOSE);
    wait_cycles(10);
    expect_no_prim(1);
    expect_state(2'd1);
    respond(RSP_ACCEPT, 2'd1);
    expect_prim(PRIM_OPEN_ACCEPT);
    wait_full_grant();
    expect_state(2'd3, 2'd1, 1'b0);
    reg_expect(REG_STATUS, 32'd0);
    close_from_crossbar();

    // the partner's late CLOSE or BREAK while an inbound connection is pending, before and after
    // its address frame has gone out
    for (int round = 0; round < 4; round++) begin
      open_outbound(F_ADDR_R0, 2'd0);
      close_from_crossbar();
      respond(RSP_INBOUND, 2'd0);
      if (round >= 2) begin
        xb_send(F_ADDR_R0);
        wait_tx_done(400);
      end
      expect_state(2'd2);
      phy_prim(round % 2 == 0 ? PRIM_CLOSE : PRIM_BREAK);
      wait_cycles(20);
      expect_no_con_req(1);
      expect_no_prim(1);
      expect_state(2'd2);
      reg_expect(REG_STATUS, 32'd0);
      if (round < 2) begin
        xb_send(F_ADDR_R0);
        wait_tx_done(400);
      end
      phy_prim(PRIM_OPEN_ACCEPT);
      partner_open = 1'b1;
      expect_con_req(REQ_ACCEPT, request);
      wait_full_grant();
      expect_state(2'd3);
      reg_expect(REG_STATUS, 32'd0);
      close_from_phy();
    end

    // the phy opens after the inbound address frame has gone out, and loses
    respond(RSP_INBOUND, 2'd0);
    xb_send(F_ADDR_R0);
    wait_tx_done(400);
    phy_send(F_ADDR_R1, -1, '0, 1'b0, 1'b1);
    wait_rx_done();
    wait_cycles(20);
    expect_no_con_req(1);
    expect_state(2'd2);
    phy_prim(PRIM_OPEN_ACCEPT);
    partner_open = 1'b1;
    expect_con_req(REQ_ACCEPT, request);
    wait_full_grant();
    close_from_phy();

    // link down after the inbound address frame has gone out
    respond(RSP_INBOUND, 2'd0);
    xb_send(F_ADDR_R0);
    wait_tx_done(400);
    link_down_pulse();
    expect_con_req(REQ_REJECT, request);
    expect_state(2'd0);

    protocol_address_link_loss();
    protocol_inbound_meets_address();
    protocol_inbound_link_down();
    protocol_full_store_address();

    // a new OPEN works after all of this
    open_outbound(F_ADDR_R2, 2'd0);
    xb_send(F_MAX1);
    phy_send(F_MAX2);
    wait_tx_done();
    wait_rx_done();
    reg_expect(REG_STATUS, 32'd0);

    // queue depth with an idle close in place of the partner's CLOSE
    con_ready_hold(1'b1);
    phy_prim(PRIM_CLOSE);
    partner_close();
    wait_cycles(20);
    phy_send(F_ADDR_R1);
    wait_rx_done();
    wait_cycles(10);
    respond(RSP_INBOUND, 2'd0);
    expect_prim(PRIM_OPEN_REJECT, 24'd1);
    xb_send(F_ADDR_R0P);
    wait_tx_done(400);
    reg_write(REG_IDLE_LIMIT, 32'd1);
    phy_prim(PRIM_OPEN_ACCEPT);
    partner_open = 1'b1;
    expect_no_grant(40);
    ticks(1);
    expect_prim(PRIM_CLOSE, 24'd0, 40);
    partner_close();
    phy_send(F_ADDR_R2);
    wait_rx_done();
    wait_cycles(20);
    con_ready_hold(1'b0);
    expect_con_req(REQ_CLOSE, request);
    expect_con_req(REQ_OPEN, request);
    expect_con_req(REQ_ACCEPT, request);
    expect_con_req(REQ_CLOSE, request);
    expect_con_req(REQ_OPEN, request);
    if (request.addr != lib_addr(F_ADDR_R2)) fail("the last OPEN carries the wrong address");
    expect_no_con_req(20);
    respond(RSP_REJECT);
    expect_prim(PRIM_OPEN_REJECT, 24'd0);
    status_expect_and_clear(ST_OPEN_REJECTED);
  endtask

  // A good address frame of L = 6 is on phy_rx in cycles 0 and 1, and phy_link_up is 0 for 40
  // cycles from cycle 2 + d. The frame was received before the loss, so it leaves xb_rx whole
  // with its OPEN request, and the OPEN is aborted. The answer to it takes turns: an ACCEPT
  // gets a CLOSE request, an INBOUND a REJECT request, a REJECT nothing.
  task automatic protocol_address_link_loss();
    con_req_t request;
    logic [2:0] answer;
    longint first_at;
    string lost;
    lost = "";
    for (int d = 0; d <= 5; d++) begin
      answer = d % 3 == 0 ? RSP_ACCEPT : (d % 3 == 1 ? RSP_INBOUND : RSP_REJECT);
      while (!phy_idle()) @(posedge clk);
      @(negedge clk);
      first_at = cycle + 1;
      phy_send(F_ADDR_R1);
      while (cycle < first_at + 2 + d) @(negedge clk);
      phy_link_up <= 1'b0;
      wait_cycles(40);
      @(negedge clk);
      phy_link_up <= 1'b1;
      wait_rx_done(100);
      wait_cycles(20);
      if (con_reqs.size() == 0) begin
        lost = {lost, $sformatf(" %0d", d)};
        expect_state(2'd0);
        continue;
      end
      expect_con_req(REQ_OPEN, request);
      check_open_fields(request, F_ADDR_R1);
      expect_state(2'd1);
      respond(answer, 2'd0);
      case (answer)
        RSP_ACCEPT: expect_con_req(REQ_CLOSE, request);
        RSP_INBOUND: begin
          expect_con_req(REQ_REJECT, request);
          xb_send(F_ADDR_R0P, 1'b0);
          wait_xb_taken(100);
        end
        default: ;
      endcase
      expect_no_con_req(20);
      expect_no_prim(1);
      expect_state(2'd0);
      reg_expect(REG_STATUS, 32'd0, ~ST_UNEXPECTED);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
    end
    if (lost != "")
      fail($sformatf("a good address frame that ended before a link loss left xb_rx without an OPEN request, at d =%s", lost));
  endtask

  // In CLOSED the partner sends an address frame of L = 6 or 20, a packet every cycle or every
  // second cycle, and an INBOUND for the tile is on xb_con_rsp k cycles after the frame's FIRST
  // packet, from before the frame reaches the tile to after its end. The frame either stays off
  // xb_rx without an OPEN request, or leaves it whole with its OPEN request, which the crossbar
  // drops as the OPEN that lost the collision. In both the tile is IN_PENDING afterwards and
  // completes the inbound connection.
  task automatic protocol_inbound_meets_address();
    con_req_t request;
    prim_seen_t seen;
    logic [31:0] value;
    longint first_at;
    longint response_at;
    int id;
    int index;
    bit open_sent;
    string missed;
    string lost;
    lost = "";
    for (int frame = 0; frame < 2; frame++) begin
      id = frame == 0 ? F_ADDR_R0 : F_ADDR_R1_L20;
      for (int spacing = 1; spacing <= 2; spacing++) begin
        missed = "";
        for (int k = 0; k <= spacing * lib_phy_count(id) + 8; k++) begin
          rx_tolerate_any = 1'b1;
          rx_seen_start(id);
          while (!phy_idle()) @(posedge clk);
          phy_prims_seen.delete();

          @(negedge clk);
          first_at = cycle + 2;
          response_at = first_at + k;
          while (cycle <= response_at) begin
            if (cycle == first_at - 1) line_frame(id, spacing);
            if (cycle == response_at) begin
              xb_con_rsp_valid <= 1'b1;
              xb_con_rsp_kind <= RSP_INBOUND;
              xb_con_rsp_rate <= 2'd0;
            end
            @(negedge clk);
          end
          xb_con_rsp_valid <= 1'b0;
          wait_cycles(spacing * lib_phy_count(id) + 30);

          // the partner's address frame and its OPEN request go together or not at all
          index = rx_seen_find(id);
          open_sent = 1'b0;
          if (con_reqs.size() != 0) begin
            expect_con_req(REQ_OPEN, request);
            open_sent = 1'b1;
            check_open_fields(request, id);
          end
          if (index >= 0 && (!rx_seen[index].whole || rx_seen[index].err))
            fail($sformatf("L = %0d every %0d cycles, INBOUND at k = %0d: the address frame left xb_rx cut short or with err",
                           lib_length(id), spacing, k));
          if (index >= 0 && !open_sent) missed = {missed, $sformatf(" %0d", k)};
          if (index < 0 && open_sent)
            fail($sformatf("L = %0d every %0d cycles, INBOUND at k = %0d: OPEN request for an address frame that never left xb_rx",
                           lib_length(id), spacing, k));
          while (phy_prims_seen.size() != 0) begin
            seen = phy_prims_seen.pop_front();
            if (!(open_sent && seen.code == PRIM_OPEN_REJECT && seen.parameter_value == 24'd1))
              fail($sformatf("L = %0d every %0d cycles, INBOUND at k = %0d: primitive %h(%h) on phy_tx", lib_length(id),
                             spacing, k, seen.code, seen.parameter_value));
          end
          expect_state(2'd2);
          reg_read(REG_STATUS, value);
          if (value != 32'd0)
            fail($sformatf("L = %0d every %0d cycles, INBOUND at k = %0d: STATUS reads %h", lib_length(id), spacing, k, value));
          reg_write(REG_STATUS, 32'hFFFF_FFFF);
          rx_seen_on = 1'b0;
          rx_tolerate_any = 1'b0;

          // the inbound connection goes on
          xb_send(F_ADDR_R0P);
          wait_tx_done(400);
          phy_prim(PRIM_OPEN_ACCEPT);
          partner_open = 1'b1;
          partner_frames = 0;
          partner_rows = 0;
          tile_frames = 0;
          tile_rows = 0;
          phy_prims.push_back(credit_packet(partner_open_frames, partner_open_rows));
          expect_con_req(REQ_ACCEPT, request);
          wait_full_grant();
          expect_state(2'd3, 2'd0, 1'b1);
          close_from_phy();
        end
        if (missed != "") lost = {lost, $sformatf(" (L = %0d every %0d cycles, k =%s)", lib_length(id), spacing, missed)};
      end
    end
    if (lost != "")
      fail($sformatf("INBOUND k cycles after the FIRST of an address frame: the frame left xb_rx without an OPEN request at%s", lost));
  endtask

  // In CLOSED with phy_link_up 0, an INBOUND is on xb_con_rsp in cycle r and acted on in cycle
  // A = r + 1, with its address frame on xb_tx from cycle r + offset. The link comes back in cycle
  // A + k. The tile must send a REJECT request, stay CLOSED and drop the frame, which sets
  // STATUS.unexpected as every frame from xb_tx in CLOSED. Nothing of it may be presented on
  // phy_tx, which is held not ready while the case watches. A tile that presents it is reset
  // afterwards, so that the run goes on.
  task automatic protocol_inbound_link_down();
    con_req_t request;
    logic [31:0] value;
    longint response_at;
    longint presented_at;
    string sent;
    string status_wrong;
    sent = "";
    status_wrong = "";
    for (int k = 1; k <= 6; k++) begin
      for (int offset = 0; offset <= 1; offset++) begin
        while (!phy_idle()) @(posedge clk);
        @(negedge clk);
        phy_link_up <= 1'b0;
        phy_tx_hold = 1'b1;
        wait_cycles(10);

        @(negedge clk);
        response_at = cycle + 2;
        presented_at = -1;
        while (cycle <= response_at + 1 + k + 60) begin
          if (cycle == response_at + offset - 1) xb_send(F_ADDR_R0, 1'b0);
          if (cycle == response_at) begin
            xb_con_rsp_valid <= 1'b1;
            xb_con_rsp_kind <= RSP_INBOUND;
            xb_con_rsp_rate <= 2'd0;
          end else begin
            xb_con_rsp_valid <= 1'b0;
          end
          if (cycle == response_at + 1 + k) phy_link_up <= 1'b1;
          if (phy_tx_valid && presented_at < 0) presented_at = cycle;
          @(negedge clk);
        end

        if (xb_line.size() != 0) fail($sformatf("INBOUND with the link down, k = %0d: the address frame was not taken", k));
        if (presented_at >= 0) begin
          if (presented_at >= response_at + 1 + k)
            sent = {sent, $sformatf(" (k = %0d, sof at offset %0d: in cycle A + %0d with the link up)", k, offset,
                                    presented_at - response_at - 1)};
          else
            sent = {sent, $sformatf(" (k = %0d, sof at offset %0d: in cycle A + %0d with the link down)", k, offset,
                                    presented_at - response_at - 1)};
          apply_reset(4);
          phy_tx_hold = 1'b0;
          wait_cycles(5);
          continue;
        end
        phy_tx_hold = 1'b0;
        expect_con_req(REQ_REJECT, request);
        expect_no_con_req(10);
        expect_no_prim(1);
        expect_state(2'd0);
        reg_read(REG_STATUS, value);
        if (value != ST_UNEXPECTED) status_wrong = {status_wrong, $sformatf(" (k = %0d, sof at offset %0d: %h)", k, offset, value)};
        reg_write(REG_STATUS, 32'hFFFF_FFFF);
      end
    end
    if (sent != "")
      fail($sformatf("INBOUND acted on in cycle A with the link down: its address frame was presented on phy_tx at%s", sent));
    if (status_wrong != "")
      fail($sformatf("INBOUND with the link down: STATUS does not read unexpected alone after the dropped address frame at%s",
                     status_wrong));
  endtask

  // On a 6G connection the crossbar takes nothing on xb_rx for the partner's first five data
  // frames, then one beat in four. The partner sends 20 data frames on its credit, a CLOSE, and
  // in the next packet slot a good address frame of L = 11, which finds the receive rate match
  // full. The tile must answer it: the frame stays off xb_rx without an OPEN request, and
  // OPEN_REJECT (reason 0) alone goes to phy_tx within 200 cycles of the frame's end. The tile
  // stays CLOSED with STATUS.overrun, and once xb_rx has drained the partner's next address
  // frame gets its OPEN request.
  task automatic protocol_full_store_address();
    int lengths [20] = '{98, 7, 208, 216, 200, 25, 56, 6, 85, 15, 10, 1, 11, 52, 5, 77, 5, 208, 4, 128};
    con_req_t request;
    prim_seen_t seen;
    line_item_t item;
    logic [31:0] value;
    longint end_at;
    int first_seq;
    int index;
    bit rejected;
    open_outbound(F_ADDR_R2, 2'd2);
    rx_ready_mode = RX_READY_LOW;
    rx_tolerate_any = 1'b1;
    rx_seen_start(F_ADDR_R2P_L11);
    first_seq = phy_seq;
    foreach (lengths[position]) phy_send(data_frame_of_length(lengths[position]));
    while (!phy_last_index.exists(first_seq + 4)) @(posedge clk);
    rx_ready_mode = RX_READY_QUARTER;

    // CLOSE and the address frame
    while (phy_requests.size() != 0 || phy_line.size() != 0) @(posedge clk);
    @(negedge clk);
    phy_prims_seen.delete();
    item.packet = prim_packet(PRIM_CLOSE, 24'h0);
    item.gap = 1'b0;
    item.seq = -1;
    item.first = 1'b0;
    item.last = 1'b0;
    phy_line.push_back(item);
    line_frame(F_ADDR_R2P_L11);
    partner_close();
    while (phy_line.size() != 0) @(posedge clk);
    end_at = cycle;

    // the answer
    while (!(phy_prims_seen.size() != 0 || cycle >= end_at + 200)) @(posedge clk);
    rejected = 1'b0;
    if (phy_prims_seen.size() != 0) begin
      seen = phy_prims_seen.pop_front();
      if (seen.code == PRIM_OPEN_REJECT && seen.parameter_value == 24'd0) rejected = 1'b1;
      else fail($sformatf("full receive store: primitive %h(%h) on phy_tx for the address frame of L = 11", seen.code,
                          seen.parameter_value));
    end
    expect_state(2'd0);
    reg_read(REG_STATUS, value);
    if ((value & ST_OVERRUN) == 32'd0)
      fail($sformatf("full receive store: STATUS reads %h, the store had room and the address frame of L = 11 was not dropped", value));
    else if (!rejected)
      fail($sformatf("full receive store: the address frame of L = 11 was dropped (STATUS %h) and no OPEN_REJECT reached phy_tx in the 200 cycles after its end",
                     value));

    // nothing more for the dropped frame
    wait_rx_done(20000);
    wait_cycles(100);
    expect_con_req(REQ_CLOSE, request);
    expect_no_con_req(1);
    index = rx_seen_find(F_ADDR_R2P_L11);
    if (index >= 0)
      fail($sformatf("full receive store: the dropped address frame of L = 11 left xb_rx in cycle %0d", rx_seen[index].eof_index));
    expect_no_prim(1);
    expect_state(2'd0);
    reg_read(REG_STATUS, value);
    if ((value & ~(ST_OVERRUN | ST_SPILL)) != 32'd0)
      fail($sformatf("full receive store: STATUS reads %h after the address frame was dropped", value));
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    rx_seen_on = 1'b0;
    rx_tolerate_any = 1'b0;
    rx_ready_mode = RX_READY_ALWAYS;

    // the partner opens again
    phy_send(F_ADDR_R2P_L11);
    wait_rx_done(400);
    wait_cycles(20);
    if (con_reqs.size() == 0) begin
      fail("full receive store: the partner's next address frame of L = 11 left xb_rx without an OPEN request");
      return;
    end
    expect_con_req(REQ_OPEN, request);
    check_open_fields(request, F_ADDR_R2P_L11);
    expect_state(2'd1);
    respond(RSP_ACCEPT, 2'd0);
    expect_prim(PRIM_OPEN_ACCEPT);
    wait_full_grant();
    close_from_phy();
    expect_state(2'd0);
    reg_expect(REG_STATUS, 32'd0);
  endtask

  // RUN: SEQUENCES

  task automatic run_sequences();
    con_req_t request;
    logic [31:0] value;
    start_up();

    // a frame from the phy meets a CLOSE response at offsets around its arrival
    for (int offset = -4; offset <= 4; offset++) begin
      open_outbound(F_ADDR_R0, 2'd0);
      rx_tolerate_any = 1'b1;
      fork
        begin
          wait_cycles(5);
          phy_send(F_SHORT2);
        end
        begin
          wait_cycles(6 + offset);
          close_response();
        end
      join
      expect_prim(PRIM_CLOSE);
      expect_one_close($sformatf("frame at offset %0d", offset), request);
      wait_cycles(20);
      rx_expect.delete();
      rx_held_frames = 0;
      rx_held_rows = 0;
      rx_tolerate_any = 1'b0;
      reg_read(REG_STATUS, value);
      if (value[2] || value[5]) fail($sformatf("STATUS reads %h after a frame met a close at offset %0d", value, offset));
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      open_outbound(F_ADDR_R0, 2'd0);
      close_from_phy();
    end

    // grants due at every frame boundary take one slot between frames
    partner_open_frames = 16;
    partner_open_rows = 256;
    partner_regrant_delay = 2;
    open_outbound(F_ADDR_R0, 2'd0);
    between_max = 0;
    between_measure = 1'b1;
    for (int index = 0; index < 30; index++) xb_send(F_SHORT6);
    for (int index = 0; index < 60; index++) phy_send(F_SHORT2);
    wait_tx_done();
    wait_rx_done();
    between_measure = 1'b0;
    if (between_max > 1) fail($sformatf("%0d primitive packets between two transmit frames", between_max));

    // a CLOSE response during a stalled frame goes first at its end
    xb_send(F_MAX0);
    while (!tx_in_frame) @(posedge clk);
    phy_tx_hold = 1'b1;
    for (int index = 0; index < 6; index++) phy_send(F_SHORT2);
    wait_cycles(10);
    close_response();
    wait_cycles(30);
    phy_tx_hold = 1'b0;
    wait_tx_done();
    expect_prim(PRIM_CLOSE);
    wait_rx_done();
    expect_one_close("stalled frame", request);

    // three primitives wait behind a stalled frame and go in order
    open_outbound(F_ADDR_R0, 2'd0);
    xb_send(F_MAX1);
    while (!tx_in_frame) @(posedge clk);
    phy_tx_hold = 1'b1;
    respond(RSP_CLOSE);
    expect_con_req(REQ_CLOSE, request);
    wait_cycles(10);
    phy_send(F_ADDR_R1);
    expect_con_req(REQ_OPEN, request);
    respond(RSP_REJECT);
    wait_cycles(10);
    phy_send(F_ADDR_R2);
    expect_con_req(REQ_OPEN, request);
    respond(RSP_ACCEPT, 2'd2);
    wait_cycles(10);
    partner_close();
    phy_tx_hold = 1'b0;
    wait_tx_done();
    expect_prim(PRIM_CLOSE);
    expect_prim(PRIM_OPEN_REJECT, 24'd0);
    expect_prim(PRIM_OPEN_ACCEPT);
    wait_full_grant();
    expect_state(2'd3, 2'd2, 1'b0);
    status_expect_and_clear(ST_OPEN_REJECTED);
    close_from_phy();

    // five primitives behind a stalled frame, the fifth dropped
    open_outbound(F_ADDR_R0, 2'd0);
    xb_send(F_MAX2);
    while (!tx_in_frame) @(posedge clk);
    phy_tx_hold = 1'b1;
    respond(RSP_CLOSE);
    expect_con_req(REQ_CLOSE, request);
    wait_cycles(10);
    phy_send(F_ADDR_R1);
    expect_con_req(REQ_OPEN, request);
    respond(RSP_REJECT);
    wait_cycles(10);
    phy_send(F_ADDR_R2);
    expect_con_req(REQ_OPEN, request);
    respond(RSP_ACCEPT, 2'd0);
    wait_cycles(10);
    respond(RSP_CLOSE);
    expect_con_req(REQ_CLOSE, request);
    wait_cycles(10);
    reg_expect(REG_STATUS, ST_OPEN_REJECTED);
    phy_send(F_ADDR_R1);
    expect_con_req(REQ_OPEN, request);
    respond(RSP_REJECT);
    wait_cycles(10);
    reg_expect(REG_STATUS, ST_OPEN_REJECTED | ST_UNEXPECTED);
    reg_write(REG_STATUS, ST_UNEXPECTED);
    reg_expect(REG_STATUS, ST_OPEN_REJECTED);
    reg_write(REG_STATUS, ST_OPEN_REJECTED);
    reg_expect(REG_STATUS, 32'd0);
    if (phy_prims_seen.size() != 0) fail("a primitive passed while phy_tx_ready was held low");
    partner_close();
    phy_tx_hold = 1'b0;
    wait_tx_done();
    wait_cycles(40);
    expect_prim_order('{PRIM_CLOSE, PRIM_OPEN_REJECT, PRIM_OPEN_ACCEPT, PRIM_CLOSE});
    expect_no_con_req(1);
    expect_state(2'd0);
    reg_expect(REG_STATUS, 32'd0);

    // a request joins the queue while the arbiter starts taking the ones held before it
    for (int offset = -2; offset <= 6; offset++) begin
      open_outbound(F_ADDR_R0, 2'd0);
      con_ready_hold(1'b1);
      phy_prim(PRIM_CLOSE);
      partner_close();
      wait_cycles(20);
      phy_send(F_ADDR_R1);
      wait_rx_done();
      wait_cycles(10);
      respond(RSP_INBOUND, 2'd0);
      expect_prim(PRIM_OPEN_REJECT, 24'd1);
      xb_send(F_ADDR_R0);
      wait_tx_done(400);
      wait_cycles(10);
      fork
        begin
          wait_cycles(4);
          con_ready_hold(1'b0);
        end
        begin
          wait_cycles(4 + offset);
          phy_prim(PRIM_OPEN_ACCEPT);
          partner_open = 1'b1;
        end
      join
      expect_con_req(REQ_CLOSE, request);
      expect_con_req(REQ_OPEN, request);
      if (request.addr != lib_addr(F_ADDR_R1)) fail($sformatf("the held OPEN carries address %h", request.addr));
      expect_con_req(REQ_ACCEPT, request);
      expect_no_con_req(10);
      wait_full_grant();
      close_from_phy();
    end
  endtask

  // Exactly these primitives, each with parameter 0, and nothing else on phy_tx.
  task automatic expect_prim_order(input logic [7:0] codes [4]);
    string seen;
    bit wrong;
    seen = "";
    foreach (phy_prims_seen[index]) seen = {seen, $sformatf(" %h(%h)", phy_prims_seen[index].code, phy_prims_seen[index].parameter_value)};
    wrong = phy_prims_seen.size() != 4;
    foreach (phy_prims_seen[index])
      if (index < 4 && (phy_prims_seen[index].code != codes[index] || phy_prims_seen[index].parameter_value != '0))
        wrong = 1'b1;
    if (wrong) fail($sformatf("primitives on phy_tx:%s", seen));
    phy_prims_seen.delete();
  endtask

  // The link is not taken down while a frame is on the line.
  longint link_down_index = 0;

  task automatic link_down_pulse();
    while (phy_line.size() != 0) @(posedge clk);
    phy_link_up <= 1'b0;
    link_down_index = cycle + 1;
    wait_cycles(6);
    phy_link_up <= 1'b1;
    wait_cycles(2);
  endtask

  // A primitive from the phy on phy_rx in some cycle t, and a response on xb_con_rsp in cycle
  // t + offset.
  task automatic meet_at(input logic [7:0] code, input logic [2:0] kind, input logic [1:0] rate,
                         input int offset);
    while (!(phy_line.size() == 0 && phy_prims.size() == 0)) @(posedge clk);
    @(negedge clk);
    meet_code = code;
    meet_kind = kind;
    meet_rate = rate;
    meet_phy_due = cycle + 4;
    meet_response_due = meet_phy_due + offset;
    meet = 1'b1;
    while (meet) @(posedge clk);
  endtask

  task automatic con_ready_hold(input bit hold);
    con_hold = hold;
  endtask

  // RUN: CONNECTION BOUNDARIES

  function automatic logic [31:0] lib_dword(int id, int index);
    logic [135:0] beat;
    beat = lib_beat(id, index / 4);
    return beat[32 * (index % 4) +: 32];
  endfunction

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [31:0] dword);
    logic feedback;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = crc[31] ^ dword[bit_index];
      crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
    end
    return crc;
  endfunction

  // Keystream word of dword position p of a frame, the start dword being p = 0.
  function automatic logic [31:0] keystream_word(int position);
    logic [15:0] state;
    logic [31:0] word;
    state = 16'hFFFF;
    for (int step = 0; step < 32 * position; step++)
      state = {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      word[bit_index] = state[15];
      state = {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};
    end
    return word;
  endfunction

  // The bench's CRC and keystream must give the library's own CRC packet.
  task automatic check_frame_arithmetic();
    logic [31:0] crc;
    logic [31:0] expected;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index <= 262; index++) crc = crc_step(crc, lib_dword(F_MAX0, index));
    expected = lib_packet(F_MAX0, 65)[127:96];
    if ((~crc ^ keystream_word(263)) != expected)
      fail($sformatf("bench CRC gives %h for case %0d, the library %h", ~crc ^ keystream_word(263), F_MAX0, expected));
  endtask

  // The first beats of a library frame, the last of them with eof and err. The phy must see the
  // same packets, then the CRC dword alone in one more packet, uncomplemented because of err.
  task automatic xb_send_cut(input int id, input int beats);
    xb_item_t item;
    tx_expect_t expected;
    logic [31:0] crc;
    logic [129:0] packet;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < 4 * beats; index++) crc = crc_step(crc, lib_dword(id, index));
    tx_custom_packets.delete();
    for (int position = 0; position < beats; position++) begin
      item.beat = lib_beat(id, position);
      if (position == beats - 1) begin
        item.beat[135:134] = 2'b11;
        item.beat[129:128] = 2'd0;
      end
      item.seq = xb_seq;
      item.gap_after = 0;
      xb_line.push_back(item);
      tx_custom_packets.push_back(lib_packet(id, position));
    end
    packet = '0;
    packet[129:128] = TYPE_FRAME;
    packet[31:0] = crc ^ keystream_word(4 * beats);
    tx_custom_packets.push_back(packet);
    expected.id = id;
    expected.seq = xb_seq;
    expected.data_frame = 1'b1;
    expected.custom = 1'b1;
    tx_expect.push_back(expected);
    xb_seq++;
  endtask

  task automatic wait_xb_taken(input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!(xb_line.size() == 0 || cycle >= deadline)) @(posedge clk);
    if (xb_line.size() != 0) fail($sformatf("xb_tx took no more beats, %0d left", xb_line.size()));
  endtask

  task automatic check_open_fields(input con_req_t request, input int address_id);
    if (request.kind != REQ_OPEN || request.addr != lib_addr(address_id) ||
        request.rate != lib_addr_word(address_id)[1:0] || request.persist != lib_addr_word(address_id)[2] ||
        request.awt != lib_addr_word(address_id)[31:16])
      fail($sformatf("request kind %0d addr %h rate %0d persist %0d awt %h is not the OPEN of case %0d",
                     request.kind, request.addr, request.rate, request.persist, request.awt, address_id));
  endtask

  // Three full frames wait in the receive rate match while the connection ends, and the phy
  // opens again at once. Endings: 0 CLOSE from the phy, 1 link loss, 2 idle timer.
  task automatic boundary_receive_order();
    con_req_t close_request;
    con_req_t open_request;
    int last_seq;
    int next_address;
    string ending_name;
    open_outbound(F_ADDR_R2, 2'd2);
    for (int ending = 0; ending < 3; ending++) begin
      ending_name = ending == 0 ? "phy CLOSE" : (ending == 1 ? "link loss" : "idle timer");
      next_address = ending == 1 ? F_ADDR_R2P : F_ADDR_R2;
      if (ending == 2) reg_write(REG_IDLE_LIMIT, 32'd4);

      // frames held
      rx_ready_mode = RX_READY_LOW;
      while (phy_requests.size() != 0) @(posedge clk);
      last_seq = phy_seq + 2;
      for (int index = 0; index < 3; index++) phy_send(F_MAX0 + (3 * ending + index) % 8);
      while (phy_requests.size() != 0 || phy_line.size() != 0) @(posedge clk);
      wait_cycles(10);

      // end of connection, then the new OPEN
      case (ending)
        0: begin
          phy_prim(PRIM_CLOSE);
          partner_close();
        end
        1: begin
          link_down_pulse();
          partner_close();
        end
        default: begin
          ticks(4);
          expect_prim(PRIM_CLOSE, 24'd0, 40);
        end
      endcase
      phy_send(next_address);
      wait_cycles(150);
      if (con_reqs.size() != 0 || xb_con_req_valid)
        fail($sformatf("%s: request kind %0d on xb_con_req while three frames wait in the receive rate match",
                       ending_name, con_reqs.size() != 0 ? con_reqs[0].kind : xb_con_req_kind));
      expect_state(2'd1);

      // drain at a quarter rate
      rx_ready_mode = RX_READY_QUARTER;
      wait_rx_done(4000);
      expect_con_req(REQ_CLOSE, close_request);
      expect_con_req(REQ_OPEN, open_request);
      check_open_fields(open_request, next_address);
      if (!rx_eof_seen.exists(last_seq))
        fail($sformatf("%s: the third held frame never left on xb_rx", ending_name));
      else if (close_request.shown <= rx_eof_seen[last_seq])
        fail($sformatf("%s: CLOSE request on xb_con_req in cycle %0d, the third held frame's eof taken on xb_rx in cycle %0d",
                       ending_name, close_request.shown, rx_eof_seen[last_seq]));
      if (open_request.shown <= close_request.shown)
        fail($sformatf("%s: OPEN request in cycle %0d, CLOSE request in cycle %0d", ending_name,
                       open_request.shown, close_request.shown));

      rx_ready_mode = RX_READY_ALWAYS;
      respond(RSP_ACCEPT, 2'd2);
      expect_prim(PRIM_OPEN_ACCEPT);
      wait_full_grant();
      expect_state(2'd3, 2'd2, ending == 1);
    end
    reg_write(REG_IDLE_LIMIT, 32'd100);
    reg_expect(REG_STATUS, 32'd0, ~ST_SPILL);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    close_from_crossbar();
  endtask

  // The CLOSE response follows three frames that the phy takes slowly, or that wait for
  // credit.
  task automatic boundary_close_response_wait();
    con_req_t request;
    int last_seq;
    int frames_before;

    // phy_tx_ready low, and an inbound connection announced during the wait
    open_outbound(F_ADDR_R2, 2'd2);
    phy_tx_hold = 1'b1;
    last_seq = xb_seq + 2;
    for (int index = 0; index < 3; index++) xb_send(F_MAX4 + index);
    wait_xb_taken(2000);
    close_response();
    wait_cycles(20);
    expect_state(2'd3, 2'd2, 1'b0);
    respond(RSP_INBOUND, 2'd0);
    expect_con_req(REQ_REJECT, request);
    xb_send(F_ADDR_R0, 1'b0);
    wait_xb_taken(400);
    wait_cycles(20);
    expect_state(2'd3, 2'd2, 1'b0);
    if (phy_prims_seen.size() != 0) fail("primitive on phy_tx while phy_tx_ready was held low");
    if (con_reqs.size() != 0 || xb_con_req_valid) fail("CLOSE request while phy_tx_ready holds the transmit frames");
    phy_tx_hold = 1'b0;
    phy_tx_random = 1'b1;
    wait_tx_done(4000);
    wait_prim_close(last_seq, "phy_tx_ready slow");
    phy_tx_random = 1'b0;
    expect_one_close("phy_tx_ready slow", request);
    expect_no_prim(30);
    expect_state(2'd0);
    status_expect_and_clear(ST_UNEXPECTED);

    // no credit until the partner grants after the CLOSE response
    partner_open_frames = 0;
    partner_open_rows = 0;
    partner_regrant = 1'b0;
    open_outbound(F_ADDR_R2, 2'd2);
    frames_before = tx_frames_out;
    last_seq = xb_seq + 2;
    for (int index = 0; index < 3; index++) xb_send(F_MAX1 + index);
    wait_xb_taken(2000);
    close_response();
    wait_cycles(40);
    expect_state(2'd3, 2'd2, 1'b0);
    if (phy_prims_seen.size() != 0 || tx_frames_out != frames_before)
      fail("primitive or frame on phy_tx before any transmit credit");
    if (con_reqs.size() != 0 || xb_con_req_valid) fail("CLOSE request before any transmit credit");
    phy_prims.push_back(credit_packet(3, 198));
    wait_tx_done(2000);
    wait_prim_close(last_seq, "credit late");
    expect_one_close("credit late", request);
    expect_no_prim(30);
    expect_state(2'd0);
    status_expect_and_clear(32'd0);
    partner_open_frames = 8;
    partner_open_rows = 256;
    partner_regrant = 1'b1;
  endtask

  task automatic wait_prim_close(input int last_seq, input string label);
    longint deadline;
    prim_seen_t seen;
    deadline = cycle + 400;
    while (!(phy_prims_seen.size() != 0 || cycle >= deadline)) @(posedge clk);
    if (phy_prims_seen.size() == 0) begin
      fail($sformatf("%s: no CLOSE on phy_tx after the CLOSE response", label));
      return;
    end
    seen = phy_prims_seen.pop_front();
    if (seen.code != PRIM_CLOSE)
      fail($sformatf("%s: primitive %h on phy_tx, expected CLOSE", label, seen.code));
    else if (!tx_last_index.exists(last_seq) || seen.index <= tx_last_index[last_seq])
      fail($sformatf("%s: CLOSE on phy_tx in cycle %0d, before the third frame ended there", label, seen.index));
  endtask

  // Frames of a closed connection still wait for credit toward the phy when the next
  // connection starts, inbound and then outbound.
  task automatic boundary_stale_frames();
    con_req_t request;
    int frames_before;
    for (int direction = 0; direction < 2; direction++) begin
      partner_open_frames = 0;
      partner_open_rows = 0;
      partner_regrant = 1'b0;
      open_outbound(F_ADDR_R2, 2'd2);
      frames_before = tx_frames_out;
      xb_send(F_MAX0, 1'b0);
      xb_send(F_SHORT5, 1'b0);
      xb_send(F_MAX1, 1'b0);
      wait_xb_taken(2000);
      wait_cycles(20);
      close_from_phy();
      partner_open_frames = 8;
      partner_open_rows = 256;
      partner_regrant = 1'b1;

      if (direction == 0) begin
        respond(RSP_INBOUND, 2'd0);
        xb_send(F_ADDR_R0);
        wait_tx_done(2000);
        phy_prim(PRIM_OPEN_ACCEPT);
        partner_open = 1'b1;
        partner_frames = 0;
        partner_rows = 0;
        tile_frames = 0;
        tile_rows = 0;
        phy_prims.push_back(credit_packet(partner_open_frames, partner_open_rows));
        expect_con_req(REQ_ACCEPT, request);
        wait_full_grant();
        xb_send(F_SHORT6);
        xb_send(F_MAX2);
      end else begin
        phy_send(F_ADDR_R2);
        expect_con_req(REQ_OPEN, request);
        respond(RSP_ACCEPT, 2'd2);
        xb_send(F_SHORT6);
        xb_send(F_MAX3);
        expect_prim(PRIM_OPEN_ACCEPT);
        wait_full_grant();
      end
      wait_tx_done(4000);
      if (tx_frames_out - frames_before != (direction == 0 ? 3 : 2))
        fail($sformatf("%0d frames on phy_tx for the new connection", tx_frames_out - frames_before));
      status_expect_and_clear(ST_UNEXPECTED);
      close_from_phy();
    end
  endtask

  // A grant of 3 that crosses the idle CLOSE never counts in the next connection.
  task automatic boundary_credits_across_close();
    con_req_t request;
    logic [31:0] value;
    int frames_before;
    partner_open_frames = 5;
    partner_open_rows = 256;
    partner_regrant = 1'b0;
    open_outbound(F_ADDR_R0P, 2'd0);
    reg_read(REG_CONN_STATE, value);
    if (value[13:8] != 6'd5 || value[25:16] != 10'd256)
      fail($sformatf("CONN_STATE shows %0d frame and %0d row credits, granted 5 and 256", value[13:8], value[25:16]));
    reg_write(REG_IDLE_LIMIT, 32'd2);
    ticks(2);
    expect_prim(PRIM_CLOSE, 24'd0, 40);
    phy_prims.push_back(credit_packet(3, 30));
    expect_con_req(REQ_CLOSE, request);
    wait_cycles(20);
    reg_expect(REG_CONN_STATE, 32'd0);
    reg_write(REG_IDLE_LIMIT, 32'd100);

    partner_open_frames = 8;
    open_outbound(F_ADDR_R0, 2'd0);
    frames_before = tx_frames_out;
    for (int index = 0; index < 12; index++) xb_send(F_SHORT1);
    wait_cycles(200);
    if (tx_frames_out - frames_before != 8)
      fail($sformatf("%0d short frames started toward the phy on a grant of 8 frames", tx_frames_out - frames_before));
    reg_read(REG_CONN_STATE, value);
    if (value[13:8] != 6'd0 || value[25:16] != 10'd248)
      fail($sformatf("CONN_STATE shows %0d frame and %0d row credits after 8 frames, expected 0 and 248",
                     value[13:8], value[25:16]));
    phy_prims.push_back(credit_packet(4, 0));
    wait_tx_done(400);
    close_from_crossbar();
    partner_regrant = 1'b1;
  endtask

  // Frames of L = 3, 7 and 11 end with their CRC alone in a packet, and take
  // rows(L) = 1, 2 and 3.
  task automatic boundary_row_credits();
    logic [31:0] value;
    longint granted_before;
    longint spent_before;
    int frames_before;
    int id;

    // receive, with the partner spending rows(L) a frame
    open_outbound(F_ADDR_R0P, 2'd0);
    reg_write(REG_IDLE_LIMIT, 32'd0);
    granted_before = partner_rows_granted;
    spent_before = partner_rows_spent;
    phy_row_waits = 0;
    phy_credit_waits = 0;
    for (int index = 0; index < 300; index++) begin
      id = (index % 10 == 3) ? F_SHORT3 : ((index % 10 == 7) ? F_SHORT11 : F_SHORT7);
      phy_send(id);
    end
    wait_rx_done(20000);
    wait_full_grant();
    $display("boundaries: 300 short frames received, %0d rows spent, %0d rows granted back, %0d cycles waiting for credit",
             partner_rows_spent - spent_before, partner_rows_granted - granted_before, phy_credit_waits);
    if (phy_row_waits != 0) fail($sformatf("the partner waited %0d cycles for row credit with a frame credit in hand", phy_row_waits));
    if (partner_rows_granted - granted_before != partner_rows_spent - spent_before)
      fail($sformatf("%0d rows granted back for %0d rows spent", partner_rows_granted - granted_before,
                     partner_rows_spent - spent_before));
    reg_expect(REG_STATUS, 32'd0);
    reg_write(REG_IDLE_LIMIT, 32'd100);
    close_from_phy();

    // transmit, against grants that the bench sets
    partner_open_frames = 0;
    partner_open_rows = 0;
    partner_regrant = 1'b0;
    open_outbound(F_ADDR_R0, 2'd0);
    frames_before = tx_frames_out;
    phy_prims.push_back(credit_packet(1, 1));
    xb_send(F_SHORT7);
    wait_cycles(80);
    if (tx_frames_out != frames_before) fail("an L = 7 frame started toward the phy with 1 row credit");
    phy_prims.push_back(credit_packet(0, 1));
    wait_tx_done(300);
    phy_prims.push_back(credit_packet(3, 7));
    for (int index = 0; index < 3; index++) xb_send(F_SHORT7);
    wait_tx_done(400);
    reg_read(REG_CONN_STATE, value);
    if (value[13:8] != 6'd0 || value[25:16] != 10'd1)
      fail($sformatf("CONN_STATE shows %0d frame and %0d row credits after three L = 7 frames on 3 and 7, expected 0 and 1",
                     value[13:8], value[25:16]));
    close_from_crossbar();
    partner_open_frames = 8;
    partner_open_rows = 256;
    partner_regrant = 1'b1;
  endtask

  // Frames that end before their length, on xb_tx with err and on phy_rx by link loss.
  task automatic boundary_cut_frames();
    con_req_t request;
    int seq;

    // transmit
    open_outbound(F_ADDR_R0, 2'd0);
    xb_send_cut(F_MAX3, 30);
    wait_tx_done(600);
    xb_send(F_SHORT5);
    phy_send(F_SHORT6);
    wait_tx_done(400);
    wait_rx_done();
    wait_full_grant();
    reg_expect(REG_STATUS, 32'd0);
    close_from_crossbar();

    // receive
    open_outbound(F_ADDR_R0, 2'd0);
    seq = phy_seq;
    phy_send(F_MAX4, -1, '0, 1'b0, 1'b0, 30);
    while (phy_requests.size() != 0 || phy_line.size() != 0) @(posedge clk);
    @(posedge clk);
    link_down_pulse();
    partner_close();
    expect_con_req(REQ_CLOSE, request);
    wait_rx_done(200);
    if (!rx_eof_seen.exists(seq)) begin
      fail("the frame cut by link loss never ended on xb_rx");
    end else begin
      if (rx_eof_seen[seq] > link_down_index + 9)
        fail($sformatf("frame cut by link loss in cycle %0d ended on xb_rx in cycle %0d", link_down_index, rx_eof_seen[seq]));
      if (request.shown <= rx_eof_seen[seq])
        fail($sformatf("CLOSE request in cycle %0d, the cut frame's eof in cycle %0d", request.shown, rx_eof_seen[seq]));
    end
    reg_expect(REG_STATUS, 32'd0);
    expect_state(2'd0);
  endtask

  // A gap of 100 cycles inside a frame on xb_tx, while grants are due toward the phy.
  task automatic boundary_transmit_gap();
    open_outbound(F_ADDR_R0, 2'd0);
    xb_send(F_MAX5);
    xb_line[xb_line.size() - lib_xb_count(F_MAX5) + 19].gap_after = 100;
    tx_gap_cycles = 0;
    while (!tx_in_frame) @(posedge clk);
    for (int index = 0; index < 4; index++) phy_send(F_SHORT2);
    wait_tx_done(600);
    wait_rx_done();
    wait_full_grant();
    if (tx_gap_cycles < 90)
      fail($sformatf("%0d cycles without valid inside the frame on phy_tx, the crossbar left 100", tx_gap_cycles));
    reg_expect(REG_STATUS, 32'd0);
    close_from_phy();
  endtask

  // Five requests wait behind a data frame held on xb_rx: the old connection's CLOSE, an OPEN
  // that loses a collision, the inbound connection's ACCEPT, its CLOSE and a new OPEN. The
  // drain starts at offsets around the fifth request, which meets the first leaving the queue.
  task automatic boundary_request_queue();
    con_req_t request;
    logic [31:0] value;
    int frame_seq;
    int open_seq;
    string lost;
    lost = "";
    for (int offset = -8; offset <= 8; offset++) begin
      open_outbound(F_ADDR_R0, 2'd0);
      rx_ready_mode = RX_READY_LOW;
      frame_seq = phy_seq;
      phy_send(F_SHORT6);
      wait_cycles(20);
      phy_prim(PRIM_CLOSE);
      partner_close();
      wait_cycles(20);
      phy_send(F_ADDR_R1);
      wait_cycles(30);
      respond(RSP_INBOUND, 2'd0);
      expect_prim(PRIM_OPEN_REJECT, 24'd1);
      xb_send(F_ADDR_R0P);
      wait_tx_done(400);
      phy_prim(PRIM_OPEN_ACCEPT);
      partner_open = 1'b1;
      partner_frames = 0;
      partner_rows = 0;
      expect_no_grant(30);
      phy_prim(PRIM_CLOSE);
      partner_close();
      wait_cycles(20);
      while (phy_line.size() != 0 || phy_prims.size() != 0) @(posedge clk);
      open_seq = phy_seq;
      fork
        phy_send(F_ADDR_R2);
        begin
          wait_cycles(8 + offset);
          rx_ready_mode = RX_READY_ALWAYS;
        end
      join
      wait_rx_done();
      expect_con_req(REQ_CLOSE, request);
      if (!rx_eof_seen.exists(frame_seq) || request.shown <= rx_eof_seen[frame_seq])
        fail($sformatf("offset %0d: CLOSE request in cycle %0d, before the held frame's eof", offset, request.shown));
      expect_con_req(REQ_OPEN, request);
      check_open_fields(request, F_ADDR_R1);
      expect_con_req(REQ_ACCEPT, request);
      expect_con_req(REQ_CLOSE, request);
      wait_cycles(20);
      reg_read(REG_STATUS, value);
      if (con_reqs.size() == 0) begin
        lost = {lost, $sformatf(" %0d (address frame ended on phy_rx in cycle %0d, STATUS %h)", offset,
                                phy_last_index[open_seq], value)};
      end else begin
        request = con_reqs.pop_front();
        check_open_fields(request, F_ADDR_R2);
        if ((value & ~ST_SPILL) != 32'd0) fail($sformatf("offset %0d: STATUS reads %h after five requests waited", offset, value));
      end
      expect_no_con_req(1);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      respond(RSP_ACCEPT, 2'd0);
      expect_prim(PRIM_OPEN_ACCEPT);
      wait_full_grant();
      close_from_phy();
    end
    if (lost != "")
      fail($sformatf("the fifth request, the OPEN of case %0d, never reached xb_con_req while four requests waited behind the held frame, at drain offsets%s",
                     F_ADDR_R2, lost));
  endtask

  // Twelve and then fifteen short frames wait in the receive rate match when the connection
  // ends, so a request waits for more than eight frames. Endings: 0 CLOSE from the phy, 1 link loss.
  task automatic boundary_many_frames_held();
    con_req_t close_request;
    con_req_t open_request;
    int held;
    int first_seq;
    int last_seq;
    int leaving;
    string ending_name;
    open_outbound(F_ADDR_R2, 2'd2);
    for (int ending = 0; ending < 2; ending++) begin
      ending_name = ending == 0 ? "phy CLOSE" : "link loss";
      held = ending == 0 ? 12 : 15;

      // frames held
      rx_ready_mode = RX_READY_LOW;
      first_seq = phy_seq;
      last_seq = phy_seq + held - 1;
      for (int index = 0; index < held; index++) phy_send(F_SHORT1 + index % 12);
      while (phy_requests.size() != 0 || phy_line.size() != 0) @(posedge clk);
      wait_cycles(10);

      // end of connection, then the new OPEN
      if (ending == 0) phy_prim(PRIM_CLOSE);
      else link_down_pulse();
      partner_close();
      phy_send(F_ADDR_R2);
      wait_cycles(100);
      if (con_reqs.size() != 0 || xb_con_req_valid)
        fail($sformatf("%s: request on xb_con_req while %0d frames wait in the receive rate match",
                       ending_name, held));

      // drain at a quarter rate
      rx_ready_mode = RX_READY_QUARTER;
      wait_rx_done(2000);
      expect_con_req(REQ_CLOSE, close_request);
      expect_con_req(REQ_OPEN, open_request);
      check_open_fields(open_request, F_ADDR_R2);
      if (!rx_eof_seen.exists(last_seq)) begin
        fail($sformatf("%s: the last of %0d held frames never left on xb_rx", ending_name, held));
      end else if (close_request.shown <= rx_eof_seen[last_seq]) begin
        leaving = 0;
        for (int seq = first_seq; seq <= last_seq; seq++)
          if (rx_eof_seen.exists(seq) && rx_eof_seen[seq] < close_request.shown) leaving++;
        fail($sformatf("%s: CLOSE request on xb_con_req in cycle %0d after %0d of %0d held frames, the last frame's eof taken on xb_rx in cycle %0d",
                       ending_name, close_request.shown, leaving, held, rx_eof_seen[last_seq]));
      end
      if (open_request.shown <= close_request.shown)
        fail($sformatf("%s: OPEN request in cycle %0d, CLOSE request in cycle %0d", ending_name,
                       open_request.shown, close_request.shown));

      rx_ready_mode = RX_READY_ALWAYS;
      respond(RSP_ACCEPT, 2'd2);
      expect_prim(PRIM_OPEN_ACCEPT);
      wait_full_grant();
      expect_state(2'd3, 2'd2, 1'b0);
    end
    reg_expect(REG_STATUS, 32'd0, ~ST_SPILL);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    close_from_crossbar();
  endtask

  // The phy's OPEN_ACCEPT, queued at a falling edge, becomes an ACCEPT request on an idle port
  // some cycles later. The queue-refill case times its sixth request from this latency.
  task automatic accept_latency(output int latency);
    con_req_t request;
    longint sent;
    respond(RSP_INBOUND, 2'd0);
    wait_cycles(2);
    xb_send(F_ADDR_R0P);
    wait_tx_done(400);
    wait_cycles(10);
    @(negedge clk);
    sent = cycle;
    phy_prim(PRIM_OPEN_ACCEPT);
    partner_open = 1'b1;
    partner_frames = 0;
    partner_rows = 0;
    expect_con_req(REQ_ACCEPT, request);
    latency = int'(request.shown - sent);
    wait_full_grant();
  endtask

  // Five requests wait while the arbiter is busy: the old connection's CLOSE, an OPEN that
  // loses a collision, the inbound connection's ACCEPT, its CLOSE and a new OPEN. The new OPEN
  // loses a second collision, and the phy's OPEN_ACCEPT pushes a sixth request 1 + offset cycles
  // after the arbiter takes the first. At offset 0 the queue still holds four while the port
  // register is empty and loads from it. The push never comes in the cycle of the take, when six
  // would be outstanding.
  task automatic boundary_queue_refill();
    con_req_t request;
    logic [31:0] value;
    int latency;
    longint start;
    longint release_at;
    longint accept_at;
    longint take;
    string lost;
    lost = "";
    accept_latency(latency);
    $display("boundaries: OPEN_ACCEPT to ACCEPT request on an idle port in %0d cycles", latency);
    for (int offset = 0; offset <= 4; offset++) begin
      con_ready_hold(1'b1);

      // five requests held
      phy_prim(PRIM_CLOSE);
      partner_close();
      wait_cycles(20);
      phy_send(F_ADDR_R1);
      wait_rx_done();
      wait_cycles(10);
      respond(RSP_INBOUND, 2'd0);
      expect_prim(PRIM_OPEN_REJECT, 24'd1);
      xb_send(F_ADDR_R0P);
      wait_tx_done(400);
      phy_prim(PRIM_OPEN_ACCEPT);
      partner_open = 1'b1;
      partner_frames = 0;
      partner_rows = 0;
      expect_no_grant(20);
      phy_prim(PRIM_CLOSE);
      partner_close();
      wait_cycles(20);
      phy_send(F_ADDR_R2);
      wait_rx_done();
      wait_cycles(10);
      if (con_reqs.size() != 0) fail($sformatf("offset %0d: a request was taken while the arbiter held them", offset));

      // second collision, then the release and the sixth request
      respond(RSP_INBOUND, 2'd0);
      expect_prim(PRIM_OPEN_REJECT, 24'd1);
      xb_send(F_ADDR_R0);
      wait_tx_done(400);
      wait_cycles(10);
      @(negedge clk);
      start = cycle;
      release_at = start + 20;
      accept_at = release_at + 3 + offset - latency;
      if (accept_at <= start) fail($sformatf("OPEN_ACCEPT latency of %0d cycles leaves no room before the release", latency));
      while (cycle <= release_at || cycle <= accept_at) begin
        if (cycle == accept_at) begin
          phy_prim(PRIM_OPEN_ACCEPT);
          partner_open = 1'b1;
          partner_frames = 0;
          partner_rows = 0;
        end
        if (cycle == release_at) con_ready_hold(1'b0);
        @(negedge clk);
      end

      // all six in order
      expect_con_req(REQ_CLOSE, request);
      take = request.index;
      if (take != release_at + 1)
        fail($sformatf("offset %0d: the first held request was taken in cycle %0d, planned for %0d", offset, take, release_at + 1));
      expect_con_req(REQ_OPEN, request);
      check_open_fields(request, F_ADDR_R1);
      expect_con_req(REQ_ACCEPT, request);
      expect_con_req(REQ_CLOSE, request);
      expect_con_req(REQ_OPEN, request);
      check_open_fields(request, F_ADDR_R2);
      wait_cycles(20);
      reg_read(REG_STATUS, value);
      if (con_reqs.size() == 0) begin
        lost = {lost, $sformatf(" %0d (STATUS %h)", offset, value)};
      end else begin
        request = con_reqs.pop_front();
        if (request.kind != REQ_ACCEPT) fail($sformatf("offset %0d: sixth request of kind %0d, expected ACCEPT", offset, request.kind));
        if (value != 32'd0) fail($sformatf("offset %0d: STATUS reads %h after six requests", offset, value));
      end
      expect_no_con_req(1);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      wait_full_grant();
      expect_state(2'd3);
    end
    close_from_phy();
    if (lost != "")
      fail($sformatf("the ACCEPT request pushed while four requests filled the queue and the port register was empty never reached xb_con_req, at offsets%s",
                     lost));
  endtask

  // A CLOSE response meets three full frames held in each rate match. Round 0 drains the
  // transmit path first and round 1 the receive path. The CLOSE primitive follows the last
  // transmit frame, and the one CLOSE request follows the last receive frame's eof. The phy's
  // CLOSE that crosses the tile's own must change nothing.
  task automatic boundary_close_both_paths();
    con_req_t request;
    int rx_first_seq;
    int rx_last_seq;
    int tx_last_seq;
    int leaving;
    string label;
    for (int round = 0; round < 2; round++) begin
      label = round == 0 ? "transmit drained first" : "receive drained first";
      open_outbound(F_ADDR_R2, 2'd2);

      // frames held both ways
      rx_ready_mode = RX_READY_LOW;
      phy_tx_hold = 1'b1;
      rx_first_seq = phy_seq;
      rx_last_seq = phy_seq + 2;
      for (int index = 0; index < 3; index++) phy_send(F_MAX0 + (index + 3 * round) % 8);
      tx_last_seq = xb_seq + 2;
      for (int index = 0; index < 3; index++) xb_send(F_MAX3 + (index + 3 * round) % 5);
      while (phy_requests.size() != 0 || phy_line.size() != 0) @(posedge clk);
      wait_xb_taken(2000);
      wait_cycles(10);

      close_response();
      wait_cycles(30);
      expect_state(2'd3, 2'd2, 1'b0);
      if (phy_prims_seen.size() != 0 || con_reqs.size() != 0 || xb_con_req_valid)
        fail($sformatf("%s: primitive or request while both paths are held", label));

      // first path drains
      if (round == 0) begin
        phy_tx_random = 1'b1;
        phy_tx_hold = 1'b0;
        wait_tx_done(4000);
        wait_prim_close(tx_last_seq, label);
        phy_prim(PRIM_CLOSE);
        wait_cycles(100);
        if (con_reqs.size() != 0 || xb_con_req_valid)
          fail($sformatf("%s: request on xb_con_req while three frames wait in the receive rate match", label));
        expect_state(2'd0);
      end else begin
        rx_ready_mode = RX_READY_QUARTER;
        wait_rx_done(4000);
        wait_cycles(50);
        if (phy_prims_seen.size() != 0 || con_reqs.size() != 0 || xb_con_req_valid)
          fail($sformatf("%s: primitive or request while phy_tx_ready holds three frames", label));
        expect_state(2'd3, 2'd2, 1'b0);
      end

      // second path drains
      if (round == 0) begin
        rx_ready_mode = RX_READY_QUARTER;
        wait_rx_done(4000);
      end else begin
        phy_tx_random = 1'b1;
        phy_tx_hold = 1'b0;
        wait_tx_done(4000);
        wait_prim_close(tx_last_seq, label);
      end
      expect_one_close(label, request, 400);
      if (!rx_eof_seen.exists(rx_last_seq)) begin
        fail($sformatf("%s: the third held receive frame never left on xb_rx", label));
      end else if (request.kind == REQ_CLOSE && request.shown <= rx_eof_seen[rx_last_seq]) begin
        leaving = 0;
        for (int seq = rx_first_seq; seq <= rx_last_seq; seq++)
          if (rx_eof_seen.exists(seq) && rx_eof_seen[seq] < request.shown) leaving++;
        fail($sformatf("%s: CLOSE request on xb_con_req in cycle %0d after %0d of 3 held frames, the last frame's eof taken on xb_rx in cycle %0d",
                       label, request.shown, leaving, rx_eof_seen[rx_last_seq]));
      end

      // the phy's crossing CLOSE
      if (round == 1) phy_prim(PRIM_CLOSE);
      expect_no_con_req(60);
      expect_no_prim(1);
      expect_state(2'd0);
      phy_tx_random = 1'b0;
      rx_ready_mode = RX_READY_ALWAYS;
      reg_expect(REG_STATUS, 32'd0, ~ST_SPILL);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
    end
  endtask

  // A data frame of L = 119 from the phy, sent on the partner's credit, has its FIRST packet on
  // phy_rx offset cycles after a CLOSE response on xb_con_rsp. Offset 0 puts it in the phy
  // port register in the cycle that the response is acted on. The frame must leave xb_rx whole
  // before the CLOSE request is presented, or never appear there and set no STATUS bit.
  task automatic boundary_closing_frame();
    con_req_t request;
    logic [31:0] value;
    longint first_at;
    longint response_at;
    int index;
    string late;
    for (int rate = 0; rate <= 2; rate += 2) begin
      late = "";
      for (int offset = -2; offset <= 2; offset++) begin
        open_outbound(rate == 0 ? F_ADDR_R0 : F_ADDR_R2, 2'(rate));
        rx_tolerate_any = 1'b1;
        rx_seen_start(F_LEN119);
        while (!phy_idle()) @(posedge clk);

        @(negedge clk);
        first_at = cycle + 4;
        response_at = first_at - offset;
        close_response_index = response_at;
        close_tx_seqs.delete();
        while (cycle <= first_at || cycle <= response_at) begin
          if (cycle == first_at - 1) line_frame(F_LEN119);
          if (cycle == response_at) begin
            xb_con_rsp_valid <= 1'b1;
            xb_con_rsp_kind <= RSP_CLOSE;
          end else begin
            xb_con_rsp_valid <= 1'b0;
          end
          @(negedge clk);
        end
        xb_con_rsp_valid <= 1'b0;

        expect_prim(PRIM_CLOSE);
        expect_one_close($sformatf("rate %0d, FIRST at offset %0d", rate, offset), request);
        wait_cycles(100);
        reg_read(REG_STATUS, value);
        index = rx_seen_find(F_LEN119);
        if (index >= 0) begin
          if (!rx_seen[index].whole || rx_seen[index].err)
            fail($sformatf("rate %0d, FIRST at offset %0d: the frame left xb_rx cut short or with err", rate, offset));
          else if (request.kind == REQ_CLOSE && rx_seen[index].eof_index >= request.shown)
            late = {late, $sformatf(" %0d (eof in cycle %0d, CLOSE request in cycle %0d)", offset,
                                    rx_seen[index].eof_index, request.shown)};
        end
        if (value != 32'd0)
          fail($sformatf("rate %0d, FIRST at offset %0d: STATUS reads %h after the frame %s", rate, offset, value,
                         index >= 0 ? "left xb_rx" : "was dropped"));
        reg_write(REG_STATUS, 32'hFFFF_FFFF);
        rx_seen_on = 1'b0;
        rx_tolerate_any = 1'b0;
        expect_state(2'd0);
      end
      if (late != "")
        fail($sformatf("rate %0d: data frame whose FIRST met the CLOSE response left xb_rx after the CLOSE request, at offsets%s",
                       rate, late));
    end
  endtask

  function automatic int data_frame_of_length(int length);
    case (length)
      15: return F_LEN15;
      25: return F_LEN25;
      52: return F_LEN52;
      56: return F_LEN56;
      77: return F_LEN77;
      85: return F_LEN85;
      98: return F_LEN98;
      119: return F_LEN119;
      128: return F_LEN128;
      200: return F_LEN200;
      208: return F_LEN208;
      216: return F_LEN216;
      default: return F_SHORT1 + length - 1;
    endcase
  endfunction

  // On a 6G connection the crossbar takes nothing on xb_rx until five frames have arrived, and
  // then one beat in four. The partner sends 20 data frames on its credit, then a CLOSE, and an
  // address frame of L = 11 right behind it while the receive rate match is full. The CLOSE
  // request must follow the last data frame's eof on xb_rx. The address frame either leaves
  // xb_rx with its OPEN request, which follows the CLOSE request, or is dropped and gets no
  // request. Its OPEN_REJECT is checked in the protocol run.
  task automatic boundary_full_store_address();
    int lengths [20] = '{98, 7, 208, 216, 200, 25, 56, 6, 85, 15, 10, 1, 11, 52, 5, 77, 5, 208, 4, 128};
    con_req_t close_request;
    con_req_t open_request;
    line_item_t item;
    logic [31:0] value;
    int first_seq;
    int last_seq;
    int left;
    int index;
    bit open_sent;
    open_sent = 1'b0;
    open_outbound(F_ADDR_R2, 2'd2);
    rx_ready_mode = RX_READY_LOW;
    rx_tolerate_any = 1'b1;
    rx_seen_start(F_ADDR_R2P_L11);
    first_seq = phy_seq;
    last_seq = phy_seq + 19;
    foreach (lengths[position]) phy_send(data_frame_of_length(lengths[position]));
    while (!phy_last_index.exists(first_seq + 4)) @(posedge clk);
    rx_ready_mode = RX_READY_QUARTER;

    // CLOSE and the address frame
    while (phy_requests.size() != 0 || phy_line.size() != 0) @(posedge clk);
    @(negedge clk);
    item.packet = prim_packet(PRIM_CLOSE, 24'h0);
    item.gap = 1'b0;
    item.seq = -1;
    item.first = 1'b0;
    item.last = 1'b0;
    phy_line.push_back(item);
    line_frame(F_ADDR_R2P_L11);
    partner_close();
    left = 0;
    for (int seq = first_seq; seq <= last_seq; seq++) left += rx_eof_seen.exists(seq);
    $display("boundaries: %0d of 20 data frames had left on xb_rx when the CLOSE was sent", left);

    wait_rx_done(20000);
    wait_cycles(100);
    expect_con_req(REQ_CLOSE, close_request);
    if (close_request.kind == REQ_CLOSE && close_request.shown <= rx_eof_seen[last_seq])
      fail($sformatf("full receive store: CLOSE request in cycle %0d, the last data frame's eof taken on xb_rx in cycle %0d",
                     close_request.shown, rx_eof_seen[last_seq]));
    reg_read(REG_STATUS, value);
    index = rx_seen_find(F_ADDR_R2P_L11);
    if (index >= 0) begin
      if (!rx_seen[index].whole || rx_seen[index].err)
        fail("full receive store: the address frame of L = 11 left xb_rx cut short or with err");
      if (con_reqs.size() == 0) begin
        fail($sformatf("full receive store: the address frame of L = 11 left xb_rx in cycle %0d without an OPEN request",
                       rx_seen[index].eof_index));
      end else begin
        expect_con_req(REQ_OPEN, open_request);
        open_sent = 1'b1;
        check_open_fields(open_request, F_ADDR_R2P_L11);
        if (open_request.shown <= close_request.shown)
          fail($sformatf("full receive store: OPEN request in cycle %0d, CLOSE request in cycle %0d",
                         open_request.shown, close_request.shown));
      end
      if ((value & ~ST_SPILL) != 32'd0) fail($sformatf("full receive store: STATUS reads %h, nothing was dropped", value));
    end else begin
      if (con_reqs.size() != 0) begin
        expect_con_req(REQ_OPEN, open_request);
        open_sent = 1'b1;
        fail($sformatf("full receive store: OPEN request in cycle %0d for the address frame of L = 11 that never left xb_rx (STATUS %h)",
                       open_request.shown, value));
      end
      if ((value & ~(ST_OVERRUN | ST_SPILL)) != 32'd0)
        fail($sformatf("full receive store: STATUS reads %h after the address frame was dropped", value));
    end
    expect_no_con_req(1);
    if (open_sent) begin
      respond(RSP_REJECT);
      expect_prim(PRIM_OPEN_REJECT, 24'd0);
    end
    expect_state(2'd0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    rx_seen_on = 1'b0;
    rx_tolerate_any = 1'b0;
    rx_ready_mode = RX_READY_ALWAYS;
  endtask

  // Each case starts and ends with the connection closed. +boundary=N runs case N alone.
  task automatic run_boundaries();
    int only = 0;
    void'($value$plusargs("boundary=%d", only));
    start_up();
    check_frame_arithmetic();
    if (only == 0 || only == 1) boundary_receive_order();
    if (only == 0 || only == 2) boundary_close_response_wait();
    if (only == 0 || only == 3) boundary_stale_frames();
    if (only == 0 || only == 4) boundary_credits_across_close();
    if (only == 0 || only == 5) boundary_row_credits();
    if (only == 0 || only == 6) boundary_cut_frames();
    if (only == 0 || only == 7) boundary_transmit_gap();
    if (only == 0 || only == 8) boundary_request_queue();
    if (only == 0 || only == 9) boundary_many_frames_held();
    if (only == 0 || only == 10) boundary_queue_refill();
    if (only == 0 || only == 11) boundary_close_both_paths();
    if (only == 0 || only == 12) boundary_closing_frame();
    if (only == 0 || only == 13) boundary_full_store_address();
  endtask

  // RUN SELECTION AND WATCHDOG

  localparam longint WATCHDOG_CYCLES = 600000;

  // Each run has its own process, which keeps the simulator's code for any one of them small.
  task automatic end_run();
    wait_cycles(20);
    if (rx_expect.size() != 0 || tx_expect.size() != 0)
      fail($sformatf("%0d frames still expected on xb_rx and %0d on phy_tx", rx_expect.size(), tx_expect.size()));
    if (rx_beats.size() != 0 || tx_in_frame) fail("a frame was left unfinished at an egress");
    $display("run %s took %0d cycles", test_name, cycle);
    finish_run();
  endtask

  initial begin
    wait_cycles(2);
    if (test_name == "workload") begin
      run_workload();
      end_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "ratematch") begin
      run_ratematch();
      end_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "rx_stalls") begin
      run_rx_stalls();
      end_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "tx_stalls") begin
      run_tx_stalls();
      end_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "connections") begin
      run_connections();
      end_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "errors") begin
      run_errors();
      end_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "config") begin
      run_config();
      end_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "reset") begin
      run_reset();
      end_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "credits") begin
      run_credits();
      end_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "protocol") begin
      run_protocol();
      end_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "sequences") begin
      run_sequences();
      end_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "boundaries") begin
      run_boundaries();
      end_run();
    end
  end

  initial begin
    wait_cycles(1);
    if (!(test_name inside {"workload", "ratematch", "rx_stalls", "tx_stalls", "connections", "errors", "config", "reset", "credits", "protocol", "sequences", "boundaries"}))
      fail($sformatf("unknown test %s", test_name));
  end

  initial begin
    while (cycle < WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: run %s did not finish in %0d cycles", test_name, WATCHDOG_CYCLES));
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $error("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

endmodule
