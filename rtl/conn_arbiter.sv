// Connection request arbiter and response router of the cluster.
module conn_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awt_enable,

  // TILE REQUESTS
  input  logic [7:0]   tile_req_valid,
  input  logic [15:0]  tile_req_kind,
  input  logic [511:0] tile_req_addr,
  input  logic [15:0]  tile_req_rate,
  input  logic [7:0]   tile_req_persist,
  input  logic [127:0] tile_req_awt,
  output logic [7:0]   tile_req_take,     // the request leaves its holding register

  // REQUEST PORT
  output logic         xb_con_req_valid,
  output logic [2:0]   xb_con_req_tile,
  output logic [1:0]   xb_con_req_kind,
  output logic [63:0]  xb_con_req_addr,
  output logic [1:0]   xb_con_req_rate,
  output logic         xb_con_req_persist,
  output logic [15:0]  xb_con_req_awt,
  input  logic         xb_con_req_ready,

  // RESPONSE PORT
  input  logic         xb_con_rsp_valid,
  input  logic [2:0]   xb_con_rsp_tile,
  input  logic [2:0]   xb_con_rsp_kind,
  input  logic [1:0]   xb_con_rsp_rate,

  // TILE RESPONSES
  output logic [7:0]   tile_rsp_valid,
  output logic [2:0]   tile_rsp_kind,
  output logic [1:0]   tile_rsp_rate
);

  // KEYS
  // A key is {valid, urgent, awt, after}, where urgent marks an ACCEPT, REJECT or CLOSE and
  // after marks the tiles above the last winner. The largest key wins and equal keys go to the
  // lower tile, which gives round robin on ties. Urgent requests go before every OPEN, so a
  // stream of OPENs with a high wait time can't hold a close back.
  logic [2:0]       last;
  logic [7:0][18:0] key;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      key[k] = {tile_req_valid[k], tile_req_kind[2*k +: 2] != 2'd0, tile_req_awt[16*k +: 16] & {16{awt_enable}}, 3'(k) > last};
    end
  end

  // ARBITRATION PIPELINE
  // One arbitration runs at a time and starts only after the previous winner has left its
  // holding register, so the tree never sees a request that has already been taken.
  logic             stage1_busy;
  logic             stage2_busy;
  logic             stage3_busy;
  logic [3:0][18:0] stage1_key;
  logic [3:0]       stage1_odd;     // the odd tile of the pair won
  logic [1:0][18:0] stage2_key;
  logic [1:0][1:0]  stage2_index;   // winner within its half
  logic [2:0]       stage3_index;
  logic             start;
  logic             load;

  assign start = ~stage1_busy & ~stage2_busy & ~stage3_busy & (|tile_req_valid);
  assign load = stage3_busy & ~xb_con_req_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_busy <= 1'b0;
      stage2_busy <= 1'b0;
      stage3_busy <= 1'b0;
    end else begin
      stage1_busy <= start;
      stage2_busy <= stage1_busy;
      stage3_busy <= stage2_busy | (stage3_busy & ~load);
    end
  end

  // Pairs of tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_key <= '0;
      stage1_odd <= 4'd0;
    end else if (start) begin
      for (int pair = 0; pair < 4; pair++) begin
        stage1_odd[pair] <= key[2*pair + 1] > key[2*pair];
        stage1_key[pair] <= (key[2*pair + 1] > key[2*pair]) ? key[2*pair + 1] : key[2*pair];
      end
    end
  end

  // Halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_key <= '0;
      stage2_index <= '0;
    end else if (stage1_busy) begin
      for (int half = 0; half < 2; half++) begin
        if (stage1_key[2*half + 1] > stage1_key[2*half]) begin
          stage2_key[half] <= stage1_key[2*half + 1];
          stage2_index[half] <= {1'b1, stage1_odd[2*half + 1]};
        end else begin
          stage2_key[half] <= stage1_key[2*half];
          stage2_index[half] <= {1'b0, stage1_odd[2*half]};
        end
      end
    end
  end

  // Final
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_index <= 3'd0;
    end else if (stage2_busy) begin
      if (stage2_key[1] > stage2_key[0]) begin
        stage3_index <= {1'b1, stage2_index[1]};
      end else begin
        stage3_index <= {1'b0, stage2_index[0]};
      end
    end
  end

  // Last winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 3'd7;
    end else if (load) begin
      last <= stage3_index;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      tile_req_take[k] = load & (stage3_index == 3'(k));
    end
  end

  // REQUEST PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_con_req_valid <= 1'b0;
      xb_con_req_tile <= 3'd0;
      xb_con_req_kind <= 2'd0;
      xb_con_req_addr <= 64'd0;
      xb_con_req_rate <= 2'd0;
      xb_con_req_persist <= 1'b0;
      xb_con_req_awt <= 16'd0;
    end else if (load) begin
      xb_con_req_valid <= 1'b1;
      xb_con_req_tile <= stage3_index;
      xb_con_req_kind <= tile_req_kind[2*stage3_index +: 2];
      xb_con_req_addr <= tile_req_addr[64*stage3_index +: 64];
      xb_con_req_rate <= tile_req_rate[2*stage3_index +: 2];
      xb_con_req_persist <= tile_req_persist[stage3_index];
      xb_con_req_awt <= tile_req_awt[16*stage3_index +: 16];
    end else if (xb_con_req_ready) begin
      xb_con_req_valid <= 1'b0;
    end
  end

  // RESPONSE ROUTING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_rsp_valid <= 8'd0;
      tile_rsp_kind <= 3'd0;
      tile_rsp_rate <= 2'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        tile_rsp_valid[k] <= xb_con_rsp_valid & (xb_con_rsp_tile == 3'(k));
      end
      if (xb_con_rsp_valid) begin
        tile_rsp_kind <= xb_con_rsp_kind;
        tile_rsp_rate <= xb_con_rsp_rate;
      end
    end
  end

endmodule
