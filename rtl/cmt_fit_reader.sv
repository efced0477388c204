module cmt_fit_reader #(
  parameter int DEPTH = 4,
  parameter int LEAD = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [8:0] first_word,
  input  logic first_half,
  input  logic [8:0] window,
  output logic rd_req,
  output logic [8:0] rd_word,
  input  logic rd_grant,
  input  logic [63:0] rd_data,
  input  logic rd_valid,
  output logic slot_valid,
  output logic slot_last,
  output logic slot_hit,
  output logic slot_keep,
  output logic [8:0] hit_wire,
  output logic [13:0] hit_tick
);

  import cmt_pkg::*;

  // every pass reads the FIT_WINDOW / 2 + 1 words that cover the window and
  // presents both halves of each, newest first, one a cycle. slots outside the
  // window are masked, so a pass always takes the same number of cycles.
  localparam int WORDS = FIT_WINDOW / 2 + 1;
  localparam int SLOTS = 2 * WORDS;
  localparam int POINTER = $clog2(DEPTH) + 1;
  localparam int HELD = $clog2(DEPTH + 1);
  localparam int LEAD_BITS = $clog2(LEAD + 1);

  // read requests
  logic [7:0] words_left;
  logic [HELD-1:0] reserved;
  logic grant;
  logic pop;
  logic [HELD-1:0] reserved_next;
  logic [7:0] words_left_next;

  // prefetch buffer, wire and tick of both halves
  logic [45:0] buffer [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [45:0] head;
  logic [22:0] half;
  logic [17:0] unused_charge;

  // slot sequence
  logic waiting;
  logic running;
  logic [LEAD_BITS-1:0] lead;
  logic [8:0] slot;
  logic [8:0] index;
  logic in_window;
  logic in_keep;

  assign grant = rd_req & rd_grant;
  assign pop = running & slot[0];
  assign reserved_next = reserved + HELD'(grant) - HELD'(pop);
  assign words_left_next = words_left - 8'(grant);

  // a word stays reserved from its grant until its second half is used, so the
  // buffer never overflows. a lead of 4 is the least that never finds the buffer
  // empty, whatever the writes do, and 6 keeps two cycles in hand.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      rd_word <= '0;
      words_left <= '0;
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
      if (start) begin
        rd_req <= 1'b1;
        rd_word <= first_word;
        words_left <= 8'(WORDS);
      end else begin
        rd_req <= (words_left_next != 8'd0) && (reserved_next < HELD'(DEPTH));
        words_left <= words_left_next;
        if (grant) begin
          rd_word <= rd_word - 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        buffer[i] <= '0;
      end
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (rd_valid) begin
        buffer[write_pointer[POINTER-2:0]] <= {rd_data[63:41], rd_data[31:9]};
        write_pointer <= write_pointer + POINTER'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER'(1);
      end
    end
  end

  // the fit does not use the charge
  assign unused_charge = {rd_data[40:32], rd_data[8:0]};
  assign head = buffer[read_pointer[POINTER-2:0]];
  assign half = slot[0] ? head[22:0] : head[45:23];

  // index is the slot's offset below E plus one
  assign in_window = (index != 9'd0) && (index <= window);
  assign in_keep = (index != 9'd0) && (index <= 9'(FIT_WINDOW));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      running <= 1'b0;
      lead <= '0;
      slot <= '0;
      index <= '0;
    end else begin
      if (start) begin
        waiting <= 1'b1;
        lead <= LEAD_BITS'(LEAD - 1);
        slot <= '0;
        index <= {8'd0, first_half};
      end else if (waiting) begin
        lead <= lead - LEAD_BITS'(1);
        if (lead == '0) begin
          waiting <= 1'b0;
          running <= 1'b1;
        end
      end else if (running) begin
        buffer_underflow : assert (write_pointer != read_pointer);
        slot <= slot + 9'd1;
        index <= index + 9'd1;
        if (slot == 9'(SLOTS - 1)) begin
          running <= 1'b0;
        end
      end
    end
  end

  // stage 1 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_last <= 1'b0;
      slot_hit <= 1'b0;
      slot_keep <= 1'b0;
      hit_wire <= '0;
      hit_tick <= '0;
    end else begin
      slot_valid <= running;
      slot_last <= running && (slot == 9'(SLOTS - 1));
      slot_hit <= running && in_window;
      slot_keep <= running && in_keep;
      hit_wire <= (running && in_window) ? half[22:14] : 9'd0;
      hit_tick <= (running && in_window) ? half[13:0] : 14'd0;
    end
  end

endmodule
