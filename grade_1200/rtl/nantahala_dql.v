// Nantahala-DQL dequantizing weight-fragment loader.
module nantahala_dql #(
    parameter LANES = 32
) (
    // clocks, resets and test
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,         // read once the chains are stitched
    output wire [15:0]  scan_out,

    // fill port
    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire [127:0] fill_data,
    input  wire [9:0]   fill_addr,
    input  wire         fill_scale,

    // descriptor port
    input  wire         desc_valid,
    output wire         desc_ready,
    input  wire         desc_tile,
    input  wire [10:0]  desc_base,
    input  wire [1:0]   desc_format,
    input  wire [8:0]   desc_width,
    input  wire [8:0]   desc_groups,
    input  wire         desc_transpose,
    input  wire [8:0]   desc_scale_base,
    input  wire [7:0]   desc_tag,

    // operand port
    output wire         op_valid,
    input  wire         op_ready,
    output wire [511:0] op_data,
    output wire [7:0]   op_tag,
    output wire         op_last,

    // register ring
    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data
);

    localparam GROUPS       = LANES / 8;
    localparam MERGE_GROUPS = LANES / 4;

    // Scan chains are stitched after synthesis.
    assign scan_out = 16'd0;

    // RESETS
    wire reset;
    wire ring_reset;

    dql_reset_sync u_core_reset (
        .clk        (clk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset      (reset)
    );

    dql_reset_sync u_ring_reset (
        .clk        (ring_clk),
        .reset_n_in (ring_rst_n),
        .test_mode  (test_mode),
        .reset      (ring_reset)
    );

    // RING
    wire       config_landed;
    wire       desc_enable;
    wire       fill_enable;
    wire [2:0] desc_credit;
    wire [2:0] fill_credit;
    wire       row_taken;
    wire       row_stalled;

    dql_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .clk            (clk),
        .core_reset     (reset),
        .scan_en        (scan_en),
        .row_taken      (row_taken),
        .row_stalled    (row_stalled),
        .config_landed  (config_landed),
        .desc_enable    (desc_enable),
        .fill_enable    (fill_enable),
        .desc_credit    (desc_credit),
        .fill_credit    (fill_credit)
    );

    // FILL
    wire [1:0]   fill_pending;
    wire [5:0]   fill_code_wait;
    wire [3:0]   fill_scale_wait;
    wire         fill_code_written;
    wire         fill_scale_written;
    wire [3:0]   fill_bank_request;
    wire [7:0]   fill_bank_address;
    wire [127:0] fill_bank_data;
    wire [3:0]   fill_bank_grant;
    wire         fill_scale_request;
    wire         fill_scale_tile;
    wire [7:0]   fill_scale_address;
    wire [31:0]  fill_scale_data;
    wire         fill_scale_grant;

    dql_fill u_fill (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .fill_valid       (fill_valid),
        .fill_ready       (fill_ready),
        .fill_data        (fill_data),
        .fill_addr        (fill_addr),
        .fill_scale       (fill_scale),
        .config_landed    (config_landed),
        .fill_enable      (fill_enable),
        .fill_credit      (fill_credit),
        .pending          (fill_pending),
        .code_wait        (fill_code_wait),
        .scale_wait       (fill_scale_wait),
        .code_written     (fill_code_written),
        .scale_written    (fill_scale_written),
        .bank_request     (fill_bank_request),
        .bank_address     (fill_bank_address),
        .bank_write_data  (fill_bank_data),
        .bank_grant       (fill_bank_grant),
        .scale_request    (fill_scale_request),
        .scale_tile       (fill_scale_tile),
        .scale_address    (fill_scale_address),
        .scale_write_data (fill_scale_data),
        .scale_grant      (fill_scale_grant)
    );

    // CONTROL
    wire         head_tile;
    wire [8:0]   head_line;
    wire [1:0]   head_offset;
    wire [1:0]   head_format;
    wire [8:0]   head_width;
    wire [8:0]   head_groups;
    wire [8:0]   head_scale_base;
    wire [7:0]   head_tag;
    wire         head_single;
    wire [1:0]   head_lines;
    wire [3:0]   head_bank_mask;
    wire [31:0]  head_bank_address;
    wire         unpack_desc_valid;
    wire         unpack_desc_take;
    wire         cturn_desc_valid;
    wire         cturn_desc_take;

    wire         advance;
    wire         advance_next;
    wire [MERGE_GROUPS-1:0] merge_cturn;
    wire         unpack_current;
    wire         unpack_current_next;
    wire         cturn_current;
    wire         cturn_current_next;

    wire         unpack_row_valid;
    wire         unpack_row_take;
    wire [255:0] unpack_row_codes;
    wire [15:0]  unpack_row_scale;
    wire [1:0]   unpack_row_format;
    wire [7:0]   unpack_row_tag;
    wire         unpack_row_last;

    wire         cturn_row_valid;
    wire         cturn_row_take;
    wire [255:0] cturn_row_codes;
    wire [511:0] cturn_row_scales;
    wire [1:0]   cturn_row_format;
    wire [7:0]   cturn_row_tag;
    wire         cturn_row_last;

    wire [3:0]   unpack_bank_request;
    wire [31:0]  unpack_bank_address;
    wire         unpack_grant;
    wire [3:0]   unpack_bank_select;
    wire [3:0]   cturn_bank_select;
    wire [3:0]   bank_enable;
    wire [1:0]   scale_enable;
    wire [1:0]   fill_scale_write;
    wire         unpack_scale_request;
    wire         unpack_scale_tile;
    wire [7:0]   unpack_scale_address;
    wire [1:0]   unpack_scale_select;

    wire [3:0]   cturn_bank_request;
    wire [31:0]  cturn_bank_address;
    wire [3:0]   cturn_bank_grant;
    wire         cturn_scale_request;
    wire         cturn_scale_tile;
    wire [7:0]   cturn_scale_address;
    wire         cturn_scale_grant;
    wire [1:0]   cturn_scale_select;

    wire [511:0] bank_data;
    wire [63:0]  scale_data;

    dql_ctrl #(
        .MERGE_COPIES (MERGE_GROUPS)
    ) u_ctrl (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .desc_valid           (desc_valid),
        .desc_ready           (desc_ready),
        .desc_tile            (desc_tile),
        .desc_base            (desc_base),
        .desc_format          (desc_format),
        .desc_width           (desc_width),
        .desc_groups          (desc_groups),
        .desc_transpose       (desc_transpose),
        .desc_scale_base      (desc_scale_base),
        .desc_tag             (desc_tag),
        .config_landed        (config_landed),
        .desc_enable          (desc_enable),
        .desc_credit          (desc_credit),
        .fill_pending         (fill_pending),
        .fill_code_wait       (fill_code_wait),
        .fill_scale_wait      (fill_scale_wait),
        .fill_code_written    (fill_code_written),
        .fill_scale_written   (fill_scale_written),
        .head_tile            (head_tile),
        .head_line            (head_line),
        .head_offset          (head_offset),
        .head_format          (head_format),
        .head_width           (head_width),
        .head_groups          (head_groups),
        .head_scale_base      (head_scale_base),
        .head_tag             (head_tag),
        .head_single          (head_single),
        .head_lines           (head_lines),
        .head_bank_mask       (head_bank_mask),
        .head_bank_address    (head_bank_address),
        .unpack_desc_valid    (unpack_desc_valid),
        .unpack_desc_take     (unpack_desc_take),
        .cturn_desc_valid     (cturn_desc_valid),
        .cturn_desc_take      (cturn_desc_take),
        .advance              (advance),
        .unpack_row_valid     (unpack_row_valid),
        .unpack_row_last      (unpack_row_last),
        .cturn_row_valid      (cturn_row_valid),
        .cturn_row_last       (cturn_row_last),
        .unpack_row_take      (unpack_row_take),
        .cturn_row_take       (cturn_row_take),
        .merge_cturn          (merge_cturn),
        .unpack_current       (unpack_current),
        .unpack_current_next  (unpack_current_next),
        .cturn_current        (cturn_current),
        .cturn_current_next   (cturn_current_next),
        .unpack_bank_request  (unpack_bank_request),
        .cturn_bank_request   (cturn_bank_request),
        .fill_bank_request    (fill_bank_request),
        .unpack_grant         (unpack_grant),
        .cturn_bank_grant     (cturn_bank_grant),
        .fill_bank_grant      (fill_bank_grant),
        .bank_enable          (bank_enable),
        .unpack_bank_select   (unpack_bank_select),
        .cturn_bank_select    (cturn_bank_select),
        .unpack_scale_request (unpack_scale_request),
        .unpack_scale_tile    (unpack_scale_tile),
        .cturn_scale_request  (cturn_scale_request),
        .cturn_scale_tile     (cturn_scale_tile),
        .fill_scale_request   (fill_scale_request),
        .fill_scale_tile      (fill_scale_tile),
        .cturn_scale_grant    (cturn_scale_grant),
        .fill_scale_grant     (fill_scale_grant),
        .fill_scale_write     (fill_scale_write),
        .scale_enable         (scale_enable),
        .unpack_scale_select  (unpack_scale_select),
        .cturn_scale_select   (cturn_scale_select)
    );

    // MEMORIES
    dql_wbuf u_wbuf (
        .clk            (clk),
        .enable         (bank_enable),
        .write          (fill_bank_grant),
        .unpack_select  (unpack_bank_select),
        .unpack_address (unpack_bank_address),
        .cturn_select   (cturn_bank_select),
        .cturn_address  (cturn_bank_address),
        .fill_address   (fill_bank_address),
        .fill_data      (fill_bank_data),
        .read_data      (bank_data)
    );

    dql_stab u_stab (
        .clk            (clk),
        .enable         (scale_enable),
        .write          (fill_scale_write),
        .unpack_select  (unpack_scale_select),
        .unpack_address (unpack_scale_address),
        .cturn_select   (cturn_scale_select),
        .cturn_address  (cturn_scale_address),
        .fill_address   (fill_scale_address),
        .fill_data      (fill_scale_data),
        .read_data      (scale_data)
    );

    // ENGINES
    dql_unpack u_unpack (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .desc_valid        (unpack_desc_valid),
        .desc_take         (unpack_desc_take),
        .desc_tile         (head_tile),
        .desc_line         (head_line),
        .desc_offset       (head_offset),
        .desc_format       (head_format),
        .desc_width        (head_width),
        .desc_groups       (head_groups),
        .desc_scale_base   (head_scale_base),
        .desc_tag          (head_tag),
        .desc_single       (head_single),
        .desc_lines        (head_lines),
        .desc_bank_mask    (head_bank_mask),
        .desc_bank_address (head_bank_address),
        .current           (unpack_current),
        .current_next      (unpack_current_next),
        .advance_next      (advance_next),
        .bank_request      (unpack_bank_request),
        .bank_address      (unpack_bank_address),
        .grant             (unpack_grant),
        .bank_data         (bank_data),
        .scale_request     (unpack_scale_request),
        .scale_tile        (unpack_scale_tile),
        .scale_address     (unpack_scale_address),
        .scale_data        (scale_data),
        .row_valid         (unpack_row_valid),
        .row_take          (unpack_row_take),
        .row_codes         (unpack_row_codes),
        .row_scale         (unpack_row_scale),
        .row_format        (unpack_row_format),
        .row_tag           (unpack_row_tag),
        .row_last          (unpack_row_last)
    );

    dql_cturn u_cturn (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .desc_valid      (cturn_desc_valid),
        .desc_take       (cturn_desc_take),
        .desc_tile       (head_tile),
        .desc_line       (head_line),
        .desc_format     (head_format),
        .desc_width      (head_width),
        .desc_groups     (head_groups),
        .desc_scale_base (head_scale_base),
        .desc_tag        (head_tag),
        .current         (cturn_current),
        .current_next    (cturn_current_next),
        .advance         (advance),
        .advance_next    (advance_next),
        .bank_request    (cturn_bank_request),
        .bank_address    (cturn_bank_address),
        .bank_grant      (cturn_bank_grant),
        .bank_data       (bank_data),
        .scale_request   (cturn_scale_request),
        .scale_tile      (cturn_scale_tile),
        .scale_address   (cturn_scale_address),
        .scale_grant     (cturn_scale_grant),
        .scale_data      (scale_data),
        .row_valid       (cturn_row_valid),
        .row_take        (cturn_row_take),
        .row_codes       (cturn_row_codes),
        .row_scales      (cturn_row_scales),
        .row_format      (cturn_row_format),
        .row_tag         (cturn_row_tag),
        .row_last        (cturn_row_last)
    );

    // MERGE
    // The lanes read the staged row of the current engine. An untransposed
    // row has one scale for every lane. Each group of four lanes has its own
    // select, and the first one also steers valid, tag and last.
    wire                      merge_valid;
    wire [8*LANES-1:0]        merge_codes;
    wire [16*LANES-1:0]       merge_scales;
    wire [2*MERGE_GROUPS-1:0] merge_format;
    wire [7:0]                merge_tag;
    wire                      merge_last;

    genvar part;
    generate
        for (part = 0; part < MERGE_GROUPS; part = part + 1) begin : g_merge
            assign merge_codes[32*part +: 32]  = merge_cturn[part] ? cturn_row_codes[32*part +: 32]  : unpack_row_codes[32*part +: 32];
            assign merge_scales[64*part +: 64] = merge_cturn[part] ? cturn_row_scales[64*part +: 64] : {4{unpack_row_scale}};
            assign merge_format[2*part +: 2]   = merge_cturn[part] ? cturn_row_format : unpack_row_format;
        end
    endgenerate

    assign merge_valid = merge_cturn[0] ? cturn_row_valid : unpack_row_valid;
    assign merge_tag   = merge_cturn[0] ? cturn_row_tag   : unpack_row_tag;
    assign merge_last  = merge_cturn[0] ? cturn_row_last  : unpack_row_last;

    // LANE STAGES
    // Valid, tag and last travel beside the four lane stages. Every stage
    // moves on the advance, bubbles included, and a stage's data clock runs
    // only when a row enters it.
    reg       decode_valid;
    reg       multiply_valid;
    reg       normalize_valid;
    reg       round_valid;
    reg [7:0] decode_tag;
    reg [7:0] multiply_tag;
    reg [7:0] normalize_tag;
    reg [7:0] round_tag;
    reg       decode_last;
    reg       multiply_last;
    reg       normalize_last;
    reg       round_last;

    always @(posedge clk) begin
        if (reset) begin
            decode_valid    <= 1'b0;
            multiply_valid  <= 1'b0;
            normalize_valid <= 1'b0;
            round_valid     <= 1'b0;
        end else if (advance) begin
            decode_valid    <= merge_valid;
            multiply_valid  <= decode_valid;
            normalize_valid <= multiply_valid;
            round_valid     <= normalize_valid;
        end
    end

    always @(posedge clk) begin
        if (advance && merge_valid) begin
            decode_tag  <= merge_tag;
            decode_last <= merge_last;
        end
        if (advance && decode_valid) begin
            multiply_tag  <= decode_tag;
            multiply_last <= decode_last;
        end
        if (advance && multiply_valid) begin
            normalize_tag  <= multiply_tag;
            normalize_last <= multiply_last;
        end
        if (advance && normalize_valid) begin
            round_tag  <= normalize_tag;
            round_last <= normalize_last;
        end
    end

    wire [GROUPS-1:0] decode_clock;
    wire [GROUPS-1:0] multiply_clock;
    wire [GROUPS-1:0] normalize_clock;
    wire [GROUPS-1:0] round_clock;
    wire [511:0]      lane_result;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            dql_clock_gate u_decode_gate (
                .clk         (clk),
                .enable      (advance & merge_valid),
                .test_enable (scan_en),
                .gated_clk   (decode_clock[group])
            );

            dql_clock_gate u_multiply_gate (
                .clk         (clk),
                .enable      (advance & decode_valid),
                .test_enable (scan_en),
                .gated_clk   (multiply_clock[group])
            );

            dql_clock_gate u_normalize_gate (
                .clk         (clk),
                .enable      (advance & multiply_valid),
                .test_enable (scan_en),
                .gated_clk   (normalize_clock[group])
            );

            dql_clock_gate u_round_gate (
                .clk         (clk),
                .enable      (advance & normalize_valid),
                .test_enable (scan_en),
                .gated_clk   (round_clock[group])
            );
        end
    endgenerate

    wire [LANES-1:0] lane_decode_clock;
    wire [LANES-1:0] lane_multiply_clock;
    wire [LANES-1:0] lane_normalize_clock;
    wire [LANES-1:0] lane_round_clock;
    wire [2*LANES-1:0] lane_format;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane_clock
            assign lane_decode_clock[lane]    = decode_clock[lane / 8];
            assign lane_multiply_clock[lane]  = multiply_clock[lane / 8];
            assign lane_normalize_clock[lane] = normalize_clock[lane / 8];
            assign lane_round_clock[lane]     = round_clock[lane / 8];
            assign lane_format[2*lane +: 2]   = merge_format[2*(lane / 4) +: 2];
        end
    endgenerate

    dql_lane u_lane [LANES-1:0] (
        .clk_decode    (lane_decode_clock),
        .clk_multiply  (lane_multiply_clock),
        .clk_normalize (lane_normalize_clock),
        .clk_round     (lane_round_clock),
        .format        (lane_format),
        .code          (merge_codes),
        .scale         (merge_scales),
        .result        (lane_result[16*LANES-1:0])
    );

    // OPERAND PORT
    dql_out u_out (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .row_valid    (round_valid & advance),
        .row_data     (lane_result),
        .row_tag      (round_tag),
        .row_last     (round_last),
        .advance      (advance),
        .advance_next (advance_next),
        .op_valid     (op_valid),
        .op_ready     (op_ready),
        .op_data      (op_data),
        .op_tag       (op_tag),
        .op_last      (op_last),
        .row_taken    (row_taken),
        .row_stalled  (row_stalled)
    );

endmodule
