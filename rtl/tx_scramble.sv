// Transmit scrambler, CRC insertion and phy port register.
module tx_scramble
  import link_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [1:0]   in_type,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic         in_frame,
  input  logic [3:0]   in_scramble,
  input  logic         in_crc_here,
  input  logic [1:0]   in_crc_lane,
  input  logic [31:0]  in_crc,
  output logic         scr_stall,
  input  logic         flush,           // a link loss: drop every packet held here

  output logic         phy_tx_valid,
  output logic [1:0]   phy_tx_type,
  output logic [127:0] phy_tx_data,
  input  logic         phy_tx_ready,
  output logic         frame_sent
);

  localparam logic [127:0] FIRST_KEYSTREAM = scrambler_keystream(SCRAMBLER_SEED);
  localparam logic [15:0]  FIRST_ADVANCE   = scrambler_advance(SCRAMBLER_SEED);

  // OUTPUT QUEUE STATE
  // The phy port register and a skid entry form a two-entry queue. The stall sent upstream is
  // the skid's valid, a flop, because phy_tx_ready arrives late and the packer must not see it.
  logic         stage_valid;
  logic [1:0]   stage_type;
  logic [127:0] stage_data;
  logic         stage_end;
  logic         skid_valid;
  logic [1:0]   skid_type;
  logic [127:0] skid_data;
  logic         skid_end;
  logic         port_end;
  logic         port_free;
  logic         push;

  assign scr_stall = skid_valid;
  assign port_free = !phy_tx_valid || phy_tx_ready;
  assign push      = stage_valid && !skid_valid;

  // KEYSTREAM
  logic         packet;
  logic [15:0]  lfsr;
  logic [127:0] keystream;

  assign packet    = !skid_valid && in_valid && in_frame;
  assign keystream = in_first ? FIRST_KEYSTREAM : scrambler_keystream(lfsr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= SCRAMBLER_SEED;
    end else if (packet) begin
      lfsr <= in_first ? FIRST_ADVANCE : scrambler_advance(lfsr);
    end
  end

  // SCRAMBLE AND CRC INSERT
  logic [127:0] scrambled;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (in_crc_here && (lane == 32'(in_crc_lane))) begin
        scrambled[32*lane +: 32] = in_crc ^ keystream[32*lane +: 32];
      end else if (in_scramble[lane]) begin
        scrambled[32*lane +: 32] = in_data[32*lane +: 32] ^ keystream[32*lane +: 32];
      end else if (in_frame && !(in_first && (lane == 0))) begin
        scrambled[32*lane +: 32] = 32'h0;
      end else begin
        scrambled[32*lane +: 32] = in_data[32*lane +: 32];
      end
    end
  end

  // SCRAMBLE STAGE REGISTER
  logic stage_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_end   <= 1'b0;
    end else if (flush) begin
      stage_valid <= 1'b0;
    end else if (!skid_valid) begin
      stage_valid <= in_valid;
      stage_end   <= in_crc_here;
    end
  end

  clk_gate u_stage_gate (
    .clk     (clk),
    .en      ((!skid_valid & in_valid) | ~rst_n),
    .test_en (scan_en),
    .gclk    (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (!rst_n) begin
      stage_type <= '0;
      stage_data <= '0;
    end else begin
      stage_type <= in_type;
      stage_data <= scrambled;
    end
  end

  // PHY PORT REGISTER
  logic port_load;
  logic port_clock;

  assign port_load = port_free && (skid_valid || stage_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_tx_valid <= 1'b0;
      port_end     <= 1'b0;
    end else if (flush) begin
      phy_tx_valid <= 1'b0;
    end else if (port_free) begin
      phy_tx_valid <= skid_valid || stage_valid;
      port_end     <= skid_valid ? skid_end : stage_end;
    end
  end

  clk_gate u_port_gate (
    .clk     (clk),
    .en      (port_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (!rst_n) begin
      phy_tx_type <= '0;
      phy_tx_data <= '0;
    end else if (skid_valid) begin
      phy_tx_type <= skid_type;
      phy_tx_data <= skid_data;
    end else begin
      phy_tx_type <= stage_type;
      phy_tx_data <= stage_data;
    end
  end

  // SKID ENTRY
  logic skid_load;
  logic skid_clock;

  assign skid_load = push && !port_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_end   <= 1'b0;
    end else if (flush) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !port_free;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
      skid_end   <= stage_end;
    end
  end

  clk_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (!rst_n) begin
      skid_type <= '0;
      skid_data <= '0;
    end else begin
      skid_type <= stage_type;
      skid_data <= stage_data;
    end
  end

  // FRAME COUNT PULSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= phy_tx_valid && phy_tx_ready && port_end;
    end
  end

endmodule
