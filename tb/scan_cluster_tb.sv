`timescale 1ns/1ps

module scan_cluster_tb;

  localparam int CHAINS = 34;

  logic              clk = 1'b0;
  logic              tmr_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0]       pattern = 64'hACE1_2468_9BDF_1357;
  int                cycles;

  // Both clocks shift in phase at the shift period.
  always #5 clk = ~clk;
  always #5 tmr_clk = ~tmr_clk;

  // Only the shift path is driven. Functional inputs float, which the scan flops ignore
  // while scan_en is high.
  link_cluster dut (
    .clk       (clk),
    .tmr_clk   (tmr_clk),
    .rst_n     (1'b1),
    .tmr_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SHIFT
  // Each line gives the inputs that a rising edge took and the outputs just after it.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    scan_in = pattern[CHAINS-1:0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      $display("SCAN %0d %b %b", cycle, scan_out, scan_in);
      pattern = {pattern[62:0], pattern[63] ^ pattern[62] ^ pattern[60] ^ pattern[59]};
      scan_in = pattern[CHAINS-1:0];
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
