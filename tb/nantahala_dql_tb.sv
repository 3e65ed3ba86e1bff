`timescale 1ns/1ps

module nantahala_dql_tb;

  // VECTOR LAYOUT (see model/gen_cases.py)
  localparam integer FILL_DEPTH = 16384;
  localparam integer DESC_DEPTH = 4096;
  localparam integer ROW_DEPTH = 16384;
  localparam integer SEGMENT_LIMIT = 32;
  localparam integer TRACKED_DESCRIPTORS = 64;

  localparam [3:0] OP_END = 4'h0;
  localparam [3:0] OP_BEAT = 4'h1;
  localparam [3:0] OP_DESC = 4'h1;
  localparam [3:0] OP_IDLE = 4'h2;
  localparam [3:0] OP_WAIT_DONE = 4'h3;
  localparam [3:0] OP_WAIT_ROWS = 4'h3;
  localparam [3:0] OP_WAIT_ACCEPTED = 4'h4;
  localparam [3:0] OP_HEADER = 4'hE;
  localparam [3:0] OP_EOF = 4'hF;

  localparam integer FLAG_RACE = 0;
  localparam integer FLAG_LATENCY = 1;
  localparam integer FLAG_MEASURE_BEGIN = 2;
  localparam integer FLAG_MEASURE_END = 3;
  localparam integer FLAG_GAP_BEFORE = 4;
  localparam integer FLAG_GAP_INSIDE = 5;
  localparam integer FLAG_NEXT_CYCLE = 6;
  localparam integer FLAG_FOCUS = 7;
  localparam integer OLD_OR_NEW = 50;

  localparam integer DESC_IDLE = 0;
  localparam integer DESC_QUEUED = 1;
  localparam integer DESC_DONE = 2;
  localparam integer DESC_DROPPED = 3;

  // RING REGISTERS
  localparam [4:0] REG_ID = 5'h00;
  localparam [4:0] REG_MODE = 5'h01;
  localparam [4:0] REG_CREDIT = 5'h02;
  localparam [4:0] REG_SNAP = 5'h03;
  localparam [4:0] REG_ROWS = 5'h04;
  localparam [4:0] REG_STALLS = 5'h08;

  localparam integer READY_ALWAYS = 0;
  localparam integer READY_RANDOM = 1;
  localparam integer READY_LOW = 2;
  localparam integer READY_BURSTS = 3;

  localparam integer KIND_CORE = 0;
  localparam integer KIND_RING = 1;
  localparam integer KIND_BOTH = 2;

  localparam real RING_PERIOD_NS = 5.0;
  localparam real RESET_MIN_NS = 4.0 * RING_PERIOD_NS;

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

  // RUN SETTINGS
  string       test_name;
  string       case_name;
  real         period_ns;
  real         half_period_ns;
  int unsigned seed;
  int          fail_count = 0;

  // VECTORS
  reg [159:0] fill_mem [0:FILL_DEPTH-1];
  reg [127:0] desc_mem [0:DESC_DEPTH-1];
  reg [511:0] row_mem [0:ROW_DEPTH-1];
  int         fill_segment [0:SEGMENT_LIMIT-1];
  int         desc_segment [0:SEGMENT_LIMIT-1];
  int         segment_count;

  // CYCLE STATE
  // Gate-level runs start the bench's variables at random, and a clock set at
  // time 0 may give an edge before the main initial block has run, so the
  // flags that enable checks start cleared.
  int  cycle = 0;
  bit  core_checks_on = 1'b0;
  bit  ring_checks_on = 1'b0;
  bit  sampled_fill_ready;
  bit  sampled_desc_ready;
  bit  sampled_op_valid;
  bit  sampled_fill_fire;
  bit  sampled_desc_fire;
  int  core_low_edges;
  int  core_high_edges;
  bit  core_blocked;
  int  ring_low_edges;
  int  ring_high_edges;
  bit  ring_blocked;
  real last_clk_rise;
  real last_ring_rise;

  // FILL ENGINE
  bit  fill_running;
  bit  fill_ended;
  int  fill_entry;
  int  fill_idle_left;
  bit  fill_idle_armed;
  bit  fill_candidate;
  bit  fill_candidate_race;
  bit  fill_offer_race;
  int  fill_segment_accepted;
  int  fill_beat_cycle [0:FILL_DEPTH-1];
  int  fill_first_offer;
  int  fill_window_beats;
  int  fill_last_cycle;

  // DESCRIPTOR ENGINE
  bit  desc_running;
  bit  desc_ended;
  int  desc_entry;
  int  desc_idle_left;
  bit  desc_idle_armed;
  bit  desc_candidate;
  bit  desc_candidate_race;
  int  desc_segment_accepted;

  // SCOREBOARD
  int  pending [0:TRACKED_DESCRIPTORS-1];
  int  pending_head;
  int  pending_count;
  int  row_offset;
  int  desc_state [0:DESC_DEPTH-1];
  int  desc_accept_cycle [0:DESC_DEPTH-1];
  int  desc_first_cycle [0:DESC_DEPTH-1];
  int  desc_last_cycle [0:DESC_DEPTH-1];
  int  desc_max_gap [0:DESC_DEPTH-1];   // empty cycles before and within its rows
  int  last_row_cycle;
  bit  held_row;
  reg [511:0] held_data;
  reg [7:0]   held_tag;
  bit  held_last;
  longint rows_total;

  // FIGURES
  int  latency_max;
  int  latency_align_max [0:3];
  int  latency_count;
  bit  measuring;
  int  measure_first;
  int  measure_last;
  real measure_first_ns;
  real measure_last_ns;
  int  measure_rows;
  int  measure_max_gap;
  int  focus_desc;
  bit  focus_active;
  int  focus_fill_beats;
  int  focus_gap;

  int  credit_extra;            // descriptors taken beyond the credit

  // OLD OR NEW READS
  int  line_version [0:511];    // -1 unseen, 0 old, 1 new
  int  pair_version [0:255];
  int  old_or_new_count;
  int  lines_new_total;
  int  lines_seen_total;
  int  pairs_new_total;
  int  pairs_seen_total;

  // FILL CREDIT WITH THE BANKS IDLE
  int  fill_credit_watch = 0;   // credit that fill_ready must follow exactly, 0 when off
  bit  fill_fire_last;          // beat taken at the last rising edge
  bit  fill_fire_before;        // beat taken at the edge before

  // COUNTERS AS THE CORE SHOULD SEE THEM
  bit          count_on;
  int unsigned expected_rows;
  int unsigned expected_stalls;

  // OPERAND READY
  int          ready_mode;
  int          ready_percent;
  int          ready_run;
  bit          ready_hold;
  bit [31:0]   random_state;

  // RING NODE REFERENCE
  int          node_position;
  bit          node_serve;
  reg [7:0]    node_command;
  bit          seen_in_valid;
  reg [7:0]    seen_in_data;
  int          ring_quiet;
  int          ring_packets_out;
  reg [7:0]    ring_read_value;
  int          ring_read_count;
  reg [7:0]    expected_mode;
  reg [7:0]    expected_credit;
  int          ring_resets;
  event        ring_data_sampled;

  // FAILURES AND VERDICT

  function automatic void fail(input string message);
    fail_count = fail_count + 1;
    if (fail_count <= 30)
      $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  task automatic finish_run();
    $display("FIGURE rows_checked %0d", rows_total);
    $display("FIGURE cycles %0d", cycle);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", fail_count);
    $finish;
  endtask

  // FIELD ACCESS

  function automatic [3:0] fill_op(input [159:0] word);
    fill_op = word[143:140];
  endfunction

  function automatic [15:0] fill_arg(input [159:0] word);
    fill_arg = word[159:144];
  endfunction

  function automatic [3:0] desc_op(input [127:0] word);
    desc_op = word[127:124];
  endfunction

  function automatic [15:0] desc_arg(input [127:0] word);
    desc_arg = word[111:96];
  endfunction

  function automatic bit desc_flag(input [127:0] word, input int flag);
    desc_flag = word[112 + flag];
  endfunction

  function automatic int desc_first_row(input [127:0] word);
    desc_first_row = word[79:64];
  endfunction

  function automatic int desc_row_count(input [127:0] word);
    desc_row_count = word[95:80];
  endfunction

  // rows from the descriptor fields
  function automatic int rows_of_fields(input [127:0] word);
    int columns;
    int groups;
    columns = word[22:14] + 1;
    groups = word[31:23] + 1;
    if (word[32])
      rows_of_fields = groups * ((columns + 31) / 32) * 32;
    else
      rows_of_fields = columns * groups;
  endfunction

  // line and scale that lane of an operand row is computed from
  task automatic lane_source(input [127:0] word, input int row, input int lane, output int line, output int scale);
    int columns;
    int blocks;
    int stored;
    int code;
    int first;
    int bits;
    bits = word[13] ? 8 : 4;
    columns = word[22:14] + 1;
    if (word[32]) begin
      blocks = (columns + 31) / 32;
      stored = (row / (32 * blocks)) * columns + 32 * ((row / 32) % blocks) + lane;
      code = row % 32;
      first = {word[11:3], 2'b00};
    end else begin
      stored = row;
      code = lane;
      first = word[11:1];
    end
    line = ((first + stored * bits + code * bits / 32) % 2048) / 4;
    scale = (word[41:33] + stored) % 512;
  endtask

  // CLOCKS

  initial begin
    clk = 1'b0;
    #0.001;
    forever begin
      #(half_period_ns) clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #0.313;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) last_clk_rise = $realtime;
  always @(posedge ring_clk) last_ring_rise = $realtime;

  // Wait until neither clock rises within 60 ps, so that an asynchronous pin
  // never changes in the time step of an edge.
  task automatic away_from_edges();
    real now;
    real to_clk;
    real to_ring;
    for (int guard = 0; guard < 40; guard++) begin
      now = $realtime;
      to_clk = last_clk_rise + period_ns - now;
      to_ring = last_ring_rise + RING_PERIOD_NS - now;
      if (to_clk > 0.06 && now - last_clk_rise > 0.06 && to_ring > 0.06 && now - last_ring_rise > 0.06)
        return;
      #0.05;
    end
  endtask

  // OPERAND READY PATTERNS

  function automatic bit [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    next_random = random_state;
  endfunction

  function automatic bit next_ready();
    bit [31:0] value;
    case (ready_mode)
      READY_ALWAYS: next_ready = 1'b1;
      READY_RANDOM: begin
        value = next_random();
        next_ready = (value % 100) < ready_percent;
      end
      READY_LOW: next_ready = 1'b0;
      default: begin
        if (ready_run == 0) begin
          value = next_random();
          ready_run = 1 + value[3:0];
          ready_hold = value[8];
        end
        ready_run = ready_run - 1;
        next_ready = ready_hold;
      end
    endcase
  endfunction

  task automatic set_ready(input int mode, input int percent);
    ready_mode = mode;
    ready_percent = percent;
    ready_run = 0;
  endtask

  // STREAM ENGINES
  // Each engine skips the commands that are already met and names the entry
  // it offers in this cycle.

  function automatic void desc_advance();
    reg [127:0] word;
    desc_candidate = 0;
    desc_candidate_race = 0;
    for (int guard = 0; guard < 32; guard++) begin
      if (!desc_running || desc_ended)
        return;
      word = desc_mem[desc_entry];
      case (desc_op(word))
        OP_END: begin
          desc_ended = 1;
          return;
        end
        OP_IDLE: begin
          if (!desc_idle_armed) begin
            desc_idle_armed = 1;
            desc_idle_left = desc_arg(word);
          end
          if (desc_idle_left > 0) begin
            desc_idle_left = desc_idle_left - 1;
            return;
          end
          desc_idle_armed = 0;
          desc_entry = desc_entry + 1;
        end
        OP_WAIT_ROWS: begin
          if (pending_count != 0)
            return;
          desc_entry = desc_entry + 1;
        end
        OP_DESC: begin
          if (fill_segment_accepted < desc_arg(word))
            return;
          if (desc_flag(word, FLAG_LATENCY) && (pending_count != 0 || op_valid))
            return;
          desc_candidate = 1;
          desc_candidate_race = desc_flag(word, FLAG_RACE);
          return;
        end
        default: begin
          fail($sformatf("descriptor stream entry %0d has operation %0h", desc_entry, desc_op(word)));
          desc_ended = 1;
          return;
        end
      endcase
    end
  endfunction

  function automatic void fill_advance();
    reg [159:0] word;
    fill_candidate = 0;
    fill_candidate_race = 0;
    for (int guard = 0; guard < 32; guard++) begin
      if (!fill_running || fill_ended)
        return;
      word = fill_mem[fill_entry];
      case (fill_op(word))
        OP_END: begin
          fill_ended = 1;
          return;
        end
        OP_IDLE: begin
          if (!fill_idle_armed) begin
            fill_idle_armed = 1;
            fill_idle_left = fill_arg(word);
          end
          if (fill_idle_left > 0) begin
            fill_idle_left = fill_idle_left - 1;
            return;
          end
          fill_idle_armed = 0;
          fill_entry = fill_entry + 1;
        end
        OP_WAIT_DONE: begin
          if (desc_state[fill_arg(word)] != DESC_DONE && desc_state[fill_arg(word)] != DESC_DROPPED)
            return;
          fill_entry = fill_entry + 1;
        end
        OP_WAIT_ACCEPTED: begin
          if (desc_state[fill_arg(word)] == DESC_IDLE)
            return;
          fill_entry = fill_entry + 1;
        end
        OP_BEAT: begin
          fill_candidate = 1;
          fill_candidate_race = word[139];
          return;
        end
        default: begin
          fail($sformatf("fill stream entry %0d has operation %0h", fill_entry, fill_op(word)));
          fill_ended = 1;
          return;
        end
      endcase
    end
  endfunction

  // DRIVE AT THE FALLING EDGE

  task automatic drive_step();
    bit fill_ready_now;
    bit desc_ready_now;
    bit pair;
    bit offer_fill;
    bit offer_desc;
    reg [159:0] fill_word;
    reg [127:0] desc_word;
    bit [31:0] noise;

    fill_ready_now = fill_ready;
    desc_ready_now = desc_ready;
    desc_advance();
    fill_advance();

    // A race beat goes only with its descriptor, in a cycle where both ports
    // are ready, so that both are taken on the same edge.
    pair = fill_candidate && fill_candidate_race && desc_candidate && desc_candidate_race && fill_ready_now && desc_ready_now;
    offer_fill = fill_candidate && (!fill_candidate_race || pair);
    offer_desc = desc_candidate && (!desc_candidate_race || pair);
    fill_offer_race = offer_fill && fill_candidate_race;

    fill_word = fill_mem[fill_entry];
    noise = next_random();
    fill_valid = offer_fill;
    if (offer_fill) begin
      fill_data = fill_word[127:0];
      fill_addr = fill_word[137:128];
      fill_scale = fill_word[138];
      if (fill_first_offer < 0)
        fill_first_offer = cycle;
    end else begin
      fill_data = {4{noise}};
      fill_addr = noise[9:0];
      fill_scale = noise[10];
    end

    desc_word = desc_mem[desc_entry];
    noise = next_random();
    desc_valid = offer_desc;
    if (offer_desc) begin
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

    op_ready = next_ready();
  endtask

  // SAMPLE
  // Every output of the design changes only on a clock edge, so 50 ps after
  // the drive the transfers of the coming rising edge are already known.

  task automatic accept_descriptor();
    reg [127:0] word;
    int expected;
    word = desc_mem[desc_entry];
    if (desc_row_count(word) != rows_of_fields(word))
      fail($sformatf("descriptor %0d: vector holds %0d rows, the fields give %0d", desc_entry, desc_row_count(word), rows_of_fields(word)));
    if (desc_flag(word, FLAG_LATENCY) && pending_count != 0)
      fail($sformatf("latency probe %0d accepted with rows pending", desc_entry));
    if (desc_flag(word, FLAG_NEXT_CYCLE)) begin
      expected = fill_beat_cycle[desc_arg(word) - 1] + 1;
      if (cycle != expected)
        fail($sformatf("descriptor %0d: expected acceptance in cycle %0d, one after the last fill beat; actual %0d", desc_entry, expected, cycle));
    end
    if (desc_flag(word, FLAG_RACE) && !sampled_fill_fire)
      fail($sformatf("descriptor %0d: expected its race fill beat in the same cycle; actual fill_ready %b", desc_entry, fill_ready));
    if (pending_count == TRACKED_DESCRIPTORS) begin
      fail("more descriptors accepted than the bench can track");
    end else begin
      pending[(pending_head + pending_count) % TRACKED_DESCRIPTORS] = desc_entry;
      pending_count = pending_count + 1;
    end
    desc_state[desc_entry] = DESC_QUEUED;
    desc_accept_cycle[desc_entry] = cycle;
    desc_segment_accepted = desc_segment_accepted + 1;
    desc_entry = desc_entry + 1;
  endtask

  task automatic accept_fill();
    if (fill_offer_race && !sampled_desc_fire)
      fail($sformatf("fill entry %0d: expected its race descriptor in the same cycle; actual desc_ready %b", fill_entry, desc_ready));
    fill_beat_cycle[fill_segment_accepted] = cycle;
    fill_segment_accepted = fill_segment_accepted + 1;
    fill_last_cycle = cycle;
    if (fill_first_offer >= 0 && cycle < fill_first_offer + 16)
      fill_window_beats = fill_window_beats + 1;
    if (focus_active)
      focus_fill_beats = focus_fill_beats + 1;
    fill_entry = fill_entry + 1;
  endtask

  // OLD-OR-NEW ROWS
  // Lanes whose four mixes agree are compared directly. Every other lane must
  // match exactly one mix, and every line and scale pair must keep the version
  // it was first read with for the whole descriptor.

  task automatic check_old_or_new(input int index, input [127:0] word, input int count);
    reg [511:0] mix [0:3];
    reg [15:0] value;
    int found;
    int hits;
    int line;
    int scale;
    for (int c = 0; c < 4; c++)
      mix[c] = row_mem[desc_first_row(word) + c * count + row_offset];
    if (row_offset == 0) begin
      for (int i = 0; i < 512; i++)
        line_version[i] = -1;
      for (int i = 0; i < 256; i++)
        pair_version[i] = -1;
    end

    for (int lane = 0; lane < 32; lane++) begin
      value = op_data[16*lane +: 16];
      if (mix[0][16*lane +: 16] == mix[1][16*lane +: 16] && mix[0][16*lane +: 16] == mix[2][16*lane +: 16] &&
          mix[0][16*lane +: 16] == mix[3][16*lane +: 16]) begin
        if (value !== mix[0][16*lane +: 16])
          fail($sformatf("descriptor %0d row %0d lane %0d: expected %h actual %h", index, row_offset, lane, mix[0][16*lane +: 16], value));
        continue;
      end
      hits = 0;
      found = 0;
      for (int c = 0; c < 4; c++)
        if (value === mix[c][16*lane +: 16]) begin
          hits = hits + 1;
          found = c;
        end
      if (hits != 1) begin
        fail($sformatf("descriptor %0d row %0d lane %0d: expected old or new data (%h %h %h %h); actual %h", index, row_offset, lane,
                       mix[0][16*lane +: 16], mix[1][16*lane +: 16], mix[2][16*lane +: 16], mix[3][16*lane +: 16], value));
        continue;
      end
      lane_source(word, row_offset, lane, line, scale);
      if (line_version[line] < 0)
        line_version[line] = found % 2;
      else if (line_version[line] != found % 2)
        fail($sformatf("descriptor %0d row %0d lane %0d: line %0d read %s here and %s before", index, row_offset, lane, line,
                       found % 2 ? "new" : "old", found % 2 ? "old" : "new"));
      if (pair_version[scale / 2] < 0)
        pair_version[scale / 2] = found / 2;
      else if (pair_version[scale / 2] != found / 2)
        fail($sformatf("descriptor %0d row %0d lane %0d: scale %0d read %s, its pair %s before", index, row_offset, lane, scale,
                       found / 2 ? "new" : "old", found / 2 ? "old" : "new"));
    end
  endtask

  task automatic old_or_new_summary(input int index);
    int lines_new;
    int lines_seen;
    int pairs_new;
    int pairs_seen;
    lines_new = 0;
    lines_seen = 0;
    pairs_new = 0;
    pairs_seen = 0;
    for (int i = 0; i < 512; i++)
      if (line_version[i] >= 0) begin
        lines_seen = lines_seen + 1;
        lines_new = lines_new + line_version[i];
      end
    for (int i = 0; i < 256; i++)
      if (pair_version[i] >= 0) begin
        pairs_seen = pairs_seen + 1;
        pairs_new = pairs_new + pair_version[i];
      end
    $display("OLD OR NEW descriptor %0d: %0d of %0d lines new, %0d of %0d scale pairs new", index, lines_new, lines_seen, pairs_new, pairs_seen);
    old_or_new_count = old_or_new_count + 1;
    lines_new_total = lines_new_total + lines_new;
    lines_seen_total = lines_seen_total + lines_seen;
    pairs_new_total = pairs_new_total + pairs_new;
    pairs_seen_total = pairs_seen_total + pairs_seen;
  endtask

  task automatic check_row();
    int index;
    reg [127:0] word;
    reg [511:0] expected;
    int count;
    int gap;
    int lane;
    index = pending[pending_head];
    word = desc_mem[index];
    count = desc_row_count(word);
    expected = row_mem[desc_first_row(word) + row_offset];

    if (word[OLD_OR_NEW]) begin
      check_old_or_new(index, word, count);
    end else if (op_data !== expected) begin
      lane = 0;
      for (int i = 31; i >= 0; i--)
        if (op_data[16*i +: 16] !== expected[16*i +: 16])
          lane = i;
      fail($sformatf("descriptor %0d row %0d of %0d: lane %0d expected %h actual %h; row expected %h actual %h",
                     index, row_offset, count, lane, expected[16*lane +: 16], op_data[16*lane +: 16], expected, op_data));
    end
    if (op_tag !== word[49:42])
      fail($sformatf("descriptor %0d row %0d: op_tag expected %h actual %h", index, row_offset, word[49:42], op_tag));
    if (op_last !== (row_offset == count - 1))
      fail($sformatf("descriptor %0d row %0d of %0d: op_last expected %b actual %b", index, row_offset, count, row_offset == count - 1, op_last));

    if (row_offset == 0) begin
      desc_first_cycle[index] = cycle;
      gap = last_row_cycle < 0 ? 0 : cycle - last_row_cycle - 1;
      desc_max_gap[index] = desc_flag(word, FLAG_MEASURE_BEGIN) ? 0 : gap;
      if (desc_flag(word, FLAG_GAP_BEFORE) && gap != 0)
        fail($sformatf("descriptor %0d: expected its first row right after the previous row; actual %0d empty cycles", index, gap));
      if (desc_flag(word, FLAG_FOCUS)) begin
        focus_desc = index;
        focus_active = 1;
        focus_gap = gap;
      end
      if (desc_flag(word, FLAG_LATENCY)) begin
        latency_count = latency_count + 1;
        if (cycle - desc_accept_cycle[index] > latency_max)
          latency_max = cycle - desc_accept_cycle[index];
        if (cycle - desc_accept_cycle[index] > latency_align_max[word[2:1]])
          latency_align_max[word[2:1]] = cycle - desc_accept_cycle[index];
      end
      if (desc_flag(word, FLAG_MEASURE_BEGIN)) begin
        measuring = 1;
        measure_first = cycle;
        measure_first_ns = $realtime;
        measure_rows = 0;
        measure_max_gap = 0;
      end else if (measuring && gap > measure_max_gap) begin
        measure_max_gap = gap;
      end
    end else begin
      if (cycle - last_row_cycle - 1 > desc_max_gap[index])
        desc_max_gap[index] = cycle - last_row_cycle - 1;
      if (desc_flag(word, FLAG_GAP_INSIDE) && cycle != last_row_cycle + 1)
        fail($sformatf("descriptor %0d row %0d: expected rows in consecutive cycles; actual %0d empty cycles", index, row_offset, cycle - last_row_cycle - 1));
      if (measuring && cycle - last_row_cycle - 1 > measure_max_gap)
        measure_max_gap = cycle - last_row_cycle - 1;
    end

    last_row_cycle = cycle;
    rows_total = rows_total + 1;
    if (measuring)
      measure_rows = measure_rows + 1;
    row_offset = row_offset + 1;
    if (row_offset == count) begin
      desc_last_cycle[index] = cycle;
      desc_state[index] = DESC_DONE;
      pending_head = (pending_head + 1) % TRACKED_DESCRIPTORS;
      pending_count = pending_count - 1;
      row_offset = 0;
      if (desc_flag(word, FLAG_FOCUS))
        focus_active = 0;
      if (word[OLD_OR_NEW])
        old_or_new_summary(index);
      if (desc_flag(word, FLAG_MEASURE_END) && measuring) begin
        measuring = 0;
        measure_last = cycle;
        measure_last_ns = $realtime;
      end
    end
  endtask

  task automatic sample_step();
    bit fill_fire;
    bit desc_fire;
    bit op_fire;
    int held;
    fill_fire = fill_valid && fill_ready;
    desc_fire = desc_valid && desc_ready;
    op_fire = op_valid && op_ready;
    sampled_fill_ready = fill_ready;
    sampled_desc_ready = desc_ready;
    sampled_op_valid = op_valid;
    sampled_fill_fire = fill_fire;
    sampled_desc_fire = desc_fire;

    // fill credit with the banks idle
    // A beat spends one cycle in the input register and one at the head of
    // the write buffer, and an idle bank writes it at the second edge after
    // it was taken. The beats held after an edge are therefore the ones taken
    // at that edge and at the edge before.
    if (fill_credit_watch > 0) begin
      held = fill_fire_last + fill_fire_before;
      if (fill_ready !== (held < fill_credit_watch))
        fail($sformatf("fill credit %0d with %0d beats held and the banks idle: expected fill_ready %b; actual %b",
                       fill_credit_watch, held, held < fill_credit_watch, fill_ready));
    end
    fill_fire_before = fill_fire_last;
    fill_fire_last = fill_fire;
    if (!core_checks_on)
      return;

    // row held until taken
    if (held_row && rst_n && core_high_edges > 3) begin
      if (!op_valid)
        fail("op_valid fell before the row was taken");
      else if (op_data !== held_data || op_tag !== held_tag || op_last !== held_last)
        fail($sformatf("row changed before it was taken: expected tag %h last %b data %h; actual tag %h last %b data %h",
                       held_tag, held_last, held_data, op_tag, op_last, op_data));
    end
    held_row = op_valid && !op_ready;
    held_data = op_data;
    held_tag = op_tag;
    held_last = op_last;

    if (fill_fire)
      accept_fill();
    if (desc_fire)
      accept_descriptor();
    if (op_fire) begin
      if (pending_count == 0)
        fail($sformatf("row taken with no descriptor pending: tag %h last %b data %h", op_tag, op_last, op_data));
      else
        check_row();
    end
    if (count_on) begin
      if (op_fire)
        expected_rows = expected_rows + 1;
      if (op_valid && !op_ready)
        expected_stalls = expected_stalls + 1;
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

  // RESET TRACKING (at the rising edges)
  // The bench moves a reset pin only away from clock edges, so the first edge
  // after the change samples it and the synchronized reset acts after the
  // second. The handshake outputs are judged from the third edge on, and for
  // three edges after the pin rises.

  task automatic flush_core();
    for (int i = 0; i < pending_count; i++)
      desc_state[pending[(pending_head + i) % TRACKED_DESCRIPTORS]] = DESC_DROPPED;
    pending_count = 0;
    pending_head = 0;
    row_offset = 0;
    last_row_cycle = -1;
    expected_rows = 0;
    expected_stalls = 0;
    held_row = 0;
    focus_active = 0;
    measuring = 0;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000)
        core_high_edges = core_high_edges + 1;
    end
    core_blocked = (!rst_n && core_low_edges >= 3) || (rst_n && core_high_edges <= 3);
    if (core_checks_on && core_blocked && (sampled_fill_ready || sampled_desc_ready || sampled_op_valid))
      fail($sformatf("core in reset: expected fill_ready, desc_ready and op_valid low; actual %b %b %b",
                     sampled_fill_ready, sampled_desc_ready, sampled_op_valid));
    if (!rst_n && core_low_edges == 3) begin
      core_checks_on = 1;
      flush_core();
    end
  end

  always @(posedge ring_clk) begin
    seen_in_valid = ring_in_valid;
    seen_in_data = ring_in_data;
    if (!ring_rst_n) begin
      ring_low_edges = ring_low_edges + 1;
      ring_high_edges = 0;
    end else begin
      ring_low_edges = 0;
      if (ring_high_edges < 1000)
        ring_high_edges = ring_high_edges + 1;
    end
    ring_blocked = (!ring_rst_n && ring_low_edges >= 3) || (ring_rst_n && ring_high_edges <= 2);
    if (!ring_rst_n && ring_low_edges == 3)
      ring_checks_on = 1;
    if (seen_in_valid && node_position == 2)
      -> ring_data_sampled;
  end

  // RING MONITOR
  // Every byte must come out one ring_clk cycle after it went in. HOP, CMD and
  // passed-on DATA are checked here, and the DATA of a served read is handed
  // to the procedure that sent it.

  always @(negedge ring_clk) begin
    bit out_valid;
    reg [7:0] out_data;
    reg [7:0] expected;
    out_valid = ring_out_valid;
    out_data = ring_out_data;
    if (!ring_rst_n) begin
      ring_quiet = 3;
      node_position = 0;
    end
    if (ring_checks_on) begin
      if (ring_quiet > 0) begin
        if (ring_blocked && out_valid)
          fail("ring in reset: expected ring_out_valid low; actual high");
        if (ring_rst_n)
          ring_quiet = ring_quiet - 1;
      end else if (out_valid != seen_in_valid) begin
        fail($sformatf("ring byte one cycle after the input: expected valid %b; actual %b", seen_in_valid, out_valid));
      end else if (seen_in_valid) begin
        case (node_position)
          0: begin
            node_serve = seen_in_data == 8'h00;
            expected = seen_in_data == 8'h00 ? 8'h00 : seen_in_data - 8'h01;
            if (out_data !== expected)
              fail($sformatf("ring HOP: expected %h actual %h", expected, out_data));
          end
          1: begin
            node_serve = node_serve && !seen_in_data[6];
            node_command = seen_in_data;
            expected = node_serve ? (seen_in_data | 8'h40) : seen_in_data;
            if (out_data !== expected)
              fail($sformatf("ring CMD: expected %h actual %h", expected, out_data));
          end
          default: begin
            if (node_serve && !node_command[7]) begin
              ring_read_value = out_data;
              ring_read_count = ring_read_count + 1;
            end else if (out_data !== seen_in_data) begin
              fail($sformatf("ring DATA: expected %h passed on, actual %h", seen_in_data, out_data));
            end
          end
        endcase
        node_position = (node_position + 1) % 3;
        if (node_position == 0)
          ring_packets_out = ring_packets_out + 1;
      end
    end
  end

  // RING PROCEDURES

  task automatic ring_byte(input bit valid, input [7:0] data);
    bit [31:0] noise;
    @(negedge ring_clk);
    noise = next_random();
    ring_in_valid = valid;
    ring_in_data = valid ? data : noise[7:0];
  endtask

  // The node leaves reset two edges after ring_rst_n rises, so the first byte
  // after a ring reset goes in on the fourth edge.
  task automatic ring_packet(input [7:0] hop, input [7:0] command, input [7:0] data, input int gap);
    int packets;
    int resets;
    while (!ring_rst_n || ring_high_edges < 3)
      @(posedge ring_clk);
    packets = ring_packets_out;
    resets = ring_resets;
    ring_byte(1, hop);
    repeat (gap) ring_byte(0, 0);
    ring_byte(1, command);
    repeat (gap) ring_byte(0, 0);
    ring_byte(1, data);
    ring_byte(0, 0);
    @(negedge ring_clk);
    #0.1;
    if (ring_packets_out != packets + 1 && ring_resets == resets)
      fail($sformatf("ring packet %h %h %h: expected one packet out, actual %0d", hop, command, data, ring_packets_out - packets));
  endtask

  task automatic ring_write(input [4:0] address, input [7:0] data);
    bit [31:0] noise;
    noise = next_random();
    ring_packet(8'h00, {3'b100, address}, data, noise[1:0] == 2'b11 ? 2 : 0);
    if (address == REG_MODE)
      expected_mode = data & 8'h07;
    if (address == REG_CREDIT)
      expected_credit = data & 8'h0F;
  endtask

  task automatic ring_read(input [4:0] address, output [7:0] value);
    bit [31:0] noise;
    int reads;
    int resets;
    noise = next_random();
    reads = ring_read_count;
    resets = ring_resets;
    ring_packet(8'h00, {3'b000, address}, noise[15:8], noise[1:0] == 2'b10 ? 1 : 0);
    if (ring_read_count != reads + 1 && ring_resets == resets)
      fail($sformatf("ring read of %h: expected a served read", address));
    value = ring_read_value;
  endtask

  task automatic ring_expect(input [4:0] address, input [7:0] expected, input string what);
    reg [7:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("ring read of %s (%h): expected %h actual %h", what, address, expected, value));
  endtask

  // wait for a MODE or CREDIT copy to land
  task automatic config_settle();
    repeat (6) @(posedge ring_clk);
    repeat (6) @(posedge clk);
    count_on = expected_mode[2];
  endtask

  task automatic write_mode(input [7:0] value);
    ring_write(REG_MODE, value);
    config_settle();
  endtask

  task automatic write_credit(input [7:0] value);
    ring_write(REG_CREDIT, value);
    config_settle();
  endtask

  // COUNTER SNAPSHOTS

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    for (int guard = 0; guard < 20000 && quiet < 4; guard++) begin
      @(negedge clk);
      #0.1;
      if (pending_count == 0 && !op_valid)
        quiet = quiet + 1;
      else
        quiet = 0;
    end
    if (quiet < 4)
      fail("the operand port did not go quiet for a snapshot");
  endtask

  task automatic take_snapshot();
    reg [7:0] value;
    ring_write(REG_SNAP, 8'h01);
    for (int poll = 0; poll < 20; poll++) begin
      ring_read(REG_SNAP, value);
      if (!value[0])
        return;
    end
    fail("SNAP bit 0 stayed high for 20 reads");
  endtask

  task automatic read_counter(input [4:0] address, output [31:0] value);
    reg [7:0] part;
    for (int i = 0; i < 4; i++) begin
      ring_read(address + i[4:0], part);
      value[8*i +: 8] = part;
    end
  endtask

  task automatic snapshot_check(input string where);
    reg [31:0] rows;
    reg [31:0] stalls;
    wait_quiet();
    take_snapshot();
    read_counter(REG_ROWS, rows);
    read_counter(REG_STALLS, stalls);
    if (rows !== expected_rows)
      fail($sformatf("%s: ROWS expected %0d actual %0d", where, expected_rows, rows));
    if (stalls !== expected_stalls)
      fail($sformatf("%s: STALLS expected %0d actual %0d", where, expected_stalls, stalls));
  endtask

  // SEGMENTS

  task automatic load_vectors();
    int fills;
    int descs;
    $readmemh({"tests/cases/bench/", case_name, ".fill.hex"}, fill_mem);
    $readmemh({"tests/cases/bench/", case_name, ".desc.hex"}, desc_mem);
    $readmemh({"tests/cases/bench/", case_name, ".rows.hex"}, row_mem);
    if (fill_op(fill_mem[0]) != OP_HEADER || fill_arg(fill_mem[0]) != 16'hD0F1 ||
        desc_op(desc_mem[0]) != OP_HEADER || desc_arg(desc_mem[0]) != 16'hD0D5 || row_mem[0] !== {64{8'h5A}}) begin
      fail($sformatf("vectors for %s did not load", case_name));
      finish_run();
    end
    segment_count = 0;
    fill_segment[0] = 1;
    desc_segment[0] = 1;
    fills = 1;
    descs = 1;
    for (int i = 1; i < FILL_DEPTH && fill_op(fill_mem[i]) != OP_EOF; i++)
      if (fill_op(fill_mem[i]) == OP_END && fills < SEGMENT_LIMIT) begin
        fill_segment[fills] = i + 1;
        fills = fills + 1;
      end
    for (int i = 1; i < DESC_DEPTH && desc_op(desc_mem[i]) != OP_EOF; i++)
      if (desc_op(desc_mem[i]) == OP_END && descs < SEGMENT_LIMIT) begin
        desc_segment[descs] = i + 1;
        descs = descs + 1;
      end
    if (fills != descs || fills == SEGMENT_LIMIT) begin
      fail($sformatf("vectors for %s: %0d fill segments, %0d descriptor segments", case_name, fills - 1, descs - 1));
      finish_run();
    end
    segment_count = fills - 1;
  endtask

  task automatic start_segment(input int segment);
    if (segment >= segment_count) begin
      fail($sformatf("segment %0d is not in the vectors of %s", segment, case_name));
      finish_run();
    end
    for (int i = desc_segment[segment]; i < desc_segment[segment + 1]; i++)
      desc_state[i] = DESC_IDLE;
    fill_entry = fill_segment[segment];
    desc_entry = desc_segment[segment];
    fill_idle_armed = 0;
    desc_idle_armed = 0;
    fill_segment_accepted = 0;
    desc_segment_accepted = 0;
    fill_first_offer = -1;
    fill_window_beats = 0;
    fill_last_cycle = -1;
    fill_ended = 0;
    desc_ended = 0;
    fill_running = 1;
    desc_running = 1;
  endtask

  task automatic abort_segment();
    fill_running = 0;
    desc_running = 0;
    fill_ended = 1;
    desc_ended = 1;
  endtask

  function automatic bit segment_done();
    segment_done = fill_ended && desc_ended && pending_count == 0;
  endfunction

  task automatic wait_segment(input int segment, input int limit);
    int waited;
    waited = 0;
    while (!segment_done() && waited < limit) begin
      @(negedge clk);
      #0.1;
      waited = waited + 1;
    end
    if (!segment_done()) begin
      fail($sformatf("segment %0d of %s did not finish in %0d cycles: fill entry %0d (%0d beats), descriptor entry %0d, %0d descriptors pending",
                     segment, case_name, limit, fill_entry, fill_segment_accepted, desc_entry, pending_count));
      finish_run();
    end
    fill_running = 0;
    desc_running = 0;
  endtask

  task automatic run_segment(input int segment, input int limit);
    start_segment(segment);
    wait_segment(segment, limit);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
    #0.1;
  endtask

  // RESETS

  task automatic assert_pins(input bit core, input bit ring);
    away_from_edges();
    if (core)
      rst_n = 1'b0;
    if (ring) begin
      ring_rst_n = 1'b0;
      ring_resets = ring_resets + 1;
    end
  endtask

  task automatic release_pins(input bit core, input bit ring);
    away_from_edges();
    if (core)
      rst_n = 1'b1;
    if (ring) begin
      ring_rst_n = 1'b1;
      expected_mode = 8'h07;
      expected_credit = 8'h0F;
    end
  endtask

  task automatic hold_pins(input bit core, input bit ring, input real low_ns);
    assert_pins(core, ring);
    #(low_ns);
    release_pins(core, ring);
  endtask

  // asserted a fraction of a clk cycle after a falling edge
  task automatic reset_pulse(input int kind, input real phase, input real low_ns);
    @(negedge clk);
    #(phase * period_ns);
    hold_pins(kind != KIND_RING, kind != KIND_CORE, low_ns);
  endtask

  task automatic wait_ready_after_reset();
    int waited;
    waited = 0;
    while (!(desc_ready && fill_ready) && waited < 400) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (!(desc_ready && fill_ready))
      fail("fill_ready and desc_ready did not rise within 400 cycles of a reset");
    count_on = expected_mode[2];
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS + 0.4);
    away_from_edges();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ready_after_reset();
  endtask

  // FIGURES

  function automatic string format_percent(input longint numerator, input longint denominator);
    longint scaled;
    scaled = denominator == 0 ? 0 : (numerator * 10000 + denominator / 2) / denominator;
    format_percent = $sformatf("%0d.%02d", scaled / 100, scaled % 100);
  endfunction

  // TESTS

  task automatic test_workload();
    run_segment(0, 20000);
    run_segment(1, 20000);
    run_segment(2, 40000);
    if (measure_rows < 2000 || measure_last <= measure_first)
      fail($sformatf("sustained section: expected at least 2000 rows, actual %0d", measure_rows));
    if (latency_count < 32)
      fail($sformatf("expected at least 32 idle-start probes, actual %0d", latency_count));
    // one line for each fragment of the sustained section
    for (int i = desc_segment[2]; i < desc_segment[3]; i++)
      if (desc_op(desc_mem[i]) == OP_DESC)
        $display("FRAGMENT %0d tile %0d format %0d %s align %0d rows %0d cycles %0d gap %0d", i, desc_mem[i][0], desc_mem[i][13:12],
                 desc_mem[i][32] ? "transposed" : "untransposed", desc_mem[i][32] ? 0 : desc_mem[i][2:1], desc_row_count(desc_mem[i]),
                 desc_last_cycle[i] - desc_first_cycle[i] + 1, desc_max_gap[i]);
    $display("FIGURE sustained_interval_pct %s", format_percent(measure_last - measure_first + 1, measure_rows));
    $display("FIGURE sustained_rows %0d", measure_rows);
    $display("FIGURE sustained_max_gap_cycles %0d", measure_max_gap);
    $display("FIGURE sustained_start_ns %0d", $rtoi(measure_first_ns));
    $display("FIGURE sustained_end_ns %0d", $rtoi(measure_last_ns) + 1);
    $display("FIGURE first_row_latency_cycles %0d", latency_max);
    for (int align = 0; align < 4; align++)
      $display("FIGURE first_row_latency_align%0d_cycles %0d", align, latency_align_max[align]);
    snapshot_check("workload");
  endtask

  task automatic test_backpressure();
    int percents [0:4] = '{75, 50, 25, 90, 10};
    run_segment(0, 20000);
    start_segment(1);
    fork
      for (int phase = 0; !segment_done(); phase++) begin
        if (phase % 6 == 5)
          set_ready(READY_BURSTS, 50);
        else
          set_ready(READY_RANDOM, percents[phase % 5]);
        wait_cycles(150);
      end
      wait_segment(1, 60000);
    join
    set_ready(READY_ALWAYS, 100);
    snapshot_check("back-pressure");
  endtask

  task automatic test_race();
    run_segment(0, 20000);
    set_ready(READY_ALWAYS, 100);
    run_segment(1, 40000);

    // FILLS DURING READS OF THE SAME TILE
    // op_ready at 40% keeps each descriptor in flight for most of its fill.
    set_ready(READY_RANDOM, 40);
    run_segment(2, 40000);
    set_ready(READY_ALWAYS, 100);
    if (old_or_new_count != 6)
      fail($sformatf("expected 6 old-or-new descriptors checked, actual %0d", old_or_new_count));
    $display("FIGURE old_or_new_lines_new %0d", lines_new_total);
    $display("FIGURE old_or_new_lines_old %0d", lines_seen_total - lines_new_total);
    $display("FIGURE old_or_new_pairs_new %0d", pairs_new_total);
    $display("FIGURE old_or_new_pairs_old %0d", pairs_seen_total - pairs_new_total);
  endtask

  task automatic test_partial();
    run_segment(0, 20000);
    set_ready(READY_ALWAYS, 100);
    fork
      begin
        wait_cycles(1500);
        set_ready(READY_RANDOM, 70);
      end
      run_segment(1, 40000);
    join
    set_ready(READY_ALWAYS, 100);
  endtask

  task automatic test_numeric();
    run_segment(0, 20000);
    run_segment(1, 20000);
  endtask

  // Descriptors accepted with op_ready held low, within a window, from a
  // probe segment of long descriptors. Whether the descriptor being read out
  // still holds its queue entry is not stated, so the first probe of a run
  // learns it (0 or 1 beyond the credit) and every later probe must match.
  task automatic descriptor_credit_probe(input int segment, input int credit, input int window, input string where);
    set_ready(READY_LOW, 0);
    start_segment(segment);
    wait_cycles(window);
    if (credit_extra < 0) begin
      if (desc_segment_accepted < credit || desc_segment_accepted > credit + 1)
        fail($sformatf("%s: descriptor credit %0d, expected %0d or %0d descriptors taken with op_ready low; actual %0d",
                       where, credit, credit, credit + 1, desc_segment_accepted));
      credit_extra = desc_segment_accepted - credit;
      $display("FIGURE descriptors_beyond_credit %0d", credit_extra);
    end else if (desc_segment_accepted != credit + credit_extra) begin
      fail($sformatf("%s: descriptor credit %0d, expected %0d descriptors taken with op_ready low; actual %0d",
                     where, credit, credit + credit_extra, desc_segment_accepted));
    end
    set_ready(READY_RANDOM, 70);
    wait_segment(segment, 20000);
    set_ready(READY_ALWAYS, 100);
  endtask

  // code beats only, with no descriptor in flight
  task automatic fill_credit_probe(input int segment, input int credit);
    wait_quiet();
    fill_credit_watch = credit;
    run_segment(segment, 4000);
    fill_credit_watch = 0;
  endtask

  task automatic test_ring();
    reg [7:0] value;
    int credit_one_beats;
    int credit_four_beats;
    reg [31:0] rows_low;
    reg [31:0] rows_high;
    reg [31:0] rows_seen;

    // RESET VALUES
    for (int address = 0; address < 32; address++) begin
      case (address)
        0: ring_expect(address[4:0], 8'hD1, "ID");
        1: ring_expect(address[4:0], 8'h07, "MODE");
        2: ring_expect(address[4:0], 8'h0F, "CREDIT");
        3: ring_expect(address[4:0], 8'h00, "SNAP");
        default: ring_expect(address[4:0], 8'h00, "counter or spare");
      endcase
    end
    run_segment(0, 20000);

    // WRITES AND READ-BACK
    ring_write(REG_MODE, 8'hFF);
    ring_expect(REG_MODE, 8'h07, "MODE after 0xFF");
    ring_write(REG_MODE, 8'hFA);
    ring_expect(REG_MODE, 8'h02, "MODE after 0xFA");
    ring_write(REG_MODE, 8'h07);
    ring_write(REG_CREDIT, 8'hF0);
    ring_expect(REG_CREDIT, 8'h00, "CREDIT after 0xF0");
    ring_write(REG_CREDIT, 8'hA5);
    ring_expect(REG_CREDIT, 8'h05, "CREDIT after 0xA5");
    ring_write(REG_CREDIT, 8'h0F);
    ring_write(REG_ID, 8'h00);
    ring_expect(REG_ID, 8'hD1, "ID after a write");
    for (int address = 4; address < 32; address += 3) begin
      ring_write(address[4:0], 8'hFF);
      ring_expect(address[4:0], 8'h00, "read-only or spare after a write");
    end
    config_settle();

    // PACKETS FOR OTHER NODES AND SERVED PACKETS
    ring_packet(8'h01, 8'h81, 8'h00, 0);
    ring_packet(8'h03, 8'h82, 8'h00, 1);
    ring_packet(8'hFF, 8'h01, 8'h5C, 0);
    ring_packet(8'h00, 8'hC1, 8'h00, 2);
    ring_packet(8'h00, 8'hE2, 8'h00, 0);
    ring_packet(8'h00, 8'h41, 8'h99, 0);
    ring_expect(REG_MODE, 8'h07, "MODE after packets not served here");
    ring_expect(REG_CREDIT, 8'h0F, "CREDIT after packets not served here");
    ring_packet(8'h00, 8'h21, 8'h00, 0);
    if (ring_read_value !== 8'h07)
      fail($sformatf("read with CMD bit 5 set: expected MODE 07 actual %h", ring_read_value));
    ring_packet(8'h00, 8'hA1, 8'h07, 1);
    config_settle();

    // MODE EFFECTS
    write_mode(8'h06);
    start_segment(4);
    wait_cycles(60);
    if (desc_segment_accepted != 0 || desc_ready)
      fail($sformatf("DESC_EN 0: expected no descriptor taken; actual %0d taken, desc_ready %b", desc_segment_accepted, desc_ready));
    if (fill_segment_accepted != 1)
      fail($sformatf("DESC_EN 0: expected the fill beat taken; actual %0d", fill_segment_accepted));
    write_mode(8'h07);
    wait_segment(4, 2000);

    write_mode(8'h05);
    start_segment(4);
    wait_cycles(60);
    if (fill_segment_accepted != 0 || fill_ready)
      fail($sformatf("FILL_EN 0: expected no fill beat taken; actual %0d taken, fill_ready %b", fill_segment_accepted, fill_ready));
    if (desc_segment_accepted != 1)
      fail($sformatf("FILL_EN 0: expected the descriptor taken; actual %0d", desc_segment_accepted));
    write_mode(8'h07);
    wait_segment(4, 2000);

    // COUNTERS, BOTH DIRECTIONS
    set_ready(READY_RANDOM, 60);
    run_segment(1, 20000);
    set_ready(READY_ALWAYS, 100);
    snapshot_check("counters after mixed traffic");
    write_mode(8'h03);
    set_ready(READY_RANDOM, 60);
    run_segment(1, 20000);
    set_ready(READY_ALWAYS, 100);
    snapshot_check("counters with COUNT_EN 0");
    write_mode(8'h07);
    set_ready(READY_BURSTS, 50);
    run_segment(1, 20000);
    set_ready(READY_ALWAYS, 100);
    snapshot_check("counters after COUNT_EN back to 1");

    // snapshot while rows flow
    set_ready(READY_RANDOM, 80);
    start_segment(1);
    wait_cycles(40);
    rows_low = expected_rows;
    take_snapshot();
    rows_high = expected_rows;
    read_counter(REG_ROWS, rows_seen);
    if (rows_seen < rows_low || rows_seen > rows_high)
      fail($sformatf("snapshot during traffic: expected ROWS within %0d..%0d, actual %0d", rows_low, rows_high, rows_seen));
    wait_segment(1, 20000);
    set_ready(READY_ALWAYS, 100);
    snapshot_check("counters after a snapshot during traffic");

    // DESCRIPTOR CREDIT
    for (int credit = 1; credit <= 4; credit++) begin
      write_credit(8'h0C | (credit - 1));
      ring_expect(REG_CREDIT, 8'h0C | (credit - 1), "CREDIT");
      descriptor_credit_probe(2, credit, 60, "descriptor credit");
    end

    // FILL CREDIT
    for (int credit = 1; credit <= 4; credit++) begin
      write_credit(8'h03 | ((credit - 1) << 2));
      fill_credit_probe(3, credit);
      if (credit == 1)
        credit_one_beats = fill_window_beats;
      if (credit == 4)
        credit_four_beats = fill_window_beats;
    end
    $display("FIGURE fill_credit1_window_beats %0d", credit_one_beats);
    $display("FIGURE fill_credit4_window_beats %0d", credit_four_beats);

    // MODE AND CREDIT WRITTEN BACK TO BACK
    ring_write(REG_MODE, 8'h05);
    ring_write(REG_CREDIT, 8'h0C);
    config_settle();
    descriptor_credit_probe(2, 1, 60, "MODE then CREDIT");
    if (fill_ready)
      fail("MODE then CREDIT: expected fill_ready low with FILL_EN 0");
    ring_write(REG_CREDIT, 8'h0F);
    ring_write(REG_MODE, 8'h07);
    config_settle();
    ring_write(REG_SNAP, 8'h01);
    ring_write(REG_SNAP, 8'h01);
    snapshot_check("after two SNAP writes");
  endtask

  // one reset in mid-traffic
  task automatic reset_in_traffic(input int kind, input int iteration, input real phase, input real low_ns, input int delay);
    int credit;
    int writes;
    bit [31:0] noise;
    noise = next_random();
    credit = 1 + iteration % 2;
    writes = 2 + iteration % 2;
    for (int w = 1; w < writes; w++)
      ring_write(REG_CREDIT, noise[7:0] ^ w[7:0]);
    write_credit(8'h0C | (credit - 1));

    set_ready(READY_RANDOM, 70);
    start_segment(1);
    wait_cycles(delay);
    reset_pulse(kind, phase, low_ns);

    if (kind == KIND_RING) begin
      // The core keeps its copies, so traffic runs on until the reset values land.
      ring_expect(REG_ID, 8'hD1, "ID in the first packet after a ring reset");
      wait_segment(1, 20000);
      ring_expect(REG_CREDIT, 8'h0F, "CREDIT after a ring reset");
      ring_expect(REG_MODE, 8'h07, "MODE after a ring reset");
      descriptor_credit_probe(2, 4, 60, "credit after a ring reset");
    end else begin
      // The probe offers a fill beat and descriptors from the first cycle after the pin rises.
      abort_segment();
      descriptor_credit_probe(2, kind == KIND_CORE ? credit : 4, 100, kind == KIND_CORE ? "credit after a core reset" : "credit after both resets");
      ring_expect(REG_CREDIT, kind == KIND_CORE ? (8'h0C | (credit - 1)) : 8'h0F, "CREDIT after the reset");
      set_ready(READY_RANDOM, 70);
      run_segment(1, 20000);
      set_ready(READY_ALWAYS, 100);
    end
    if (iteration % 3 == 0)
      snapshot_check($sformatf("counters after reset %0d", iteration));
    write_credit(8'h0F);
  endtask

  // A MODE write, with the reset asserted a given number of clk cycles after
  // the ring samples the DATA byte, so that it lands in each cycle of the copy.
  task automatic reset_in_transfer(input int kind, input int offset);
    reg [7:0] value;
    reg [7:0] expected;
    if (offset % 2)
      ring_write(REG_CREDIT, 8'h0F);
    value = offset % 2 ? 8'h05 : 8'h06;
    fork
      ring_write(REG_MODE, value);
      begin
        @(ring_data_sampled);
        repeat (offset) @(posedge clk);
        #(0.3 * period_ns);
        hold_pins(kind != KIND_RING, kind != KIND_CORE, RESET_MIN_NS);
      end
    join
    expected = kind == KIND_CORE ? value : 8'h07;

    // access in the first cycle after the reset
    set_ready(READY_ALWAYS, 100);
    start_segment(3);
    repeat (16) @(posedge ring_clk);
    wait_cycles(4);
    if (expected[1] && fill_segment_accepted != 1)
      fail($sformatf("reset %0d cycles into a MODE copy: expected the fill beat taken (MODE %h); actual %0d", offset, expected, fill_segment_accepted));
    if (!expected[1] && (fill_segment_accepted != 0 || fill_ready))
      fail($sformatf("reset %0d cycles into a MODE copy: expected no fill beat taken (MODE %h); actual %0d, fill_ready %b", offset, expected, fill_segment_accepted, fill_ready));
    if (expected[0] && desc_segment_accepted != 1)
      fail($sformatf("reset %0d cycles into a MODE copy: expected the descriptor taken (MODE %h); actual %0d", offset, expected, desc_segment_accepted));
    if (!expected[0] && (desc_segment_accepted != 0 || desc_ready))
      fail($sformatf("reset %0d cycles into a MODE copy: expected no descriptor taken (MODE %h); actual %0d, desc_ready %b", offset, expected, desc_segment_accepted, desc_ready));
    ring_expect(REG_MODE, expected, "MODE after a reset during its copy");
    write_mode(8'h07);
    wait_segment(3, 4000);
  endtask

  // When the configuration request toggle is set, a ring reset clears it and
  // the core takes the reset values at the start of the reset. One short ring
  // reset and one CREDIT write leave the toggle clear, so the core must then
  // keep its copies until the ring sends the reset values after the reset.
  task automatic credits_through_ring_reset();
    hold_pins(0, 1, RESET_MIN_NS);
    ring_expect(REG_CREDIT, 8'h0F, "CREDIT after a ring reset");
    config_settle();
    write_credit(8'h00);
    assert_pins(0, 1);
    repeat (3) @(posedge ring_clk);
    fill_credit_probe(4, 1);
    descriptor_credit_probe(2, 1, 60, "descriptor credit during a ring reset");
    release_pins(0, 1);
    ring_expect(REG_CREDIT, 8'h0F, "CREDIT after a long ring reset");
    config_settle();
    fill_credit_probe(4, 4);
    descriptor_credit_probe(2, 4, 60, "descriptor credit after a long ring reset");
  endtask

  // Three transfers since the last ring reset (the one it forced, a CREDIT
  // write and a MODE write) leave the request toggle raised. The reset values
  // may then reach the core at the start of the next ring reset or through the
  // transfer forced at its end. The core's copies are probed in whichever
  // window applies, and again after the reset.
  task automatic ring_reset_raised_phase();
    bit landed;
    bit fell;
    hold_pins(0, 1, RESET_MIN_NS);
    ring_expect(REG_CREDIT, 8'h0F, "CREDIT after a ring reset");
    config_settle();
    write_credit(8'h00);
    write_mode(8'h06);
    fill_credit_probe(4, 1);
    wait_cycles(4);
    if (desc_ready)
      fail("before a ring reset in the raised phase: expected desc_ready low with DESC_EN 0; actual high");

    assert_pins(0, 1);
    landed = 0;
    fell = 0;
    for (int waited = 0; waited < 160; waited++) begin
      @(negedge clk);
      #0.1;
      if (desc_ready)
        landed = 1;
      else if (landed)
        fell = 1;
    end
    if (fell)
      fail("ring reset in the raised phase: desc_ready rose during the reset and fell again");
    $display("RING reset in the raised phase: the reset values landed %s", landed ? "at the start of the reset" : "after the reset");
    if (landed) begin
      fill_credit_probe(4, 4);
      descriptor_credit_probe(2, 4, 60, "reset values landed at the start of a ring reset");
    end else begin
      fill_credit_probe(4, 1);
      if (desc_ready)
        fail("ring reset in the raised phase: expected the core to keep DESC_EN 0 until the reset values land; actual desc_ready high");
    end
    release_pins(0, 1);

    ring_expect(REG_MODE, 8'h07, "MODE after a ring reset in the raised phase");
    ring_expect(REG_CREDIT, 8'h0F, "CREDIT after a ring reset in the raised phase");
    config_settle();
    if (!desc_ready)
      fail("after a ring reset in the raised phase: expected desc_ready high with the reset MODE; actual low");
    fill_credit_probe(4, 4);
    descriptor_credit_probe(2, 4, 60, "descriptor credit after a ring reset in the raised phase");
  endtask

  task automatic test_reset(input int kind);
    bit [31:0] noise;
    real phases [0:3] = '{0.1, 0.3, 0.7, 0.9};
    real low_ns;
    run_segment(0, 20000);
    descriptor_credit_probe(2, 4, 60, "credit before any reset");

    // MID-TRAFFIC, MINIMUM AND LONGER
    for (int iteration = 0; iteration < 8; iteration++) begin
      noise = next_random();
      low_ns = iteration < 4 ? RESET_MIN_NS : RESET_MIN_NS + (noise % 40);
      reset_in_traffic(kind, iteration, phases[iteration % 4], low_ns, 8 + noise[15:8]);
    end

    // EACH CYCLE OF A CONFIGURATION COPY
    for (int offset = 0; offset < 14; offset++)
      reset_in_transfer(kind, offset);

    if (kind == KIND_RING) begin
      credits_through_ring_reset();
      ring_reset_raised_phase();
    end

    // A RING PACKET CUT BY A RING RESET
    if (kind != KIND_CORE) begin
      fork
        begin
          ring_byte(1, 8'h00);
          ring_byte(1, 8'h80 | REG_MODE);
          ring_byte(0, 8'h00);
        end
        begin
          @(negedge ring_clk);
          @(negedge ring_clk);
          #1.0;
          hold_pins(kind != KIND_RING, 1, RESET_MIN_NS);
        end
      join
      ring_byte(0, 8'h00);
      ring_expect(REG_MODE, 8'h07, "MODE after a packet cut by a ring reset");
      wait_ready_after_reset();
    end
    snapshot_check("after the reset sweeps");
  endtask

  // SNAPSHOT ACROSS A CORE RESET
  // A reset position is the clk edge that first samples rst_n low, chosen
  // next to ring edge n after the edge that takes the SNAP write's DATA byte
  // (the first clk edge after it, or the last one at or before it). The SNAP
  // read that follows the write is timed to the first ring edge at or after
  // that clk edge (ring edge 3 at the earliest), so past the window its bit 0
  // tells whether the snapshot was still in flight when the reset started.

  localparam integer SNAP_HELD = 0;       // reset acting across the whole snapshot
  localparam integer SNAP_TIMED = 1;      // reset next to a ring edge after the DATA byte
  localparam integer SNAP_DONE = 2;       // reset after a SNAP read of 0

  localparam integer SNAP_ZERO = 0;       // ROWS and STALLS must read 0
  localparam integer SNAP_EITHER = 1;     // 0 or the counts from before the reset
  localparam integer SNAP_KEPT = 2;       // the counts from before the reset

  event snap_data_driven;
  real  snap_data_ns;                     // ring edge that takes the SNAP write's DATA byte
  int   snap_class_count [0:2];
  int   snap_either_zero;

  task automatic snap_write_then_read(input int read_edge, output reg [7:0] busy, output real read_ns);
    bit [31:0] noise;
    int reads;
    noise = next_random();
    while (!ring_rst_n || ring_high_edges < 3)
      @(posedge ring_clk);
    reads = ring_read_count;
    ring_byte(1, 8'h00);
    ring_byte(1, 8'h80 | REG_SNAP);
    ring_byte(1, 8'h01);
    snap_data_ns = last_ring_rise + RING_PERIOD_NS;
    -> snap_data_driven;

    // the read's DATA byte goes in at ring edge read_edge
    repeat (read_edge - 3) ring_byte(0, 8'h00);
    ring_byte(1, 8'h00);
    ring_byte(1, {3'b000, REG_SNAP});
    ring_byte(1, noise[7:0]);
    @(posedge ring_clk);
    read_ns = $realtime;
    ring_byte(0, 8'h00);
    @(negedge ring_clk);
    #0.1;
    if (ring_read_count != reads + 1)
      fail("SNAP read after a SNAP write: expected a served read");
    busy = ring_read_value;
  endtask

  // The clk period is measured rather than taken from period_ns, because
  // the simulator rounds each half period to a whole picosecond.
  task automatic reset_near_ring_edge(input int ring_edge, input bit last_before, output real planned_ns, output real sample_ns);
    real target_ns;
    real previous_ns;
    real step_ns;
    target_ns = snap_data_ns + ring_edge * RING_PERIOD_NS;
    previous_ns = last_clk_rise;
    forever begin
      @(posedge clk);
      step_ns = $realtime - previous_ns;
      previous_ns = $realtime;
      planned_ns = $realtime + step_ns;
      if (last_before ? planned_ns <= target_ns && planned_ns + step_ns > target_ns : planned_ns > target_ns)
        break;
    end
    #(0.3 * step_ns);
    assert_pins(1, 0);
    @(posedge clk);
    sample_ns = $realtime;
    #(RESET_MIN_NS);
    release_pins(1, 0);
  endtask

  task automatic snapshot_across_reset(input int kind, input int ring_edge, input bit last_before, input int repeats);
    reg [31:0] rows_before;
    reg [31:0] stalls_before;
    reg [31:0] rows;
    reg [31:0] stalls;
    reg [7:0] busy;
    real planned_ns;
    real sample_ns;
    real read_ns;
    real seen_ns;
    int expect_class;
    string position;
    string side;
    string outcome;
    string rule;

    set_ready(READY_RANDOM, 50);
    for (int i = 0; i < repeats; i++)
      run_segment(3, 4000);
    set_ready(READY_ALWAYS, 100);
    wait_quiet();
    rows_before = expected_rows;
    stalls_before = expected_stalls;

    // RESET AND SNAPSHOT
    case (kind)
      SNAP_HELD: begin
        assert_pins(1, 0);
        @(posedge clk);
        @(posedge clk);
        snap_write_then_read(3, busy, read_ns);
        #(RESET_MIN_NS);
        release_pins(1, 0);
        position = "held across the whole snapshot";
        expect_class = SNAP_ZERO;
      end
      SNAP_DONE: begin
        take_snapshot();
        busy = 8'h00;
        hold_pins(1, 0, RESET_MIN_NS);
        position = "after a SNAP read of 0";
        expect_class = SNAP_KEPT;
      end
      default: begin
        seen_ns = 0.0;
        fork
          snap_write_then_read(last_before ? (ring_edge < 3 ? 3 : ring_edge) : (ring_edge < 2 ? 3 : ring_edge + 1), busy, read_ns);
          begin
            @(snap_data_driven);
            reset_near_ring_edge(ring_edge, last_before, planned_ns, sample_ns);
          end
          begin
            @(ring_data_sampled);
            seen_ns = $realtime;
          end
        join
        if (seen_ns - snap_data_ns > 0.0005 || snap_data_ns - seen_ns > 0.0005)
          fail($sformatf("snapshot across a core reset: DATA byte expected at %0.3f ns, taken at %0.3f ns", snap_data_ns, seen_ns));
        if (sample_ns - planned_ns > 0.0005 || planned_ns - sample_ns > 0.0005)
          fail($sformatf("snapshot across a core reset: rst_n expected first sampled low at %0.3f ns, actual %0.3f ns", planned_ns, sample_ns));
        side = last_before ? "last clk edge at or before" : "first clk edge after";
        position = $sformatf("%0.3f ns after the DATA byte (%s ring edge %0d), SNAP read %0d at %0.3f ns", sample_ns - snap_data_ns,
                             side, ring_edge, busy[0], read_ns - snap_data_ns);

        // classify by the window, then by the SNAP read
        if (sample_ns <= snap_data_ns + 2.0 * RING_PERIOD_NS)
          expect_class = SNAP_ZERO;
        else if (busy[0] && read_ns >= sample_ns)
          expect_class = SNAP_EITHER;
        else if (!busy[0] && read_ns - RING_PERIOD_NS < sample_ns)
          expect_class = SNAP_KEPT;
        else begin
          fail($sformatf("snapshot across a core reset %s: SNAP read %0d at %0.3f ns does not place the reset", position, busy[0], read_ns));
          expect_class = SNAP_EITHER;
        end
      end
    endcase
    wait_ready_after_reset();

    // COUNTERS AFTER THE RESET
    for (int poll = 0; poll < 20 && busy[0]; poll++)
      ring_read(REG_SNAP, busy);
    if (busy[0])
      fail($sformatf("snapshot across a core reset %s: SNAP bit 0 stayed high for 20 reads", position));
    read_counter(REG_ROWS, rows);
    read_counter(REG_STALLS, stalls);

    outcome = rows === rows_before && stalls === stalls_before ? "counts before the reset" :
              rows === 32'd0 && stalls === 32'd0 ? "zero" : "neither";
    rule = expect_class == SNAP_ZERO ? "zero required" : expect_class == SNAP_KEPT ? "counts required" : "either accepted";
    $display("SNAPSHOT reset %s: ROWS %0d STALLS %0d, %s (%0d %0d before), %s",
             position, rows, stalls, outcome, rows_before, stalls_before, rule);
    snap_class_count[expect_class] = snap_class_count[expect_class] + 1;

    case (expect_class)
      SNAP_ZERO:
        if (rows !== 32'd0 || stalls !== 32'd0)
          fail($sformatf("snapshot across a core reset %s: expected ROWS 0 STALLS 0; actual %0d %0d", position, rows, stalls));
      SNAP_KEPT:
        if (rows !== rows_before || stalls !== stalls_before)
          fail($sformatf("snapshot done before a core reset %s: expected ROWS %0d STALLS %0d; actual %0d %0d",
                         position, rows_before, stalls_before, rows, stalls));
      default: begin
        if (outcome == "neither")
          fail($sformatf("snapshot in flight across a core reset %s: expected ROWS %0d STALLS %0d or both 0; actual %0d %0d",
                         position, rows_before, stalls_before, rows, stalls));
        if (outcome == "zero")
          snap_either_zero = snap_either_zero + 1;
      end
    endcase
  endtask

  task automatic test_snapshot_reset();
    int  edges [0:13] = '{0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7};
    bit  last [0:13] = '{0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1};
    for (int i = 0; i < 3; i++)
      snap_class_count[i] = 0;
    snap_either_zero = 0;
    run_segment(0, 20000);

    snapshot_across_reset(SNAP_HELD, 0, 0, 1);
    for (int i = 0; i < 14; i++)
      snapshot_across_reset(SNAP_TIMED, edges[i], last[i], 1 + (i + 1) % 3);
    snapshot_across_reset(SNAP_DONE, 0, 0, 3);
    $display("SNAPSHOT positions: %0d zero required, %0d either accepted (%0d gave zero), %0d counts required",
             snap_class_count[SNAP_ZERO], snap_class_count[SNAP_EITHER], snap_either_zero, snap_class_count[SNAP_KEPT]);

    set_ready(READY_RANDOM, 60);
    run_segment(1, 20000);
    set_ready(READY_ALWAYS, 100);
    snapshot_check("counters after the snapshot sweep");
  endtask

  task automatic test_review();
    int switch_gap;
    run_segment(0, 20000);
    set_ready(READY_ALWAYS, 100);

    // WINDOW REQUESTS AND BACK-TO-BACK FRAGMENTS
    // Aligned and misaligned untransposed fragments of every format, then
    // transposed fragments alternating the formats, all at one row a cycle
    // with no empty cycle between fragments.
    run_segment(1, 20000);

    // FILL OF THE IDLE TILE DURING TRANSPOSED INT8
    focus_fill_beats = 0;
    run_segment(2, 20000);
    $display("FIGURE fill_beats_during_transposed_int8 %0d", focus_fill_beats);
    if (focus_fill_beats < 16)
      fail($sformatf("fill during a transposed INT8 fragment: expected at least 16 beats taken during its %0d rows; actual %0d",
                     desc_last_cycle[focus_desc] - desc_first_cycle[focus_desc] + 1, focus_fill_beats));

    // TILE SWITCH AFTER FOUR TRANSPOSED INT8 READS
    run_segment(3, 20000);
    switch_gap = focus_gap;
    $display("FIGURE tile_switch_idle_cycles %0d", switch_gap);
    if (fill_last_cycle > desc_last_cycle[focus_desc - 1])
      fail($sformatf("tile switch: expected the fill of tile 1 done within the reads of tile 0 (last row cycle %0d); actual last beat cycle %0d",
                     desc_last_cycle[focus_desc - 1], fill_last_cycle));

    // UNTRANSPOSED INT8 TO THE END OF A TILE, THEN TRANSPOSED INT8
    run_segment(4, 20000);
    $display("FIGURE untransposed_to_transposed_idle_cycles %0d", focus_gap);
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9375;
    half_period_ns = period_ns / 2.0;
    case_name = test_name;
    if (test_name == "reset_core" || test_name == "reset_ring" || test_name == "reset_both" || test_name == "snapshot_reset")
      case_name = "reset";

    fail_count = 0;
    cycle = 0;
    core_checks_on = 0;
    ring_checks_on = 0;
    core_low_edges = 0;
    core_high_edges = 1000;
    ring_low_edges = 0;
    ring_high_edges = 1000;
    core_blocked = 0;
    ring_blocked = 0;
    last_clk_rise = 0.0;
    last_ring_rise = 0.0;
    sampled_fill_ready = 0;
    sampled_desc_ready = 0;
    sampled_op_valid = 0;
    sampled_fill_fire = 0;
    sampled_desc_fire = 0;
    fill_running = 0;
    fill_ended = 1;
    desc_running = 0;
    desc_ended = 1;
    fill_entry = 0;
    desc_entry = 0;
    fill_idle_armed = 0;
    desc_idle_armed = 0;
    fill_idle_left = 0;
    desc_idle_left = 0;
    fill_candidate = 0;
    desc_candidate = 0;
    fill_candidate_race = 0;
    desc_candidate_race = 0;
    fill_offer_race = 0;
    fill_segment_accepted = 0;
    desc_segment_accepted = 0;
    fill_first_offer = -1;
    fill_window_beats = 0;
    fill_last_cycle = -1;
    pending_head = 0;
    pending_count = 0;
    row_offset = 0;
    last_row_cycle = -1;
    held_row = 0;
    held_data = '0;
    held_tag = '0;
    held_last = 0;
    rows_total = 0;
    latency_max = 0;
    latency_count = 0;
    for (int i = 0; i < 4; i++)
      latency_align_max[i] = 0;
    measuring = 0;
    measure_first = 0;
    measure_last = 0;
    measure_first_ns = 0.0;
    measure_last_ns = 0.0;
    measure_rows = 0;
    measure_max_gap = 0;
    focus_desc = 1;
    focus_active = 0;
    focus_fill_beats = 0;
    focus_gap = 0;
    credit_extra = -1;
    old_or_new_count = 0;
    lines_new_total = 0;
    lines_seen_total = 0;
    pairs_new_total = 0;
    pairs_seen_total = 0;
    fill_credit_watch = 0;
    fill_fire_last = 0;
    fill_fire_before = 0;
    count_on = 1;
    expected_rows = 0;
    expected_stalls = 0;
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 32'h1;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_run = 0;
    ready_hold = 1;
    node_position = 0;
    node_serve = 0;
    node_command = 0;
    seen_in_valid = 0;
    seen_in_data = 0;
    ring_quiet = 3;
    ring_packets_out = 0;
    ring_read_value = 0;
    ring_read_count = 0;
    expected_mode = 8'h07;
    expected_credit = 8'h0F;
    ring_resets = 0;
    for (int i = 0; i < DESC_DEPTH; i++) begin
      desc_state[i] = DESC_IDLE;
      desc_accept_cycle[i] = 0;
      desc_first_cycle[i] = 0;
      desc_last_cycle[i] = 0;
      desc_max_gap[i] = 0;
    end
    for (int i = 0; i < FILL_DEPTH; i++)
      fill_beat_cycle[i] = 0;
    for (int i = 0; i < TRACKED_DESCRIPTORS; i++)
      pending[i] = 0;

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

    load_vectors();
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "race": test_race();
      "partial": test_partial();
      "numeric": test_numeric();
      "ring": test_ring();
      "reset_core": test_reset(KIND_CORE);
      "reset_ring": test_reset(KIND_RING);
      "reset_both": test_reset(KIND_BOTH);
      "snapshot_reset": test_snapshot_reset();
      "review": test_review();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(8);
    if (pending_count != 0 || op_valid)
      fail($sformatf("run ended with %0d descriptors pending, op_valid %b", pending_count, op_valid));
    finish_run();
  end

  // WATCHDOG
  initial begin
    #2000000;
    fail("watchdog: the run did not end within 2 ms of simulated time");
    finish_run();
  end

endmodule
