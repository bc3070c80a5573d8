// Reset synchronizers of the core and timer domains.
module reset_sync (
  input  logic clk,
  input  logic tmr_clk,
  input  logic rst_n,        // asynchronous
  input  logic tmr_rst_n,    // asynchronous
  output logic core_rst_n,   // synchronous to clk
  output logic timer_rst_n   // synchronous to tmr_clk
);

  // The scan flops have no asynchronous clear, so the reset level itself is synchronized and
  // both edges of a reset take two clock edges. Each clock must run while its reset is low.
  sync_2ff u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  sync_2ff u_timer_sync (
    .clk (tmr_clk),
    .d   (tmr_rst_n),
    .q   (timer_rst_n)
  );

endmodule
