`timescale 1ns/1ps

module xcheck_cluster_tb;

  localparam int RESET_CYCLES = 60;    // six timer periods
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 60;

  logic clk = 1'b0;
  logic tmr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic tmr_rst_n = 1'b0;

  // The checker samples outputs while check_outputs is high and registers while
  // check_registers is high, at every rising edge of clk.
  logic check_outputs = 1'b0;
  logic check_registers = 1'b0;

  always #0.5 clk = ~clk;
  always #5.0 tmr_clk = ~tmr_clk;

  link_cluster dut (
    .clk                (clk),
    .tmr_clk            (tmr_clk),
    .rst_n              (rst_n),
    .tmr_rst_n          (tmr_rst_n),
    .scan_en            (1'b0),
    .scan_in            (34'd0),
    .scan_out           (),
    .phy_rx_valid       (8'd0),
    .phy_rx_type        (16'd0),
    .phy_rx_data        (1024'd0),
    .phy_link_up        (8'd0),
    .phy_tx_valid       (),
    .phy_tx_type        (),
    .phy_tx_data        (),
    .phy_tx_ready       (8'hFF),
    .xb_rx_valid        (),
    .xb_rx_data         (),
    .xb_rx_sof          (),
    .xb_rx_eof          (),
    .xb_rx_dwords       (),
    .xb_rx_err          (),
    .xb_rx_ready        (8'hFF),
    .xb_tx_valid        (8'd0),
    .xb_tx_data         (1024'd0),
    .xb_tx_sof          (8'd0),
    .xb_tx_eof          (8'd0),
    .xb_tx_dwords       (16'd0),
    .xb_tx_err          (8'd0),
    .xb_tx_ready        (),
    .xb_con_req_valid   (),
    .xb_con_req_tile    (),
    .xb_con_req_kind    (),
    .xb_con_req_addr    (),
    .xb_con_req_rate    (),
    .xb_con_req_persist (),
    .xb_con_req_awt     (),
    .xb_con_req_ready   (1'b1),
    .xb_con_rsp_valid   (1'b0),
    .xb_con_rsp_tile    (3'd0),
    .xb_con_rsp_kind    (3'd0),
    .xb_con_rsp_rate    (2'd0),
    .xb_cfg_in_valid    (1'b0),
    .xb_cfg_in_data     (128'd0),
    .xb_cfg_in_sof      (1'b0),
    .xb_cfg_in_eof      (1'b0),
    .xb_cfg_in_dwords   (2'd0),
    .xb_cfg_in_err      (1'b0),
    .xb_cfg_in_ready    (),
    .xb_cfg_out_valid   (),
    .xb_cfg_out_data    (),
    .xb_cfg_out_sof     (),
    .xb_cfg_out_eof     (),
    .xb_cfg_out_dwords  (),
    .xb_cfg_out_err     (),
    .xb_cfg_out_ready   (1'b1)
  );

  // RESET SEQUENCE
  // The core reset crosses two synchronizer flops and the north-channel register before a
  // tile sees it, so outputs are judged only from the eighth cycle of the reset.
  initial begin
    repeat (SETTLE_CYCLES) @(negedge clk);
    check_outputs = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    tmr_rst_n = 1'b1;
    check_registers = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);
    $display("XCHECK DONE");
    $finish;
  end

endmodule
