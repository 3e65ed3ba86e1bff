// One dequantizer lane that multiplies a code by a BF16 scale and rounds to BF16.
module dql_lane (
    input  wire        clk_decode,
    input  wire        clk_multiply,
    input  wire        clk_normalize,
    input  wire        clk_round,
    input  wire [1:0]  format,
    input  wire [7:0]  code,
    input  wire [15:0] scale,
    output wire [15:0] result
);

    localparam [1:0] SPECIAL_NONE = 2'd0;
    localparam [1:0] SPECIAL_ZERO = 2'd1;
    localparam [1:0] SPECIAL_INF  = 2'd2;
    localparam [1:0] SPECIAL_NAN  = 2'd3;

    // DECODE
    wire       format_int8;
    wire       format_fp4;
    wire       code_sign;
    wire [3:0] int4_magnitude;
    wire [7:0] int8_magnitude;
    reg  [3:0] fp4_magnitude;       // half units
    wire [7:0] magnitude;

    assign format_int8    = format[1];
    assign format_fp4     = (format == 2'd1);
    assign code_sign      = format_int8 ? code[7] : code[3];
    assign int4_magnitude = code[3] ? (4'd0 - code[3:0]) : code[3:0];
    assign int8_magnitude = code[7] ? (8'd0 - code) : code;

    always @(*) begin
        case (code[2:0])
            3'd0:    fp4_magnitude = 4'd0;
            3'd1:    fp4_magnitude = 4'd1;
            3'd2:    fp4_magnitude = 4'd2;
            3'd3:    fp4_magnitude = 4'd3;
            3'd4:    fp4_magnitude = 4'd4;
            3'd5:    fp4_magnitude = 4'd6;
            3'd6:    fp4_magnitude = 4'd8;
            default: fp4_magnitude = 4'd12;
        endcase
    end

    assign magnitude = format_int8 ? int8_magnitude :
                       format_fp4  ? {4'd0, fp4_magnitude} :
                                     {4'd0, int4_magnitude};

    reg  [2:0] leading;

    always @(*) begin
        casez (magnitude)
            8'b1???????: leading = 3'd7;
            8'b01??????: leading = 3'd6;
            8'b001?????: leading = 3'd5;
            8'b0001????: leading = 3'd4;
            8'b00001???: leading = 3'd3;
            8'b000001??: leading = 3'd2;
            8'b0000001?: leading = 3'd1;
            default:     leading = 3'd0;
        endcase
    end

    // Shift that normalizes a subnormal scale, 0 for every other scale
    wire       scale_exponent_zero;
    reg  [2:0] scale_shift;

    assign scale_exponent_zero = (scale[14:7] == 8'h00);

    always @(*) begin
        casez ({scale_exponent_zero, scale[6:0]})
            8'b11??????: scale_shift = 3'd1;
            8'b101?????: scale_shift = 3'd2;
            8'b1001????: scale_shift = 3'd3;
            8'b10001???: scale_shift = 3'd4;
            8'b100001??: scale_shift = 3'd5;
            8'b1000001?: scale_shift = 3'd6;
            8'b10000001: scale_shift = 3'd7;
            default:     scale_shift = 3'd0;
        endcase
    end

    // The merge multiplexer in front of this stage is slow, so the special cases and the shifts
    // that normalize the magnitude and the scale are left to the multiply stage.
    reg       decode_sign;
    reg [6:0] decode_magnitude;          // below bit 7, which is set only with a leading one there
    reg [2:0] decode_leading;
    reg       decode_fp4;
    reg [7:0] decode_exponent;
    reg [6:0] decode_fraction;
    reg [2:0] decode_shift;

    always @(posedge clk_decode) begin
        decode_sign      <= code_sign ^ scale[15];
        decode_magnitude <= magnitude[6:0];
        decode_leading   <= leading;
        decode_fp4       <= format_fp4;
        decode_exponent  <= scale[14:7];
        decode_fraction  <= scale[6:0];
        decode_shift     <= scale_shift;
    end

    // MULTIPLY
    // Special cases. Only a zero code has a zero magnitude, in every format, and a magnitude of 0
    // or 1 has its leading one in bit 0.
    wire       code_zero;
    wire       exponent_max;
    wire       exponent_zero;
    wire       fraction_zero;
    reg  [1:0] special;

    assign code_zero     = (decode_leading == 3'd0) & !decode_magnitude[0];
    assign exponent_max  = (decode_exponent == 8'hFF);
    assign exponent_zero = (decode_exponent == 8'h00);
    assign fraction_zero = (decode_fraction == 7'd0);

    always @(*) begin
        if (exponent_max && (!fraction_zero || code_zero)) begin
            special = SPECIAL_NAN;
        end else if (exponent_max) begin
            special = SPECIAL_INF;
        end else if ((exponent_zero && fraction_zero) || code_zero) begin
            special = SPECIAL_ZERO;
        end else begin
            special = SPECIAL_NONE;
        end
    end

    // Normalize the magnitude and a subnormal scale side by side, so the product's leading one can
    // only sit in bit 15 or 14. Such a scale then counts as exponent 1 less the shift, which is at
    // most 0.
    wire [6:0] magnitude_normalized;     // below the leading one
    wire [6:0] fraction_normalized;      // below the leading one
    wire [7:0] scale_exponent;

    assign magnitude_normalized = decode_magnitude << (3'd7 - decode_leading);
    assign fraction_normalized  = decode_fraction << decode_shift;
    assign scale_exponent       = {decode_exponent[7:1], decode_exponent[0] | exponent_zero};

    // Eight partial products reduced to a sum and a carry row by four levels of 3:2 compressors.
    wire [7:0]  multiplicand;
    wire [7:0]  multiplier;
    wire [15:0] partial [0:7];
    wire [15:0] sum_a;
    wire [15:0] carry_a;
    wire [15:0] sum_b;
    wire [15:0] carry_b;
    wire [15:0] sum_c;
    wire [15:0] carry_c;
    wire [15:0] sum_d;
    wire [15:0] carry_d;
    wire [15:0] sum_e;
    wire [15:0] carry_e;
    wire [15:0] sum_f;
    wire [15:0] carry_f;
    wire [9:0]  exponent_base;

    assign multiplicand = {1'b1, fraction_normalized};
    // A leading one in bit 7 comes only from the INT8 code -128, whose lower bits are zero, so the
    // normalized magnitude's bit 0 is never set.
    assign multiplier   = {1'b1, magnitude_normalized[6:1], 1'b0};

    genvar row;
    generate
        for (row = 0; row < 8; row = row + 1) begin : g_partial
            assign partial[row] = multiplier[row] ? ({8'd0, multiplicand} << row) : 16'd0;
        end
    endgenerate

    assign sum_a   = partial[0] ^ partial[1] ^ partial[2];
    assign carry_a = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
    assign sum_b   = partial[3] ^ partial[4] ^ partial[5];
    assign carry_b = ((partial[3] & partial[4]) | (partial[3] & partial[5]) | (partial[4] & partial[5])) << 1;

    assign sum_c   = sum_a ^ carry_a ^ sum_b;
    assign carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    assign sum_d   = carry_b ^ partial[6] ^ partial[7];
    assign carry_d = ((carry_b & partial[6]) | (carry_b & partial[7]) | (partial[6] & partial[7])) << 1;

    assign sum_e   = sum_c ^ carry_c ^ sum_d;
    assign carry_e = ((sum_c & carry_c) | (sum_c & sum_d) | (carry_c & sum_d)) << 1;

    assign sum_f   = sum_e ^ carry_e ^ carry_d;
    assign carry_f = ((sum_e & carry_e) | (sum_e & carry_d) | (carry_e & carry_d)) << 1;

    // Biased exponent of the result when the product's leading one is bit 14, in two's complement
    // because a subnormal scale can take it below 0.
    assign exponent_base = {2'd0, scale_exponent} + {7'd0, decode_leading} - {9'd0, decode_fp4} - {7'd0, decode_shift};

    reg        multiply_sign;
    reg [15:0] multiply_sum;
    reg [15:0] multiply_carry;
    reg [9:0]  multiply_base;
    reg [1:0]  multiply_special;

    always @(posedge clk_multiply) begin
        multiply_sign    <= decode_sign;
        multiply_sum     <= sum_f;
        multiply_carry   <= carry_f;
        multiply_base    <= exponent_base;
        multiply_special <= special;
    end

    // NORMALIZE
    wire [15:0] product;
    wire        product_top;
    wire [6:0]  mantissa;
    wire        guard;
    wire        sticky;
    wire        base_above_254;
    wire        base_254;
    wire        base_253;
    wire        base_zero;
    wire        base_minus_one;
    wire        base_below_minus_one;

    assign product     = multiply_sum + multiply_carry;
    assign product_top = product[15];
    assign mantissa    = product_top ? product[14:8] : product[13:7];
    assign guard       = product_top ? product[7] : product[6];
    assign sticky      = (product[5:0] != 6'd0) || (product_top && product[6]);

    assign base_above_254       = !multiply_base[9] && (multiply_base[8:0] >= 9'd255);
    assign base_254             = (multiply_base == 10'd254);
    assign base_253             = (multiply_base == 10'd253);
    assign base_zero            = (multiply_base == 10'd0);
    assign base_minus_one       = (multiply_base == 10'h3FF);
    assign base_below_minus_one = multiply_base[9] && !base_minus_one;

    reg       normalize_sign;
    reg [6:0] normalize_mantissa;
    reg       normalize_guard;
    reg       normalize_sticky;
    reg       normalize_top;
    reg [7:0] normalize_base;
    reg       normalize_above_254;
    reg       normalize_254;
    reg       normalize_253;
    reg       normalize_zero;
    reg       normalize_minus_one;
    reg       normalize_below_minus_one;
    reg [1:0] normalize_special;

    always @(posedge clk_normalize) begin
        normalize_sign            <= multiply_sign;
        normalize_mantissa        <= mantissa;
        normalize_guard           <= guard;
        normalize_sticky          <= sticky;
        normalize_top             <= product_top;
        normalize_base            <= multiply_base[7:0];
        normalize_above_254       <= base_above_254;
        normalize_254             <= base_254;
        normalize_253             <= base_253;
        normalize_zero            <= base_zero;
        normalize_minus_one       <= base_minus_one;
        normalize_below_minus_one <= base_below_minus_one;
        normalize_special         <= multiply_special;
    end

    // ROUND
    wire       round_up;
    wire [7:0] rounded;
    wire [1:0] increment;
    wire [7:0] final_exponent;
    wire       overflow;
    wire       underflow;
    reg [15:0] round_result;

    assign round_up       = normalize_guard & (normalize_sticky | normalize_mantissa[0]);
    assign rounded        = {1'b0, normalize_mantissa} + {7'd0, round_up};
    assign increment      = {1'b0, normalize_top} + {1'b0, rounded[7]};
    assign final_exponent = normalize_base + {6'd0, increment};
    assign overflow       = normalize_above_254 || (normalize_254 && (increment != 2'd0)) || (normalize_253 && increment[1]);
    assign underflow      = normalize_below_minus_one || (normalize_minus_one && !increment[1]) || (normalize_zero && (increment == 2'd0));

    always @(posedge clk_round) begin
        if (normalize_special == SPECIAL_NAN) begin
            round_result <= 16'h7FC0;
        end else if ((normalize_special == SPECIAL_INF) || ((normalize_special == SPECIAL_NONE) && overflow)) begin
            round_result <= {normalize_sign, 8'hFF, 7'd0};
        end else if ((normalize_special == SPECIAL_ZERO) || underflow) begin
            round_result <= {normalize_sign, 15'd0};
        end else begin
            round_result <= {normalize_sign, final_exponent, rounded[6:0]};
        end
    end

    assign result = round_result;

endmodule
