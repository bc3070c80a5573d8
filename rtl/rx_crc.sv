// Receive CRC check, CRC strip and crossbar beat assembly.
module rx_crc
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
  output logic         out_sof,
  output logic         out_eof,
  output logic [1:0]   out_dwords,
  output logic         out_err,

  output logic         addr_valid,
  output logic [95:0]  addr_lanes,
  output logic         end_valid,
  output logic         end_addr,
  output logic         end_good,
  output logic         crc_error
);

  // CRC STAGE
  logic         beat;
  logic         abort;
  logic         crc_only;
  logic [31:0]  crc_next;
  logic [31:0]  crc_word;
  logic [127:0] beat_data;

  assign beat     = in_valid && !in_abort && !in_crc_only;
  assign abort    = in_valid && in_abort;
  assign crc_only = in_valid && in_crc_only;
  assign crc_word = in_data[32*in_crc_lane +: 32];

  logic         hold_valid;      // a beat is in the CRC stage register
  logic         hold_wait;       // it is a last beat whose CRC comes in the next packet
  logic [127:0] hold_data;
  logic         hold_sof;
  logic         hold_eof;
  logic [1:0]   hold_dwords;
  logic         hold_abort;
  logic [31:0]  crc_state;
  logic [31:0]  crc_received;
  logic         frame_address;

  // The splitter sends a dword count of zero (four) on every packet but the last, so the count
  // selects the CRC width without further decoding.
  assign crc_next = crc32_update(crc_state, in_first, in_data, in_dwords);

  // Unused lanes, the CRC among them, leave as zero.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!in_last || (in_dwords == 2'd0) || (lane < 32'(in_dwords))) begin
        beat_data[32*lane +: 32] = in_data[32*lane +: 32];
      end else begin
        beat_data[32*lane +: 32] = 32'h0;
      end
    end
  end

  logic load;
  logic hold_clock;

  assign load = !(hold_valid && hold_wait) && (beat || abort);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid    <= 1'b0;
      hold_wait     <= 1'b0;
      hold_sof      <= 1'b0;
      hold_eof      <= 1'b0;
      hold_dwords   <= '0;
      hold_abort    <= 1'b0;
      crc_state     <= CRC_INIT;
      crc_received  <= '0;
      frame_address <= 1'b0;
    end else if (hold_valid && hold_wait) begin
      if (crc_only) begin
        hold_wait    <= 1'b0;
        crc_received <= crc_word;
      end else if (abort) begin
        hold_wait  <= 1'b0;
        hold_abort <= 1'b1;
      end
    end else if (beat) begin
      hold_valid  <= 1'b1;
      hold_wait   <= in_last && !in_crc_here;
      hold_sof    <= in_first;
      hold_eof    <= in_last;
      hold_dwords <= in_dwords;
      hold_abort  <= 1'b0;
      crc_state   <= crc_next;
      if (in_crc_here) begin
        crc_received <= crc_word;
      end
      if (in_first) begin
        frame_address <= (in_data[31:30] == KIND_ADDRESS);
      end
    end else if (abort) begin
      hold_valid  <= 1'b1;
      hold_wait   <= 1'b0;
      hold_sof    <= 1'b0;
      hold_eof    <= 1'b1;
      hold_dwords <= 2'd0;
      hold_abort  <= 1'b1;
    end else begin
      hold_valid <= 1'b0;
    end
  end

  clk_gate u_hold_gate (
    .clk     (clk),
    .en      (load | ~rst_n),
    .test_en (scan_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (!rst_n || !beat) begin
      hold_data <= '0;
    end else begin
      hold_data <= beat_data;
    end
  end

  // COMPARE STAGE
  logic forward;
  logic crc_bad;
  logic out_clock;

  assign forward = hold_valid && !hold_wait;
  assign crc_bad = (crc_received != ~crc_state);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_sof    <= 1'b0;
      out_eof    <= 1'b0;
      out_dwords <= '0;
      out_err    <= 1'b0;
      addr_valid <= 1'b0;
      end_valid  <= 1'b0;
      end_addr   <= 1'b0;
      end_good   <= 1'b0;
      crc_error  <= 1'b0;
    end else begin
      out_valid  <= forward;
      out_sof    <= hold_sof;
      out_eof    <= hold_eof;
      out_dwords <= hold_dwords;
      out_err    <= hold_eof && (hold_abort || crc_bad);
      addr_valid <= forward && hold_sof && frame_address;
      end_valid  <= forward && hold_eof;
      end_addr   <= frame_address;
      end_good   <= !hold_abort && !crc_bad;
      crc_error  <= forward && hold_eof && !hold_abort && crc_bad;
    end
  end

  clk_gate u_out_gate (
    .clk     (clk),
    .en      (forward | ~rst_n),
    .test_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= hold_data;
    end
  end

  assign addr_lanes = out_data[127:32];

endmodule
