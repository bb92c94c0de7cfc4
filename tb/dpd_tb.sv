`timescale 1ns / 1ps

module dpd_tb;

  // CONSTANTS
  localparam int LATENCY = 169;
  localparam int BLOCK_CYCLES = 32;
  localparam int BLOCK_SAMPLES = 24;
  localparam int RESET_DELAY = 3;
  localparam int STIM_DEPTH = 1 << 18;
  localparam int EVENT_DEPTH = 1 << 17;
  localparam int BLOCK_DEPTH = 1 << 14;
  localparam int FLIGHT_DEPTH = 1024;
  localparam int HISTORY_DEPTH = STIM_DEPTH + 4 * LATENCY + 256;
  localparam int MISMATCH_LIMIT = 20;
  localparam logic [95:0] DAC_END = {96{1'b1}};
  localparam logic [63:0] CFG_END = {64{1'b1}};
  localparam int KEY_COUNT = 1 << 13;

  // DUT PORTS
  logic        core_clk;
  logic        rst_n;
  logic        blk_strobe;
  logic [1:0]  inst_id;
  logic        smp_valid;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        cfg_in_valid;
  logic        cfg_in_sop;
  logic [15:0] cfg_in_data;
  logic        cfg_out_valid;
  logic        cfg_out_sop;
  logic [15:0] cfg_out_data;
  logic        dac_valid;
  logic [11:0] dac_i;
  logic [11:0] dac_q;
  logic        fb_valid;
  logic [11:0] fb_i;
  logic [11:0] fb_q;

  dpd dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .blk_strobe    (blk_strobe),
    .inst_id       (inst_id),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_sop    (cfg_in_sop),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_sop   (cfg_out_sop),
    .cfg_out_data  (cfg_out_data),
    .dac_valid     (dac_valid),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .fb_valid      (fb_valid),
    .fb_i          (fb_i),
    .fb_q          (fb_q)
  );

  function automatic real period_from_plusargs();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.0;
    end
    return period;
  endfunction

  // CLOCK
  // Rising edge e comes at (e + 0.5) periods, and the inputs of edge e change at e periods.
  initial begin
    real half_period;
    half_period = period_from_plusargs() / 2.0;
    core_clk = 1'b0;
    forever begin
      #(half_period);
      core_clk = 1'b1;
      #(half_period);
      core_clk = 1'b0;
    end
  end

  // VECTORS
  logic [31:0] params [0:7];
  logic [79:0] stim [0:STIM_DEPTH-1];
  logic [95:0] dac_events [0:EVENT_DEPTH-1];
  logic [63:0] cfg_events [0:EVENT_DEPTH-1];

  string test_name;
  int    stim_edges;
  int    first_checked_edge;
  bit    carries_samples;
  bit    measures_throughput;
  int    dac_event_count;
  int    cfg_event_count;
  int    dac_event_index;
  int    cfg_event_index;
  int    edge_limit;
  logic [79:0] idle_word;

  // RESULTS
  int case_index;
  int run_failures;
  int run_latency_count;
  int run_latency_largest;
  int mismatches;
  int vector_errors;
  bit case_closed;
  int dac_matched;
  int cfg_matched;
  int outputs_seen;
  int chain_words_seen;
  int latency_count;
  int latency_largest;
  int latency_smallest;
  bit run_done;
  bit finishing;
  bit stopping;

  // INDEPENDENT MODEL STATE
  bit       tracking;
  int       judged_from;
  logic [2:0] reset_port_history;
  bit       internal_reset_before;
  bit       timebase_running;
  int       phase;
  int       accepted_samples;
  int       overflow_samples;
  int       discarded_samples;
  int       lost_samples;
  int       realignments;
  int       flight_arrival [0:FLIGHT_DEPTH-1];
  int       flight_head;
  int       flight_count;
  bit       block_open;
  int       block_start;
  int       block_accepted;
  int       block_count;
  int       block_boundary [0:BLOCK_DEPTH-1];
  int       block_samples [0:BLOCK_DEPTH-1];
  bit       block_whole [0:BLOCK_DEPTH-1];
  bit       dac_history [0:HISTORY_DEPTH-1];
  bit       chain_expect_known;
  bit       chain_expect_valid;
  bit       chain_expect_sop;
  logic [15:0] chain_expect_data;
  logic [15:0] chain_expect_mask;
  int       chain_source_edge;
  bit       packet_open;
  int       packet_length;
  int       packet_position;
  bit       read_answered;

  // RAM WRITES AFTER A RESET
  // Probes bound to the training engine's RAM macros count their writes, in builds that add the bind file,
  // and +ram_probes=1 says so. No write may follow edge a + 3 of a reset until the next arm. The reset that
  // starts the simulation acts on an unknown state and bars nothing.
  int       ram_probes;
  bit       first_reset_seen;
  bit       first_reset_over;
  bit       writes_barred;
  bit       writes_barred_next;
  int       barring_reset;
  int       capture_writes_seen;
  int       result_writes_seen;
  int       capture_writes;
  int       result_writes;

  // WORDS NOT GIVEN
  logic [15:0] remembered_word [0:KEY_COUNT-1];
  int          remembered_edge [0:KEY_COUNT-1];

  function automatic bit remembers(input logic [63:0] cfg_event);
    return cfg_event[17];
  endfunction

  function automatic bit repeats(input logic [63:0] cfg_event);
    return cfg_event[18];
  endfunction

  function automatic int word_key(input logic [63:0] cfg_event);
    return int'(cfg_event[31:19]);
  endfunction

  // The word that a line expects. A word not given is taken as seen and stored under its key.
  task automatic expected_chain_word(input int edge_index, input logic [63:0] cfg_event, output logic [15:0] data,
                                     output string shown);
    data = cfg_event[15:0];
    shown = $sformatf("%h", data);
    if (remembers(cfg_event)) begin
      if ($isunknown(cfg_out_data)) begin
        report_mismatch(edge_index, $sformatf("cfg_out: a word not given must be known, got data=%h", cfg_out_data));
      end
      data = cfg_out_data;
      shown = $sformatf("(not given, remembered under key %0d)", word_key(cfg_event));
      remembered_word[word_key(cfg_event)] = cfg_out_data;
      remembered_edge[word_key(cfg_event)] = edge_index;
    end else if (repeats(cfg_event)) begin
      data = remembered_word[word_key(cfg_event)];
      shown = $sformatf("%h (the word under key %0d, read at edge %0d)", data, word_key(cfg_event),
                        remembered_edge[word_key(cfg_event)]);
    end
  endtask

  // A key is remembered once, by a line before every line that compares with it
  task automatic check_word_keys();
    bit known [0:KEY_COUNT-1];

    for (int i = 0; i < cfg_event_count; i++) begin
      if (remembers(cfg_events[i]) && repeats(cfg_events[i])) begin
        vector_error($sformatf("cfg.hex line %0d has both bits 17 and 18 set", i));
      end else if (remembers(cfg_events[i])) begin
        if (known[word_key(cfg_events[i])]) begin
          vector_error($sformatf("cfg.hex line %0d remembers key %0d again", i, word_key(cfg_events[i])));
        end
        known[word_key(cfg_events[i])] = 1'b1;
      end else if (repeats(cfg_events[i])) begin
        if (!known[word_key(cfg_events[i])]) begin
          vector_error($sformatf("cfg.hex line %0d compares with key %0d, which no line before it remembers",
                                 i, word_key(cfg_events[i])));
        end
      end else if (cfg_events[i][31:19] != 0) begin
        vector_error($sformatf("cfg.hex line %0d has a key in bits 31:19 but neither bit 17 nor 18 set", i));
      end
      if ((remembers(cfg_events[i]) || repeats(cfg_events[i])) && cfg_events[i][15:0] != 0) begin
        vector_error($sformatf("cfg.hex line %0d gives data for a word that it marks as not given", i));
      end
    end
  endtask

  // REPORTING
  // A run may hold several cases, each with its own summary, and ends with one verdict over them all. The
  // caller goes on after the verdict until $finish takes effect, so every line printed later checks run_done.
  // No task waits for time or calls itself through others, since Verilator keeps such a task as a member
  // function, and sign-off's split build of the bench failed to declare one.
  task automatic close_case();
    string writes_shown;

    if (case_closed) begin
      return;
    end
    case_closed = 1'b1;
    if (vector_errors == 0 && carries_samples && latency_count == 0) begin
      report_mismatch(-1, "latency: the run carries samples but no sample left the macro");
    end
    if (vector_errors == 0 && measures_throughput) begin
      report_throughput();
    end
    if (latency_count == 0) begin
      latency_smallest = 0;
    end
    if (ram_probes == 0) begin
      writes_shown = "unprobed";
    end else begin
      writes_shown = $sformatf("%0d/%0d", capture_writes, result_writes);
    end
    if (vector_errors == 0 && latency_count > 0) begin
      run_latency_count += latency_count;
      if (latency_largest > run_latency_largest) begin
        run_latency_largest = latency_largest;
      end
    end
    $display("SUMMARY test=%0s edges=%0d accepted=%0d overflowed=%0d discarded=%0d realignments=%0d dac_outputs=%0d latency=%0d..%0d dac_vectors=%0d/%0d chain_words=%0d cfg_vectors=%0d/%0d ram_writes=%0s mismatches=%0d",
             test_name, stim_edges, accepted_samples, overflow_samples, discarded_samples, realignments,
             outputs_seen, latency_smallest, latency_largest, dac_matched, dac_event_count, chain_words_seen,
             cfg_matched, cfg_event_count, writes_shown, mismatches + vector_errors);
  endtask

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    close_case();
    if (run_latency_count > 0) begin
      $display("FIGURE latency_cycles %0d", run_latency_largest);
    end
    run_done = 1'b1;
    if (run_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic report_mismatch(input int edge_index, input string message);
    if (run_done || stopping) begin
      return;
    end
    mismatches++;
    run_failures++;
    if (edge_index >= 0) begin
      $display("MISMATCH edge %0d: %0s", edge_index, message);
    end else begin
      $display("MISMATCH %0s", message);
    end
    if (mismatches == MISMATCH_LIMIT) begin
      $display("stopping after %0d mismatches", MISMATCH_LIMIT);
      stopping = 1'b1;
    end
  endtask

  task automatic setup_failure(input string message);
    if (run_done) begin
      return;
    end
    $display("ERROR %0s", message);
    vector_errors++;
    run_failures++;
    finish_run();
  endtask

  task automatic vector_error(input string message);
    if (run_done) begin
      return;
    end
    if (vector_errors < MISMATCH_LIMIT) begin
      $display("ERROR vector file: %0s", message);
    end
    vector_errors++;
    run_failures++;
  endtask

  // VECTOR LOADING
  task automatic read_hex_file(input string name, output string path);
    int handle;
    path = $sformatf("tests/cases/%0s/%0s", test_name, name);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      setup_failure($sformatf("cannot open %0s", path));
      return;
    end
    $fclose(handle);
  endtask

  task automatic load_vectors();
    string path;
    int    last_edge;

    for (int i = 0; i < 8; i++) begin
      params[i] = '1;
    end
    // A line that the file does not reach keeps ones outside the fields
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = '1;
    end
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      dac_events[i] = '0;
      cfg_events[i] = '0;
    end

    read_hex_file("params.hex", path);
    if (run_done) begin
      return;
    end
    $readmemh(path, params);
    read_hex_file("stim.hex", path);
    if (run_done) begin
      return;
    end
    $readmemh(path, stim);
    read_hex_file("dac.hex", path);
    if (run_done) begin
      return;
    end
    $readmemh(path, dac_events);
    read_hex_file("cfg.hex", path);
    if (run_done) begin
      return;
    end
    $readmemh(path, cfg_events);

    // Parameters
    for (int i = 0; i < 5; i++) begin
      if (params[i] === '1 || $isunknown(params[i])) begin
        setup_failure($sformatf("params.hex has no line %0d", i));
      end
    end
    stim_edges = params[0];
    first_checked_edge = params[1];
    carries_samples = params[3][0];
    measures_throughput = params[4][0];
    if (stim_edges < 1 || stim_edges > STIM_DEPTH) begin
      setup_failure($sformatf("params.hex gives %0d edges, the bench holds 1 to %0d", stim_edges, STIM_DEPTH));
    end
    if (params[2] != LATENCY) begin
      setup_failure($sformatf("params.hex gives L = %0d, the specification gives %0d", params[2], LATENCY));
    end
    if (params[3] > 1 || params[4] > 1) begin
      setup_failure("params.hex lines 3 and 4 must be 0 or 1");
    end

    // Stimulus
    for (int e = 0; e < stim_edges; e++) begin
      if ($isunknown(stim[e]) || stim[e][79:75] != 0 || stim[e][1:0] != 0) begin
        setup_failure($sformatf("stim.hex line %0d is missing or has bits outside the fields", e));
      end
    end

    // Expected DAC outputs
    dac_event_count = -1;
    for (int i = 0; i < EVENT_DEPTH && dac_event_count < 0; i++) begin
      if (dac_events[i] === DAC_END) begin
        dac_event_count = i;
      end
    end
    if (dac_event_count < 0) begin
      setup_failure("dac.hex has no end line");
    end
    last_edge = -1;
    for (int i = 0; i < dac_event_count; i++) begin
      if (dac_events[i][31:24] != 0) begin
        vector_error($sformatf("dac.hex line %0d has bits 31:24 set", i));
      end
      if (dac_events[i][95:64] - dac_events[i][63:32] != LATENCY) begin
        vector_error($sformatf("dac.hex line %0d: output edge %0d, source edge %0d, not %0d apart",
                               i, dac_events[i][95:64], dac_events[i][63:32], LATENCY));
      end
      if (int'(dac_events[i][95:64]) <= last_edge) begin
        vector_error($sformatf("dac.hex line %0d: edge %0d is not after the line before", i, dac_events[i][95:64]));
      end
      if (int'(dac_events[i][95:64]) < first_checked_edge) begin
        vector_error($sformatf("dac.hex line %0d: edge %0d is before the first checked edge %0d",
                               i, dac_events[i][95:64], first_checked_edge));
      end
      last_edge = dac_events[i][95:64];
    end
    edge_limit = last_edge;

    // Expected chain words
    cfg_event_count = -1;
    for (int i = 0; i < EVENT_DEPTH && cfg_event_count < 0; i++) begin
      if (cfg_events[i] === CFG_END) begin
        cfg_event_count = i;
      end
    end
    if (cfg_event_count < 0) begin
      setup_failure("cfg.hex has no end line");
    end
    // Bits 31:17 are zero for a word that the model gives. Bit 17 marks a word that it does not give, which
    // the bench remembers under the key in bits 31:19. Bit 18 marks a word that must equal the one remembered
    // under that key. Bits 15:0 are zero in both.
    check_word_keys();
    last_edge = -1;
    for (int i = 0; i < cfg_event_count; i++) begin
      if (int'(cfg_events[i][63:32]) <= last_edge) begin
        vector_error($sformatf("cfg.hex line %0d: edge %0d is not after the line before", i, cfg_events[i][63:32]));
      end
      if (int'(cfg_events[i][63:32]) < first_checked_edge) begin
        vector_error($sformatf("cfg.hex line %0d: edge %0d is before the first checked edge %0d",
                               i, cfg_events[i][63:32], first_checked_edge));
      end
      last_edge = cfg_events[i][63:32];
    end
    if (last_edge > edge_limit) begin
      edge_limit = last_edge;
    end
    if (stim_edges > edge_limit) begin
      edge_limit = stim_edges;
    end
    edge_limit = edge_limit + 3 * LATENCY + 64;

    // Inputs after the last stimulus edge: no transfers, reset held as last given
    idle_word = '0;
    idle_word[74] = stim[stim_edges - 1][74];
    idle_word[73] = stim[stim_edges - 1][73];
    idle_word[71:70] = stim[stim_edges - 1][71:70];

    if (vector_errors > 0) begin
      finish_run();
    end
  endtask

  // INPUT DRIVE
  task automatic drive(input logic [79:0] word);
    scan_en      = word[74];
    rst_n        = word[73];
    blk_strobe   = word[72];
    inst_id      = word[71:70];
    smp_valid    = word[69];
    smp_i        = word[68:57];
    smp_q        = word[56:45];
    cfg_in_valid = word[44];
    cfg_in_sop   = word[43];
    cfg_in_data  = word[42:27];
    fb_valid     = word[26];
    fb_i         = word[25:14];
    fb_q         = word[13:2];
    scan_in      = '0;
  endtask

  // SAMPLES IN FLIGHT
  task automatic flight_push(input int arrival);
    if (flight_count == FLIGHT_DEPTH) begin
      report_mismatch(arrival, "bench: more samples in flight than it can hold");
      return;
    end
    flight_arrival[(flight_head + flight_count) % FLIGHT_DEPTH] = arrival;
    flight_count++;
  endtask

  function automatic int flight_front();
    return flight_arrival[flight_head];
  endfunction

  function automatic int flight_back();
    return flight_arrival[(flight_head + flight_count - 1) % FLIGHT_DEPTH];
  endfunction

  task automatic flight_pop();
    flight_head = (flight_head + 1) % FLIGHT_DEPTH;
    flight_count--;
  endtask

  // Samples whose output register would load at edge cut or later never leave.
  task automatic flight_discard(input int cut);
    while (flight_count > 0 && flight_back() + LATENCY - 1 >= cut) begin
      flight_count--;
      discarded_samples++;
    end
  endtask

  // BLOCK RECORD
  task automatic block_close(input int edge_index, input bit natural);
    if (block_open && block_count < BLOCK_DEPTH) begin
      block_boundary[block_count] = block_start;
      block_samples[block_count] = block_accepted;
      block_whole[block_count] = natural && (edge_index - block_start == BLOCK_CYCLES);
      block_count++;
    end
    block_open = 1'b0;
  endtask

  task automatic block_begin(input int edge_index);
    block_open = 1'b1;
    block_start = edge_index;
    block_accepted = 0;
  endtask

  // INDEPENDENT MODEL
  // Acceptance, block timing and the chain follow the interface specification, not the vector files.
  task automatic track(input int edge_index, input logic [79:0] word);
    bit internal_reset;
    bit strobe;
    logic [15:0] data;

    internal_reset = (edge_index >= RESET_DELAY) && (reset_port_history[RESET_DELAY-1] === 1'b0);
    reset_port_history = {reset_port_history[RESET_DELAY-2:0], word[73]};
    internal_reset_before = internal_reset;

    // Writes barred at this edge and after it
    writes_barred = writes_barred_next;
    if (internal_reset && first_reset_over) begin
      if (!writes_barred_next) begin
        barring_reset = edge_index - RESET_DELAY;
      end
      writes_barred_next = 1'b1;
    end
    if (internal_reset) begin
      first_reset_seen = 1'b1;
    end else if (first_reset_seen) begin
      first_reset_over = 1'b1;
    end

    if (!tracking) begin
      chain_expect_known = 1'b0;
      if (!internal_reset) begin
        return;
      end
      tracking = 1'b1;
      judged_from = edge_index + 1;
    end

    // Reset window
    if (internal_reset) begin
      if (timebase_running) begin
        block_close(edge_index, 1'b0);
      end
      timebase_running = 1'b0;
      block_open = 1'b0;
      flight_discard(edge_index);
      packet_open = 1'b0;
      chain_expect_known = 1'b1;
      chain_expect_valid = 1'b0;
      chain_expect_sop = 1'b0;
      chain_source_edge = edge_index;
      return;
    end

    // Timebase
    strobe = word[72];
    if (timebase_running) begin
      phase = (phase + 1) % BLOCK_CYCLES;
    end
    if (strobe) begin
      if (!timebase_running) begin
        timebase_running = 1'b1;
        phase = 0;
      end else if (phase != 0) begin
        realignments++;
        block_close(edge_index, 1'b0);
        phase = 0;

        // Outputs that the DAC samples at R + 1 and R + 2 still leave
        flight_discard(edge_index + 2);
      end
    end
    if (timebase_running && phase == 0) begin
      block_close(edge_index, 1'b1);
      block_begin(edge_index);
    end

    // Samples
    if (timebase_running && word[69]) begin
      if (block_accepted < BLOCK_SAMPLES) begin
        block_accepted++;
        accepted_samples++;
        flight_push(edge_index);
      end else begin
        overflow_samples++;
      end
    end

    // Chain
    data = word[42:27];
    chain_expect_known = 1'b1;
    chain_expect_valid = word[44];
    chain_expect_sop = word[44] & word[43];
    chain_expect_data = data;
    chain_expect_mask = 16'hFFFF;
    chain_source_edge = edge_index;
    if (!word[44]) begin
      packet_open = 1'b0;
    end else if (word[43]) begin
      if (data[15:13] == 3'd3 && data[8:0] == 9'd0 && (data[12] || data[11:10] == word[71:70])) begin
        writes_barred_next = 1'b0;
      end
      packet_length = int'(data[8:0]);
      packet_position = 0;
      packet_open = (packet_length != 0);
      read_answered = (data[15:13] == 3'd5) && !data[12] && (data[11:10] == word[71:70]) && !data[9] &&
                      (packet_length >= 6);
      if (read_answered) begin
        chain_expect_data = data | 16'h0200;
      end
    end else if (packet_open) begin
      packet_position++;
      if (read_answered) begin
        // Address word bit 15 is set when the engine is busy, else it passes
        if (packet_position == 1 && !data[15]) begin
          chain_expect_mask = 16'h7FFF;
        end
        if (packet_position >= 6) begin
          chain_expect_mask = 16'h0000;
        end
      end
      if (packet_position == packet_length) begin
        packet_open = 1'b0;
      end
    end
  endtask

  // OUTPUT CHECKS
  // Called between edges: the outputs are the ones that edge_index samples.
  task automatic observe(input int edge_index);
    bit own_judged;
    bit vector_judged;
    logic [95:0] dac_event;
    logic [63:0] cfg_event;
    logic [15:0] cfg_expected;
    string cfg_shown;
    int arrival;
    int latency;

    own_judged = tracking && (edge_index >= judged_from);
    vector_judged = (edge_index >= first_checked_edge);
    if (edge_index < HISTORY_DEPTH) begin
      dac_history[edge_index] = (dac_valid === 1'b1);
    end
    if (dac_valid === 1'b1) begin
      outputs_seen++;
    end
    if (cfg_out_valid === 1'b1) begin
      chain_words_seen++;
    end

    // Control outputs
    if (own_judged) begin
      if ($isunknown(dac_valid) || $isunknown(cfg_out_valid) || $isunknown(cfg_out_sop)) begin
        report_mismatch(edge_index, $sformatf("unknown control output: dac_valid=%b cfg_out_valid=%b cfg_out_sop=%b",
                                              dac_valid, cfg_out_valid, cfg_out_sop));
      end
      if (internal_reset_before && (dac_valid !== 1'b0 || cfg_out_valid !== 1'b0 || cfg_out_sop !== 1'b0)) begin
        report_mismatch(edge_index, $sformatf("reset window: expected dac_valid=0 cfg_out_valid=0 cfg_out_sop=0, got %b %b %b",
                                              dac_valid, cfg_out_valid, cfg_out_sop));
      end
      if (cfg_out_valid === 1'b0 && cfg_out_sop !== 1'b0) begin
        report_mismatch(edge_index, $sformatf("cfg_out_sop=%b while cfg_out_valid is low", cfg_out_sop));
      end
    end

    // DAC against dac.hex
    if (vector_judged) begin
      dac_event = dac_events[dac_event_index];
      if (dac_event_index < dac_event_count && int'(dac_event[95:64]) == edge_index) begin
        if (dac_valid !== 1'b1 || dac_i !== dac_event[23:12] || dac_q !== dac_event[11:0]) begin
          report_mismatch(edge_index, $sformatf("dac: expected valid=1 i=%h q=%h (sample of edge %0d), got valid=%b i=%h q=%h",
                                                dac_event[23:12], dac_event[11:0], dac_event[63:32], dac_valid, dac_i, dac_q));
        end else begin
          dac_matched++;
        end
        dac_event_index++;
      end else if (dac_valid !== 1'b0) begin
        report_mismatch(edge_index, $sformatf("dac: expected valid=0, got valid=%b i=%h q=%h", dac_valid, dac_i, dac_q));
      end
    end

    // Chain against cfg.hex
    if (vector_judged) begin
      cfg_event = cfg_events[cfg_event_index];
      if (cfg_event_index < cfg_event_count && int'(cfg_event[63:32]) == edge_index) begin
        expected_chain_word(edge_index, cfg_event, cfg_expected, cfg_shown);
        if (cfg_out_valid !== 1'b1 || cfg_out_sop !== cfg_event[16] || cfg_out_data !== cfg_expected) begin
          report_mismatch(edge_index, $sformatf("cfg_out: expected valid=1 sop=%b data=%0s, got valid=%b sop=%b data=%h",
                                                cfg_event[16], cfg_shown, cfg_out_valid, cfg_out_sop, cfg_out_data));
        end else begin
          cfg_matched++;
        end
        cfg_event_index++;
      end else if (cfg_out_valid !== 1'b0) begin
        report_mismatch(edge_index, $sformatf("cfg_out: expected valid=0, got valid=%b sop=%b data=%h",
                                              cfg_out_valid, cfg_out_sop, cfg_out_data));
      end
    end

    // Latency of every accepted sample
    if (own_judged) begin
      if (dac_valid === 1'b1) begin
        if (flight_count == 0) begin
          report_mismatch(edge_index, "latency: dac_valid high with no accepted sample in flight");
        end else if (edge_index - flight_front() < LATENCY - BLOCK_CYCLES) begin
          report_mismatch(edge_index, $sformatf("latency: dac_valid high but no sample is due (the next in flight was accepted at edge %0d)",
                                                flight_front()));
        end else begin
          arrival = flight_front();
          flight_pop();
          latency = edge_index - arrival;
          latency_count++;
          if (latency > latency_largest) begin
            latency_largest = latency;
          end
          if (latency < latency_smallest) begin
            latency_smallest = latency;
          end
          if (latency != LATENCY) begin
            report_mismatch(edge_index, $sformatf("latency: the sample accepted at edge %0d left after %0d cycles, expected %0d",
                                                  arrival, latency, LATENCY));
          end
        end
      end else if (flight_count > 0 && flight_front() + LATENCY == edge_index) begin
        report_mismatch(edge_index, $sformatf("latency: the sample accepted at edge %0d is due and dac_valid is %b",
                                              flight_front(), dac_valid));
      end
      while (flight_count > 0 && edge_index - flight_front() > 2 * LATENCY) begin
        flight_pop();
        lost_samples++;
      end
    end

    // Training RAM writes at the edge before
    if (dpd_ram_writes::capture_count != capture_writes_seen) begin
      capture_writes_seen = dpd_ram_writes::capture_count;
      capture_writes++;
      if (writes_barred) begin
        report_mismatch(edge_index - 1, $sformatf("capture RAM: word %h written with %h after edge %0d, a + 3 of the reset from edge %0d, and before any arm",
                                                  dpd_ram_writes::capture_address, dpd_ram_writes::capture_data,
                                                  barring_reset + RESET_DELAY, barring_reset));
      end
    end
    if (dpd_ram_writes::result_count != result_writes_seen) begin
      result_writes_seen = dpd_ram_writes::result_count;
      result_writes++;
      if (writes_barred) begin
        report_mismatch(edge_index - 1, $sformatf("result RAM: word %h written with %h after edge %0d, a + 3 of the reset from edge %0d, and before any arm",
                                                  dpd_ram_writes::result_address, dpd_ram_writes::result_data,
                                                  barring_reset + RESET_DELAY, barring_reset));
      end
    end

    // Chain words pass one cycle later
    if (own_judged && chain_expect_known) begin
      if (chain_expect_valid) begin
        if (cfg_out_valid !== 1'b1 || cfg_out_sop !== chain_expect_sop ||
            ((cfg_out_data ^ chain_expect_data) & chain_expect_mask) !== 16'h0000) begin
          report_mismatch(edge_index, $sformatf("chain: the word of edge %0d should pass as valid=1 sop=%b data=%h (bits %h), got valid=%b sop=%b data=%h",
                                                chain_source_edge, chain_expect_sop, chain_expect_data, chain_expect_mask,
                                                cfg_out_valid, cfg_out_sop, cfg_out_data));
        end
      end else if (cfg_out_valid !== 1'b0) begin
        report_mismatch(edge_index, $sformatf("chain: nothing valid entered at edge %0d, got valid=%b sop=%b data=%h",
                                              chain_source_edge, cfg_out_valid, cfg_out_sop, cfg_out_data));
      end
    end
  endtask

  // THROUGHPUT
  // Measured over the longest stretch of back-to-back full blocks, whose outputs fill the same stretch moved by L
  task automatic report_throughput();
    int best_first;
    int best_blocks;
    int run_first;
    int run_blocks;
    int window_start;
    int window_end;
    int outputs;

    best_first = 0;
    best_blocks = 0;
    run_blocks = 0;
    run_first = 0;
    for (int b = 0; b < block_count; b++) begin
      if (block_whole[b] && block_samples[b] == BLOCK_SAMPLES &&
          (run_blocks > 0 ? block_boundary[b] == block_boundary[b - 1] + BLOCK_CYCLES : 1'b1)) begin
        if (run_blocks == 0) begin
          run_first = b;
        end
        run_blocks++;
        if (run_blocks > best_blocks) begin
          best_blocks = run_blocks;
          best_first = run_first;
        end
      end else begin
        run_blocks = 0;
      end
    end
    if (best_blocks < 2) begin
      report_mismatch(-1, "throughput: no two back-to-back blocks of 24 samples to measure");
      return;
    end

    window_start = block_boundary[best_first] + LATENCY;
    window_end = block_boundary[best_first] + best_blocks * BLOCK_CYCLES + LATENCY;
    outputs = 0;
    for (int x = window_start; x < window_end && x < HISTORY_DEPTH; x++) begin
      outputs += dac_history[x];
    end
    $display("throughput: %0d DAC outputs at edges %0d to %0d (%0d blocks)", outputs, window_start, window_end - 1, best_blocks);
    $display("FIGURE samples_per_cycle %0.6f", real'(outputs) / real'(window_end - window_start));
  endtask

  // STATE
  task automatic clear_run();
    case_index = 0;
    run_failures = 0;
    run_latency_count = 0;
    run_latency_largest = 0;
    run_done = 1'b0;
    finishing = 1'b0;
    stopping = 1'b0;
    first_reset_seen = 1'b0;
    first_reset_over = 1'b0;
    writes_barred = 1'b0;
    writes_barred_next = 1'b0;
    barring_reset = 0;
    capture_writes_seen = 0;
    result_writes_seen = 0;
    if (!$value$plusargs("ram_probes=%d", ram_probes)) begin
      ram_probes = 0;
    end
  endtask

  task automatic clear_state();
    case_closed = 1'b0;
    mismatches = 0;
    vector_errors = 0;
    dac_matched = 0;
    cfg_matched = 0;
    outputs_seen = 0;
    chain_words_seen = 0;
    latency_count = 0;
    latency_largest = 0;
    latency_smallest = 0;
    capture_writes = 0;
    result_writes = 0;
    tracking = 1'b0;
    judged_from = 0;
    reset_port_history = '1;
    internal_reset_before = 1'b0;
    timebase_running = 1'b0;
    phase = 0;
    accepted_samples = 0;
    overflow_samples = 0;
    discarded_samples = 0;
    lost_samples = 0;
    realignments = 0;
    flight_head = 0;
    flight_count = 0;
    block_open = 1'b0;
    block_start = 0;
    block_accepted = 0;
    block_count = 0;
    chain_expect_known = 1'b0;
    chain_expect_valid = 1'b0;
    chain_expect_sop = 1'b0;
    chain_expect_data = '0;
    chain_expect_mask = '0;
    chain_source_edge = 0;
    packet_open = 1'b0;
    packet_length = 0;
    packet_position = 0;
    read_answered = 1'b0;
    dac_event_index = 0;
    cfg_event_index = 0;
    dac_event_count = 0;
    cfg_event_count = 0;
    stim_edges = 0;
    first_checked_edge = 0;
    carries_samples = 1'b0;
    measures_throughput = 1'b0;
    test_name = "";
    for (int i = 0; i < HISTORY_DEPTH; i++) begin
      dac_history[i] = 1'b0;
    end
  endtask

  // RUN
  // A second case follows the first without a gap, and its stimulus starts with a reset
  initial begin
    string       first_name;
    string       second_name;
    string       names [2];
    int          case_count;
    logic [79:0] word;
    int          edge_index;
    bit          clocking_edges;

    clear_run();
    clear_state();
    drive('0);

    case_count = 0;
    if ($value$plusargs("test=%s", first_name)) begin
      case_count = $value$plusargs("then=%s", second_name) ? 2 : 1;
    end else begin
      setup_failure("no +test=<run> given");
    end
    names[0] = first_name;
    names[1] = second_name;
    if (ram_probes == 0 && !run_done) begin
      $display("RAM writes are not probed in this run");
    end

    for (int c = 0; c < case_count && !run_done && !stopping; c++) begin
      if (c > 0) begin
        close_case();
        clear_state();
      end
      test_name = names[c];
      load_vectors();
      if (run_done) begin
        break;
      end
      case_index++;
      latency_smallest = LATENCY * 4;
      $display("RUN test=%0s edges=%0d first_checked=%0d dac_events=%0d cfg_events=%0d period_ns=%0.3f",
               test_name, stim_edges, first_checked_edge, dac_event_count, cfg_event_count, period_from_plusargs());

      edge_index = 0;
      clocking_edges = 1'b1;
      while (clocking_edges && !run_done && !stopping) begin
        if (edge_index > 0) begin
          @(negedge core_clk);
        end
        observe(edge_index);
        if (edge_index >= stim_edges && dac_event_index >= dac_event_count &&
            cfg_event_index >= cfg_event_count && flight_count == 0) begin
          clocking_edges = 1'b0;
        end else if (edge_index > edge_limit) begin
          report_mismatch(edge_index, "bench: run did not end by its edge limit");
          clocking_edges = 1'b0;
        end else begin
          word = (edge_index < stim_edges) ? stim[edge_index] : idle_word;
          drive(word);
          track(edge_index, word);
          edge_index++;
        end
      end
      final_checks(edge_index);
    end
    finish_run();
  end

  task automatic final_checks(input int edge_index);
    if (!tracking) begin
      report_mismatch(-1, "bench: the stimulus never resets the macro, so nothing was judged");
    end
    if (edge_index < first_checked_edge) begin
      report_mismatch(-1, "bench: the run ended before its first checked edge");
    end
    if (first_checked_edge < judged_from) begin
      vector_error($sformatf("first checked edge %0d comes before the reset acts on the outputs (edge %0d)",
                             first_checked_edge, judged_from));
    end
    if (lost_samples > 0) begin
      report_mismatch(-1, $sformatf("latency: %0d accepted samples never left", lost_samples));
    end
    if (dpd_ram_writes::capture_probes != ram_probes || dpd_ram_writes::result_probes != ram_probes) begin
      report_mismatch(-1, $sformatf("bench: %0d write probes on the capture RAM and %0d on the result RAM, expected %0d each",
                                    dpd_ram_writes::capture_probes, dpd_ram_writes::result_probes, ram_probes));
    end
  endtask

  // WATCHDOG
  initial begin
    real period;
    int  watched;
    period = period_from_plusargs();
    watched = 0;
    while (!run_done) begin
      wait (case_index != watched || run_done);
      watched = case_index;
      #(period * real'(edge_limit + 256));
      if (!run_done && case_index == watched) begin
        run_done = 1'b1;
        $display("ERROR watchdog: test=%0s passed %0d edges without ending", test_name, edge_limit + 256);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
