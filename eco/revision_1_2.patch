diff --git a/design.json b/design.json
index bc45c72..688d3f9 100644
--- a/design.json
+++ b/design.json
@@ -57,18 +57,18 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=backpressure +seed=1",
-      "+test=backpressure +seed=2",
-      "+test=race",
-      "+test=partial",
-      "+test=numeric",
-      "+test=ring",
-      "+test=reset_core +seed=3",
-      "+test=reset_ring +seed=4",
-      "+test=reset_both +seed=5",
-      "+test=snapshot_reset +seed=6",
-      "+test=review"
+      "+test=workload +cases=build/eco/src/tests/cases/bench",
+      "+test=backpressure +seed=1 +cases=build/eco/src/tests/cases/bench",
+      "+test=race +cases=build/eco/src/tests/cases/bench",
+      "+test=fill_stream +cases=build/eco/src/tests/cases/bench",
+      "+test=partial +cases=build/eco/src/tests/cases/bench",
+      "+test=numeric +cases=build/eco/src/tests/cases/bench",
+      "+test=ring +cases=build/eco/src/tests/cases/bench",
+      "+test=reset_core +seed=3 +cases=build/eco/src/tests/cases/bench",
+      "+test=reset_ring +seed=4 +cases=build/eco/src/tests/cases/bench",
+      "+test=reset_both +seed=5 +cases=build/eco/src/tests/cases/bench",
+      "+test=snapshot_reset +seed=6 +cases=build/eco/src/tests/cases/bench",
+      "+test=review +cases=build/eco/src/tests/cases/bench"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/dql_model.py b/model/dql_model.py
index 7bd5101..ab35377 100644
--- a/model/dql_model.py
+++ b/model/dql_model.py
@@ -72,11 +72,17 @@ def dequantize(fmt, code, scale):
         if numerator == 0:
             return QUIET_NAN
         return (sign << 15) | INFINITY
-    if scale_exponent == 0 or numerator == 0:
+    if (scale_exponent == 0 and scale_fraction == 0) or numerator == 0:
         return sign << 15
 
+    # A subnormal scale has no hidden bit and counts as exponent 1
+    significand = 128 + scale_fraction
+    if scale_exponent == 0:
+        significand = scale_fraction
+        scale_exponent = 1
+
     # value = product * 2**exponent
-    product = numerator * (128 + scale_fraction)
+    product = numerator * significand
     exponent = scale_exponent - 127 - 7 - shift
     length = product.bit_length()
     if length > 8:
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 04bddb9..3579a8c 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -473,6 +473,120 @@ def build_race():
     return program
 
 
