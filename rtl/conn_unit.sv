// Connection state, idle timer, connection requests and link credits of a tile.
module conn_unit
  import link_pkg::*;
#(
  parameter int DESC_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tmr_tick,
  input  logic         phy_link_up,
  input  logic [15:0]  idle_limit,

  // CONNECTION REQUEST PORT
  output logic         xb_con_req_valid,
  output logic [1:0]   xb_con_req_kind,
  output logic [63:0]  xb_con_req_addr,
  output logic [1:0]   xb_con_req_rate,
  output logic         xb_con_req_persist,
  output logic [15:0]  xb_con_req_awt,
  input  logic         xb_con_req_ready,

  // CONNECTION RESPONSE PORT
  input  logic         xb_con_rsp_valid,
  input  logic [2:0]   xb_con_rsp_kind,
  input  logic [1:0]   xb_con_rsp_rate,

  // FROM THE SPLITTER
  input  logic         prim_valid,
  input  logic [7:0]   prim_code,
  input  logic         credit_use,
  input  logic [6:0]   credit_use_rows,
  input  logic         data_first,
  input  logic         overrun,
  output logic [4:0]   rx_credit_frames,     // granted and not yet used
  output logic [8:0]   rx_credit_rows,

  // FROM THE RECEIVE CRC STAGE
  input  logic         rx_beat_valid,
  input  logic         rx_beat_sof,
  input  logic         rx_beat_eof,
  input  logic [8:0]   rx_beat_length,
  input  logic         addr_valid,
  input  logic [95:0]  addr_lanes,
  input  logic         end_valid,
  input  logic         end_addr,
  input  logic         end_good,
  output logic         rx_discard,           // keep this beat out of the receive rate match

  // RECEIVE RATE MATCH
  input  logic         rx_spilled,
  input  logic [5:0]   rx_frames_held,
  input  logic [8:0]   rx_rows_held,
  input  logic         rx_frame_done,
  input  logic         rx_frame_drop,

  // TRANSMIT PATH
  input  logic         tx_take_eof,          // last beat of a frame taken on xb_tx
  input  logic         tx_head_eof,          // last beat of a frame taken from the transmit head
  input  logic         tx_head_eof_plain,    // the same, by a drop or a continued frame only
  output logic         tx_stale,             // the head frame belongs to an earlier connection

  // TRANSMIT CREDITS
  input  logic         grant_valid,
  input  logic [4:0]   grant_frames,
  input  logic [8:0]   grant_rows,
  input  logic         credit_spend,
  input  logic [6:0]   spend_rows,
  output logic [5:0]   tx_frame_credits,
  output logic [9:0]   tx_row_credits,

  // PACKER
  input  logic         tx_beat,
  input  logic         address_sent,
  input  logic         address_persist,
  output logic [1:0]   conn_state,
  output logic [1:0]   conn_rate,
  output logic         conn_persist,
  output logic         rate_matched,
  output logic         rate_matched_start,   // a response starts a rate-matched connection
  output logic         prim_send_valid,
  output logic [7:0]   prim_send_code,
  output logic [7:0]   prim_send_reason,
  input  logic         prim_send_taken,
  output logic         grant_send_valid,
  output logic [4:0]   grant_send_frames,
  output logic [8:0]   grant_send_rows,
  input  logic         grant_send_taken,
  output logic         tx_flush,             // drop what is held for the phy, send nothing

  // STATUS EVENTS
  output logic         open_rejected_event,
  output logic         overrun_event,
  output logic         spill_event,
  output logic         unexpected_event
);

  // INPUT REGISTERS
  logic       tick;
  logic       link_up;
  logic       rsp_valid;
  logic [2:0] rsp_kind;
  logic [1:0] rsp_rate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
      link_up <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_kind <= 3'd0;
      rsp_rate <= 2'd0;
    end else begin
      tick <= tmr_tick;
      link_up <= phy_link_up;
      rsp_valid <= xb_con_rsp_valid;
      rsp_kind <= xb_con_rsp_kind;
      rsp_rate <= xb_con_rsp_rate;
    end
  end

  // LINK LOSS FLUSH
  // The transmit side drops what it holds for the phy while the link is down. The flush lasts
  // two cycles more than link_up, so that the packets already past the packer when the link
  // fell reach the scrambler's stage while it still drops them, also after a short loss.
  logic [1:0] link_up_past;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_past <= 2'd0;
    end else begin
      link_up_past <= {link_up_past[0], link_up};
    end
  end

  assign tx_flush = ~link_up | ~link_up_past[0] | ~link_up_past[1];

  // ADDRESS FRAMES FROM THE PHY
  // An address frame is forwarded only in CLOSED. Elsewhere it is kept off the
  // crossbar, and its end is handled by the mode chosen at its first beat.
  localparam logic [1:0] ADDRESS_FORWARD = 2'd0;
  localparam logic [1:0] ADDRESS_QUIET   = 2'd1;   // inbound already won
  localparam logic [1:0] ADDRESS_REJECT  = 2'd2;   // answer OPEN_REJECT after a link loss
  localparam logic [1:0] ADDRESS_STRAY   = 2'd3;   // not expected in this state

  logic [1:0]  state;
  logic        out_abort;        // OUT_PENDING after a link loss, waiting for the answer
  logic        closing;          // OPEN after a CLOSE response, until the transmit path drains
  logic [1:0]  address_mode;
  logic        address_discarding;
  logic [63:0] open_addr;
  logic [1:0]  open_rate;
  logic        open_persist;
  logic [15:0] open_awt;

  logic       address_first;
  logic       forward_first;     // first beat of a frame that goes to the crossbar
  logic [1:0] address_mode_now;
  logic [1:0] address_mode_end;
  logic       address_forwarding;
  logic       address_opened;    // the forwarded frame's OPEN went with an INBOUND
  logic       forward_open;      // a forwarded frame is on its way and not yet acted on
  logic       forward_act;
  logic       inbound_open;

  assign address_first = rx_beat_valid & rx_beat_sof & addr_valid;

  // Reserved bits of the third address dword
  logic unused_address_bits;

  assign unused_address_bits = ^addr_lanes[79:67];

  // A frame that comes while a forwarded one awaits its end is taken as in OUT_PENDING, the
  // state that the forwarded frame leaves unless it fails.
  always_comb begin
    if (state == STATE_CLOSED) begin
      address_mode_now = address_forwarding ? ADDRESS_STRAY : ADDRESS_FORWARD;
    end else if (state == STATE_IN_PENDING) begin
      address_mode_now = ADDRESS_QUIET;
    end else if ((state == STATE_OUT_PENDING) && out_abort) begin
      address_mode_now = ADDRESS_REJECT;
    end else begin
      address_mode_now = ADDRESS_STRAY;
    end
  end

  assign forward_first = address_first & (address_mode_now == ADDRESS_FORWARD);
  assign address_mode_end = address_first ? address_mode_now : address_mode;
  assign rx_discard = (address_first & ~forward_first) | (address_discarding & rx_beat_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_mode <= ADDRESS_FORWARD;
      address_discarding <= 1'b0;
      open_addr <= 64'd0;
      open_rate <= 2'd0;
      open_persist <= 1'b0;
      open_awt <= 16'd0;
    end else begin
      if (address_first) begin
        address_mode <= address_mode_now;
      end
      if (forward_first) begin
        open_addr <= addr_lanes[63:0];
        open_rate <= addr_lanes[65:64];
        open_persist <= addr_lanes[66];
        open_awt <= addr_lanes[95:80];
      end
      if (address_first & ~rx_beat_eof) begin
        address_discarding <= (address_mode_now != ADDRESS_FORWARD);
      end else if (rx_beat_valid & rx_beat_eof) begin
        address_discarding <= 1'b0;
      end
    end
  end

  // ADDRESS FRAME END
  // The receive rate match reports a frame that it drops for want of room three cycles after
  // the frame's first beat leaves the CRC stage, so an end is acted on three cycles after it
  // leaves that stage. A good forwarded frame that was dropped gets OPEN_REJECT instead of its
  // OPEN, so that the partner's open is answered.
  logic [2:0] end_delay_valid;
  logic [2:0] end_delay_good;
  logic [1:0] end_delay_mode [3];
  logic [2:0] address_flight;    // a forwarded frame's first beat left 1 to 3 cycles ago
  logic       address_dropped;
  logic       drop_now;          // the rate match drops the forwarded frame
  logic       address_act;       // an end is acted on, good or not
  logic [1:0] act_mode;
  logic       act_good;
  logic       address_refused;   // a good forwarded frame that the rate match dropped

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_delay_valid <= 3'd0;
      end_delay_good <= 3'd0;
      for (int stage = 0; stage < 3; stage++) begin
        end_delay_mode[stage] <= ADDRESS_FORWARD;
      end
    end else begin
      end_delay_valid <= {end_delay_valid[1:0], end_valid & end_addr};
      end_delay_good <= {end_delay_good[1:0], end_good};
      end_delay_mode[0] <= address_mode_end;
      end_delay_mode[1] <= end_delay_mode[0];
      end_delay_mode[2] <= end_delay_mode[1];
    end
  end

  assign address_act = end_delay_valid[2];
  assign act_mode = end_delay_mode[2];
  assign forward_act = address_act & (act_mode == ADDRESS_FORWARD);
  assign drop_now = rx_frame_drop & address_flight[2];
  assign act_good = end_delay_good[2] & ~(forward_act & (address_dropped | drop_now));
  assign address_refused = forward_act & end_delay_good[2] & (address_dropped | drop_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_flight <= 3'd0;
      address_dropped <= 1'b0;
    end else begin
      address_flight <= {address_flight[1:0], forward_first};
      if (forward_act) begin
        address_dropped <= 1'b0;
      end else if (drop_now) begin
        address_dropped <= 1'b1;
      end
    end
  end

  // FORWARDED ADDRESS FRAME
  // A frame forwarded in CLOSED must reach the crossbar with its OPEN. If an INBOUND response
  // is acted on before its end, the OPEN goes at once, ahead of the inbound connection's own
  // requests, and the crossbar drops it as the OPEN that lost the collision.
  assign forward_open = (address_forwarding | forward_first) & ~forward_act;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_forwarding <= 1'b0;
      address_opened <= 1'b0;
    end else if (forward_act) begin
      address_forwarding <= 1'b0;
      address_opened <= 1'b0;
    end else begin
      address_forwarding <= forward_open;
      address_opened <= address_opened | inbound_open;
    end
  end

  // Fields of the OPEN. An OPEN that goes with an INBOUND in the cycle of its frame's first
  // beat takes them from the beat, since the registers load at the end of that cycle.
  logic [63:0] frame_addr;
  logic [1:0]  frame_rate;
  logic        frame_persist;
  logic [15:0] frame_awt;

  assign frame_addr = forward_first ? addr_lanes[63:0] : open_addr;
  assign frame_rate = forward_first ? addr_lanes[65:64] : open_rate;
  assign frame_persist = forward_first ? addr_lanes[66] : open_persist;
  assign frame_awt = forward_first ? addr_lanes[95:80] : open_awt;

  // TRANSMIT PATH ORDER
  // Frames are counted from their last beat on xb_tx to their last beat at the transmit head.
  // Those taken before the response that starts a connection belong to an earlier one, and
  // the head drops them. The head's own count comes a cycle late, except for drops and
  // continued frames, which are counted at once so that a new frame is never taken for stale.
  logic       head_eof_seen;
  logic       take_eof_seen;
  logic [5:0] tx_path_frames;
  logic [5:0] tx_stale_frames;
  logic [5:0] stale_left;
  logic       connection_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_eof_seen <= 1'b0;
      take_eof_seen <= 1'b0;
      tx_path_frames <= 6'd0;
    end else begin
      head_eof_seen <= tx_head_eof;
      take_eof_seen <= tx_take_eof;
      tx_path_frames <= tx_path_frames + {5'd0, tx_take_eof} - {5'd0, head_eof_seen};
    end
  end

  assign connection_start = rsp_valid & ((rsp_kind == RSP_ACCEPT) | (rsp_kind == RSP_INBOUND))
                          & ((state == STATE_CLOSED) | (state == STATE_OUT_PENDING));
  assign stale_left = tx_path_frames - {5'd0, take_eof_seen} - {5'd0, head_eof_seen};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_stale_frames <= 6'd0;
    end else if (connection_start) begin
      if ((tx_path_frames < ({5'd0, take_eof_seen} + {5'd0, head_eof_seen} + {5'd0, tx_head_eof_plain}))) begin
        tx_stale_frames <= 6'd0;
      end else begin
        tx_stale_frames <= stale_left - {5'd0, tx_head_eof_plain};
      end
    end else if ((tx_stale_frames != 6'd0) && tx_head_eof_plain) begin
      tx_stale_frames <= tx_stale_frames - 6'd1;
    end
  end

  assign tx_stale = (tx_stale_frames != 6'd0);

  // A response that starts a rate-matched connection, a cycle ahead of rate_matched
  assign rate_matched_start = connection_start & (rsp_rate != RATE_24G);

  // CONNECTION STATE
  // Events of one cycle are applied in a fixed order: link loss, phy primitive,
  // address frame end, response, idle timer. A CLOSE from the phy thus wins over
  // a CLOSE response in the same cycle, and each cycle pushes at most one request
  // and one primitive.
  logic        idle_close_event;
  logic [1:0]  state_next;
  logic        out_abort_next;
  logic        closing_next;
  logic [1:0]  rate_next;
  logic        persist_next;
  logic        request_push;
  logic [1:0]  request_kind;
  logic        prim_push;
  logic [7:0]  prim_push_code;
  logic        prim_push_reason;
  logic        open_rejected;
  logic        unexpected;
  logic        address_end;

  assign address_end = address_act & act_good;

  always_comb begin
    state_next = state;
    out_abort_next = out_abort;
    closing_next = closing;
    rate_next = conn_rate;
    persist_next = conn_persist;
    request_push = 1'b0;
    request_kind = REQ_CLOSE;
    prim_push = 1'b0;
    prim_push_code = PRIM_CLOSE;
    prim_push_reason = 1'b0;
    open_rejected = 1'b0;
    unexpected = 1'b0;
    inbound_open = 1'b0;

    // Link loss
    if (!link_up) begin
      if (state_next == STATE_OPEN) begin
        request_push = 1'b1;
        request_kind = REQ_CLOSE;
        state_next = STATE_CLOSED;
      end else if (state_next == STATE_IN_PENDING) begin
        request_push = 1'b1;
        request_kind = REQ_REJECT;
        state_next = STATE_CLOSED;
      end else if (state_next == STATE_OUT_PENDING) begin
        out_abort_next = 1'b1;
      end
    end

    // Phy primitive
    if (link_up & prim_valid) begin
      if (prim_code == PRIM_OPEN_ACCEPT) begin
        if (state_next == STATE_IN_PENDING) begin
          request_push = 1'b1;
          request_kind = REQ_ACCEPT;
          state_next = STATE_OPEN;
        end else begin
          unexpected = 1'b1;
        end
      end else if (prim_code == PRIM_OPEN_REJECT) begin
        if (state_next == STATE_IN_PENDING) begin
          request_push = 1'b1;
          request_kind = REQ_REJECT;
          state_next = STATE_CLOSED;
        end else begin
          unexpected = 1'b1;
        end
      end else if ((prim_code == PRIM_CLOSE) || (prim_code == PRIM_BREAK)) begin
        if (state_next == STATE_OPEN) begin
          request_push = 1'b1;
          request_kind = REQ_CLOSE;
          state_next = STATE_CLOSED;
        end else if ((state_next == STATE_OUT_PENDING) && !out_abort_next) begin
          unexpected = 1'b1;
        end
      end
    end

    // Address frame end
    if (address_end) begin
      if (act_mode == ADDRESS_FORWARD) begin
        if ((state_next == STATE_CLOSED) && !address_opened) begin
          request_push = 1'b1;
          request_kind = REQ_OPEN;
          state_next = STATE_OUT_PENDING;
          persist_next = frame_persist;
        end
      end else if (act_mode == ADDRESS_REJECT) begin
        prim_push = 1'b1;
        prim_push_code = PRIM_OPEN_REJECT;
        prim_push_reason = 1'b0;
      end else if (act_mode == ADDRESS_STRAY) begin
        unexpected = 1'b1;
      end
    end
    if (address_refused && (state_next == STATE_CLOSED) && !address_opened) begin
      prim_push = 1'b1;
      prim_push_code = PRIM_OPEN_REJECT;
      prim_push_reason = 1'b0;
    end

    // Response
    if (rsp_valid) begin
      if (rsp_kind == RSP_ACCEPT) begin
        if ((state_next == STATE_OUT_PENDING) && !out_abort_next) begin
          prim_push = 1'b1;
          prim_push_code = PRIM_OPEN_ACCEPT;
          state_next = STATE_OPEN;
          rate_next = rsp_rate;
        end else if (state_next == STATE_OUT_PENDING) begin
          request_push = 1'b1;
          request_kind = REQ_CLOSE;
          state_next = STATE_CLOSED;
        end else begin
          unexpected = 1'b1;
        end
      end else if (rsp_kind == RSP_REJECT) begin
        if ((state_next == STATE_OUT_PENDING) && !out_abort_next) begin
          prim_push = 1'b1;
          prim_push_code = PRIM_OPEN_REJECT;
          prim_push_reason = 1'b0;
          state_next = STATE_CLOSED;
          open_rejected = 1'b1;
        end else if (state_next == STATE_OUT_PENDING) begin
          state_next = STATE_CLOSED;
        end else begin
          unexpected = 1'b1;
        end
      end else if (rsp_kind == RSP_INBOUND) begin
        if ((state_next == STATE_CLOSED) && !link_up) begin
          request_push = 1'b1;
          request_kind = REQ_REJECT;
        end else if (state_next == STATE_CLOSED) begin
          state_next = STATE_IN_PENDING;
          rate_next = rsp_rate;
          if (forward_open) begin
            request_push = 1'b1;
            request_kind = REQ_OPEN;
            inbound_open = 1'b1;
          end
        end else if ((state_next == STATE_OUT_PENDING) && !out_abort_next) begin
          prim_push = 1'b1;
          prim_push_code = PRIM_OPEN_REJECT;
          prim_push_reason = 1'b1;
          state_next = STATE_IN_PENDING;
          rate_next = rsp_rate;
        end else if (state_next == STATE_OUT_PENDING) begin
          request_push = 1'b1;
          request_kind = REQ_REJECT;
          state_next = STATE_CLOSED;
        end else if ((state_next == STATE_OPEN) && closing) begin
          request_push = 1'b1;
          request_kind = REQ_REJECT;
        end else begin
          unexpected = 1'b1;
        end
      end else if (rsp_kind == RSP_CLOSE) begin
        // An ACCEPT request pushed in this cycle puts the CLOSE request off to the next
        if ((state_next == STATE_OPEN) && !closing) begin
          if ((tx_path_frames == 6'd0) && !request_push) begin
            prim_push = 1'b1;
            prim_push_code = PRIM_CLOSE;
            request_push = 1'b1;
            request_kind = REQ_CLOSE;
            state_next = STATE_CLOSED;
          end else begin
            closing_next = 1'b1;
          end
        end
      end else begin
        unexpected = 1'b1;
      end
    end

    // Close once the frames taken before the CLOSE response have left the head. The CLOSE
    // request tells the crossbar that the tile's last frame has gone out on xb_rx, and it
    // waits a cycle behind a REJECT pushed for an INBOUND in the same cycle.
    if (closing && (state_next == STATE_OPEN) && (tx_path_frames == 6'd0) && !request_push) begin
      prim_push = 1'b1;
      prim_push_code = PRIM_CLOSE;
      request_push = 1'b1;
      request_kind = REQ_CLOSE;
      state_next = STATE_CLOSED;
    end

    // Idle timer
    if (idle_close_event && (state_next == STATE_OPEN)) begin
      prim_push = 1'b1;
      prim_push_code = PRIM_CLOSE;
      request_push = 1'b1;
      request_kind = REQ_CLOSE;
      state_next = STATE_CLOSED;
    end

    // Inbound persistence comes from the address frame sent to the phy
    if (address_sent && (state_next == STATE_IN_PENDING)) begin
      persist_next = address_persist;
    end

    if (state_next != STATE_OUT_PENDING) begin
      out_abort_next = 1'b0;
    end
    if (state_next != STATE_OPEN) begin
      closing_next = 1'b0;
    end
    if (state_next == STATE_CLOSED) begin
      rate_next = RATE_24G;
      persist_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_CLOSED;
      out_abort <= 1'b0;
      closing <= 1'b0;
      conn_rate <= RATE_24G;
      conn_persist <= 1'b0;
      rate_matched <= 1'b0;
    end else begin
      state <= state_next;
      out_abort <= out_abort_next;
      closing <= closing_next;
      conn_rate <= rate_next;
      conn_persist <= persist_next;
      rate_matched <= (rate_next != RATE_24G);
    end
  end

  assign conn_state = state;

  logic open_now;
  logic open_next;

  assign open_now = (state == STATE_OPEN);
  assign open_next = (state_next == STATE_OPEN);

  // IDLE TIMER
  // The threshold is the limit less one, registered, so the close test is a
  // plain compare. A new limit thus applies one cycle after its write.
  logic        idle_running;
  logic [15:0] idle_threshold;
  logic [15:0] idle_count;

  assign idle_running = open_now & conn_persist & (idle_limit != 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_threshold <= 16'd0;
      idle_count <= 16'd0;
      idle_close_event <= 1'b0;
    end else begin
      idle_threshold <= idle_limit - 16'd1;
      if (!idle_running || rx_beat_valid || tx_beat) begin
        idle_count <= 16'd0;
      end else if (tick && !idle_close_event) begin
        idle_count <= idle_count + 16'd1;
      end
      idle_close_event <= idle_running & ~rx_beat_valid & ~tx_beat & tick & ~idle_close_event
                        & (idle_count >= idle_threshold);
    end
  end

  // RECEIVE PATH ORDER
  // A request waits until the frames that entered the receive path before it have left on
  // xb_rx, so that the crossbar never sees a close or a new connection ahead of old data. An
  // OPEN is counted behind its own address frame, which may still be on its way. A newer
  // request's count covers every older one, since the path keeps its order.
  //
  // A data frame that the splitter takes in the cycle of a close, whose credits are voided only
  // at the end of that cycle, reports its credit use a cycle late. A request is therefore held
  // a cycle while a data FIRST is in the splitter's port register, and a late use joins its wait.
  //
  // The receive rate match drops a forwarded address frame that finds no room three cycles
  // after it enters the path, while older frames still wait for the crossbar. Its drop frees a
  // count only if a request other than its own OPEN was pushed since it entered.
  logic [5:0] rx_path_frames;
  logic [5:0] rx_path_next;
  logic [5:0] request_wait;
  logic [5:0] request_wait_next;
  logic [5:0] push_wait;
  logic [5:0] wait_release;
  logic       rx_address_enter;
  logic       request_pushed;
  logic       late_use;
  logic       request_hold;
  logic       address_counted;   // the newest request waits for the forwarded frame
  logic       drop_release;

  assign rx_address_enter = rx_beat_valid & rx_beat_sof & addr_valid & ~rx_discard;
  assign rx_path_next = rx_path_frames + {5'd0, credit_use} + {5'd0, rx_address_enter}
                      - {5'd0, rx_frame_done} - {5'd0, rx_frame_drop};
  assign push_wait = ((request_kind == REQ_OPEN) && (rx_path_next != 6'd0)) ? (rx_path_next - 6'd1)
                                                                           : rx_path_next;
  assign drop_release = rx_frame_drop & (~drop_now | address_counted);
  assign wait_release = {5'd0, rx_frame_done} + {5'd0, drop_release};
  assign late_use = request_pushed & credit_use;
  assign request_hold = request_push & data_first;

  always_comb begin
    if (request_push) begin
      request_wait_next = push_wait;
    end else if (request_wait < wait_release) begin
      request_wait_next = {5'd0, late_use};
    end else begin
      request_wait_next = request_wait - wait_release + {5'd0, late_use};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_path_frames <= 6'd0;
      request_wait <= 6'd0;
      request_pushed <= 1'b0;
      address_counted <= 1'b0;
    end else begin
      rx_path_frames <= rx_path_next;
      request_wait <= request_wait_next;
      request_pushed <= request_push;
      if (rx_address_enter) begin
        address_counted <= request_push & ~inbound_open;
      end else if (request_push & ~inbound_open) begin
        address_counted <= 1'b1;
      end
    end
  end

  // REQUEST QUEUE
  // The port register reloads in the cycle after it is empty, so the ready
  // input only clears its valid bit. Up to four requests can be held back by
  // the arbiter, and one may be taken in the cycle that a fifth arrives, hence
  // four entries behind the port. A request waiting for the receive path sits
  // in the port register with its valid bit low, so five still fit.
  localparam int QUEUE_DEPTH = 4;

  logic [1:0]  queue_kind    [QUEUE_DEPTH];
  logic [63:0] queue_addr    [QUEUE_DEPTH];
  logic [1:0]  queue_rate    [QUEUE_DEPTH];
  logic        queue_persist [QUEUE_DEPTH];
  logic [15:0] queue_awt     [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic        request_is_open;
  logic        request_full;
  logic        port_full;          // the port register holds a request, shown or not
  logic        port_take;
  logic        port_load;
  logic        port_from_queue;
  logic        port_from_push;
  logic        queue_push;
  logic [2:0]  queue_slot;
  logic        request_clock;
  logic        queue_clock;
  logic [63:0] request_addr;
  logic [1:0]  request_rate;
  logic        request_persist;
  logic [15:0] request_awt;

  assign request_is_open = (request_kind == REQ_OPEN);
  assign port_from_queue = ~port_full & (queue_count != 3'd0);
  assign port_from_push = ~port_full & (queue_count == 3'd0) & request_push;
  assign port_load = port_from_queue | port_from_push;
  assign port_take = xb_con_req_valid & xb_con_req_ready;
  assign request_full = (queue_count == 3'(QUEUE_DEPTH)) & ~port_from_queue;
  assign queue_push = request_push & ~request_full & ~port_from_push;
  assign queue_slot = queue_count - {2'd0, port_from_queue};

  assign request_addr = request_is_open ? frame_addr : 64'd0;
  assign request_rate = request_is_open ? frame_rate : 2'd0;
  assign request_persist = request_is_open & frame_persist;
  assign request_awt = request_is_open ? frame_awt : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_full <= 1'b0;
      xb_con_req_valid <= 1'b0;
    end else begin
      port_full <= port_load | (port_full & ~port_take);
      if (port_take) begin
        xb_con_req_valid <= 1'b0;
      end else if (!xb_con_req_valid) begin
        xb_con_req_valid <= (port_load | port_full) & (request_wait_next == 6'd0) & ~request_hold;
      end
    end
  end

  // Port register gate
  clk_gate u_request_gate (
    .clk     (clk),
    .en      (~rst_n | port_load),
    .test_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (!rst_n) begin
      xb_con_req_kind <= REQ_OPEN;
      xb_con_req_addr <= 64'd0;
      xb_con_req_rate <= 2'd0;
      xb_con_req_persist <= 1'b0;
      xb_con_req_awt <= 16'd0;
    end else begin
      xb_con_req_kind <= port_from_queue ? queue_kind[0] : request_kind;
      xb_con_req_addr <= port_from_queue ? queue_addr[0] : request_addr;
      xb_con_req_rate <= port_from_queue ? queue_rate[0] : request_rate;
      xb_con_req_persist <= port_from_queue ? queue_persist[0] : request_persist;
      xb_con_req_awt <= port_from_queue ? queue_awt[0] : request_awt;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_slot + {2'd0, queue_push};
    end
  end

  // Queue gate
  // One gate serves all four entries, which load only on a push or a shift. Entries written
  // under gates of their own became a memory with four write clocks for equivalence readers.
  clk_gate u_queue_gate (
    .clk     (clk),
    .en      (~rst_n | queue_push | port_from_queue),
    .test_en (scan_en),
    .gclk    (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (!rst_n) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_kind[entry] <= REQ_OPEN;
        queue_addr[entry] <= 64'd0;
        queue_rate[entry] <= 2'd0;
        queue_persist[entry] <= 1'b0;
        queue_awt[entry] <= 16'd0;
      end
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (queue_push && (queue_slot == 3'(entry))) begin
          queue_kind[entry] <= request_kind;
          queue_addr[entry] <= request_addr;
          queue_rate[entry] <= request_rate;
          queue_persist[entry] <= request_persist;
          queue_awt[entry] <= request_awt;
        end else if (port_from_queue && (entry < QUEUE_DEPTH - 1)) begin
          queue_kind[entry] <= queue_kind[entry + 1];
          queue_addr[entry] <= queue_addr[entry + 1];
          queue_rate[entry] <= queue_rate[entry + 1];
          queue_persist[entry] <= queue_persist[entry + 1];
          queue_awt[entry] <= queue_awt[entry + 1];
        end
      end
    end
  end

  // PRIMITIVE QUEUE
  // The queue is emptied while the link is down, and what would join it then is dropped.
  localparam int PRIM_DEPTH = 4;

  logic [7:0] prim_queue_code   [PRIM_DEPTH];
  logic       prim_queue_reason [PRIM_DEPTH];
  logic [2:0] prim_count;
  logic       prim_pop;
  logic       prim_full;
  logic       prim_take;
  logic [2:0] prim_slot;
  logic       prim_clock;

  assign prim_pop = prim_send_valid & prim_send_taken;
  assign prim_full = (prim_count == 3'(PRIM_DEPTH)) & ~prim_pop;
  assign prim_take = prim_push & ~prim_full & link_up;
  assign prim_slot = prim_count - {2'd0, prim_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_count <= 3'd0;
    end else if (!link_up) begin
      prim_count <= 3'd0;
    end else begin
      prim_count <= prim_slot + {2'd0, prim_take};
    end
  end

  // Queue gate, as in the request queue
  clk_gate u_prim_gate (
    .clk     (clk),
    .en      (~rst_n | prim_take | prim_pop),
    .test_en (scan_en),
    .gclk    (prim_clock)
  );

  always_ff @(posedge prim_clock) begin
    if (!rst_n) begin
      for (int entry = 0; entry < PRIM_DEPTH; entry++) begin
        prim_queue_code[entry] <= PRIM_IDLE;
        prim_queue_reason[entry] <= 1'b0;
      end
    end else begin
      for (int entry = 0; entry < PRIM_DEPTH; entry++) begin
        if (prim_take && (prim_slot == 3'(entry))) begin
          prim_queue_code[entry] <= prim_push_code;
          prim_queue_reason[entry] <= prim_push_reason;
        end else if (prim_pop && (entry < PRIM_DEPTH - 1)) begin
          prim_queue_code[entry] <= prim_queue_code[entry + 1];
          prim_queue_reason[entry] <= prim_queue_reason[entry + 1];
        end
      end
    end
  end

  assign prim_send_valid = (prim_count != 3'd0);
  assign prim_send_code = prim_queue_code[0];
  assign prim_send_reason = {7'd0, prim_queue_reason[0]};

  // RECEIVE CREDITS
  // A frame is counted from its credit use until the receive rate match holds
  // it. The rate match counts it two cycles after its first beat leaves the CRC
  // stage, and this count lets go a cycle later, so a frame is never missing
  // from both counts.
  logic       pass_first;
  logic [6:0] pass_rows;
  logic       pass_first_stage1;
  logic [6:0] pass_rows_stage1;
  logic       pass_first_stage2;
  logic [6:0] pass_rows_stage2;
  logic [4:0] pipe_frames;
  logic [8:0] pipe_rows;

  assign pass_first = rx_beat_valid & rx_beat_sof & ~addr_valid;
  assign pass_rows = frame_rows(rx_beat_length);

  // Counts never go below zero, even for a frame that used no credit
  logic signed [6:0]  pipe_frames_sum;
  logic signed [10:0] pipe_rows_sum;
  logic [4:0]         pipe_frames_next;
  logic [8:0]         pipe_rows_next;

  assign pipe_frames_sum = {2'd0, pipe_frames} + {6'd0, credit_use} - {6'd0, pass_first_stage2};
  assign pipe_rows_sum = {2'd0, pipe_rows} + (credit_use ? {4'd0, credit_use_rows} : 11'd0)
                       - (pass_first_stage2 ? {4'd0, pass_rows_stage2} : 11'd0);
  assign pipe_frames_next = (pipe_frames_sum < 0) ? 5'd0 : pipe_frames_sum[4:0];
  assign pipe_rows_next = (pipe_rows_sum < 0) ? 9'd0 : pipe_rows_sum[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_credit_frames <= 5'd0;
      rx_credit_rows <= 9'd0;
      pipe_frames <= 5'd0;
      pipe_rows <= 9'd0;
      pass_first_stage1 <= 1'b0;
      pass_rows_stage1 <= 7'd0;
      pass_first_stage2 <= 1'b0;
      pass_rows_stage2 <= 7'd0;
    end else begin
      pass_first_stage1 <= pass_first;
      pass_rows_stage1 <= pass_rows;
      pass_first_stage2 <= pass_first_stage1;
      pass_rows_stage2 <= pass_rows_stage1;

      pipe_frames <= pipe_frames_next;
      pipe_rows <= pipe_rows_next;

      // Grants are voided when the connection leaves OPEN
      if (open_now && open_next) begin
        rx_credit_frames <= rx_credit_frames
                          + (grant_send_taken ? grant_send_frames : 5'd0)
                          - {4'd0, credit_use};
        rx_credit_rows <= rx_credit_rows
                        + (grant_send_taken ? grant_send_rows : 9'd0)
                        - (credit_use ? {2'd0, credit_use_rows} : 9'd0);
      end else begin
        rx_credit_frames <= 5'd0;
        rx_credit_rows <= 9'd0;
      end
    end
  end

  // BATCHED GRANT
  logic signed [7:0]  free_frames;
  logic signed [10:0] free_rows;
  logic [4:0]         grant_frames_next;
  logic [8:0]         grant_rows_next;

  assign free_frames = 8'(DESC_DEPTH) - {2'd0, rx_frames_held} - {3'd0, pipe_frames}
                     - {3'd0, rx_credit_frames};
  assign free_rows = 11'd256 - {2'd0, rx_rows_held} - {2'd0, pipe_rows} - {2'd0, rx_credit_rows};
  assign grant_frames_next = (free_frames > 0) ? free_frames[4:0] : 5'd0;
  assign grant_rows_next = (free_rows > 0) ? free_rows[8:0] : 9'd0;

  // The valid bit drops for one cycle after a grant is taken, because the free
  // counts registered in that cycle do not yet include it. No grant goes out while
  // a request waits, so the phy's first frame of an inbound connection reaches
  // xb_rx only after the ACCEPT request has been taken.
  logic requests_idle;

  assign requests_idle = ~request_push & ~port_full & (queue_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_send_valid <= 1'b0;
      grant_send_frames <= 5'd0;
      grant_send_rows <= 9'd0;
    end else begin
      grant_send_valid <= open_now & open_next & ~rx_spilled & ~grant_send_taken & requests_idle
                        & ((grant_frames_next != 5'd0) | (grant_rows_next != 9'd0));
      grant_send_frames <= grant_frames_next;
      grant_send_rows <= grant_rows_next;
    end
  end

  // TRANSMIT CREDITS
  // Both outcomes of the frame start are summed and saturated ahead of it, so
  // the start decision only picks one at the end of the credit loop. The counts
  // are cleared in the cycle after the state leaves OPEN, which keeps the state
  // logic out of the loop, and no frame starts outside OPEN.
  logic [4:0]         grant_frames_now;
  logic [8:0]         grant_rows_now;
  logic [6:0]         frames_kept;
  logic [6:0]         frames_spent;
  logic [10:0]        rows_kept;
  logic signed [11:0] rows_spent;
  logic [5:0]         frames_kept_held;
  logic [5:0]         frames_spent_held;
  logic [9:0]         rows_kept_held;
  logic [9:0]         rows_spent_held;

  assign grant_frames_now = grant_valid ? grant_frames : 5'd0;
  assign grant_rows_now = grant_valid ? grant_rows : 9'd0;

  assign frames_kept = {1'b0, tx_frame_credits} + {2'd0, grant_frames_now};
  assign frames_spent = {1'b0, tx_frame_credits} + {2'd0, grant_frames_now} - 7'd1;
  assign rows_kept = {1'b0, tx_row_credits} + {2'd0, grant_rows_now};
  assign rows_spent = {2'd0, tx_row_credits} + {3'd0, grant_rows_now} - {5'd0, spend_rows};

  assign frames_kept_held = frames_kept[6] ? 6'h3F : frames_kept[5:0];
  assign frames_spent_held = frames_spent[6] ? 6'h3F : frames_spent[5:0];
  assign rows_kept_held = rows_kept[10] ? 10'h3FF : rows_kept[9:0];
  assign rows_spent_held = (rows_spent[11:10] != 2'd0) ? 10'h3FF : rows_spent[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_frame_credits <= 6'd0;
      tx_row_credits <= 10'd0;
    end else if (open_now) begin
      tx_frame_credits <= credit_spend ? frames_spent_held : frames_kept_held;
      tx_row_credits <= credit_spend ? rows_spent_held : rows_kept_held;
    end else begin
      tx_frame_credits <= 6'd0;
      tx_row_credits <= 10'd0;
    end
  end

  // STATUS EVENTS
  logic request_lost;
  logic prim_lost;

  assign request_lost = request_push & request_full;
  assign prim_lost = prim_push & prim_full & link_up;

  logic spilled_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spilled_before <= 1'b0;
      open_rejected_event <= 1'b0;
      overrun_event <= 1'b0;
      spill_event <= 1'b0;
      unexpected_event <= 1'b0;
    end else begin
      spilled_before <= rx_spilled;
      open_rejected_event <= open_rejected;
      overrun_event <= overrun & open_now;
      spill_event <= rx_spilled & ~spilled_before;
      unexpected_event <= unexpected | request_lost | prim_lost;
    end
  end

endmodule
