// Tile registers and the node of the configuration chain.
module tile_regs #(
  parameter int DESC_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CHAIN, INNER SIDE
  input  logic        cfg_req_in_valid,
  input  logic        cfg_req_in_last,
  input  logic [7:0]  cfg_req_in_data,
  output logic        cfg_rsp_out_valid,
  output logic        cfg_rsp_out_last,
  output logic [7:0]  cfg_rsp_out_data,

  // CHAIN, OUTER SIDE
  output logic        cfg_req_out_valid,
  output logic        cfg_req_out_last,
  output logic [7:0]  cfg_req_out_data,
  input  logic        cfg_rsp_in_valid,
  input  logic        cfg_rsp_in_last,
  input  logic [7:0]  cfg_rsp_in_data,

  // STATUS EVENTS
  input  logic        crc_error_event,
  input  logic        malformed_event,
  input  logic        overrun_event,
  input  logic        spill_event,
  input  logic        open_rejected_event,
  input  logic        unexpected_event,
  input  logic        rx_frame_event,       // frame left on xb_rx
  input  logic        tx_frame_event,       // frame left on phy_tx

  // CONNECTION STATE
  input  logic [1:0]  conn_state,
  input  logic [1:0]  conn_rate,
  input  logic        conn_persist,
  input  logic        conn_rate_matched,
  input  logic [5:0]  tx_frame_credits,
  input  logic [9:0]  tx_row_credits,

  output logic [15:0] idle_limit
);

  localparam logic [7:0] ADDR_TILE_ID    = 8'h00;
  localparam logic [7:0] ADDR_CAPABILITY = 8'h04;
  localparam logic [7:0] ADDR_IDLE_LIMIT = 8'h08;
  localparam logic [7:0] ADDR_STATUS     = 8'h0C;
  localparam logic [7:0] ADDR_CONN_STATE = 8'h10;
  localparam logic [7:0] ADDR_RX_FRAMES  = 8'h14;
  localparam logic [7:0] ADDR_TX_FRAMES  = 8'h18;
  localparam logic [7:0] ADDR_CRC_ERRORS = 8'h1C;

  localparam logic [4:0] DEPTH_FIELD = 5'(DESC_DEPTH);

  // REQUEST LINK
  // The pins go straight into a register, and the hop count is decremented on
  // the way out, so a request byte takes two cycles through a tile.
  logic       in_valid;
  logic       in_last;
  logic [7:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_data <= 8'd0;
    end else begin
      in_valid <= cfg_req_in_valid;
      in_last <= cfg_req_in_last;
      in_data <= cfg_req_in_data;
    end
  end

  logic       request_active;   // bytes after the hop count follow
  logic       request_taken;    // the request is for this tile
  logic [2:0] request_index;

  logic first_byte;
  logic take_byte;

  assign first_byte = in_valid & ~request_active;
  assign take_byte = first_byte ? (in_data == 8'd0) : request_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_active <= 1'b0;
      request_taken <= 1'b0;
      request_index <= 3'd0;
    end else if (in_valid) begin
      request_active <= ~in_last;
      request_taken <= take_byte;
      request_index <= in_last ? 3'd0 : request_index + 3'd1;
    end
  end

  // Forward with the hop count decremented
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_out_valid <= 1'b0;
      cfg_req_out_last <= 1'b0;
      cfg_req_out_data <= 8'd0;
    end else begin
      cfg_req_out_valid <= in_valid & ~take_byte;
      cfg_req_out_last <= in_last;
      cfg_req_out_data <= first_byte ? in_data - 8'd1 : in_data;
    end
  end

  // Capture own request
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_wdata;     // no register holds more than 16 bits

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= 8'd0;
      access_wdata <= 16'd0;
    end else begin
      access_valid <= in_valid & take_byte & in_last & (request_index == 3'd6);
      if (in_valid & take_byte) begin
        case (request_index)
          3'd1: access_write <= in_data[7];
          3'd2: access_address <= in_data;
          3'd3: access_wdata[7:0] <= in_data;
          3'd4: access_wdata[15:8] <= in_data;
          default: ;
        endcase
      end
    end
  end

  // REGISTER BANK
  logic write_idle_limit;
  logic write_status;

  assign write_idle_limit = access_valid & access_write & (access_address == ADDR_IDLE_LIMIT);
  assign write_status = access_valid & access_write & (access_address == ADDR_STATUS);

  logic [5:0] status_events;
  logic       bank_enable;
  logic       bank_clk;

  assign status_events = {unexpected_event, open_rejected_event, spill_event,
                          overrun_event, malformed_event, crc_error_event};

  // The gate opens for reset and for every event, or the bank would miss both.
  assign bank_enable = ~rst_n | write_idle_limit | write_status | (|status_events)
                     | rx_frame_event | tx_frame_event;

  clk_gate u_bank_gate (
    .clk     (clk),
    .en      (bank_enable),
    .test_en (scan_en),
    .gclk    (bank_clk)
  );

  logic [5:0]  status;           // bit 6 is reserved and not stored
  logic [15:0] rx_frames;
  logic [15:0] tx_frames;
  logic [15:0] crc_errors;

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      idle_limit <= 16'd100;
      status <= 6'd0;
      rx_frames <= 16'd0;
      tx_frames <= 16'd0;
      crc_errors <= 16'd0;
    end else begin
      if (write_idle_limit) begin
        idle_limit <= access_wdata[15:0];
      end

      // An event wins over a clear in the same cycle
      status <= status_events | (status & ~({6{write_status}} & access_wdata[5:0]));

      if (rx_frame_event) begin
        rx_frames <= rx_frames + 16'd1;
      end
      if (tx_frame_event) begin
        tx_frames <= tx_frames + 16'd1;
      end
      if (crc_error_event) begin
        crc_errors <= crc_errors + 16'd1;
      end
    end
  end

  // READ MUX
  logic [31:0] read_data;

  always_comb begin
    case (access_address)
      ADDR_TILE_ID:    read_data = {16'h4C54, 8'h0A, 8'h00};
      ADDR_CAPABILITY: read_data = {15'd0, 9'd256, 3'd0, DEPTH_FIELD};
      ADDR_IDLE_LIMIT: read_data = {16'd0, idle_limit};
      ADDR_STATUS:     read_data = {25'd0, 1'b0, status};
      ADDR_CONN_STATE: read_data = {6'd0, tx_row_credits, 2'd0, tx_frame_credits,
                                    2'd0, conn_rate_matched, conn_persist, conn_rate, conn_state};
      ADDR_RX_FRAMES:  read_data = {16'd0, rx_frames};
      ADDR_TX_FRAMES:  read_data = {16'd0, tx_frames};
      ADDR_CRC_ERRORS: read_data = {16'd0, crc_errors};
      default:         read_data = 32'd0;
    endcase
  end

  // RESPONSE LINK
  logic [2:0]  response_count;   // read data bytes still to send
  logic [31:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_count <= 3'd0;
      response_data <= 32'd0;
      cfg_rsp_out_valid <= 1'b0;
      cfg_rsp_out_last <= 1'b0;
      cfg_rsp_out_data <= 8'd0;
    end else if (access_valid) begin
      response_count <= 3'd4;
      response_data <= access_write ? 32'd0 : read_data;
      cfg_rsp_out_valid <= 1'b1;
      cfg_rsp_out_last <= 1'b0;
      cfg_rsp_out_data <= 8'h00;
    end else if (response_count != 3'd0) begin
      response_count <= response_count - 3'd1;
      response_data <= {8'd0, response_data[31:8]};
      cfg_rsp_out_valid <= 1'b1;
      cfg_rsp_out_last <= (response_count == 3'd1);
      cfg_rsp_out_data <= response_data[7:0];
    end else begin
      cfg_rsp_out_valid <= cfg_rsp_in_valid;
      cfg_rsp_out_last <= cfg_rsp_in_last;
      cfg_rsp_out_data <= cfg_rsp_in_data;
    end
  end

endmodule
