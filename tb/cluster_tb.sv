`timescale 1ns/1ps

module cluster_tb;

  localparam int TILES = 8;
  localparam int STRIDE = 66;
  localparam int ENTRIES = 49;
  localparam int BUILT_FIRST = ENTRIES;   // entries that the bench builds itself
  localparam int BUILT_COUNT = 8;
  localparam int ALL_ENTRIES = ENTRIES + BUILT_COUNT;
  localparam int CONFIG_LINES = 512;
  localparam int MAX_LENGTH = 262;

  // A response reaches the tile three cycles after the cluster port (the arbiter's register and
  // two in the north channel), while frame beats pass straight through. The crossbar model
  // starts a new connection's beats that much later, so they meet the response at the tile.
  localparam int RESPONSE_CYCLES = 3;

  // Frame library entries, as model/gen_cluster_cases.py lays them out
  localparam int WORKLOAD_FIRST = 0;
  localparam int PLAIN_OPEN_FIRST = 8;
  localparam int AWT_OPEN_FIRST = 16;
  localparam int ROUND_ROBIN_OPEN_FIRST = 24;
  localparam int PERSISTENT_OPEN_FIRST = 32;
  localparam int BAD_CRC_FRAME = 40;
  localparam int TX_ERR_FRAME = 41;
  localparam int SHORT_FIRST = 42;
  localparam int SHORT_COUNT = 6;
  localparam int BAD_CRC_ADDRESS = 48;

  localparam logic [1:0] TYPE_PRIM = 2'b00;
  localparam logic [1:0] TYPE_FIRST = 2'b01;
  localparam logic [1:0] TYPE_FRAME = 2'b10;
  localparam logic [1:0] TYPE_XPRIM = 2'b11;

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
  localparam logic [7:0] REG_CLUSTER_ID = 8'h00;
  localparam logic [7:0] REG_ARB_CONTROL = 8'h04;
  localparam logic [7:0] REG_CLUSTER_STATUS = 8'h08;
  localparam logic [7:0] REG_CFG_COUNT = 8'h0C;

  // CLOCKS AND RESETS

  real period_ns;
  logic clk = 1'b0;
  logic tmr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic tmr_rst_n = 1'b0;
  longint cycle = 0;
  string test_name;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The timer reference starts at an offset that no clk edge shares, so the two clocks
  // never line up.
  initial begin
    #3.7;
    forever #5.0 tmr_clk = ~tmr_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT

  logic [7:0]    phy_rx_valid;
  logic [15:0]   phy_rx_type;
  logic [1023:0] phy_rx_data;
  logic [7:0]    phy_link_up;
  logic [7:0]    phy_tx_valid;
  logic [15:0]   phy_tx_type;
  logic [1023:0] phy_tx_data;
  logic [7:0]    phy_tx_ready;
  logic [7:0]    xb_rx_valid;
  logic [1023:0] xb_rx_data;
  logic [7:0]    xb_rx_sof;
  logic [7:0]    xb_rx_eof;
  logic [15:0]   xb_rx_dwords;
  logic [7:0]    xb_rx_err;
  logic [7:0]    xb_rx_ready;
  logic [7:0]    xb_tx_valid;
  logic [1023:0] xb_tx_data;
  logic [7:0]    xb_tx_sof;
  logic [7:0]    xb_tx_eof;
  logic [15:0]   xb_tx_dwords;
  logic [7:0]    xb_tx_err;
  logic [7:0]    xb_tx_ready;
  logic          xb_con_req_valid;
  logic [2:0]    xb_con_req_tile;
  logic [1:0]    xb_con_req_kind;
  logic [63:0]   xb_con_req_addr;
  logic [1:0]    xb_con_req_rate;
  logic          xb_con_req_persist;
  logic [15:0]   xb_con_req_awt;
  logic          xb_con_req_ready = 1'b0;
  logic          xb_con_rsp_valid = 1'b0;
  logic [2:0]    xb_con_rsp_tile = '0;
  logic [2:0]    xb_con_rsp_kind = '0;
  logic [1:0]    xb_con_rsp_rate = '0;
  logic          xb_cfg_in_valid = 1'b0;
  logic [127:0]  xb_cfg_in_data = '0;
  logic          xb_cfg_in_sof = 1'b0;
  logic          xb_cfg_in_eof = 1'b0;
  logic [1:0]    xb_cfg_in_dwords = '0;
  logic          xb_cfg_in_err = 1'b0;
  logic          xb_cfg_in_ready;
  logic          xb_cfg_out_valid;
  logic [127:0]  xb_cfg_out_data;
  logic          xb_cfg_out_sof;
  logic          xb_cfg_out_eof;
  logic [1:0]    xb_cfg_out_dwords;
  logic          xb_cfg_out_err;
  logic          xb_cfg_out_ready = 1'b1;
  logic [33:0]   scan_out;

  // Inputs change on the falling edge of clk. Registers behind clock gates see their clock
  // a delta after the rising edge, so a value driven on that edge would reach them early.

  logic [7:0] phy_rx_valid_port = '0;
  logic [15:0] phy_rx_type_port = '0;
  logic [1023:0] phy_rx_data_port = '0;
  logic [7:0] phy_link_up_port = '0;
  logic [7:0] phy_tx_ready_port = '0;
  logic [7:0] xb_rx_ready_port = '0;
  logic [7:0] xb_tx_valid_port = '0;
  logic [1023:0] xb_tx_data_port = '0;
  logic [7:0] xb_tx_sof_port = '0;
  logic [7:0] xb_tx_eof_port = '0;
  logic [15:0] xb_tx_dwords_port = '0;
  logic [7:0] xb_tx_err_port = '0;
  logic xb_con_req_ready_port = '0;
  logic xb_con_rsp_valid_port = '0;
  logic [2:0] xb_con_rsp_tile_port = '0;
  logic [2:0] xb_con_rsp_kind_port = '0;
  logic [1:0] xb_con_rsp_rate_port = '0;
  logic xb_cfg_in_valid_port = '0;
  logic [127:0] xb_cfg_in_data_port = '0;
  logic xb_cfg_in_sof_port = '0;
  logic xb_cfg_in_eof_port = '0;
  logic [1:0] xb_cfg_in_dwords_port = '0;
  logic xb_cfg_in_err_port = '0;
  logic xb_cfg_out_ready_port = '0;

  always @(negedge clk) begin
    phy_rx_valid_port <= phy_rx_valid;
    phy_rx_type_port <= phy_rx_type;
    phy_rx_data_port <= phy_rx_data;
    phy_link_up_port <= phy_link_up;
    phy_tx_ready_port <= phy_tx_ready;
    xb_rx_ready_port <= xb_rx_ready;
    xb_tx_valid_port <= xb_tx_valid;
    xb_tx_data_port <= xb_tx_data;
    xb_tx_sof_port <= xb_tx_sof;
    xb_tx_eof_port <= xb_tx_eof;
    xb_tx_dwords_port <= xb_tx_dwords;
    xb_tx_err_port <= xb_tx_err;
    xb_con_req_ready_port <= xb_con_req_ready;
    xb_con_rsp_valid_port <= xb_con_rsp_valid;
    xb_con_rsp_tile_port <= xb_con_rsp_tile;
    xb_con_rsp_kind_port <= xb_con_rsp_kind;
    xb_con_rsp_rate_port <= xb_con_rsp_rate;
    xb_cfg_in_valid_port <= xb_cfg_in_valid;
    xb_cfg_in_data_port <= xb_cfg_in_data;
    xb_cfg_in_sof_port <= xb_cfg_in_sof;
    xb_cfg_in_eof_port <= xb_cfg_in_eof;
    xb_cfg_in_dwords_port <= xb_cfg_in_dwords;
    xb_cfg_in_err_port <= xb_cfg_in_err;
    xb_cfg_out_ready_port <= xb_cfg_out_ready;
  end

  link_cluster dut (
    .clk, .tmr_clk, .rst_n, .tmr_rst_n,
    .scan_en(1'b0), .scan_in(34'd0), .scan_out,
    .phy_rx_valid(phy_rx_valid_port), .phy_rx_type(phy_rx_type_port),
    .phy_rx_data(phy_rx_data_port), .phy_link_up(phy_link_up_port),
    .phy_tx_valid, .phy_tx_type, .phy_tx_data, .phy_tx_ready(phy_tx_ready_port),
    .xb_rx_valid, .xb_rx_data, .xb_rx_sof, .xb_rx_eof, .xb_rx_dwords, .xb_rx_err,
    .xb_rx_ready(xb_rx_ready_port),
    .xb_tx_valid(xb_tx_valid_port), .xb_tx_data(xb_tx_data_port), .xb_tx_sof(xb_tx_sof_port),
    .xb_tx_eof(xb_tx_eof_port), .xb_tx_dwords(xb_tx_dwords_port), .xb_tx_err(xb_tx_err_port),
    .xb_tx_ready,
    .xb_con_req_valid, .xb_con_req_tile, .xb_con_req_kind, .xb_con_req_addr, .xb_con_req_rate,
    .xb_con_req_persist, .xb_con_req_awt, .xb_con_req_ready(xb_con_req_ready_port),
    .xb_con_rsp_valid(xb_con_rsp_valid_port), .xb_con_rsp_tile(xb_con_rsp_tile_port),
    .xb_con_rsp_kind(xb_con_rsp_kind_port), .xb_con_rsp_rate(xb_con_rsp_rate_port),
    .xb_cfg_in_valid(xb_cfg_in_valid_port), .xb_cfg_in_data(xb_cfg_in_data_port),
    .xb_cfg_in_sof(xb_cfg_in_sof_port), .xb_cfg_in_eof(xb_cfg_in_eof_port),
    .xb_cfg_in_dwords(xb_cfg_in_dwords_port), .xb_cfg_in_err(xb_cfg_in_err_port),
    .xb_cfg_in_ready,
    .xb_cfg_out_valid, .xb_cfg_out_data, .xb_cfg_out_sof, .xb_cfg_out_eof, .xb_cfg_out_dwords,
    .xb_cfg_out_err, .xb_cfg_out_ready(xb_cfg_out_ready_port)
  );

  // Per-tile copies of the tile buses
  logic         rx_valid_drive [TILES];
  logic [1:0]   rx_type_drive [TILES];
  logic [127:0] rx_data_drive [TILES];
  logic         link_up_drive [TILES];
  logic         tx_ready_drive [TILES];
  logic         xb_ready_drive [TILES];
  logic         xb_valid_drive [TILES];
  logic [127:0] xb_data_drive [TILES];
  logic         xb_sof_drive [TILES];
  logic         xb_eof_drive [TILES];
  logic [1:0]   xb_dwords_drive [TILES];
  logic         xb_err_drive [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_bus
    assign phy_rx_valid[t] = rx_valid_drive[t];
    assign phy_rx_type[2*t +: 2] = rx_type_drive[t];
    assign phy_rx_data[128*t +: 128] = rx_data_drive[t];
    assign phy_link_up[t] = link_up_drive[t];
    assign phy_tx_ready[t] = tx_ready_drive[t];
    assign xb_rx_ready[t] = xb_ready_drive[t];
    assign xb_tx_valid[t] = xb_valid_drive[t];
    assign xb_tx_data[128*t +: 128] = xb_data_drive[t];
    assign xb_tx_sof[t] = xb_sof_drive[t];
    assign xb_tx_eof[t] = xb_eof_drive[t];
    assign xb_tx_dwords[2*t +: 2] = xb_dwords_drive[t];
    assign xb_tx_err[t] = xb_err_drive[t];
  end

  // CASES FROM THE MODEL

  logic [135:0] frames_xb [ALL_ENTRIES*STRIDE];
  logic [131:0] frames_phy [ALL_ENTRIES*STRIDE];
  logic [63:0]  frames_index [ALL_ENTRIES];
  logic [31:0]  arbiter_orders [5];
  logic [135:0] config_script [CONFIG_LINES];

  initial begin
    $readmemh("tests/cases/cluster/frames_xb.hex", frames_xb, 0, ENTRIES*STRIDE - 1);
    $readmemh("tests/cases/cluster/frames_phy.hex", frames_phy, 0, ENTRIES*STRIDE - 1);
    $readmemh("tests/cases/cluster/frames_index.hex", frames_index, 0, ENTRIES - 1);
    $readmemh("tests/cases/cluster/arbiter.hex", arbiter_orders);
    $readmemh("tests/cases/cluster/config.hex", config_script);
  end

  function automatic bit entry_is_data(int entry);
    return frames_index[entry][63:48] == 16'd0;
  endfunction

  function automatic int entry_length(int entry);
    return int'(frames_index[entry][47:32]);
  endfunction

  function automatic int entry_beats(int entry);
    return int'(frames_index[entry][31:16]);
  endfunction

  function automatic int entry_packets(int entry);
    return int'(frames_index[entry][15:0]);
  endfunction

  function automatic int rows_of(int length);
    return (length + 4) / 4;
  endfunction

  function automatic logic [127:0] entry_sof_beat(int entry);
    return frames_xb[entry*STRIDE][127:0];
  endfunction

  // BENCH STATE

  typedef struct packed {
    logic         is_frame;
    logic         expect_pass;
    logic         ignore_credit;
    logic [7:0]   entry;
    logic [1:0]   packet_type;
    logic [127:0] data;
  } rx_item_t;

  rx_item_t rx_queue [TILES][$];
  int       partner_frames [TILES];  // credits granted by the tile
  int       partner_rows [TILES];
  int       owed_frames [TILES];     // credits the partner has yet to grant
  int       owed_rows [TILES];
  bit       partner_grants [TILES];
  bit       partner_withhold [TILES]; // grants owed wait
  bit       rx_in_frame [TILES];
  int       rx_entry [TILES];
  int       rx_index [TILES];
  int       idle_inside_pct = 0;     // chance of an IDLE primitive packet between frame packets
  longint   rx_first_cycle [TILES][$];
  longint   rx_sent_cycle [TILES];   // cycle of the last packet driven on phy_rx
  int       rx_cut_at [TILES];       // packet at which the frame in progress is cut short
  bit       rx_cut_by_link [TILES];  // cut by link loss, else by a lone FIRST packet

  int       phy_expect [TILES][$];
  int       prim_seen [TILES][$];    // {code, parameter}
  longint   prim_cycle [TILES];      // cycle of the last primitive on phy_tx
  bit       tx_in_frame [TILES];
  int       tx_entry [TILES];
  int       tx_index [TILES];
  bit       tx_stamped [TILES];
  longint   tx_frame_start [TILES];
  longint   tx_sent_cycle [TILES][$];
  int       tx_ready_stall_pct = 0;
  bit       tx_ready_hold [TILES];
  int       tx_gap [TILES];          // cycles without valid inside the frame on phy_tx
  int       tx_gap_max [TILES];
  int       phy_frames [TILES];      // frames completed on phy_tx
  int       bad_from [TILES];        // frame on phy_tx that ends as the built entry bad_to
  int       bad_to [TILES];
  int       bad_frames [TILES];
  int       stale_entries [TILES][$];
  bit       monitors_on = 0;
  int       frame_cycles_max = 0;
  int       rx_latency_max = 0;
  int       tx_latency_max = 0;
  bit       measure = 0;
  bit       measure_latency = 0;

  int       xb_expect [TILES][$];
  bit       xr_in_frame [TILES];
  int       xr_entry [TILES];
  int       xr_index [TILES];
  longint   xr_frame_start [TILES];
  int       xb_ready_stall_pct = 0;
  bit       xb_ready_hold [TILES];
  bit       xr_cut_ok [TILES];       // an errored eof beat may end the expected frame early
  int       xr_cuts [TILES];
  bit       xr_ignore [TILES];       // xb_rx beats are not judged

  typedef struct packed {
    logic       expect_pass;
    logic [7:0] entry;
  } tx_item_t;

  tx_item_t xt_queue [TILES][$];
  bit       xt_active [TILES];
  int       xt_entry [TILES];
  int       xt_index [TILES];
  int       xb_valid_gap_pct = 0;

  typedef struct packed {
    logic [2:0]  tile;
    logic [1:0]  kind;
    logic [63:0] addr;
    logic [1:0]  rate;
    logic        persist;
    logic [15:0] awt;
  } request_t;

  typedef struct packed {
    logic [2:0] tile;
    logic [2:0] kind;
    logic [1:0] rate;
  } response_t;

  request_t  requests_seen [$];
  longint    request_cycles [$];
  longint    request_cycle;          // cycle in which the last request popped was taken
  response_t response_queue [$];
  int        request_ready_pct = 100;

  typedef enum int {XBAR_IDLE, XBAR_OUT_WAIT, XBAR_IN_WAIT, XBAR_OPEN, XBAR_CLOSING} xbar_state_t;

  typedef struct packed {
    logic [7:0]   entry;
    logic [3:0]   dest;     // 4'hF while the frame's destination is open
    logic         drop;
    logic         late;     // from a closing tile to its former partner, which drops it
    logic [135:0] word;
  } xbar_beat_t;

  bit          xbar_on = 0;            // the crossbar model drives every xb_tx and xb_rx_ready
  xbar_state_t xbar_state [TILES];
  int          xbar_peer [TILES];
  logic [1:0]  xbar_rate [TILES];
  bit          xbar_announced [TILES];  // the response that opened the tile's connection is out
  longint      xbar_announce_cycle [TILES];
  bit          xbar_owes_close [TILES]; // closed by a CLOSE response, until its CLOSE request
  longint      xbar_response_cycle [TILES];
  int          xbar_late [TILES];       // frames of a closing partner routed to the tile
  int          xbar_expect [TILES][$];  // frames from each phy, in the order they reach xb_rx
  xbar_beat_t  xbar_in [TILES][$];      // taken on xb_rx, not yet routed
  xbar_beat_t  xbar_out [TILES][$];     // routed to xb_tx, not yet taken
  int          xbar_in_entry [TILES];
  bit          xbar_in_address [TILES];
  bit          xbar_in_drop [TILES];
  bit          xbar_in_late [TILES];
  int          xbar_route [TILES];      // destination of the frame leaving the input, or -1
  logic [31:0] xbar_words [TILES][$];
  longint      xbar_close_cycle [TILES];
  response_t   xbar_pending [TILES][$];
  int          xbar_turn = 0;
  int          built_next = 0;

  int cfg_hold_cycles = 0;           // cycles xb_cfg_out_ready stays low once a response shows
  bit cfg_busy = 0;

  bit reset_checks = 0;
  bit tiles_ready_at_reset = 0;      // every tile idle with ready high when rst_n falls
  int reset_edge = 0;                // edges since rst_n last changed, the first being 1
  logic rst_n_sampled = 1'b0;

  // FAILURE

  task automatic fail(string message);
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $realtime);
    $error("%s", message);
    $finish;
  endtask

  // PHY PARTNERS
  // Each partner sends queued packets and frames on phy_rx, grants the tile credits for its
  // transmit side, and spends the credits that the tile grants it.


  function automatic logic [127:0] credit_data(int frames, int rows);
    logic [127:0] data = '0;
    data[127:120] = 8'h80;
    data[24:16] = 9'(rows);
    data[4:0] = 5'(frames);
    return data;
  endfunction

  function automatic logic [127:0] prim_data(logic [7:0] code, logic [23:0] parameter_value);
    return {96'd0, code, parameter_value};
  endfunction

  task automatic partner_reset(int t);
    rx_queue[t].delete();
    rx_first_cycle[t].delete();
    partner_frames[t] = 0;
    partner_rows[t] = 0;
    owed_frames[t] = 0;
    owed_rows[t] = 0;
    partner_grants[t] = 0;
    partner_withhold[t] = 0;
    rx_in_frame[t] = 0;
    rx_cut_at[t] = 0;
    xb_ready_hold[t] = 0;
    tx_ready_hold[t] = 0;
  endtask

  always @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      logic [131:0] word;
      if (rx_valid_drive[t])
        rx_sent_cycle[t] = cycle - 1;
      rx_valid_drive[t] <= 1'b0;
      rx_type_drive[t] <= TYPE_PRIM;
      rx_data_drive[t] <= '0;
      if (rx_in_frame[t] && idle_inside_pct > 0 && rx_index[t] > 0 &&
          $urandom_range(99) < idle_inside_pct) begin
        rx_valid_drive[t] <= 1'b1;
        rx_type_drive[t] <= TYPE_PRIM;
      end else if (rx_in_frame[t] && rx_index[t] == rx_cut_at[t]) begin
        rx_in_frame[t] = 0;
        rx_cut_at[t] = 0;
        if (rx_cut_by_link[t])
          link_up_drive[t] = 1'b0;
        else begin
          word = frames_phy[(SHORT_FIRST + 1)*STRIDE];
          rx_valid_drive[t] <= 1'b1;
          rx_type_drive[t] <= word[129:128];
          rx_data_drive[t] <= word[127:0];
        end
      end else if (rx_in_frame[t]) begin
        word = frames_phy[rx_entry[t]*STRIDE + rx_index[t]];
        rx_valid_drive[t] <= 1'b1;
        rx_type_drive[t] <= word[129:128];
        rx_data_drive[t] <= word[127:0];
        rx_index[t]++;
        if (rx_index[t] == entry_packets(rx_entry[t]))
          rx_in_frame[t] = 0;
      end else if (rx_queue[t].size() > 0 && !rx_queue[t][0].is_frame) begin
        rx_valid_drive[t] <= 1'b1;
        rx_type_drive[t] <= rx_queue[t][0].packet_type;
        rx_data_drive[t] <= rx_queue[t][0].data;
        void'(rx_queue[t].pop_front());
      end else if (partner_grants[t] && !partner_withhold[t] &&
                   (owed_frames[t] > 0 || owed_rows[t] > 0)) begin
        automatic int frames = owed_frames[t] > 16 ? 16 : owed_frames[t];
        automatic int rows = owed_rows[t] > 256 ? 256 : owed_rows[t];
        rx_valid_drive[t] <= 1'b1;
        rx_type_drive[t] <= TYPE_XPRIM;
        rx_data_drive[t] <= credit_data(frames, rows);
        owed_frames[t] -= frames;
        owed_rows[t] -= rows;
      end else if (rx_queue[t].size() > 0) begin
        automatic rx_item_t item = rx_queue[t][0];
        automatic int entry = int'(item.entry);
        automatic bit data_frame = entry_is_data(entry);
        automatic int need_rows = rows_of(entry_length(entry));
        if (!data_frame || item.ignore_credit ||
            (partner_frames[t] >= 1 && partner_rows[t] >= need_rows)) begin
          if (data_frame && !item.ignore_credit) begin
            partner_frames[t]--;
            partner_rows[t] -= need_rows;
          end
          word = frames_phy[entry*STRIDE];
          rx_valid_drive[t] <= 1'b1;
          rx_type_drive[t] <= word[129:128];
          rx_data_drive[t] <= word[127:0];
          rx_entry[t] = entry;
          rx_index[t] = 1;
          rx_in_frame[t] = entry_packets(entry) > 1;
          if (item.expect_pass) begin
            xb_expect[t].push_back(entry);
            xbar_expect[t].push_back(entry);
            rx_first_cycle[t].push_back(cycle + 1);
          end
          void'(rx_queue[t].pop_front());
        end
      end
    end
  end

  task automatic send_frame(int t, int entry, bit expect_pass = 1, bit ignore_credit = 0);
    rx_item_t item;
    item.is_frame = 1'b1;
    item.expect_pass = expect_pass;
    item.ignore_credit = ignore_credit;
    item.entry = 8'(entry);
    item.packet_type = TYPE_FIRST;
    item.data = '0;
    rx_queue[t].push_back(item);
  endtask

  task automatic send_packet(int t, logic [1:0] packet_type, logic [127:0] data);
    rx_item_t item;
    item.is_frame = 1'b0;
    item.expect_pass = 1'b0;
    item.ignore_credit = 1'b0;
    item.entry = '0;
    item.packet_type = packet_type;
    item.data = data;
    rx_queue[t].push_back(item);
  endtask

  task automatic send_prim(int t, logic [7:0] code, logic [23:0] parameter_value = '0);
    send_packet(t, TYPE_PRIM, prim_data(code, parameter_value));
  endtask

  // PHY TRANSMIT MONITOR


  always @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      tx_ready_drive[t] <= !tx_ready_hold[t] &&
                           (tx_ready_stall_pct == 0 || $urandom_range(99) >= tx_ready_stall_pct);
      if (monitors_on && tx_in_frame[t] && !phy_tx_valid[t])
        tx_gap[t]++;
      else if (phy_tx_valid[t]) begin
        if (tx_gap[t] > tx_gap_max[t])
          tx_gap_max[t] = tx_gap[t];
        tx_gap[t] = 0;
      end
      if (!monitors_on) begin
        tx_in_frame[t] = 0;
        tx_stamped[t] = 0;
      end else if (phy_tx_valid[t]) begin
        automatic logic [1:0] packet_type = phy_tx_type[2*t +: 2];
        automatic logic [127:0] data = phy_tx_data[128*t +: 128];
        if (packet_type == TYPE_FIRST && !tx_in_frame[t] && !tx_stamped[t]) begin
          if (tx_sent_cycle[t].size() == 0)
            fail($sformatf("tile %0d: a frame starts on phy_tx with none sent on xb_tx", t));
          if (measure_latency && int'(cycle - tx_sent_cycle[t][0]) - 1 > tx_latency_max)
            tx_latency_max = int'(cycle - tx_sent_cycle[t][0]) - 1;
          void'(tx_sent_cycle[t].pop_front());
          tx_stamped[t] = 1;
        end
        if (phy_tx_ready_port[t])
          phy_tx_packet(t, packet_type, data);
      end
    end
  end

  task automatic phy_tx_packet(int t, logic [1:0] packet_type, logic [127:0] data);
    logic [131:0] expected;
    int entry;
    int index;
    if (packet_type == TYPE_PRIM || packet_type == TYPE_XPRIM) begin
      if (tx_in_frame[t])
        fail($sformatf("tile %0d: a primitive or grant inside a frame on phy_tx", t));
      if (packet_type == TYPE_PRIM) begin
        if (data[127:32] != '0 || data[31:24] == 8'h00)
          fail($sformatf("tile %0d: primitive packet %h is not one primitive in lane 0", t, data));
        prim_seen[t].push_back(int'(data[31:0]));
        prim_cycle[t] = cycle;
      end else begin
        if (data != credit_data(int'(data[4:0]), int'(data[24:16])) || data[4:0] > 16 ||
            data[24:16] > 256)
          fail($sformatf("tile %0d: malformed credit grant %h", t, data));
        partner_frames[t] += int'(data[4:0]);
        partner_rows[t] += int'(data[24:16]);
      end
      return;
    end
    if (!tx_in_frame[t]) begin
      if (packet_type != TYPE_FIRST)
        fail($sformatf("tile %0d: FRAME packet outside a frame on phy_tx", t));
      if (phy_expect[t].size() == 0) begin
        foreach (stale_entries[t][i])
          if ({packet_type, data} == frames_phy[stale_entries[t][i]*STRIDE][129:0])
            fail($sformatf("tile %0d: entry %0d, taken on xb_tx in the earlier connection, %s", t,
                           stale_entries[t][i],
                           "reached phy_tx in the new one (interface note, Connection boundaries)"));
        fail($sformatf("tile %0d: unexpected frame on phy_tx", t));
      end
      entry = phy_expect[t].pop_front();
      index = 0;
      tx_entry[t] = entry;
      tx_index[t] = 1;
      tx_in_frame[t] = entry_packets(entry) > 1;
      tx_frame_start[t] = cycle;
      tx_stamped[t] = 0;
    end else begin
      entry = tx_entry[t];
      index = tx_index[t];
      if (entry == bad_from[t])
        entry = bad_to[t];
      tx_index[t]++;
      tx_in_frame[t] = tx_index[t] < entry_packets(entry);
    end
    expected = frames_phy[entry*STRIDE + index];
    if ({packet_type, data} != expected[129:0] && entry == bad_to[t])
      fail($sformatf("tile %0d: phy_tx packet %0d of a frame marked bad is %h_%h, expected %h_%h %s",
                     t, index, packet_type, data, expected[129:128], expected[127:0],
                     "(the dwords taken on xb_tx, then the CRC register itself as the CRC dword)"));
    if ({packet_type, data} != expected[129:0])
      fail($sformatf("tile %0d: phy_tx packet %0d of entry %0d is %h_%h, expected %h_%h",
                     t, index, entry, packet_type, data, expected[129:128], expected[127:0]));
    if (!tx_in_frame[t]) begin
      if (entry == bad_to[t]) begin
        bad_frames[t]++;
        bad_from[t] = -1;
        bad_to[t] = -1;
      end
      phy_frames[t]++;
      phy_tx_frame_done(t, entry, tx_frame_start[t]);
    end
  endtask

  task automatic phy_tx_frame_done(int t, int entry, longint start);
    if (entry_is_data(entry) && partner_grants[t]) begin
      owed_frames[t]++;
      owed_rows[t] += rows_of(entry_length(entry));
    end
    if (measure && entry_length(entry) == MAX_LENGTH && int'(cycle - start + 1) > frame_cycles_max)
      frame_cycles_max = int'(cycle - start + 1);
  endtask

  // CROSSBAR RECEIVE MONITOR


  always @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (!xbar_on)
        xb_ready_drive[t] <= !xb_ready_hold[t] &&
                             (xb_ready_stall_pct == 0 || $urandom_range(99) >= xb_ready_stall_pct);
      if (!monitors_on)
        xr_in_frame[t] = 0;
      else if (xb_rx_valid[t] && xb_rx_ready_port[t])
        xb_rx_beat(t);
    end
  end

  task automatic xb_rx_beat(int t);
    logic [135:0] expected;
    logic [135:0] seen;
    int entry;
    int index;
    seen = {xb_rx_err[t], xb_rx_sof[t], xb_rx_eof[t], 3'b000, xb_rx_dwords[2*t +: 2],
            xb_rx_data[128*t +: 128]};
    if (xr_ignore[t])
      return;
    if (!xr_in_frame[t]) begin
      if (xb_expect[t].size() == 0)
        fail($sformatf("tile %0d: unexpected beat on xb_rx (%h)", t, seen));
      entry = xb_expect[t].pop_front();
      index = 0;
      xr_entry[t] = entry;
      xr_frame_start[t] = cycle;
      if (measure_latency && rx_first_cycle[t].size() > 0 &&
          int'(cycle - rx_first_cycle[t][0]) - 1 > rx_latency_max)
        rx_latency_max = int'(cycle - rx_first_cycle[t][0]) - 1;
      if (rx_first_cycle[t].size() > 0)
        void'(rx_first_cycle[t].pop_front());
    end else begin
      entry = xr_entry[t];
      index = xr_index[t];
    end
    expected = frames_xb[entry*STRIDE + index];
    if (xr_cut_ok[t] && seen[135] && seen[133] && seen != expected) begin
      xr_in_frame[t] = 0;
      xr_cuts[t]++;
      return;
    end
    if (!expected[133])
      seen[135] = 1'b0;
    if (seen != expected)
      fail($sformatf("tile %0d: xb_rx beat %0d of entry %0d is %h, expected %h",
                     t, index, entry, seen, expected));
    if (expected[133]) begin
      xr_in_frame[t] = 0;
      if (measure && entry_length(entry) == MAX_LENGTH &&
          int'(cycle - xr_frame_start[t] + 1) > frame_cycles_max)
        frame_cycles_max = int'(cycle - xr_frame_start[t] + 1);
    end else begin
      xr_in_frame[t] = 1;
      xr_index[t] = index + 1;
    end
  endtask

  // CROSSBAR TRANSMIT DRIVER


  task automatic xt_drive(int t, int entry, int index);
    logic [135:0] word = frames_xb[entry*STRIDE + index];
    xb_valid_drive[t] <= 1'b1;
    xb_data_drive[t] <= word[127:0];
    xb_sof_drive[t] <= word[134];
    xb_eof_drive[t] <= word[133];
    xb_dwords_drive[t] <= word[129:128];
    xb_err_drive[t] <= word[135];
  endtask

  task automatic xt_idle(int t);
    xb_valid_drive[t] <= 1'b0;
    xb_data_drive[t] <= '0;
    xb_sof_drive[t] <= 1'b0;
    xb_eof_drive[t] <= 1'b0;
    xb_dwords_drive[t] <= '0;
    xb_err_drive[t] <= 1'b0;
  endtask

  always @(posedge clk) begin
    for (int t = 0; t < TILES && !xbar_on; t++) begin
      automatic bit taken = xb_tx_valid_port[t] && xb_tx_ready[t];
      if (taken) begin
        if (xt_index[t] == 0 && xt_queue[t][0].expect_pass)
          tx_sent_cycle[t].push_back(cycle);
        xt_index[t]++;
        if (xt_index[t] == entry_beats(xt_entry[t])) begin
          xt_active[t] = 0;
          void'(xt_queue[t].pop_front());
        end
      end
      if (!xt_active[t] && xt_queue[t].size() > 0) begin
        xt_active[t] = 1;
        xt_index[t] = 0;
        xt_entry[t] = int'(xt_queue[t][0].entry);
        if (xt_queue[t][0].expect_pass)
          phy_expect[t].push_back(xt_entry[t]);
      end
      if (!xt_active[t])
        xt_idle(t);
      else if (xb_valid_drive[t] && !taken)
        ;
      else if (xb_valid_gap_pct > 0 && $urandom_range(99) < xb_valid_gap_pct)
        xt_idle(t);
      else
        xt_drive(t, xt_entry[t], xt_index[t]);
    end
  end

  task automatic send_xb(int t, int entry, bit expect_pass = 1);
    tx_item_t item;
    item.expect_pass = expect_pass;
    item.entry = 8'(entry);
    xt_queue[t].push_back(item);
  endtask

  // CONNECTION REQUESTS AND RESPONSES


  always @(posedge clk) begin
    xb_con_req_ready <= $urandom_range(99) < request_ready_pct;
    if (xbar_on)
      crossbar_cycle();
    else begin
      if (monitors_on && xb_con_req_valid && xb_con_req_ready_port) begin
        request_t request;
        take_request(request);
        requests_seen.push_back(request);
        request_cycles.push_back(cycle);
      end
      xb_con_rsp_valid <= 1'b0;
      xb_con_rsp_tile <= '0;
      xb_con_rsp_kind <= '0;
      xb_con_rsp_rate <= '0;
      if (response_queue.size() > 0) begin
        drive_response(response_queue[0]);
        void'(response_queue.pop_front());
      end
    end
  end

  task automatic take_request(output request_t request);
    request.tile = xb_con_req_tile;
    request.kind = xb_con_req_kind;
    request.addr = xb_con_req_addr;
    request.rate = xb_con_req_rate;
    request.persist = xb_con_req_persist;
    request.awt = xb_con_req_awt;
    if (request.kind != REQ_OPEN && {request.addr, request.rate, request.persist, request.awt} != '0)
      fail($sformatf("tile %0d: request of kind %0d carries fields", request.tile, request.kind));
  endtask

  task automatic drive_response(response_t response);
    xb_con_rsp_valid <= 1'b1;
    xb_con_rsp_tile <= response.tile;
    xb_con_rsp_kind <= response.kind;
    xb_con_rsp_rate <= response.rate;
  endtask

  task automatic respond(int t, logic [2:0] kind, logic [1:0] rate = 2'd0);
    response_t response;
    response.tile = 3'(t);
    response.kind = kind;
    response.rate = rate;
    response_queue.push_back(response);
  endtask

  // CROSSBAR MODEL
  // In the boundaries run the bench switches frames between tiles. A response that opens or
  // closes a connection at a tile waits until every beat routed to that tile has been taken,
  // and beats of a new connection start only once its response is out. A tile closed by a CLOSE
  // response stays busy until its own CLOSE request, and its frames until then go to its former
  // partner, which drops them.

  task automatic xbar_reset();
    for (int t = 0; t < TILES; t++) begin
      xbar_state[t] = XBAR_IDLE;
      xbar_peer[t] = -1;
      xbar_rate[t] = 2'd0;
      xbar_announced[t] = 0;
      xbar_owes_close[t] = 0;
      xbar_late[t] = 0;
      xbar_expect[t].delete();
      xbar_in[t].delete();
      xbar_out[t].delete();
      xbar_pending[t].delete();
      xbar_route[t] = -1;
      xbar_close_cycle[t] = -1;
    end
  endtask

  function automatic bit xbar_beats_toward(int t);
    if (xbar_out[t].size() != 0)
      return 1;
    for (int source = 0; source < TILES; source++) begin
      if (xbar_route[source] == t)
        return 1;
      foreach (xbar_in[source][i])
        if (!xbar_in[source][i].drop && int'(xbar_in[source][i].dest) == t)
          return 1;
    end
    return 0;
  endfunction

  task automatic xbar_respond(int t, logic [2:0] kind, logic [1:0] rate = 2'd0);
    response_t response;
    response.tile = 3'(t);
    response.kind = kind;
    response.rate = rate;
    xbar_pending[t].push_back(response);
  endtask

  // Address bits [2:0] name the tile that an OPEN goes to
  task automatic xbar_request(request_t request);
    int t = int'(request.tile);
    int peer = xbar_peer[t];
    int dest = int'(request.addr[2:0]);
    case (request.kind)
      REQ_OPEN: begin
        check_open_request(request, PLAIN_OPEN_FIRST + dest);
        if (xbar_state[t] != XBAR_IDLE)
          fail($sformatf("tile %0d: OPEN request while its connection at the crossbar is %s",
                         t, xbar_state[t].name()));
        if (dest == t || xbar_state[dest] != XBAR_IDLE)
          xbar_respond(t, RSP_REJECT);
        else begin
          xbar_state[t] = XBAR_OUT_WAIT;
          xbar_state[dest] = XBAR_IN_WAIT;
          xbar_peer[t] = dest;
          xbar_peer[dest] = t;
          xbar_respond(dest, RSP_INBOUND, xbar_rate[dest]);
        end
      end
      REQ_ACCEPT, REQ_REJECT: begin
        if (xbar_state[t] != XBAR_IN_WAIT)
          fail($sformatf("tile %0d: request of kind %0d with no inbound connection at the crossbar",
                         t, request.kind));
        if (request.kind == REQ_ACCEPT) begin
          xbar_state[t] = XBAR_OPEN;
          xbar_state[peer] = XBAR_OPEN;
          xbar_respond(peer, RSP_ACCEPT, xbar_rate[peer]);
        end else begin
          xbar_state[t] = XBAR_IDLE;
          xbar_state[peer] = XBAR_IDLE;
          xbar_peer[t] = -1;
          xbar_peer[peer] = -1;
          xbar_announced[t] = 0;
          xbar_respond(peer, RSP_REJECT);
        end
      end
      default: begin
        xbar_close_cycle[t] = cycle;
        case (xbar_state[t])
          XBAR_OPEN: begin
            xbar_state[t] = XBAR_IDLE;
            xbar_peer[t] = -1;
            xbar_announced[t] = 0;
            xbar_state[peer] = XBAR_CLOSING;
            xbar_respond(peer, RSP_CLOSE);
          end

          // A tile whose phy closed while its CLOSE response waited here needs no response
          XBAR_CLOSING: begin
            xbar_state[t] = XBAR_IDLE;
            xbar_peer[t] = -1;
            xbar_owes_close[t] = 0;
            for (int i = 0; i < xbar_pending[t].size(); i++)
              if (xbar_pending[t][i].kind == RSP_CLOSE) begin
                xbar_pending[t].delete(i);
                break;
              end
          end
          default:
            fail($sformatf("tile %0d: CLOSE request while its connection at the crossbar is %s %s",
                           t, xbar_state[t].name(), "(a second CLOSE request, or one without a connection)"));
        endcase
      end
    endcase
  endtask

  // Every tile closed by a CLOSE response sends its own CLOSE request
  task automatic wait_closes(int limit = 3000);
    int waited = 0;
    forever begin
      bit closing = 0;
      for (int t = 0; t < TILES; t++)
        closing |= xbar_state[t] == XBAR_CLOSING;
      if (!closing)
        break;
      @(posedge clk);
      waited++;
      if (waited > limit)
        for (int t = 0; t < TILES; t++)
          if (xbar_owes_close[t])
            fail($sformatf("tile %0d: no CLOSE request since the CLOSE response at cycle %0d", t,
                           xbar_response_cycle[t]));
          else if (xbar_state[t] == XBAR_CLOSING)
            fail($sformatf("tile %0d: its CLOSE response was never sent", t));
    end
  endtask

  // A data frame goes to the other end of the connection that the tile has when its first beat
  // is taken. An address frame waits for the OPEN that it carries.
  task automatic xbar_take(int s);
    xbar_beat_t beat;
    beat.word = {xb_rx_err[s], xb_rx_sof[s], xb_rx_eof[s], 3'b000, xb_rx_dwords[2*s +: 2],
                 xb_rx_data[128*s +: 128]};
    if (beat.word[134]) begin
      xbar_in_entry[s] = xbar_expect[s].size() > 0 ? xbar_expect[s].pop_front() : 255;
      xbar_in_address[s] = beat.word[31:30] == 2'b01;
      xbar_in_late[s] = !xbar_in_address[s] && xbar_state[s] == XBAR_CLOSING;
      xbar_in_drop[s] = xbar_in_late[s] && xbar_peer[s] < 0;
      if (!xbar_in_address[s] && xbar_state[s] != XBAR_OPEN && !xbar_in_late[s]) begin
        if (xbar_close_cycle[s] >= 0)
          fail($sformatf("tile %0d: data frame (entry %0d) leaves xb_rx at cycle %0d, %s %0d %s", s,
                         xbar_in_entry[s], cycle, "after the tile's CLOSE request at cycle",
                         xbar_close_cycle[s], "(interface note, Connection boundaries)"));
        fail($sformatf("tile %0d: data frame (entry %0d) leaves xb_rx with no connection", s,
                       xbar_in_entry[s]));
      end
    end
    beat.entry = 8'(xbar_in_entry[s]);
    beat.dest = xbar_in_address[s] || xbar_in_drop[s] ? 4'hF : 4'(xbar_peer[s]);
    beat.drop = xbar_in_drop[s];
    beat.late = xbar_in_late[s];
    xbar_in[s].push_back(beat);
  endtask

  task automatic xbar_route_beats(int s);
    while (xbar_in[s].size() > 0) begin
      xbar_beat_t beat = xbar_in[s][0];
      int dest;
      if (beat.drop) begin
        void'(xbar_in[s].pop_front());
        continue;
      end
      if (beat.word[134]) begin
        if (beat.dest != 4'hF)
          dest = int'(beat.dest);
        else if (xbar_state[s] == XBAR_OUT_WAIT)
          dest = xbar_peer[s];
        else
          break;
        if (!beat.late && (!xbar_announced[dest] || cycle < xbar_announce_cycle[dest]))
          break;
        xbar_route[s] = dest;
      end
      dest = xbar_route[s];
      if (xbar_out[dest].size() >= 2)
        break;
      if (beat.word[134]) begin
        xbar_words[s].delete();
        if (beat.late) begin
          xbar_late[dest]++;
          stale_entries[dest].push_back(int'(beat.entry));
        end else if (beat.entry != 8'hFF)
          phy_expect[dest].push_back(int'(beat.entry));
      end
      for (int lane = 0; lane < 4; lane++)
        xbar_words[s].push_back(beat.word[32*lane +: 32]);
      xbar_out[dest].push_back(beat);
      void'(xbar_in[s].pop_front());
      if (beat.word[133]) begin
        if (beat.word[135] && !beat.late)
          xbar_bad_frame(s, dest, int'(beat.entry), beat.word[129:128]);
        xbar_route[s] = -1;
      end
    end
  endtask

  // A frame that ends with err, cut short or not, reaches the destination's phy as the dwords
  // routed to it and the CRC register itself
  task automatic xbar_bad_frame(int s, int dest, int entry, logic [1:0] dwords);
    logic [31:0] words [$] = xbar_words[s];
    int built = BUILT_FIRST + 1 + built_next;
    built_next = (built_next + 1) % (BUILT_COUNT - 1);
    repeat ((4 - int'(dwords)) % 4)
      void'(words.pop_back());
    build_entry(built, words, 1'b1);
    bad_from[dest] = entry;
    bad_to[dest] = built;
  endtask

  task automatic xbar_drive(int t);
    if (xbar_out[t].size() == 0)
      xt_idle(t);
    else begin
      logic [135:0] word = xbar_out[t][0].word;
      xb_valid_drive[t] <= 1'b1;
      xb_data_drive[t] <= word[127:0];
      xb_sof_drive[t] <= word[134];
      xb_eof_drive[t] <= word[133];
      xb_dwords_drive[t] <= word[129:128];
      xb_err_drive[t] <= word[135];
    end
  endtask

  task automatic crossbar_cycle();
    for (int t = 0; t < TILES; t++)
      if (xb_tx_valid_port[t] && xb_tx_ready[t]) begin
        if (xbar_out[t][0].word[134] && !xbar_out[t][0].late)
          tx_sent_cycle[t].push_back(cycle);
        void'(xbar_out[t].pop_front());
      end
    for (int t = 0; t < TILES; t++)
      if (xb_rx_valid[t] && xb_rx_ready_port[t])
        xbar_take(t);

    if (monitors_on && xb_con_req_valid && xb_con_req_ready_port) begin
      request_t request;
      take_request(request);
      xbar_request(request);
    end

    // One response a cycle
    xb_con_rsp_valid <= 1'b0;
    xb_con_rsp_tile <= '0;
    xb_con_rsp_kind <= '0;
    xb_con_rsp_rate <= '0;
    for (int k = 0; k < TILES; k++) begin
      int t = (xbar_turn + k) % TILES;
      if (xbar_pending[t].size() > 0 &&
          (xbar_pending[t][0].kind == RSP_REJECT || !xbar_beats_toward(t))) begin
        response_t response = xbar_pending[t].pop_front();
        drive_response(response);
        if (response.kind == RSP_CLOSE) begin
          xbar_announced[t] = 0;
          xbar_owes_close[t] = 1;
          xbar_response_cycle[t] = cycle;
        end else if (response.kind != RSP_REJECT) begin
          xbar_announced[t] = 1;
          xbar_announce_cycle[t] = cycle + RESPONSE_CYCLES;
          for (int c = 0; c < TILES; c++)
            if (xbar_state[c] == XBAR_CLOSING && xbar_peer[c] == t)
              xbar_peer[c] = -1;
        end
        xbar_turn = t + 1;
        break;
      end
    end

    for (int t = 0; t < TILES; t++)
      xbar_route_beats(t);
    for (int t = 0; t < TILES; t++) begin
      xbar_drive(t);
      xb_ready_drive[t] <= xbar_in[t].size() < 2 && !xb_ready_hold[t];
    end
  endtask

  // CONFIGURATION PORT


  // Ready must stay low from a packet's last beat until its response has been taken.
  always @(posedge clk) begin
    if (monitors_on) begin
      if (cfg_busy && xb_cfg_in_ready && !(xb_cfg_out_valid && xb_cfg_out_ready_port))
        fail("xb_cfg_in_ready is high while a response is outstanding");
      if (xb_cfg_out_valid && !cfg_busy)
        fail("xb_cfg_out_valid without a request");
      if (xb_cfg_in_valid_port && xb_cfg_in_ready && xb_cfg_in_eof_port)
        cfg_busy <= 1'b1;
      if (xb_cfg_out_valid && xb_cfg_out_ready_port)
        cfg_busy <= 1'b0;
    end else
      cfg_busy <= 1'b0;
  end

  function automatic logic [31:0] crc_register(logic [31:0] crc, logic [31:0] dword);
    for (int b = 31; b >= 0; b--) begin
      logic feedback = crc[31] ^ dword[b];
      crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_of_lanes(logic [95:0] lanes);
    logic [31:0] crc = 32'hFFFFFFFF;
    crc = crc_register(crc, lanes[31:0]);
    crc = crc_register(crc, lanes[63:32]);
    crc = crc_register(crc, lanes[95:64]);
    return ~crc;
  endfunction

  function automatic logic [31:0] cfg_command(bit write, bit cluster, int tile, logic [7:0] address);
    return {write, 4'b0000, 3'(tile), cluster, 15'd0, address};
  endfunction

  function automatic logic [127:0] cfg_packet(logic [31:0] command, logic [31:0] wdata);
    logic [95:0] lanes = {wdata, command, 32'h8000_0002};
    return {crc_of_lanes(lanes), lanes};
  endfunction

  function automatic logic [127:0] cfg_reply(logic [31:0] command, logic [31:0] rdata);
    logic [95:0] lanes = {rdata, command, 32'hC000_0002};
    return {crc_of_lanes(lanes), lanes};
  endfunction

  task automatic cfg_send_beat(logic [135:0] word);
    int waited = 0;
    xb_cfg_in_valid <= 1'b1;
    xb_cfg_in_data <= word[127:0];
    xb_cfg_in_err <= word[135];
    xb_cfg_in_sof <= word[134];
    xb_cfg_in_eof <= word[133];
    xb_cfg_in_dwords <= word[129:128];
    forever begin
      @(posedge clk);
      if (xb_cfg_in_valid_port && xb_cfg_in_ready)
        break;
      waited++;
      if (waited > 2000)
        fail("configuration request not taken");
    end
    xb_cfg_in_valid <= 1'b0;
    xb_cfg_in_data <= '0;
    xb_cfg_in_sof <= 1'b0;
    xb_cfg_in_eof <= 1'b0;
    xb_cfg_in_err <= 1'b0;
    xb_cfg_in_dwords <= '0;
  endtask

  task automatic cfg_take_response(output logic [135:0] word);
    int waited = 0;
    logic [135:0] held;
    bit seen = 0;
    int hold = cfg_hold_cycles;
    xb_cfg_out_ready <= hold == 0;
    forever begin
      @(posedge clk);
      if (xb_cfg_out_valid) begin
        word = {xb_cfg_out_err, xb_cfg_out_sof, xb_cfg_out_eof, 1'b1, 2'b00, xb_cfg_out_dwords,
                xb_cfg_out_data};
        if (seen && word != held)
          fail("configuration response changed while held");
        held = word;
        seen = 1;
        if (xb_cfg_out_ready_port)
          break;
        hold--;
        if (hold <= 0)
          xb_cfg_out_ready <= 1'b1;
      end
      waited++;
      if (waited > 2000)
        fail("no configuration response");
    end
    xb_cfg_out_ready <= 1'b1;
  endtask

  task automatic cfg_transfer(logic [127:0] request, output logic [127:0] response);
    logic [135:0] word;
    cfg_send_beat({4'b0110, 4'b0000, request});
    cfg_take_response(word);
    if (word[135:128] != 8'b0111_0000)
      fail($sformatf("configuration response flags %b, expected sof and eof only", word[135:128]));
    response = word[127:0];
    if (response[127:96] != crc_of_lanes(response[95:0]))
      fail($sformatf("configuration response %h has a bad CRC", response));
  endtask

  task automatic cfg_read(int tile, bit cluster, logic [7:0] address, output logic [31:0] rdata);
    logic [127:0] response;
    logic [31:0] command = cfg_command(1'b0, cluster, tile, address);
    cfg_transfer(cfg_packet(command, 32'd0), response);
    if (response[95:0] != {response[95:64], command, 32'hC000_0002})
      fail($sformatf("read of %s %0d address %h answered %h", cluster ? "cluster" : "tile", tile,
                     address, response));
    rdata = response[95:64];
  endtask

  task automatic cfg_write(int tile, bit cluster, logic [7:0] address, logic [31:0] wdata);
    logic [127:0] response;
    logic [31:0] command = cfg_command(1'b1, cluster, tile, address);
    cfg_transfer(cfg_packet(command, wdata), response);
    if (response != cfg_reply(command, 32'd0))
      fail($sformatf("write of %s %0d address %h answered %h", cluster ? "cluster" : "tile", tile,
                     address, response));
  endtask

  task automatic cfg_expect(int tile, bit cluster, logic [7:0] address, logic [31:0] mask,
                            logic [31:0] expected);
    logic [31:0] rdata;
    cfg_read(tile, cluster, address, rdata);
    if ((rdata & mask) != expected)
      fail($sformatf("%s %0d register %h reads %h, expected %h under mask %h",
                     cluster ? "cluster" : "tile", tile, address, rdata, expected, mask));
  endtask

  // Requests and responses from the model, line by line. The model's responses also check
  // the CRC function of this bench.
  task automatic run_config_script();
    int line = 0;
    int accesses = 0;
    while (config_script[line][135:132] != 4'hF) begin
      logic [135:0] word = config_script[line];
      if (word[132]) begin
        logic [135:0] seen;
        if (word[127:96] != crc_of_lanes(word[95:0]))
          fail($sformatf("bench CRC disagrees with the model on line %0d", line));
        cfg_take_response(seen);
        if (seen != word)
          fail($sformatf("configuration step %0d answered %h, model gives %h", accesses, seen, word));
        accesses++;
      end else begin
        cfg_send_beat(word);
      end
      line++;
    end
    if (accesses < 100)
      fail($sformatf("configuration script too short (%0d steps)", accesses));
  endtask

  // FRAMES BUILT BY THE BENCH

  // Fills a library entry from a start dword and frame dwords. With tx_err the CRC dword is the
  // register itself, as a tile sends a frame marked bad.
  task automatic build_entry(int entry, logic [31:0] words [$], bit tx_err);
    logic [31:0] keystream [$];
    logic [31:0] line [$];
    logic [31:0] crc = 32'hFFFF_FFFF;
    logic [15:0] lfsr = 16'hFFFF;
    int count = words.size();
    int beats = (count + 3) / 4;
    int packets = (count + 4) / 4;

    for (int p = 0; p <= count; p++) begin
      logic [31:0] key;
      for (int j = 0; j < 32; j++) begin
        key[j] = lfsr[15];
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
      end
      keystream.push_back(key);
    end
    foreach (words[i])
      crc = crc_register(crc, words[i]);

    line.push_back(words[0]);
    for (int i = 1; i < count; i++)
      line.push_back(words[i] ^ keystream[i]);
    line.push_back((tx_err ? crc : ~crc) ^ keystream[count]);
    while (line.size() % 4 != 0)
      line.push_back(32'd0);

    for (int b = 0; b < STRIDE; b++) begin
      logic [127:0] data = '0;
      bit last = b == beats - 1;
      for (int lane = 0; lane < 4; lane++)
        if (4*b + lane < count)
          data[32*lane +: 32] = words[4*b + lane];
      frames_xb[entry*STRIDE + b] = '0;
      frames_phy[entry*STRIDE + b] = '0;
      if (b < beats)
        frames_xb[entry*STRIDE + b] = {tx_err && last, b == 0, last, 3'b000,
                                       last ? 2'(count % 4) : 2'd0, data};
      if (b < packets)
        frames_phy[entry*STRIDE + b] = {2'b00, b == 0 ? TYPE_FIRST : TYPE_FRAME,
                                        line[4*b + 3], line[4*b + 2], line[4*b + 1], line[4*b]};
    end
    frames_index[entry] = {16'(words[0][31:30]), 16'(words[0][8:0]), 16'(beats), 16'(packets)};
  endtask

  // The builder must give the model's phy packets for every library frame that the line left
  // intact
  task automatic check_builder();
    int scratch = BUILT_FIRST;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [31:0] words [$];
      logic [135:0] last = frames_xb[entry*STRIDE + entry_beats(entry) - 1];
      if (entry == BAD_CRC_FRAME || entry == BAD_CRC_ADDRESS)
        continue;
      for (int b = 0; b < entry_beats(entry); b++)
        for (int lane = 0; lane < 4; lane++)
          words.push_back(frames_xb[entry*STRIDE + b][32*lane +: 32]);
      repeat ((4 - int'(last[129:128])) % 4)
        void'(words.pop_back());
      build_entry(scratch, words, last[135]);
      if (frames_index[scratch] != frames_index[entry])
        fail($sformatf("bench builds entry %0d with index %h, model gives %h", entry,
                       frames_index[scratch], frames_index[entry]));
      for (int i = 0; i < STRIDE; i++)
        if (frames_phy[scratch*STRIDE + i] != frames_phy[entry*STRIDE + i] ||
            frames_xb[scratch*STRIDE + i] != frames_xb[entry*STRIDE + i])
          fail($sformatf("bench builds line %0d of entry %0d as %h and %h, model gives %h and %h",
                         i, entry, frames_phy[scratch*STRIDE + i], frames_xb[scratch*STRIDE + i],
                         frames_phy[entry*STRIDE + i], frames_xb[entry*STRIDE + i]));
    end
  endtask

  // CHECKS IN RESET

  // The synchronizer and the center column's own registers put the center in reset at edge 3
  // after a fall of rst_n, so its ports show reset values from edge 4, up to edge 3 after the
  // rise. The tiles follow two cycles later, quiet from edge 6 up to edge 5 after the rise, and
  // they still run in the cycle before, where a transfer is lost.
  always @(posedge clk) begin
    automatic bit center_quiet;
    automatic bit tiles_quiet;
    if (rst_n !== rst_n_sampled)
      reset_edge = 1;
    else
      reset_edge++;
    rst_n_sampled = rst_n;
    center_quiet = rst_n ? reset_edge <= 3 : reset_edge >= 4;
    tiles_quiet = rst_n ? reset_edge <= 5 : reset_edge >= 6;
    if (reset_checks && center_quiet && (xb_cfg_in_ready || xb_con_req_valid || xb_cfg_out_valid))
      fail($sformatf("center port active at edge %0d after rst_n %s (cfg ready %b, req %b, cfg out %b)",
                     reset_edge, rst_n ? "rose" : "fell", xb_cfg_in_ready, xb_con_req_valid,
                     xb_cfg_out_valid));
    if (reset_checks && tiles_quiet && (xb_tx_ready != '0 || phy_tx_valid != '0 || xb_rx_valid != '0))
      fail($sformatf("tile port active at edge %0d after rst_n %s (xb_tx_ready %b, phy_tx %b, xb_rx %b)",
                     reset_edge, rst_n ? "rose" : "fell", xb_tx_ready, phy_tx_valid, xb_rx_valid));
    if (reset_checks && tiles_ready_at_reset && !rst_n && !tiles_quiet && xb_tx_ready != 8'hFF)
      fail($sformatf("xb_tx_ready %b at edge %0d after rst_n fell, before the tiles' reset",
                     xb_tx_ready, reset_edge));
  end

  // STEPS

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_request(output request_t request, input int limit = 2000);
    int waited = 0;
    while (requests_seen.size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail("no connection request");
    end
    request = requests_seen.pop_front();
    request_cycle = request_cycles.pop_front();
  endtask

  task automatic expect_request(int t, logic [1:0] kind);
    request_t request;
    wait_request(request);
    if (int'(request.tile) != t || request.kind != kind)
      fail($sformatf("request from tile %0d of kind %0d, expected tile %0d kind %0d",
                     request.tile, request.kind, t, kind));
  endtask

  task automatic check_open_request(request_t request, int entry);
    logic [127:0] beat = entry_sof_beat(entry);
    if (request.kind != REQ_OPEN || request.addr != beat[95:32] || request.rate != beat[97:96] ||
        request.persist != beat[98] || request.awt != beat[127:112])
      fail($sformatf("tile %0d: OPEN request %h does not carry its address frame (entry %0d)",
                     request.tile, request, entry));
  endtask

  task automatic expect_prim(int t, logic [7:0] code, logic [23:0] parameter_value = '0,
                             int limit = 2000);
    int waited = 0;
    while (prim_seen[t].size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("tile %0d: no primitive %h on phy_tx", t, code));
    end
    if (prim_seen[t][0] != int'({code, parameter_value}))
      fail($sformatf("tile %0d: primitive %h on phy_tx, expected %h", t, prim_seen[t][0],
                     {code, parameter_value}));
    void'(prim_seen[t].pop_front());
  endtask

  task automatic expect_quiet(string where);
    for (int t = 0; t < TILES; t++)
      if (prim_seen[t].size() != 0)
        fail($sformatf("tile %0d: unexpected primitive %h on phy_tx %s", t, prim_seen[t][0], where));
    if (requests_seen.size() != 0)
      fail($sformatf("unexpected request from tile %0d, kind %0d %s", requests_seen[0].tile,
                     requests_seen[0].kind, where));
  endtask

  // The partner grants the tile eight maximum-size frames once the connection is open.
  task automatic partner_open(int t);
    partner_grants[t] = 1;
    owed_frames[t] = 8;
    owed_rows[t] = 8 * rows_of(MAX_LENGTH);
  endtask

  task automatic partner_close(int t);
    partner_grants[t] = 0;
    owed_frames[t] = 0;
    owed_rows[t] = 0;
    partner_frames[t] = 0;
    partner_rows[t] = 0;
  endtask

  // Opens every tile in the mask from its phy with the given address frames, accepting each
  // request as it comes.
  task automatic open_from_phy(logic [7:0] mask, int first_entry, logic [1:0] rate = 2'd0);
    for (int t = 0; t < TILES; t++)
      if (mask[t])
        send_frame(t, first_entry + t);
    accept_opens(mask, first_entry, rate);
  endtask

  task automatic accept_opens(logic [7:0] mask, int first_entry, logic [1:0] rate = 2'd0);
    repeat ($countones(mask)) begin
      request_t request;
      wait_request(request);
      if (!mask[request.tile])
        fail($sformatf("request from tile %0d, which sent no address frame", request.tile));
      check_open_request(request, first_entry + int'(request.tile));
      respond(int'(request.tile), RSP_ACCEPT, rate);
    end
    for (int t = 0; t < TILES; t++)
      if (mask[t]) begin
        expect_prim(t, PRIM_OPEN_ACCEPT);
        partner_open(t);
      end
  endtask

  task automatic wait_drained(int limit = 20000);
    int waited = 0;
    forever begin
      bit busy = 0;
      for (int t = 0; t < TILES; t++)
        busy |= rx_queue[t].size() != 0 || rx_in_frame[t] || xb_expect[t].size() != 0 ||
                xr_in_frame[t] || xt_queue[t].size() != 0 || phy_expect[t].size() != 0 ||
                tx_in_frame[t];
      if (!busy)
        break;
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        for (int t = 0; t < TILES; t++)
          $display("tile %0d: rx queue %0d, xb_rx expected %0d, xb_tx queue %0d, %s %0d, %s %0d/%0d",
                   t, rx_queue[t].size(), xb_expect[t].size(), xt_queue[t].size(),
                   "phy_tx expected", phy_expect[t].size(), "partner credits", partner_frames[t],
                   partner_rows[t]);
        fail("traffic did not drain");
      end
    end
    wait_cycles(20);
  endtask

  task automatic reset_bench();
    for (int t = 0; t < TILES; t++) begin
      partner_reset(t);
      xt_queue[t].delete();
      phy_expect[t].delete();
      prim_seen[t].delete();
      xb_expect[t].delete();
      tx_sent_cycle[t].delete();
      xt_active[t] = 0;
    end
    requests_seen.delete();
    request_cycles.delete();
    response_queue.delete();
  endtask

  // rst_n falls and rises between edges
  task automatic core_reset(int low_cycles);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    monitors_on = 0;
    reset_bench();
    wait_cycles(low_cycles);
    #(period_ns * 0.29);
    rst_n = 1'b1;
    reset_bench();
    monitors_on = 1;
  endtask

  task automatic start_up();
    for (int t = 0; t < TILES; t++) begin
      link_up_drive[t] = 1'b1;
      xt_idle(t);
    end
    reset_bench();
    wait_cycles(3);
    #(period_ns * 0.41);
    tmr_rst_n = 1'b1;
    wait_cycles(6);
    #(period_ns * 0.23);
    rst_n = 1'b1;
    wait_cycles(6);
    monitors_on = 1;
  endtask

  // TESTS

  task automatic read_desc_depth(output int depth);
    logic [31:0] rdata;
    int first;
    for (int t = 0; t < TILES; t++) begin
      cfg_read(t, 0, REG_CAPABILITY, rdata);
      if (rdata[31:17] != '0 || rdata[16:8] != 9'd256 || rdata[7:5] != '0 ||
          rdata[4:0] < 4 || rdata[4:0] > 16)
        fail($sformatf("tile %0d: CAPABILITY reads %h", t, rdata));
      if (t == 0)
        first = int'(rdata[4:0]);
      else if (int'(rdata[4:0]) != first)
        fail($sformatf("tile %0d: DESC_DEPTH %0d differs from tile 0's %0d", t, rdata[4:0], first));
    end
    depth = first;
  endtask

  task automatic test_workload();
    int frames_each = 12;
    int depth;
    void'($value$plusargs("frames=%d", frames_each));
    open_from_phy(8'hFF, PLAIN_OPEN_FIRST);
    wait_cycles(40);

    // Latency of lone frames
    measure_latency = 1;
    for (int t = 0; t < TILES; t++) begin
      send_frame(t, WORKLOAD_FIRST + t);
      send_xb(t, WORKLOAD_FIRST + 7 - t);
    end
    wait_drained();
    measure_latency = 0;

    // Sustained traffic both ways
    measure = 1;
    for (int i = 0; i < frames_each; i++)
      for (int t = 0; t < TILES; t++) begin
        send_frame(t, WORKLOAD_FIRST + (t + i) % 8);
        send_xb(t, WORKLOAD_FIRST + (t + 3 * i + 1) % 8);
      end
    wait_drained();
    measure = 0;
    expect_quiet("after the workload");
    $display("FIGURE frame_cycles %0d", frame_cycles_max);
    $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
    $display("FIGURE tx_latency_cycles %0d", tx_latency_max);
    read_desc_depth(depth);
    $display("FIGURE desc_depth %0d", depth);

    for (int t = 0; t < TILES; t++) begin
      cfg_expect(t, 0, REG_RX_FRAMES, 32'hFFFF_FFFF, 32'(frames_each + 2));
      cfg_expect(t, 0, REG_TX_FRAMES, 32'hFFFF_FFFF, 32'(frames_each + 1));
      cfg_expect(t, 0, REG_STATUS, 32'hFFFF_FFFF, 32'd0);
      cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_003F, 32'h0000_0003);
    end

    if (frame_cycles_max != 66)
      fail($sformatf("a maximum-size frame took %0d cycles at an egress, not 66", frame_cycles_max));
    if (rx_latency_max > 10 || tx_latency_max > 10)
      fail("latency over the cluster's 10 cycles");
  endtask

  task automatic test_config();
    logic [31:0] rdata;
    logic [31:0] count_before;
    logic [127:0] response;
    logic [31:0] command;
    int depth;

    run_config_script();
    read_desc_depth(depth);

    // Response held back by the crossbar
    cfg_hold_cycles = 7;
    for (int t = 0; t < TILES; t++)
      cfg_expect(t, 0, REG_IDLE_LIMIT, 32'hFFFF_FFFF, 32'h0000_0000 | (16'h111 * (t + 1)));
    cfg_hold_cycles = 0;

    // err on the request: no access, error answer
    cfg_read(0, 1, REG_CFG_COUNT, count_before);
    command = cfg_command(1'b1, 1'b0, 2, REG_IDLE_LIMIT);
    cfg_send_beat({4'b1110, 4'b0000, cfg_packet(command, 32'h0000_0777)});
    begin
      logic [135:0] word;
      cfg_take_response(word);
      if (word != {4'b0111, 4'b0000, cfg_reply(command | 32'h4000_0000, 32'd0)})
        fail($sformatf("request with err answered %h", word));
    end
    cfg_expect(2, 0, REG_IDLE_LIMIT, 32'hFFFF_FFFF, 32'h0000_0333);
    cfg_read(0, 1, REG_CLUSTER_STATUS, rdata);
    if (rdata[2:0] == 3'b000 || rdata[2] || rdata[31:3] != '0)
      fail($sformatf("cluster STATUS reads %h after a request with err", rdata));
    cfg_write(0, 1, REG_CLUSTER_STATUS, 32'h7);
    cfg_expect(0, 1, REG_CLUSTER_STATUS, 32'hFFFF_FFFF, 32'd0);
    cfg_expect(0, 1, REG_CFG_COUNT, 32'hFFFF_FFFF, count_before + 6);

    // Three beats with a gap are taken up to eof and answered once, with an error
    command = cfg_command(1'b1, 1'b0, 2, REG_IDLE_LIMIT);
    cfg_send_beat({4'b0100, 4'b0000, cfg_packet(command, 32'h0000_0555)});
    wait_cycles(3);
    cfg_send_beat({8'h00, 128'h1});
    cfg_send_beat({4'b0010, 4'b0000, 128'h2});
    begin
      logic [135:0] word;
      cfg_take_response(word);
      if (word != {4'b0111, 4'b0000, cfg_reply(command | 32'h4000_0000, 32'd0)})
        fail($sformatf("packet of three beats answered %h", word));
    end
    cfg_expect(2, 0, REG_IDLE_LIMIT, 32'hFFFF_FFFF, 32'h0000_0333);
    cfg_expect(0, 1, REG_CLUSTER_STATUS, 32'hFFFF_FFFF, 32'h2);
    cfg_write(0, 1, REG_CLUSTER_STATUS, 32'h2);

    // Bit 23 selects the cluster whatever the tile field holds
    for (int t = 0; t < TILES; t++) begin
      command = cfg_command(1'b0, 1'b1, t, REG_CLUSTER_ID);
      cfg_transfer(cfg_packet(command, 32'hFFFF_FFFF), response);
      if (response != cfg_reply(command, 32'h4C43_0A00))
        fail($sformatf("cluster read with tile field %0d answered %h", t, response));
    end

    // Back to back accesses to neighbours on both chains
    for (int t = 0; t < TILES; t++)
      cfg_write(t, 0, REG_IDLE_LIMIT, 32'(t * 3 + 1));
    for (int t = TILES - 1; t >= 0; t--)
      cfg_expect(t, 0, REG_IDLE_LIMIT, 32'hFFFF_FFFF, 32'(t * 3 + 1));
  endtask

  task automatic arbiter_round(int first_entry, int order_line, logic [7:0] accept_mask,
                               logic [15:0] rates);
    for (int t = 0; t < TILES; t++)
      send_frame(t, first_entry + t);
    for (int i = 0; i < TILES; i++) begin
      request_t request;
      int expected_tile = int'(arbiter_orders[order_line][31 - 4*i -: 4]);
      wait_request(request);
      if (int'(request.tile) != expected_tile)
        fail($sformatf("arbitration %0d: place %0d went to tile %0d, expected tile %0d",
                       order_line, i, request.tile, expected_tile));
      check_open_request(request, first_entry + int'(request.tile));
      if (accept_mask[request.tile])
        respond(int'(request.tile), RSP_ACCEPT, rates[2*request.tile +: 2]);
      else
        respond(int'(request.tile), RSP_REJECT);
    end
    for (int t = 0; t < TILES; t++)
      if (accept_mask[t]) begin
        expect_prim(t, PRIM_OPEN_ACCEPT);
        partner_open(t);
      end else
        expect_prim(t, PRIM_OPEN_REJECT, 24'd0);
    wait_cycles(30);
    expect_quiet("after arbitration");
  endtask

  task automatic test_arbiter();
    request_t request;
    int open_delay;
    int close_delay;
    int close_at;
    logic [7:0] accepted = 8'b0001_1011;
    logic [15:0] rates = 16'h0080;       // tile 3 at 6G, the others at full rate

    // Address frames with a bad CRC pass with err and open nothing
    for (int t = 0; t < TILES; t++)
      send_frame(t, BAD_CRC_ADDRESS);
    wait_drained();
    wait_cycles(30);
    expect_quiet("after address frames with a bad CRC");
    for (int t = 0; t < TILES; t++) begin
      cfg_expect(t, 0, REG_STATUS, 32'hFFFF_FFFF, 32'h1);
      cfg_expect(t, 0, REG_CRC_ERRORS, 32'hFFFF_FFFF, 32'h1);
      cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_0003, 32'h0);
      cfg_write(t, 0, REG_STATUS, 32'h1);
    end

    // Tile 5 alone, refused: it is the last winner
    send_frame(5, PLAIN_OPEN_FIRST + 5);
    wait_request(request);
    if (request.tile != 3'd5)
      fail("the lone request did not come from tile 5");
    check_open_request(request, PLAIN_OPEN_FIRST + 5);
    respond(5, RSP_REJECT);
    expect_prim(5, PRIM_OPEN_REJECT, 24'd0);
    cfg_expect(5, 0, REG_STATUS, 32'hFFFF_FFFF, 32'h10);
    cfg_write(5, 0, REG_STATUS, 32'h10);

    // All eight at once, awt with ties
    arbiter_round(AWT_OPEN_FIRST, 0, accepted, rates);
    for (int t = 0; t < TILES; t++) begin
      if (accepted[t])
        cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_003F,
                   (t == 3 ? 32'h0000_002B : 32'h0000_0003) | (t % 2 == 1 ? 32'h10 : 32'h0));
      else begin
        cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_003F, 32'h0);
        cfg_expect(t, 0, REG_STATUS, 32'hFFFF_FFFF, 32'h10);
      end
    end

    // Responses reach only their own tile: the crossbar closes 1 and 4, the phys 0 and 3.
    // Tiles 1 and 4 answer with a CLOSE request each, which reaches the arbiter ahead of the
    // requests of 0 and 3.
    respond(1, RSP_CLOSE);
    respond(4, RSP_CLOSE);
    expect_prim(1, PRIM_CLOSE);
    expect_prim(4, PRIM_CLOSE);
    partner_close(1);
    partner_close(4);
    send_prim(0, PRIM_CLOSE);
    send_prim(3, PRIM_CLOSE);
    partner_close(0);
    partner_close(3);
    for (int i = 0; i < 4; i++) begin
      wait_request(request);
      if (int'(request.tile) != int'(arbiter_orders[1][31 - 4*i -: 4]) || request.kind != REQ_CLOSE)
        fail($sformatf("close %0d came from tile %0d kind %0d, expected tile %0d", i, request.tile,
                       request.kind, arbiter_orders[1][31 - 4*i -: 4]));
    end
    wait_cycles(30);
    expect_quiet("after the closes");

    // Pure round robin
    cfg_write(0, 1, REG_ARB_CONTROL, 32'h0);
    respond(2, RSP_INBOUND);
    wait_cycles(10);
    cfg_expect(2, 0, REG_CONN_STATE, 32'h0000_0003, 32'h2);
    send_xb(2, PLAIN_OPEN_FIRST + 2);
    wait_drained();
    send_prim(2, PRIM_OPEN_ACCEPT);
    expect_request(2, REQ_ACCEPT);
    respond(2, RSP_CLOSE);
    expect_prim(2, PRIM_CLOSE);
    expect_request(2, REQ_CLOSE);
    wait_cycles(30);
    arbiter_round(ROUND_ROBIN_OPEN_FIRST, 2, 8'h00, 16'h0);

    // awt again, from the new last winner
    cfg_write(0, 1, REG_ARB_CONTROL, 32'h1);
    arbiter_round(AWT_OPEN_FIRST, 3, 8'h00, 16'h0);
    for (int t = 0; t < TILES; t++) begin
      cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_0003, 32'h0);
      cfg_expect(t, 0, REG_STATUS, 32'hFFFF_FFFF, 32'h10);
      cfg_write(t, 0, REG_STATUS, 32'h10);
    end

    // A response kind with no meaning, and a crossbar frame while closed, reach one tile each
    respond(6, 3'd5);
    send_xb(1, SHORT_FIRST + 1, 0);
    wait_drained();
    for (int t = 0; t < TILES; t++)
      cfg_expect(t, 0, REG_STATUS, 32'hFFFF_FFFF, t == 6 || t == 1 ? 32'h20 : 32'h0);

    // An OPEN crossed by an inbound connection: the inbound wins
    send_frame(7, PLAIN_OPEN_FIRST + 7);
    wait_request(request);
    if (request.tile != 3'd7)
      fail("the crossed OPEN did not come from tile 7");
    check_open_request(request, PLAIN_OPEN_FIRST + 7);
    respond(7, RSP_INBOUND, 2'd1);
    expect_prim(7, PRIM_OPEN_REJECT, 24'd1);
    send_xb(7, AWT_OPEN_FIRST + 7);
    wait_drained();
    send_prim(7, PRIM_OPEN_ACCEPT);
    expect_request(7, REQ_ACCEPT);
    cfg_expect(7, 0, REG_CONN_STATE, 32'h0000_003F, 32'h0000_0037);
    respond(7, RSP_CLOSE);
    expect_prim(7, PRIM_CLOSE);
    expect_request(7, REQ_CLOSE);
    partner_close(7);
    wait_cycles(20);
    cfg_expect(7, 0, REG_STATUS, 32'hFFFF_FFFF, 32'h0);

    cfg_write(1, 0, REG_STATUS, 32'h20);
    cfg_write(6, 0, REG_STATUS, 32'h20);

    // Lone requests give each kind's delay from its last phy packet to the cluster port
    open_from_phy(8'h55, PLAIN_OPEN_FIRST);
    wait_cycles(40);
    send_frame(1, PLAIN_OPEN_FIRST + 1);
    wait_request(request);
    check_open_request(request, PLAIN_OPEN_FIRST + 1);
    open_delay = int'(request_cycle - rx_sent_cycle[1]);
    respond(1, RSP_REJECT);
    expect_prim(1, PRIM_OPEN_REJECT, 24'd0);
    send_prim(2, PRIM_CLOSE);
    expect_request(2, REQ_CLOSE);
    close_delay = int'(request_cycle - rx_sent_cycle[2]);
    partner_close(2);
    wait_cycles(20);
    open_from_phy(8'h04, PLAIN_OPEN_FIRST);
    wait_cycles(40);

    // CLOSE requests from the even tiles meet OPEN requests with a high awt from the odd ones
    // in one cycle, and every CLOSE goes first
    close_at = 1 + open_delay - close_delay;
    for (int k = close_at < 0 ? close_at : 0; k <= (close_at > 0 ? close_at : 0); k++) begin
      @(negedge clk);
      for (int t = 0; t < TILES; t++) begin
        if (t % 2 == 1 && k == 0)
          send_frame(t, PLAIN_OPEN_FIRST + t);
        if (t % 2 == 0 && k == close_at) begin
          send_prim(t, PRIM_CLOSE);
          partner_close(t);
        end
      end
    end
    for (int i = 0; i < TILES; i++) begin
      int expected_tile = int'(arbiter_orders[4][31 - 4*i -: 4]);
      wait_request(request);
      if (int'(request.tile) != expected_tile)
        fail($sformatf("CLOSE against OPEN: place %0d went to tile %0d kind %0d, expected tile %0d",
                       i, request.tile, request.kind, expected_tile));
      if (expected_tile % 2 == 0 && request.kind != REQ_CLOSE)
        fail($sformatf("tile %0d sent request kind %0d, expected CLOSE", request.tile, request.kind));
      if (expected_tile % 2 == 1) begin
        check_open_request(request, PLAIN_OPEN_FIRST + expected_tile);
        respond(expected_tile, RSP_REJECT);
      end
    end
    for (int t = 1; t < TILES; t += 2)
      expect_prim(t, PRIM_OPEN_REJECT, 24'd0);
    wait_cycles(30);
    expect_quiet("after CLOSE against OPEN");
    for (int t = 0; t < TILES; t++) begin
      cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_0003, 32'h0);
      cfg_expect(t, 0, REG_STATUS, 32'hFFFF_FFFF, t % 2 == 1 ? 32'h10 : 32'h0);
      cfg_write(t, 0, REG_STATUS, 32'h10);
    end

    test_inbound_pending();
    test_open_abort();
    test_held_requests();
  endtask

  function automatic logic [127:0] prim_in_lane(int lane, logic [7:0] code);
    logic [127:0] data = '0;
    data[32*lane +: 32] = {code, 24'd0};
    return data;
  endfunction

  // Collects the given number of requests and checks each tile's own order
  task automatic expect_tile_requests(int count, int kinds [TILES][$]);
    int next [TILES];
    for (int t = 0; t < TILES; t++)
      next[t] = 0;
    repeat (count) begin
      request_t request;
      int t;
      wait_request(request);
      t = int'(request.tile);
      if (next[t] >= kinds[t].size() || int'(request.kind) != kinds[t][next[t]])
        fail($sformatf("tile %0d: request %0d is of kind %0d", t, next[t], request.kind));
      next[t]++;
    end
  endtask

  // Inbound connections, each tile meeting another phy event in IN_PENDING
  task automatic test_inbound_pending();
    int kinds [TILES][$];
    for (int t = 0; t < TILES; t++)
      respond(t, RSP_INBOUND, 2'(t % 4));
    wait_cycles(10);
    for (int t = 0; t < TILES; t++)
      cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_0003, 32'h2);
    for (int t = 0; t < TILES; t++)
      if (t == 4 || t == 5)
        link_up_drive[t] = 1'b0;
      else
        send_xb(t, PLAIN_OPEN_FIRST + t);
    wait_drained();
    for (int t = 0; t < TILES; t++)
      case (t)
        0, 1: send_prim(t, PRIM_OPEN_REJECT);
        2, 3: send_frame(t, PLAIN_OPEN_FIRST + t, 0);
        4, 5: send_xb(t, PLAIN_OPEN_FIRST + t, 0);
        default: send_prim(t, PRIM_CLOSE);
      endcase
    wait_drained();
    wait_cycles(30);
    for (int t = 2; t < TILES; t++)
      if (t != 4 && t != 5)
        send_prim(t, PRIM_OPEN_ACCEPT);
    for (int t = 0; t < TILES; t++)
      kinds[t].push_back(t < 2 || t == 4 || t == 5 ? REQ_REJECT : REQ_ACCEPT);
    expect_tile_requests(TILES, kinds);
    for (int t = 0; t < TILES; t++)
      cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_0003, t < 2 || t == 4 || t == 5 ? 32'h0 : 32'h3);

    // Closes from the phy in the third and fourth lanes of a PRIM packet
    for (int t = 2; t < TILES; t++)
      if (t != 4 && t != 5)
        send_packet(t, TYPE_PRIM, prim_in_lane(t < 4 ? 2 : 3, t < 4 ? PRIM_CLOSE : PRIM_BREAK));
    for (int t = 0; t < TILES; t++) begin
      kinds[t].delete();
      if (t >= 2 && t != 4 && t != 5)
        kinds[t].push_back(REQ_CLOSE);
    end
    expect_tile_requests(4, kinds);
    wait_cycles(30);
    expect_quiet("after the inbound connections");
    for (int t = 0; t < TILES; t++) begin
      link_up_drive[t] = 1'b1;
      cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_0003, 32'h0);
      cfg_expect(t, 0, REG_STATUS, t == 4 || t == 5 ? 32'hFFFF_FFDF : 32'hFFFF_FFFF, 32'h0);
      cfg_write(t, 0, REG_STATUS, 32'h3F);
    end
  endtask

  // The link drops while each tile's OPEN waits for its answer
  task automatic test_open_abort();
    int kinds [TILES][$];
    for (int t = 0; t < TILES; t++)
      send_frame(t, PLAIN_OPEN_FIRST + t);
    for (int t = 0; t < TILES; t++)
      kinds[t].push_back(REQ_OPEN);
    expect_tile_requests(TILES, kinds);
    for (int t = 0; t < TILES; t++)
      link_up_drive[t] = 1'b0;
    wait_cycles(20);
    for (int t = 0; t < TILES; t++)
      cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_0003, 32'h1);

    // The link is back on tiles 6 and 7 and their phys open again
    for (int t = 6; t < TILES; t++) begin
      link_up_drive[t] = 1'b1;
      xr_ignore[t] = 1;
    end
    wait_cycles(5);
    for (int t = 6; t < TILES; t++)
      send_frame(t, PLAIN_OPEN_FIRST + t, 0);
    for (int t = 6; t < TILES; t++)
      expect_prim(t, PRIM_OPEN_REJECT, 24'd0);
    wait_drained();
    wait_cycles(20);
    expect_quiet("after an OPEN in OUT_ABORT");
    for (int t = 6; t < TILES; t++) begin
      xr_ignore[t] = 0;
      cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_0003, 32'h1);
    end

    for (int t = 0; t < TILES; t++) begin
      kinds[t].delete();
      case (t)
        0, 1: begin
          respond(t, RSP_ACCEPT);
          kinds[t].push_back(REQ_CLOSE);
        end
        2, 3: begin
          respond(t, RSP_INBOUND);
          kinds[t].push_back(REQ_REJECT);
        end
        default: respond(t, RSP_REJECT);
      endcase
    end
    expect_tile_requests(4, kinds);
    wait_cycles(30);
    expect_quiet("after the answers in OUT_ABORT");
    for (int t = 0; t < TILES; t++) begin
      link_up_drive[t] = 1'b1;
      cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_0003, 32'h0);
      cfg_write(t, 0, REG_STATUS, 32'h3F);
    end
  endtask

  // Four requests from each tile wait while the crossbar holds its ready low, and leave in order
  task automatic test_held_requests();
    int kinds [TILES][$];
    open_from_phy(8'hFF, PLAIN_OPEN_FIRST);
    wait_cycles(30);
    request_ready_pct = 0;
    for (int t = 0; t < TILES; t++)
      send_prim(t, PRIM_CLOSE);
    wait_cycles(20);
    for (int t = 0; t < TILES; t++)
      send_frame(t, PERSISTENT_OPEN_FIRST + t);
    wait_drained();
    for (int t = 0; t < TILES; t++)
      respond(t, RSP_ACCEPT);
    for (int t = 0; t < TILES; t++)
      expect_prim(t, PRIM_OPEN_ACCEPT);
    for (int t = 0; t < TILES; t++)
      send_prim(t, PRIM_CLOSE);
    wait_cycles(20);
    for (int t = 0; t < TILES; t++)
      send_frame(t, PLAIN_OPEN_FIRST + t);
    wait_drained();
    wait_cycles(20);
    request_ready_pct = 100;
    for (int i = 0; i < 4 * TILES; i++) begin
      request_t request;
      int t;
      wait_request(request);
      t = int'(request.tile);
      kinds[t].push_back(int'(request.kind));
      if (kinds[t].size() == 2)
        check_open_request(request, PERSISTENT_OPEN_FIRST + t);
      if (kinds[t].size() == 4) begin
        check_open_request(request, PLAIN_OPEN_FIRST + t);
        respond(t, RSP_REJECT);
      end
    end
    for (int t = 0; t < TILES; t++) begin
      if (kinds[t].size() != 4 || kinds[t][0] != REQ_CLOSE || kinds[t][1] != REQ_OPEN ||
          kinds[t][2] != REQ_CLOSE || kinds[t][3] != REQ_OPEN)
        fail($sformatf("tile %0d: held requests left as kinds %p", t, kinds[t]));
      expect_prim(t, PRIM_OPEN_REJECT, 24'd0);
      partner_close(t);
    end
    wait_cycles(30);
    expect_quiet("after the held requests");
    for (int t = 0; t < TILES; t++) begin
      cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_0003, 32'h0);
      cfg_expect(t, 0, REG_STATUS, 32'hFFFF_FFFF, 32'h10);
    end
  endtask

  // Short frames both ways on the given tiles, once each
  task automatic queue_traffic(logic [7:0] mask, int rounds);
    for (int i = 0; i < rounds; i++)
      for (int t = 0; t < TILES; t++)
        if (mask[t]) begin
          send_frame(t, SHORT_FIRST + (t + i) % SHORT_COUNT);
          send_frame(t, WORKLOAD_FIRST + (t + i) % 8);
          send_xb(t, SHORT_FIRST + (t + 2 * i) % SHORT_COUNT);
          send_xb(t, WORKLOAD_FIRST + (t + i + 5) % 8);
        end
  endtask

  // After a reset every descriptor and row is free, so the first grant of a new connection
  // covers them all
  task automatic expect_full_grant(int depth);
    wait_cycles(40);
    for (int t = 0; t < TILES; t++)
      if (partner_frames[t] != depth || partner_rows[t] != 256)
        fail($sformatf("tile %0d: first grant after reset is %0d frames and %0d rows", t,
                       partner_frames[t], partner_rows[t]));
  endtask

  // Makes the first packer decision after a reset a contest. Each tile's phy opens, and a
  // maximum-size frame from the crossbar is dropped in OUT_PENDING while an INBOUND response
  // crosses the OPEN. The response's OPEN_REJECT must wait for the drop to end, by which time
  // the inbound address frame is at the head behind the dropped frame. Tells for each tile
  // whether the OPEN_REJECT left ahead of the address frame.
  task automatic contest_start(output bit prim_first [TILES]);
    wait_cycles(10);
    for (int t = 0; t < TILES; t++)
      send_frame(t, PLAIN_OPEN_FIRST + t);
    repeat (TILES) begin
      request_t request;
      wait_request(request);
      check_open_request(request, PLAIN_OPEN_FIRST + int'(request.tile));
    end

    for (int t = 0; t < TILES; t++)
      send_xb(t, WORKLOAD_FIRST, 0);
    wait_cycles(20);
    for (int t = 0; t < TILES; t++) begin
      respond(t, RSP_INBOUND);
      send_xb(t, PLAIN_OPEN_FIRST + t);
    end
    for (int t = 0; t < TILES; t++)
      expect_prim(t, PRIM_OPEN_REJECT, 24'd1);
    wait_drained();
    for (int t = 0; t < TILES; t++)
      prim_first[t] = prim_cycle[t] < tx_frame_start[t];

    for (int t = 0; t < TILES; t++)
      send_prim(t, PRIM_OPEN_REJECT);
    repeat (TILES) begin
      request_t request;
      wait_request(request);
      if (request.kind != REQ_REJECT)
        fail($sformatf("tile %0d: request of kind %0d after the phy's OPEN_REJECT", request.tile,
                       request.kind));
    end
  endtask

  // A core reset clears the packer's turn between frames and primitives, so the contest must go
  // the same way after a reset that follows a frame on phy_tx and after one that follows a grant.
  task automatic reset_turn();
    bit after_frame [TILES];
    bit after_grant [TILES];

    for (int t = 0; t < TILES; t++)
      send_xb(t, SHORT_FIRST + 1);
    wait_drained();
    core_reset(12);
    contest_start(after_frame);

    open_from_phy(8'hFF, PLAIN_OPEN_FIRST);
    wait_cycles(40);
    core_reset(12);
    contest_start(after_grant);

    for (int t = 0; t < TILES; t++)
      if (after_frame[t] != after_grant[t])
        fail($sformatf("tile %0d: after a reset the OPEN_REJECT went %s the address frame when %s",
                       t, after_frame[t] ? "ahead of" : "behind",
                       "a frame was sent last, and the other way when a grant was"));
  endtask

  task automatic test_core_reset();
    int depth;

    read_desc_depth(depth);
    cfg_write(4, 0, REG_IDLE_LIMIT, 32'h7);
    cfg_write(0, 1, REG_ARB_CONTROL, 32'h0);
    open_from_phy(8'hFF, PLAIN_OPEN_FIRST);

    // One-beat frames last through the receive path before the reset
    for (int t = 0; t < TILES; t++)
      send_frame(t, SHORT_FIRST);
    wait_drained();
    wait_cycles(20);

    // Reset with every tile idle and ready
    reset_checks = 1;
    tiles_ready_at_reset = 1;
    core_reset(12);
    tiles_ready_at_reset = 0;

    // First accesses after the reset. The configuration port is offered a read from the first
    // cycle. On the phy side the tiles must ignore a primitive in their first cycle out of
    // reset (edge 4 after the rise) and take an address frame that starts in the next.
    fork
      cfg_expect(4, 0, REG_IDLE_LIMIT, 32'hFFFF_FFFF, 32'd100);
      begin
        wait_cycles(2);
        @(negedge clk);
        for (int t = 0; t < TILES; t++) begin
          send_prim(t, PRIM_OPEN_ACCEPT);
          send_frame(t, PLAIN_OPEN_FIRST + t);
        end
        accept_opens(8'hFF, PLAIN_OPEN_FIRST);
      end
    join
    expect_full_grant(depth);
    cfg_expect(0, 1, REG_ARB_CONTROL, 32'hFFFF_FFFF, 32'h1);
    for (int t = 0; t < TILES; t++)
      cfg_expect(t, 0, REG_STATUS, 32'hFFFF_FFFF, 32'h0);

    cfg_write(3, 0, REG_IDLE_LIMIT, 32'h7);
    cfg_write(0, 1, REG_ARB_CONTROL, 32'h0);
    queue_traffic(8'hFF, 4);
    wait_cycles(150);

    // Reset in mid-traffic, with transfers offered on every port
    fork
      core_reset(40);
      begin
        wait_cycles(5);
        for (int t = 0; t < TILES; t++) begin
          send_xb(t, WORKLOAD_FIRST, 0);
          send_prim(t, PRIM_CLOSE);
          send_frame(t, PLAIN_OPEN_FIRST + t, 0);
        end
        respond(1, RSP_ACCEPT);
        respond(6, RSP_INBOUND);
        xb_cfg_in_valid <= 1'b1;
        xb_cfg_in_sof <= 1'b1;
        xb_cfg_in_eof <= 1'b1;
        xb_cfg_in_data <= cfg_packet(cfg_command(1'b1, 1'b0, 3, REG_IDLE_LIMIT), 32'h9);
      end
    join

    // A read in the first cycle after the reset ends
    cfg_expect(3, 0, REG_IDLE_LIMIT, 32'hFFFF_FFFF, 32'd100);
    cfg_expect(0, 1, REG_ARB_CONTROL, 32'hFFFF_FFFF, 32'h1);
    cfg_expect(0, 1, REG_CFG_COUNT, 32'hFFFF_FFFF, 32'h2);
    cfg_expect(0, 1, REG_CLUSTER_STATUS, 32'hFFFF_FFFF, 32'h0);
    for (int t = 0; t < TILES; t++) begin
      cfg_expect(t, 0, REG_CONN_STATE, 32'hFFFF_FFFF, 32'h0);
      cfg_expect(t, 0, REG_STATUS, 32'hFFFF_FFFF, 32'h0);
      cfg_expect(t, 0, REG_RX_FRAMES, 32'hFFFF_FFFF, 32'h0);
      cfg_expect(t, 0, REG_TX_FRAMES, 32'hFFFF_FFFF, 32'h0);
    end
    expect_quiet("after the core reset");

    // Traffic starts again from zero credits
    open_from_phy(8'hFF, PLAIN_OPEN_FIRST);
    expect_full_grant(depth);
    queue_traffic(8'hFF, 2);
    wait_drained();
    for (int t = 0; t < TILES; t++) begin
      cfg_expect(t, 0, REG_RX_FRAMES, 32'hFFFF_FFFF, 32'd5);
      cfg_expect(t, 0, REG_TX_FRAMES, 32'hFFFF_FFFF, 32'd4);
      cfg_expect(t, 0, REG_STATUS, 32'hFFFF_FFFF, 32'h0);
    end
    expect_quiet("after the traffic");

    reset_turn();
    expect_quiet("at the end");
  endtask

  // Waits for the idle close of tile t and checks when it came, in ns after the reference
  task automatic expect_idle_close(int t, realtime reference, realtime earliest, realtime latest);
    realtime seen;
    int waited = 0;
    while (prim_seen[t].size() == 0) begin
      @(posedge clk);
      waited++;
      if ($realtime - reference > latest + 1000.0)
        fail($sformatf("tile %0d: no idle close", t));
    end
    seen = $realtime - reference;
    expect_prim(t, PRIM_CLOSE);
    expect_request(t, REQ_CLOSE);
    if (seen < earliest || seen > latest)
      fail($sformatf("tile %0d: idle close %0.1f ns after the reference, expected %0.1f to %0.1f",
                     t, seen, earliest, latest));
    partner_close(t);
  endtask

  task automatic wait_ns(realtime span);
    realtime deadline = $realtime + span;
    while ($realtime < deadline)
      @(posedge clk);
  endtask

  // The tile's idle timer restarts on frame beats at its ports, a few cycles after the bench
  // sees them, so each window has 60 cycles of slack.
  task automatic test_idle();
    realtime last_beat;
    realtime slack = 60.0 * period_ns;

    cfg_write(2, 0, REG_IDLE_LIMIT, 32'd2);
    cfg_write(5, 0, REG_IDLE_LIMIT, 32'd0);
    for (int t = 0; t < TILES; t++)
      if (t != 2 && t != 5)
        cfg_write(t, 0, REG_IDLE_LIMIT, 32'd1);
    open_from_phy(8'b0010_0100, PERSISTENT_OPEN_FIRST);
    open_from_phy(8'b1101_1011, PLAIN_OPEN_FIRST);
    cfg_expect(2, 0, REG_CONN_STATE, 32'h0000_003F, 32'h0000_0013);

    // Credit counts as granted, then saturated
    wait_cycles(20);
    cfg_expect(5, 0, REG_CONN_STATE, 32'hFFFF_FFFF, 32'h0210_0813);
    for (int i = 0; i < 4; i++)
      send_packet(6, TYPE_XPRIM, credit_data(16, 256));
    wait_cycles(20);
    cfg_expect(6, 0, REG_CONN_STATE, 32'hFFFF_FFFF, 32'h03FF_3F03);

    // Frames less than a tick apart keep the connection open
    for (int i = 0; i < 6; i++) begin
      if (i % 2 == 0)
        send_frame(2, SHORT_FIRST + 3);
      else
        send_xb(2, SHORT_FIRST + 2);
      wait_drained();
      wait_ns(800.0 - 30.0 * period_ns);
    end
    expect_quiet("while frames keep the connection busy");
    last_beat = $realtime - 770.0;

    expect_idle_close(2, last_beat, 1000.0 - slack, 2000.0 + slack);
    cfg_expect(2, 0, REG_CONN_STATE, 32'h0000_FF1F, 32'h0);
    cfg_expect(2, 0, REG_STATUS, 32'hFFFF_FFFF, 32'h0);

    // A closing phy and crossbar after the idle close are ignored without a status bit
    send_prim(2, PRIM_CLOSE);
    respond(2, RSP_CLOSE);
    wait_ns(3000.0);
    expect_quiet("on tiles without a running idle timer");
    cfg_expect(2, 0, REG_STATUS, 32'hFFFF_FFFF, 32'h0);
    cfg_expect(5, 0, REG_CONN_STATE, 32'h0000_001F, 32'h0000_0013);
    for (int t = 0; t < TILES; t++)
      if (t != 2 && t != 5)
        cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_001F, 32'h0000_0003);

    // A fresh limit takes effect on a running connection
    cfg_write(5, 0, REG_IDLE_LIMIT, 32'd1);
    expect_idle_close(5, $realtime, 0.0, 1000.0 + slack);
    cfg_expect(5, 0, REG_CONN_STATE, 32'h0000_0003, 32'h0);
  endtask

  task automatic test_timer_reset();
    realtime released;
    realtime slack = 60.0 * period_ns;

    cfg_write(0, 0, REG_IDLE_LIMIT, 32'd4);
    open_from_phy(8'b0000_0001, PERSISTENT_OPEN_FIRST);
    open_from_phy(8'b1111_1110, PLAIN_OPEN_FIRST);
    send_frame(0, SHORT_FIRST + 1);
    send_xb(0, SHORT_FIRST + 4);
    wait_drained();

    // Timer reset alone, in mid-traffic on the other tiles
    wait_ns(2200.0);
    queue_traffic(8'b1111_1110, 3);
    wait_ns(300.0);
    #(3.3);
    tmr_rst_n = 1'b0;
    queue_traffic(8'b1111_1110, 3);
    wait_drained();
    wait_ns(4000.0);
    cfg_expect(0, 0, REG_CONN_STATE, 32'h0000_001F, 32'h0000_0013);
    expect_quiet("in the timer reset");
    #(4.1);
    tmr_rst_n = 1'b1;
    released = $realtime;

    // An access in the first cycle after the timer reset
    cfg_expect(0, 0, REG_IDLE_LIMIT, 32'hFFFF_FFFF, 32'd4);

    // Two or three ticks were counted before the reset, so one or two remain
    expect_idle_close(0, released, 1000.0, 2000.0 + slack);
    for (int t = 1; t < TILES; t++) begin
      cfg_expect(t, 0, REG_STATUS, 32'hFFFF_FFFF, 32'h0);
      cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_0003, 32'h3);
      cfg_expect(t, 0, REG_RX_FRAMES, 32'hFFFF_FFFF, 32'd13);
      cfg_expect(t, 0, REG_TX_FRAMES, 32'hFFFF_FFFF, 32'd12);
    end
  endtask

  // A mixed run: short and long frames, errors both ways, stalls on every ready and valid,
  // and tile 7 rate-matched to 6G (+rate= sets the other tiles' rate)
  task automatic test_traffic();
    int link_kinds [TILES][$];
    int seed = 1;
    int rate = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rate=%d", rate));
    void'($urandom(seed));
    open_from_phy(8'h7F, PLAIN_OPEN_FIRST, 2'(rate));
    open_from_phy(8'h80, PLAIN_OPEN_FIRST, 2'd2);
    cfg_expect(7, 0, REG_CONN_STATE, 32'h0000_003F, 32'h0000_002B);
    xb_ready_stall_pct = 20;
    tx_ready_stall_pct = 15;
    xb_valid_gap_pct = 10;
    idle_inside_pct = 5;
    request_ready_pct = 60;
    queue_traffic(8'hFF, 3);
    send_frame(3, BAD_CRC_FRAME);
    send_xb(6, TX_ERR_FRAME);
    queue_traffic(8'hFF, 1);
    wait_drained(60000);
    xb_ready_stall_pct = 0;
    tx_ready_stall_pct = 0;
    xb_valid_gap_pct = 0;
    idle_inside_pct = 0;

    // A rate-matched transmit store filled to its last row while the phy holds off
    if (rate != 0) begin
      for (int t = 0; t < TILES; t++) begin
        tx_ready_hold[t] = 1;
        send_xb(t, WORKLOAD_FIRST + t);
        send_xb(t, WORKLOAD_FIRST + (t + 1) % 8);
        send_xb(t, SHORT_FIRST + 5);
        send_xb(t, SHORT_FIRST + 5);
        for (int i = 0; i < 3; i++)
          send_xb(t, SHORT_FIRST + 3);
        send_xb(t, WORKLOAD_FIRST + (t + 2) % 8);
      end
      wait_cycles(1200);
      for (int t = 0; t < TILES; t++)
        tx_ready_hold[t] = 0;
      wait_drained();
    end

    // Malformed packets are dropped and flagged, and the link carries on. The interface note
    // gives no status for a FRAME outside a frame or a FIRST of a bad kind or length, so only
    // the primitives' malformed bit is judged.
    for (int t = 0; t < TILES; t++) begin
      send_prim(t, 8'h77);
      send_packet(t, TYPE_XPRIM, {8'h81, 120'd0});
      send_packet(t, TYPE_FRAME, {32'h1234_5678, 96'd0});
      send_packet(t, TYPE_FIRST, {96'd0, 32'h8000_0002});
      send_packet(t, TYPE_FIRST, {96'd0, 32'h0000_0000});
      send_frame(t, SHORT_FIRST);
    end
    wait_drained();
    for (int t = 0; t < TILES; t++) begin
      cfg_expect(t, 0, REG_STATUS, 32'hFFFF_FFF2, 32'h2);
      cfg_write(t, 0, REG_STATUS, 32'h6);
      cfg_expect(t, 0, REG_STATUS, 32'hFFFF_FFF7, t == 3 ? 32'h1 : 32'h0);
      cfg_expect(t, 0, REG_CRC_ERRORS, 32'hFFFF_FFFF, t == 3 ? 32'h1 : 32'h0);
      cfg_expect(t, 0, REG_RX_FRAMES, 32'hFFFF_FFFF, t == 3 ? 32'd11 : 32'd10);
      cfg_expect(t, 0, REG_TX_FRAMES, 32'hFFFF_FFFF,
                 (t == 6 ? 32'd9 : 32'd8) + (rate != 0 ? 32'd8 : 32'd0));
      cfg_write(t, 0, REG_STATUS, 32'h3F);
    end

    // Connections close from both sides and credits are voided
    for (int t = 0; t < TILES; t++)
      if (t % 2 == 0) begin
        send_prim(t, PRIM_CLOSE);
        partner_close(t);
        expect_request(t, REQ_CLOSE);
      end else begin
        respond(t, RSP_CLOSE);
        expect_prim(t, PRIM_CLOSE);
        partner_close(t);
        expect_request(t, REQ_CLOSE);
      end
    wait_cycles(40);
    for (int t = 0; t < TILES; t++)
      cfg_expect(t, 0, REG_CONN_STATE, 32'h03FF_3F03, 32'h0);
    expect_quiet("after the closes");

    // Frames start only with a frame credit and every row credit they need
    for (int t = 0; t < TILES; t++) begin
      send_frame(t, PLAIN_OPEN_FIRST + t);
      partner_grants[t] = 0;
    end
    for (int t = 0; t < TILES; t++) begin
      request_t request;
      wait_request(request);
      respond(int'(request.tile), RSP_ACCEPT);
    end
    for (int t = 0; t < TILES; t++) begin
      expect_prim(t, PRIM_OPEN_ACCEPT);
      send_packet(t, TYPE_XPRIM, credit_data(1, rows_of(MAX_LENGTH) - 1));
      send_xb(t, WORKLOAD_FIRST + t);
    end
    wait_cycles(300);
    for (int t = 0; t < TILES; t++) begin
      if (phy_expect[t].size() == 0 || tx_in_frame[t])
        fail($sformatf("tile %0d: a frame started without its row credits", t));
      send_packet(t, TYPE_XPRIM, credit_data(0, 1));
    end
    wait_drained();
    for (int t = 0; t < TILES; t++) begin
      send_packet(t, TYPE_XPRIM, credit_data(0, rows_of(MAX_LENGTH)));
      send_xb(t, WORKLOAD_FIRST + 7 - t);
    end
    wait_cycles(300);
    for (int t = 0; t < TILES; t++) begin
      if (phy_expect[t].size() == 0 || tx_in_frame[t])
        fail($sformatf("tile %0d: a frame started without a frame credit", t));
      send_packet(t, TYPE_XPRIM, credit_data(1, 0));
    end
    wait_drained();

    // A frame that arrives without credit is dropped
    for (int t = 0; t < TILES; t++) begin
      xb_ready_hold[t] = 1;
      for (int i = 0; i < 3; i++)
        send_frame(t, WORKLOAD_FIRST + (t + i) % 8);
      send_frame(t, WORKLOAD_FIRST + (t + 3) % 8, 0, 1);
    end
    wait_cycles(400);
    for (int t = 0; t < TILES; t++)
      xb_ready_hold[t] = 0;
    wait_drained();
    for (int t = 0; t < TILES; t++) begin
      cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_0003, 32'h3);
      cfg_expect(t, 0, REG_STATUS, 32'hFFFF_FFF7, 32'h4);
    end

    // Link loss closes each tile, which then ignores its phy
    for (int t = 0; t < TILES; t++) begin
      link_up_drive[t] = 1'b0;
      partner_close(t);
    end
    for (int t = 0; t < TILES; t++) begin
      request_t request;
      wait_request(request);
      if (request.kind != REQ_CLOSE)
        fail($sformatf("tile %0d sent request kind %0d on link loss", request.tile, request.kind));
    end
    for (int t = 0; t < TILES; t++)
      send_frame(t, PLAIN_OPEN_FIRST + t, 0);
    wait_drained();
    wait_cycles(40);
    for (int t = 0; t < TILES; t++) begin
      cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_0003, 32'h0);
      link_up_drive[t] = 1'b1;
    end
    expect_quiet("with the links down");

    // Frames cut short on receive, by link loss on the even tiles and by a lone FIRST packet
    // on the odd ones. Each ends at once with an errored eof beat and counts no CRC error.
    // Tiles 6 and 7 cut an L = 7 frame where its CRC would come alone in the next packet.
    for (int t = 0; t < TILES; t++)
      cfg_write(t, 0, REG_STATUS, 32'h3F);
    open_from_phy(8'hFF, PLAIN_OPEN_FIRST, 2'(rate));
    wait_cycles(30);
    for (int t = 0; t < TILES; t++) begin
      rx_cut_at[t] = t < 6 ? 5 + t : 2;
      rx_cut_by_link[t] = t % 2 == 0;
      xr_cut_ok[t] = 1;
      xr_cuts[t] = 0;
      send_frame(t, t < 6 ? WORKLOAD_FIRST + t : SHORT_FIRST + 4);
    end
    for (int t = 0; t < TILES; t += 2)
      link_kinds[t].push_back(REQ_CLOSE);
    expect_tile_requests(4, link_kinds);
    for (int t = 0; t < TILES; t += 2)
      partner_close(t);
    wait_drained();
    for (int t = 0; t < TILES; t++) begin
      if (xr_cuts[t] != 1)
        fail($sformatf("tile %0d: the frame cut short did not end with an errored eof beat", t));
      xr_cut_ok[t] = 0;
      link_up_drive[t] = 1'b1;
      cfg_expect(t, 0, REG_CRC_ERRORS, 32'hFFFF_FFFF, t == 3 ? 32'h1 : 32'h0);
      cfg_expect(t, 0, REG_STATUS, 32'hFFFF_FFF3, t % 2 == 1 ? 32'h2 : 32'h0);
      cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_0003, t % 2 == 1 ? 32'h3 : 32'h0);
    end

    // The odd tiles carry on
    for (int t = 1; t < TILES; t += 2)
      send_frame(t, SHORT_FIRST + 4);
    wait_drained();
    expect_quiet("after the frames cut short");
  endtask

  // BOUNDARIES THROUGH THE CROSSBAR MODEL

  task automatic wait_phy_frames(int t, int count, int limit = 5000);
    int waited = 0;
    while (phy_frames[t] < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("tile %0d: %0d frames on phy_tx, expected %0d", t, phy_frames[t], count));
    end
  endtask

  task automatic wait_switched(int limit = 20000);
    int waited = 0;
    forever begin
      bit busy = 0;
      for (int t = 0; t < TILES; t++)
        busy |= rx_queue[t].size() != 0 || rx_in_frame[t] || xb_expect[t].size() != 0 ||
                xr_in_frame[t] || xbar_in[t].size() != 0 || xbar_out[t].size() != 0 ||
                xbar_pending[t].size() != 0 || phy_expect[t].size() != 0 || tx_in_frame[t];
      if (!busy)
        break;
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        for (int t = 0; t < TILES; t++)
          $display("tile %0d: rx queue %0d, xb_rx expected %0d, crossbar %0d in %0d out, %s %0d",
                   t, rx_queue[t].size(), xb_expect[t].size(), xbar_in[t].size(),
                   xbar_out[t].size(), "phy_tx expected", phy_expect[t].size());
        fail("frames through the crossbar did not drain");
      end
    end
    wait_cycles(20);
  endtask

  // The source's phy opens a connection to the destination, whose phy accepts it
  task automatic xbar_connect(int source, int dest, logic [1:0] source_rate,
                              logic [1:0] dest_rate);
    int frames_before = phy_frames[dest];
    xbar_rate[source] = source_rate;
    xbar_rate[dest] = dest_rate;
    send_frame(source, PLAIN_OPEN_FIRST + dest);
    wait_phy_frames(dest, frames_before + 1);
    send_prim(dest, PRIM_OPEN_ACCEPT);
    expect_prim(source, PRIM_OPEN_ACCEPT);
    wait_cycles(10);
    if (xbar_state[source] != XBAR_OPEN || xbar_state[dest] != XBAR_OPEN)
      fail($sformatf("tiles %0d and %0d: connection at the crossbar is %s and %s", source, dest,
                     xbar_state[source].name(), xbar_state[dest].name()));
  endtask

  // The destination's phy grants one frame and then holds its credit until the source's phy
  // is inside its third frame, so the source's receive path spills.
  task automatic boundary_spill(int source, int dest);
    int entries [$] = '{WORKLOAD_FIRST, WORKLOAD_FIRST + 1, WORKLOAD_FIRST + 2, WORKLOAD_FIRST + 3,
                        SHORT_FIRST + 5, SHORT_FIRST, WORKLOAD_FIRST + 4, WORKLOAD_FIRST + 5,
                        SHORT_FIRST + 3, WORKLOAD_FIRST + 6, WORKLOAD_FIRST + 7, SHORT_FIRST + 4};
    int waited = 0;
    xbar_connect(source, dest, 2'd0, 2'd0);
    partner_open(source);
    partner_grants[dest] = 1;
    owed_frames[dest] = 1;
    owed_rows[dest] = rows_of(MAX_LENGTH);
    wait_cycles(20);
    partner_withhold[dest] = 1;
    tx_gap_max[dest] = 0;

    foreach (entries[i])
      send_frame(source, entries[i]);
    while (rx_queue[source].size() > entries.size() - 3) begin
      @(posedge clk);
      waited++;
      if (waited > 3000)
        fail($sformatf("tile %0d: its phy did not reach the third frame", source));
    end
    wait_cycles(30);
    owed_frames[dest] += 7;
    owed_rows[dest] += 7 * rows_of(MAX_LENGTH);
    partner_withhold[dest] = 0;
    wait_switched();

    $display("tile %0d: longest gap inside a frame on phy_tx %0d cycles", dest, tx_gap_max[dest]);
    if (tx_gap_max[dest] == 0)
      fail($sformatf("tile %0d: no cycle without valid inside a frame while tile %0d %s", dest,
                     source, "drained its spill"));
    cfg_expect(source, 0, REG_STATUS, 32'hFFFF_FFFF, 32'h8);
    cfg_expect(dest, 0, REG_STATUS, 32'hFFFF_FFFF, 32'h0);
    cfg_expect(source, 0, REG_RX_FRAMES, 32'hFFFF_FFFF, 32'(entries.size() + 1));
    cfg_expect(dest, 0, REG_TX_FRAMES, 32'hFFFF_FFFF, 32'(entries.size() + 1));
    cfg_write(source, 0, REG_STATUS, 32'h8);

    send_prim(source, PRIM_CLOSE);
    partner_close(source);
    expect_prim(dest, PRIM_CLOSE);
    partner_close(dest);
    wait_closes();
    wait_cycles(20);
    cfg_expect(source, 0, REG_CONN_STATE, 32'h0000_0003, 32'h0);
    cfg_expect(dest, 0, REG_CONN_STATE, 32'h0000_0003, 32'h0);
  endtask

  // The source's link drops after 30 packets of a frame that the destination is sending on
  task automatic boundary_cut(int source, int dest, int third);
    int depth;
    read_desc_depth(depth);
    xbar_connect(source, dest, 2'd0, 2'd0);
    partner_open(source);
    partner_open(dest);
    wait_cycles(30);
    rx_cut_at[source] = 30;
    rx_cut_by_link[source] = 1;
    xr_cut_ok[source] = 1;
    xr_cuts[source] = 0;
    bad_frames[dest] = 0;
    send_frame(source, WORKLOAD_FIRST + 5);
    expect_prim(dest, PRIM_CLOSE, 24'd0, 3000);
    if (xr_cuts[source] != 1)
      fail($sformatf("tile %0d: the frame cut by link loss did not end on xb_rx %s", source,
                     "with an errored eof beat"));
    if (bad_frames[dest] != 1)
      fail($sformatf("tile %0d: CLOSE on phy_tx before the frame cut short", dest));
    partner_close(source);
    partner_close(dest);
    xr_cut_ok[source] = 0;
    wait_cycles(20);
    cfg_expect(source, 0, REG_CONN_STATE, 32'h0000_0003, 32'h0);
    cfg_expect(dest, 0, REG_CONN_STATE, 32'h0000_0003, 32'h0);
    cfg_expect(source, 0, REG_CRC_ERRORS, 32'hFFFF_FFFF, 32'h0);
    cfg_expect(source, 0, REG_STATUS, 32'h0000_0001, 32'h0);
    link_up_drive[source] = 1'b1;

    // The destination opens again, grants its phy and carries frames both ways
    xbar_connect(dest, third, 2'd0, 2'd0);
    wait_cycles(30);
    if (partner_frames[dest] != depth || partner_rows[dest] != 256)
      fail($sformatf("tile %0d: grant after the frame cut short is %0d frames and %0d rows", dest,
                     partner_frames[dest], partner_rows[dest]));
    partner_open(dest);
    partner_open(third);
    send_frame(third, SHORT_FIRST + 4);
    send_frame(dest, SHORT_FIRST + 2);
    wait_switched();
    send_prim(third, PRIM_CLOSE);
    partner_close(third);
    expect_prim(dest, PRIM_CLOSE);
    partner_close(dest);
    wait_closes();
  endtask

  // The source, at 6G, sends three full frames and CLOSE, then opens to a third tile. Two frames
  // from the destination wait in the source's transmit store, since its phy grants nothing.
  task automatic boundary_reopen(int source, int dest, int third);
    int stale [$] = '{SHORT_FIRST + 1, SHORT_FIRST + 3};
    int dest_frames;
    int third_frames;
    int waited = 0;
    xbar_connect(source, dest, 2'd2, 2'd0);
    cfg_expect(source, 0, REG_CONN_STATE, 32'h0000_003F, 32'h0000_002B);
    partner_open(dest);
    partner_grants[source] = 1;
    foreach (stale[i])
      send_frame(dest, stale[i]);
    while (rx_queue[dest].size() != 0 || rx_in_frame[dest] || xb_expect[dest].size() != 0 ||
           xbar_beats_toward(source)) begin
      @(posedge clk);
      waited++;
      if (waited > 3000)
        fail($sformatf("tile %0d: frames for tile %0d not taken on xb_tx", dest, source));
    end
    if (phy_expect[source].size() != stale.size())
      fail($sformatf("tile %0d: %0d frames routed to it, expected %0d", source,
                     phy_expect[source].size(), stale.size()));
    phy_expect[source].delete();
    tx_sent_cycle[source].delete();
    stale_entries[source] = stale;

    // Old frames reach the destination alone, then its CLOSE
    dest_frames = phy_frames[dest];
    third_frames = phy_frames[third];
    for (int i = 0; i < 3; i++)
      send_frame(source, WORKLOAD_FIRST + i);
    send_prim(source, PRIM_CLOSE);
    send_frame(source, PLAIN_OPEN_FIRST + third);
    waited = 0;
    while (rx_queue[source].size() != 0 || rx_in_frame[source]) begin
      @(posedge clk);
      waited++;
      if (waited > 3000)
        fail($sformatf("tile %0d: its phy did not send three frames and CLOSE", source));
    end
    partner_close(source);
    expect_prim(dest, PRIM_CLOSE, 24'd0, 5000);
    partner_close(dest);
    if (phy_frames[dest] != dest_frames + 3)
      fail($sformatf("tile %0d: %0d frames on phy_tx before CLOSE, expected 3", dest,
                     phy_frames[dest] - dest_frames));

    // The address frame and the new connection's frames reach the third tile alone
    wait_phy_frames(third, third_frames + 1);
    send_prim(third, PRIM_OPEN_ACCEPT);
    expect_prim(source, PRIM_OPEN_ACCEPT);
    partner_open(source);
    partner_open(third);
    wait_cycles(300);
    cfg_expect(source, 0, REG_STATUS, 32'hFFFF_FFF7, 32'h20);
    cfg_expect(source, 0, REG_TX_FRAMES, 32'hFFFF_FFFF, 32'h0);
    send_frame(source, SHORT_FIRST + 5);
    send_frame(third, SHORT_FIRST);
    wait_switched();
    cfg_expect(source, 0, REG_TX_FRAMES, 32'hFFFF_FFFF, 32'h1);
    cfg_write(source, 0, REG_STATUS, 32'h28);

    send_prim(third, PRIM_CLOSE);
    partner_close(third);
    expect_prim(source, PRIM_CLOSE, 24'd0, 3000);
    partner_close(source);
    wait_closes();
    wait_cycles(20);
    stale_entries[source].delete();
    for (int t = 0; t < TILES; t++)
      cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_0003, 32'h0);
  endtask

  // The destination's phy sends three frames that wait on its xb_rx, then the source's phy
  // closes. The crossbar's CLOSE response closes the destination, whose frames leave xb_rx ahead
  // of its CLOSE request and reach the source, which drops them at its transmit head.
  task automatic boundary_late(int source, int dest);
    int late [$] = '{SHORT_FIRST + 1, SHORT_FIRST + 2, SHORT_FIRST + 3};
    int waited = 0;
    xbar_connect(source, dest, 2'd0, 2'd0);
    partner_open(source);
    partner_open(dest);
    wait_cycles(30);
    xb_ready_hold[dest] = 1;
    foreach (late[i])
      send_frame(dest, late[i]);
    while (rx_queue[dest].size() != 0 || rx_in_frame[dest]) begin
      @(posedge clk);
      waited++;
      if (waited > 3000)
        fail($sformatf("tile %0d: its phy did not send the frames to be held", dest));
    end
    wait_cycles(20);

    cfg_write(source, 0, REG_STATUS, 32'h3F);
    cfg_write(dest, 0, REG_STATUS, 32'h3F);
    xbar_late[source] = 0;
    send_prim(source, PRIM_CLOSE);
    partner_close(source);
    expect_prim(dest, PRIM_CLOSE, 24'd0, 3000);
    partner_close(dest);
    wait_cycles(40);
    if (!xbar_owes_close[dest])
      fail($sformatf("tile %0d: crossbar state %s with no CLOSE request owed while frames wait %s",
                     dest, xbar_state[dest].name(), "on its xb_rx"));
    xb_ready_hold[dest] = 0;
    wait_closes();
    wait_switched();
    if (xbar_late[source] != late.size())
      fail($sformatf("tile %0d: %0d frames of the closed tile %0d reached it, expected %0d", source,
                     xbar_late[source], dest, late.size()));
    cfg_expect(source, 0, REG_STATUS, 32'hFFFF_FFFF, 32'h20);
    cfg_expect(dest, 0, REG_STATUS, 32'hFFFF_FFF7, 32'h0);
    cfg_expect(source, 0, REG_CONN_STATE, 32'h0000_0003, 32'h0);
    cfg_expect(dest, 0, REG_CONN_STATE, 32'h0000_0003, 32'h0);
    cfg_write(source, 0, REG_STATUS, 32'h20);
    cfg_write(dest, 0, REG_STATUS, 32'h8);
    stale_entries[source].delete();
  endtask

  // The destination's frames queue in the source's transmit store (6G) behind one that its phy
  // holds half sent. The source's phy then closes and opens to a third tile while the hold
  // lasts, so the queued frames are still in the path when the new connection starts.
  task automatic boundary_stall(int source, int dest, int third);
    int stale [$] = '{SHORT_FIRST + 5, SHORT_FIRST + 3, SHORT_FIRST + 4, SHORT_FIRST + 5};
    int fresh [$] = '{SHORT_FIRST, WORKLOAD_FIRST + 1, SHORT_FIRST + 1, WORKLOAD_FIRST + 2};
    int third_frames;
    int waited = 0;
    xbar_connect(source, dest, 2'd2, 2'd0);
    partner_open(source);
    partner_open(dest);
    wait_cycles(30);

    // First frame held on phy_tx
    send_frame(dest, WORKLOAD_FIRST);
    while (!tx_in_frame[source]) begin
      @(posedge clk);
      waited++;
      if (waited > 3000)
        fail($sformatf("tile %0d: no frame started on phy_tx", source));
    end
    tx_ready_hold[source] = 1;

    // Stale frames queue behind it
    foreach (stale[i])
      send_frame(dest, stale[i]);
    waited = 0;
    while (rx_queue[dest].size() != 0 || rx_in_frame[dest] || xb_expect[dest].size() != 0 ||
           xbar_beats_toward(source)) begin
      @(posedge clk);
      waited++;
      if (waited > 3000)
        fail($sformatf("tile %0d: frames for tile %0d not taken on xb_tx", dest, source));
    end
    if (phy_expect[source].size() != stale.size())
      fail($sformatf("tile %0d: %0d frames routed to it behind the held one, expected %0d", source,
                     phy_expect[source].size(), stale.size()));
    phy_expect[source].delete();
    tx_sent_cycle[source].delete();
    stale_entries[source] = stale;

    // Close and reopen while phy_tx is held
    third_frames = phy_frames[third];
    cfg_write(source, 0, REG_STATUS, 32'h3F);
    send_prim(source, PRIM_CLOSE);
    send_frame(source, PLAIN_OPEN_FIRST + third);
    expect_prim(dest, PRIM_CLOSE, 24'd0, 3000);
    partner_close(dest);
    partner_close(source);
    wait_phy_frames(third, third_frames + 1);
    send_prim(third, PRIM_OPEN_ACCEPT);
    wait_cycles(100);
    if (!tx_in_frame[source])
      fail($sformatf("tile %0d: the held frame ended on phy_tx before the new connection", source));
    tx_ready_hold[source] = 0;

    // Held frame ends, then only the new connection's frames
    expect_prim(source, PRIM_OPEN_ACCEPT, 24'd0, 3000);
    partner_open(source);
    partner_open(third);
    wait_cycles(100);
    cfg_expect(source, 0, REG_STATUS, 32'h0000_0020, 32'h20);
    foreach (fresh[i])
      send_frame(third, fresh[i]);
    send_frame(source, SHORT_FIRST + 2);
    wait_switched();
    cfg_write(source, 0, REG_STATUS, 32'h3F);

    send_prim(third, PRIM_CLOSE);
    partner_close(third);
    expect_prim(source, PRIM_CLOSE, 24'd0, 3000);
    partner_close(source);
    wait_closes();
    wait_cycles(20);
    stale_entries[source].delete();
    for (int t = 0; t < TILES; t++)
      cfg_expect(t, 0, REG_CONN_STATE, 32'h0000_0003, 32'h0);
  endtask

  task automatic test_boundaries();
    check_builder();
    xbar_reset();
    xbar_on = 1;
    boundary_spill(1, 6);
    boundary_cut(4, 3, 0);
    boundary_reopen(5, 2, 7);
    boundary_late(0, 3);
    boundary_stall(3, 6, 1);
    wait_closes();
  endtask

  // WATCHDOG

  initial begin
    automatic realtime limit_ns = 200000.0;
    #(limit_ns);
    fail("watchdog");
  end

  // MAIN

  initial begin
    for (int t = 0; t < TILES; t++) begin
      rx_valid_drive[t] = 1'b0;
      rx_type_drive[t] = '0;
      rx_data_drive[t] = '0;
      tx_ready_drive[t] = 1'b1;
      xb_ready_drive[t] = 1'b1;
      link_up_drive[t] = 1'b0;
      xb_valid_drive[t] = 1'b0;
      xb_data_drive[t] = '0;
      xb_sof_drive[t] = 1'b0;
      xb_eof_drive[t] = 1'b0;
      xb_dwords_drive[t] = '0;
      xb_err_drive[t] = 1'b0;
      bad_from[t] = -1;
      bad_to[t] = -1;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    start_up();

    // No run can catch a mutant of rx_crc's test of in_crc_only or of bit 5 of credit_check's
    // row margin, since neither changes an output. The transmit rate match's row guard and drop
    // flag act only on a crossbar frame of more than 66 beats, which the interface rules out.
    // Mutants there stay survivors.
    case (test_name)
      "workload": test_workload();
      "config": test_config();
      "arbiter": test_arbiter();
      "core_reset": test_core_reset();
      "timer_reset": test_timer_reset();
      "idle": test_idle();
      "traffic": test_traffic();
      "boundaries": test_boundaries();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    expect_quiet("at the end");
    $display("BENCH PASS");
    $finish;
  end

endmodule
