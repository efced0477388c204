package cmt_pkg;

  // word types on hit_type
  localparam logic [1:0] TYPE_HIT = 2'd0;
  localparam logic [1:0] TYPE_MARKER = 2'd1;
  localparam logic [1:0] TYPE_WRITE = 2'd2;
  localparam logic [1:0] TYPE_READ = 2'd3;

  // register addresses
  localparam logic [7:0] ADDR_COS = 8'h00;
  localparam logic [7:0] ADDR_SIN = 8'h20;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h40;
  localparam logic [7:0] ADDR_DECAY = 8'h41;
  localparam logic [7:0] ADDR_CHARGE_SHIFT = 8'h42;
  localparam logic [7:0] ADDR_BAND = 8'h48;
  localparam logic [7:0] ADDR_TRIM = 8'h49;
  localparam logic [7:0] ADDR_MIN_HITS = 8'h4A;
  localparam logic [7:0] ADDR_SPAN_MIN = 8'h4B;
  localparam logic [7:0] ADDR_VETO_RATIO = 8'h4C;
  localparam logic [7:0] ADDR_SLICE = 8'h70;
  localparam logic [7:0] ADDR_HITS = 8'h71;
  localparam logic [7:0] ADDR_QUEUE_DROPS = 8'h72;
  localparam logic [7:0] ADDR_FIT_DROPS = 8'h73;
  localparam logic [7:0] ADDR_FIT_REJECTS = 8'h74;
  localparam logic [7:0] ADDR_RECORDS = 8'h75;
  localparam logic [7:0] ADDR_ID = 8'h7F;

  // reset values
  localparam logic [11:0] RESET_THRESHOLD = 12'd64;
  localparam logic [1:0] RESET_DECAY = 2'd1;
  localparam logic [2:0] RESET_CHARGE_SHIFT = 3'd4;
  localparam logic [15:0] RESET_BAND = 16'd8192;
  localparam logic [7:0] RESET_TRIM = 8'd32;
  localparam logic [8:0] RESET_MIN_HITS = 9'd16;
  localparam logic [13:0] RESET_SPAN_MIN = 14'd4096;
  localparam logic [7:0] REVISION = 8'd1;

  // fitter schedule
  localparam int FIT_WINDOW = 256;
  localparam int FIT_CYCLES = 1280;
  localparam int FIT_GUARD = 321;

endpackage
