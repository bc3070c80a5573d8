// Receive splitter: phy port register, packet classification and frame tracking.
module rx_split
  import link_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         phy_rx_valid,
  input  logic [1:0]   phy_rx_type,
  input  logic [127:0] phy_rx_data,
  input  logic         phy_link_up,

  input  logic [4:0]   rx_credit_frames,
  input  logic [8:0]   rx_credit_rows,
  output logic         credit_use,
  output logic [6:0]   credit_use_rows,
  output logic         data_first,        // a data frame's FIRST is in the port register

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_first,
  output logic         out_last,
  output logic [1:0]   out_dwords,
  output logic         out_crc_here,
  output logic [1:0]   out_crc_lane,
  output logic         out_crc_only,
  output logic         out_abort,

  output logic         prim_valid,
  output logic [7:0]   prim_code,
  output logic [23:0]  prim_param,
  output logic         grant_valid,
  output logic [4:0]   grant_frames,
  output logic [8:0]   grant_rows,
  output logic         malformed,
  output logic         overrun
);

  // PHY PORT REGISTER
  logic         port_valid;
  logic [1:0]   port_type;
  logic [127:0] port_data;
  logic         port_clock;

  clk_gate u_port_gate (
    .clk     (clk),
    .en      (phy_rx_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (port_clock)
  );

  logic         port_link_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid     <= 1'b0;
      port_link_down <= 1'b0;
    end else begin
      port_valid     <= phy_rx_valid;
      port_link_down <= ~phy_link_up;
    end
  end

  always_ff @(posedge port_clock) begin
    if (!rst_n) begin
      port_type <= '0;
      port_data <= '0;
    end else begin
      port_type <= phy_rx_type;
      port_data <= phy_rx_data;
    end
  end

  // PACKET CLASS
  logic is_first;
  logic is_frame;
  logic is_prim;
  logic is_xprim;

  assign is_first = port_valid && (port_type == TYPE_FIRST);
  assign is_frame = port_valid && (port_type == TYPE_FRAME);
  assign is_prim  = port_valid && (port_type == TYPE_PRIM);
  assign is_xprim = port_valid && (port_type == TYPE_XPRIM);

  // START DWORD
  logic [1:0] start_kind;
  logic [8:0] start_length;
  logic       start_bad;
  logic       start_data;

  assign start_kind   = port_data[31:30];
  assign start_length = port_data[8:0];
  assign start_data   = (start_kind == KIND_DATA);
  assign start_bad    = (start_kind[1] == 1'b1) || (start_length == 9'd0) || (start_length > 9'(MAX_FRAME_DWORDS));

  // RECEIVE CREDIT
  // A FIRST in the cycle after an accepted frame sees counts that do not yet include that frame.
  // Only a one-packet frame can be followed so closely, so one frame and one row are held back.
  logic [8:0] rows_wanted;
  logic       credit_ok;

  assign rows_wanted = {2'b00, start_length[8:2]} + {8'd0, credit_use};
  assign credit_ok   = (rx_credit_frames > {4'd0, credit_use}) && (rx_credit_rows > rows_wanted);

  // FRAME TRACKING
  logic       in_frame;          // a frame's packets are still due
  logic       dropping;          // that frame is discarded
  logic [6:0] data_left;         // FRAME packets with data still due
  logic       crc_due;           // a CRC-only packet is still due
  logic [1:0] frame_dwords;      // (L+1) mod 4

  logic       first_ok;
  logic       first_accept;
  logic       first_overrun;
  logic       first_last;
  logic       frame_data;
  logic       frame_last;
  logic       frame_crc_only;

  assign data_first     = is_first && start_data;
  assign first_ok       = is_first && !in_frame && !start_bad;
  assign first_accept   = first_ok && (!start_data || credit_ok);
  assign first_overrun  = first_ok && start_data && !credit_ok;
  assign first_last     = (start_length[8:2] == 7'd0);
  assign frame_data     = is_frame && in_frame && (data_left != 7'd0);
  assign frame_last     = frame_data && (data_left == 7'd1);
  assign frame_crc_only = is_frame && in_frame && (data_left == 7'd0);

  // The tile gates phy_rx_valid with the link, so no packet is in the port register while the
  // link is down and a frame in progress can be ended at once.
  logic       link_cut;

  assign link_cut = port_link_down && in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame     <= 1'b0;
      dropping     <= 1'b0;
      data_left    <= '0;
      crc_due      <= 1'b0;
      frame_dwords <= '0;
    end else if (link_cut) begin
      in_frame  <= 1'b0;
      dropping  <= 1'b0;
      data_left <= '0;
      crc_due   <= 1'b0;
    end else if (is_first) begin
      if (first_ok) begin
        in_frame     <= !first_last || (start_length[1:0] == 2'd3);
        dropping     <= first_overrun;
        data_left    <= start_length[8:2];
        crc_due      <= (start_length[1:0] == 2'd3);
        frame_dwords <= start_length[1:0] + 2'd1;
      end else begin
        in_frame  <= 1'b0;
        dropping  <= 1'b0;
        data_left <= '0;
        crc_due   <= 1'b0;
      end
    end else if (frame_data) begin
      data_left <= data_left - 7'd1;
      in_frame  <= (data_left != 7'd1) || crc_due;
    end else if (frame_crc_only) begin
      in_frame <= 1'b0;
      crc_due  <= 1'b0;
    end
  end

  // FRAME PATH OUTPUT
  logic         next_valid;
  logic         next_first;
  logic         next_last;
  logic [1:0]   next_dwords;
  logic         next_crc_here;
  logic [1:0]   next_crc_lane;
  logic         next_crc_only;
  logic         next_abort;
  logic         data_clock;

  always_comb begin
    next_valid    = 1'b0;
    next_first    = 1'b0;
    next_last     = 1'b0;
    next_dwords   = 2'd0;
    next_crc_here = 1'b0;
    next_crc_lane = 2'd0;
    next_crc_only = 1'b0;
    next_abort    = 1'b0;

    if ((is_first && in_frame) || link_cut) begin
      next_valid = !dropping;
      next_abort = 1'b1;
    end else if (first_accept) begin
      next_valid    = 1'b1;
      next_first    = 1'b1;
      next_last     = first_last;
      next_dwords   = first_last ? (start_length[1:0] + 2'd1) : 2'd0;
      next_crc_here = first_last && (start_length[1:0] != 2'd3);
      next_crc_lane = start_length[1:0] + 2'd1;
    end else if (frame_data) begin
      next_valid    = !dropping;
      next_last     = frame_last;
      next_dwords   = frame_last ? frame_dwords : 2'd0;
      next_crc_here = frame_last && !crc_due;
      next_crc_lane = frame_dwords;
    end else if (frame_crc_only) begin
      next_valid    = !dropping;
      next_crc_here = 1'b1;
      next_crc_only = 1'b1;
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
      out_valid    <= next_valid;
      out_first    <= next_first;
      out_last     <= next_last;
      out_dwords   <= next_dwords;
      out_crc_here <= next_crc_here;
      out_crc_lane <= next_crc_lane;
      out_crc_only <= next_crc_only;
      out_abort    <= next_abort;
    end
  end

  // The data register loads on every frame packet, whether it is passed on or not, to keep the
  // credit check out of the clock gate's enable.
  clk_gate u_data_gate (
    .clk     (clk),
    .en      (is_first | is_frame | ~rst_n),
    .test_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= port_data;
    end
  end

  // CREDIT USE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_use      <= 1'b0;
      credit_use_rows <= '0;
      overrun         <= 1'b0;
    end else begin
      credit_use      <= first_accept && start_data;
      credit_use_rows <= frame_rows(start_length);
      overrun         <= first_overrun;
    end
  end

  // PRIMITIVES
  logic [3:0]  lane_busy;
  logic [31:0] prim_dword;
  logic        prim_found;
  logic        prim_extra;
  logic        prim_known;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_busy[lane] = (port_data[32*lane+24 +: 8] != PRIM_IDLE);
    end
  end

  always_comb begin
    prim_dword = port_data[31:0];
    prim_extra = |lane_busy[3:1];
    if (lane_busy[0]) begin
      prim_dword = port_data[31:0];
      prim_extra = |lane_busy[3:1];
    end else if (lane_busy[1]) begin
      prim_dword = port_data[63:32];
      prim_extra = |lane_busy[3:2];
    end else if (lane_busy[2]) begin
      prim_dword = port_data[95:64];
      prim_extra = lane_busy[3];
    end else begin
      prim_dword = port_data[127:96];
      prim_extra = 1'b0;
    end
  end

  assign prim_found = |lane_busy;
  assign prim_known = (prim_dword[31:24] >= PRIM_OPEN_ACCEPT) && (prim_dword[31:24] <= PRIM_BREAK);

  // CREDIT GRANT
  logic [4:0] xprim_frames;
  logic [8:0] xprim_rows;
  logic       xprim_zero;
  logic       xprim_ok;

  assign xprim_frames = port_data[4:0];
  assign xprim_rows   = port_data[24:16];
  assign xprim_zero   = (port_data[119:25] == '0) && (port_data[15:5] == '0);
  assign xprim_ok     = (port_data[127:120] == XPRIM_CREDIT) && xprim_zero && (xprim_frames <= 5'(MAX_GRANT_FRAMES)) && (xprim_rows <= 9'(MAX_GRANT_ROWS));

  // EVENTS TO THE CONNECTION UNIT
  logic bad_packet;

  assign bad_packet = (is_first && (in_frame || start_bad)) || (is_frame && !in_frame) || (is_prim && prim_found && (!prim_known || prim_extra)) || (is_xprim && !xprim_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_valid   <= 1'b0;
      prim_code    <= '0;
      prim_param   <= '0;
      grant_valid  <= 1'b0;
      grant_frames <= '0;
      grant_rows   <= '0;
      malformed    <= 1'b0;
    end else begin
      prim_valid   <= is_prim && prim_found && prim_known;
      prim_code    <= prim_dword[31:24];
      prim_param   <= prim_dword[23:0];
      grant_valid  <= is_xprim && xprim_ok;
      grant_frames <= xprim_frames;
      grant_rows   <= xprim_rows;
      malformed    <= bad_packet;
    end
  end

endmodule
