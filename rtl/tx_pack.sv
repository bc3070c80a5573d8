// Packer: picks the next phy packet and decides each frame start.
module tx_pack
  import link_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // HEAD OF THE TRANSMIT RATE MATCH
  input  logic         head_valid,
  input  logic [127:0] head_data,
  input  logic         head_sof,
  input  logic         head_eof,
  input  logic [1:0]   head_dwords,
  input  logic         head_err,
  input  logic [6:0]   head_rows,
  input  logic         head_stale,
  output logic         head_ready,
  output logic         head_eof_plain,

  // CONNECTION UNIT
  input  logic [1:0]   conn_state,
  input  logic         rate_matched,
  input  logic         prim_send_valid,
  input  logic [7:0]   prim_send_code,
  input  logic [7:0]   prim_send_reason,
  output logic         prim_send_taken,
  input  logic         grant_send_valid,
  input  logic [4:0]   grant_send_frames,
  input  logic [8:0]   grant_send_rows,
  output logic         grant_send_taken,
  input  logic         tx_flush,

  // CREDIT LOOP
  input  logic [5:0]   tx_frame_credits,
  input  logic [9:0]   tx_row_credits,
  input  logic         grant_valid,
  input  logic [4:0]   grant_frames,
  input  logic [8:0]   grant_rows,
  output logic         credit_spend,

  // EVENTS
  output logic         tx_beat,
  output logic         address_sent,
  output logic         address_persist,
  output logic         unexpected_event,

  // TO THE TRANSMIT CRC STAGE
  output logic         out_valid,
  output logic [1:0]   out_type,
  output logic [127:0] out_data,
  output logic         out_sof,
  output logic         out_eof,
  output logic [1:0]   out_dwords,
  output logic         out_err,
  input  logic         tx_stall
);

  // CREDIT CHECK
  logic start_ok;

  credit_check u_credit_check (
    .tx_frame_credits (tx_frame_credits),
    .tx_row_credits   (tx_row_credits),
    .grant_valid      (grant_valid),
    .grant_frames     (grant_frames),
    .grant_rows       (grant_rows),
    .head_rows        (head_rows),
    .rate_matched     (rate_matched),
    .start_ok         (start_ok)
  );

  // SELECT
  logic in_frame;     // a frame is on its way to the phy
  logic dropping;     // a frame from the crossbar is being discarded
  logic prim_last;    // the last slot between frames went to a primitive or grant

  logic advance;
  logic between;
  logic head_address;
  logic head_first;
  logic head_startable;
  logic control_waiting;
  logic close_waiting;
  logic frame_turn;
  logic send_control;
  logic send_prim;
  logic send_grant;
  logic start_data;
  logic start_address;
  logic continue_frame;
  logic drop_first;
  logic drop_beat;

  assign advance = ~tx_stall & ~tx_flush;
  assign between = ~in_frame & ~dropping;
  assign head_address = (head_data[31:30] == KIND_ADDRESS);
  assign head_first = between & head_valid & head_sof;
  assign head_startable = head_first & ~head_stale
                        & (((conn_state == STATE_OPEN) & ~head_address)
                           | ((conn_state == STATE_IN_PENDING) & head_address));

  // A waiting frame and a waiting primitive or grant take turns, but a CLOSE
  // goes first. The turn is given without the credit test, so that the test
  // does not steer the data select. A frame that then lacks credit passes its
  // turn, and the primitive goes in the next cycle.
  assign control_waiting = prim_send_valid | grant_send_valid;
  assign close_waiting = prim_send_valid & (prim_send_code == PRIM_CLOSE);
  assign frame_turn = head_startable & (~control_waiting | (prim_last & ~close_waiting));

  assign send_control = advance & between & control_waiting & ~frame_turn;
  assign send_prim = send_control & prim_send_valid;
  assign send_grant = send_control & ~prim_send_valid;

  assign start_data = advance & frame_turn & (conn_state == STATE_OPEN) & start_ok;
  assign start_address = advance & frame_turn & (conn_state == STATE_IN_PENDING);
  assign continue_frame = advance & in_frame & head_valid;

  // Frames of an earlier connection, frames in CLOSED and OUT_PENDING, address frames in OPEN
  // and stray beats are dropped. A data frame in IN_PENDING waits for the connection to open.
  assign drop_first = head_first
                    & (head_stale | (conn_state == STATE_CLOSED) | (conn_state == STATE_OUT_PENDING)
                       | ((conn_state == STATE_OPEN) & head_address));
  assign drop_beat = head_valid & (dropping | (between & ~head_sof));

  assign head_ready = start_data | start_address | continue_frame | drop_first | drop_beat;
  assign prim_send_taken = send_prim;
  assign grant_send_taken = send_grant;
  assign credit_spend = start_data;
  assign head_eof_plain = head_valid & head_eof & (continue_frame | drop_first | drop_beat);
  assign tx_beat = start_data | start_address | continue_frame;
  assign address_sent = start_address;
  assign address_persist = head_data[98];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      dropping <= 1'b0;
      prim_last <= 1'b0;
    end else begin
      if (start_data || start_address) begin
        in_frame <= ~head_eof;
      end else if (continue_frame && head_eof) begin
        in_frame <= 1'b0;
      end

      if (drop_first) begin
        dropping <= ~head_eof;
      end else if (dropping && head_valid && head_eof) begin
        dropping <= 1'b0;
      end

      if (send_control) begin
        prim_last <= 1'b1;
      end else if (advance && frame_turn) begin
        prim_last <= 1'b0;
      end

      // At a link loss the rest of a frame on its way is dropped at the head
      if (tx_flush && in_frame) begin
        in_frame <= 1'b0;
        dropping <= 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  // Data follows the head unless a primitive or grant is chosen, so the credit
  // decision steers only the control bits and not the 128-bit select.
  logic [127:0] prim_packet;
  logic [127:0] grant_packet;
  logic         load_prim;
  logic         load_grant;
  logic         data_enable;
  logic         data_clk;

  assign prim_packet = {96'd0, prim_send_code, 16'd0, prim_send_reason};
  assign grant_packet = {XPRIM_CREDIT, 95'd0, grant_send_rows, 11'd0, grant_send_frames};
  assign load_prim = between & prim_send_valid & ~frame_turn;
  assign load_grant = between & ~prim_send_valid & grant_send_valid & ~frame_turn;
  assign data_enable = ~rst_n | (advance & (head_valid | prim_send_valid | grant_send_valid));

  clk_gate u_data_gate (
    .clk     (clk),
    .en      (data_enable),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      out_data <= 128'd0;
    end else if (load_prim) begin
      out_data <= prim_packet;
    end else if (load_grant) begin
      out_data <= grant_packet;
    end else begin
      out_data <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_type <= TYPE_PRIM;
      out_sof <= 1'b0;
      out_eof <= 1'b0;
      out_dwords <= 2'd0;
      out_err <= 1'b0;
    end else if (tx_flush) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= send_prim | send_grant | start_data | start_address | continue_frame;
      out_sof <= start_data | start_address;
      out_eof <= (start_data | start_address | continue_frame) & head_eof;
      out_dwords <= (start_data | start_address | continue_frame) ? head_dwords : 2'd0;
      out_err <= (start_data | start_address | continue_frame) & head_eof & head_err;
      if (load_prim) begin
        out_type <= TYPE_PRIM;
      end else if (load_grant) begin
        out_type <= TYPE_XPRIM;
      end else if (in_frame) begin
        out_type <= TYPE_FRAME;
      end else begin
        out_type <= TYPE_FIRST;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unexpected_event <= 1'b0;
    end else begin
      unexpected_event <= drop_first | (drop_beat & ~dropping);
    end
  end

endmodule
