// One packet-mode link tile: phy framing, connection unit, rate match and registers.
module link_tile #(
  parameter int DESC_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tmr_tick,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // PHY RECEIVE AND STATUS
  input  logic         phy_rx_valid,
  input  logic [1:0]   phy_rx_type,
  input  logic [127:0] phy_rx_data,
  input  logic         phy_link_up,

  // PHY TRANSMIT
  output logic         phy_tx_valid,
  output logic [1:0]   phy_tx_type,
  output logic [127:0] phy_tx_data,
  input  logic         phy_tx_ready,

  // CROSSBAR RECEIVE
  output logic         xb_rx_valid,
  output logic [127:0] xb_rx_data,
  output logic         xb_rx_sof,
  output logic         xb_rx_eof,
  output logic [1:0]   xb_rx_dwords,
  output logic         xb_rx_err,
  input  logic         xb_rx_ready,

  // CROSSBAR TRANSMIT
  input  logic         xb_tx_valid,
  input  logic [127:0] xb_tx_data,
  input  logic         xb_tx_sof,
  input  logic         xb_tx_eof,
  input  logic [1:0]   xb_tx_dwords,
  input  logic         xb_tx_err,
  output logic         xb_tx_ready,

  // CONNECTION REQUEST AND RESPONSE
  output logic         xb_con_req_valid,
  output logic [1:0]   xb_con_req_kind,
  output logic [63:0]  xb_con_req_addr,
  output logic [1:0]   xb_con_req_rate,
  output logic         xb_con_req_persist,
  output logic [15:0]  xb_con_req_awt,
  input  logic         xb_con_req_ready,
  input  logic         xb_con_rsp_valid,
  input  logic [2:0]   xb_con_rsp_kind,
  input  logic [1:0]   xb_con_rsp_rate,

  // CONFIGURATION CHAIN
  input  logic         cfg_req_in_valid,
  input  logic         cfg_req_in_last,
  input  logic [7:0]   cfg_req_in_data,
  output logic         cfg_rsp_out_valid,
  output logic         cfg_rsp_out_last,
  output logic [7:0]   cfg_rsp_out_data,
  output logic         cfg_req_out_valid,
  output logic         cfg_req_out_last,
  output logic [7:0]   cfg_req_out_data,
  input  logic         cfg_rsp_in_valid,
  input  logic         cfg_rsp_in_last,
  input  logic [7:0]   cfg_rsp_in_data
);

  // SCAN
  // Chains are stitched after placement, so the ports stay open in RTL.
  assign scan_out = 4'd0;

  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in;

  // CONNECTION UNIT SIGNALS
  logic [1:0]   conn_state;
  logic [1:0]   conn_rate;
  logic         conn_persist;
  logic         rate_matched;
  logic         rate_matched_start;
  logic         tx_rate_matched;
  logic [4:0]   rx_credit_frames;
  logic [8:0]   rx_credit_rows;
  logic [5:0]   tx_frame_credits;
  logic [9:0]   tx_row_credits;
  logic         prim_send_valid;
  logic [7:0]   prim_send_code;
  logic [7:0]   prim_send_reason;
  logic         prim_send_taken;
  logic         grant_send_valid;
  logic [4:0]   grant_send_frames;
  logic [8:0]   grant_send_rows;
  logic         grant_send_taken;
  logic         tx_flush;
  logic         open_rejected_event;
  logic         conn_overrun_event;
  logic         spill_event;
  logic         conn_unexpected_event;
  logic         rx_discard;
  logic [15:0]  idle_limit;

  // RECEIVE PIPELINE
  logic         rx_link_valid;

  // TILE RESET
  // The reset pin is registered once in the tile, so that it has a whole cycle to reach the
  // clock-gate enables and the far registers. A tile therefore leaves reset one cycle after
  // its pin.
  logic tile_rst_n;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // The phy is ignored while its link is down
  assign rx_link_valid = phy_rx_valid & phy_link_up;

  logic         split_valid;
  logic [127:0] split_data;
  logic         split_first;
  logic         split_last;
  logic [1:0]   split_dwords;
  logic         split_crc_here;
  logic [1:0]   split_crc_lane;
  logic         split_crc_only;
  logic         split_abort;
  logic         credit_use;
  logic [6:0]   credit_use_rows;
  logic         data_first;
  logic         prim_valid;
  logic [7:0]   prim_code;
  logic [23:0]  prim_param;
  logic         grant_valid;
  logic [4:0]   grant_frames;
  logic [8:0]   grant_rows;
  logic         malformed;
  logic         overrun;

  rx_split u_rx_split (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .phy_rx_valid     (rx_link_valid),
    .phy_rx_type      (phy_rx_type),
    .phy_rx_data      (phy_rx_data),
    .phy_link_up      (phy_link_up),
    .rx_credit_frames (rx_credit_frames),
    .rx_credit_rows   (rx_credit_rows),
    .credit_use       (credit_use),
    .credit_use_rows  (credit_use_rows),
    .data_first       (data_first),
    .out_valid        (split_valid),
    .out_data         (split_data),
    .out_first        (split_first),
    .out_last         (split_last),
    .out_dwords       (split_dwords),
    .out_crc_here     (split_crc_here),
    .out_crc_lane     (split_crc_lane),
    .out_crc_only     (split_crc_only),
    .out_abort        (split_abort),
    .prim_valid       (prim_valid),
    .prim_code        (prim_code),
    .prim_param       (prim_param),
    .grant_valid      (grant_valid),
    .grant_frames     (grant_frames),
    .grant_rows       (grant_rows),
    .malformed        (malformed),
    .overrun          (overrun)
  );

  logic         descramble_valid;
  logic [127:0] descramble_data;
  logic         descramble_first;
  logic         descramble_last;
  logic [1:0]   descramble_dwords;
  logic         descramble_crc_here;
  logic [1:0]   descramble_crc_lane;
  logic         descramble_crc_only;
  logic         descramble_abort;

  rx_descramble u_rx_descramble (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .scan_en      (scan_en),
    .in_valid     (split_valid),
    .in_data      (split_data),
    .in_first     (split_first),
    .in_last      (split_last),
    .in_dwords    (split_dwords),
    .in_crc_here  (split_crc_here),
    .in_crc_lane  (split_crc_lane),
    .in_crc_only  (split_crc_only),
    .in_abort     (split_abort),
    .out_valid    (descramble_valid),
    .out_data     (descramble_data),
    .out_first    (descramble_first),
    .out_last     (descramble_last),
    .out_dwords   (descramble_dwords),
    .out_crc_here (descramble_crc_here),
    .out_crc_lane (descramble_crc_lane),
    .out_crc_only (descramble_crc_only),
    .out_abort    (descramble_abort)
  );

  logic         check_valid;
  logic [127:0] check_data;
  logic         check_sof;
  logic         check_eof;
  logic [1:0]   check_dwords;
  logic         check_err;
  logic         addr_valid;
  logic [95:0]  addr_lanes;
  logic         end_valid;
  logic         end_addr;
  logic         end_good;
  logic         crc_error;

  rx_crc u_rx_crc (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .scan_en     (scan_en),
    .in_valid    (descramble_valid),
    .in_data     (descramble_data),
    .in_first    (descramble_first),
    .in_last     (descramble_last),
    .in_dwords   (descramble_dwords),
    .in_crc_here (descramble_crc_here),
    .in_crc_lane (descramble_crc_lane),
    .in_crc_only (descramble_crc_only),
    .in_abort    (descramble_abort),
    .out_valid   (check_valid),
    .out_data    (check_data),
    .out_sof     (check_sof),
    .out_eof     (check_eof),
    .out_dwords  (check_dwords),
    .out_err     (check_err),
    .addr_valid  (addr_valid),
    .addr_lanes  (addr_lanes),
    .end_valid   (end_valid),
    .end_addr    (end_addr),
    .end_good    (end_good),
    .crc_error   (crc_error)
  );

  // RECEIVE RATE MATCH
  logic         rate_match_valid;

  assign rate_match_valid = check_valid & ~rx_discard;

  logic         rx_in_ready;
  logic [6:0]   rx_head_rows;
  logic         rx_spilled;
  logic [5:0]   rx_frames_held;
  logic [8:0]   rx_rows_held;
  logic         rx_frame_done;
  logic [6:0]   rx_frame_done_rows;
  logic         rx_frame_done_address;
  logic         rx_frame_drop;

  rate_match #(
    .RECEIVE    (1'b1),
    .DESC_DEPTH (DESC_DEPTH)
  ) u_rm_rx (
    .clk                (clk),
    .rst_n              (tile_rst_n),
    .scan_en            (scan_en),
    .rate_matched       (rate_matched),
    .in_valid           (rate_match_valid),
    .in_data            (check_data),
    .in_sof             (check_sof),
    .in_eof             (check_eof),
    .in_err             (check_err),
    .in_dwords          (check_dwords),
    .in_ready           (rx_in_ready),
    .out_valid          (xb_rx_valid),
    .out_data           (xb_rx_data),
    .out_sof            (xb_rx_sof),
    .out_eof            (xb_rx_eof),
    .out_err            (xb_rx_err),
    .out_dwords         (xb_rx_dwords),
    .out_rows           (rx_head_rows),
    .out_ready          (xb_rx_ready),
    .spilled            (rx_spilled),
    .frames_held        (rx_frames_held),
    .rows_held          (rx_rows_held),
    .frame_done         (rx_frame_done),
    .frame_done_rows    (rx_frame_done_rows),
    .frame_done_address (rx_frame_done_address),
    .frame_drop         (rx_frame_drop)
  );

  // The receive side takes every beat, and its credits follow the held counts.
  // The reason of an OPEN_REJECT from the phy is not used.
  logic unused_rx_outputs;

  assign unused_rx_outputs = ^{rx_in_ready, rx_head_rows, rx_frame_done_rows, rx_frame_done_address,
                               prim_param};

  // TRANSMIT RATE MATCH
  // The new connection's first beat may be taken on xb_tx in the cycle of its response, so the
  // transmit side takes the flag from the response itself. A phy frame of a new connection
  // waits for the connection's first grant, so the receive side takes the flag alone.
  assign tx_rate_matched = rate_matched | rate_matched_start;

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_sof;
  logic         head_eof;
  logic [1:0]   head_dwords;
  logic         head_err;
  logic [6:0]   head_rows;
  logic         head_ready;
  logic         tx_spilled;
  logic [5:0]   tx_frames_held;
  logic [8:0]   tx_rows_held;
  logic         tx_frame_done;
  logic [6:0]   tx_frame_done_rows;
  logic         tx_frame_done_address;
  logic         tx_frame_drop;

  rate_match #(
    .RECEIVE    (1'b0),
    .DESC_DEPTH (DESC_DEPTH)
  ) u_rm_tx (
    .clk                (clk),
    .rst_n              (tile_rst_n),
    .scan_en            (scan_en),
    .rate_matched       (tx_rate_matched),
    .in_valid           (xb_tx_valid),
    .in_data            (xb_tx_data),
    .in_sof             (xb_tx_sof),
    .in_eof             (xb_tx_eof),
    .in_err             (xb_tx_err),
    .in_dwords          (xb_tx_dwords),
    .in_ready           (xb_tx_ready),
    .out_valid          (head_valid),
    .out_data           (head_data),
    .out_sof            (head_sof),
    .out_eof            (head_eof),
    .out_err            (head_err),
    .out_dwords         (head_dwords),
    .out_rows           (head_rows),
    .out_ready          (head_ready),
    .spilled            (tx_spilled),
    .frames_held        (tx_frames_held),
    .rows_held          (tx_rows_held),
    .frame_done         (tx_frame_done),
    .frame_done_rows    (tx_frame_done_rows),
    .frame_done_address (tx_frame_done_address),
    .frame_drop         (tx_frame_drop)
  );

  // Transmit credits come from the far receiver, not from these counts
  logic unused_tx_outputs;

  assign unused_tx_outputs = ^{tx_spilled, tx_frames_held, tx_rows_held, tx_frame_done,
                               tx_frame_done_rows, tx_frame_done_address, tx_frame_drop};

  // TRANSMIT PATH ORDER
  logic         tx_take_eof;
  logic         tx_head_eof;
  logic         tx_head_eof_plain;
  logic         tx_stale;

  assign tx_take_eof = xb_tx_valid & xb_tx_ready & xb_tx_eof;
  assign tx_head_eof = head_valid & head_ready & head_eof;

  // CONNECTION UNIT
  logic         credit_spend;
  logic         tx_beat;
  logic         address_sent;
  logic         address_persist;
  logic         pack_unexpected_event;

  conn_unit #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_conn (
    .clk                 (clk),
    .rst_n               (tile_rst_n),
    .scan_en             (scan_en),
    .tmr_tick            (tmr_tick),
    .phy_link_up         (phy_link_up),
    .idle_limit          (idle_limit),
    .xb_con_req_valid    (xb_con_req_valid),
    .xb_con_req_kind     (xb_con_req_kind),
    .xb_con_req_addr     (xb_con_req_addr),
    .xb_con_req_rate     (xb_con_req_rate),
    .xb_con_req_persist  (xb_con_req_persist),
    .xb_con_req_awt      (xb_con_req_awt),
    .xb_con_req_ready    (xb_con_req_ready),
    .xb_con_rsp_valid    (xb_con_rsp_valid),
    .xb_con_rsp_kind     (xb_con_rsp_kind),
    .xb_con_rsp_rate     (xb_con_rsp_rate),
    .prim_valid          (prim_valid),
    .prim_code           (prim_code),
    .credit_use          (credit_use),
    .credit_use_rows     (credit_use_rows),
    .data_first          (data_first),
    .overrun             (overrun),
    .rx_credit_frames    (rx_credit_frames),
    .rx_credit_rows      (rx_credit_rows),
    .rx_beat_valid       (check_valid),
    .rx_beat_sof         (check_sof),
    .rx_beat_eof         (check_eof),
    .rx_beat_length      (check_data[8:0]),
    .addr_valid          (addr_valid),
    .addr_lanes          (addr_lanes),
    .end_valid           (end_valid),
    .end_addr            (end_addr),
    .end_good            (end_good),
    .rx_discard          (rx_discard),
    .rx_spilled          (rx_spilled),
    .rx_frames_held      (rx_frames_held),
    .rx_rows_held        (rx_rows_held),
    .rx_frame_done       (rx_frame_done),
    .rx_frame_drop       (rx_frame_drop),
    .tx_take_eof         (tx_take_eof),
    .tx_head_eof         (tx_head_eof),
    .tx_head_eof_plain   (tx_head_eof_plain),
    .tx_stale            (tx_stale),
    .grant_valid         (grant_valid),
    .grant_frames        (grant_frames),
    .grant_rows          (grant_rows),
    .credit_spend        (credit_spend),
    .spend_rows          (head_rows),
    .tx_frame_credits    (tx_frame_credits),
    .tx_row_credits      (tx_row_credits),
    .tx_beat             (tx_beat),
    .address_sent        (address_sent),
    .address_persist     (address_persist),
    .conn_state          (conn_state),
    .conn_rate           (conn_rate),
    .conn_persist        (conn_persist),
    .rate_matched        (rate_matched),
    .rate_matched_start  (rate_matched_start),
    .prim_send_valid     (prim_send_valid),
    .prim_send_code      (prim_send_code),
    .prim_send_reason    (prim_send_reason),
    .prim_send_taken     (prim_send_taken),
    .grant_send_valid    (grant_send_valid),
    .grant_send_frames   (grant_send_frames),
    .grant_send_rows     (grant_send_rows),
    .grant_send_taken    (grant_send_taken),
    .tx_flush            (tx_flush),
    .open_rejected_event (open_rejected_event),
    .overrun_event       (conn_overrun_event),
    .spill_event         (spill_event),
    .unexpected_event    (conn_unexpected_event)
  );

  // PACKER
  logic         pack_valid;
  logic [1:0]   pack_type;
  logic [127:0] pack_data;
  logic         pack_sof;
  logic         pack_eof;
  logic [1:0]   pack_dwords;
  logic         pack_err;
  logic         tx_stall;

  tx_pack u_pack (
    .clk               (clk),
    .rst_n             (tile_rst_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_sof          (head_sof),
    .head_eof          (head_eof),
    .head_dwords       (head_dwords),
    .head_err          (head_err),
    .head_rows         (head_rows),
    .head_stale        (tx_stale),
    .head_ready        (head_ready),
    .head_eof_plain    (tx_head_eof_plain),
    .conn_state        (conn_state),
    .rate_matched      (rate_matched),
    .prim_send_valid   (prim_send_valid),
    .prim_send_code    (prim_send_code),
    .prim_send_reason  (prim_send_reason),
    .prim_send_taken   (prim_send_taken),
    .grant_send_valid  (grant_send_valid),
    .grant_send_frames (grant_send_frames),
    .grant_send_rows   (grant_send_rows),
    .grant_send_taken  (grant_send_taken),
    .tx_flush          (tx_flush),
    .tx_frame_credits  (tx_frame_credits),
    .tx_row_credits    (tx_row_credits),
    .grant_valid       (grant_valid),
    .grant_frames      (grant_frames),
    .grant_rows        (grant_rows),
    .credit_spend      (credit_spend),
    .tx_beat           (tx_beat),
    .address_sent      (address_sent),
    .address_persist   (address_persist),
    .unexpected_event  (pack_unexpected_event),
    .out_valid         (pack_valid),
    .out_type          (pack_type),
    .out_data          (pack_data),
    .out_sof           (pack_sof),
    .out_eof           (pack_eof),
    .out_dwords        (pack_dwords),
    .out_err           (pack_err),
    .tx_stall          (tx_stall)
  );

  // TRANSMIT CRC AND SCRAMBLER
  logic         crc_valid;
  logic [1:0]   crc_type;
  logic [127:0] crc_data;
  logic         crc_first;
  logic         crc_frame;
  logic [3:0]   crc_scramble;
  logic         crc_here;
  logic [1:0]   crc_lane;
  logic [31:0]  crc_word;
  logic         scr_stall;
  logic         frame_sent;

  tx_crc u_tx_crc (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .scan_en      (scan_en),
    .in_valid     (pack_valid),
    .in_type      (pack_type),
    .in_data      (pack_data),
    .in_sof       (pack_sof),
    .in_eof       (pack_eof),
    .in_dwords    (pack_dwords),
    .in_err       (pack_err),
    .tx_stall     (tx_stall),
    .out_valid    (crc_valid),
    .out_type     (crc_type),
    .out_data     (crc_data),
    .out_first    (crc_first),
    .out_frame    (crc_frame),
    .out_scramble (crc_scramble),
    .out_crc_here (crc_here),
    .out_crc_lane (crc_lane),
    .out_crc      (crc_word),
    .scr_stall    (scr_stall)
  );

  tx_scramble u_tx_scramble (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .scan_en      (scan_en),
    .in_valid     (crc_valid),
    .in_type      (crc_type),
    .in_data      (crc_data),
    .in_first     (crc_first),
    .in_frame     (crc_frame),
    .in_scramble  (crc_scramble),
    .in_crc_here  (crc_here),
    .in_crc_lane  (crc_lane),
    .in_crc       (crc_word),
    .scr_stall    (scr_stall),
    .flush        (tx_flush),
    .phy_tx_valid (phy_tx_valid),
    .phy_tx_type  (phy_tx_type),
    .phy_tx_data  (phy_tx_data),
    .phy_tx_ready (phy_tx_ready),
    .frame_sent   (frame_sent)
  );

  // REGISTERS
  logic unexpected_event;
  logic overrun_event;

  assign unexpected_event = conn_unexpected_event | pack_unexpected_event;
  assign overrun_event = conn_overrun_event | rx_frame_drop;

  tile_regs #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (tile_rst_n),
    .scan_en             (scan_en),
    .cfg_req_in_valid    (cfg_req_in_valid),
    .cfg_req_in_last     (cfg_req_in_last),
    .cfg_req_in_data     (cfg_req_in_data),
    .cfg_rsp_out_valid   (cfg_rsp_out_valid),
    .cfg_rsp_out_last    (cfg_rsp_out_last),
    .cfg_rsp_out_data    (cfg_rsp_out_data),
    .cfg_req_out_valid   (cfg_req_out_valid),
    .cfg_req_out_last    (cfg_req_out_last),
    .cfg_req_out_data    (cfg_req_out_data),
    .cfg_rsp_in_valid    (cfg_rsp_in_valid),
    .cfg_rsp_in_last     (cfg_rsp_in_last),
    .cfg_rsp_in_data     (cfg_rsp_in_data),
    .crc_error_event     (crc_error),
    .malformed_event     (malformed),
    .overrun_event       (overrun_event),
    .spill_event         (spill_event),
    .open_rejected_event (open_rejected_event),
    .unexpected_event    (unexpected_event),
    .rx_frame_event      (rx_frame_done),
    .tx_frame_event      (frame_sent),
    .conn_state          (conn_state),
    .conn_rate           (conn_rate),
    .conn_persist        (conn_persist),
    .conn_rate_matched   (rate_matched),
    .tx_frame_credits    (tx_frame_credits),
    .tx_row_credits      (tx_row_credits),
    .idle_limit          (idle_limit)
  );

endmodule
