// Lane scales of the transposed engine: the current block's register and the fetch of the next.
module dql_cturn_scale (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    // next block
    input  wire         start,              // fetch a block into the next register
    input  wire         start_tile,
    input  wire [8:0]   start_index,        // scale index of lane 0
    input  wire [5:0]   start_lanes,        // 1 to 32
    output wire         busy,               // the next register holds or fetches a block
    output wire         full,               // every word of the next block has landed
    input  wire         enter,              // the next block becomes current at this edge
    // scale banks
    output wire         scale_request,
    output wire         scale_tile,
    output wire [7:0]   scale_address,
    input  wire         scale_grant,
    input  wire [63:0]  scale_data,
    // current block
    output wire [511:0] lane_scales         // lane l in [16l+15:16l], 0 past the last lane
);

    // Every block fetches 17 words from the word that holds lane 0, whatever its lane count,
    // so the words always end in the same place in the shift register.
    localparam [4:0] WORDS = 5'd17;

    // FETCH
    reg       next_busy;
    reg       next_full;
    reg       next_tile;
    reg       next_odd;                     // lane 0 is the high half of the first word
    reg [5:0] next_lanes;
    reg [7:0] fetch_address;
    reg [4:0] fetch_count;
    reg       flight_valid;
    reg       flight_last;

    wire granted;

    assign scale_request = next_busy && (fetch_count != WORDS);
    assign scale_tile    = next_tile;
    assign scale_address = fetch_address;
    assign granted       = scale_request && scale_grant;

    always @(posedge clk) begin
        if (reset) begin
            next_busy <= 1'b0;
        end else if (start) begin
            next_busy <= 1'b1;
        end else if (enter) begin
            next_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            next_full <= 1'b0;
        end else if (start || enter) begin
            next_full <= 1'b0;
        end else if (flight_valid && flight_last) begin
            next_full <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            next_tile     <= start_tile;
            next_odd      <= start_index[0];
            next_lanes    <= start_lanes;
            fetch_address <= start_index[8:1];
            fetch_count   <= 5'd0;
        end else if (granted) begin
            fetch_address <= fetch_address + 8'd1;
            fetch_count   <= fetch_count + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            flight_valid <= 1'b0;
        end else begin
            flight_valid <= granted;
        end
    end

    always @(posedge clk) begin
        flight_last <= (fetch_count == WORDS - 5'd1);
    end

    assign busy = next_busy;
    assign full = next_full;

    // NEXT BLOCK
    // Landing words shift down from word 16, so the first word ends in word 0.
    wire        next_clk;
    reg [543:0] next_words;

    dql_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (flight_valid),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
    );

    always @(posedge next_clk) begin
        next_words <= {(next_tile ? scale_data[63:32] : scale_data[31:0]), next_words[543:32]};
    end

    // CURRENT BLOCK
    wire        current_clk;
    reg [511:0] current_scales;

    dql_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (enter),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    genvar lane;

    generate
        for (lane = 0; lane < 32; lane = lane + 1) begin : gen_current
            localparam [5:0] LANE = lane;

            wire lane_valid;
            wire take_even;
            wire take_odd;

            assign lane_valid = (LANE < next_lanes);
            assign take_even  = lane_valid && !next_odd;
            assign take_odd   = lane_valid && next_odd;

            always @(posedge current_clk) begin
                current_scales[16*lane +: 16] <= ({16{take_even}} & next_words[16*lane +: 16]) |
                                                 ({16{take_odd}} & next_words[16*lane + 16 +: 16]);
            end
        end
    endgenerate

    assign lane_scales = current_scales;

    // ASSERTIONS
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(start && next_busy));
            assert (!(enter && !next_full));
        end
    end

endmodule
