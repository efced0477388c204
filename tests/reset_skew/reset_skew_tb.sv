`timescale 1ns/1ps

module reset_skew_tb;

  localparam realtime CORE_HIGH_NS = 4.348;
  localparam realtime CORE_LOW_NS = 4.347;
  localparam realtime CORE_PERIOD_NS = CORE_HIGH_NS + CORE_LOW_NS;
  localparam realtime LINK_PERIOD_NS = 10.0;
  localparam realtime RESET_NS = 40.0;
  localparam int CLEAR_CYCLES_MAX = 700;
  localparam int OBSERVE_LINK_CYCLES = 150;
  localparam int ANSWER_WRITE_EDGE = 4;
  localparam int RECORD_WRITE_EDGE = 1295;
  localparam int READS = 14;
  localparam int TARGET_READ = 9;
  localparam int TRACK_HITS = 17;
  localparam int TRACK_TICK_STEP = 256;
  localparam int REPORT_WORDS = 4;
  // interface specification, Resets: no word is loaded after this edge
  localparam int LOAD_EDGE_BOUND = 4;
  localparam realtime TRIAL_TIMEOUT_NS = 100_000.0;

  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_READ = 2'd3;

  localparam logic [7:0] ADDRESS_SIN = 8'h20;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h40;
  localparam logic [7:0] ADDRESS_DECAY = 8'h41;
  localparam logic [7:0] ADDRESS_CHARGE_SHIFT = 8'h42;
  localparam logic [7:0] ADDRESS_BAND = 8'h48;
  localparam logic [7:0] ADDRESS_TRIM = 8'h49;
  localparam logic [7:0] ADDRESS_MIN_HITS = 8'h4A;
  localparam logic [7:0] ADDRESS_SPAN_MIN = 8'h4B;
  localparam logic [7:0] ADDRESS_SLICE = 8'h70;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [31:0] hit_data = '0;
  logic [1:0] hit_type = KIND_HIT;
  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [63:0] cand_data;
  logic cand_kind;
  logic cand_valid;
  logic cand_ready = 1'b1;

  alewife_cmt dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .hit_data(hit_data),
    .hit_type(hit_type),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .cand_data(cand_data),
    .cand_kind(cand_kind),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    forever begin
      #(CORE_HIGH_NS);
      core_clk = 1'b1;
      #(CORE_LOW_NS);
      core_clk = 1'b0;
    end
  end

  // A trial moves the link clock's phase by stretching one low phase, so
  // that a link edge lands at a chosen offset after the FIFO write.
  realtime link_stretch = 0.0;

  initial begin
    #3.3;
    forever begin
      link_clk = 1'b1;
      #(LINK_PERIOD_NS / 2);
      link_clk = 1'b0;
      #(LINK_PERIOD_NS / 2 + link_stretch);
      link_stretch = 0.0;
    end
  end

  // reset tree
  realtime data_delay_ns = 0.15;
  realtime valid_delay_ns = 0.45;
  realtime write_delay_ns = 0.75;
  logic data_leaf_n;
  logic valid_leaf_n;
  logic write_leaf_n;

  // Releases take the same leaf delays as the assertion, because they travel
  // the same buffer tree. Each delay is far below a core cycle, so a release
  // from an edge still settles well before the next one.
  always @(dut.core_rst_sync_n) begin
    data_leaf_n <= #(data_delay_ns) dut.core_rst_sync_n;
    valid_leaf_n <= #(valid_delay_ns) dut.core_rst_sync_n;
    write_leaf_n <= #(write_delay_ns) dut.core_rst_sync_n;
  end

  initial begin
    force dut.u_ingress.rst_n = valid_leaf_n;
    force dut.u_fitter.rst_n = valid_leaf_n;
    force dut.u_link_out.core_rst_n = write_leaf_n;
  end

  // The data leaf is emulated by forcing the data registers to their reset
  // value, and handed back to the unit's own reset once that is low. A leaf
  // that changes at a clock edge acts just after it, as the nonblocking
  // copies above do.
  always @(negedge data_leaf_n) begin
    force dut.u_ingress.answer0 = '0;
    force dut.u_ingress.answer1 = '0;
    force dut.u_fitter.t0 = '0;
    force dut.u_fitter.span = '0;
    force dut.u_fitter.residual = '0;
    force dut.u_fitter.angle = '0;
    force dut.u_fitter.rho = '0;
    force dut.u_fitter.votes = '0;
    wait (dut.u_ingress.rst_n === 1'b0 && dut.u_fitter.rst_n === 1'b0);
    release dut.u_ingress.answer0;
    release dut.u_ingress.answer1;
    release dut.u_fitter.t0;
    release dut.u_fitter.span;
    release dut.u_fitter.residual;
    release dut.u_fitter.angle;
    release dut.u_fitter.rho;
    release dut.u_fitter.votes;
  end

  // Rising core edges are numbered at the falling edge before them, so every
  // process woken by a rising edge reads the same number.
  int edge_index = 0;
  int link_edge = 0;

  // trial state
  typedef struct {
    logic [64:0] word;
    int due_edge;
  } answer_t;

  typedef struct {
    logic [64:0] word;
    int link_edge;
    int load_edge;
    realtime left_at;
  } output_t;

  bit trial_open = 1'b0;
  realtime trial_start;
  bit link_known = 1'b0;
  bit armed = 1'b0;
  bit fallen = 1'b0;
  realtime fall_time;
  int fall_link_edge;
  int trial_errors;
  int record_due_edge;
  logic [13:0] track_tick;
  answer_t predicted[$];
  logic [64:0] reference[$];
  output_t outputs[$];
  logic [23:0] register_model [logic [7:0]];

  function automatic void bench_error(string text);
    trial_errors++;
    $error("reset_skew: %s", text);
  endfunction

  function automatic bit before_fall();
    return !fallen || $realtime < fall_time;
  endfunction

  // write side: the reference in the order of the FIFO writes
  logic previous_rec_valid = 1'b0;
  logic [63:0] previous_rec_data = '0;

  always @(posedge core_clk) begin
    bit answer_due;
    bit answer_write;
    logic [64:0] record;
    if (trial_open) begin
      answer_due = predicted.size() > 0 && predicted[0].due_edge == edge_index;
      answer_write = dut.u_link_out.write_enable === 1'b1 && dut.u_link_out.ans_valid === 1'b1;
      if (before_fall()) begin
        if (answer_due && !answer_write) begin
          bench_error($sformatf("no answer written at core edge %0d, where the read predicts one", edge_index));
        end else if (answer_write && !answer_due) begin
          bench_error($sformatf("answer 0x%016h written at core edge %0d, where no read predicts one",
                                dut.u_link_out.ans_data, edge_index));
        end else if (answer_due && {1'b1, dut.u_link_out.ans_data} !== predicted[0].word) begin
          bench_error($sformatf("answer 0x%016h written at core edge %0d, predicted 0x%016h",
                                dut.u_link_out.ans_data, edge_index, predicted[0].word[63:0]));
        end
      end
      if (answer_due) begin
        reference.push_back(predicted.pop_front().word);
      end

      // a record's reference is its data one edge before it is first offered
      if (dut.u_link_out.rec_valid === 1'b1 && previous_rec_valid !== 1'b1) begin
        record = {1'b0, previous_rec_data};
        reference.push_back(record);
        if (before_fall() && dut.u_link_out.rec_data !== previous_rec_data) begin
          bench_error($sformatf("record data changed at its offer, 0x%016h to 0x%016h", previous_rec_data,
                                dut.u_link_out.rec_data));
        end
        if (edge_index != record_due_edge) begin
          bench_error($sformatf("record first offered at core edge %0d, predicted %0d", edge_index, record_due_edge));
        end
        if (record[63:50] !== track_tick || record[49:36] !== 14'(TRACK_TICK_STEP * (TRACK_HITS - 1))
            || record[35:31] > 5'd3 || record[30:24] !== 7'd0 || record[23:12] !== 12'(TRACK_HITS)
            || record[11:0] !== 12'd0) begin
          bench_error($sformatf("record 0x%016h does not describe the track sent (t0 %0d, span %0d, %0d votes)",
                                record[63:0], track_tick, TRACK_TICK_STEP * (TRACK_HITS - 1), TRACK_HITS));
        end
      end
    end
    previous_rec_valid = dut.u_link_out.rec_valid;
    previous_rec_data = dut.u_link_out.rec_data;
  end

  // the predicted write edges, checked by the offer in the half cycle before
  logic offer_rec_valid = 1'b0;

  always @(negedge core_clk) begin
    edge_index++;
    if (trial_open && before_fall()) begin
      if (predicted.size() > 0 && predicted[0].due_edge == edge_index && dut.u_link_out.ans_valid !== 1'b1) begin
        bench_error($sformatf("no answer offered before core edge %0d, where the read predicts its write", edge_index));
      end
      if (edge_index == record_due_edge && (dut.u_link_out.rec_valid !== 1'b1 || offer_rec_valid !== 1'b0)) begin
        bench_error($sformatf("record not first offered before core edge %0d, where the marker predicts its write",
                              edge_index));
      end
    end
    offer_rec_valid = dut.u_link_out.rec_valid;
  end

  // link side: every word that leaves, and the edge at which it was loaded
  bit taken_at_edge = 1'b0;
  logic valid_after_edge = 1'b0;
  int load_edge = 0;

  always @(posedge link_clk) begin
    link_edge++;
    taken_at_edge = cand_valid === 1'b1 && cand_ready === 1'b1;
    if (trial_open) begin
      if (link_known && $isunknown(cand_valid)) begin
        bench_error($sformatf("cand_valid unknown at link edge %0d", link_edge));
      end
      if (taken_at_edge) begin
        outputs.push_back('{{cand_kind, cand_data}, link_edge, load_edge, $realtime});
      end
    end
  end

  always @(negedge link_clk) begin
    if (cand_valid === 1'b1 && (valid_after_edge !== 1'b1 || taken_at_edge)) begin
      load_edge = link_edge;
    end
    valid_after_edge = cand_valid;
  end

  // stimulus
  task automatic offer(logic [1:0] kind, logic [31:0] data, output bit accepted, output int accept_edge,
                       output realtime accept_time);
    accepted = 1'b0;
    if (fallen) begin
      return;
    end
    hit_type = kind;
    hit_data = data;
    hit_valid = 1'b1;
    while (!accepted && !fallen) begin
      @(posedge core_clk);
      if (hit_valid === 1'b1 && hit_ready === 1'b1) begin
        accepted = 1'b1;
        accept_edge = edge_index;
        accept_time = $realtime;
      end
    end
    @(negedge core_clk);
    hit_valid = 1'b0;
  endtask

  function automatic logic [23:0] field(int value, int width);
    return 24'(value & ((1 << width) - 1));
  endfunction

  task automatic write_register(logic [7:0] address, logic [23:0] value);
    bit accepted;
    int accept_edge;
    realtime accept_time;
    offer(KIND_WRITE, {address, value}, accepted, accept_edge, accept_time);
    if (!accepted) begin
      bench_error($sformatf("write of 0x%02h not accepted", address));
    end
    register_model[address] = value;
  endtask

  task automatic both_resets(int trial, output bit ready);
    @(negedge core_clk);
    #(0.3 + 0.7 * (trial % 11));
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #1;
    $asserton(0);
    link_known = 1'b1;
    #(RESET_NS - 1);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    ready = 1'b0;
    for (int cycle = 0; cycle < CLEAR_CYCLES_MAX && !ready; cycle++) begin
      @(negedge core_clk);
      ready = hit_ready === 1'b1;
    end
    if (!ready) begin
      bench_error($sformatf("hit_ready not high within %0d cycles of the resets", CLEAR_CYCLES_MAX));
    end
  endtask

  // The core reset falls at delta from the write edge, and a link edge
  // follows the write edge by phase.
  task automatic arm_core_reset(realtime write_time, realtime delta, realtime phase);
    armed = 1'b1;
    fork
      begin
        #(write_time + delta - $realtime);
        core_rst_n = 1'b0;
        hit_valid = 1'b0;
        fall_time = $realtime;
        fall_link_edge = link_edge;
        fallen = 1'b1;
      end
      begin
        realtime first_rise;
        @(posedge link_clk);
        first_rise = $realtime + LINK_PERIOD_NS;
        link_stretch = write_time + phase - first_rise;
        while (link_stretch >= LINK_PERIOD_NS) begin
          link_stretch -= LINK_PERIOD_NS;
        end
      end
    join_none
  endtask

  task automatic answer_stream(int trial, realtime delta, realtime phase);
    logic [7:0] cos_address;
    logic [7:0] sin_address;
    logic [7:0] reads [10];
    bit accepted;
    int accept_edge;
    realtime accept_time;

    cos_address = 8'(trial % (4 * dut.LANES));
    sin_address = ADDRESS_SIN + 8'((trial * 5 + 3) % (4 * dut.LANES));
    write_register(ADDRESS_THRESHOLD, field(trial * 53 + 'h5A1, 12));
    write_register(ADDRESS_DECAY, field(trial + 2, 2));
    write_register(ADDRESS_CHARGE_SHIFT, field(trial + 1, 3));
    write_register(ADDRESS_BAND, field('hA5C3 ^ (trial * 97), 16));
    write_register(ADDRESS_TRIM, field('h3C + trial * 11, 8));
    write_register(ADDRESS_MIN_HITS, field('h155 ^ trial, 9));
    write_register(ADDRESS_SPAN_MIN, field('h2D2D + trial * 131, 14));
    write_register(cos_address, field('h8E71 + trial * 211, 16));
    write_register(sin_address, field('h71E8 ^ (trial * 29), 16));
    register_model[ADDRESS_SLICE] = 24'd0;

    reads = '{ADDRESS_SLICE, ADDRESS_THRESHOLD, cos_address, ADDRESS_TRIM, ADDRESS_MIN_HITS, sin_address,
              ADDRESS_SPAN_MIN, ADDRESS_CHARGE_SHIFT, ADDRESS_DECAY, ADDRESS_BAND};
    for (int index = 0; index < READS && !fallen; index++) begin
      logic [7:0] address;
      address = reads[index % 10];
      offer(KIND_READ, {address, 24'd0}, accepted, accept_edge, accept_time);
      if (accepted) begin
        predicted.push_back('{{1'b1, address, 24'd0, 8'd0, register_model[address]}, accept_edge + ANSWER_WRITE_EDGE});
        if (index == TARGET_READ) begin
          arm_core_reset(accept_time + ANSWER_WRITE_EDGE * CORE_PERIOD_NS, delta, phase);
        end
      end
    end
    if (!armed) begin
      bench_error("the read stream ended before the core reset was set");
    end
  endtask

  // All coefficients are 0 after reset, so every bin of every lane votes rho
  // 0 and every hit lies in the default band. One wire a step of 256 ticks
  // gives an exact line, and lane 0's candidate is fitted first.
  task automatic record_track(int trial, realtime delta, realtime phase);
    bit accepted;
    int accept_edge;
    realtime accept_time;
    logic [8:0] first_wire;

    write_register(ADDRESS_THRESHOLD, 24'd16);
    first_wire = 9'(20 + (trial * 37) % 400);
    track_tick = 14'(200 + (trial * 389) % 9000);
    for (int hit = 0; hit < TRACK_HITS; hit++) begin
      offer(KIND_HIT, {first_wire + 9'(hit), track_tick + 14'(TRACK_TICK_STEP * hit), 9'(100 + 7 * hit)}, accepted,
            accept_edge, accept_time);
    end
    offer(KIND_MARKER, 32'd0, accepted, accept_edge, accept_time);
    if (!accepted) begin
      bench_error("marker not accepted");
      return;
    end
    record_due_edge = accept_edge + RECORD_WRITE_EDGE;
    arm_core_reset(accept_time + RECORD_WRITE_EDGE * CORE_PERIOD_NS, delta, phase);
  endtask

  // one trial: both resets, traffic, the core reset alone, and the check
  int trials = 0;
  int failed_trials = 0;
  int most_words = 0;
  int latest_load = -1000;

  task automatic run_trial(string kind, realtime delta, realtime phase);
    bit ready;
    bit trial_failed;
    int after_fall;
    int last_load;
    int mismatch;
    int shown;
    string load_text;

    trials++;
    predicted.delete();
    reference.delete();
    outputs.delete();
    register_model.delete();
    trial_errors = 0;
    record_due_edge = -1;
    armed = 1'b0;
    fallen = 1'b0;
    trial_start = $realtime;
    trial_open = 1'b1;

    both_resets(trials, ready);
    if (ready) begin
      if (kind == "record") begin
        record_track(trials, delta, phase);
      end else begin
        answer_stream(trials, delta, phase);
      end
    end
    if (armed) begin
      wait (fallen);
      #(RESET_NS);
      core_rst_n = 1'b1;
      repeat (OBSERVE_LINK_CYCLES) @(posedge link_clk);
    end
    trial_open = 1'b0;

    // every word that left must continue the reference in order
    mismatch = -1;
    foreach (outputs[index]) begin
      if (mismatch < 0 && (index >= reference.size() || outputs[index].word !== reference[index])) begin
        mismatch = index;
      end
    end
    after_fall = 0;
    last_load = 0;
    foreach (outputs[index]) begin
      if (fallen && outputs[index].left_at > fall_time) begin
        after_fall++;
        last_load = outputs[index].load_edge - fall_link_edge;
      end
    end
    if (after_fall > 0 && last_load > LOAD_EDGE_BOUND) begin
      bench_error($sformatf("trial %0d: a word was loaded at link edge %0d after the fall, bound %0d",
                            trials, last_load, LOAD_EDGE_BOUND));
    end
    trial_failed = mismatch >= 0 || trial_errors != 0;
    if (trial_failed) begin
      failed_trials++;
    end
    if (after_fall > most_words) begin
      most_words = after_fall;
    end
    if (after_fall > 0 && last_load > latest_load) begin
      latest_load = last_load;
    end
    load_text = after_fall > 0 ? $sformatf("last loaded at link edge %0d", last_load) : "none loaded";
    $display("reset_skew: trial %0d %s delta %0.3f ns phase %0.2f ns: %0d words after the fall, %s, %0d of %0d reference words out, %s",
             trials, kind, delta, phase, after_fall, load_text, outputs.size(), reference.size(),
             trial_failed ? "FAIL" : "PASS");
    shown = 0;
    if (mismatch >= 0) begin
      for (int index = mismatch; index < outputs.size() && shown < REPORT_WORDS; index++) begin
        string expected;
        expected = index < reference.size() ? $sformatf("kind %0d data 0x%016h", reference[index][64],
                                                        reference[index][63:0]) : "no word";
        $display("reset_skew: trial %0d delta %0.3f ns: word %0d (%s the fall, loaded at link edge %0d) kind %0d data 0x%016h, expected %s",
                 trials, delta, index, outputs[index].left_at > fall_time ? "after" : "before",
                 outputs[index].load_edge - fall_link_edge, outputs[index].word[64], outputs[index].word[63:0],
                 expected);
        shown++;
      end
    end
  endtask

  initial begin
    forever begin
      #(TRIAL_TIMEOUT_NS / 4);
      if (trial_open && $realtime - trial_start > TRIAL_TIMEOUT_NS) begin
        $error("reset_skew: trial %0d ran past %0.0f ns", trials, TRIAL_TIMEOUT_NS);
        $finish;
      end
    end
  end

  // sweep
  realtime delta_from_ns = -1.2;
  realtime delta_to_ns = 0.2;
  realtime delta_step_ns = 0.025;
  realtime record_step_ns = 0.025;
  realtime answer_phases [10] = '{0.03, 0.11, 0.23, 0.31, 0.43, 0.53, 0.67, 2.57, 5.07, 7.61};
  realtime record_phases [4] = '{0.11, 0.31, 0.53, 5.07};
  int with_records = 1;

  initial begin
    int steps;
    void'($value$plusargs("data_delay_ns=%f", data_delay_ns));
    void'($value$plusargs("valid_delay_ns=%f", valid_delay_ns));
    void'($value$plusargs("write_delay_ns=%f", write_delay_ns));
    void'($value$plusargs("delta_from_ns=%f", delta_from_ns));
    void'($value$plusargs("delta_to_ns=%f", delta_to_ns));
    void'($value$plusargs("delta_step_ns=%f", delta_step_ns));
    void'($value$plusargs("record_step_ns=%f", record_step_ns));
    void'($value$plusargs("records=%d", with_records));
    $display("reset_skew: leaf delays data %0.3f ns, valid %0.3f ns, write %0.3f ns", data_delay_ns, valid_delay_ns,
             write_delay_ns);

    // the design's assertions wait for the first reset, because they read
    // unknown state before it
    $assertoff(0);

    steps = $rtoi((delta_to_ns - delta_from_ns) / delta_step_ns + 0.5);
    for (int step = 0; step <= steps; step++) begin
      foreach (answer_phases[index]) begin
        run_trial("answer", delta_from_ns + step * delta_step_ns, answer_phases[index]);
      end
    end
    if (with_records != 0) begin
      steps = $rtoi((delta_to_ns - delta_from_ns) / record_step_ns + 0.5);
      for (int step = 0; step <= steps; step++) begin
        foreach (record_phases[index]) begin
          run_trial("record", delta_from_ns + step * record_step_ns, record_phases[index]);
        end
      end
    end

    $display("reset_skew: most words after a fall %0d, latest load at link edge %0d", most_words,
             most_words > 0 ? latest_load : 0);
    $display("reset_skew: %0d trials, %0d failed", trials, failed_trials);
    $finish;
  end

endmodule
