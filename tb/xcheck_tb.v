`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF_NS = 0.46875;
  localparam real RING_HALF_NS = 2.5;
  localparam real RESET_MIN_NS = 20.0;
  localparam integer CHECK_CYCLES = 400;

  reg          clk;
  reg          rst_n;
  reg          ring_clk;
  reg          ring_rst_n;
  reg          scan_en;
  reg          test_mode;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;
  reg          fill_valid;
  wire         fill_ready;
  reg  [127:0] fill_data;
  reg  [9:0]   fill_addr;
  reg          fill_scale;
  reg          desc_valid;
  wire         desc_ready;
  reg          desc_tile;
  reg  [10:0]  desc_base;
  reg  [1:0]   desc_format;
  reg  [8:0]   desc_width;
  reg  [8:0]   desc_groups;
  reg          desc_transpose;
  reg  [8:0]   desc_scale_base;
  reg  [7:0]   desc_tag;
  wire         op_valid;
  reg          op_ready;
  wire [511:0] op_data;
  wire [7:0]   op_tag;
  wire         op_last;
  reg          ring_in_valid;
  reg  [7:0]   ring_in_data;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;

  nantahala_dql dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .fill_addr       (fill_addr),
    .fill_scale      (fill_scale),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_tile       (desc_tile),
    .desc_base       (desc_base),
    .desc_format     (desc_format),
    .desc_width      (desc_width),
    .desc_groups     (desc_groups),
    .desc_transpose  (desc_transpose),
    .desc_scale_base (desc_scale_base),
    .desc_tag        (desc_tag),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_data         (op_data),
    .op_tag          (op_tag),
    .op_last         (op_last),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.313;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // IDLE INPUTS
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0000;
    fill_valid = 1'b0;
    fill_data = 128'h0;
    fill_addr = 10'h000;
    fill_scale = 1'b0;
    desc_valid = 1'b0;
    desc_tile = 1'b0;
    desc_base = 11'h000;
    desc_format = 2'b00;
    desc_width = 9'h000;
    desc_groups = 9'h000;
    desc_transpose = 1'b0;
    desc_scale_base = 9'h000;
    desc_tag = 8'h00;
    op_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  end

  // CHECK
  integer unknowns;
  integer samples;
  reg     checking;
  wire [20:0] control = {fill_ready, desc_ready, op_valid, op_last, ring_out_valid, scan_out};

  always @(negedge clk or negedge ring_clk) begin
    if (checking) begin
      samples = samples + 1;
      if (^control === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("xcheck: unknown control output at %0.3f ns: fill_ready %b desc_ready %b op_valid %b op_last %b ring_out_valid %b scan_out %b",
                   $realtime, fill_ready, desc_ready, op_valid, op_last, ring_out_valid, scan_out);
      end
    end
  end

  // Both resets at their minimum length, 4 ring_clk cycles, with both clocks
  // running. +no_reset leaves them high, which must fail.
  initial begin
    unknowns = 0;
    samples = 0;
    checking = 1'b0;
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      #(RESET_MIN_NS + 0.2);
    end else begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(RESET_MIN_NS + 0.2);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end

    // judge from the third edge of each clock after the release
    repeat (3) @(posedge ring_clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    if (unknowns == 0 && samples > 0) begin
      $display("XCHECK PASS: no unknown control output in %0d samples after reset", samples);
      $finish;
    end
    $display("XCHECK FAIL: %0d of %0d samples had an unknown control output", unknowns, samples);
    $fatal(1);
  end

endmodule
