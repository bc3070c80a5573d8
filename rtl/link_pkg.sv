// Link encodings and the shared CRC-32 and scrambler functions.
package link_pkg;

  // PHY PACKET TYPES
  localparam logic [1:0] TYPE_PRIM  = 2'b00;
  localparam logic [1:0] TYPE_FIRST = 2'b01;
  localparam logic [1:0] TYPE_FRAME = 2'b10;
  localparam logic [1:0] TYPE_XPRIM = 2'b11;

  // START DWORD
  localparam logic [1:0] KIND_DATA    = 2'b00;
  localparam logic [1:0] KIND_ADDRESS = 2'b01;
  localparam logic [1:0] KIND_CONFIG  = 2'b10;
  localparam logic [1:0] KIND_CONFIG_RESPONSE = 2'b11;
  localparam int unsigned MAX_FRAME_DWORDS = 262;   // L, start dword and CRC excluded

  // PRIMITIVES
  localparam logic [7:0] PRIM_IDLE        = 8'h00;
  localparam logic [7:0] PRIM_OPEN_ACCEPT = 8'h01;
  localparam logic [7:0] PRIM_OPEN_REJECT = 8'h02;
  localparam logic [7:0] PRIM_CLOSE       = 8'h03;
  localparam logic [7:0] PRIM_BREAK       = 8'h04;
  localparam logic [7:0] REJECT_NO_ROUTE  = 8'd0;
  localparam logic [7:0] REJECT_COLLISION = 8'd1;
  localparam logic [7:0] XPRIM_CREDIT     = 8'h80;
  localparam int unsigned MAX_GRANT_FRAMES = 16;
  localparam int unsigned MAX_GRANT_ROWS   = 256;

  // CONNECTION REQUESTS AND RESPONSES
  localparam logic [1:0] REQ_OPEN   = 2'd0;
  localparam logic [1:0] REQ_ACCEPT = 2'd1;
  localparam logic [1:0] REQ_REJECT = 2'd2;
  localparam logic [1:0] REQ_CLOSE  = 2'd3;
  localparam logic [2:0] RSP_ACCEPT  = 3'd0;
  localparam logic [2:0] RSP_REJECT  = 3'd1;
  localparam logic [2:0] RSP_INBOUND = 3'd2;
  localparam logic [2:0] RSP_CLOSE   = 3'd3;
  localparam logic [1:0] RATE_24G = 2'd0;
  localparam logic [1:0] RATE_12G = 2'd1;
  localparam logic [1:0] RATE_6G  = 2'd2;
  localparam logic [1:0] RATE_3G  = 2'd3;

  // CONNECTION STATES
  localparam logic [1:0] STATE_CLOSED      = 2'd0;
  localparam logic [1:0] STATE_OUT_PENDING = 2'd1;
  localparam logic [1:0] STATE_IN_PENDING  = 2'd2;
  localparam logic [1:0] STATE_OPEN        = 2'd3;

  // CRC AND SCRAMBLER
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;
  localparam logic [15:0] SCRAMBLER_SEED = 16'hFFFF;

  // Crossbar beats of a frame of L dwords, which is also its row credit count.
  function automatic logic [6:0] frame_rows(input logic [8:0] length);
    frame_rows = 7'((10'(length) + 10'd4) >> 2);
  endfunction

  // CRC-32 over the first count dwords of a packet, lane 0 first and bit 31 first
  function automatic logic [31:0] crc32_dwords(input logic [31:0] crc, input logic [127:0] data, input int count);
    logic [31:0] value;
    logic feedback;
    value = crc;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane < count) begin
        for (int bit_index = 31; bit_index >= 0; bit_index--) begin
          feedback = value[31] ^ data[32*lane + bit_index];
          value = {value[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
        end
      end
    end
    crc32_dwords = value;
  endfunction

  // The CRC is linear, so each result bit is the parity of the state and data bits that a
  // constant mask selects. The masks come from the serial form at elaboration and give balanced
  // XOR trees, where the unrolled loop had left synthesis a chain about 40 gates deep.
  typedef logic [31:0][31:0]  crc_state_masks_t;   // [result bit][state bit]
  typedef logic [31:0][127:0] crc_data_masks_t;    // [result bit][data bit]

  function automatic crc_state_masks_t crc32_state_masks(input int count);
    logic [31:0] column;
    crc_state_masks_t masks;
    for (int state_bit = 0; state_bit < 32; state_bit++) begin
      column = crc32_dwords(32'h1 << state_bit, 128'h0, count);
      for (int result_bit = 0; result_bit < 32; result_bit++) begin
        masks[result_bit][state_bit] = column[result_bit];
      end
    end
    crc32_state_masks = masks;
  endfunction

  function automatic crc_data_masks_t crc32_data_masks(input int count);
    logic [31:0] column;
    crc_data_masks_t masks;
    for (int data_bit = 0; data_bit < 128; data_bit++) begin
      column = crc32_dwords(32'h0, 128'h1 << data_bit, count);
      for (int result_bit = 0; result_bit < 32; result_bit++) begin
        masks[result_bit][data_bit] = column[result_bit];
      end
    end
    crc32_data_masks = masks;
  endfunction

  function automatic logic [31:0] crc32_state_part(input crc_state_masks_t masks, input logic [31:0] crc);
    for (int result_bit = 0; result_bit < 32; result_bit++) begin
      crc32_state_part[result_bit] = ^(crc & masks[result_bit]);
    end
  endfunction

  function automatic logic [31:0] crc32_data_part(input crc_data_masks_t masks, input logic [127:0] data);
    for (int result_bit = 0; result_bit < 32; result_bit++) begin
      crc32_data_part[result_bit] = ^(data & masks[result_bit]);
    end
  endfunction

  localparam crc_state_masks_t CRC_STATE_MASKS_1 = crc32_state_masks(1);
  localparam crc_state_masks_t CRC_STATE_MASKS_2 = crc32_state_masks(2);
  localparam crc_state_masks_t CRC_STATE_MASKS_3 = crc32_state_masks(3);
  localparam crc_state_masks_t CRC_STATE_MASKS_4 = crc32_state_masks(4);
  localparam crc_data_masks_t  CRC_DATA_MASKS    = crc32_data_masks(4);
  localparam logic [31:0] CRC_INIT_PART_1 = crc32_dwords(CRC_INIT, 128'h0, 1);
  localparam logic [31:0] CRC_INIT_PART_2 = crc32_dwords(CRC_INIT, 128'h0, 2);
  localparam logic [31:0] CRC_INIT_PART_3 = crc32_dwords(CRC_INIT, 128'h0, 3);
  localparam logic [31:0] CRC_INIT_PART_4 = crc32_dwords(CRC_INIT, 128'h0, 4);

  // CRC after one packet of dwords (1 to 3, or 0 for four), started afresh on a first packet.
  // Only the state part is inside the register loop. Shorter packets are moved to the top lanes
  // behind zero dwords, which leave a zero state unchanged, so one data tree serves every count.
  function automatic logic [31:0] crc32_update(input logic [31:0] crc, input logic first, input logic [127:0] data, input logic [1:0] dwords);
    logic [31:0]  state_part;
    logic [127:0] aligned;
    case (dwords)
      2'd1: begin
        state_part = first ? CRC_INIT_PART_1 : crc32_state_part(CRC_STATE_MASKS_1, crc);
        aligned    = {data[31:0], 96'h0};
      end
      2'd2: begin
        state_part = first ? CRC_INIT_PART_2 : crc32_state_part(CRC_STATE_MASKS_2, crc);
        aligned    = {data[63:0], 64'h0};
      end
      2'd3: begin
        state_part = first ? CRC_INIT_PART_3 : crc32_state_part(CRC_STATE_MASKS_3, crc);
        aligned    = {data[95:0], 32'h0};
      end
      default: begin
        state_part = first ? CRC_INIT_PART_4 : crc32_state_part(CRC_STATE_MASKS_4, crc);
        aligned    = data;
      end
    endcase
    crc32_update = state_part ^ crc32_data_part(CRC_DATA_MASKS, aligned);
  endfunction

  // Keystream of one packet from the LFSR state at its start: bit k is output bit k.
  function automatic logic [127:0] scrambler_keystream(input logic [15:0] state);
    logic [15:0] lfsr;
    logic [127:0] stream;
    lfsr = state;
    for (int step = 0; step < 128; step++) begin
      stream[step] = lfsr[15];
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
    end
    scrambler_keystream = stream;
  endfunction

  // LFSR state after the 128 steps of one packet.
  function automatic logic [15:0] scrambler_advance(input logic [15:0] state);
    logic [15:0] lfsr;
    lfsr = state;
    for (int step = 0; step < 128; step++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
    end
    scrambler_advance = lfsr;
  endfunction

endpackage
