// Link-tile cluster of eight tiles around the center column.
module link_cluster (
  input  logic          clk,
  input  logic          tmr_clk,
  input  logic          rst_n,
  input  logic          tmr_rst_n,
  input  logic          scan_en,
  input  logic [33:0]   scan_in,
  output logic [33:0]   scan_out,

  // PHY
  input  logic [7:0]    phy_rx_valid,
  input  logic [15:0]   phy_rx_type,
  input  logic [1023:0] phy_rx_data,
  input  logic [7:0]    phy_link_up,
  output logic [7:0]    phy_tx_valid,
  output logic [15:0]   phy_tx_type,
  output logic [1023:0] phy_tx_data,
  input  logic [7:0]    phy_tx_ready,

  // CROSSBAR RECEIVE
  output logic [7:0]    xb_rx_valid,
  output logic [1023:0] xb_rx_data,
  output logic [7:0]    xb_rx_sof,
  output logic [7:0]    xb_rx_eof,
  output logic [15:0]   xb_rx_dwords,
  output logic [7:0]    xb_rx_err,
  input  logic [7:0]    xb_rx_ready,

  // CROSSBAR TRANSMIT
  input  logic [7:0]    xb_tx_valid,
  input  logic [1023:0] xb_tx_data,
  input  logic [7:0]    xb_tx_sof,
  input  logic [7:0]    xb_tx_eof,
  input  logic [15:0]   xb_tx_dwords,
  input  logic [7:0]    xb_tx_err,
  output logic [7:0]    xb_tx_ready,

  // CONNECTION REQUEST
  output logic          xb_con_req_valid,
  output logic [2:0]    xb_con_req_tile,
  output logic [1:0]    xb_con_req_kind,
  output logic [63:0]   xb_con_req_addr,
  output logic [1:0]    xb_con_req_rate,
  output logic          xb_con_req_persist,
  output logic [15:0]   xb_con_req_awt,
  input  logic          xb_con_req_ready,

  // CONNECTION RESPONSE
  input  logic          xb_con_rsp_valid,
  input  logic [2:0]    xb_con_rsp_tile,
  input  logic [2:0]    xb_con_rsp_kind,
  input  logic [1:0]    xb_con_rsp_rate,

  // CONFIGURATION IN
  input  logic          xb_cfg_in_valid,
  input  logic [127:0]  xb_cfg_in_data,
  input  logic          xb_cfg_in_sof,
  input  logic          xb_cfg_in_eof,
  input  logic [1:0]    xb_cfg_in_dwords,
  input  logic          xb_cfg_in_err,
  output logic          xb_cfg_in_ready,

  // CONFIGURATION OUT
  output logic          xb_cfg_out_valid,
  output logic [127:0]  xb_cfg_out_data,
  output logic          xb_cfg_out_sof,
  output logic          xb_cfg_out_eof,
  output logic [1:0]    xb_cfg_out_dwords,
  output logic          xb_cfg_out_err,
  input  logic          xb_cfg_out_ready
);

  // RESETS
  logic core_rst_n;
  logic timer_rst_n;

  reset_sync u_reset_sync (
    .clk         (clk),
    .tmr_clk     (tmr_clk),
    .rst_n       (rst_n),
    .tmr_rst_n   (tmr_rst_n),
    .core_rst_n  (core_rst_n),
    .timer_rst_n (timer_rst_n)
  );

  // TIMER
  logic tick;

  tmr_tick u_tmr_tick (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .tmr_clk   (tmr_clk),
    .tmr_rst_n (timer_rst_n),
    .tick      (tick)
  );

  // REGISTERS
  logic        reg_access_valid;
  logic        reg_access_write;
  logic [7:0]  reg_access_address;
  logic [31:0] reg_access_wdata;
  logic [31:0] reg_read_data;
  logic        crc_error_event;
  logic        malformed_event;
  logic        timeout_event;
  logic        answered_event;
  logic        awt_enable;

  cluster_regs u_cluster_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .access_valid    (reg_access_valid),
    .access_write    (reg_access_write),
    .access_address  (reg_access_address),
    .access_wdata    (reg_access_wdata),
    .read_data       (reg_read_data),
    .crc_error_event (crc_error_event),
    .malformed_event (malformed_event),
    .timeout_event   (timeout_event),
    .answered_event  (answered_event),
    .awt_enable      (awt_enable)
  );

  // CONFIGURATION DECODER
  logic       west_req_valid;
  logic       west_req_last;
  logic [7:0] west_req_data;
  logic       west_rsp_valid;
  logic       west_rsp_last;
  logic [7:0] west_rsp_data;
  logic       east_req_valid;
  logic       east_req_last;
  logic [7:0] east_req_data;
  logic       east_rsp_valid;
  logic       east_rsp_last;
  logic [7:0] east_rsp_data;

  cfg_decoder u_cfg_decoder (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .xb_cfg_in_valid    (xb_cfg_in_valid),
    .xb_cfg_in_data     (xb_cfg_in_data),
    .xb_cfg_in_sof      (xb_cfg_in_sof),
    .xb_cfg_in_eof      (xb_cfg_in_eof),
    .xb_cfg_in_dwords   (xb_cfg_in_dwords),
    .xb_cfg_in_err      (xb_cfg_in_err),
    .xb_cfg_in_ready    (xb_cfg_in_ready),
    .xb_cfg_out_valid   (xb_cfg_out_valid),
    .xb_cfg_out_data    (xb_cfg_out_data),
    .xb_cfg_out_sof     (xb_cfg_out_sof),
    .xb_cfg_out_eof     (xb_cfg_out_eof),
    .xb_cfg_out_dwords  (xb_cfg_out_dwords),
    .xb_cfg_out_err     (xb_cfg_out_err),
    .xb_cfg_out_ready   (xb_cfg_out_ready),
    .west_req_valid     (west_req_valid),
    .west_req_last      (west_req_last),
    .west_req_data      (west_req_data),
    .west_rsp_valid     (west_rsp_valid),
    .west_rsp_last      (west_rsp_last),
    .west_rsp_data      (west_rsp_data),
    .east_req_valid     (east_req_valid),
    .east_req_last      (east_req_last),
    .east_req_data      (east_req_data),
    .east_rsp_valid     (east_rsp_valid),
    .east_rsp_last      (east_rsp_last),
    .east_rsp_data      (east_rsp_data),
    .reg_access_valid   (reg_access_valid),
    .reg_access_write   (reg_access_write),
    .reg_access_address (reg_access_address),
    .reg_access_wdata   (reg_access_wdata),
    .reg_read_data      (reg_read_data),
    .crc_error_event    (crc_error_event),
    .malformed_event    (malformed_event),
    .timeout_event      (timeout_event),
    .answered_event     (answered_event)
  );

  // ARBITER
  logic [7:0]   arb_req_valid;
  logic [15:0]  arb_req_kind;
  logic [511:0] arb_req_addr;
  logic [15:0]  arb_req_rate;
  logic [7:0]   arb_req_persist;
  logic [127:0] arb_req_awt;
  logic [7:0]   arb_req_take;
  logic [7:0]   arb_rsp_valid;
  logic [2:0]   arb_rsp_kind;
  logic [1:0]   arb_rsp_rate;

  conn_arbiter u_conn_arbiter (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .awt_enable         (awt_enable),
    .tile_req_valid     (arb_req_valid),
    .tile_req_kind      (arb_req_kind),
    .tile_req_addr      (arb_req_addr),
    .tile_req_rate      (arb_req_rate),
    .tile_req_persist   (arb_req_persist),
    .tile_req_awt       (arb_req_awt),
    .tile_req_take      (arb_req_take),
    .xb_con_req_valid   (xb_con_req_valid),
    .xb_con_req_tile    (xb_con_req_tile),
    .xb_con_req_kind    (xb_con_req_kind),
    .xb_con_req_addr    (xb_con_req_addr),
    .xb_con_req_rate    (xb_con_req_rate),
    .xb_con_req_persist (xb_con_req_persist),
    .xb_con_req_awt     (xb_con_req_awt),
    .xb_con_req_ready   (xb_con_req_ready),
    .xb_con_rsp_valid   (xb_con_rsp_valid),
    .xb_con_rsp_tile    (xb_con_rsp_tile),
    .xb_con_rsp_kind    (xb_con_rsp_kind),
    .xb_con_rsp_rate    (xb_con_rsp_rate),
    .tile_rsp_valid     (arb_rsp_valid),
    .tile_rsp_kind      (arb_rsp_kind),
    .tile_rsp_rate      (arb_rsp_rate)
  );

  // NORTH CHANNEL
  logic [7:0]   tile_rst_n;
  logic [7:0]   tile_tick;
  logic [7:0]   tile_req_valid;
  logic [15:0]  tile_req_kind;
  logic [511:0] tile_req_addr;
  logic [15:0]  tile_req_rate;
  logic [7:0]   tile_req_persist;
  logic [127:0] tile_req_awt;
  logic [7:0]   tile_req_ready;
  logic [7:0]   tile_rsp_valid;
  logic [23:0]  tile_rsp_kind;
  logic [15:0]  tile_rsp_rate;

  // Chain links, indexed by the tile whose cfg_req_in or cfg_rsp_out they are
  logic [7:0]   chain_req_valid;
  logic [7:0]   chain_req_last;
  logic [63:0]  chain_req_data;
  logic [7:0]   chain_rsp_valid;
  logic [7:0]   chain_rsp_last;
  logic [63:0]  chain_rsp_data;

  north_channel u_north_channel (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .tick                (tick),
    .tile_rst_n          (tile_rst_n),
    .tile_tick           (tile_tick),
    .tile_req_valid      (tile_req_valid),
    .tile_req_kind       (tile_req_kind),
    .tile_req_addr       (tile_req_addr),
    .tile_req_rate       (tile_req_rate),
    .tile_req_persist    (tile_req_persist),
    .tile_req_awt        (tile_req_awt),
    .tile_req_ready      (tile_req_ready),
    .tile_rsp_valid      (tile_rsp_valid),
    .tile_rsp_kind       (tile_rsp_kind),
    .tile_rsp_rate       (tile_rsp_rate),
    .arb_req_valid       (arb_req_valid),
    .arb_req_kind        (arb_req_kind),
    .arb_req_addr        (arb_req_addr),
    .arb_req_rate        (arb_req_rate),
    .arb_req_persist     (arb_req_persist),
    .arb_req_awt         (arb_req_awt),
    .arb_req_take        (arb_req_take),
    .arb_rsp_valid       (arb_rsp_valid),
    .arb_rsp_kind        (arb_rsp_kind),
    .arb_rsp_rate        (arb_rsp_rate),
    .west_req_valid      (west_req_valid),
    .west_req_last       (west_req_last),
    .west_req_data       (west_req_data),
    .west_rsp_valid      (west_rsp_valid),
    .west_rsp_last       (west_rsp_last),
    .west_rsp_data       (west_rsp_data),
    .east_req_valid      (east_req_valid),
    .east_req_last       (east_req_last),
    .east_req_data       (east_req_data),
    .east_rsp_valid      (east_rsp_valid),
    .east_rsp_last       (east_rsp_last),
    .east_rsp_data       (east_rsp_data),
    .west_tile_req_valid (chain_req_valid[3]),
    .west_tile_req_last  (chain_req_last[3]),
    .west_tile_req_data  (chain_req_data[3*8 +: 8]),
    .west_tile_rsp_valid (chain_rsp_valid[3]),
    .west_tile_rsp_last  (chain_rsp_last[3]),
    .west_tile_rsp_data  (chain_rsp_data[3*8 +: 8]),
    .east_tile_req_valid (chain_req_valid[4]),
    .east_tile_req_last  (chain_req_last[4]),
    .east_tile_req_data  (chain_req_data[4*8 +: 8]),
    .east_tile_rsp_valid (chain_rsp_valid[4]),
    .east_tile_rsp_last  (chain_rsp_last[4]),
    .east_tile_rsp_data  (chain_rsp_data[4*8 +: 8])
  );

  // SCAN
  // The center column's two chains are stitched after placement.
  assign scan_out[33:32] = 2'b00;

  // TILES
  // The west chain runs from tile 3 out to tile 0 and the east chain from tile 4 out to tile 7.
  // Every tile has its cfg_req_in and cfg_rsp_out on the edge that faces the center column.

  link_tile u_tile_0 (
    .clk                (clk),
    .rst_n              (tile_rst_n[0]),
    .tmr_tick           (tile_tick[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[0*4 +: 4]),
    .scan_out           (scan_out[0*4 +: 4]),
    .phy_rx_valid       (phy_rx_valid[0]),
    .phy_rx_type        (phy_rx_type[0*2 +: 2]),
    .phy_rx_data        (phy_rx_data[0*128 +: 128]),
    .phy_link_up        (phy_link_up[0]),
    .phy_tx_valid       (phy_tx_valid[0]),
    .phy_tx_type        (phy_tx_type[0*2 +: 2]),
    .phy_tx_data        (phy_tx_data[0*128 +: 128]),
    .phy_tx_ready       (phy_tx_ready[0]),
    .xb_rx_valid        (xb_rx_valid[0]),
    .xb_rx_data         (xb_rx_data[0*128 +: 128]),
    .xb_rx_sof          (xb_rx_sof[0]),
    .xb_rx_eof          (xb_rx_eof[0]),
    .xb_rx_dwords       (xb_rx_dwords[0*2 +: 2]),
    .xb_rx_err          (xb_rx_err[0]),
    .xb_rx_ready        (xb_rx_ready[0]),
    .xb_tx_valid        (xb_tx_valid[0]),
    .xb_tx_data         (xb_tx_data[0*128 +: 128]),
    .xb_tx_sof          (xb_tx_sof[0]),
    .xb_tx_eof          (xb_tx_eof[0]),
    .xb_tx_dwords       (xb_tx_dwords[0*2 +: 2]),
    .xb_tx_err          (xb_tx_err[0]),
    .xb_tx_ready        (xb_tx_ready[0]),
    .xb_con_req_valid   (tile_req_valid[0]),
    .xb_con_req_kind    (tile_req_kind[0*2 +: 2]),
    .xb_con_req_addr    (tile_req_addr[0*64 +: 64]),
    .xb_con_req_rate    (tile_req_rate[0*2 +: 2]),
    .xb_con_req_persist (tile_req_persist[0]),
    .xb_con_req_awt     (tile_req_awt[0*16 +: 16]),
    .xb_con_req_ready   (tile_req_ready[0]),
    .xb_con_rsp_valid   (tile_rsp_valid[0]),
    .xb_con_rsp_kind    (tile_rsp_kind[0*3 +: 3]),
    .xb_con_rsp_rate    (tile_rsp_rate[0*2 +: 2]),
    .cfg_req_in_valid   (chain_req_valid[0]),
    .cfg_req_in_last    (chain_req_last[0]),
    .cfg_req_in_data    (chain_req_data[0*8 +: 8]),
    .cfg_rsp_out_valid  (chain_rsp_valid[0]),
    .cfg_rsp_out_last   (chain_rsp_last[0]),
    .cfg_rsp_out_data   (chain_rsp_data[0*8 +: 8]),
    .cfg_req_out_valid  (),
    .cfg_req_out_last   (),
    .cfg_req_out_data   (),
    .cfg_rsp_in_valid   (1'b0),
    .cfg_rsp_in_last    (1'b0),
    .cfg_rsp_in_data    (8'd0)
  );

  link_tile u_tile_1 (
    .clk                (clk),
    .rst_n              (tile_rst_n[1]),
    .tmr_tick           (tile_tick[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[1*4 +: 4]),
    .scan_out           (scan_out[1*4 +: 4]),
    .phy_rx_valid       (phy_rx_valid[1]),
    .phy_rx_type        (phy_rx_type[1*2 +: 2]),
    .phy_rx_data        (phy_rx_data[1*128 +: 128]),
    .phy_link_up        (phy_link_up[1]),
    .phy_tx_valid       (phy_tx_valid[1]),
    .phy_tx_type        (phy_tx_type[1*2 +: 2]),
    .phy_tx_data        (phy_tx_data[1*128 +: 128]),
    .phy_tx_ready       (phy_tx_ready[1]),
    .xb_rx_valid        (xb_rx_valid[1]),
    .xb_rx_data         (xb_rx_data[1*128 +: 128]),
    .xb_rx_sof          (xb_rx_sof[1]),
    .xb_rx_eof          (xb_rx_eof[1]),
    .xb_rx_dwords       (xb_rx_dwords[1*2 +: 2]),
    .xb_rx_err          (xb_rx_err[1]),
    .xb_rx_ready        (xb_rx_ready[1]),
    .xb_tx_valid        (xb_tx_valid[1]),
    .xb_tx_data         (xb_tx_data[1*128 +: 128]),
    .xb_tx_sof          (xb_tx_sof[1]),
    .xb_tx_eof          (xb_tx_eof[1]),
    .xb_tx_dwords       (xb_tx_dwords[1*2 +: 2]),
    .xb_tx_err          (xb_tx_err[1]),
    .xb_tx_ready        (xb_tx_ready[1]),
    .xb_con_req_valid   (tile_req_valid[1]),
    .xb_con_req_kind    (tile_req_kind[1*2 +: 2]),
    .xb_con_req_addr    (tile_req_addr[1*64 +: 64]),
    .xb_con_req_rate    (tile_req_rate[1*2 +: 2]),
    .xb_con_req_persist (tile_req_persist[1]),
    .xb_con_req_awt     (tile_req_awt[1*16 +: 16]),
    .xb_con_req_ready   (tile_req_ready[1]),
    .xb_con_rsp_valid   (tile_rsp_valid[1]),
    .xb_con_rsp_kind    (tile_rsp_kind[1*3 +: 3]),
    .xb_con_rsp_rate    (tile_rsp_rate[1*2 +: 2]),
    .cfg_req_in_valid   (chain_req_valid[1]),
    .cfg_req_in_last    (chain_req_last[1]),
    .cfg_req_in_data    (chain_req_data[1*8 +: 8]),
    .cfg_rsp_out_valid  (chain_rsp_valid[1]),
    .cfg_rsp_out_last   (chain_rsp_last[1]),
    .cfg_rsp_out_data   (chain_rsp_data[1*8 +: 8]),
    .cfg_req_out_valid  (chain_req_valid[0]),
    .cfg_req_out_last   (chain_req_last[0]),
    .cfg_req_out_data   (chain_req_data[0*8 +: 8]),
    .cfg_rsp_in_valid   (chain_rsp_valid[0]),
    .cfg_rsp_in_last    (chain_rsp_last[0]),
    .cfg_rsp_in_data    (chain_rsp_data[0*8 +: 8])
  );

  link_tile u_tile_2 (
    .clk                (clk),
    .rst_n              (tile_rst_n[2]),
    .tmr_tick           (tile_tick[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[2*4 +: 4]),
    .scan_out           (scan_out[2*4 +: 4]),
    .phy_rx_valid       (phy_rx_valid[2]),
    .phy_rx_type        (phy_rx_type[2*2 +: 2]),
    .phy_rx_data        (phy_rx_data[2*128 +: 128]),
    .phy_link_up        (phy_link_up[2]),
    .phy_tx_valid       (phy_tx_valid[2]),
    .phy_tx_type        (phy_tx_type[2*2 +: 2]),
    .phy_tx_data        (phy_tx_data[2*128 +: 128]),
    .phy_tx_ready       (phy_tx_ready[2]),
    .xb_rx_valid        (xb_rx_valid[2]),
    .xb_rx_data         (xb_rx_data[2*128 +: 128]),
    .xb_rx_sof          (xb_rx_sof[2]),
    .xb_rx_eof          (xb_rx_eof[2]),
    .xb_rx_dwords       (xb_rx_dwords[2*2 +: 2]),
    .xb_rx_err          (xb_rx_err[2]),
    .xb_rx_ready        (xb_rx_ready[2]),
    .xb_tx_valid        (xb_tx_valid[2]),
    .xb_tx_data         (xb_tx_data[2*128 +: 128]),
    .xb_tx_sof          (xb_tx_sof[2]),
    .xb_tx_eof          (xb_tx_eof[2]),
    .xb_tx_dwords       (xb_tx_dwords[2*2 +: 2]),
    .xb_tx_err          (xb_tx_err[2]),
    .xb_tx_ready        (xb_tx_ready[2]),
    .xb_con_req_valid   (tile_req_valid[2]),
    .xb_con_req_kind    (tile_req_kind[2*2 +: 2]),
    .xb_con_req_addr    (tile_req_addr[2*64 +: 64]),
    .xb_con_req_rate    (tile_req_rate[2*2 +: 2]),
    .xb_con_req_persist (tile_req_persist[2]),
    .xb_con_req_awt     (tile_req_awt[2*16 +: 16]),
    .xb_con_req_ready   (tile_req_ready[2]),
    .xb_con_rsp_valid   (tile_rsp_valid[2]),
    .xb_con_rsp_kind    (tile_rsp_kind[2*3 +: 3]),
    .xb_con_rsp_rate    (tile_rsp_rate[2*2 +: 2]),
    .cfg_req_in_valid   (chain_req_valid[2]),
    .cfg_req_in_last    (chain_req_last[2]),
    .cfg_req_in_data    (chain_req_data[2*8 +: 8]),
    .cfg_rsp_out_valid  (chain_rsp_valid[2]),
    .cfg_rsp_out_last   (chain_rsp_last[2]),
    .cfg_rsp_out_data   (chain_rsp_data[2*8 +: 8]),
    .cfg_req_out_valid  (chain_req_valid[1]),
    .cfg_req_out_last   (chain_req_last[1]),
    .cfg_req_out_data   (chain_req_data[1*8 +: 8]),
    .cfg_rsp_in_valid   (chain_rsp_valid[1]),
    .cfg_rsp_in_last    (chain_rsp_last[1]),
    .cfg_rsp_in_data    (chain_rsp_data[1*8 +: 8])
  );

  link_tile u_tile_3 (
    .clk                (clk),
    .rst_n              (tile_rst_n[3]),
    .tmr_tick           (tile_tick[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3*4 +: 4]),
    .scan_out           (scan_out[3*4 +: 4]),
    .phy_rx_valid       (phy_rx_valid[3]),
    .phy_rx_type        (phy_rx_type[3*2 +: 2]),
    .phy_rx_data        (phy_rx_data[3*128 +: 128]),
    .phy_link_up        (phy_link_up[3]),
    .phy_tx_valid       (phy_tx_valid[3]),
    .phy_tx_type        (phy_tx_type[3*2 +: 2]),
    .phy_tx_data        (phy_tx_data[3*128 +: 128]),
    .phy_tx_ready       (phy_tx_ready[3]),
    .xb_rx_valid        (xb_rx_valid[3]),
    .xb_rx_data         (xb_rx_data[3*128 +: 128]),
    .xb_rx_sof          (xb_rx_sof[3]),
    .xb_rx_eof          (xb_rx_eof[3]),
    .xb_rx_dwords       (xb_rx_dwords[3*2 +: 2]),
    .xb_rx_err          (xb_rx_err[3]),
    .xb_rx_ready        (xb_rx_ready[3]),
    .xb_tx_valid        (xb_tx_valid[3]),
    .xb_tx_data         (xb_tx_data[3*128 +: 128]),
    .xb_tx_sof          (xb_tx_sof[3]),
    .xb_tx_eof          (xb_tx_eof[3]),
    .xb_tx_dwords       (xb_tx_dwords[3*2 +: 2]),
    .xb_tx_err          (xb_tx_err[3]),
    .xb_tx_ready        (xb_tx_ready[3]),
    .xb_con_req_valid   (tile_req_valid[3]),
    .xb_con_req_kind    (tile_req_kind[3*2 +: 2]),
    .xb_con_req_addr    (tile_req_addr[3*64 +: 64]),
    .xb_con_req_rate    (tile_req_rate[3*2 +: 2]),
    .xb_con_req_persist (tile_req_persist[3]),
    .xb_con_req_awt     (tile_req_awt[3*16 +: 16]),
    .xb_con_req_ready   (tile_req_ready[3]),
    .xb_con_rsp_valid   (tile_rsp_valid[3]),
    .xb_con_rsp_kind    (tile_rsp_kind[3*3 +: 3]),
    .xb_con_rsp_rate    (tile_rsp_rate[3*2 +: 2]),
    .cfg_req_in_valid   (chain_req_valid[3]),
    .cfg_req_in_last    (chain_req_last[3]),
    .cfg_req_in_data    (chain_req_data[3*8 +: 8]),
    .cfg_rsp_out_valid  (chain_rsp_valid[3]),
    .cfg_rsp_out_last   (chain_rsp_last[3]),
    .cfg_rsp_out_data   (chain_rsp_data[3*8 +: 8]),
    .cfg_req_out_valid  (chain_req_valid[2]),
    .cfg_req_out_last   (chain_req_last[2]),
    .cfg_req_out_data   (chain_req_data[2*8 +: 8]),
    .cfg_rsp_in_valid   (chain_rsp_valid[2]),
    .cfg_rsp_in_last    (chain_rsp_last[2]),
    .cfg_rsp_in_data    (chain_rsp_data[2*8 +: 8])
  );

  link_tile u_tile_4 (
    .clk                (clk),
    .rst_n              (tile_rst_n[4]),
    .tmr_tick           (tile_tick[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[4*4 +: 4]),
    .scan_out           (scan_out[4*4 +: 4]),
    .phy_rx_valid       (phy_rx_valid[4]),
    .phy_rx_type        (phy_rx_type[4*2 +: 2]),
    .phy_rx_data        (phy_rx_data[4*128 +: 128]),
    .phy_link_up        (phy_link_up[4]),
    .phy_tx_valid       (phy_tx_valid[4]),
    .phy_tx_type        (phy_tx_type[4*2 +: 2]),
    .phy_tx_data        (phy_tx_data[4*128 +: 128]),
    .phy_tx_ready       (phy_tx_ready[4]),
    .xb_rx_valid        (xb_rx_valid[4]),
    .xb_rx_data         (xb_rx_data[4*128 +: 128]),
    .xb_rx_sof          (xb_rx_sof[4]),
    .xb_rx_eof          (xb_rx_eof[4]),
    .xb_rx_dwords       (xb_rx_dwords[4*2 +: 2]),
    .xb_rx_err          (xb_rx_err[4]),
    .xb_rx_ready        (xb_rx_ready[4]),
    .xb_tx_valid        (xb_tx_valid[4]),
    .xb_tx_data         (xb_tx_data[4*128 +: 128]),
    .xb_tx_sof          (xb_tx_sof[4]),
    .xb_tx_eof          (xb_tx_eof[4]),
    .xb_tx_dwords       (xb_tx_dwords[4*2 +: 2]),
    .xb_tx_err          (xb_tx_err[4]),
    .xb_tx_ready        (xb_tx_ready[4]),
    .xb_con_req_valid   (tile_req_valid[4]),
    .xb_con_req_kind    (tile_req_kind[4*2 +: 2]),
    .xb_con_req_addr    (tile_req_addr[4*64 +: 64]),
    .xb_con_req_rate    (tile_req_rate[4*2 +: 2]),
    .xb_con_req_persist (tile_req_persist[4]),
    .xb_con_req_awt     (tile_req_awt[4*16 +: 16]),
    .xb_con_req_ready   (tile_req_ready[4]),
    .xb_con_rsp_valid   (tile_rsp_valid[4]),
    .xb_con_rsp_kind    (tile_rsp_kind[4*3 +: 3]),
    .xb_con_rsp_rate    (tile_rsp_rate[4*2 +: 2]),
    .cfg_req_in_valid   (chain_req_valid[4]),
    .cfg_req_in_last    (chain_req_last[4]),
    .cfg_req_in_data    (chain_req_data[4*8 +: 8]),
    .cfg_rsp_out_valid  (chain_rsp_valid[4]),
    .cfg_rsp_out_last   (chain_rsp_last[4]),
    .cfg_rsp_out_data   (chain_rsp_data[4*8 +: 8]),
    .cfg_req_out_valid  (chain_req_valid[5]),
    .cfg_req_out_last   (chain_req_last[5]),
    .cfg_req_out_data   (chain_req_data[5*8 +: 8]),
    .cfg_rsp_in_valid   (chain_rsp_valid[5]),
    .cfg_rsp_in_last    (chain_rsp_last[5]),
    .cfg_rsp_in_data    (chain_rsp_data[5*8 +: 8])
  );

  link_tile u_tile_5 (
    .clk                (clk),
    .rst_n              (tile_rst_n[5]),
    .tmr_tick           (tile_tick[5]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5*4 +: 4]),
    .scan_out           (scan_out[5*4 +: 4]),
    .phy_rx_valid       (phy_rx_valid[5]),
    .phy_rx_type        (phy_rx_type[5*2 +: 2]),
    .phy_rx_data        (phy_rx_data[5*128 +: 128]),
    .phy_link_up        (phy_link_up[5]),
    .phy_tx_valid       (phy_tx_valid[5]),
    .phy_tx_type        (phy_tx_type[5*2 +: 2]),
    .phy_tx_data        (phy_tx_data[5*128 +: 128]),
    .phy_tx_ready       (phy_tx_ready[5]),
    .xb_rx_valid        (xb_rx_valid[5]),
    .xb_rx_data         (xb_rx_data[5*128 +: 128]),
    .xb_rx_sof          (xb_rx_sof[5]),
    .xb_rx_eof          (xb_rx_eof[5]),
    .xb_rx_dwords       (xb_rx_dwords[5*2 +: 2]),
    .xb_rx_err          (xb_rx_err[5]),
    .xb_rx_ready        (xb_rx_ready[5]),
    .xb_tx_valid        (xb_tx_valid[5]),
    .xb_tx_data         (xb_tx_data[5*128 +: 128]),
    .xb_tx_sof          (xb_tx_sof[5]),
    .xb_tx_eof          (xb_tx_eof[5]),
    .xb_tx_dwords       (xb_tx_dwords[5*2 +: 2]),
    .xb_tx_err          (xb_tx_err[5]),
    .xb_tx_ready        (xb_tx_ready[5]),
    .xb_con_req_valid   (tile_req_valid[5]),
    .xb_con_req_kind    (tile_req_kind[5*2 +: 2]),
    .xb_con_req_addr    (tile_req_addr[5*64 +: 64]),
    .xb_con_req_rate    (tile_req_rate[5*2 +: 2]),
    .xb_con_req_persist (tile_req_persist[5]),
    .xb_con_req_awt     (tile_req_awt[5*16 +: 16]),
    .xb_con_req_ready   (tile_req_ready[5]),
    .xb_con_rsp_valid   (tile_rsp_valid[5]),
    .xb_con_rsp_kind    (tile_rsp_kind[5*3 +: 3]),
    .xb_con_rsp_rate    (tile_rsp_rate[5*2 +: 2]),
    .cfg_req_in_valid   (chain_req_valid[5]),
    .cfg_req_in_last    (chain_req_last[5]),
    .cfg_req_in_data    (chain_req_data[5*8 +: 8]),
    .cfg_rsp_out_valid  (chain_rsp_valid[5]),
    .cfg_rsp_out_last   (chain_rsp_last[5]),
    .cfg_rsp_out_data   (chain_rsp_data[5*8 +: 8]),
    .cfg_req_out_valid  (chain_req_valid[6]),
    .cfg_req_out_last   (chain_req_last[6]),
    .cfg_req_out_data   (chain_req_data[6*8 +: 8]),
    .cfg_rsp_in_valid   (chain_rsp_valid[6]),
    .cfg_rsp_in_last    (chain_rsp_last[6]),
    .cfg_rsp_in_data    (chain_rsp_data[6*8 +: 8])
  );

  link_tile u_tile_6 (
    .clk                (clk),
    .rst_n              (tile_rst_n[6]),
    .tmr_tick           (tile_tick[6]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[6*4 +: 4]),
    .scan_out           (scan_out[6*4 +: 4]),
    .phy_rx_valid       (phy_rx_valid[6]),
    .phy_rx_type        (phy_rx_type[6*2 +: 2]),
    .phy_rx_data        (phy_rx_data[6*128 +: 128]),
    .phy_link_up        (phy_link_up[6]),
    .phy_tx_valid       (phy_tx_valid[6]),
    .phy_tx_type        (phy_tx_type[6*2 +: 2]),
    .phy_tx_data        (phy_tx_data[6*128 +: 128]),
    .phy_tx_ready       (phy_tx_ready[6]),
    .xb_rx_valid        (xb_rx_valid[6]),
    .xb_rx_data         (xb_rx_data[6*128 +: 128]),
    .xb_rx_sof          (xb_rx_sof[6]),
    .xb_rx_eof          (xb_rx_eof[6]),
    .xb_rx_dwords       (xb_rx_dwords[6*2 +: 2]),
    .xb_rx_err          (xb_rx_err[6]),
    .xb_rx_ready        (xb_rx_ready[6]),
    .xb_tx_valid        (xb_tx_valid[6]),
    .xb_tx_data         (xb_tx_data[6*128 +: 128]),
    .xb_tx_sof          (xb_tx_sof[6]),
    .xb_tx_eof          (xb_tx_eof[6]),
    .xb_tx_dwords       (xb_tx_dwords[6*2 +: 2]),
    .xb_tx_err          (xb_tx_err[6]),
    .xb_tx_ready        (xb_tx_ready[6]),
    .xb_con_req_valid   (tile_req_valid[6]),
    .xb_con_req_kind    (tile_req_kind[6*2 +: 2]),
    .xb_con_req_addr    (tile_req_addr[6*64 +: 64]),
    .xb_con_req_rate    (tile_req_rate[6*2 +: 2]),
    .xb_con_req_persist (tile_req_persist[6]),
    .xb_con_req_awt     (tile_req_awt[6*16 +: 16]),
    .xb_con_req_ready   (tile_req_ready[6]),
    .xb_con_rsp_valid   (tile_rsp_valid[6]),
    .xb_con_rsp_kind    (tile_rsp_kind[6*3 +: 3]),
    .xb_con_rsp_rate    (tile_rsp_rate[6*2 +: 2]),
    .cfg_req_in_valid   (chain_req_valid[6]),
    .cfg_req_in_last    (chain_req_last[6]),
    .cfg_req_in_data    (chain_req_data[6*8 +: 8]),
    .cfg_rsp_out_valid  (chain_rsp_valid[6]),
    .cfg_rsp_out_last   (chain_rsp_last[6]),
    .cfg_rsp_out_data   (chain_rsp_data[6*8 +: 8]),
    .cfg_req_out_valid  (chain_req_valid[7]),
    .cfg_req_out_last   (chain_req_last[7]),
    .cfg_req_out_data   (chain_req_data[7*8 +: 8]),
    .cfg_rsp_in_valid   (chain_rsp_valid[7]),
    .cfg_rsp_in_last    (chain_rsp_last[7]),
    .cfg_rsp_in_data    (chain_rsp_data[7*8 +: 8])
  );

  link_tile u_tile_7 (
    .clk                (clk),
    .rst_n              (tile_rst_n[7]),
    .tmr_tick           (tile_tick[7]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7*4 +: 4]),
    .scan_out           (scan_out[7*4 +: 4]),
    .phy_rx_valid       (phy_rx_valid[7]),
    .phy_rx_type        (phy_rx_type[7*2 +: 2]),
    .phy_rx_data        (phy_rx_data[7*128 +: 128]),
    .phy_link_up        (phy_link_up[7]),
    .phy_tx_valid       (phy_tx_valid[7]),
    .phy_tx_type        (phy_tx_type[7*2 +: 2]),
    .phy_tx_data        (phy_tx_data[7*128 +: 128]),
    .phy_tx_ready       (phy_tx_ready[7]),
    .xb_rx_valid        (xb_rx_valid[7]),
    .xb_rx_data         (xb_rx_data[7*128 +: 128]),
    .xb_rx_sof          (xb_rx_sof[7]),
    .xb_rx_eof          (xb_rx_eof[7]),
    .xb_rx_dwords       (xb_rx_dwords[7*2 +: 2]),
    .xb_rx_err          (xb_rx_err[7]),
    .xb_rx_ready        (xb_rx_ready[7]),
    .xb_tx_valid        (xb_tx_valid[7]),
    .xb_tx_data         (xb_tx_data[7*128 +: 128]),
    .xb_tx_sof          (xb_tx_sof[7]),
    .xb_tx_eof          (xb_tx_eof[7]),
    .xb_tx_dwords       (xb_tx_dwords[7*2 +: 2]),
    .xb_tx_err          (xb_tx_err[7]),
    .xb_tx_ready        (xb_tx_ready[7]),
    .xb_con_req_valid   (tile_req_valid[7]),
    .xb_con_req_kind    (tile_req_kind[7*2 +: 2]),
    .xb_con_req_addr    (tile_req_addr[7*64 +: 64]),
    .xb_con_req_rate    (tile_req_rate[7*2 +: 2]),
    .xb_con_req_persist (tile_req_persist[7]),
    .xb_con_req_awt     (tile_req_awt[7*16 +: 16]),
    .xb_con_req_ready   (tile_req_ready[7]),
    .xb_con_rsp_valid   (tile_rsp_valid[7]),
    .xb_con_rsp_kind    (tile_rsp_kind[7*3 +: 3]),
    .xb_con_rsp_rate    (tile_rsp_rate[7*2 +: 2]),
    .cfg_req_in_valid   (chain_req_valid[7]),
    .cfg_req_in_last    (chain_req_last[7]),
    .cfg_req_in_data    (chain_req_data[7*8 +: 8]),
    .cfg_rsp_out_valid  (chain_rsp_valid[7]),
    .cfg_rsp_out_last   (chain_rsp_last[7]),
    .cfg_rsp_out_data   (chain_rsp_data[7*8 +: 8]),
    .cfg_req_out_valid  (),
    .cfg_req_out_last   (),
    .cfg_req_out_data   (),
    .cfg_rsp_in_valid   (1'b0),
    .cfg_rsp_in_last    (1'b0),
    .cfg_rsp_in_data    (8'd0)
  );

endmodule
