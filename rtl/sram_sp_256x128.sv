// Single-port 256x128 SRAM with its clock gated on the chip enable.
module sram_sp_256x128 (
  input  logic         clk,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic sram_clock;

  clk_gate u_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (test_en),
    .gclk    (sram_clock)
  );

  fakeram_256x128 u_ram (
    .clk     (sram_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
