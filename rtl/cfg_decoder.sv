// Configuration packet decoder and master of the configuration chains.
module cfg_decoder (
  input  logic         clk,
  input  logic         rst_n,

  // CONFIGURATION PORT IN
  input  logic         xb_cfg_in_valid,
  input  logic [127:0] xb_cfg_in_data,
  input  logic         xb_cfg_in_sof,
  input  logic         xb_cfg_in_eof,
  input  logic [1:0]   xb_cfg_in_dwords,
  input  logic         xb_cfg_in_err,
  output logic         xb_cfg_in_ready,

  // CONFIGURATION PORT OUT
  output logic         xb_cfg_out_valid,
  output logic [127:0] xb_cfg_out_data,
  output logic         xb_cfg_out_sof,
  output logic         xb_cfg_out_eof,
  output logic [1:0]   xb_cfg_out_dwords,
  output logic         xb_cfg_out_err,
  input  logic         xb_cfg_out_ready,

  // WEST CHAIN (TILES 3 TO 0)
  output logic         west_req_valid,
  output logic         west_req_last,
  output logic [7:0]   west_req_data,
  input  logic         west_rsp_valid,
  input  logic         west_rsp_last,
  input  logic [7:0]   west_rsp_data,

  // EAST CHAIN (TILES 4 TO 7)
  output logic         east_req_valid,
  output logic         east_req_last,
  output logic [7:0]   east_req_data,
  input  logic         east_rsp_valid,
  input  logic         east_rsp_last,
  input  logic [7:0]   east_rsp_data,

  // CLUSTER REGISTERS
  output logic         reg_access_valid,
  output logic         reg_access_write,
  output logic [7:0]   reg_access_address,
  output logic [31:0]  reg_access_wdata,
  input  logic [31:0]  reg_read_data,     // same cycle

  // STATUS EVENTS
  output logic         crc_error_event,
  output logic         malformed_event,
  output logic         timeout_event,
  output logic         answered_event
);

  import link_pkg::*;

  localparam logic [31:0] RESPONSE_START = {KIND_CONFIG_RESPONSE, 21'd0, 9'd2};
  localparam logic [7:0]  TIMEOUT_LAST = 8'd254;   // 255 cycles of waiting

  typedef enum logic [2:0] {
    IDLE,
    DISCARD,
    CHECK,
    REG_ACCESS,
    CHAIN_SEND,
    CHAIN_WAIT,
    RESPONSE,
    OUTPUT
  } state_t;

  state_t state;

  logic         accept;
  logic [127:0] packet;        // first beat of the packet
  logic         format_bad;    // sof, eof or dwords wrong, or more than one beat
  logic         packet_err;
  logic         error;
  logic [7:0]   count;
  logic [31:0]  crc;
  logic [31:0]  read_data;

  assign accept = xb_cfg_in_valid & xb_cfg_in_ready;

  // COMMAND FIELDS
  logic [31:0] command;
  logic        command_write;
  logic        cluster_target;
  logic [2:0]  tile;
  logic        west;
  logic [1:0]  hop;

  assign command = packet[63:32];
  assign command_write = command[31];
  assign cluster_target = command[23];
  assign tile = command[26:24];
  assign west = ~tile[2];
  assign hop = tile[2] ? tile[1:0] : ~tile[1:0];

  // CHECKS
  logic start_bad;
  logic crc_bad;
  logic check_done;

  assign start_bad = (packet[31:30] != KIND_CONFIG) | (packet[8:0] != 9'd2);
  assign crc_bad = (~crc != packet[127:96]) | packet_err;
  assign check_done = (state == CHECK) & (count == 8'd3);

  // CRC
  // One dword a cycle through one CRC step, shared by the check and the response.
  logic [31:0] response_command;
  logic [31:0] response_data;
  logic [31:0] crc_dword;

  assign response_command = {command[31], error, command[29:0]};
  assign response_data = (error | command_write) ? 32'd0 : read_data;

  always_comb begin
    if (state == RESPONSE) begin
      case (count[1:0])
        2'd0:    crc_dword = RESPONSE_START;
        2'd1:    crc_dword = response_command;
        default: crc_dword = response_data;
      endcase
    end else begin
      case (count[1:0])
        2'd0:    crc_dword = packet[31:0];
        2'd1:    crc_dword = packet[63:32];
        default: crc_dword = packet[95:64];
      endcase
    end
  end

  // CHAIN RESPONSE
  logic       chain_rsp_valid;
  logic       chain_rsp_last;
  logic [7:0] chain_rsp_data;

  assign chain_rsp_valid = west ? west_rsp_valid : east_rsp_valid;
  assign chain_rsp_last = west ? west_rsp_last : east_rsp_last;
  assign chain_rsp_data = west ? west_rsp_data : east_rsp_data;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      xb_cfg_in_ready <= 1'b0;
      packet <= 128'd0;
      format_bad <= 1'b0;
      packet_err <= 1'b0;
      error <= 1'b0;
      count <= 8'd0;
      crc <= CRC_INIT;
      read_data <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            packet <= xb_cfg_in_data;
            format_bad <= ~xb_cfg_in_sof | ~xb_cfg_in_eof | (xb_cfg_in_dwords != 2'd0);
            packet_err <= xb_cfg_in_err;
            error <= 1'b0;
            count <= 8'd0;
            crc <= CRC_INIT;
            read_data <= 32'd0;
            if (xb_cfg_in_eof) begin
              xb_cfg_in_ready <= 1'b0;
              state <= CHECK;
            end else begin
              state <= DISCARD;
            end
          end else begin
            xb_cfg_in_ready <= 1'b1;
          end
        end

        DISCARD: begin
          if (accept & xb_cfg_in_eof) begin
            xb_cfg_in_ready <= 1'b0;
            state <= CHECK;
          end
        end

        CHECK: begin
          if (check_done) begin
            count <= 8'd0;
            error <= format_bad | start_bad | crc_bad;
            if (format_bad | start_bad | crc_bad) begin
              crc <= CRC_INIT;
              state <= RESPONSE;
            end else if (cluster_target) begin
              state <= REG_ACCESS;
            end else begin
              state <= CHAIN_SEND;
            end
          end else begin
            count <= count + 8'd1;
            crc <= crc32_dwords(crc, {96'd0, crc_dword}, 1);
          end
        end

        REG_ACCESS: begin
          read_data <= reg_read_data;
          crc <= CRC_INIT;
          state <= RESPONSE;
        end

        CHAIN_SEND: begin
          if (count == 8'd6) begin
            count <= 8'd0;
            state <= CHAIN_WAIT;
          end else begin
            count <= count + 8'd1;
          end
        end

        CHAIN_WAIT: begin
          if (chain_rsp_valid) begin
            read_data <= {chain_rsp_data, read_data[31:8]};
          end
          if (chain_rsp_valid & chain_rsp_last) begin
            count <= 8'd0;
            crc <= CRC_INIT;
            state <= RESPONSE;
          end else if (count == TIMEOUT_LAST) begin
            count <= 8'd0;
            error <= 1'b1;
            crc <= CRC_INIT;
            state <= RESPONSE;
          end else begin
            count <= count + 8'd1;
          end
        end

        RESPONSE: begin
          if (count == 8'd3) begin
            state <= OUTPUT;
          end else begin
            count <= count + 8'd1;
            crc <= crc32_dwords(crc, {96'd0, crc_dword}, 1);
          end
        end

        OUTPUT: begin
          if (xb_cfg_out_ready) begin
            xb_cfg_in_ready <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // CHAIN REQUEST
  logic [7:0] request_byte;

  always_comb begin
    case (count[2:0])
      3'd0:    request_byte = {6'd0, hop};
      3'd1:    request_byte = {command_write, 7'd0};
      3'd2:    request_byte = command[7:0];
      3'd3:    request_byte = packet[71:64];
      3'd4:    request_byte = packet[79:72];
      3'd5:    request_byte = packet[87:80];
      default: request_byte = packet[95:88];
    endcase
  end

  logic send_west;
  logic send_east;

  assign send_west = (state == CHAIN_SEND) & west;
  assign send_east = (state == CHAIN_SEND) & ~west;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_req_valid <= 1'b0;
      west_req_last <= 1'b0;
      west_req_data <= 8'd0;
      east_req_valid <= 1'b0;
      east_req_last <= 1'b0;
      east_req_data <= 8'd0;
    end else begin
      west_req_valid <= send_west;
      west_req_last <= send_west & (count == 8'd6);
      west_req_data <= send_west ? request_byte : 8'd0;
      east_req_valid <= send_east;
      east_req_last <= send_east & (count == 8'd6);
      east_req_data <= send_east ? request_byte : 8'd0;
    end
  end

  // CLUSTER REGISTER ACCESS
  assign reg_access_valid = (state == REG_ACCESS);
  assign reg_access_write = command_write;
  assign reg_access_address = command[7:0];
  assign reg_access_wdata = packet[95:64];

  // RESPONSE PORT REGISTER
  // Lane 0 and the frame flags are constant while valid, so they are taken from the valid flop.
  logic [95:0] response_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_cfg_out_valid <= 1'b0;
      response_lanes <= 96'd0;
    end else if ((state == RESPONSE) & (count == 8'd3)) begin
      xb_cfg_out_valid <= 1'b1;
      response_lanes <= {~crc, response_data, response_command};
    end else if (xb_cfg_out_ready) begin
      xb_cfg_out_valid <= 1'b0;
    end
  end

  assign xb_cfg_out_data = {response_lanes, xb_cfg_out_valid ? RESPONSE_START : 32'd0};
  assign xb_cfg_out_sof = xb_cfg_out_valid;
  assign xb_cfg_out_eof = xb_cfg_out_valid;
  assign xb_cfg_out_dwords = 2'd0;
  assign xb_cfg_out_err = 1'b0;

  // STATUS EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_error_event <= 1'b0;
      malformed_event <= 1'b0;
      timeout_event <= 1'b0;
      answered_event <= 1'b0;
    end else begin
      crc_error_event <= check_done & crc_bad;
      malformed_event <= check_done & (format_bad | start_bad);
      timeout_event <= (state == CHAIN_WAIT) & ~(chain_rsp_valid & chain_rsp_last) & (count == TIMEOUT_LAST);
      answered_event <= xb_cfg_out_valid & xb_cfg_out_ready;
    end
  end

endmodule
