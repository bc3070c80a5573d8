`timescale 1ns/1ps

module ready_select_tb;

  localparam int PHASES = 36;
  localparam int PHASE_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // INPUTS
  logic         rate_matched;
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_sof;
  logic         in_eof;
  logic [1:0]   in_dwords;
  logic         in_err;
  logic         out_ready;

  // OUTPUTS OF BOTH UNITS
  typedef struct packed {
    logic         in_ready;
    logic         out_valid;
    logic [127:0] out_data;
    logic         out_sof;
    logic         out_eof;
    logic [1:0]   out_dwords;
    logic         out_err;
    logic [6:0]   out_rows;
    logic         spilled;
    logic [5:0]   frames_held;
    logic [8:0]   rows_held;
    logic         frame_done;
    logic [6:0]   frame_done_rows;
    logic         frame_done_address;
    logic         frame_drop;
  } outputs_t;

  outputs_t patched;
  outputs_t reference;

  `define RATE_MATCH_PORTS(out) \
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .rate_matched (rate_matched), \
    .in_valid (in_valid), .in_data (in_data), .in_sof (in_sof), .in_eof (in_eof), \
    .in_dwords (in_dwords), .in_err (in_err), .in_ready (out.in_ready), \
    .out_valid (out.out_valid), .out_data (out.out_data), .out_sof (out.out_sof), \
    .out_eof (out.out_eof), .out_dwords (out.out_dwords), .out_err (out.out_err), \
    .out_rows (out.out_rows), .out_ready (out_ready), .spilled (out.spilled), \
    .frames_held (out.frames_held), .rows_held (out.rows_held), .frame_done (out.frame_done), \
    .frame_done_rows (out.frame_done_rows), .frame_done_address (out.frame_done_address), \
    .frame_drop (out.frame_drop)

  rate_match #(.RECEIVE(1'b0)) dut (
    `RATE_MATCH_PORTS(patched)
  );

  rate_match_ref #(.RECEIVE(1'b0)) reference_unit (
    `RATE_MATCH_PORTS(reference)
  );

  `undef RATE_MATCH_PORTS

  // GATE ENABLES
  // The buffer and head gates select their enables by out_ready on transmit too. Index 0 to 2
  // are the buffer gates and 3 the head gate.
  localparam int GATES = 4;

  const string GATE_NAMES [GATES] = '{"buffer 0", "buffer 1", "buffer 2", "head"};

  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gate_expected;
  logic [GATES-1:0] gate_reference;

  assign gate_enable[0] = dut.g_buffer[0].u_buffer_gate.en;
  assign gate_enable[1] = dut.g_buffer[1].u_buffer_gate.en;
  assign gate_enable[2] = dut.g_buffer[2].u_buffer_gate.en;
  assign gate_enable[3] = dut.u_head_gate.en;

  assign gate_expected[0] = dut.buffer_write && (dut.buffer_write_ptr == 2'd0);
  assign gate_expected[1] = dut.buffer_write && (dut.buffer_write_ptr == 2'd1);
  assign gate_expected[2] = dut.buffer_write && (dut.buffer_write_ptr == 2'd2);
  assign gate_expected[3] = dut.head_load || !dut.rst_n;

  assign gate_reference[0] = reference_unit.g_buffer[0].u_buffer_gate.en;
  assign gate_reference[1] = reference_unit.g_buffer[1].u_buffer_gate.en;
  assign gate_reference[2] = reference_unit.g_buffer[2].u_buffer_gate.en;
  assign gate_reference[3] = reference_unit.u_head_gate.en;

  // STIMULUS
  // Each phase draws its own odds for the crossbar's valid, the phy side's ready and the
  // connection's rate matching, so that some phases fill the skid, S0, the FIFO and the SRAM
  // and others drain them or move between store and bypass.
  int valid_odds;
  int drain_odds;
  int phase_drain_odds;
  bit quiet;
  int rate_toggle_odds;
  int long_frame_odds;
  int beats_left;
  bit beat_held;
  bit beat_taken;

  function automatic logic chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  function automatic int draw_frame_beats();
    if (chance(long_frame_odds)) begin
      return $urandom_range(130, 60);
    end
    return chance(70) ? $urandom_range(4, 1) : $urandom_range(20, 5);
  endfunction

  // The start beat carries the frame length in dwords, less one, in its low bits.
  task automatic next_beat();
    int beats;
    in_data = {$urandom, $urandom, $urandom, $urandom};
    in_sof = (beats_left == 0);
    if (in_sof) begin
      beats = draw_frame_beats();
      beats_left = beats;
      in_data[8:0] = {7'(beats - 1), 2'($urandom)};
    end
    beats_left--;
    in_eof = (beats_left == 0);
    in_dwords = in_eof ? 2'($urandom) : 2'd0;
    in_err = in_eof && chance(5);
    beat_held = 1'b1;
  endtask

  // A beat stays at the port until it is taken, whether or not valid is up.
  task automatic drive(bit taken);
    if (taken || !beat_held) begin
      next_beat();
    end
    in_valid = quiet ? !in_sof : chance(valid_odds);
    out_ready = chance(drain_odds);

    // Where the flag toggles, it also rises with a frame's first beat in S0 once bypass has
    // resumed, as it does when a connection's first beat comes with the response that starts it.
    if (chance(rate_toggle_odds)) begin
      rate_matched = !rate_matched;
    end else if (rate_toggle_odds != 0 && !rate_matched && !reference_unit.store_q
                 && reference_unit.s0_valid && reference_unit.s0_sof && chance(50)) begin
      rate_matched = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    beat_taken = in_valid && reference.in_ready && rst_n;
  end

  // COMPARISON
  int errors = 0;
  int cycle = 0;
  logic checking = 1'b0;

  `define COMPARE(field) \
    if (patched.field !== reference.field) begin \
      errors++; \
      if (errors <= 10) begin \
        $display("MISMATCH %s at cycle %0d: %h, expected %h", `"field`", cycle, patched.field, \
                 reference.field); \
      end \
    end

  `define COMPARE_UNIT(name) \
    if (dut.name !== reference_unit.name) begin \
      errors++; \
      if (errors <= 10) begin \
        $display("MISMATCH %s at cycle %0d: %h, expected %h", `"name`", cycle, dut.name, \
                 reference_unit.name); \
      end \
    end

  always @(negedge clk) begin
    if (checking) begin
      `COMPARE(in_ready)
      `COMPARE(out_valid)
      `COMPARE(out_data)
      `COMPARE(out_sof)
      `COMPARE(out_eof)
      `COMPARE(out_dwords)
      `COMPARE(out_err)
      `COMPARE(out_rows)
      `COMPARE(spilled)
      `COMPARE(frames_held)
      `COMPARE(rows_held)
      `COMPARE(frame_done)
      `COMPARE(frame_done_rows)
      `COMPARE(frame_done_address)
      `COMPARE(frame_drop)
      `COMPARE_UNIT(g_buffer[0].entry_q)
      `COMPARE_UNIT(g_buffer[1].entry_q)
      `COMPARE_UNIT(g_buffer[2].entry_q)
      `COMPARE_UNIT(buffer_count)
      `COMPARE_UNIT(buffer_write_ptr)
      `COMPARE_UNIT(buffer_read_ptr)
    end
  end

  // Enables at the edge, where they still hold the values of the cycle that ends
  always @(posedge clk) begin
    if (checking) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_enable[gate] !== gate_expected[gate] || gate_enable[gate] !== gate_reference[gate]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH %s gate enable at cycle %0d: %b, expected %b (reference unit %b)",
                     GATE_NAMES[gate], cycle, gate_enable[gate], gate_expected[gate], gate_reference[gate]);
          end
        end
      end
    end
  end

  `undef COMPARE_UNIT
  `undef COMPARE

  // COVERAGE OF THE READY SELECT
  // Sampled at the edge, where the patched unit's terms still hold the values of the cycle
  // that ends.
  typedef enum int {
    TAKE_READY_0, TAKE_READY_1, IDLE_READY_0, IDLE_READY_1,
    TAKE_SKID_0, TAKE_SKID_1, IDLE_SKID_0, IDLE_SKID_1, IDLE_S0_0, IDLE_S0_1,
    TAKE_STORE, TAKE_BYPASS, IDLE_STORE, IDLE_BYPASS,
    TAKE_SELECT_DECIDES, IDLE_SELECT_DECIDES, BYPASS_LEVEL_LIMIT,
    VALID_READY_HIGH, VALID_READY_LOW, SKID_LOAD, SKID_AND_S0_FULL,
    STORE_ENTERED, STORE_AS_FLAG_RISES, BYPASS_RESUMED, SRAM_WRITE_LOST, BINS
  } bin_t;

  const string BIN_NAMES [BINS] = '{
    "take ready_take 0", "take ready_take 1", "idle ready_idle 0", "idle ready_idle 1",
    "take skid_next_take 0", "take skid_next_take 1", "idle skid_next_idle 0",
    "idle skid_next_idle 1", "idle s0_next_idle 0", "idle s0_next_idle 1",
    "take store_next 1", "take store_next 0", "idle store_next 1", "idle store_next 0",
    "take select decides", "idle select decides", "bypass level at 3",
    "valid with ready high", "valid with ready low", "skid load", "skid and S0 full",
    "store entered", "store as the flag rises", "bypass resumed", "SRAM write lost"
  };

  int hits [BINS];
  int gate_hits [GATES][2][2];

  always @(posedge clk) begin
    if (checking && rst_n) begin
      for (int gate = 0; gate < GATES; gate++) begin
        gate_hits[gate][out_ready][gate_enable[gate]]++;
      end
      if (dut.g_tx_input.in_take) begin
        hits[dut.g_tx_input.ready_take ? TAKE_READY_1 : TAKE_READY_0]++;
        hits[dut.g_tx_input.skid_next_take ? TAKE_SKID_1 : TAKE_SKID_0]++;
        hits[dut.store_next ? TAKE_STORE : TAKE_BYPASS]++;
        hits[TAKE_SELECT_DECIDES] += int'(dut.g_tx_input.ready_take != dut.g_tx_input.ready_idle);
      end else begin
        hits[dut.g_tx_input.ready_idle ? IDLE_READY_1 : IDLE_READY_0]++;
        hits[dut.g_tx_input.skid_next_idle ? IDLE_SKID_1 : IDLE_SKID_0]++;
        hits[dut.g_tx_input.s0_next_idle ? IDLE_S0_1 : IDLE_S0_0]++;
        hits[dut.store_next ? IDLE_STORE : IDLE_BYPASS]++;
        hits[IDLE_SELECT_DECIDES] += int'(dut.g_tx_input.ready_take != dut.g_tx_input.ready_idle);
      end
      hits[BYPASS_LEVEL_LIMIT] += int'(!dut.store_next && dut.g_tx_input.level_next == 3'd3);
      hits[VALID_READY_HIGH] += int'(in_valid && dut.in_ready);
      hits[VALID_READY_LOW] += int'(in_valid && !dut.in_ready);
      hits[SKID_LOAD] += int'(dut.g_tx_input.skid_load);
      hits[SKID_AND_S0_FULL] += int'(dut.g_tx_input.skid_valid && dut.s0_valid);
      hits[STORE_ENTERED] += int'(dut.store_next && !dut.store_q);
      hits[STORE_AS_FLAG_RISES] += int'(dut.s0_valid && dut.store_route && !dut.store_q);
      hits[BYPASS_RESUMED] += int'(dut.resume);
      hits[SRAM_WRITE_LOST] += int'(dut.write_want && !dut.write_now);
    end
  end

  // RUN
  int seed = 11;
  int missing = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    valid_odds = 50;
    drain_odds = 50;
    rate_toggle_odds = 0;
    long_frame_odds = 0;
    rate_matched = 1'b0;
    beats_left = 0;
    beat_held = 1'b0;
    drive(1'b0);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    for (int phase = 0; phase < PHASES; phase++) begin
      valid_odds = (phase % 4 == 0) ? 100 : ((phase % 4 == 1) ? 20 : ((phase % 4 == 2) ? 85 : 50));
      phase_drain_odds = (phase % 6 == 0) ? 3 : ((phase % 6 == 1) ? 100 : ((phase % 6 == 2) ? 60
                         : ((phase % 6 == 3) ? 30 : ((phase % 6 == 4) ? 90 : 10))));
      long_frame_odds = (phase % 5 == 3) ? 30 : 2;
      case (phase % 3)
        0: begin rate_toggle_odds = 0; rate_matched = 1'b0; end
        1: begin rate_toggle_odds = 0; rate_matched = 1'b1; end
        default: rate_toggle_odds = 2;
      endcase
      for (int step = 0; step < PHASE_CYCLES; step++) begin
        // Without rate matching the crossbar pauses now and then after the end of a frame, so
        // that the queue drains and bypass resumes.
        quiet = (!rate_matched && step % 200 < 80);
        drain_odds = quiet ? 100 : phase_drain_odds;
        @(negedge clk);
        cycle++;
        drive(beat_taken);
        // A synchronous reset ends every fourth phase, with the unit holding beats
        rst_n = !(phase % 4 == 3 && step >= PHASE_CYCLES - 2);
        if (!rst_n) begin
          beats_left = 0;
          beat_held = 1'b0;
        end
      end
    end

    @(negedge clk);
    for (int gate = 0; gate < GATES; gate++) begin
      for (int ready = 1; ready >= 0; ready--) begin
        for (int enable = 1; enable >= 0; enable--) begin
          $display("COVER %-32s %0d", $sformatf("%s, ready %s, enable %0d", GATE_NAMES[gate],
                   ready ? "high" : "low", enable), gate_hits[gate][ready][enable]);
          missing += int'(gate_hits[gate][ready][enable] == 0);
        end
      end
    end
    for (int bin = 0; bin < BINS; bin++) begin
      $display("COVER %-32s %0d", BIN_NAMES[bin], hits[bin]);
      if (hits[bin] == 0) begin
        missing++;
      end
    end
    $display("COMPARED %0d cycles, %0d mismatches, %0d bins not covered", cycle, errors, missing);
    if (errors != 0 || missing != 0) begin
      $error("READY SELECT FAIL");
    end else begin
      $display("READY SELECT PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PHASES * PHASE_CYCLES * 2 + 100);
    $error("READY SELECT FAIL: watchdog");
    $finish;
  end

endmodule
