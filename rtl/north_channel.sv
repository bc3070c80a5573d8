// Registers of the north channel between the tiles and the center column.
module north_channel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tick,

  // RESET AND TICK TO TILES
  output logic [7:0]   tile_rst_n,
  output logic [7:0]   tile_tick,

  // TILE REQUESTS
  input  logic [7:0]   tile_req_valid,
  input  logic [15:0]  tile_req_kind,
  input  logic [511:0] tile_req_addr,
  input  logic [15:0]  tile_req_rate,
  input  logic [7:0]   tile_req_persist,
  input  logic [127:0] tile_req_awt,
  output logic [7:0]   tile_req_ready,

  // TILE RESPONSES
  output logic [7:0]   tile_rsp_valid,
  output logic [23:0]  tile_rsp_kind,
  output logic [15:0]  tile_rsp_rate,

  // ARBITER SIDE
  output logic [7:0]   arb_req_valid,
  output logic [15:0]  arb_req_kind,
  output logic [511:0] arb_req_addr,
  output logic [15:0]  arb_req_rate,
  output logic [7:0]   arb_req_persist,
  output logic [127:0] arb_req_awt,
  input  logic [7:0]   arb_req_take,
  input  logic [7:0]   arb_rsp_valid,
  input  logic [2:0]   arb_rsp_kind,
  input  logic [1:0]   arb_rsp_rate,

  // CHAIN, DECODER SIDE
  input  logic         west_req_valid,
  input  logic         west_req_last,
  input  logic [7:0]   west_req_data,
  output logic         west_rsp_valid,
  output logic         west_rsp_last,
  output logic [7:0]   west_rsp_data,
  input  logic         east_req_valid,
  input  logic         east_req_last,
  input  logic [7:0]   east_req_data,
  output logic         east_rsp_valid,
  output logic         east_rsp_last,
  output logic [7:0]   east_rsp_data,

  // CHAIN, TILE SIDE
  output logic         west_tile_req_valid,   // tile 3
  output logic         west_tile_req_last,
  output logic [7:0]   west_tile_req_data,
  input  logic         west_tile_rsp_valid,
  input  logic         west_tile_rsp_last,
  input  logic [7:0]   west_tile_rsp_data,
  output logic         east_tile_req_valid,   // tile 4
  output logic         east_tile_req_last,
  output logic [7:0]   east_tile_req_data,
  input  logic         east_tile_rsp_valid,
  input  logic         east_tile_rsp_last,
  input  logic [7:0]   east_tile_rsp_data
);

  // RESET AND TICK
  // One reset flop per tile, so every tile leaves reset one cycle after the center column.
  always_ff @(posedge clk) begin
    tile_rst_n <= {8{rst_n}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_tick <= 8'd0;
    end else begin
      tile_tick <= {8{tick}};
    end
  end

  // REQUESTS, TILE END
  logic [7:0]   tile_end_valid;
  logic [15:0]  tile_end_kind;
  logic [511:0] tile_end_addr;
  logic [15:0]  tile_end_rate;
  logic [7:0]   tile_end_persist;
  logic [127:0] tile_end_awt;
  logic [7:0]   tile_accept;
  logic [7:0]   move;

  assign tile_req_ready = ~tile_end_valid;
  assign tile_accept = tile_req_valid & ~tile_end_valid;
  assign move = tile_end_valid & ~arb_req_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_end_valid <= 8'd0;
      tile_end_kind <= '0;
      tile_end_addr <= '0;
      tile_end_rate <= '0;
      tile_end_persist <= '0;
      tile_end_awt <= '0;
    end else begin
      tile_end_valid <= (tile_end_valid & ~move) | tile_accept;
      for (int k = 0; k < 8; k++) begin
        if (tile_accept[k]) begin
          tile_end_kind[2*k +: 2] <= tile_req_kind[2*k +: 2];
          tile_end_addr[64*k +: 64] <= tile_req_addr[64*k +: 64];
          tile_end_rate[2*k +: 2] <= tile_req_rate[2*k +: 2];
          tile_end_persist[k] <= tile_req_persist[k];
          tile_end_awt[16*k +: 16] <= tile_req_awt[16*k +: 16];
        end
      end
    end
  end

  // REQUESTS, ARBITER END
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arb_req_valid <= 8'd0;
      arb_req_kind <= '0;
      arb_req_addr <= '0;
      arb_req_rate <= '0;
      arb_req_persist <= '0;
      arb_req_awt <= '0;
    end else begin
      arb_req_valid <= (arb_req_valid & ~arb_req_take) | move;
      for (int k = 0; k < 8; k++) begin
        if (move[k]) begin
          arb_req_kind[2*k +: 2] <= tile_end_kind[2*k +: 2];
          arb_req_addr[64*k +: 64] <= tile_end_addr[64*k +: 64];
          arb_req_rate[2*k +: 2] <= tile_end_rate[2*k +: 2];
          arb_req_persist[k] <= tile_end_persist[k];
          arb_req_awt[16*k +: 16] <= tile_end_awt[16*k +: 16];
        end
      end
    end
  end

  // RESPONSES
  logic [7:0]  center_end_rsp_valid;
  logic [23:0] center_end_rsp_kind;
  logic [15:0] center_end_rsp_rate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_end_rsp_valid <= 8'd0;
      center_end_rsp_kind <= '0;
      center_end_rsp_rate <= '0;
      tile_rsp_valid <= 8'd0;
      tile_rsp_kind <= '0;
      tile_rsp_rate <= '0;
    end else begin
      center_end_rsp_valid <= arb_rsp_valid;
      tile_rsp_valid <= center_end_rsp_valid;
      for (int k = 0; k < 8; k++) begin
        if (arb_rsp_valid[k]) begin
          center_end_rsp_kind[3*k +: 3] <= arb_rsp_kind;
          center_end_rsp_rate[2*k +: 2] <= arb_rsp_rate;
        end
        if (center_end_rsp_valid[k]) begin
          tile_rsp_kind[3*k +: 3] <= center_end_rsp_kind[3*k +: 3];
          tile_rsp_rate[2*k +: 2] <= center_end_rsp_rate[2*k +: 2];
        end
      end
    end
  end

  // CONFIGURATION CHAIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_tile_req_valid <= 1'b0;
      west_tile_req_last <= 1'b0;
      west_tile_req_data <= 8'd0;
      east_tile_req_valid <= 1'b0;
      east_tile_req_last <= 1'b0;
      east_tile_req_data <= 8'd0;
      west_rsp_valid <= 1'b0;
      west_rsp_last <= 1'b0;
      west_rsp_data <= 8'd0;
      east_rsp_valid <= 1'b0;
      east_rsp_last <= 1'b0;
      east_rsp_data <= 8'd0;
    end else begin
      west_tile_req_valid <= west_req_valid;
      west_tile_req_last <= west_req_last;
      west_tile_req_data <= west_req_data;
      east_tile_req_valid <= east_req_valid;
      east_tile_req_last <= east_req_last;
      east_tile_req_data <= east_req_data;
      west_rsp_valid <= west_tile_rsp_valid;
      west_rsp_last <= west_tile_rsp_last;
      west_rsp_data <= west_tile_rsp_data;
      east_rsp_valid <= east_tile_rsp_valid;
      east_rsp_last <= east_tile_rsp_last;
      east_rsp_data <= east_tile_rsp_data;
    end
  end

endmodule
