// Receive descrambler for frame dwords and the CRC.
module rx_descramble
  import link_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [1:0]   in_dwords,
  input  logic         in_crc_here,
  input  logic [1:0]   in_crc_lane,
  input  logic         in_crc_only,
  input  logic         in_abort,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_first,
  output logic         out_last,
  output logic [1:0]   out_dwords,
  output logic         out_crc_here,
  output logic [1:0]   out_crc_lane,
  output logic         out_crc_only,
  output logic         out_abort
);

  // Keystream and state after the first packet are constants, because every frame reseeds.
  localparam logic [127:0] FIRST_KEYSTREAM = scrambler_keystream(SCRAMBLER_SEED);
  localparam logic [15:0]  FIRST_ADVANCE   = scrambler_advance(SCRAMBLER_SEED);

  // KEYSTREAM
  logic         packet;
  logic [15:0]  lfsr;
  logic [127:0] keystream;

  assign packet    = in_valid && !in_abort;
  assign keystream = in_first ? FIRST_KEYSTREAM : scrambler_keystream(lfsr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= SCRAMBLER_SEED;
    end else if (packet) begin
      lfsr <= in_first ? FIRST_ADVANCE : scrambler_advance(lfsr);
    end
  end

  // SCRAMBLED LANES
  logic [3:0] lane_scrambled;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (in_crc_only) begin
        lane_scrambled[lane] = (lane == 0);
      end else if (in_last) begin
        lane_scrambled[lane] = (in_dwords == 2'd0) || (lane < 32'(in_dwords)) || (in_crc_here && (lane == 32'(in_crc_lane)));
      end else begin
        lane_scrambled[lane] = 1'b1;
      end
    end
    if (in_first) begin
      lane_scrambled[0] = 1'b0;
    end
  end

  // STAGE REGISTER
  logic data_clock;

  clk_gate u_data_gate (
    .clk     (clk),
    .en      (packet | ~rst_n),
    .test_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        out_data[32*lane +: 32] <= in_data[32*lane +: 32] ^ (lane_scrambled[lane] ? keystream[32*lane +: 32] : 32'h0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_first    <= 1'b0;
      out_last     <= 1'b0;
      out_dwords   <= '0;
      out_crc_here <= 1'b0;
      out_crc_lane <= '0;
      out_crc_only <= 1'b0;
      out_abort    <= 1'b0;
    end else begin
      out_valid    <= in_valid;
      out_first    <= in_first;
      out_last     <= in_last;
      out_dwords   <= in_dwords;
      out_crc_here <= in_crc_here;
      out_crc_lane <= in_crc_lane;
      out_crc_only <= in_crc_only;
      out_abort    <= in_abort;
    end
  end

endmodule
