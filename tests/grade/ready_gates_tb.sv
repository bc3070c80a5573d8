`timescale 1ns/1ps

module ready_gates_tb;

  localparam int PHASES = 36;
  localparam int PHASE_CYCLES = 400;
  localparam int DESC_DEPTH = 16;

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

  rate_match #(.RECEIVE(1'b1), .DESC_DEPTH(DESC_DEPTH)) dut (
    `RATE_MATCH_PORTS(patched)
  );

  rate_match_ref #(.RECEIVE(1'b1), .DESC_DEPTH(DESC_DEPTH)) reference_unit (
    `RATE_MATCH_PORTS(reference)
  );

  `undef RATE_MATCH_PORTS

  // GATE ENABLES
  // Index 0 is the store gate, 1 to 3 the buffer gates and 4 the head gate. Each patched enable
  // is held to the unpatched expression, worked out from the patched unit's own nets, and to the
  // enable of the same gate in the reference unit.
  localparam int GATES = 5;

  const string GATE_NAMES [GATES] = '{"store", "buffer 0", "buffer 1", "buffer 2", "head"};

  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gate_expected;
  logic [GATES-1:0] gate_reference;
  logic [GATES-1:0] gate_if_ready;
  logic [GATES-1:0] gate_if_stall;

  assign gate_enable[0] = dut.g_rx_store.u_store_gate.en;
  assign gate_enable[1] = dut.g_buffer[0].u_buffer_gate.en;
  assign gate_enable[2] = dut.g_buffer[1].u_buffer_gate.en;
  assign gate_enable[3] = dut.g_buffer[2].u_buffer_gate.en;
  assign gate_enable[4] = dut.u_head_gate.en;

  assign gate_expected[0] = dut.sram_beat;
  assign gate_expected[1] = dut.buffer_write && (dut.buffer_write_ptr == 2'd0);
  assign gate_expected[2] = dut.buffer_write && (dut.buffer_write_ptr == 2'd1);
  assign gate_expected[3] = dut.buffer_write && (dut.buffer_write_ptr == 2'd2);
  assign gate_expected[4] = dut.head_load || !dut.rst_n;

  assign gate_reference[0] = reference_unit.g_rx_store.u_store_gate.en;
  assign gate_reference[1] = reference_unit.g_buffer[0].u_buffer_gate.en;
  assign gate_reference[2] = reference_unit.g_buffer[1].u_buffer_gate.en;
  assign gate_reference[3] = reference_unit.g_buffer[2].u_buffer_gate.en;
  assign gate_reference[4] = reference_unit.u_head_gate.en;

  assign gate_if_ready = {dut.head_enable_if_ready, {3{dut.buffer_write_if_ready}}, dut.sram_beat_if_ready};
  assign gate_if_stall = {dut.head_enable_if_stall, {3{dut.buffer_write_if_stall}}, dut.sram_beat_if_stall};

  // STIMULUS
  // The phy side cannot be stalled, so a beat is taken whenever valid is up. The crossbar's
  // ready is drawn at random in some phases and in runs of its own in others, from long stalls
  // that fill the FIFO and spill the frame into the SRAM to short bursts.
  typedef enum int {READY_RANDOM, READY_RUNS} ready_mode_t;

  int valid_odds;
  int ready_odds;
  ready_mode_t ready_mode;
  int stall_min;
  int stall_max;
  int flow_min;
  int flow_max;
  int run_left;
  bit quiet;
  int rate_toggle_odds;
  int long_frame_odds;
  int beats_left;

  function automatic logic chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  function automatic int draw_frame_beats();
    if (chance(long_frame_odds)) begin
      return $urandom_range(130, 40);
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
  endtask

  // A quiet phy finishes its frame and then stays idle, so that the queue drains.
  task automatic drive();
    in_valid = quiet ? (beats_left != 0) : chance(valid_odds);
    if (in_valid) begin
      next_beat();
    end else begin
      in_data = {$urandom, $urandom, $urandom, $urandom};
      {in_sof, in_eof, in_dwords, in_err} = 5'($urandom);
    end

    if (quiet || ready_mode == READY_RANDOM) begin
      out_ready = quiet || chance(ready_odds);
    end else begin
      if (run_left == 0) begin
        out_ready = !out_ready;
        run_left = out_ready ? $urandom_range(flow_max, flow_min) : $urandom_range(stall_max, stall_min);
      end
      run_left--;
    end

    // Where the flag toggles, it also rises with a frame's first beat in S0 once bypass has
    // resumed, as it does when a connection's first beat comes with the response that starts it.
    if (chance(rate_toggle_odds)) begin
      rate_matched = !rate_matched;
    end else if (rate_toggle_odds != 0 && !rate_matched && !reference_unit.store_q
                 && reference_unit.s0_valid && reference_unit.s0_sof && chance(50)) begin
      rate_matched = 1'b1;
    end
  endtask

  // COMPARISON
  int errors = 0;
  int cycle = 0;
  logic checking = 1'b0;

  typedef enum int {AT_OUTPUT, AT_REGISTER, AT_ENABLE, KINDS} kind_t;

  int kind_errors [KINDS];

  task automatic report(kind_t kind, string name, logic [139:0] value, logic [139:0] expected);
    errors++;
    kind_errors[kind]++;
    if (kind_errors[kind] <= 5) begin
      $display("MISMATCH %s at cycle %0d: %0h, expected %0h", name, cycle, value, expected);
    end
  endtask

  `define COMPARE(kind, name, value, expected) \
    if ((value) !== (expected)) begin \
      report(kind, name, 140'(value), 140'(expected)); \
    end

  `define COMPARE_OUTPUT(field) `COMPARE(AT_OUTPUT, `"field`", patched.field, reference.field)

  // Outputs and the registers behind the gates, after the edge
  always @(negedge clk) begin
    if (checking) begin
      `COMPARE_OUTPUT(in_ready)
      `COMPARE_OUTPUT(out_valid)
      `COMPARE_OUTPUT(out_data)
      `COMPARE_OUTPUT(out_sof)
      `COMPARE_OUTPUT(out_eof)
      `COMPARE_OUTPUT(out_dwords)
      `COMPARE_OUTPUT(out_err)
      `COMPARE_OUTPUT(out_rows)
      `COMPARE_OUTPUT(spilled)
      `COMPARE_OUTPUT(frames_held)
      `COMPARE_OUTPUT(rows_held)
      `COMPARE_OUTPUT(frame_done)
      `COMPARE_OUTPUT(frame_done_rows)
      `COMPARE_OUTPUT(frame_done_address)
      `COMPARE_OUTPUT(frame_drop)
      `COMPARE(AT_REGISTER, "store_valid", dut.g_rx_store.store_valid, reference_unit.g_rx_store.store_valid)
      `COMPARE(AT_REGISTER, "store_beat", dut.g_rx_store.store_beat, reference_unit.g_rx_store.store_beat)
      `COMPARE(AT_REGISTER, "buffer 0 entry", dut.g_buffer[0].entry_q, reference_unit.g_buffer[0].entry_q)
      `COMPARE(AT_REGISTER, "buffer 1 entry", dut.g_buffer[1].entry_q, reference_unit.g_buffer[1].entry_q)
      `COMPARE(AT_REGISTER, "buffer 2 entry", dut.g_buffer[2].entry_q, reference_unit.g_buffer[2].entry_q)
      `COMPARE(AT_REGISTER, "buffer_count", dut.buffer_count, reference_unit.buffer_count)
      `COMPARE(AT_REGISTER, "buffer_write_ptr", dut.buffer_write_ptr, reference_unit.buffer_write_ptr)
      `COMPARE(AT_REGISTER, "buffer_read_ptr", dut.buffer_read_ptr, reference_unit.buffer_read_ptr)
    end
  end

  // Enables at the edge, where they still hold the values of the cycle that ends
  always @(posedge clk) begin
    if (checking) begin
      for (int gate = 0; gate < GATES; gate++) begin
        `COMPARE(AT_ENABLE, {GATE_NAMES[gate], " gate enable"}, gate_enable[gate], gate_expected[gate])
        `COMPARE(AT_ENABLE, {GATE_NAMES[gate], " gate enable against the reference"}, gate_enable[gate],
                 gate_reference[gate])
      end
    end
  end

  `undef COMPARE_OUTPUT
  `undef COMPARE

  // COVERAGE OF THE GATE SELECTS
  // Four bins a gate (ready high or low, enable 1 or 0), out of reset. "Select decides" counts
  // cycles where the enables worked out for ready high and for ready low differ.
  int gate_hits [GATES][2][2];

  typedef enum int {
    STORE_DECIDES_HIGH, STORE_DECIDES_LOW, BUFFER_DECIDES_HIGH, BUFFER_DECIDES_LOW,
    HEAD_DECIDES_HIGH, HEAD_DECIDES_LOW, HEAD_RESET_HIGH, HEAD_RESET_LOW,
    FIFO_FULL_STALLED, SPILL, STORE_ENTERED, STORE_AS_FLAG_RISES, PREFETCH_TO_FIFO, BYPASS_RESUMED,
    LONG_STALL, BINS
  } bin_t;

  const string BIN_NAMES [BINS] = '{
    "store select decides, ready high", "store select decides, ready low",
    "buffer select decides, ready high", "buffer select decides, ready low",
    "head select decides, ready high", "head select decides, ready low",
    "head enable in reset, ready high", "head enable in reset, ready low",
    "FIFO full and stalled", "spill", "store entered", "store as the flag rises",
    "prefetch to FIFO", "bypass resumed", "stall of 20 cycles"
  };

  int hits [BINS];
  int stall_length = 0;

  always @(posedge clk) begin
    if (checking && !rst_n) begin
      hits[out_ready ? HEAD_RESET_HIGH : HEAD_RESET_LOW] += int'(gate_enable[4]);
    end
    if (checking && rst_n) begin
      for (int gate = 0; gate < GATES; gate++) begin
        gate_hits[gate][out_ready][gate_enable[gate]]++;
      end
      hits[out_ready ? STORE_DECIDES_HIGH : STORE_DECIDES_LOW] += int'(gate_if_ready[0] != gate_if_stall[0]);
      hits[out_ready ? BUFFER_DECIDES_HIGH : BUFFER_DECIDES_LOW] += int'(gate_if_ready[1] != gate_if_stall[1]);
      hits[out_ready ? HEAD_DECIDES_HIGH : HEAD_DECIDES_LOW] += int'(gate_if_ready[4] != gate_if_stall[4]);
      hits[FIFO_FULL_STALLED] += int'(dut.fifo_level == 3'd4 && !out_ready);
      hits[SPILL] += int'(dut.spill);
      hits[STORE_ENTERED] += int'(dut.store_next && !dut.store_q);
      hits[STORE_AS_FLAG_RISES] += int'(dut.s0_valid && dut.store_route && !dut.store_q);
      hits[PREFETCH_TO_FIFO] += int'(dut.prefetch_pop);
      hits[BYPASS_RESUMED] += int'(dut.resume);
      stall_length = out_ready ? 0 : stall_length + 1;
      hits[LONG_STALL] += int'(stall_length == 20);
    end
  end

  // RUN
  int seed = 11;
  int missing = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    valid_odds = 50;
    ready_odds = 50;
    ready_mode = READY_RANDOM;
    run_left = 0;
    quiet = 1'b0;
    rate_toggle_odds = 0;
    long_frame_odds = 0;
    rate_matched = 1'b0;
    out_ready = 1'b1;
    beats_left = 0;
    drive();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    for (int phase = 0; phase < PHASES; phase++) begin
      valid_odds = (phase % 4 == 0) ? 100 : ((phase % 4 == 1) ? 40 : ((phase % 4 == 2) ? 85 : 60));
      long_frame_odds = (phase % 5 == 3) ? 30 : 3;
      case (phase % 6)
        0: begin ready_mode = READY_RUNS; stall_min = 20; stall_max = 200; flow_min = 5; flow_max = 60; end
        1: begin ready_mode = READY_RANDOM; ready_odds = 100; end
        2: begin ready_mode = READY_RUNS; stall_min = 1; stall_max = 5; flow_min = 1; flow_max = 8; end
        3: begin ready_mode = READY_RANDOM; ready_odds = 30; end
        4: begin ready_mode = READY_RANDOM; ready_odds = 90; end
        default: begin ready_mode = READY_RUNS; stall_min = 3; stall_max = 12; flow_min = 10; flow_max = 40; end
      endcase
      case ((phase / 6) % 3)
        0: begin rate_toggle_odds = 0; rate_matched = 1'b0; end
        1: begin rate_toggle_odds = 0; rate_matched = 1'b1; end
        default: rate_toggle_odds = 1;
      endcase
      run_left = 0;
      for (int step = 0; step < PHASE_CYCLES; step++) begin
        // Without rate matching the phy pauses now and then at the end of a frame, with the
        // crossbar ready, so that the queue drains and bypass resumes. Where the flag toggles,
        // the phy also pauses after each fall until bypass has resumed.
        quiet = !rate_matched
                && (step % 200 >= 100 || (rate_toggle_odds != 0 && reference_unit.store_q));
        @(negedge clk);
        cycle++;
        drive();
        // A synchronous reset of two cycles ends every fourth phase, with ready low and then high
        rst_n = !(phase % 4 == 3 && step >= PHASE_CYCLES - 2);
        if (!rst_n) begin
          out_ready = (step == PHASE_CYCLES - 1);
          beats_left = 0;
        end
      end
    end

    @(negedge clk);
    for (int gate = 0; gate < GATES; gate++) begin
      for (int ready = 1; ready >= 0; ready--) begin
        for (int enable = 1; enable >= 0; enable--) begin
          $display("COVER %-34s %0d", $sformatf("%s, ready %s, enable %0d", GATE_NAMES[gate],
                   ready ? "high" : "low", enable), gate_hits[gate][ready][enable]);
          missing += int'(gate_hits[gate][ready][enable] == 0);
        end
      end
    end
    for (int bin = 0; bin < BINS; bin++) begin
      $display("COVER %-34s %0d", BIN_NAMES[bin], hits[bin]);
      missing += int'(hits[bin] == 0);
    end
    $display("COMPARED %0d cycles, %0d mismatches (outputs %0d, registers %0d, enables %0d), %0d bins not covered",
             cycle, errors, kind_errors[AT_OUTPUT], kind_errors[AT_REGISTER], kind_errors[AT_ENABLE], missing);
    if (errors != 0 || missing != 0) begin
      $error("READY GATES FAIL");
    end else begin
      $display("READY GATES PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PHASES * PHASE_CYCLES * 2 + 100);
    $error("READY GATES FAIL: watchdog");
    $finish;
  end

endmodule
