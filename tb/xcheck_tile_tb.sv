`timescale 1ns/1ps

module xcheck_tile_tb;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 3;
  localparam int RUN_CYCLES = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // The checker samples outputs while check_outputs is high and registers while
  // check_registers is high, at every rising edge of clk.
  logic check_outputs = 1'b0;
  logic check_registers = 1'b0;

  always #0.5 clk = ~clk;

  link_tile dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .tmr_tick           (1'b0),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (),
    .phy_rx_valid       (1'b0),
    .phy_rx_type        (2'd0),
    .phy_rx_data        (128'd0),
    .phy_link_up        (1'b0),
    .phy_tx_valid       (),
    .phy_tx_type        (),
    .phy_tx_data        (),
    .phy_tx_ready       (1'b1),
    .xb_rx_valid        (),
    .xb_rx_data         (),
    .xb_rx_sof          (),
    .xb_rx_eof          (),
    .xb_rx_dwords       (),
    .xb_rx_err          (),
    .xb_rx_ready        (1'b1),
    .xb_tx_valid        (1'b0),
    .xb_tx_data         (128'd0),
    .xb_tx_sof          (1'b0),
    .xb_tx_eof          (1'b0),
    .xb_tx_dwords       (2'd0),
    .xb_tx_err          (1'b0),
    .xb_tx_ready        (),
    .xb_con_req_valid   (),
    .xb_con_req_kind    (),
    .xb_con_req_addr    (),
    .xb_con_req_rate    (),
    .xb_con_req_persist (),
    .xb_con_req_awt     (),
    .xb_con_req_ready   (1'b1),
    .xb_con_rsp_valid   (1'b0),
    .xb_con_rsp_kind    (3'd0),
    .xb_con_rsp_rate    (2'd0),
    .cfg_req_in_valid   (1'b0),
    .cfg_req_in_last    (1'b0),
    .cfg_req_in_data    (8'd0),
    .cfg_rsp_out_valid  (),
    .cfg_rsp_out_last   (),
    .cfg_rsp_out_data   (),
    .cfg_req_out_valid  (),
    .cfg_req_out_last   (),
    .cfg_req_out_data   (),
    .cfg_rsp_in_valid   (1'b0),
    .cfg_rsp_in_last    (1'b0),
    .cfg_rsp_in_data    (8'd0)
  );

  // RESET SEQUENCE
  // The reset is synchronous, so the port registers are known two edges into it.
  initial begin
    repeat (SETTLE_CYCLES) @(negedge clk);
    check_outputs = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    check_registers = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);
    $display("XCHECK DONE");
    $finish;
  end

endmodule
