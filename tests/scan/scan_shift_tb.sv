`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime SHIFT_PERIOD_NS = 40.0;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [31:0] hit_data = '0;
  logic [1:0] hit_type = '0;
  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [63:0] cand_data;
  logic cand_kind;
  logic cand_valid;
  logic cand_ready = 1'b0;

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

  int length[CHAINS];
  int inverted[CHAINS];
  int pattern_bits;
  int shifts;
  bit pattern[CHAINS][$];
  logic observed[CHAINS][$];

  // delay at which the whole pattern leaves the chain, or -1
  function automatic int pattern_delay(int chain);
    for (int delay = 1; delay + pattern_bits - 1 <= shifts; delay++) begin
      int agreeing = 0;
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        if (observed[chain][delay - 1 + bit_index] === (pattern[chain][bit_index] ^ inverted[chain][0])) begin
          agreeing++;
        end
      end
      if (agreeing == pattern_bits) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int failed_chains;
    bit [31:0] lfsr;

    // chain lengths and polarity from the netlist trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $fatal(1, "chain %0d: length or inversion not given", chain);
      end
    end
    if (!$value$plusargs("pattern_bits=%d", pattern_bits) || pattern_bits < 32) begin
      $fatal(1, "pattern_bits not given or under 32");
    end
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $fatal(1, "chain %0d: length %0d", chain, length[chain]);
      end
      if (length[chain] + pattern_bits > shifts) begin
        shifts = length[chain] + pattern_bits;
      end
    end

    // a different pseudo-random stream into each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
      for (int shift = 0; shift < shifts; shift++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain].push_back(lfsr[0]);
      end
    end

    // shift mode at 25 MHz on both clocks: inputs change half a period before each rising edge
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][shift];
      end
      #(SHIFT_PERIOD_NS / 2);
      core_clk = 1'b1;
      link_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2);
      core_clk = 1'b0;
      link_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
      end
    end

    // bit k of the pattern must leave after exactly length + k shifts
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first;
      int delay;
      mismatches = 0;
      first = -1;
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        logic expected;
        logic seen;
        expected = pattern[chain][bit_index] ^ inverted[chain][0];
        seen = observed[chain][length[chain] - 1 + bit_index];
        if (seen !== expected) begin
          mismatches++;
          if (first < 0) begin
            first = bit_index;
          end
        end
      end
      if (mismatches == 0) begin
        $display("chain %0d: %0d pattern bits out after exactly %0d shifts", chain, pattern_bits, length[chain]);
      end else begin
        failed_chains++;
        delay = pattern_delay(chain);
        $display("chain %0d: %0d of %0d pattern bits wrong after %0d shifts (first: bit %0d, %b for %b); %s",
                 chain, mismatches, pattern_bits, length[chain], first,
                 observed[chain][length[chain] - 1 + first], pattern[chain][first] ^ inverted[chain][0],
                 delay < 0 ? "the pattern never leaves whole" : $sformatf("the pattern leaves after %0d shifts", delay));
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d of %0d chains fail", failed_chains, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
