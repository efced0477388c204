`timescale 1ns/1ps

module vote_latency_tb;

  localparam realtime CORE_PERIOD_NS = 8.695;
  localparam realtime LINK_PERIOD_NS = 10.0;
  localparam realtime RESET_NS = 5 * LINK_PERIOD_NS;
  localparam realtime TIMEOUT_NS = 200_000.0;
  localparam int CLEAR_CYCLES_MAX = 600;
  localparam int CLEAR_WORDS = 512;
  localparam int DRAIN_CYCLES = 64;
  localparam int MAX_LANES = 8;
  localparam int POSITIONS = 4;
  localparam int MIN_BACK_TO_BACK = 100;
  localparam int MIN_AFTER_GAP = 20;
  localparam int REPORT_LIMIT = 10;

  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_READ = 2'd3;

  localparam logic [7:0] ADDRESS_SIN = 8'h20;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h40;
  localparam logic [7:0] ADDRESS_CHARGE_SHIFT = 8'h42;
  localparam logic [7:0] ADDRESS_ID = 8'h7F;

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
      #(CORE_PERIOD_NS / 2);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(LINK_PERIOD_NS / 2);
      link_clk = ~link_clk;
    end
  end

  // Rising edges are numbered at the falling edge before them, so every
  // process woken by a rising edge reads the same number.
  int edge_index = 0;

  always @(negedge core_clk) begin
    edge_index++;
  end

  initial begin
    #(TIMEOUT_NS);
    $error("vote latency bench ran past %0.0f ns", TIMEOUT_NS);
    $display("LATENCY FAIL");
    $finish;
  end

  // reference state, updated in acceptance order
  typedef struct {
    logic [1:0] kind;
    logic [31:0] data;
    int accept_edge;
    int gap_edges;
  } word_t;

  typedef struct {
    int word;
    int position;
    logic [8:0] address;
  } expected_access_t;

  int lanes;
  int limit = 12;
  bit watching = 1'b0;
  logic signed [15:0] cos_coef [4 * MAX_LANES];
  logic signed [15:0] sin_coef [4 * MAX_LANES];
  logic [6:0] marker_count = '0;

  word_t words[$];
  int writes_seen[$];
  int last_write_edge[$];
  expected_access_t expected_writes [MAX_LANES][$];
  expected_access_t expected_reads [MAX_LANES][$];

  // findings
  int monitor_lane [string];
  int clear_writes [MAX_LANES];
  int clear_errors = 0;
  int unknown_accesses = 0;
  int unexplained_writes = 0;
  int unexplained_reads = 0;
  int missing_reads = 0;
  int hazard_reads = 0;
  int missing_writes = 0;
  int early_writes = 0;
  int reports = 0;
  int position_edges [POSITIONS][int];
  int scrub_edges [int];

  function automatic void note(string text);
    reports++;
    if (reports <= 4 * REPORT_LIMIT) begin
      $display("latency: %s", text);
    end
  endfunction

  function automatic logic [6:0] rho_of(logic [31:0] data, int bin);
    longint wire_value;
    longint tick_value;
    logic [63:0] rho_raw;
    wire_value = longint'(data[31:23]);
    tick_value = longint'(data[22:9]);
    rho_raw = wire_value * longint'(cos_coef[bin]) + tick_value * longint'(sin_coef[bin]);
    return rho_raw[20:14];
  endfunction

  function automatic void accept_word(logic [1:0] kind, logic [31:0] data);
    int index;
    int previous_edge;
    logic [7:0] address;
    index = words.size();
    previous_edge = index == 0 ? -1 : words[index - 1].accept_edge;
    words.push_back('{kind, data, edge_index, previous_edge < 0 ? -1 : edge_index - previous_edge});
    writes_seen.push_back(0);
    last_write_edge.push_back(-1);
    address = data[31:24];
    case (kind)
      KIND_HIT: begin
        for (int lane = 0; lane < lanes; lane++) begin
          for (int k = 0; k < POSITIONS; k++) begin
            expected_writes[lane].push_back('{index, k, {2'(k), rho_of(data, 4 * lane + k)}});
            expected_reads[lane].push_back('{index, k, {2'(k), rho_of(data, 4 * lane + k)}});
          end
        end
      end
      KIND_MARKER: begin
        for (int lane = 0; lane < lanes; lane++) begin
          for (int k = 0; k < POSITIONS; k++) begin
            expected_writes[lane].push_back('{index, k, {2'(k), marker_count}});
            expected_reads[lane].push_back('{index, k, {2'(k), marker_count}});
          end
        end
        marker_count++;
      end
      KIND_WRITE: begin
        if (address < ADDRESS_SIN && address < 4 * lanes) begin
          cos_coef[address] = data[15:0];
        end else if (address >= ADDRESS_SIN && address < ADDRESS_SIN + 4 * lanes) begin
          sin_coef[address - ADDRESS_SIN] = data[15:0];
        end
      end
      default: ;
    endcase
  endfunction

  // called by the monitors
  function automatic int register_bank(string path);
    int start;
    int lane;
    start = -1;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_lane[") begin
        start = i + 7;
      end
    end
    if (start < 0) begin
      $fatal(1, "latency: no lane index in the bank path %s", path);
    end
    lane = 0;
    for (int i = start; i < path.len() && path[i] != "]"; i++) begin
      lane = lane * 10 + (path[i] - "0");
    end
    if (lane >= MAX_LANES) begin
      $fatal(1, "latency: lane %0d of %s is outside the bench", lane, path);
    end
    monitor_lane[path] = lane;
    return lane;
  endfunction

  function automatic void unknown_access(int lane);
    unknown_accesses++;
    note($sformatf("unknown enable or address at the bank of lane %0d at edge %0d", lane, edge_index));
  endfunction

  // A read must come after every earlier word's write of the same address
  // has been sampled, so a write still waiting in the model is a hazard.
  function automatic void bank_read(int lane, logic [8:0] address);
    int found;
    expected_access_t item;
    found = -1;
    for (int i = 0; i < expected_reads[lane].size() && i < 2 * POSITIONS; i++) begin
      if (expected_reads[lane][i].address == address) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      unexplained_reads++;
      note($sformatf("lane %0d reads address %0d at edge %0d, which no word explains", lane, address, edge_index));
      return;
    end
    for (int i = 0; i < found; i++) begin
      item = expected_reads[lane].pop_front();
      missing_reads++;
      note($sformatf("lane %0d misses the position %0d read (address %0d) of word %0d", lane, item.position,
                     item.address, item.word));
    end
    item = expected_reads[lane].pop_front();
    for (int i = 0; i < expected_writes[lane].size(); i++) begin
      if (expected_writes[lane][i].word < item.word && expected_writes[lane][i].address == address) begin
        hazard_reads++;
        note($sformatf("lane %0d reads address %0d for word %0d at edge %0d while the write of word %0d is in flight",
                       lane, address, item.word, edge_index, expected_writes[lane][i].word));
        break;
      end
    end
  endfunction

  function automatic void bank_write(int lane, logic [8:0] address);
    int found;
    int edges;
    expected_access_t item;

    // bank clear after reset
    if (clear_writes[lane] < CLEAR_WORDS) begin
      if (address != 9'(clear_writes[lane])) begin
        clear_errors++;
        note($sformatf("lane %0d clear write %0d at address %0d", lane, clear_writes[lane], address));
      end
      clear_writes[lane]++;
      return;
    end

    // A write that skips expected ones marks them missing, and one that
    // matches none of the next few is unexplained.
    found = -1;
    for (int i = 0; i < expected_writes[lane].size() && i < 2 * POSITIONS; i++) begin
      if (expected_writes[lane][i].address == address) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      unexplained_writes++;
      note($sformatf("lane %0d writes address %0d at edge %0d, which no word explains", lane, address, edge_index));
      return;
    end
    for (int i = 0; i < found; i++) begin
      item = expected_writes[lane].pop_front();
      missing_writes++;
      note($sformatf("lane %0d misses the position %0d write (address %0d) of word %0d", lane, item.position,
                     item.address, item.word));
    end
    item = expected_writes[lane].pop_front();

    edges = edge_index - words[item.word].accept_edge;
    if (edges <= 0) begin
      early_writes++;
      note($sformatf("lane %0d writes word %0d at edge %0d of its acceptance", lane, item.word, edges));
    end
    writes_seen[item.word]++;
    if (edges > last_write_edge[item.word]) begin
      last_write_edge[item.word] = edges;
    end
    if (words[item.word].kind == KIND_HIT) begin
      position_edges[item.position][edges]++;
    end else begin
      scrub_edges[edges]++;
    end
  endfunction

  // stimulus
  task automatic offer(logic [1:0] kind, logic [31:0] data, int gap);
    hit_valid = 1'b0;
    repeat (gap) begin
      @(negedge core_clk);
    end
    hit_type = kind;
    hit_data = data;
    hit_valid = 1'b1;
    do begin
      @(posedge core_clk);
    end while (hit_ready !== 1'b1);
    accept_word(kind, data);
    @(negedge core_clk);
    hit_valid = 1'b0;
  endtask

  function automatic logic [31:0] random_hit();
    logic [8:0] wire_value;
    wire_value = 9'($urandom_range(479));
    return {wire_value, 14'($urandom), 9'($urandom)};
  endfunction

  function automatic logic [31:0] coefficient_write();
    logic [7:0] address;
    address = 8'($urandom_range(4 * lanes - 1));
    if ($urandom_range(1)) begin
      address = address + ADDRESS_SIN;
    end
    return {address, 8'd0, 16'($urandom)};
  endfunction

  // one word of a mixed stream: mostly hits, with markers and packets between
  task automatic offer_mixed(int index, int gap);
    if (index % 23 == 11) begin
      offer(KIND_MARKER, '0, gap);
    end else if (index % 17 == 5) begin
      offer(KIND_WRITE, coefficient_write(), gap);
    end else if (index % 31 == 7) begin
      offer(KIND_READ, {ADDRESS_ID, 24'd0}, gap);
    end else if (index % 37 == 19) begin
      offer(KIND_WRITE, {ADDRESS_CHARGE_SHIFT, 21'd0, 3'($urandom)}, gap);
    end else begin
      offer(KIND_HIT, random_hit(), gap);
    end
  endtask

  initial begin
    int ready_cycle;
    int hits;
    int markers;
    int packets;
    int back_to_back;
    int after_gap;
    int late_hits;
    int incomplete_hits;
    int incomplete_markers;
    int monitors;
    int last_edges [int];
    logic [31:0] same_bin;
    bit failed;

    if ($value$plusargs("limit=%d", limit)) begin
      $display("latency: limit set to edge %0d", limit);
    end
    lanes = dut.LANES;
    for (int bin = 0; bin < 4 * MAX_LANES; bin++) begin
      cos_coef[bin] = '0;
      sin_coef[bin] = '0;
    end
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      clear_writes[lane] = 0;
    end

    // both resets, released between edges; the design's assertions wait for
    // the reset, because they read unknown state before it
    $assertoff(0);
    repeat (3) @(posedge core_clk);
    #(CORE_PERIOD_NS * 0.3);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #1;
    $asserton(0);

    // the core takes the reset at the second edge after the fall
    fork
      begin
        #(RESET_NS - 1);
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge core_clk);
        #1;
        watching = 1'b1;
      end
    join

    // bank clear
    ready_cycle = -1;
    for (int cycle = 1; cycle <= CLEAR_CYCLES_MAX && ready_cycle < 0; cycle++) begin
      @(negedge core_clk);
      if (hit_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
    if (ready_cycle < 0) begin
      $error("hit_ready not high within %0d cycles after reset", CLEAR_CYCLES_MAX);
      $display("LATENCY FAIL");
      $finish;
    end
    $display("latency: hit_ready high %0d cycles after reset", ready_cycle);

    // coefficients of every bin, back to back; SIN of even bins in the intercept form
    for (int bin = 0; bin < 4 * lanes; bin++) begin
      offer(KIND_WRITE, {8'(bin), 8'd0, 16'($urandom)}, 0);
      offer(KIND_WRITE, {ADDRESS_SIN + 8'(bin), 8'd0, bin % 2 == 0 ? 16'd128 : 16'($urandom)}, 0);
    end
    offer(KIND_READ, {ADDRESS_SIN, 24'd0}, 0);

    // back to back
    for (int index = 0; index < 200; index++) begin
      offer_mixed(index, 0);
    end

    // idle gaps of 1 to 9 cycles, some words still back to back
    for (int index = 0; index < 120; index++) begin
      offer_mixed(index, $urandom_range(3) == 0 ? 0 : $urandom_range(1, 9));
    end

    // one bin voted by every hit, so each read follows the write of the same word
    offer(KIND_WRITE, {ADDRESS_THRESHOLD, 12'd0, 12'd12}, 0);
    same_bin = random_hit();
    for (int index = 0; index < 40; index++) begin
      offer(KIND_HIT, same_bin, 0);
    end
    offer(KIND_MARKER, '0, 0);
    offer(KIND_HIT, same_bin, 0);
    offer(KIND_MARKER, '0, 3);

    repeat (DRAIN_CYCLES) @(negedge core_clk);
    watching = 1'b0;

    // tally
    hits = 0;
    markers = 0;
    packets = 0;
    back_to_back = 0;
    after_gap = 0;
    late_hits = 0;
    incomplete_hits = 0;
    incomplete_markers = 0;
    foreach (words[index]) begin
      if (words[index].kind == KIND_HIT) begin
        hits++;
        if (words[index].gap_edges == 4) begin
          back_to_back++;
        end else if (words[index].gap_edges > 4) begin
          after_gap++;
        end
        if (writes_seen[index] != POSITIONS * lanes) begin
          incomplete_hits++;
          note($sformatf("hit in word %0d has %0d of its %0d writes", index, writes_seen[index], POSITIONS * lanes));
        end else begin
          last_edges[last_write_edge[index]]++;
          if (last_write_edge[index] > limit) begin
            late_hits++;
            note($sformatf("hit in word %0d: last write at edge %0d", index, last_write_edge[index]));
          end
        end
      end else if (words[index].kind == KIND_MARKER) begin
        markers++;
        if (writes_seen[index] != POSITIONS * lanes) begin
          incomplete_markers++;
          note($sformatf("marker in word %0d has %0d of its %0d scrub writes", index, writes_seen[index],
                         POSITIONS * lanes));
        end
      end else begin
        packets++;
      end
    end
    for (int lane = 0; lane < lanes; lane++) begin
      missing_writes += expected_writes[lane].size();
      missing_reads += expected_reads[lane].size();
    end

    monitors = monitor_lane.size();
    $display("latency: %0d bank monitors, %0d lanes", monitors, lanes);
    for (int lane = 0; lane < lanes; lane++) begin
      $display("latency: lane %0d clear writes %0d", lane, clear_writes[lane]);
    end
    $display("latency: words accepted %0d: hits %0d (%0d back to back, %0d after a gap), markers %0d, packets %0d",
             words.size(), hits, back_to_back, after_gap, markers, packets);
    $display("latency: last write of a hit, edge after acceptance:");
    foreach (last_edges[edges]) begin
      $display("latency:   edge %0d: %0d hits", edges, last_edges[edges]);
    end
    for (int k = 0; k < POSITIONS; k++) begin
      int histogram [int];
      histogram = position_edges[k];
      foreach (histogram[edges]) begin
        $display("latency: position %0d writes at edge %0d: %0d", k, edges, histogram[edges]);
      end
    end
    foreach (scrub_edges[edges]) begin
      $display("latency: scrub writes at edge %0d: %0d", edges, scrub_edges[edges]);
    end
    $display("latency: limit edge %0d, late hits %0d, incomplete hits %0d, incomplete markers %0d", limit, late_hits,
             incomplete_hits, incomplete_markers);
    $display("latency: missing writes %0d, unexplained writes %0d, early writes %0d, unknown accesses %0d, clear errors %0d",
             missing_writes, unexplained_writes, early_writes, unknown_accesses, clear_errors);
    $display("latency: missing reads %0d, unexplained reads %0d, reads of a word in flight %0d", missing_reads,
             unexplained_reads, hazard_reads);

    failed = 1'b0;
    if (monitors != lanes || lanes < 1 || lanes > MAX_LANES) begin
      $display("latency: %0d bank monitors for %0d lanes", monitors, lanes);
      failed = 1'b1;
    end
    for (int lane = 0; lane < lanes; lane++) begin
      if (clear_writes[lane] != CLEAR_WORDS) begin
        failed = 1'b1;
      end
    end
    if (back_to_back < MIN_BACK_TO_BACK || after_gap < MIN_AFTER_GAP) begin
      $display("latency: too few hits back to back (%0d of %0d) or after a gap (%0d of %0d)", back_to_back,
               MIN_BACK_TO_BACK, after_gap, MIN_AFTER_GAP);
      failed = 1'b1;
    end
    if (late_hits != 0 || incomplete_hits != 0 || incomplete_markers != 0 || missing_writes != 0
        || unexplained_writes != 0 || early_writes != 0 || unknown_accesses != 0 || clear_errors != 0
        || missing_reads != 0 || unexplained_reads != 0 || hazard_reads != 0) begin
      failed = 1'b1;
    end

    if (failed) begin
      $error("vote latency check failed");
      $display("LATENCY FAIL");
    end else begin
      $display("LATENCY PASS");
    end
    $finish;
  end

endmodule

module bank_monitor (
  input logic clk,
  input logic rd_en,
  input logic [8:0] rd_addr,
  input logic wr_en,
  input logic [8:0] wr_addr
);

  int lane;

  initial begin
    lane = vote_latency_tb.register_bank($sformatf("%m"));
  end

  // The lane's registers change after this process reads them, so these are
  // the values that the bank samples at this edge. The read goes first, so a
  // read and a write of one word on the same edge count as a hazard.
  always @(posedge clk) begin
    if (vote_latency_tb.watching) begin
      if ($isunknown(rd_en) || (rd_en && $isunknown(rd_addr))) begin
        vote_latency_tb.unknown_access(lane);
      end else if (rd_en) begin
        vote_latency_tb.bank_read(lane, rd_addr);
      end
      if ($isunknown(wr_en) || (wr_en && $isunknown(wr_addr))) begin
        vote_latency_tb.unknown_access(lane);
      end else if (wr_en) begin
        vote_latency_tb.bank_write(lane, wr_addr);
      end
    end
  end

endmodule

bind cmt_bank_ram bank_monitor u_monitor (
  .clk(clk),
  .rd_en(rd_en),
  .rd_addr(rd_addr),
  .wr_en(wr_en),
  .wr_addr(wr_addr)
);
