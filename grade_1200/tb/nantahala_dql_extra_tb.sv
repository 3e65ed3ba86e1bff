`timescale 1ns/1ps

module nantahala_dql_extra_tb;

  // VECTORS (layout in tests/cases/grade_1200/gen_extra_cases.py)
  localparam integer FILL_DEPTH = 1024;
  localparam integer DESC_DEPTH = 64;
  localparam integer ROW_DEPTH = 2048;
  localparam real RING_PERIOD_NS = 5.0;
  localparam integer CYCLE_LIMIT = 60000;

  reg [139:0] fill_mem [0:FILL_DEPTH-1];
  reg [63:0]  desc_mem [0:DESC_DEPTH-1];
  reg [523:0] row_mem [0:ROW_DEPTH-1];
  int         fill_count;
  int         desc_count;
  int         row_count;

  // PORTS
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

  // RUN STATE
  // Gate-level runs start every variable at random, so the flags that enable
  // the per-cycle process start cleared here and again in the main block.
  string       test_name;
  string       case_folder;
  real         period_ns;
  real         half_period_ns;
  int unsigned seed;
  bit [31:0]   random_state;
  int          fail_count = 0;
  int          cycle = 0;
  bit          fill_on = 1'b0;
  bit          desc_on = 1'b0;
  bit          rows_on = 1'b0;
  int          fill_next;
  int          desc_next;
  int          row_next;
  int          descriptors_done;
  int          stall_cycles;
  int          longest_stall;
  int          stall_run;
  bit          held_row;
  reg [511:0]  held_data;
  reg [7:0]    held_tag;
  bit          held_last;
  bit          ready_level;
  int          ready_left;
  real         last_clk_rise;
  real         last_ring_rise;

  // VERDICT
  function automatic void fail(input string message);
    fail_count = fail_count + 1;
    if (fail_count <= 20)
      $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  task automatic finish_run();
    $display("extra bench %s: %0d of %0d rows checked, %0d stall cycles, longest stall %0d, %0d cycles",
             test_name, row_next, row_count, stall_cycles, longest_stall, cycle);
    if (fail_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d checks failed", fail_count);
      $fatal(1, "extra bench %s failed", test_name);
    end
  endtask

  // CLOCKS
  initial begin
    clk = 1'b0;
    #0.001;
    forever #(half_period_ns) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.313;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) last_clk_rise = $realtime;
  always @(posedge ring_clk) last_ring_rise = $realtime;

  // A reset pin moves only where neither clock rises within 60 ps.
  task automatic away_from_edges();
    real now;
    for (int guard = 0; guard < 40; guard++) begin
      now = $realtime;
      if (last_clk_rise + period_ns - now > 0.06 && now - last_clk_rise > 0.06 &&
          last_ring_rise + RING_PERIOD_NS - now > 0.06 && now - last_ring_rise > 0.06)
        return;
      #0.05;
    end
  endtask

  // RANDOM NUMBERS
  function automatic bit [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    next_random = random_state;
  endfunction

  // OPERAND READY
  // The list test holds op_ready low for long runs and raises it briefly, so
  // the skid and the pipeline fill and rows pile up in the untransposed
  // engine's landed list. The NaN test stalls rarely.
  function automatic bit next_ready();
    bit [31:0] value;
    if (ready_left == 0) begin
      value = next_random();
      ready_level = !ready_level;
      if (test_name == "list")
        ready_left = ready_level ? 1 + value[1:0] : 8 + value[7:0] % 33;
      else
        ready_left = ready_level ? 1 + value[4:0] : value[1:0];
    end
    if (ready_left > 0)
      ready_left = ready_left - 1;
    next_ready = ready_level;
  endfunction

  // VECTOR FILES
  task automatic load_vectors();
    int rows_expected;
    reg [63:0] word;
    for (int i = 0; i < FILL_DEPTH; i++)
      fill_mem[i] = '0;
    for (int i = 0; i < DESC_DEPTH; i++)
      desc_mem[i] = '0;
    for (int i = 0; i < ROW_DEPTH; i++)
      row_mem[i] = '0;
    $readmemh({case_folder, "/", test_name, ".fill.hex"}, fill_mem);
    $readmemh({case_folder, "/", test_name, ".desc.hex"}, desc_mem);
    $readmemh({case_folder, "/", test_name, ".rows.hex"}, row_mem);

    fill_count = 0;
    while (fill_count < FILL_DEPTH && fill_mem[fill_count][139] === 1'b1)
      fill_count = fill_count + 1;
    desc_count = 0;
    while (desc_count < DESC_DEPTH && desc_mem[desc_count][63] === 1'b1)
      desc_count = desc_count + 1;
    row_count = 0;
    while (row_count < ROW_DEPTH && row_mem[row_count][523] === 1'b1)
      row_count = row_count + 1;

    rows_expected = 0;
    for (int i = 0; i < desc_count; i++) begin
      word = desc_mem[i];
      if (word[32])
        rows_expected = rows_expected + (word[31:23] + 1) * ((word[22:14] + 32) / 32) * 32;
      else
        rows_expected = rows_expected + (word[31:23] + 1) * (word[22:14] + 1);
    end
    if (fill_count == 0 || desc_count == 0 || row_count == 0)
      fail($sformatf("vectors %s/%s: expected fill, descriptor and row words; read %0d %0d %0d",
                     case_folder, test_name, fill_count, desc_count, row_count));
    if (rows_expected != row_count)
      fail($sformatf("vectors %s/%s: the descriptors give %0d rows, the row file holds %0d",
                     case_folder, test_name, rows_expected, row_count));
  endtask

  // DRIVE AT THE FALLING EDGE
  task automatic drive_step();
    bit [31:0] noise;
    reg [139:0] fill_word;
    reg [63:0] desc_word;

    noise = next_random();
    fill_word = fill_mem[fill_next < FILL_DEPTH ? fill_next : 0];
    fill_valid = fill_on && fill_next < fill_count;
    if (fill_valid) begin
      fill_data = fill_word[127:0];
      fill_addr = fill_word[137:128];
      fill_scale = fill_word[138];
    end else begin
      fill_data = {4{noise}};
      fill_addr = noise[9:0];
      fill_scale = noise[10];
    end

    noise = next_random();
    desc_word = desc_mem[desc_next < DESC_DEPTH ? desc_next : 0];
    desc_valid = desc_on && desc_next < desc_count;
    if (desc_valid) begin
      desc_tile = desc_word[0];
      desc_base = desc_word[11:1];
      desc_format = desc_word[13:12];
      desc_width = desc_word[22:14];
      desc_groups = desc_word[31:23];
      desc_transpose = desc_word[32];
      desc_scale_base = desc_word[41:33];
      desc_tag = desc_word[49:42];
    end else begin
      {desc_tile, desc_base, desc_format, desc_width, desc_groups} = noise;
      {desc_transpose, desc_scale_base, desc_tag} = noise[31:14];
    end

    op_ready = rows_on ? next_ready() : 1'b0;
  endtask

  // ROW CHECK
  task automatic check_row();
    reg [523:0] expected;
    int lane;
    expected = row_mem[row_next];
    if (op_data !== expected[511:0]) begin
      lane = 0;
      for (int i = 31; i >= 0; i--)
        if (op_data[16*i +: 16] !== expected[16*i +: 16])
          lane = i;
      fail($sformatf("row %0d (tag %h): lane %0d expected %h actual %h", row_next, expected[519:512], lane,
                     expected[16*lane +: 16], op_data[16*lane +: 16]));
    end
    if (op_tag !== expected[519:512])
      fail($sformatf("row %0d: op_tag expected %h actual %h", row_next, expected[519:512], op_tag));
    if (op_last !== expected[520])
      fail($sformatf("row %0d: op_last expected %b actual %b", row_next, expected[520], op_last));
    if (op_last)
      descriptors_done = descriptors_done + 1;
    if (descriptors_done > desc_next)
      fail($sformatf("row %0d: ends descriptor %0d, but only %0d were accepted", row_next, descriptors_done, desc_next));
    row_next = row_next + 1;
  endtask

  // SAMPLE
  // Outputs change only at rising edges, so 50 ps after the drive the
  // transfers of the coming rising edge are known.
  task automatic sample_step();
    if (fill_valid && fill_ready)
      fill_next = fill_next + 1;
    if (desc_valid && desc_ready)
      desc_next = desc_next + 1;
    if (!rows_on)
      return;

    if (op_last && !op_valid)
      fail("op_last high with op_valid low");
    if (held_row) begin
      if (!op_valid)
        fail("op_valid fell before the row was taken");
      else if (op_data !== held_data || op_tag !== held_tag || op_last !== held_last)
        fail($sformatf("row %0d changed before it was taken", row_next));
    end
    held_row = op_valid && !op_ready;
    held_data = op_data;
    held_tag = op_tag;
    held_last = op_last;

    if (op_valid && !op_ready) begin
      stall_cycles = stall_cycles + 1;
      stall_run = stall_run + 1;
      if (stall_run > longest_stall)
        longest_stall = stall_run;
    end else begin
      stall_run = 0;
    end

    if (op_valid && op_ready) begin
      if (row_next >= row_count)
        fail($sformatf("row taken beyond the %0d expected: tag %h data %h", row_count, op_tag, op_data));
      else
        check_row();
    end
  endtask

  initial begin
    @(posedge clk);
    forever begin
      @(negedge clk);
      cycle = cycle + 1;
      drive_step();
      #0.05;
      sample_step();
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
    #0.1;
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "nan";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases/grade_1200";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8333;
    half_period_ns = period_ns / 2.0;
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 32'h1;

    fail_count = 0;
    cycle = 0;
    fill_on = 0;
    desc_on = 0;
    rows_on = 0;
    fill_next = 0;
    desc_next = 0;
    row_next = 0;
    descriptors_done = 0;
    stall_cycles = 0;
    longest_stall = 0;
    stall_run = 0;
    held_row = 0;
    held_data = '0;
    held_tag = '0;
    held_last = 0;
    ready_level = 0;
    ready_left = 0;
    last_clk_rise = 0.0;
    last_ring_rise = 0.0;

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0000;
    fill_valid = 1'b0;
    fill_data = '0;
    fill_addr = '0;
    fill_scale = 1'b0;
    desc_valid = 1'b0;
    desc_tile = 1'b0;
    desc_base = '0;
    desc_format = '0;
    desc_width = '0;
    desc_groups = '0;
    desc_transpose = 1'b0;
    desc_scale_base = '0;
    desc_tag = '0;
    op_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;

    if (test_name != "nan" && test_name != "list")
      fail($sformatf("unknown test %s", test_name));
    load_vectors();
    if (fail_count != 0)
      finish_run();

    // RESET
    // Both resets are held for 4 ring_clk cycles and a little more.
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(4.0 * RING_PERIOD_NS + 0.4);
    away_from_edges();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int waited = 0; waited < 400 && !(fill_ready && desc_ready); waited++)
      @(negedge clk);
    if (!(fill_ready && desc_ready))
      fail("fill_ready and desc_ready did not rise within 400 cycles of the reset");

    // FILL
    fill_on = 1;
    while (fill_next < fill_count && cycle < CYCLE_LIMIT)
      wait_cycles(1);
    fill_on = 0;
    if (fill_next != fill_count)
      fail($sformatf("fill: %0d of %0d beats taken", fill_next, fill_count));

    // DESCRIPTORS AND ROWS
    // The list test opens with op_ready low for 120 cycles.
    ready_level = test_name != "list";
    ready_left = test_name == "list" ? 120 : 0;
    rows_on = 1;
    desc_on = 1;
    while (row_next < row_count && cycle < CYCLE_LIMIT && fail_count < 20)
      wait_cycles(1);
    desc_on = 0;
    wait_cycles(16);
    if (desc_next != desc_count)
      fail($sformatf("descriptors: %0d of %0d taken", desc_next, desc_count));
    if (row_next != row_count)
      fail($sformatf("rows: %0d of %0d taken", row_next, row_count));
    if (op_valid)
      fail("op_valid high after the last expected row");
    finish_run();
  end

  // WATCHDOG
  initial begin
    #200000;
    fail("watchdog: the run did not end within 200 us");
    finish_run();
  end

endmodule
