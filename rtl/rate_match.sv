// Rate match of one direction: bypass FIFO, SRAM frame store and descriptor queue.
module rate_match #(
  parameter bit RECEIVE    = 1'b1,
  parameter int DESC_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rate_matched,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_sof,
  input  logic         in_eof,
  input  logic [1:0]   in_dwords,
  input  logic         in_err,
  output logic         in_ready,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_sof,
  output logic         out_eof,
  output logic [1:0]   out_dwords,
  output logic         out_err,
  output logic [6:0]   out_rows,
  input  logic         out_ready,

  output logic         spilled,
  output logic [5:0]   frames_held,
  output logic [8:0]   rows_held,
  output logic         frame_done,
  output logic [6:0]   frame_done_rows,
  output logic         frame_done_address,
  output logic         frame_drop
);

  localparam int DESC_BITS  = $clog2(DESC_DEPTH);
  localparam int COUNT_BITS = $clog2(DESC_DEPTH + 1);

  localparam logic [DESC_BITS-1:0]  DESC_LAST = DESC_BITS'(DESC_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] DESC_FULL = COUNT_BITS'(DESC_DEPTH);

  // A frame is placed in the SRAM on transmit only with room for the largest one (66 rows).
  localparam logic [8:0] TX_START_USED = 9'd190;

  // INPUT STAGE
  logic         s0_valid;
  logic [127:0] s0_data;
  logic         s0_sof;
  logic         s0_eof;
  logic [1:0]   s0_dwords;
  logic         s0_err;
  logic         s0_new;          // first cycle of the beat in S0
  logic         s0_leave;
  logic         s0_load;
  logic [132:0] s0_source;
  logic         s0_clock;

  clk_gate u_s0_gate (
    .clk     (clk),
    .en      (s0_load),
    .test_en (scan_en),
    .gclk    (s0_clock)
  );

  always_ff @(posedge s0_clock) begin
    s0_data   <= s0_source[132:5];
    s0_sof    <= s0_source[4];
    s0_eof    <= s0_source[3];
    s0_dwords <= s0_source[2:1];
    s0_err    <= s0_source[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_new   <= 1'b0;
    end else begin
      s0_valid <= s0_load || (s0_valid && !s0_leave);
      s0_new   <= s0_load;
    end
  end

  // STATE DECLARATIONS
  logic                  store_q;          // beats go to the SRAM
  logic                  bypass_open;      // a bypassed frame has started and not ended
  logic                  wr_open;          // a stored frame part is being written
  logic                  wr_drop;          // rest of the frame is discarded
  logic                  wr_first;         // the open part began with the sof beat
  logic [6:0]            wr_rows_last;     // rows of the open part, less one
  logic [7:0]            wr_row;
  logic [7:0]            rd_row;
  logic [8:0]            used_rows;
  logic [DESC_BITS-1:0]  desc_write_ptr;
  logic [DESC_BITS-1:0]  desc_read_ptr;
  logic [COUNT_BITS-1:0] desc_count;       // complete descriptors
  logic [6:0]            rd_index;         // row of the head descriptor to read next
  logic                  read_pending;     // a read was issued last cycle
  logic                  read_sof;
  logic                  read_eof;
  logic [1:0]            read_dwords;
  logic                  read_err;
  logic [1:0]            prefetch_count;
  logic                  prefetch_write_ptr;
  logic                  prefetch_read_ptr;
  logic [1:0]            buffer_count;
  logic [1:0]            buffer_write_ptr;
  logic [1:0]            buffer_read_ptr;

  // FIFO LEVEL
  logic [2:0] fifo_level;
  logic       depart;
  logic       fifo_room;

  assign fifo_level = {2'b00, out_valid} + {1'b0, buffer_count};
  assign depart     = out_valid && out_ready;
  assign fifo_room  = (fifo_level != 3'd4) || depart;

  // ROUTING
  logic prefetch_nonempty;
  logic resume;
  logic store_route;
  logic bypass_beat;
  logic spill;
  logic sram_beat;

  assign prefetch_nonempty = (prefetch_count != 2'd0);

  // Bypass resumes only with the queue empty and at a frame boundary, so stored beats always
  // leave ahead of the bypassed ones.
  assign resume = store_q && !rate_matched && (desc_count == '0) && !wr_open && !wr_drop
                  && !(RECEIVE && wr_valid) && !prefetch_nonempty && !read_pending
                  && (!s0_valid || s0_sof);

  // A rate-matched connection stores from the beat in S0 in the cycle that the flag rises, a
  // cycle before store_q follows, unless that beat is inside a bypassed frame.
  assign store_route = (store_q || (rate_matched && !bypass_open)) && !resume;
  assign bypass_beat = s0_valid && !store_route && fifo_room;
  assign spill       = RECEIVE && s0_valid && !store_route && !fifo_room;
  assign sram_beat   = s0_valid && (store_route || spill);

  // STORE STAGE
  logic         wr_valid;
  logic [127:0] wr_data;
  logic         wr_sof;
  logic         wr_eof;
  logic [1:0]   wr_dwords;
  logic         wr_err;

  // On receive the beat for the SRAM takes one more register. The spill decision depends on the
  // crossbar ready, which arrives late, and this keeps it off the write pointers and counts.
  if (RECEIVE) begin : g_rx_store
    logic         store_clock;
    logic         store_valid;
    logic [132:0] store_beat;

    clk_gate u_store_gate (
      .clk     (clk),
      .en      (sram_beat),
      .test_en (scan_en),
      .gclk    (store_clock)
    );

    always_ff @(posedge store_clock) begin
      store_beat <= {s0_data, s0_sof, s0_eof, s0_dwords, s0_err};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        store_valid <= 1'b0;
      end else begin
        store_valid <= sram_beat;
      end
    end

    assign wr_valid  = store_valid;
    assign wr_data   = store_beat[132:5];
    assign wr_sof    = store_beat[4];
    assign wr_eof    = store_beat[3];
    assign wr_dwords = store_beat[2:1];
    assign wr_err    = store_beat[0];
  end else begin : g_tx_store
    assign wr_valid  = sram_beat;
    assign wr_data   = s0_data;
    assign wr_sof    = s0_sof;
    assign wr_eof    = s0_eof;
    assign wr_dwords = s0_dwords;
    assign wr_err    = s0_err;
  end

  // WRITE SIDE
  logic       wr_start;
  logic       open_ok;
  logic       row_ok;
  logic       beat_drop;
  logic       beat_cut;
  logic       write_want;
  logic       write_now;
  logic       read_issue;
  logic [6:0] new_rows_last;
  logic       new_first;
  logic       desc_write;
  logic [6:0] desc_write_rows_last;
  logic       desc_write_first;
  logic [1:0] desc_write_dwords;
  logic       desc_write_err;

  assign wr_start = !wr_open && !wr_drop;

  if (RECEIVE) begin : g_rx_open
    assign open_ok = (desc_count != DESC_FULL) && !used_rows[8];
  end else begin : g_tx_open
    assign open_ok = (desc_count != DESC_FULL) && (used_rows <= TX_START_USED);
  end

  assign row_ok     = !used_rows[8] && (wr_rows_last != 7'h7f);
  assign beat_drop  = wr_valid && (wr_drop || (RECEIVE && wr_start && !open_ok));
  assign beat_cut   = wr_valid && wr_open && !row_ok;
  assign write_want = wr_valid && (wr_start ? open_ok : (wr_open && row_ok));

  // Receive writes come from the phy and win the SRAM. Transmit reads feed the phy and win.
  assign write_now = write_want && (RECEIVE || !read_issue);

  assign new_rows_last = wr_start ? 7'd0 : (wr_rows_last + 7'd1);
  assign new_first     = wr_start ? wr_sof : wr_first;

  // A frame that runs out of rows ends on its last stored row, marked as errored.
  assign desc_write           = (write_now && wr_eof) || beat_cut;
  assign desc_write_rows_last = beat_cut ? wr_rows_last : new_rows_last;
  assign desc_write_first     = beat_cut ? wr_first : new_first;
  assign desc_write_dwords    = beat_cut ? 2'd0 : wr_dwords;
  assign desc_write_err       = beat_cut || wr_err;

  if (RECEIVE) begin : g_rx_leave
    assign s0_leave = s0_valid;
  end else begin : g_tx_leave
    assign s0_leave = bypass_beat || write_now || beat_drop || beat_cut;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_open      <= 1'b0;
      wr_drop      <= 1'b0;
      wr_first     <= 1'b0;
      wr_rows_last <= 7'd0;
      wr_row       <= 8'd0;
    end else begin
      if (write_now) begin
        wr_open      <= !wr_eof;
        wr_first     <= new_first;
        wr_rows_last <= new_rows_last;
        wr_row       <= wr_row + 8'd1;
      end

      if (beat_cut) begin
        wr_open <= 1'b0;
      end

      if (beat_drop || beat_cut) begin
        wr_drop <= !wr_eof;
      end
    end
  end

  // DESCRIPTOR QUEUE
  logic [10:0] desc_word [DESC_DEPTH];   // rows less one, first, dwords, err
  logic [10:0] desc_write_word;
  logic [10:0] desc_head;

  assign desc_write_word = {desc_write_rows_last, desc_write_first, desc_write_dwords, desc_write_err};
  assign desc_head       = desc_word[desc_read_ptr];

  for (genvar entry = 0; entry < DESC_DEPTH; entry++) begin : g_desc
    logic        desc_clock;
    logic [10:0] entry_q;

    clk_gate u_desc_gate (
      .clk     (clk),
      .en      (desc_write && (desc_write_ptr == DESC_BITS'(entry))),
      .test_en (scan_en),
      .gclk    (desc_clock)
    );

    always_ff @(posedge desc_clock) begin
      entry_q <= desc_write_word;
    end

    assign desc_word[entry] = entry_q;
  end

  // READ SIDE
  logic head_rows_last_hit;
  logic read_room;
  logic pop_sure;
  logic issue_sof;
  logic issue_eof;
  logic prefetch_pop;

  assign head_rows_last_hit = (rd_index == desc_head[10:4]);
  assign issue_sof          = (rd_index == 7'd0) && desc_head[3];
  assign issue_eof          = head_rows_last_hit;

  // Reads are issued from registered occupancy only, which keeps the ready inputs out of the
  // SRAM's enable. A prefetch entry surely moves on when the FIFO is not full.
  assign pop_sure  = prefetch_nonempty && (fifo_level != 3'd4);
  assign read_room = ({1'b0, prefetch_count} + {2'b00, read_pending} - {2'b00, pop_sure}) <= 3'd1;

  if (RECEIVE) begin : g_rx_issue
    assign read_issue = (desc_count != '0) && read_room && !wr_valid;
  end else begin : g_tx_issue
    assign read_issue = (desc_count != '0) && read_room;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_row        <= 8'd0;
      rd_index      <= 7'd0;
      desc_read_ptr <= '0;
      read_pending  <= 1'b0;
    end else begin
      read_pending <= read_issue;

      if (read_issue) begin
        rd_row <= rd_row + 8'd1;

        if (issue_eof) begin
          rd_index      <= 7'd0;
          desc_read_ptr <= (desc_read_ptr == DESC_LAST) ? '0 : (desc_read_ptr + 1'b1);
        end else begin
          rd_index <= rd_index + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_sof    <= issue_sof;
      read_eof    <= issue_eof;
      read_dwords <= issue_eof ? desc_head[2:1] : 2'd0;
      read_err    <= issue_eof && desc_head[0];
    end
  end

  // QUEUE COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write_ptr <= '0;
      desc_count     <= '0;
      used_rows      <= 9'd0;
    end else begin
      if (desc_write) begin
        desc_write_ptr <= (desc_write_ptr == DESC_LAST) ? '0 : (desc_write_ptr + 1'b1);
      end

      desc_count <= desc_count + COUNT_BITS'(desc_write) - COUNT_BITS'(read_issue && issue_eof);
      used_rows  <= used_rows + 9'(write_now) - 9'(read_issue);
    end
  end

  // SRAM
  logic [127:0] sram_rdata;

  sram_sp_256x128 u_sram (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (write_now || read_issue),
    .we      (write_now),
    .addr    (read_issue ? rd_row : wr_row),
    .wdata   (wr_data),
    .rdata   (sram_rdata)
  );

  // PREFETCH
  logic [132:0] prefetch_word [2];   // data, sof, eof, dwords, err
  logic [132:0] prefetch_head;

  assign prefetch_head = prefetch_word[prefetch_read_ptr];

  // The SRAM output goes straight into these registers because its clock-to-output leaves
  // no room for logic in front of them.
  for (genvar entry = 0; entry < 2; entry++) begin : g_prefetch
    logic         prefetch_clock;
    logic [132:0] entry_q;

    clk_gate u_prefetch_gate (
      .clk     (clk),
      .en      (read_pending && (prefetch_write_ptr == 1'(entry))),
      .test_en (scan_en),
      .gclk    (prefetch_clock)
    );

    always_ff @(posedge prefetch_clock) begin
      entry_q <= {sram_rdata, read_sof, read_eof, read_dwords, read_err};
    end

    assign prefetch_word[entry] = entry_q;
  end

  assign prefetch_pop = prefetch_nonempty && fifo_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count     <= 2'd0;
      prefetch_write_ptr <= 1'b0;
      prefetch_read_ptr  <= 1'b0;
    end else begin
      prefetch_count <= prefetch_count + 2'(read_pending) - 2'(prefetch_pop);

      if (read_pending) begin
        prefetch_write_ptr <= !prefetch_write_ptr;
      end

      if (prefetch_pop) begin
        prefetch_read_ptr <= !prefetch_read_ptr;
      end
    end
  end

  // FIFO INPUT
  logic         fifo_in_valid;
  logic [132:0] fifo_in_beat;
  logic [6:0]   fifo_in_rows;

  assign fifo_in_valid = prefetch_pop || bypass_beat;
  assign fifo_in_beat  = prefetch_nonempty ? prefetch_head : {s0_data, s0_sof, s0_eof, s0_dwords, s0_err};

  // rows(L) = ceil((L + 1) / 4) = L[8:2] + 1
  assign fifo_in_rows = fifo_in_beat[13:7] + 7'd1;

  // FIFO ENTRIES BEHIND THE HEAD
  logic         head_free;
  logic         head_from_buffer;
  logic         head_load;
  logic         buffer_write;
  logic [139:0] buffer_word [3];   // beat, rows
  logic [139:0] buffer_head;
  logic [139:0] head_next;

  assign head_free        = !out_valid || out_ready;
  assign head_from_buffer = head_free && (buffer_count != 2'd0);
  assign head_load        = head_free && ((buffer_count != 2'd0) || fifo_in_valid);
  assign buffer_write     = fifo_in_valid && !(head_free && (buffer_count == 2'd0));
  assign buffer_head      = buffer_read_ptr[1] ? buffer_word[2] : buffer_word[{1'b0, buffer_read_ptr[0]}];

  // The head's input select depends on registers only. The crossbar ready reaches the head through
  // its clock gate enable alone, because it arrives late and would otherwise drive 140 selects.
  assign head_next = (buffer_count != 2'd0) ? buffer_head : {fifo_in_beat, fifo_in_rows};

  for (genvar entry = 0; entry < 3; entry++) begin : g_buffer
    logic         buffer_clock;
    logic [139:0] entry_q;

    clk_gate u_buffer_gate (
      .clk     (clk),
      .en      (buffer_write && (buffer_write_ptr == 2'(entry))),
      .test_en (scan_en),
      .gclk    (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      entry_q <= {fifo_in_beat, fifo_in_rows};
    end

    assign buffer_word[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count     <= 2'd0;
      buffer_write_ptr <= 2'd0;
      buffer_read_ptr  <= 2'd0;
    end else begin
      buffer_count <= buffer_count + 2'(buffer_write) - 2'(head_from_buffer);

      if (buffer_write) begin
        buffer_write_ptr <= (buffer_write_ptr == 2'd2) ? 2'd0 : (buffer_write_ptr + 2'd1);
      end

      if (head_from_buffer) begin
        buffer_read_ptr <= (buffer_read_ptr == 2'd2) ? 2'd0 : (buffer_read_ptr + 2'd1);
      end
    end
  end

  // HEAD AND PORT REGISTER
  logic head_clock;

  clk_gate u_head_gate (
    .clk     (clk),
    .en      (head_load || !rst_n),
    .test_en (scan_en),
    .gclk    (head_clock)
  );

  always_ff @(posedge head_clock) begin
    out_data <= head_next[139:12];
  end

  always_ff @(posedge head_clock) begin
    if (!rst_n) begin
      out_sof    <= 1'b0;
      out_eof    <= 1'b0;
      out_dwords <= 2'd0;
      out_err    <= 1'b0;
      out_rows   <= 7'd0;
    end else begin
      out_sof    <= head_next[11];
      out_eof    <= head_next[10];
      out_dwords <= head_next[9:8];
      out_err    <= head_next[7];
      out_rows   <= head_next[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= head_load;
    end
  end

  // MODE
  logic bypass_open_next;
  logic store_next;

  assign bypass_open_next = spill ? 1'b0 : (bypass_beat ? !s0_eof : bypass_open);
  assign store_next       = store_route || spill || (rate_matched && !bypass_open_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_q     <= 1'b0;
      bypass_open <= 1'b0;
      spilled     <= 1'b0;
    end else begin
      store_q     <= store_next;
      bypass_open <= bypass_open_next;
      spilled     <= store_next && !rate_matched;
    end
  end

  // INPUT SELECT AND TRANSMIT READY
  if (RECEIVE) begin : g_rx_input
    assign s0_load   = in_valid;
    assign s0_source = {in_data, in_sof, in_eof, in_dwords, in_err};
    assign in_ready  = 1'b1;
  end else begin : g_tx_input
    logic         in_take;
    logic         s0_free;
    logic         skid_load;
    logic         skid_valid;
    logic         skid_next;
    logic [132:0] skid_beat;
    logic         skid_clock;
    logic         s0_next;
    logic [2:0]   level_next;
    logic         ready_next;
    logic         ready_q;

    // The transmit side holds one more beat at the north edge, because a registered ready
    // cannot stop the beat that follows a write lost to a read.
    assign in_take   = in_valid && in_ready;
    assign s0_free   = !s0_valid || s0_leave;
    assign skid_load = in_take && (skid_valid || !s0_free);
    assign skid_next = skid_load || (skid_valid && !s0_free);
    assign s0_load   = s0_free && (skid_valid || in_take);
    assign s0_source = skid_valid ? skid_beat : {in_data, in_sof, in_eof, in_dwords, in_err};

    clk_gate u_skid_gate (
      .clk     (clk),
      .en      (skid_load),
      .test_en (scan_en),
      .gclk    (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      skid_beat <= {in_data, in_sof, in_eof, in_dwords, in_err};
    end

    assign s0_next    = s0_load || (s0_valid && !s0_leave);
    assign level_next = fifo_level + 3'(fifo_in_valid) - 3'(depart);

    // Ready leaves room for the beat that may be taken while it falls. In bypass every beat at
    // the north edge must also fit into the FIFO.
    assign ready_next = store_next ? !skid_next
                                   : ((level_next + 3'(s0_next) + 3'(skid_next)) <= 3'd3);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_valid <= 1'b0;
        ready_q    <= 1'b0;
      end else begin
        skid_valid <= skid_next;
        ready_q    <= ready_next;
      end
    end

    assign in_ready = ready_q;
  end

  // CREDIT COUNTS
  logic       arrive;
  logic [6:0] arrive_rows;
  logic       drop_start;
  logic       depart_sof_address;
  logic [6:0] frame_rows_hold;
  logic       frame_address_hold;
  logic [1:0] release_frames;
  logic [7:0] release_rows;

  // A frame counts as held from its sof beat in S0. A frame dropped later in the store stage is
  // released again, together with the frames that have left.
  assign arrive             = s0_new && s0_sof;
  assign arrive_rows        = s0_data[8:2] + 7'd1;
  assign drop_start         = beat_drop && wr_start;
  assign depart_sof_address = (out_data[31:30] == 2'b01);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_rows_hold    <= 7'd0;
      frame_address_hold <= 1'b0;
      frame_done         <= 1'b0;
      frame_done_rows    <= 7'd0;
      frame_done_address <= 1'b0;
      frame_drop         <= 1'b0;
      release_frames     <= 2'd0;
      release_rows       <= 8'd0;
      frames_held        <= 6'd0;
      rows_held          <= 9'd0;
    end else begin
      if (depart && out_sof) begin
        frame_rows_hold    <= out_rows;
        frame_address_hold <= depart_sof_address;
      end

      frame_done <= depart && out_eof;

      if (depart && out_eof) begin
        frame_done_rows    <= out_sof ? out_rows : frame_rows_hold;
        frame_done_address <= out_sof ? depart_sof_address : frame_address_hold;
      end

      frame_drop     <= drop_start;
      release_frames <= 2'(frame_done) + 2'(drop_start);
      release_rows   <= (frame_done ? {1'b0, frame_done_rows} : 8'd0)
                        + (drop_start ? {1'b0, wr_data[8:2] + 7'd1} : 8'd0);
      frames_held    <= frames_held + 6'(arrive) - 6'(release_frames);
      rows_held      <= rows_held + (arrive ? {2'b00, arrive_rows} : 9'd0) - {1'b0, release_rows};
    end
  end

endmodule
