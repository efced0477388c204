module cmt_link_out (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_port_rst_n,
  input  logic link_clk,
  input  logic link_rst_n,
  input  logic link_port_rst_n,
  input  logic ans_valid,
  input  logic [63:0] ans_data,
  output logic ans_ready,
  input  logic rec_valid,
  input  logic [63:0] rec_data,
  output logic rec_ready,
  output logic [63:0] cand_data,
  output logic cand_kind,
  output logic cand_valid,
  input  logic cand_ready,
  input  logic scan_en
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // write side states
  localparam logic [1:0] WRITE_RUN = 2'd0;
  localparam logic [1:0] WRITE_REQUEST = 2'd1;
  localparam logic [1:0] WRITE_RELEASE = 2'd2;

  // read side states, one flop each, so that the crossing copies come straight from flops
  logic read_run;
  logic read_acknowledge;
  logic read_reset;

  logic [1:0] write_state;
  logic clear_request;
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [7:0][64:0] storage;  // packed, because each word has a clock gate of its own and must stay flops

  // crossings
  logic request_seen;
  logic acknowledge_seen;
  logic read_reset_seen;
  logic [3:0] read_gray_seen;
  logic [3:0] write_gray_seen;

  cmt_sync #(.WIDTH(1)) u_request_sync (
    .clk(link_clk),
    .rst_n(link_rst_n),
    .d(clear_request),
    .q(request_seen)
  );

  cmt_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(read_acknowledge),
    .q(acknowledge_seen)
  );

  cmt_sync #(.WIDTH(1)) u_read_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(read_reset),
    .q(read_reset_seen)
  );

  cmt_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(read_gray),
    .q(read_gray_seen)
  );

  cmt_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk(link_clk),
    .rst_n(link_rst_n),
    .d(write_gray),
    .q(write_gray_seen)
  );

  // write side
  logic full;
  logic write_open;
  logic write_enable;
  logic [64:0] write_word;

  assign full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign write_open = write_state == WRITE_RUN && !read_reset_seen && !full;
  assign ans_ready = write_open;
  assign rec_ready = write_open && !ans_valid;
  assign write_enable = write_open && (ans_valid || rec_valid);
  assign write_word = ans_valid ? {1'b1, ans_data} : {1'b0, rec_data};

  // A core reset restarts the handshake at the request, which also holds the
  // FIFO full for every word offered while in reset. The first acknowledge
  // seen after the reset is taken as the answer to this request. That is safe
  // because a reset of the specification's minimum length outlasts the read
  // side's reaction to the request, which takes at most three link_clk cycles.
  // The request therefore rises with the pin, ahead of the core's own reset.
  logic [1:0] write_next;

  always_comb begin
    write_next = write_state;
    case (write_state)
      WRITE_RUN: begin
        if (read_reset_seen) write_next = WRITE_REQUEST;
      end
      WRITE_REQUEST: begin
        if (acknowledge_seen) write_next = WRITE_RELEASE;
      end
      default: begin
        if (!acknowledge_seen) write_next = read_reset_seen ? WRITE_REQUEST : WRITE_RUN;
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_state <= WRITE_REQUEST;
    end else begin
      write_state <= write_next;
    end
  end

  always_ff @(posedge core_clk or negedge core_port_rst_n) begin
    if (!core_port_rst_n) begin
      clear_request <= 1'b1;
    end else begin
      clear_request <= write_next == WRITE_REQUEST;
    end
  end

  // The pointers and the storage have no reset. A reset would change them
  // between clock edges while the other side samples them, so each side only
  // clears its pointer at its own edge, inside the handshake.
  always_ff @(posedge core_clk) begin
    if (write_state == WRITE_REQUEST && acknowledge_seen) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary + 4'd1;
      write_gray <= to_gray(write_binary + 4'd1);
    end
  end

  for (genvar word = 0; word < 8; word++) begin : g_word
    logic word_write;
    logic word_clk;

    assign word_write = write_enable && write_binary[2:0] == 3'(word);

    cmt_clock_gate u_gate (
      .clk_in(core_clk),
      .enable(word_write),
      .test_enable(scan_en),
      .clk_out(word_clk)
    );

    always_ff @(posedge word_clk) begin
      storage[word] <= write_word;
    end
  end

  // read side
  logic fifo_ready;
  logic load;
  logic output_full;

  assign fifo_ready = read_run && !request_seen && write_gray_seen != read_gray;
  assign load = fifo_ready && (!output_full || cand_ready);

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_run <= 1'b0;
      read_acknowledge <= 1'b0;
    end else if (read_acknowledge) begin
      if (!request_seen) begin
        read_run <= 1'b1;
        read_acknowledge <= 1'b0;
      end
    end else if (request_seen) begin
      read_run <= 1'b0;
      read_acknowledge <= 1'b1;
    end
  end

  // the link reset's flag rises with the pin, like the core's request
  always_ff @(posedge link_clk or negedge link_port_rst_n) begin
    if (!link_port_rst_n) begin
      read_reset <= 1'b1;
    end else if (!read_acknowledge && request_seen) begin
      read_reset <= 1'b0;
    end
  end

  always_ff @(posedge link_clk) begin
    if (!read_acknowledge && request_seen) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_binary <= read_binary + 4'd1;
      read_gray <= to_gray(read_binary + 4'd1);
    end
  end

  // output register, kept through a core reset until taken
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      output_full <= 1'b0;
      cand_kind <= 1'b0;
      cand_data <= '0;
    end else if (load) begin
      output_full <= 1'b1;
      {cand_kind, cand_data} <= storage[read_binary[2:0]];
    end else if (cand_ready) begin
      output_full <= 1'b0;
    end
  end

  // A copy of output_full for the port alone, which falls with the pin. The
  // read pointer crosses to the core, so it steps on output_full, which the
  // link side's own reset clears at a clock edge.
  always_ff @(posedge link_clk or negedge link_port_rst_n) begin
    if (!link_port_rst_n) begin
      cand_valid <= 1'b0;
    end else if (load) begin
      cand_valid <= 1'b1;
    end else if (cand_ready) begin
      cand_valid <= 1'b0;
    end
  end

endmodule