+def build_fill_stream():
+    rng = random.Random(909)
+    program = Program("fill_stream")
+
+    fill_region(program, rng, 0, range(192), range(32))
+    fill_region(program, rng, 1, range(96), range(16))
+    program.end_segment()
+
+    # CODE BEATS TO TILE 0 AT FULL RATE
+    # New data for the first descriptor's lines, last of all its first line,
+    # which is taken on the descriptor's own edge. Then rewrites of lines that
+    # the tile 0 descriptors read, with the data they already hold, so that
+    # old and new rows are equal.
+    first = descriptor(0, 4 * 8 + 1, m.INT4, 16, 1, 0, 37)
+    second = descriptor(0, 4 * 64 + 2, m.INT8, 24, 2, 0, 101)
+    other = descriptor(1, 4 * 16 + 3, m.FP4, 20, 2, 0, 5)
+    lines = sorted(first.lines_read(), reverse=True)
+    for number, line in enumerate(lines):
+        program.line(0, line, rng.getrandbits(128), race=number == len(lines) - 1)
+    program.descriptor(first, FLAG_RACE)
+    rewrites = lines + sorted(second.lines_read())
+    stream_lines(program, rewrites, 0, 48)
+    mark = program.segment_beats
+    program.descriptor(second, mark=mark)
+    program.descriptor(other, mark=mark)
+    stream_lines(program, rewrites, 48, 240)
+    program.end_segment()
+
+    # SCALE BEATS TO TILE 0 AT FULL RATE
+    first = descriptor(0, 4 * 30, m.INT4, 12, 2, 0, 43)
+    second = descriptor(0, 4 * 100 + 3, m.FP4, 32, 2, 0, 161)
+    other = descriptor(1, 4 * 20, m.INT8_ALT, 16, 2, 0, 77)
+    blocks = sorted({index // 8 for index in first.scales_read()}, reverse=True)
+    for number, block in enumerate(blocks):
+        program.scales(0, block, [random_scale(rng) for _ in range(8)], race=number == len(blocks) - 1)
+    program.descriptor(first, FLAG_RACE)
+    rewrites = blocks + sorted({index // 8 for index in second.scales_read()})
+    stream_scales(program, rewrites, 0, 12)
+    mark = program.segment_beats
+    program.descriptor(second, mark=mark)
+    program.descriptor(other, mark=mark)
+    stream_scales(program, rewrites, 12, 60)
+    program.end_segment()
+
+    # CODE WRITES HELD BEHIND READS OF THE OTHER TILE
+    # A transposed INT8 fragment of tile 1 takes all four banks for eight
+    # cycles at a time, and reads win, so a code beat of tile 0 can wait for
+    # most of that. Each case then takes a new line of tile 0 on the edge
+    # that accepts an untransposed descriptor starting at that line, a cycle
+    # later in each of sixteen cases, so that some beats meet a burst. The
+    # descriptor must wait for that single write and read the new line.
+    rng = random.Random(910)
+    for delay in range(16):
+        reader = descriptor(1, 8 * rng.randrange(5), m.INT8, 32, 1, 1, rng.randrange(96))
+        line = 16 + 4 * delay
+        target = descriptor(0, 4 * line, m.INT4, 4, 1, 0, rng.randrange(200))
+        program.wait_rows()
+        index = program.descriptor(reader)
+        program.wait_accepted(index)
+        if delay:
+            program.fill_idle(delay)
+        old = m.operand_rows(program.buffer, target)[0][0]
+        program.line(0, line, nonzero_line(rng, program.buffer.lines[0][line]), race=True)
+        new = m.operand_rows(program.buffer, target)[0][0]
+        for lane in range(m.LANES):
+            assert (old ^ new) >> (16 * lane) & 0xFFFF, f"fill_stream: line {line} gives lane {lane} the same value old and new"
+        program.descriptor(target, FLAG_RACE)
+    program.end_segment()
+
+    # FILL STREAM CUT BY A CORE RESET
+    # Code and scale beats of both tiles rewrite the data they hold, behind a
+    # transposed INT8 read of tile 1 that keeps the fill stages full. The
+    # bench resets the core once the port refuses a beat.
+    reader = descriptor(1, 0, m.INT8, 32, 1, 1, 0)
+    index = program.descriptor(reader)
+    program.wait_accepted(index)
+    for number in range(48):
+        tile = number % 2
+        if number % 3 == 2:
+            block = 8 * tile + number % 8
+            values = [program.buffer.scale(tile, 8 * block + j) for j in range(8)]
+            program.beat_in_flight(m.fill_scale_address(tile, block), 1, m.pack_lanes(values))
+        else:
+            line = (64 if tile else 100) + number // 2
+            program.beat_in_flight(m.fill_line_address(tile, line), 0, program.buffer.lines[tile][line])
+    program.end_segment(abortable=True)
+
+    # READS RIGHT AFTER THE RESET
+    # No fill follows the reset. The weight buffer and scale table keep their
+    # contents, so the first descriptor starts as on an idle block and the
+    # untransposed ones follow it with no empty cycle.
+    program.descriptor(descriptor(0, 4 * 40 + 1, m.INT4, 24, 1, 0, 30), FLAG_LATENCY)
+    program.descriptor(descriptor(0, 4 * 90 + 2, m.FP4, 12, 2, 0, 70), FLAG_GAP_BEFORE)
+    program.descriptor(descriptor(1, 4 * 20 + 3, m.INT8, 24, 1, 0, 100), FLAG_GAP_BEFORE)
+    program.descriptor(descriptor(1, 4 * 70, m.INT4, 8, 3, 0, 3), FLAG_GAP_BEFORE)
+    program.descriptor(descriptor(0, 4 * 120, m.INT8_ALT, 32, 1, 1, 100))
+    program.descriptor(descriptor(1, 4 * 40, m.FP4, 40, 1, 1, 51))
+    program.end_segment()
+    return program
+
+
+def stream_lines(program, lines, start, count):
+    for number in range(start, start + count):
+        line = lines[number % len(lines)]
+        program.beat_in_flight(m.fill_line_address(0, line), 0, program.buffer.lines[0][line])
+
+
+def stream_scales(program, blocks, start, count):
+    for number in range(start, start + count):
+        block = blocks[number % len(blocks)]
+        values = [program.buffer.scale(0, 8 * block + j) for j in range(8)]
+        program.beat_in_flight(m.fill_scale_address(0, block), 1, m.pack_lanes(values))
+
+
 def build_partial():
     rng = random.Random(404)
     program = Program("partial")
@@ -534,6 +648,41 @@ INT8_CORNERS = [
 ]
 
 
+# A scale with exponent 0 is worth fraction/128 x 2^-126. Only a product that
+# is still below 2^-126 after rounding flushes to zero.
+SUBNORMAL_SCALES = [
+    0x0040, 0x0010, 0x0020, 0x0001, 0x807F, 0x8040, 0x007F, 0x8001,
+    0x0008, 0x0002, 0x0055, 0x8010, 0x0033, 0x802A, 0x0004, 0x0059,
+    0x8020, 0x0011, 0x0003, 0x8057, 0x0066, 0x0000, 0x8000, 0x0080,
+    0x8080, 0x0081, 0x0014, 0x800C, 0x0048, 0x8005, 0x0070, 0x0025,
+]
+
+SUBNORMAL_INT8_CODES = [
+    0x05, 0xF8, 0x80, 0x7F, 0x01, 0xFF, 0x02, 0xFE, 0x03, 0x7E, 0x81, 0x40, 0xC0, 0x10, 0xF0, 0x20,
+    0x08, 0x55, 0xAB, 0x11, 0x64, 0x9C, 0x00, 0x04, 0x06, 0x07, 0x09, 0x2D, 0xD3, 0x3F, 0xC1, 0x0F,
+]
+
+# Products worked by hand: (format, code, scale, BF16 result)
+SUBNORMAL_PRODUCTS = [
+    (m.INT4, 0x5, 0x0040, 0x0120),      # 5 x 2^-127
+    (m.INT4, 0x8, 0x0010, 0x8080),      # -8 x 2^-129 = -2^-126
+    (m.INT4, 0x7, 0x0010, 0x0000),      # 7 x 2^-129 flushes
+    (m.INT4, 0xF, 0x0040, 0x8000),      # -1 x 2^-127 flushes
+    (m.FP4, 0x5, 0x0040, 0x00C0),       # 3 x 2^-127
+    (m.FP4, 0xE, 0x0020, 0x8080),       # -4 x 2^-128 = -2^-126
+    (m.FP4, 0x3, 0x0040, 0x0000),       # 1.5 x 2^-127 flushes
+    (m.INT8, 0x05, 0x0040, 0x0120),
+    (m.INT8, 0xF8, 0x0010, 0x8080),
+    (m.INT8, 0x80, 0x0001, 0x8080),     # -128 x 2^-133
+    (m.INT8, 0x7F, 0x0001, 0x0000),     # 127 x 2^-133 flushes
+    (m.INT8, 0x01, 0x807F, 0x8000),
+    (m.INT8, 0x7F, 0x007F, 0x03FC),     # 16129 x 2^-133 rounds to 252 x 2^-127
+    (m.INT8_ALT, 0x05, 0x0040, 0x0120),
+    (m.INT8_ALT, 0xF8, 0x0010, 0x8080),
+    (m.INT8_ALT, 0x7F, 0x0001, 0x0000),
+]
+
+
 def tie_scales(rng, count):
     """Scales whose product with some INT8 corner code is an exact tie."""
     found = []
@@ -593,6 +742,30 @@ def build_numeric():
         program.descriptor(descriptor(1, 0, fmt, 64, 2 if fmt < 2 else 1, 0, 0))
         program.descriptor(descriptor(1, 0, fmt, 32, 4 if fmt < 2 else 2, 1, 64 * fmt))
     program.end_segment()
+
+    # SUBNORMAL SCALES
+    # Tile 0 lines 256..287 hold 32 stored rows of 4-bit codes and lines
+    # 320..383 32 rows of INT8 codes, both scaled by scales 256..287. Code k of
+    # stored row r is (k + r) mod 16, or entry (k + r) mod 32 of the INT8
+    # list, so every code meets every scale in both orientations.
+    for fmt, code, scale, result in SUBNORMAL_PRODUCTS:
+        value = m.dequantize(fmt, code, scale)
+        assert value == result, f"numeric: format {fmt} code {code:#04x} scale {scale:#06x} gives {value:#06x}, not {result:#06x}"
+        assert scale in SUBNORMAL_SCALES and (fmt < m.INT8 or code in SUBNORMAL_INT8_CODES)
+    for row in range(32):
+        nibbles = [(k + row) % 16 for k in range(32)]
+        program.line(0, 256 + row, sum(code << (4 * k) for k, code in enumerate(nibbles)))
+        codes = [SUBNORMAL_INT8_CODES[(k + row) % 32] for k in range(32)]
+        data = sum(code << (8 * k) for k, code in enumerate(codes))
+        program.line(0, 320 + 2 * row, data & ((1 << 128) - 1))
+        program.line(0, 321 + 2 * row, data >> 128)
+    for block in range(4):
+        program.scales(0, 32 + block, SUBNORMAL_SCALES[8 * block:8 * block + 8])
+    for fmt in range(4):
+        base = 4 * 320 if fmt >= m.INT8 else 4 * 256
+        program.descriptor(descriptor(0, base, fmt, 32, 1, 0, 256))
+        program.descriptor(descriptor(0, base, fmt, 32, 1, 1, 256))
+    program.end_segment()
     return program
 
 
@@ -724,7 +897,7 @@ def build_review():
     return program
 
 
-BUILDERS = [build_workload, build_backpressure, build_race, build_partial, build_numeric,
+BUILDERS = [build_workload, build_backpressure, build_race, build_fill_stream, build_partial, build_numeric,
             build_ring, build_reset, build_review]
 
 
@@ -746,6 +919,7 @@ segments, which the bench runs in the order its test procedure gives.
 | workload | `+test=workload` |
 | backpressure | `+test=backpressure` |
 | race | `+test=race` |
+| fill_stream | `+test=fill_stream` |
 | partial | `+test=partial` |
 | numeric | `+test=numeric` |
 | ring | `+test=ring` |
diff --git a/model/test_dql_model.py b/model/test_dql_model.py
index ec21935..76ff5cd 100644
--- a/model/test_dql_model.py
+++ b/model/test_dql_model.py
@@ -87,15 +87,30 @@ HAND_CASES = [
     (m.INT4, 1, 0xFF80, 0xFF80),
     (m.INT4, 15, 0xFF80, 0x7F80),
     (m.FP4, 1, 0x7F80, 0x7F80),
-    # zero and subnormal scales
+    # zero scales
     (m.INT4, 5, 0x0000, 0x0000),
     (m.INT4, 5, 0x8000, 0x8000),
     (m.INT4, 11, 0x8000, 0x0000),
     (m.INT4, 11, 0x0000, 0x8000),
+    # subnormal scales, 0x0001 is 2^-133 and 0x0040 is 2^-127
+    (m.INT8, 0x05, 0x0040, 0x0120),     # 1.25 x 2^-125
+    (m.INT8, 0xFB, 0x8040, 0x0120),
+    (m.INT8, 0x05, 0x8040, 0x8120),
+    (m.INT4, 8, 0x0010, 0x8080),        # -8 x 2^-129 is -2^-126, the smallest normal
+    (m.INT8, 0x02, 0x0040, 0x0080),
+    (m.INT8, 0x80, 0x0001, 0x8080),
+    (m.INT8, 0x7F, 0x0001, 0x0000),     # 127 x 2^-133 flushes
     (m.INT4, 7, 0x0001, 0x0000),
-    (m.INT4, 7, 0x807F, 0x8000),
-    (m.INT4, 15, 0x007F, 0x8000),
-    (m.FP4, 15, 0x0040, 0x8000),
+    (m.INT4, 15, 0x007F, 0x8000),       # -127/128 x 2^-126
+    (m.INT4, 15, 0x0001, 0x8000),
+    (m.INT4, 1, 0x8001, 0x8000),
+    (m.INT4, 15, 0x8001, 0x0000),
+    (m.FP4, 9, 0x0001, 0x8000),
+    (m.FP4, 1, 0x0040, 0x0000),         # 0.5 x 2^-127
+    (m.FP4, 15, 0x0040, 0x8140),        # -6 x 2^-127
+    (m.INT4, 7, 0x807F, 0x81DE),        # 889 x 2^-133 rounds down
+    (m.INT4, 7, 0x0049, 0x0180),        # 511 x 2^-133, tie, odd kept bit carries to 2^-124
+    (m.FP4, 7, 0x007F, 0x01BE),         # 762 x 2^-134, tie, even kept bit stays
     # zero codes
     (m.INT4, 0, 0x3F80, 0x0000),
     (m.INT4, 0, 0xBF80, 0x8000),
@@ -157,9 +172,12 @@ def rational_dequantize(fmt, code, scale):
         if fraction or magnitude == 0:
             return 0x7FC0
         return (sign << 15) | 0x7F80
-    if exponent == 0 or magnitude == 0:
+    if (exponent == 0 and fraction == 0) or magnitude == 0:
         return sign << 15
-    value = magnitude * Fraction(128 + fraction, 128) * Fraction(2) ** (exponent - 127)
+    if exponent == 0:
+        value = magnitude * Fraction(fraction, 128) * Fraction(2) ** -126
+    else:
+        value = magnitude * Fraction(128 + fraction, 128) * Fraction(2) ** (exponent - 127)
     unbiased = 0
     while value >= 2:
         value /= 2
@@ -187,6 +205,7 @@ def test_integer_rounding_matches_rationals():
     generator = random.Random(7)
     scales = list(range(0, 0x10000, 509)) + [generator.randrange(0x10000) for _ in range(60)]
     scales += [0x0080, 0x00FF, 0x0100, 0x7F7F, 0x7E12, 0xFF7F, 0x3F81, 0x3F83]
+    scales += list(range(0x0001, 0x0080)) + [0x8001, 0x8010, 0x8049, 0x807F]
     for fmt, codes in ((m.INT4, range(16)), (m.FP4, range(16)), (m.INT8, range(256))):
         for scale in scales:
             for code in codes:
@@ -195,7 +214,7 @@ def test_integer_rounding_matches_rationals():
 
 def test_format_three_is_int8():
     for code in range(256):
-        for scale in (0x3F80, 0xC2AB, 0x0080, 0x7F80):
+        for scale in (0x3F80, 0xC2AB, 0x0080, 0x0049, 0x7F80):
             assert m.dequantize(m.INT8_ALT, code, scale) == m.dequantize(m.INT8, code, scale)
 
 
diff --git a/rtl/dql_ctrl.v b/rtl/dql_ctrl.v
index 6ddafda..9625689 100644
--- a/rtl/dql_ctrl.v
+++ b/rtl/dql_ctrl.v
@@ -23,6 +23,10 @@ module dql_ctrl (
 
     // fill interlock
     input  wire [1:0]   fill_pending,       // a fill stage holds data of the tile
+    input  wire [5:0]   fill_code_wait,     // per tile, code writes up to its last held beat
+    input  wire [3:0]   fill_scale_wait,    // per tile, scale beat writes up to its last held beat
+    input  wire         fill_code_written,
+    input  wire         fill_scale_written,
 
     // queue head
     output wire         head_tile,
@@ -96,6 +100,11 @@ module dql_ctrl (
     reg                   head_first_single;
 
     wire [3*ENTRY_BITS-1:0] queue_entry;
+    wire [2:0]            queue_fresh;
+    wire [8:0]            queue_code_wait;
+    wire [5:0]            queue_scale_wait;
+    wire [8:0]            queue_code_kept;
+    wire [5:0]            queue_scale_kept;
     reg  [1:0]            queue_read;
     reg  [1:0]            queue_write;
     reg  [1:0]            queue_count;
@@ -169,9 +178,82 @@ module dql_ctrl (
             end
 
             assign queue_entry[ENTRY_BITS*entry +: ENTRY_BITS] = stored;
+
+            // fill beats this descriptor waits for
+            reg        fresh;               // taken at the last edge
+            reg  [2:0] code_wait;
+            reg  [1:0] scale_wait;
+
+            wire [2:0] code_kept;
+            wire [1:0] scale_kept;
+
+            assign code_kept  = fresh ? fill_code_wait[3*stored[48] +: 3] : code_wait;
+            assign scale_kept = fresh ? fill_scale_wait[2*stored[48] +: 2] : scale_wait;
+
+            always @(posedge clk) begin
+                if (reset) begin
+                    fresh      <= 1'b0;
+                    code_wait  <= 3'd0;
+                    scale_wait <= 2'd0;
+                end else begin
+                    fresh      <= queue_push & (queue_write == entry);
+                    code_wait  <= code_kept - {2'd0, fill_code_written & (code_kept != 3'd0)};
+                    scale_wait <= scale_kept - {1'b0, fill_scale_written & (scale_kept != 2'd0)};
+                end
+            end
+
+            assign queue_fresh[entry]            = fresh;
+            assign queue_code_wait[3*entry +: 3]  = code_wait;
+            assign queue_scale_wait[2*entry +: 2] = scale_wait;
+            assign queue_code_kept[3*entry +: 3]  = code_kept;
+            assign queue_scale_kept[2*entry +: 2] = scale_kept;
         end
     endgenerate
 
+    // FILL INTERLOCK
+    // A descriptor waits only for the fill beats of its tile taken on or
+    // before its own edge. In the cycle after that edge its counts are the
+    // fill's positions for the tile; after that it keeps its own and lowers
+    // them on each write of the matching stream. The head keeps a flag of
+    // whether it still waits, so dispatch starts from flops.
+    reg  [1:0] head_fresh;              // by tile, taken from the port at the last edge
+    reg  [2:0] head_code_wait;
+    reg  [1:0] head_scale_wait;
+    reg        head_waits;
+
+    wire       head_from_port;
+    wire [2:0] head_code_kept;
+    wire [1:0] head_scale_kept;
+    wire       head_code_busy;
+    wire       head_scale_busy;
+    wire       head_waiting;
+
+    assign head_from_port  = head_load & !queue_pop;
+    assign head_code_kept  = queue_pop ? queue_code_kept[3*queue_read +: 3] :
+                             (head_fresh != 2'd0) ? fill_code_wait[3*head_tile +: 3] : head_code_wait;
+    assign head_scale_kept = queue_pop ? queue_scale_kept[2*queue_read +: 2] :
+                             (head_fresh != 2'd0) ? fill_scale_wait[2*head_tile +: 2] : head_scale_wait;
+
+    // written last, because the grants arrive late
+    assign head_code_busy  = fill_code_written ? (head_code_kept > 3'd1) : (head_code_kept != 3'd0);
+    assign head_scale_busy = fill_scale_written ? (head_scale_kept > 2'd1) : (head_scale_kept != 2'd0);
+
+    always @(posedge clk) begin
+        if (reset) begin
+            head_fresh      <= 2'd0;
+            head_code_wait  <= 3'd0;
+            head_scale_wait <= 2'd0;
+            head_waits      <= 1'b0;
+        end else begin
+            head_fresh      <= {2{head_from_port}} & {desc_tile, !desc_tile};
+            head_code_wait  <= {3{!head_from_port}} & (head_code_kept - {2'd0, fill_code_written & (head_code_kept != 3'd0)});
+            head_scale_wait <= {2{!head_from_port}} & (head_scale_kept - {1'b0, fill_scale_written & (head_scale_kept != 2'd0)});
+            head_waits      <= !head_from_port & (head_code_busy | head_scale_busy);
+        end
+    end
+
+    assign head_waiting = head_waits | ((head_fresh & fill_pending) != 2'd0);
+
     // FIRST ROW OF AN UNTRANSPOSED FRAGMENT
     // The banks and addresses of the first row's lines are worked out as
     // the head loads, so the opening read leaves from registers.
@@ -277,7 +359,7 @@ module dql_ctrl (
     wire        order_full;
 
     assign order_full   = order_valid[15];
-    assign head_blocked = !head_valid | fill_pending[head_tile] | order_full;
+    assign head_blocked = !head_valid | head_waiting | order_full;
 
     assign unpack_desc_valid = !head_blocked & !head_transpose;
     assign cturn_desc_valid  = !head_blocked & head_transpose;
@@ -391,4 +473,37 @@ module dql_ctrl (
         end
     end
 
+    // A descriptor waits for no more writes than the fill holds of its tile,
+    // and the head's flag follows its counts.
+    always @(posedge clk) begin
+        if (!reset) begin
+            assert ((head_fresh == 2'd0) || (head_fresh == {head_tile, !head_tile}));
+            assert (head_waits == ((head_code_wait != 3'd0) | (head_scale_wait != 2'd0)));
+            if (head_valid) begin
+                assert (head_code_wait <= fill_code_wait[3*head_tile +: 3]);
+                assert (head_scale_wait <= fill_scale_wait[2*head_tile +: 2]);
+            end
+        end
+    end
+
+    genvar slot;
+    generate
+        for (slot = 0; slot < 3; slot = slot + 1) begin : g_queue_check
+            localparam [1:0] SLOT = slot;
+
+            wire [1:0] distance;
+            wire       tile;
+
+            assign distance = SLOT + ((queue_read <= SLOT) ? 2'd0 : 2'd3) - queue_read;
+            assign tile     = queue_entry[ENTRY_BITS*slot + 48];
+
+            always @(posedge clk) begin
+                if (!reset && (distance < queue_count) && !queue_fresh[slot]) begin
+                    assert (queue_code_wait[3*slot +: 3] <= fill_code_wait[3*tile +: 3]);
+                    assert (queue_scale_wait[2*slot +: 2] <= fill_scale_wait[2*tile +: 2]);
+                end
+            end
+        end
+    endgenerate
+
 endmodule
diff --git a/rtl/dql_fill.v b/rtl/dql_fill.v
index 40328d3..1ddb7a8 100644
--- a/rtl/dql_fill.v
+++ b/rtl/dql_fill.v
@@ -18,6 +18,10 @@ module dql_fill (
 
     // interlock
     output wire [1:0]   pending,            // a stage holds data of the tile
+    output wire [5:0]   code_wait,          // per tile, code writes up to its last held beat
+    output wire [3:0]   scale_wait,         // per tile, scale beat writes up to its last held beat
+    output wire         code_written,
+    output wire         scale_written,
 
     // code bank writes
     output wire [3:0]   bank_request,
@@ -251,13 +255,105 @@ module dql_fill (
 
     assign pending = pending_held;
 
+    // STREAM POSITIONS
+    // Code beats are written in order through the write buffer and scale
+    // beats in order through the packer, but either stream can overtake the
+    // other. Each tile therefore keeps, per stream, the position of its last
+    // held beat, counted from that stream's next write. A descriptor takes
+    // its tile's positions as they stand after its own edge and waits for
+    // that many writes of each stream, so later beats never hold it.
+    wire [2:0] code_held;
+    wire [1:0] scale_held;
+
+    assign code_held  = buffer_count + {2'd0, input_valid & !input_scale};
+    assign scale_held = {1'b0, packer_valid} + {1'b0, input_valid & input_scale};
+
+    genvar tile;
+    generate
+        for (tile = 0; tile < 2; tile = tile + 1) begin : g_position
+            reg  [2:0] code_position;
+            reg  [1:0] scale_position;
+
+            wire       code_taken;
+            wire       scale_taken;
+            wire [2:0] code_lower;
+            wire [1:0] scale_lower;
+            wire [2:0] code_next;
+            wire [1:0] scale_next;
+
+            assign code_taken  = accept & !fill_scale & (fill_addr[9] == tile);
+            assign scale_taken = accept & fill_scale & (fill_addr[9] == tile);
+            assign code_lower  = code_position - {2'd0, code_position != 3'd0};
+            assign scale_lower = scale_position - {1'b0, scale_position != 2'd0};
+
+            assign code_next  = code_taken ? (buffer_pop ? code_held : code_held + 3'd1) :
+                                             (buffer_pop ? code_lower : code_position);
+            assign scale_next = scale_taken ? (packer_done ? scale_held : scale_held + 2'd1) :
+                                              (packer_done ? scale_lower : scale_position);
+
+            always @(posedge clk) begin
+                if (reset) begin
+                    code_position  <= 3'd0;
+                    scale_position <= 2'd0;
+                end else begin
+                    code_position  <= code_next;
+                    scale_position <= scale_next;
+                end
+            end
+
+            assign code_wait[3*tile +: 3]  = code_position;
+            assign scale_wait[2*tile +: 2] = scale_position;
+        end
+    endgenerate
+
+    assign code_written  = buffer_pop;
+    assign scale_written = packer_done;
+
     // CHECKS
+    // Each tile's positions name its last held beat in each stream, counted
+    // from the stream's next write.
+    function automatic [2:0] last_code(input target);
+        reg [2:0] step;
+        reg [1:0] index;
+        begin
+            last_code = 3'd0;
+            index     = buffer_read;
+            for (step = 3'd1; step <= 3'd4; step = step + 3'd1) begin
+                if (step <= buffer_count && buffer_tile[index] == target) begin
+                    last_code = step;
+                end
+                index = index + 2'd1;
+            end
+            if (input_valid && !input_scale && input_addr[9] == target) begin
+                last_code = code_held;
+            end
+        end
+    endfunction
+
+    function automatic [1:0] last_scale(input target);
+        begin
+            last_scale = 2'd0;
+            if (packer_valid && packer_tile == target) begin
+                last_scale = 2'd1;
+            end
+            if (input_valid && input_scale && input_addr[9] == target) begin
+                last_scale = scale_held;
+            end
+        end
+    endfunction
+
     always @(posedge clk) begin
         if (!reset) begin
             assert (!input_to_buffer || (buffer_count != 3'd4));
             assert (!accept || !input_valid || input_leaves);
             assert (pending[0] == ((input_valid & !input_addr[9]) | ((buffer_valid & ~buffer_tile) != 4'd0) | (packer_valid & !packer_tile)));
             assert (pending[1] == ((input_valid & input_addr[9]) | ((buffer_valid & buffer_tile) != 4'd0) | (packer_valid & packer_tile)));
+            assert (code_wait[2:0] == last_code(1'b0));
+            assert (code_wait[5:3] == last_code(1'b1));
+            assert (scale_wait[1:0] == last_scale(1'b0));
+            assert (scale_wait[3:2] == last_scale(1'b1));
+            assert (pending[0] == ((code_wait[2:0] != 3'd0) | (scale_wait[1:0] != 2'd0)));
+            assert (pending[1] == ((code_wait[5:3] != 3'd0) | (scale_wait[3:2] != 2'd0)));
         end
     end
 
diff --git a/rtl/dql_lane.v b/rtl/dql_lane.v
index da47fa9..cf4b072 100644
--- a/rtl/dql_lane.v
+++ b/rtl/dql_lane.v
@@ -65,7 +65,7 @@ module dql_lane (
             special = SPECIAL_NAN;
         end else if (exponent_max) begin
             special = SPECIAL_INF;
-        end else if (exponent_zero || code_zero) begin
+        end else if ((exponent_zero && fraction_zero) || code_zero) begin
             special = SPECIAL_ZERO;
         end else begin
             special = SPECIAL_NONE;
@@ -91,11 +91,33 @@ module dql_lane (
 
     assign magnitude_normalized = magnitude[6:0] << (3'd7 - leading);
 
+    // Normalize a subnormal scale beside it. Such a scale then counts as exponent 1 less the
+    // shift, which is at most 0.
+    reg  [2:0] scale_shift;
+    wire [6:0] fraction_normalized;      // below the leading one
+    wire [8:0] scale_exponent;
+
+    always @(*) begin
+        casez ({exponent_zero, scale[6:0]})
+            8'b11??????: scale_shift = 3'd1;
+            8'b101?????: scale_shift = 3'd2;
+            8'b1001????: scale_shift = 3'd3;
+            8'b10001???: scale_shift = 3'd4;
+            8'b100001??: scale_shift = 3'd5;
+            8'b1000001?: scale_shift = 3'd6;
+            8'b10000001: scale_shift = 3'd7;
+            default:     scale_shift = 3'd0;
+        endcase
+    end
+
+    assign fraction_normalized = scale[6:0] << scale_shift;
+    assign scale_exponent      = {1'b0, scale[14:8], scale[7] | exponent_zero} - {6'd0, scale_shift};
+
     reg       decode_sign;
     reg [6:1] decode_magnitude;          // bit 0 is always zero
     reg [2:0] decode_leading;
     reg       decode_fp4;
-    reg [7:0] decode_exponent;
+    reg [8:0] decode_exponent;           // two's complement
     reg [6:0] decode_fraction;
     reg [1:0] decode_special;
 
@@ -104,8 +126,8 @@ module dql_lane (
         decode_magnitude <= magnitude_normalized[6:1];
         decode_leading   <= leading;
         decode_fp4       <= format_fp4;
-        decode_exponent  <= scale[14:7];
-        decode_fraction  <= scale[6:0];
+        decode_exponent  <= scale_exponent;
+        decode_fraction  <= fraction_normalized;
         decode_special   <= special;
     end
 
@@ -126,7 +148,7 @@ module dql_lane (
     wire [15:0] carry_e;
     wire [15:0] sum_f;
     wire [15:0] carry_f;
-    wire [8:0]  exponent_base;
+    wire [9:0]  exponent_base;
 
     assign multiplicand = {1'b1, decode_fraction};
     // A leading one in bit 7 comes only from the INT8 code -128, whose lower bits are zero, so the
@@ -156,13 +178,14 @@ module dql_lane (
     assign sum_f   = sum_e ^ carry_e ^ carry_d;
     assign carry_f = ((sum_e & carry_e) | (sum_e & carry_d) | (carry_e & carry_d)) << 1;
 
-    // Biased exponent of the result when the product's leading one is bit 14.
-    assign exponent_base = {1'b0, decode_exponent} + {6'd0, decode_leading} - {8'd0, decode_fp4};
+    // Biased exponent of the result when the product's leading one is bit 14, in two's complement
+    // because a subnormal scale can take it below 0.
+    assign exponent_base = {decode_exponent[8], decode_exponent} + {7'd0, decode_leading} - {9'd0, decode_fp4};
 
     reg        multiply_sign;
     reg [15:0] multiply_sum;
     reg [15:0] multiply_carry;
-    reg [8:0]  multiply_base;
+    reg [9:0]  multiply_base;
     reg [1:0]  multiply_special;
 
     always @(posedge clk_multiply) begin
@@ -183,6 +206,8 @@ module dql_lane (
     wire        base_254;
     wire        base_253;
     wire        base_zero;
+    wire        base_minus_one;
+    wire        base_below_minus_one;
 
     assign product     = multiply_sum + multiply_carry;
     assign product_top = product[15];
@@ -190,10 +215,12 @@ module dql_lane (
     assign guard       = product_top ? product[7] : product[6];
     assign sticky      = (product[5:0] != 6'd0) || (product_top && product[6]);
 
-    assign base_above_254 = (multiply_base >= 9'd255);
-    assign base_254       = (multiply_base == 9'd254);
-    assign base_253       = (multiply_base == 9'd253);
-    assign base_zero      = (multiply_base == 9'd0);
+    assign base_above_254       = !multiply_base[9] && (multiply_base[8:0] >= 9'd255);
+    assign base_254             = (multiply_base == 10'd254);
+    assign base_253             = (multiply_base == 10'd253);
+    assign base_zero            = (multiply_base == 10'd0);
+    assign base_minus_one       = (multiply_base == 10'h3FF);
+    assign base_below_minus_one = multiply_base[9] && !base_minus_one;
 
     reg       normalize_sign;
     reg [6:0] normalize_mantissa;
@@ -205,20 +232,24 @@ module dql_lane (
     reg       normalize_254;
     reg       normalize_253;
     reg       normalize_zero;
+    reg       normalize_minus_one;
+    reg       normalize_below_minus_one;
     reg [1:0] normalize_special;
 
     always @(posedge clk_normalize) begin
-        normalize_sign      <= multiply_sign;
-        normalize_mantissa  <= mantissa;
-        normalize_guard     <= guard;
-        normalize_sticky    <= sticky;
-        normalize_top       <= product_top;
-        normalize_base      <= multiply_base[7:0];
-        normalize_above_254 <= base_above_254;
-        normalize_254       <= base_254;
-        normalize_253       <= base_253;
-        normalize_zero      <= base_zero;
-        normalize_special   <= multiply_special;
+        normalize_sign            <= multiply_sign;
+        normalize_mantissa        <= mantissa;
+        normalize_guard           <= guard;
+        normalize_sticky          <= sticky;
+        normalize_top             <= product_top;
+        normalize_base            <= multiply_base[7:0];
+        normalize_above_254       <= base_above_254;
+        normalize_254             <= base_254;
+        normalize_253             <= base_253;
+        normalize_zero            <= base_zero;
+        normalize_minus_one       <= base_minus_one;
+        normalize_below_minus_one <= base_below_minus_one;
+        normalize_special         <= multiply_special;
     end
 
     // ROUND
@@ -235,7 +266,7 @@ module dql_lane (
     assign increment      = {1'b0, normalize_top} + {1'b0, rounded[7]};
     assign final_exponent = normalize_base + {6'd0, increment};
     assign overflow       = normalize_above_254 || (normalize_254 && (increment != 2'd0)) || (normalize_253 && increment[1]);
-    assign underflow      = normalize_zero && (increment == 2'd0);
+    assign underflow      = normalize_below_minus_one || (normalize_minus_one && !increment[1]) || (normalize_zero && (increment == 2'd0));
 
     always @(posedge clk_round) begin
         if (normalize_special == SPECIAL_NAN) begin
diff --git a/rtl/nantahala_dql.v b/rtl/nantahala_dql.v
index 401c3a8..c572d7b 100644
--- a/rtl/nantahala_dql.v
+++ b/rtl/nantahala_dql.v
@@ -98,6 +98,10 @@ module nantahala_dql #(
 
     // FILL
     wire [1:0]   fill_pending;
+    wire [5:0]   fill_code_wait;
+    wire [3:0]   fill_scale_wait;
+    wire         fill_code_written;
+    wire         fill_scale_written;
     wire [3:0]   fill_bank_request;
     wire [7:0]   fill_bank_address;
     wire [127:0] fill_bank_data;
@@ -121,6 +125,10 @@ module nantahala_dql #(
         .fill_enable      (fill_enable),
         .fill_credit      (fill_credit),
         .pending          (fill_pending),
+        .code_wait        (fill_code_wait),
+        .scale_wait       (fill_scale_wait),
+        .code_written     (fill_code_written),
+        .scale_written    (fill_scale_written),
         .bank_request     (fill_bank_request),
         .bank_address     (fill_bank_address),
         .bank_write_data  (fill_bank_data),
@@ -217,6 +225,10 @@ module nantahala_dql #(
         .desc_enable          (desc_enable),
         .desc_credit          (desc_credit),
         .fill_pending         (fill_pending),
+        .fill_code_wait       (fill_code_wait),
+        .fill_scale_wait      (fill_scale_wait),
+        .fill_code_written    (fill_code_written),
+        .fill_scale_written   (fill_scale_written),
         .head_tile            (head_tile),
         .head_line            (head_line),
         .head_offset          (head_offset),
diff --git a/tb/nantahala_dql_tb.sv b/tb/nantahala_dql_tb.sv
index f9f5023..7bed24a 100644
--- a/tb/nantahala_dql_tb.sv
+++ b/tb/nantahala_dql_tb.sv
@@ -56,6 +56,17 @@ module nantahala_dql_tb;
   localparam integer WATCH_ROWS = 1;
   localparam integer WATCH_STALLS = 2;
 
+  // First row of a descriptor that meets a fill stream of its own tile: the
+  // 9 cycles of an idle start, plus the writes of the beats that the fill
+  // stages can hold at its acceptance. Those are at most two scale beats of
+  // four words (four code lines take fewer cycles), with one cycle in the
+  // input register and one to see the last write. Beats taken after the
+  // acceptance edge must not add to it.
+  localparam integer STREAM_FIRST_ROW_LIMIT = 9 + 8 + 1 + 1;
+
+  // first row of a descriptor that finds the block idle
+  localparam integer IDLE_FIRST_ROW_LIMIT = 10;
+
   localparam real RING_PERIOD_NS = 5.0;
   localparam real RESET_MIN_NS = 4.0 * RING_PERIOD_NS;
 
@@ -131,6 +142,7 @@ module nantahala_dql_tb;
   // RUN SETTINGS
   string       test_name;
   string       case_name;
+  string       cases_folder;                  // vectors of this revision
   real         period_ns;
   real         half_period_ns;
   int unsigned seed;
@@ -1204,9 +1216,9 @@ module nantahala_dql_tb;
   task automatic load_vectors();
     int fills;
     int descs;
-    $readmemh({"tests/cases/bench/", case_name, ".fill.hex"}, fill_mem);
-    $readmemh({"tests/cases/bench/", case_name, ".desc.hex"}, desc_mem);
-    $readmemh({"tests/cases/bench/", case_name, ".rows.hex"}, row_mem);
+    $readmemh({cases_folder, "/", case_name, ".fill.hex"}, fill_mem);
+    $readmemh({cases_folder, "/", case_name, ".desc.hex"}, desc_mem);
+    $readmemh({cases_folder, "/", case_name, ".rows.hex"}, row_mem);
     if (fill_op(fill_mem[0]) != OP_HEADER || fill_arg(fill_mem[0]) != 16'hD0F1 ||
         desc_op(desc_mem[0]) != OP_HEADER || desc_arg(desc_mem[0]) != 16'hD0D5 || row_mem[0] !== {64{8'h5A}}) begin
       fail($sformatf("vectors for %s did not load", case_name));
@@ -1388,20 +1400,26 @@ module nantahala_dql_tb;
     snapshot_check("workload");
   endtask
 
+  // Two passes, the second with op_ready drawn from the next seed. Each pass
+  // fills both tiles again, because the fragments' own fills change them.
   task automatic test_backpressure();
     int percents [0:4] = '{75, 50, 25, 90, 10};
-    run_segment(0, 20000);
-    start_segment(1);
-    fork
-      for (int phase = 0; !segment_done(); phase++) begin
-        if (phase % 6 == 5)
-          set_ready(READY_BURSTS, 50);
-        else
-          set_ready(READY_RANDOM, percents[phase % 5]);
-        wait_cycles(150);
-      end
-      wait_segment(1, 60000);
-    join
+    for (int pass = 0; pass < 2; pass++) begin
+      if (pass == 1)
+        random_state = 32'h9E3779B9 ^ ((seed + 1) * 32'h85EBCA6B);
+      run_segment(0, 20000);
+      start_segment(1);
+      fork
+        for (int phase = 0; !segment_done(); phase++) begin
+          if (phase % 6 == 5)
+            set_ready(READY_BURSTS, 50);
+          else
+            set_ready(READY_RANDOM, percents[phase % 5]);
+          wait_cycles(150);
+        end
+        wait_segment(1, 60000);
+      join
+    end
     set_ready(READY_ALWAYS, 100);
     snapshot_check("back-pressure");
   endtask
@@ -1424,6 +1442,83 @@ module nantahala_dql_tb;
     $display("FIGURE old_or_new_pairs_old %0d", pairs_seen_total - pairs_new_total);
   endtask
 
+  // FIRST ROWS AGAINST A FILL STREAM
+  // Each descriptor's deadline counts from its acceptance, or from the
+  // deadline and rows of the descriptor ahead of it when it queued behind
+  // that one. The stream must still run at the deadline, or the case proves
+  // nothing.
+  task automatic check_stream_rows(input int segment);
+    reg [127:0] word;
+    int deadline;
+    int ahead_end;
+    int checked;
+    ahead_end = -1;
+    checked = 0;
+    for (int i = desc_segment[segment]; i < desc_segment[segment + 1]; i++) begin
+      word = desc_mem[i];
+      if (desc_op(word) != OP_DESC)
+        continue;
+      deadline = (ahead_end > desc_accept_cycle[i] ? ahead_end : desc_accept_cycle[i]) + STREAM_FIRST_ROW_LIMIT;
+      $display("STREAM segment %0d descriptor %0d tile %0d: accepted in cycle %0d, first row after %0d cycles, deadline cycle %0d, last beat cycle %0d",
+               segment, i, word[0], desc_accept_cycle[i], desc_first_cycle[i] - desc_accept_cycle[i], deadline, fill_last_cycle);
+      if (desc_first_cycle[i] > deadline)
+        fail($sformatf("descriptor %0d against a fill stream: expected its first row by cycle %0d; actual cycle %0d",
+                       i, deadline, desc_first_cycle[i]));
+      if (fill_last_cycle <= deadline)
+        fail($sformatf("descriptor %0d: the fill stream ended in cycle %0d, before the deadline %0d", i, fill_last_cycle, deadline));
+      ahead_end = deadline + desc_row_count(word);
+      checked = checked + 1;
+    end
+    if (checked != 3)
+      fail($sformatf("stream segment %0d: expected 3 descriptors, actual %0d", segment, checked));
+  endtask
+
+  // READS RIGHT AFTER A CORE RESET
+  // The core is reset while the fill port refuses a beat, so the fill
+  // stages still hold beats. Once the configuration has landed, descriptors
+  // of both tiles read what the buffer kept, with no fill, so none may wait
+  // for the beats that the reset cut.
+  task automatic reads_after_core_reset(input int cut, input int reads);
+    int waited;
+    int first;
+    int latency;
+    start_segment(cut);
+    waited = 0;
+    while (!(fill_valid && !fill_ready) && waited < 200) begin
+      @(negedge clk);
+      #0.1;
+      waited = waited + 1;
+    end
+    if (!(fill_valid && !fill_ready))
+      fail($sformatf("fill stream before a core reset: expected a beat refused within 200 cycles; actual %0d beats taken, none refused",
+                     fill_segment_accepted));
+    reset_pulse(KIND_CORE, 0.3, RESET_MIN_NS);
+    abort_segment();
+    wait_ready_after_reset();
+
+    run_segment(reads, 1000);
+    first = desc_segment[reads];
+    latency = desc_first_cycle[first] - desc_accept_cycle[first];
+    $display("RESET first descriptor after a core reset: first row after %0d cycles", latency);
+    if (latency > IDLE_FIRST_ROW_LIMIT)
+      fail($sformatf("first descriptor after a core reset: expected its first row within %0d cycles; actual %0d",
+                     IDLE_FIRST_ROW_LIMIT, latency));
+  endtask
+
+  task automatic test_fill_stream();
+    run_segment(0, 20000);
+    set_ready(READY_ALWAYS, 100);
+    for (int segment = 1; segment <= 2; segment++) begin
+      run_segment(segment, 4000);
+      check_stream_rows(segment);
+    end
+
+    // one code write held behind reads of the other tile
+    run_segment(3, 4000);
+
+    reads_after_core_reset(4, 5);
+  endtask
+
   task automatic test_partial();
     run_segment(0, 20000);
     set_ready(READY_ALWAYS, 100);
@@ -1440,6 +1535,7 @@ module nantahala_dql_tb;
   task automatic test_numeric();
     run_segment(0, 20000);
     run_segment(1, 20000);
+    run_segment(2, 20000);
   endtask
 
   // Descriptors accepted with op_ready held low, within a window, from a
@@ -2184,6 +2280,8 @@ module nantahala_dql_tb;
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 0.9375;
+    if (!$value$plusargs("cases=%s", cases_folder))
+      cases_folder = "tests/cases/bench";
     half_period_ns = period_ns / 2.0;
     case_name = test_name;
     if (test_name == "reset_core" || test_name == "reset_ring" || test_name == "reset_both" || test_name == "snapshot_reset")
@@ -2321,20 +2419,21 @@ module nantahala_dql_tb;
 
     load_vectors();
     initial_reset();
-    case (test_name)
-      "workload": test_workload();
-      "backpressure": test_backpressure();
-      "race": test_race();
-      "partial": test_partial();
-      "numeric": test_numeric();
-      "ring": test_ring();
-      "reset_core": test_reset(KIND_CORE);
-      "reset_ring": test_reset(KIND_RING);
-      "reset_both": test_reset(KIND_BOTH);
-      "snapshot_reset": test_snapshot_reset();
-      "review": test_review();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // Icarus 13 miscompiles a case statement on a string, so the test is
+    // picked by comparisons.
+    if (test_name == "workload") test_workload();
+    else if (test_name == "backpressure") test_backpressure();
+    else if (test_name == "race") test_race();
+    else if (test_name == "fill_stream") test_fill_stream();
+    else if (test_name == "partial") test_partial();
+    else if (test_name == "numeric") test_numeric();
+    else if (test_name == "ring") test_ring();
+    else if (test_name == "reset_core") test_reset(KIND_CORE);
+    else if (test_name == "reset_ring") test_reset(KIND_RING);
+    else if (test_name == "reset_both") test_reset(KIND_BOTH);
+    else if (test_name == "snapshot_reset") test_snapshot_reset();
+    else if (test_name == "review") test_review();
+    else fail($sformatf("unknown test %s", test_name));
     wait_cycles(8);
     if (pending_count != 0 || op_valid)
       fail($sformatf("run ended with %0d descriptors pending, op_valid %b", pending_count, op_valid));
