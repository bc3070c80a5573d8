`timescale 1ns/1ps

module scan_tile_tb;

  localparam int CHAINS = 4;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       pattern = 32'hACE1_2468;
  int                cycles;

  always #5 clk = ~clk;

  // Only the shift path is driven. Functional inputs float, which the scan flops ignore
  // while scan_en is high.
  link_tile dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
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
      pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
      scan_in = pattern[CHAINS-1:0];
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
