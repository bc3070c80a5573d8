// Microsecond tick from the timer reference.
module tmr_tick (
  input  logic clk,
  input  logic rst_n,
  input  logic tmr_clk,
  input  logic tmr_rst_n,
  output logic tick
);

  // PRESCALER
  // The level rises as the count wraps and falls halfway, and only its rising edge makes a tick.
  // A timer reset can then only pull the level low, so it never makes a tick of its own.
  logic [6:0] count;
  logic       level;

  always_ff @(posedge tmr_clk) begin
    if (!tmr_rst_n) begin
      count <= 7'd0;
      level <= 1'b0;
    end else if (count == 7'd99) begin
      count <= 7'd0;
      level <= 1'b1;
    end else begin
      count <= count + 7'd1;
      if (count == 7'd49) begin
        level <= 1'b0;
      end
    end
  end

  // CROSSING INTO CLK
  logic level_sync;

  sync_2ff u_level_sync (
    .clk (clk),
    .d   (level),
    .q   (level_sync)
  );

  // EDGE DETECT
  // level_last has no reset and keeps following the synchronizer, so leaving reset makes no tick.
  logic level_last;

  always_ff @(posedge clk) begin
    level_last <= level_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
    end else begin
      tick <= level_sync & ~level_last;
    end
  end

endmodule
