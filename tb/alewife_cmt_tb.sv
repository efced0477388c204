`timescale 1ns/1ps

module alewife_cmt_tb;

  localparam int LANES = 6;

  // word types
  localparam logic [1:0] TYPE_HIT = 2'd0;
  localparam logic [1:0] TYPE_MARKER = 2'd1;
  localparam logic [1:0] TYPE_WRITE = 2'd2;
  localparam logic [1:0] TYPE_READ = 2'd3;

  // register addresses
  localparam logic [7:0] ADDR_SIN = 8'h20;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h40;
  localparam logic [7:0] ADDR_SLICE = 8'h70;
  localparam logic [7:0] ADDR_HITS = 8'h71;
  localparam logic [7:0] ADDR_QUEUE_DROPS = 8'h72;
  localparam logic [7:0] ADDR_FIT_DROPS = 8'h73;
  localparam logic [7:0] ADDR_FIT_REJECTS = 8'h74;
  localparam logic [7:0] ADDR_RECORDS = 8'h75;

  // fitter settings after reset
  localparam longint BAND_RESET = 8192;
  localparam longint TRIM_RESET = 32;
  localparam longint MIN_HITS_RESET = 16;
  localparam longint SPAN_MIN_RESET = 4096;

  // bench timing
  localparam realtime LINK_PERIOD = 10.0;
  localparam realtime LINK_PHASE = 3.217;
  localparam realtime SKEW = 1.0;
  localparam realtime RESET_MIN = 40.0;
  localparam int CLEAR_BOUND = 540;
  localparam int STALL_LIMIT = 60000;
  localparam int DRAIN_LIMIT = 40000;
  localparam int QUIET_TAIL = 3000;

  // cand_ready policies
  localparam int READY_NEVER = 0;
  localparam int READY_ALWAYS = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_MANUAL = 3;

  // handling of the words taken from cand_
  localparam int WORDS_IGNORE = 0;
  localparam int WORDS_EXACT = 1;
  localparam int WORDS_COLLECT = 2;

  // ports
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic [31:0] hit_data = 32'h0;
  logic [1:0] hit_type = 2'd0;
  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [63:0] cand_data;
  logic cand_kind;
  logic cand_valid;
  logic cand_ready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h0;
  logic [7:0] scan_out;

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

  // run control
  string test_name = "workload";
  int seed = 1;
  realtime core_period = 8.695;
  int errors = 0;
  bit finished = 1'b0;
  bit armed = 1'b0;
  longint cycle_limit = 400000;

  // error count and verdict
  function automatic void fail(input string message);
    if (finished) return;
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == 40) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void finish_run();
    if (finished) return;
    $display("%s: %0d errors at %0.1f ns", test_name, errors, $realtime);
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // random streams for the core side and the link
  logic [63:0] main_random = 64'h2545f4914f6cdd1d;
  logic [63:0] link_random = 64'h9e3779b97f4a7c15;

  function automatic logic [63:0] xorshift(input logic [63:0] state);
    logic [63:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic int random_below(input int limit);
    main_random = xorshift(main_random);
    return int'(main_random[47:16] % 32'(limit));
  endfunction

  function automatic logic link_coin();
    link_random = xorshift(link_random);
    return link_random[40];
  endfunction

  // clocks
  task automatic run_core_clock();
    realtime high_time;
    realtime low_time;
    high_time = $floor(core_period * 500.0) / 1000.0;
    low_time = core_period - high_time;
    forever begin
      #(low_time) core_clk = 1'b1;
      #(high_time) core_clk = 1'b0;
    end
  endtask

  task automatic run_link_clock();
    #(LINK_PHASE);
    forever begin
      link_clk = 1'b1;
      #(LINK_PERIOD / 2.0);
      link_clk = 1'b0;
      #(LINK_PERIOD / 2.0);
    end
  endtask

  // core side checks
  longint core_cycle = 0;
  int accept_age = 1000;
  longint accepted_words = 0;
  bit clear_waiting = 1'b0;
  bit clear_late = 1'b0;
  longint clear_start = 0;
  int clear_last = 0;
  int clear_longest = 0;
  int core_resets = 0;
  int link_resets = 0;
  int standing_core_resets = 0;
  int standing_link_resets = 0;
  bit ports_idle_expected = 1'b0;
  longint quiet_since = 0;
  int first_cycle_offers = 0;
  int first_cycle_ready = 0;
  int ready_policy = READY_ALWAYS;

  always @(posedge core_clk) begin
    core_cycle++;
    if (armed) begin
      accept_age++;
      if (!core_rst_n && hit_ready) fail("hit_ready high while core_rst_n is low");
      if (hit_ready && accept_age <= 3) fail($sformatf("hit_ready high at edge %0d after an acceptance", accept_age));
      if (hit_valid && hit_ready) begin
        accepted_words++;
        accept_age = 0;
      end
      // with no reset near and every word taken, nothing but the 4-cycle slot holds hit_ready low
      if (!core_rst_n || !link_rst_n || clear_waiting || ready_policy != READY_ALWAYS) quiet_since = core_cycle;
      else if (core_cycle - quiet_since > 200 && accept_age > 3 && !hit_ready)
        fail($sformatf("hit_ready low at edge %0d after an acceptance while the link takes every word", accept_age));

      if (clear_waiting && core_rst_n) begin
        if (hit_ready) begin
          if (hit_valid) first_cycle_offers++;
          clear_last = int'(core_cycle - clear_start);
          if (clear_last > clear_longest) clear_longest = clear_last;
          if (clear_last > CLEAR_BOUND) fail($sformatf("hit_ready rose %0d cycles after core_rst_n, bound %0d", clear_last, CLEAR_BOUND));
          clear_waiting = 1'b0;
        end else if (!clear_late && core_cycle - clear_start > longint'(CLEAR_BOUND)) begin
          fail($sformatf("hit_ready still low %0d cycles after core_rst_n rose", CLEAR_BOUND));
          clear_late = 1'b1;
        end
      end
    end
    if (core_cycle > cycle_limit && !finished) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", cycle_limit));
      finish_run();
    end
  end

  always @(posedge core_rst_n) begin
    clear_waiting = 1'b1;
    clear_late = 1'b0;
    clear_start = core_cycle;
  end

  // hit_ready and cand_valid fall with their resets
  always @(negedge core_rst_n) begin
    core_resets++;
    if (armed && cand_valid && link_rst_n) standing_core_resets++;
    if (armed) begin
      #(0.001);
      if (hit_ready) fail("hit_ready did not fall with core_rst_n");
    end
  end

  bit link_reset_seen = 1'b0;
  realtime reset_time[$];
  logic [63:0] discarded_word[$];

  always @(negedge link_rst_n) begin
    link_resets++;
    link_reset_seen = 1'b1;
    if (armed && cand_valid) begin
      standing_link_resets++;
      discarded_word.push_back(cand_data);
    end
    if (armed) begin
      #(0.001);
      if (cand_valid) fail("cand_valid did not fall with link_rst_n");
    end
  end

  // words taken from cand_
  int word_mode = WORDS_IGNORE;
  logic [63:0] expected_records[$];
  logic [63:0] expected_answers[$];
  int records_seen = 0;
  int answers_seen = 0;
  logic [63:0] collected_data[$];
  logic collected_kind[$];
  realtime collected_time[$];
  longint words_taken = 0;

  function automatic void take_word(input logic kind, input logic [63:0] data);
    words_taken++;
    if (word_mode == WORDS_EXACT) begin
      if (kind == 1'b0) begin
        if (records_seen >= expected_records.size()) fail($sformatf("extra record %016h", data));
        else if (data !== expected_records[records_seen])
          fail($sformatf("record %0d: expected %016h, seen %016h", records_seen, expected_records[records_seen], data));
        records_seen++;
      end else begin
        if (answers_seen >= expected_answers.size()) fail($sformatf("extra readback word %016h", data));
        else if (data !== expected_answers[answers_seen])
          fail($sformatf("readback %0d: expected %016h, seen %016h", answers_seen, expected_answers[answers_seen], data));
        answers_seen++;
      end
    end else if (word_mode == WORDS_COLLECT) begin
      collected_data.push_back(data);
      collected_kind.push_back(kind);
      collected_time.push_back($realtime);
    end
  endfunction

  // link side checks and the link macro's cand_ready
  bit manual_ready = 1'b1;
  bit link_released = 1'b0;

  always @(posedge link_rst_n) link_released = 1'b1;

  bit held_valid = 1'b0;
  logic [63:0] held_data = 64'h0;
  logic held_kind = 1'b0;

  always @(posedge link_clk) begin
    if (armed) begin
      if (!link_rst_n && cand_valid) fail("cand_valid high while link_rst_n is low");
      if (ports_idle_expected && cand_valid) fail("cand_valid high before the bank clear ended");
      if (held_valid && !link_reset_seen) begin
        if (!cand_valid) fail($sformatf("cand_valid fell before word %016h was taken", held_data));
        else if (cand_data !== held_data || cand_kind !== held_kind)
          fail($sformatf("offered word changed from %0d %016h to %0d %016h before it was taken", held_kind, held_data, cand_kind, cand_data));
      end
      if (link_released && cand_ready) first_cycle_ready++;
      link_released = 1'b0;
      if (cand_valid && cand_ready) take_word(cand_kind, cand_data);
      held_valid = cand_valid && !cand_ready;
      held_data = cand_data;
      held_kind = cand_kind;
    end
    if (link_rst_n) link_reset_seen = 1'b0;
    #(SKEW);
    case (ready_policy)
      READY_NEVER: cand_ready = 1'b0;
      READY_ALWAYS: cand_ready = 1'b1;
      READY_RANDOM: cand_ready = link_coin();
      default: cand_ready = manual_ready;
    endcase
  end

  // offering words on hit_
  realtime accept_time = 0.0;
  int accept_core_resets = 0;
  bit abort_offers = 1'b0;
  event read_accepted;

  task automatic offer_word(input logic [1:0] word_type, input logic [31:0] word_data, output bit accepted);
    int waited;
    waited = 0;
    accepted = 1'b0;
    hit_type = word_type;
    hit_data = word_data;
    hit_valid = 1'b1;
    while (!accepted) begin
      @(posedge core_clk);
      if (hit_ready) begin
        accepted = 1'b1;
        accept_time = $realtime;
        accept_core_resets = core_resets;
        ports_idle_expected = 1'b0;
        if (word_type == TYPE_READ) -> read_accepted;
      end else if (abort_offers) begin
        break;
      end else begin
        waited++;
        if (waited == STALL_LIMIT) begin
          fail($sformatf("word %0d %08h not accepted within %0d cycles", word_type, word_data, STALL_LIMIT));
          finish_run();
        end
      end
    end
    #(SKEW);
    hit_valid = 1'b0;
  endtask

  task automatic offer(input logic [1:0] word_type, input logic [31:0] word_data);
    bit accepted;
    offer_word(word_type, word_data, accepted);
  endtask

  // offered in the two cycles after an acceptance, where hit_ready is low, then withdrawn
  task automatic withdrawn_offer(input logic [1:0] word_type, input logic [31:0] word_data);
    hit_type = word_type;
    hit_data = word_data;
    hit_valid = 1'b1;
    repeat (2) begin
      @(posedge core_clk);
      if (hit_ready) fail($sformatf("word %0d %08h offered inside the 4-cycle slot was accepted", word_type, word_data));
    end
    #(SKEW);
    hit_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    hit_valid = 1'b0;
    if (cycles > 0) begin
      repeat (cycles) @(posedge core_clk);
      #(SKEW);
    end
  endtask

  task automatic pulse_reset(input bit core, input bit link, input realtime length);
    if (core) core_rst_n = 1'b0;
    if (link) link_rst_n = 1'b0;
    reset_time.push_back($realtime);
    #(length);
    if (core) core_rst_n = 1'b1;
    if (link) link_rst_n = 1'b1;
  endtask

  // The first reset is asserted before the first clock edge. A flop that starts with its reset already
  // low sees no reset edge and clears only at its next clock edge, so the checks wait 20 ns, which
  // holds two edges of each clock.
  task automatic first_reset(input realtime length);
    #(0.5);
    reset_time.push_back($realtime);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(20.0);
    armed = 1'b1;
    ports_idle_expected = 1'b1;
    #(length - 20.0);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
  endtask

  task automatic start_up(input int cycles);
    first_reset(cycles * core_period);
    wait_for_ready();
  endtask

  task automatic wait_for_ready();
    int waited;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > CLEAR_BOUND + 200) begin
        fail("hit_ready never rose after reset");
        finish_run();
      end
    end while (!hit_ready);
    #(SKEW);
  endtask

  // wait until every expected word has been taken
  task automatic wait_for_words(input int limit);
    longint progress;
    longint seen;
    progress = core_cycle;
    seen = words_taken;
    while (records_seen < expected_records.size() || answers_seen < expected_answers.size()) begin
      @(posedge core_clk);
      if (words_taken != seen) begin
        seen = words_taken;
        progress = core_cycle;
      end
      if (core_cycle - progress > longint'(limit)) begin
        fail($sformatf("missing words: %0d of %0d records and %0d of %0d readback words after %0d idle cycles",
                       records_seen, expected_records.size(), answers_seen, expected_answers.size(), limit));
        if (records_seen < expected_records.size()) fail($sformatf("next record expected %016h", expected_records[records_seen]));
        if (answers_seen < expected_answers.size()) fail($sformatf("next readback expected %016h", expected_answers[answers_seen]));
        records_seen = expected_records.size();
        answers_seen = expected_answers.size();
      end
    end
    #(SKEW);
  endtask

  // model-checked runs
  byte command_op[$];
  int command_count[$];
  logic [31:0] command_data[$];

  function automatic string strip_comment(input string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line.getc(i) == "#") return line.substr(0, i - 1);
    end
    return line;
  endfunction

  task automatic load_stimulus(input string path);
    int file;
    int fields;
    int count;
    int word_type;
    logic [31:0] data;
    string line;
    string op;
    string argument;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
      return;
    end
    while ($fgets(line, file) > 0) begin
      line = strip_comment(line);
      op = "";
      if ($sscanf(line, "%s", op) < 1 || op.len() == 0) continue;
      count = 0;
      data = 32'h0;
      case (op)
        "W": begin
          fields = $sscanf(line, "%s %d %h", op, word_type, data);
          if (fields != 3) fail($sformatf("bad line in %s: %s", path, line));
          count = word_type;
        end
        "I", "C", "L": begin
          fields = $sscanf(line, "%s %d", op, count);
          if (fields != 2) fail($sformatf("bad line in %s: %s", path, line));
        end
        "P": begin
          fields = $sscanf(line, "%s %s", op, argument);
          if (fields != 2) fail($sformatf("bad line in %s: %s", path, line));
          if (argument == "0") count = READY_NEVER;
          else if (argument == "1") count = READY_ALWAYS;
          else if (argument == "R") count = READY_RANDOM;
          else fail($sformatf("bad policy in %s: %s", path, line));
        end
        "E": ;
        default: fail($sformatf("unknown command in %s: %s", path, line));
      endcase
      command_op.push_back(op.getc(0));
      command_count.push_back(count);
      command_data.push_back(data);
    end
    $fclose(file);
  endtask

  task automatic load_expected(input string path);
    int file;
    logic [63:0] data;
    string line;
    string kind;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
      return;
    end
    while ($fgets(line, file) > 0) begin
      line = strip_comment(line);
      kind = "";
      if ($sscanf(line, "%s", kind) < 1 || kind.len() == 0) continue;
      if ($sscanf(line, "%s %h", kind, data) != 2) fail($sformatf("bad line in %s: %s", path, line));
      else if (kind == "R") expected_records.push_back(data);
      else if (kind == "A") expected_answers.push_back(data);
      else fail($sformatf("bad line in %s: %s", path, line));
    end
    $fclose(file);
  endtask

  task automatic link_reset_for(input int cycles);
    link_rst_n = 1'b0;
    reset_time.push_back($realtime);
    repeat (cycles) @(posedge core_clk);
    #(SKEW);
    link_rst_n = 1'b1;
  endtask

  task automatic run_case(input string name);
    longint estimate;
    realtime stretch_first;
    realtime stretch_last;
    longint stretch_words;
    bit stretch_open;
    real cycles_per_word;

    load_stimulus({"tests/cases/", name, "/stim.txt"});
    load_expected({"tests/cases/", name, "/expect.txt"});
    if (command_op.size() == 0) begin
      fail($sformatf("empty stimulus for %s", name));
      finish_run();
    end

    // watchdog sized from the stimulus
    estimate = 0;
    foreach (command_op[i]) begin
      if (command_op[i] == "W") estimate += 4;
      if (command_op[i] == "I" || command_op[i] == "C") estimate += command_count[i];
      if (command_op[i] == "C") estimate += CLEAR_BOUND;
    end
    cycle_limit = 2 * estimate + 2 * DRAIN_LIMIT + 20000;

    word_mode = WORDS_EXACT;
    start_up(8);

    // sustained rate is measured up to the first idle, because the closing reads follow one
    stretch_open = 1'b1;
    stretch_words = 0;
    stretch_first = 0.0;
    stretch_last = 0.0;
    foreach (command_op[i]) begin
      case (command_op[i])
        "W": begin
          offer(2'(command_count[i]), command_data[i]);
          if (stretch_open) begin
            if (stretch_words == 0) stretch_first = accept_time;
            stretch_last = accept_time;
            stretch_words++;
          end
        end
        "I": begin
          if (stretch_words > 0) stretch_open = 1'b0;
          idle(command_count[i]);
        end
        "C": begin
          if (stretch_words > 0) stretch_open = 1'b0;
          hit_valid = 1'b0;
          core_rst_n = 1'b0;
          reset_time.push_back($realtime);
          repeat (command_count[i]) @(posedge core_clk);
          #(SKEW);
          core_rst_n = 1'b1;
        end
        "L": begin
          fork
            link_reset_for(command_count[i]);
          join_none
        end
        "P": ready_policy = command_count[i];
        "E": begin
          if (stretch_words > 0) stretch_open = 1'b0;
          wait_for_words(DRAIN_LIMIT);
        end
        default: ;
      endcase
    end
    wait_for_words(DRAIN_LIMIT);
    repeat (QUIET_TAIL) @(posedge core_clk);

    $display("%s: %0d words accepted, %0d records and %0d readback words taken, longest bank clear %0d cycles",
             name, accepted_words, records_seen, answers_seen, clear_longest);
    if (name == "workload") begin
      if (stretch_words < 2) begin
        fail("workload accepted too few words to measure");
      end else begin
        cycles_per_word = ((stretch_last - stretch_first) / core_period) / real'(stretch_words - 1);
        $display("workload: %0d words in %0.0f cycles of sustained traffic", stretch_words, (stretch_last - stretch_first) / core_period);
        $display("%0.3f", cycles_per_word);
        $display("FIGURE cycles_per_word %0.3f", cycles_per_word);
      end
    end
  endtask

  // tagged readback traffic for the reset runs
  logic [63:0] issued_word[$];
  realtime issued_time[$];
  bit traffic_on = 1'b0;
  bit traffic_done = 1'b1;
  int next_tag = 1;

  // each pair of answers carries a tag, written to two coefficients just before they are read back to back
  task automatic tagged_traffic();
    int tag;
    int cos_resets;
    int sin_resets;
    logic [7:0] address;
    logic [15:0] value;
    traffic_done = 1'b0;
    while (traffic_on) begin
      tag = next_tag;
      next_tag++;
      address = 8'(tag % (4 * LANES));
      offer(TYPE_WRITE, {address, 8'h00, 16'(tag)});
      cos_resets = accept_core_resets;
      offer(TYPE_WRITE, {ADDR_SIN + address, 8'h00, ~16'(tag)});
      sin_resets = accept_core_resets;

      // a core reset between a write and its read leaves the reset value
      offer(TYPE_READ, {address, 24'h000000});
      value = (accept_core_resets == cos_resets) ? 16'(tag) : 16'h0000;
      issued_word.push_back({address, 24'h000000, 16'h0000, value});
      issued_time.push_back(accept_time);
      offer(TYPE_READ, {ADDR_SIN + address, 24'h000000});
      value = (accept_core_resets == sin_resets) ? ~16'(tag) : 16'h0000;
      issued_word.push_back({ADDR_SIN + address, 24'h000000, 16'h0000, value});
      issued_time.push_back(accept_time);
    end
    traffic_done = 1'b1;
  endtask

  // an answer can only vanish at a reset that lands before a later answer is taken
  function automatic bit may_be_lost(input int index, input realtime next_taken);
    foreach (reset_time[r]) begin
      if (reset_time[r] > issued_time[index] && reset_time[r] < next_taken) return 1'b1;
    end
    return 1'b0;
  endfunction

  // the words taken must be the issued answers in order, each at most once
  function automatic void check_collected();
    int position;
    int found;
    int lost;
    position = 0;
    lost = 0;
    foreach (collected_data[i]) begin
      found = -1;
      if (collected_kind[i] != 1'b1) fail($sformatf("record %016h taken where only readback words were sent", collected_data[i]));
      // a zero value is a reset value and can repeat, so only tagged words are compared
      foreach (discarded_word[d]) begin
        if (discarded_word[d] == collected_data[i] && collected_data[i][31:0] != 32'h0) fail($sformatf("word %016h came out after a link reset discarded it", collected_data[i]));
      end
      for (int j = position; j < issued_word.size(); j++) begin
        if (issued_word[j] == collected_data[i]) begin
          found = j;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("word %016h taken at %0.3f ns is a duplicate, out of order or never issued", collected_data[i], collected_time[i]));
      end else begin
        for (int j = position; j < found; j++) begin
          if (!may_be_lost(j, collected_time[i])) fail($sformatf("word %016h (read at %0.3f ns) lost away from any reset", issued_word[j], issued_time[j]));
          lost++;
        end
        position = found + 1;
      end
    end
    for (int j = position; j < issued_word.size(); j++) begin
      if (!may_be_lost(j, $realtime)) fail($sformatf("word %016h (read at %0.3f ns) never came out", issued_word[j], issued_time[j]));
      lost++;
    end
    $display("%0d answers issued, %0d taken, %0d lost to resets", issued_word.size(), collected_data.size(), lost);
  endfunction

  // a word is offered and held, and a reset lands at an offset from the first edge that shows it
  task automatic reset_at_offer(input bit core, input realtime offset);
    realtime anchor;
    int waited;
    ready_policy = READY_MANUAL;
    manual_ready = 1'b1;
    waited = 0;
    do begin
      @(posedge link_clk);
      waited++;
    end while (cand_valid && waited < 1000);
    manual_ready = 1'b0;
    do begin
      @(posedge link_clk);
      waited++;
    end while (!cand_valid && waited < 2000);
    if (waited >= 2000) begin
      fail("no word offered on cand_ within 2000 link cycles");
      return;
    end
    anchor = $realtime;
    fork
      begin
        #(anchor + offset - $realtime);
        pulse_reset(core, !core, RESET_MIN);
      end
    join_none

    // taken at the third edge after the anchor, then ready stays high
    repeat (2) @(posedge link_clk);
    manual_ready = 1'b1;
    #(offset + RESET_MIN);
    repeat (core ? CLEAR_BOUND + 60 : 60) @(posedge core_clk);
  endtask

  // a read is accepted, and a reset lands at an offset from its acceptance edge
  task automatic reset_at_read(input bit core, input realtime offset);
    realtime anchor;
    ready_policy = READY_MANUAL;
    manual_ready = 1'b1;
    @(read_accepted);
    anchor = $realtime;
    fork
      begin
        #(anchor + offset - $realtime);
        pulse_reset(core, !core, RESET_MIN);
      end
    join_none
    #(offset + RESET_MIN);
    repeat (core ? CLEAR_BOUND + 60 : 60) @(posedge core_clk);
  endtask

  task automatic run_reset_phase();
    int quiet;
    cycle_limit = 300000;
    word_mode = WORDS_COLLECT;
    start_up(8);
    core_resets = 0;
    link_resets = 0;
    standing_core_resets = 0;
    standing_link_resets = 0;
    first_cycle_offers = 0;
    first_cycle_ready = 0;
    traffic_on = 1'b1;
    fork
      tagged_traffic();
    join_none
    repeat (100) @(posedge core_clk);

    // sweep across the offered and taken cycles of a word on cand_
    for (int link_edge = 0; link_edge < 6; link_edge++) begin
      for (int step = 0; step < 8; step++) begin
        reset_at_offer(1'b0, LINK_PERIOD * link_edge + 0.1 + step * 1.25);
        reset_at_offer(1'b1, LINK_PERIOD * link_edge + 0.1 + step * 1.25);
      end
    end

    // sweep across the core cycles from a read to its answer leaving
    for (int step = 0; step < 48; step++) begin
      reset_at_read(1'b0, 0.1 + step * core_period / 4.0);
      reset_at_read(1'b1, 0.1 + step * core_period / 4.0);
    end

    // drain
    traffic_on = 1'b0;
    wait (traffic_done);
    ready_policy = READY_ALWAYS;
    quiet = 0;
    while (quiet < 300) begin
      @(posedge link_clk);
      quiet = cand_valid ? 0 : quiet + 1;
    end
    check_collected();
    $display("reset_phase: %0d core resets (%0d with a word standing on cand_, %0d with a word offered in the first cycle), longest bank clear %0d cycles",
             core_resets, standing_core_resets, first_cycle_offers, clear_longest);
    $display("reset_phase: %0d link resets (%0d with a word standing on cand_, %0d with cand_ready high in the first cycle)",
             link_resets, standing_link_resets, first_cycle_ready);
    if (standing_core_resets == 0) fail("no core reset landed while a word stood on cand_");
    if (standing_link_resets == 0) fail("no link reset landed while a word stood on cand_");
    if (first_cycle_offers != core_resets) fail("a core reset ended without a word offered in its first cycle");
    if (first_cycle_ready != link_resets) fail("a link reset ended without cand_ready high in its first cycle");
  endtask

  // every hit since the last reset, oldest first, and the hits planned next
  int sent_wire[$];
  int sent_tick[$];
  int plan_wire[$];
  int plan_tick[$];

  function automatic longint wrap_signed(input longint value, input int bits);
    longint modulus;
    longint result;
    modulus = longint'(1) << bits;
    result = value % modulus;
    if (result < 0) result += modulus;
    if (result >= modulus / 2) result -= modulus;
    return result;
  endfunction

  function automatic longint absolute(input longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic bit fit_line(input longint n, input longint su, input longint sw, input longint suu, input longint suw,
                                  input longint min_hits, output longint m, output longint c);
    longint d;
    m = 0;
    c = 0;
    d = n * suu - su * su;
    if (n < min_hits || d <= 0) return 1'b0;
    m = ((n * suw - su * sw) * 4096) / d;
    if (m < -(longint'(1) << 23)) m = -(longint'(1) << 23);
    if (m > (longint'(1) << 23) - 1) m = (longint'(1) << 23) - 1;
    c = (sw * 4096 - m * su) / n;
    if (c < -(longint'(1) << 31)) c = -(longint'(1) << 31);
    if (c > (longint'(1) << 31) - 1) c = (longint'(1) << 31) - 1;
    return 1'b1;
  endfunction

  // expected record over every hit since the reset and the planned ones, newest first, with the fitter's reset settings
  function automatic bit expected_record(input logic [15:0] cos_value, input logic [15:0] sin_value, input int angle,
                                         input int rho, input int votes, output logic [63:0] record);
    longint window_wire[$];
    longint window_tick[$];
    longint rho_raw;
    longint distance;
    longint u;
    longint w;
    longint tref;
    longint n;
    longint su;
    longint sw;
    longint suu;
    longint suw;
    longint m1;
    longint c1;
    longint m2;
    longint c2;
    longint se;
    longint umin;
    longint umax;
    longint span;
    longint t0;
    longint residual;
    bit have_tref;
    bit in_band[$];
    bit kept[$];
    longint u_of[$];

    // window of the newest 256 hits, newest first
    for (int i = plan_wire.size() - 1; i >= 0; i--) begin
      window_wire.push_back(plan_wire[i]);
      window_tick.push_back(plan_tick[i]);
    end
    for (int i = sent_wire.size() - 1; i >= 0; i--) begin
      window_wire.push_back(sent_wire[i]);
      window_tick.push_back(sent_tick[i]);
    end
    while (window_wire.size() > 256) begin
      void'(window_wire.pop_back());
      void'(window_tick.pop_back());
    end

    // pass 1
    record = 64'h0;
    have_tref = 1'b0;
    tref = 0;
    n = 0;
    su = 0;
    sw = 0;
    suu = 0;
    suw = 0;
    for (int k = 0; k < window_wire.size(); k++) begin
      rho_raw = window_wire[k] * longint'($signed(cos_value)) + window_tick[k] * longint'($signed(sin_value));
      distance = wrap_signed(rho_raw - (longint'(rho) * 16384 + 8192), 21);
      in_band.push_back(absolute(distance) <= BAND_RESET);
      if (!have_tref && in_band[k]) begin
        tref = window_tick[k];
        have_tref = 1'b1;
      end
      u = wrap_signed(window_tick[k] - tref, 14);
      u_of.push_back(u);
      if (in_band[k]) begin
        w = window_wire[k];
        n++;
        su += u;
        sw += w;
        suu += u * u;
        suw += u * w;
      end
    end
    if (!fit_line(n, su, sw, suu, suw, MIN_HITS_RESET, m1, c1)) return 1'b0;

    // pass 2
    n = 0;
    su = 0;
    sw = 0;
    suu = 0;
    suw = 0;
    umin = 1 << 20;
    umax = -(1 << 20);
    for (int k = 0; k < window_wire.size(); k++) begin
      w = window_wire[k];
      u = u_of[k];
      kept.push_back(in_band[k] && absolute(w * 4096 - (c1 + m1 * u)) <= TRIM_RESET * 256);
      if (kept[k]) begin
        n++;
        su += u;
        sw += w;
        suu += u * u;
        suw += u * w;
        if (u < umin) umin = u;
        if (u > umax) umax = u;
      end
    end
    if (!fit_line(n, su, sw, suu, suw, MIN_HITS_RESET, m2, c2)) return 1'b0;

    // pass 3
    se = 0;
    for (int k = 0; k < window_wire.size(); k++) begin
      if (kept[k]) se += absolute(window_wire[k] * 4096 - (c2 + m2 * u_of[k]));
    end
    span = umax - umin;
    if (span < SPAN_MIN_RESET) return 1'b0;
    t0 = (tref + umin) % 16384;
    if (t0 < 0) t0 += 16384;
    residual = (se / n) >> 8;
    if (residual > 1023) residual = 1023;
    record = {t0[13:0], span[13:0], 5'(angle), 7'(rho), 12'(votes), residual[9:0], 2'b00};
    return 1'b1;
  endfunction

  // reset values, as a read returns them
  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      8'h40: return 32'd64;
      8'h41: return 32'd1;
      8'h42: return 32'd4;
      8'h48: return 32'd8192;
      8'h49: return 32'd32;
      8'h4A: return 32'd16;
      8'h4B: return 32'd4096;
      8'h7F: return 32'h0100 + LANES;
      default: return 32'd0;
    endcase
  endfunction

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value);
    offer(TYPE_READ, {address, 24'h000000});
    expected_answers.push_back({address, 24'h000000, value});
  endtask

  // The target bin counts wires (COS 128), the rival bin of the same lane counts ticks in steps of 256 (SIN 64),
  // and every other bin spreads a cluster of nearby ticks over many bins (SIN 16448).
  task automatic program_bins(input int target, input int rival);
    for (int a = 0; a < 4 * LANES; a++) begin
      offer(TYPE_WRITE, {8'(a), 8'h00, (a == target) ? 16'd128 : 16'd0});
      offer(TYPE_WRITE, {ADDR_SIN + 8'(a), 8'h00, (a == target) ? 16'd0 : (a == rival) ? 16'd64 : 16'd16448});
    end
    offer(TYPE_WRITE, {ADDR_THRESHOLD, 24'd16});

    // coefficients of bins beyond the last lane do not exist
    offer(TYPE_WRITE, {8'(4 * LANES), 24'h00abcd});
    offer(TYPE_WRITE, {ADDR_SIN + 8'h1F, 24'h00abcd});
    expect_read(8'(4 * LANES), 32'h0);
    expect_read(ADDR_SIN + 8'h1F, 32'h0);
    expect_read(8'(target), 32'd128);
    expect_read(ADDR_SIN + 8'(target), 32'd0);
    expect_read(ADDR_SIN + 8'(rival), 32'd64);
    expect_read(ADDR_THRESHOLD, 32'd16);
  endtask

  task automatic plan_hit(input int hit_wire, input int hit_tick);
    plan_wire.push_back(hit_wire);
    plan_tick.push_back(hit_tick % 16384);
  endtask

  // send the planned hits, which then count as sent
  task automatic send_plan(output bit complete);
    bit accepted;
    complete = 1'b0;
    while (plan_wire.size() > 0) begin
      offer_word(TYPE_HIT, {9'(plan_wire[0]), 14'(plan_tick[0]), 9'(random_below(512))}, accepted);
      if (!accepted) return;
      sent_wire.push_back(plan_wire.pop_front());
      sent_tick.push_back(plan_tick.pop_front());
    end
    complete = 1'b1;
  endtask

  // random words, with a track that starts a fit, until the reset lands
  task automatic random_traffic();
    bit accepted;
    bit complete;
    int choice;
    int track_wire;
    int first_tick;
    plan_wire.delete();
    plan_tick.delete();
    track_wire = 1 + random_below(479);
    first_tick = random_below(16384);
    for (int i = 0; i < 24; i++) plan_hit(track_wire, first_tick + 256 * i);
    send_plan(complete);
    if (complete) offer_word(TYPE_MARKER, 32'h0, accepted);
    while (!abort_offers) begin
      choice = random_below(100);
      if (choice < 60) offer_word(TYPE_HIT, {9'(random_below(480)), 14'(random_below(16384)), 9'(random_below(512))}, accepted);
      else if (choice < 65) offer_word(TYPE_MARKER, 32'h0, accepted);
      else if (choice < 75) offer_word(TYPE_WRITE, {8'(random_below(128)), 24'(random_below(1 << 24))}, accepted);
      else if (choice < 90) offer_word(TYPE_READ, {8'(random_below(256)), 24'h000000}, accepted);
      else idle(random_below(40));
    end
    plan_wire.delete();
    plan_tick.delete();
  endtask

  // both resets together, or one after the other with their low times overlapping
  task automatic both_resets_at(input longint cycle);
    realtime stagger;
    bit core_first;
    wait (core_cycle >= cycle);
    #(random_below(1000) * core_period / 1000.0);
    abort_offers = 1'b1;
    stagger = (random_below(2) == 0) ? 0.0 : random_below(3000) / 100.0;
    core_first = random_below(2) == 0;
    if (stagger > 0.0) begin
      fork
        pulse_reset(core_first, !core_first, RESET_MIN);
      join_none
      #(stagger);
    end

    // a word standing on cand_ may still be taken until the second reset lands
    word_mode = WORDS_EXACT;
    expected_records.delete();
    expected_answers.delete();
    records_seen = 0;
    answers_seen = 0;
    armed = 1'b1;
    ports_idle_expected = 1'b1;
    if (stagger > 0.0) pulse_reset(!core_first, core_first, RESET_MIN);
    else pulse_reset(1'b1, 1'b1, RESET_MIN);
    #(RESET_MIN);
  endtask

  task automatic expect_counters(input int records, input int hits, input int slice);
    expect_read(ADDR_RECORDS, 32'(records));
    expect_read(ADDR_HITS, 32'(hits));
    expect_read(ADDR_SLICE, 32'(slice));
    expect_read(ADDR_QUEUE_DROPS, 32'd0);
    expect_read(ADDR_FIT_DROPS, 32'd0);
    expect_read(ADDR_FIT_REJECTS, 32'd0);
    wait_for_words(DRAIN_LIMIT);
  endtask

  // clear time, reset values, one sloped track with its record, and a bin that the scrub must empty
  task automatic check_after_reset(input int iteration);
    int lane;
    int target;
    int rival;
    int bin;
    int far_bin;
    int first_tick;
    int start_wire;
    int end_wire;
    int window;
    logic [63:0] record;
    bit complete;

    wait (core_rst_n && link_rst_n);
    ready_policy = (iteration % 2 == 0) ? READY_ALWAYS : READY_RANDOM;
    sent_wire.delete();
    sent_tick.delete();
    plan_wire.delete();
    plan_tick.delete();

    // the first read is offered during the bank clear, and the words withdrawn behind it must leave no trace
    for (int a = 0; a < 128; a++) begin
      expect_read(8'(a), reset_value(8'(a)));
      if (a == 0) withdrawn_offer(TYPE_WRITE, {ADDR_THRESHOLD, 24'h000abc});
      if (a == 1) withdrawn_offer(TYPE_READ, {8'h7F, 24'h000000});
      if (a == 2) withdrawn_offer(TYPE_MARKER, 32'h0);
      if (a == 3) withdrawn_offer(TYPE_HIT, {9'd100, 14'd100, 9'd100});
    end
    expect_read(8'h7F, reset_value(8'h7F));
    expect_read(8'h7E, 32'h0);
    expect_read(8'hFF, 32'h0);
    expect_read(8'h80, 32'h0);
    wait_for_words(DRAIN_LIMIT);

    // the lane steps with the iteration, so every run covers each lane
    lane = (iteration + 3 * seed) % LANES;
    target = 4 * lane + random_below(4);
    rival = 4 * lane + (target + 1 + random_below(3)) % 4;
    bin = 1 + random_below(2);
    far_bin = (bin == 1) ? 3 : 0;
    program_bins(target, rival);

    // sloped track in one wire bin, with one hit on the band's edge and one just outside it
    do begin
      plan_wire.delete();
      plan_tick.delete();
      first_tick = random_below(16384);
      start_wire = 128 * bin + 10 + random_below(109);
      end_wire = 128 * bin + 10 + random_below(109);
      for (int i = 0; i < 24; i++) begin
        plan_hit(start_wire + (end_wire - start_wire) * i / 23 + random_below(3) - 1, first_tick + 256 * i);
        if (i == 9) plan_hit(128 * bin + 128, first_tick + 256 * i + 128);
        if (i == 14) plan_hit(128 * bin - 1, first_tick + 256 * i + 128);
      end

      // the rival bin is flagged after the target with fewer votes, so the lane keeps the target
      window = (first_tick + 256 * 26) & 16'h3f00;
      for (int j = 0; j < 18; j++) plan_hit(128 * far_bin + 1 + random_below(95), window + 13 * j);
    end while (!expected_record(16'd128, 16'd0, target, bin, 24, record));
    send_plan(complete);
    offer(TYPE_MARKER, 32'h0);
    expected_records.push_back(record);
    wait_for_words(DRAIN_LIMIT);
    expect_counters(1, 44, 1);

    // 15 votes, then exactly 256 markers, so only the scrub keeps the 16th vote from flagging the bin
    window = (window + 512) & 16'h3f00;
    for (int j = 0; j < 15; j++) plan_hit(128 * (bin - 1) + 1 + random_below(100), window + 13 * j);
    send_plan(complete);
    repeat (256) offer(TYPE_MARKER, 32'h0);
    plan_hit(128 * (bin - 1) + 1 + random_below(100), window + 200);
    send_plan(complete);
    offer(TYPE_MARKER, 32'h0);
    idle(1500);
    expect_counters(1, 60, 2);
    $display("reset_both %0d: bank clear %0d cycles, %0d readback words and record %016h (angle %0d) as expected",
             iteration, clear_last, answers_seen, record, target);
  endtask

  task automatic run_reset_both();
    longint reset_cycle;
    cycle_limit = 150000;

    // both resets at the minimum length act on the flops' random start values
    $display("start state: hit_ready %0d, cand_valid %0d, cand_data %016h", hit_ready, cand_valid, cand_data);
    word_mode = WORDS_EXACT;
    first_reset(RESET_MIN);
    abort_offers = 1'b0;
    check_after_reset(0);

    for (int iteration = 1; iteration < 6; iteration++) begin
      word_mode = WORDS_IGNORE;
      ready_policy = READY_RANDOM;
      reset_cycle = core_cycle + 1 + random_below(2500);
      fork
        both_resets_at(reset_cycle);
      join_none
      random_traffic();
      abort_offers = 1'b0;
      check_after_reset(iteration);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    main_random = main_random ^ {32'(seed), 32'(seed) * 32'h9e3779b9};
    link_random = link_random ^ {32'(seed) * 32'h85ebca6b, 32'(seed)};
    repeat (4) begin
      main_random = xorshift(main_random);
      link_random = xorshift(link_random);
    end
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);

    fork
      run_core_clock();
      run_link_clock();
    join_none

    if (test_name == "reset_phase") run_reset_phase();
    else if (test_name == "reset_both") run_reset_both();
    else run_case(test_name);
    finish_run();
  end

endmodule
