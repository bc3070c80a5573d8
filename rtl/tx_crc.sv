// Transmit CRC: running CRC-32 over each frame and the slot for a CRC-only packet.
module tx_crc
  import link_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [1:0]   in_type,
  input  logic [127:0] in_data,
  input  logic         in_sof,
  input  logic         in_eof,
  input  logic [1:0]   in_dwords,
  input  logic         in_err,
  output logic         tx_stall,

  output logic         out_valid,
  output logic [1:0]   out_type,
  output logic [127:0] out_data,
  output logic         out_first,
  output logic         out_frame,
  output logic [3:0]   out_scramble,
  output logic         out_crc_here,
  output logic [1:0]   out_crc_lane,
  output logic [31:0]  out_crc,
  input  logic         scr_stall
);

  // INPUT PACKET
  logic advance;
  logic take;
  logic frame;
  logic first;
  logic last;

  assign advance = !scr_stall;
  assign take    = in_valid && !tx_stall;
  assign frame   = in_valid && ((in_type == TYPE_FIRST) || (in_type == TYPE_FRAME));
  assign first   = frame && in_sof;
  assign last    = frame && in_eof;

  // RUNNING CRC
  logic [31:0] crc_state;
  logic [31:0] crc_next;
  logic        crc_invert;       // error frame: send the CRC uncomplemented
  logic        crc_gap;          // the next slot carries the CRC alone

  // The register loads only on frame packets, so the select skips the type decode.
  assign crc_next = crc32_update(crc_state, in_sof, in_data, in_eof ? in_dwords : 2'd0);

  assign tx_stall = scr_stall | crc_gap;
  assign out_crc  = crc_state ^ {32{!crc_invert}};

  // SCRAMBLED LANES
  logic [3:0] lanes;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lanes[lane] = frame && (!last || (in_dwords == 2'd0) || (lane < 32'(in_dwords)));
    end
    if (first) begin
      lanes[0] = 1'b0;
    end
  end

  // STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_state    <= CRC_INIT;
      crc_invert   <= 1'b0;
      crc_gap      <= 1'b0;
      out_valid    <= 1'b0;
      out_type     <= '0;
      out_first    <= 1'b0;
      out_frame    <= 1'b0;
      out_scramble <= '0;
      out_crc_here <= 1'b0;
      out_crc_lane <= '0;
    end else if (advance) begin
      if (crc_gap) begin
        crc_gap      <= 1'b0;
        out_valid    <= 1'b1;
        out_type     <= TYPE_FRAME;
        out_first    <= 1'b0;
        out_frame    <= 1'b1;
        out_scramble <= 4'b0000;
        out_crc_here <= 1'b1;
        out_crc_lane <= 2'd0;
      end else begin
        crc_gap      <= take && last && (in_dwords == 2'd0);
        out_valid    <= in_valid;
        out_type     <= in_type;
        out_first    <= first;
        out_frame    <= frame;
        out_scramble <= lanes;
        out_crc_here <= last && (in_dwords != 2'd0);
        out_crc_lane <= in_dwords;
        if (take && frame) begin
          crc_state <= crc_next;
        end
        if (take && last) begin
          crc_invert <= in_err;
        end
      end
    end
  end

  logic data_clock;

  clk_gate u_data_gate (
    .clk     (clk),
    .en      ((advance & (in_valid | crc_gap)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (!rst_n || crc_gap) begin
      out_data <= '0;
    end else begin
      out_data <= in_data;
    end
  end

endmodule
