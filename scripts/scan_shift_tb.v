`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam integer WINDOW = 128;      // bits compared on every chain
  localparam integer MAX_CYCLES = 8192;

  reg          clk;
  reg          ring_clk;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;
  wire         fill_ready;
  wire         desc_ready;
  wire         op_valid;
  wire [511:0] op_data;
  wire [7:0]   op_tag;
  wire         op_last;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;

  // SHIFT MODE
  // Both clocks run in phase at 10 ns, and the resets stay released.
  nantahala_dql dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .fill_valid      (1'b0),
    .fill_ready      (fill_ready),
    .fill_data       (128'd0),
    .fill_addr       (10'd0),
    .fill_scale      (1'b0),
    .desc_valid      (1'b0),
    .desc_ready      (desc_ready),
    .desc_tile       (1'b0),
    .desc_base       (11'd0),
    .desc_format     (2'd0),
    .desc_width      (9'd0),
    .desc_groups     (9'd0),
    .desc_transpose  (1'b0),
    .desc_scale_base (9'd0),
    .desc_tag        (8'd0),
    .op_valid        (op_valid),
    .op_ready        (1'b0),
    .op_data         (op_data),
    .op_tag          (op_tag),
    .op_last         (op_last),
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;
  always @(clk) ring_clk = clk;

  // CHAIN TABLE
  integer length [0:CHAINS-1];
  integer inverting [0:CHAINS-1];
  integer chain;
  integer longest;
  integer cycles;
  integer value;
  reg [8*16-1:0] name;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN SHIFT FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      $sformat(name, "inverting%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN SHIFT FAIL: no inversion count given for chain %0d", chain);
        $finish;
      end
      inverting[chain] = value;
      if (length[chain] < 1 || length[chain] + WINDOW > MAX_CYCLES) begin
        $display("SCAN SHIFT FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + WINDOW;
  end

  // SHIFT
  // The input for edge t is applied at the falling edge before it, and the
  // output is sampled at the same falling edge, so a chain of L flops shows
  // before edge t what it was given before edge t - L.
  reg [15:0] given [0:MAX_CYCLES];
  reg [15:0] seen [0:MAX_CYCLES];
  reg [31:0] lfsr;
  integer cycle;

  initial begin
    lfsr = 32'hACE1_2468;
    scan_in = 16'd0;
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[15:0] ^ lfsr[31:16];
      given[cycle] = scan_in;
    end
    @(negedge clk);
    seen[cycles + 1] = scan_out;
    judge;
    $finish;
  end

  // JUDGE
  integer failed;
  integer wrong;
  integer first_wrong;
  integer delay;
  integer found;
  integer offset;
  integer mismatches;
  reg expected;

  task judge;
    begin
      failed = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        wrong = 0;
        first_wrong = 0;
        for (cycle = length[chain] + 1; cycle <= cycles + 1; cycle = cycle + 1) begin
          expected = given[cycle - length[chain]][chain] ^ inverting[chain][0];
          if (seen[cycle][chain] !== expected) begin
            if (wrong == 0)
              first_wrong = cycle;
            wrong = wrong + 1;
          end
        end
        if (wrong == 0) begin
          $display("chain %2d length %4d inverting %4d: pass, %0d bits out after %0d shifts",
                   chain, length[chain], inverting[chain], cycles + 1 - length[chain], length[chain]);
        end else begin
          failed = failed + 1;
          // the delay and polarity at which the output does follow the input, if any
          found = 0;
          for (delay = 1; delay + WINDOW <= cycles && found == 0; delay = delay + 1) begin
            for (offset = 0; offset < 2 && found == 0; offset = offset + 1) begin
              mismatches = 0;
              for (cycle = delay + 1; cycle <= delay + WINDOW; cycle = cycle + 1)
                if (seen[cycle][chain] !== (given[cycle - delay][chain] ^ offset[0]))
                  mismatches = mismatches + 1;
              if (mismatches == 0)
                found = 2 * delay + offset;
            end
          end
          if (found)
            $display("chain %2d length %4d inverting %4d: FAIL, %0d of %0d bits wrong; the pattern comes out after %0d shifts, %0s",
                     chain, length[chain], inverting[chain], wrong, cycles + 1 - length[chain],
                     found / 2, found % 2 ? "inverted" : "not inverted");
          else
            $display("chain %2d length %4d inverting %4d: FAIL, %0d of %0d bits wrong, first at shift %0d (got %b); the pattern never comes out",
                     chain, length[chain], inverting[chain], wrong, cycles + 1 - length[chain],
                     first_wrong, seen[first_wrong][chain]);
        end
      end
      if (failed == 0)
        $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, cycles);
      else
        $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
