// Transposed engine that turns blocks of 32 stored rows into operand rows through a corner-turn.
module dql_cturn (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    // descriptor hand-over
    input  wire         desc_valid,
    output wire         desc_take,
    input  wire         desc_tile,
    input  wire [8:0]   desc_line,
    input  wire [1:0]   desc_format,
    input  wire [8:0]   desc_width,
    input  wire [8:0]   desc_groups,
    input  wire [8:0]   desc_scale_base,
    input  wire [7:0]   desc_tag,
    // pipeline
    input  wire         current,
    input  wire         current_next,
    input  wire         advance,
    input  wire         advance_next,
    // code banks
    output wire [3:0]   bank_request,
    output wire [31:0]  bank_address,
    input  wire [3:0]   bank_grant,
    input  wire [511:0] bank_data,
    // scale banks
    output wire         scale_request,
    output wire         scale_tile,
    output wire [7:0]   scale_address,
    input  wire         scale_grant,
    input  wire [63:0]  scale_data,
    // staged row
    output wire         row_valid,
    input  wire         row_take,
    output wire [255:0] row_codes,
    output wire [511:0] row_scales,
    output wire [1:0]   row_format,
    output wire [7:0]   row_tag,
    output wire         row_last
);

    // A block is taken in segments of 64 bits of each of its 32 stored rows, and the segments
    // come in pairs. The even segment of a pair is read from the banks a super-row (four lines)
    // at a time, and the odd one is copied from the holding buffer in one edge once the even
    // one has been read. Reads and writes are counted in 6-bit indexes {pair, odd, column or
    // super-row}.

    // DESCRIPTOR
    // At most two descriptors are started and not finished: the one whose rows stream and the
    // next one, which is split into blocks while the first streams.
    reg [1:0] started;
    wire      finished;                     // the last row of a descriptor is taken
    reg       held_valid;
    reg       held_tile;
    reg [8:0] held_line;
    reg [1:0] held_format;
    reg [8:0] held_width;
    reg [8:0] held_scale_base;
    reg [7:0] held_tag;
    reg [8:0] groups_left;
    reg [9:0] rows_left;                    // rows of the group from the next block on
    reg [8:0] block_row;                    // first stored row of the next block
    reg [8:0] group_row;                    // first stored row of the group

    reg        handoff_valid;
    wire       scale_busy;
    wire       block_emit;
    wire       block_group_end;
    wire       block_last;
    wire [5:0] block_lanes;
    wire [8:0] block_line;
    wire [8:0] block_scale_index;
    wire [8:0] next_group_row;

    assign desc_take = desc_valid && !held_valid && (started != 2'd2) && !reset;

    // A block is handed on once the next scale register is free, which keeps the scale fetch
    // exactly one block ahead of the rows.
    assign block_emit        = held_valid && !scale_busy && !handoff_valid;
    assign block_group_end   = (rows_left <= 10'd32);
    assign block_last        = block_group_end && (groups_left == 9'd0);
    assign block_lanes       = block_group_end ? rows_left[5:0] : 6'd32;
    assign block_line        = held_line + (held_format[1] ? {block_row[7:0], 1'b0} : block_row);
    assign block_scale_index = held_scale_base + block_row;
    assign next_group_row    = group_row + held_width + 9'd1;

    always @(posedge clk) begin
        if (reset) begin
            held_valid <= 1'b0;
        end else if (desc_take) begin
            held_valid <= 1'b1;
        end else if (block_emit && block_last) begin
            held_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            started <= 2'd0;
        end else if (desc_take && !finished) begin
            started <= started + 2'd1;
        end else if (!desc_take && finished) begin
            started <= started - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (desc_take) begin
            held_tile       <= desc_tile;
            held_line       <= desc_line;
            held_format     <= desc_format;
            held_width      <= desc_width;
            held_scale_base <= desc_scale_base;
            held_tag        <= desc_tag;
            groups_left     <= desc_groups;
            rows_left       <= {1'b0, desc_width} + 10'd1;
            block_row       <= 9'd0;
            group_row       <= 9'd0;
        end else if (block_emit) begin
            if (block_group_end) begin
                groups_left <= groups_left - 9'd1;
                rows_left   <= {1'b0, held_width} + 10'd1;
                block_row   <= next_group_row;
                group_row   <= next_group_row;
            end else begin
                rows_left   <= rows_left - 10'd32;
                block_row   <= block_row + 9'd32;
            end
        end
    end

    // BLOCK HAND-OFF
    reg       handoff_tile;
    reg [8:0] handoff_line;
    reg [1:0] handoff_format;
    reg [5:0] handoff_lanes;
    reg [7:0] handoff_tag;
    reg       handoff_last;

    wire handoff_pop;

    always @(posedge clk) begin
        if (reset) begin
            handoff_valid <= 1'b0;
        end else if (block_emit) begin
            handoff_valid <= 1'b1;
        end else if (handoff_pop) begin
            handoff_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (block_emit) begin
            handoff_tile   <= held_tile;
            handoff_line   <= block_line;
            handoff_format <= held_format;
            handoff_lanes  <= block_lanes;
            handoff_tag    <= held_tag;
            handoff_last   <= block_last;
        end
    end

    // SUPER-ROW WALK
    // The walk points at the next super-row to offer. An INT8 block has two pairs (the two lines
    // of each row), an INT4 or FP4 block one.
    reg       walk_valid;
    reg       walk_tile;
    reg [8:0] walk_line;                    // first line of the block
    reg [1:0] walk_format;
    reg [5:0] walk_lanes;
    reg [7:0] walk_tag;
    reg       walk_last;                    // last block of the descriptor
    reg       walk_half;                    // second pair of an INT8 block
    reg [2:0] walk_row;
    reg [1:0] walk_pair;                    // pair table slot

    wire candidate_load;
    wire walk_int8;
    wire walk_pair_end;
    wire walk_end;
    wire pop_on_load;
    wire pop_on_hold;

    assign walk_int8     = walk_format[1];
    assign walk_pair_end = !walk_int8 || walk_half;
    assign walk_end      = walk_valid && (walk_row == 3'd7);
    assign pop_on_load   = handoff_valid && (!walk_valid || (walk_end && walk_pair_end));
    assign pop_on_hold   = handoff_valid && !walk_valid;
    assign handoff_pop   = candidate_load ? pop_on_load : pop_on_hold;

    // The candidate load comes late out of the grant, so every walk register is worked out for
    // both outcomes and the load picks one in the last gate. The block fields' two outcomes are
    // kept, because synthesis otherwise folds the load back into the pop and uses that as the
    // select of all 27 multiplexers.
    wire [26:0] walk_block;
    (* keep *) wire [26:0] walk_block_on_load;
    (* keep *) wire [26:0] walk_block_on_hold;
    wire [2:0]  walk_row_on_load;
    wire [2:0]  walk_row_on_hold;
    wire        walk_half_on_load;
    wire        walk_half_on_hold;
    wire        walk_valid_on_load;
    wire        walk_valid_on_hold;

    assign walk_block         = {walk_tile, walk_line, walk_format, walk_lanes, walk_tag, walk_last};
    assign walk_block_on_load = pop_on_load ? {handoff_tile, handoff_line, handoff_format, handoff_lanes, handoff_tag, handoff_last} : walk_block;
    assign walk_block_on_hold = pop_on_hold ? {handoff_tile, handoff_line, handoff_format, handoff_lanes, handoff_tag, handoff_last} : walk_block;
    assign walk_row_on_load   = pop_on_load ? 3'd0 : (walk_valid ? walk_row + 3'd1 : walk_row);
    assign walk_row_on_hold   = pop_on_hold ? 3'd0 : walk_row;
    assign walk_half_on_load  = !pop_on_load && (walk_half || walk_end);
    assign walk_half_on_hold  = !pop_on_hold && walk_half;
    assign walk_valid_on_load = pop_on_load || (walk_valid && !(walk_end && walk_pair_end));
    assign walk_valid_on_hold = pop_on_hold || walk_valid;

    always @(posedge clk) begin
        if (reset) begin
            walk_valid <= 1'b0;
        end else begin
            walk_valid <= candidate_load ? walk_valid_on_load : walk_valid_on_hold;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            walk_pair <= 2'd0;
        end else if (candidate_load && walk_end) begin
            walk_pair <= walk_pair + 2'd1;
        end
    end

    always @(posedge clk) begin
        {walk_tile, walk_line, walk_format, walk_lanes, walk_tag, walk_last} <= candidate_load ? walk_block_on_load : walk_block_on_hold;
        walk_row  <= candidate_load ? walk_row_on_load : walk_row_on_hold;
        walk_half <= candidate_load ? walk_half_on_load : walk_half_on_hold;
    end

    // SUPER-ROW LINES
    // Stored row m of super-row r sits at line L + 2m, with L = 8r + half in INT8 and
    // L = 8(r / 2) + (r % 2) in INT4 and FP4, so the four lines always fall in four banks.
    wire [8:0] walk_offset;
    wire [8:0] super_line;
    wire [7:0] line_bank;                   // bank of stored row m at [2m+1:2m]
    wire [31:0] line_address;               // bank address of stored row m at [8m+7:8m]

    assign walk_offset = walk_int8 ? {3'd0, walk_row, 2'd0, walk_half} : {4'd0, walk_row[2:1], 2'd0, walk_row[0]};
    assign super_line  = walk_line + walk_offset;

    genvar stored;
    genvar bank;

    generate
        for (stored = 0; stored < 4; stored = stored + 1) begin : gen_line
            localparam [8:0] STEP = 2 * stored;

            wire [8:0] line;

            assign line = super_line + STEP;

            dql_line_map u_line_map (
                .line    ({walk_tile, line}),
                .bank    (line_bank[2*stored +: 2]),
                .address (line_address[8*stored +: 8])
            );
        end
    endgenerate

    wire [31:0] walk_address;
    wire [3:0]  walk_pending;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : gen_bank
            localparam [1:0] BANK = bank;

            wire [1:0] stored_row;
            wire [4:0] lane;

            assign stored_row = (line_bank[3:2] == BANK) ? 2'd1 :
                                (line_bank[5:4] == BANK) ? 2'd2 :
                                (line_bank[7:6] == BANK) ? 2'd3 :
                                                           2'd0;
            assign lane       = walk_int8 ? {walk_row, stored_row} : {walk_row[2:1], stored_row, walk_row[0]};

            assign walk_address[8*bank +: 8] = line_address[8*stored_row +: 8];
            assign walk_pending[bank]        = ({1'b0, lane} < walk_lanes);
        end
    endgenerate

    // CANDIDATE
    // The super-row on offer. Banks that are not granted are asked for again in the next cycle.
    reg        candidate_valid;
    reg [2:0]  candidate_row;
    reg [3:0]  candidate_pending;
    reg [31:0] candidate_address;

    wire       permit;
    wire       permit_now;
    wire       permit_on_take;
    (* keep *) wire [3:0] request_now;
    (* keep *) wire [3:0] request_on_take;
    wire [3:0] granted;
    wire [3:0] remaining;
    wire       candidate_done;

    // The next cycle's take arrives last from the control, so it selects the request in the
    // last gate. Both requests are kept for the same reason as the walk's block fields.
    assign request_now     = {4{candidate_valid && permit_now}} & candidate_pending;
    assign request_on_take = {4{candidate_valid && permit_on_take}} & candidate_pending;
    assign bank_request    = request_now | ({4{current_next}} & request_on_take);
    assign bank_address    = candidate_address;
    assign granted         = bank_grant & bank_request;
    assign remaining       = candidate_pending & ~granted;
    assign candidate_done  = candidate_valid && permit && ((candidate_pending & ~bank_grant) == 4'd0);
    assign candidate_load  = !candidate_valid || candidate_done;

    always @(posedge clk) begin
        if (reset) begin
            candidate_valid <= 1'b0;
        end else if (candidate_load) begin
            candidate_valid <= walk_valid;
        end
    end

    always @(posedge clk) begin
        if (candidate_load) begin
            candidate_row     <= walk_row;
            candidate_pending <= walk_pending;
            candidate_address <= walk_address;
        end else begin
            candidate_pending <= remaining;
        end
    end

    // LANDING
    // A read issued in cycle t lands at edge t+2; these registers steer it in cycle t+1.
    reg       land_valid;
    reg [2:0] land_row;
    reg [3:0] land_lanes;
    reg       land_complete;                // last landing of the super-row

    always @(posedge clk) begin
        if (reset) begin
            land_valid <= 1'b0;
        end else begin
            land_valid <= candidate_valid && permit && ((granted != 4'd0) || candidate_done);
        end
    end

    always @(posedge clk) begin
        land_row      <= candidate_row;
        land_lanes    <= granted;
        land_complete <= candidate_done;
    end

    // PAIR TABLE
    // One entry per segment pair in flight. The entry of the walk's pair is free as soon as the
    // walk reaches it, so it is written while the walk waits at super-rows 0 and 1, which keeps
    // the table off the grant path.
    reg [1:0] pair_format [0:3];
    reg [1:0] pair_rotate_even [0:3];
    reg [1:0] pair_rotate_odd [0:3];
    reg [5:0] pair_lanes [0:3];
    reg [7:0] pair_tag [0:3];
    reg       pair_last [0:3];              // last pair of the descriptor
    reg       pair_first [0:3];             // first pair of a block

    always @(posedge clk) begin
        if (walk_valid && (walk_row == 3'd0)) begin
            pair_format[walk_pair]      <= walk_format;
            pair_rotate_even[walk_pair] <= line_bank[1:0];
            pair_lanes[walk_pair]       <= walk_lanes;
            pair_tag[walk_pair]         <= walk_tag;
            pair_last[walk_pair]        <= walk_last && walk_pair_end;
            pair_first[walk_pair]       <= !walk_half;
        end
    end

    always @(posedge clk) begin
        if (walk_valid && (walk_row == 3'd1)) begin
            pair_rotate_odd[walk_pair] <= line_bank[1:0];
        end
    end

    // COLUMN READ
    reg [5:0] read_index;                   // {pair, odd, column} of the next read

    wire [5:0]   read_index_next;

    wire [1:0]   read_pair;
    wire         read_odd;
    wire [2:0]   read_column;
    wire [1:0]   read_format;
    wire         read_int4;
    wire         read_block_start;
    reg  [4:0]   landed_ahead;              // super-rows landed in full from the read pair on
    wire         land_done;
    wire         pair_read_end;
    wire         scale_full;
    wire         available;
    wire         copy;
    wire         read_now;
    wire [255:0] column_codes;

    assign read_pair        = read_index[5:4];
    assign read_odd         = read_index[3];
    assign read_column      = read_index[2:0];
    assign read_format      = pair_format[read_pair];
    assign read_int4        = !read_format[1];
    assign read_block_start = !read_odd && (read_column == 3'd0) && pair_first[read_pair];

    // An even segment is readable once its eight super-rows have landed, and its first column
    // also needs the block's scales. An odd segment is always readable, because the copy that
    // fills it happens with the read of the even segment's last column.
    assign land_done     = land_valid && land_complete;
    assign pair_read_end = read_now && read_odd && (read_column == 3'd7);

    always @(posedge clk) begin
        if (reset) begin
            landed_ahead <= 5'd0;
        end else begin
            landed_ahead <= landed_ahead + {4'd0, land_done} - (pair_read_end ? 5'd8 : 5'd0);
        end
    end

    assign available = read_odd || ((landed_ahead >= 5'd8) && (!read_block_start || scale_full));

    // The array registers its column selects from the index's value after the edge.
    assign read_index_next = reset ? 6'd0 : (read_now ? read_index + 6'd1 : read_index);

    dql_cturn_array u_array (
        .clk              (clk),
        .scan_en          (scan_en),
        .land_valid       (land_valid),
        .land_row         (land_row),
        .land_lanes       (land_lanes),
        .bank_data        (bank_data),
        .copy             (copy),
        .read_column      (read_index_next[2:0]),
        .read_by_rows     (read_index_next[3]),
        .read_int8        (read_format[1]),
        .read_rotate_even (pair_rotate_even[read_pair]),
        .read_rotate_odd  (pair_rotate_odd[read_pair]),
        .read_lanes       (pair_lanes[read_pair]),
        .column_codes     (column_codes)
    );

    // STAGED ROW
    // INT4 and FP4 take two rows from one column, the low nibbles first. The
    // high nibbles are then shifted down in the register, so the lanes see the
    // staged codes with no select on their path.
    // The staged format and valid fan out to the lanes, so the engine keeps its own copy of
    // the valid and registers the hold and the row's last flag.
    (* keep *) reg stage_valid;
    (* keep *) reg stage_valid_copy;
    reg         stage_hold;                 // INT4 or FP4 column with its high nibbles to come
    reg [1:0]   stage_format;
    reg [7:0]   stage_tag;
    reg         stage_last;                 // the column ends the descriptor
    reg         stage_row_last;             // the staged row ends the descriptor
    reg [255:0] stage_codes;

    wire column_last;
    wire take;
    wire need_read;
    wire block_enter;
    wire stage_clk;
    wire stage_load;
    wire [255:0] stage_shifted;

    assign take        = advance && current && stage_valid_copy;
    assign need_read   = !stage_valid_copy || (take && !stage_hold);
    assign read_now    = need_read && available;
    assign block_enter = read_now && read_block_start;

    assign copy = read_now && !read_odd && (read_column == 3'd7);

    assign column_last = pair_last[read_pair] && read_odd && (read_column == 3'd7);

    always @(posedge clk) begin
        if (reset) begin
            read_index <= 6'd0;
        end else if (read_now) begin
            read_index <= read_index + 6'd1;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
        end else if (read_now) begin
            stage_valid <= 1'b1;
        end else if (take && !stage_hold) begin
            stage_valid <= 1'b0;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (reset) begin
            stage_valid_copy <= 1'b0;
        end else if (read_now) begin
            stage_valid_copy <= 1'b1;
        end else if (take && !stage_hold) begin
            stage_valid_copy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            stage_hold <= 1'b0;
        end else if (read_now) begin
            stage_hold <= read_int4;
        end else if (take) begin
            stage_hold <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (read_now) begin
            stage_format   <= read_format;
            stage_tag      <= pair_tag[read_pair];
            stage_last     <= column_last;
            stage_row_last <= column_last && !read_int4;
        end else if (take) begin
            stage_row_last <= stage_last;
        end
    end

    // read_now and a take that holds the column never meet, so the held
    // column's state alone chooses between loading and shifting
    assign stage_load = read_now || (take && stage_hold);

    dql_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_load),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_codes <= stage_hold ? stage_shifted : column_codes;
    end

    genvar lane;

    generate
        for (lane = 0; lane < 32; lane = lane + 1) begin : gen_code
            assign stage_shifted[8*lane +: 8] = {4'd0, stage_codes[8*lane+4 +: 4]};
        end
    endgenerate

    assign row_codes  = stage_codes;

    assign row_valid  = stage_valid;
    assign row_format = stage_format;
    assign row_tag    = stage_tag;
    assign row_last   = stage_row_last;
    assign finished   = take && row_last;

    // LANE SCALES
    dql_cturn_scale u_scale (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .start         (block_emit),
        .start_tile    (held_tile),
        .start_index   (block_scale_index),
        .start_lanes   (block_lanes),
        .busy          (scale_busy),
        .full          (scale_full),
        .enter         (block_enter),
        .scale_request (scale_request),
        .scale_tile    (scale_tile),
        .scale_address (scale_address),
        .scale_grant   (scale_grant),
        .scale_data    (scale_data),
        .lane_scales   (row_scales)
    );

    // WRITE PERMISSION
    // Super-row r of a pair lands in physical row r, which the read of column r of the previous
    // pair's odd segment frees. That read is predicted for the next two edges from the takes now
    // and in the next cycle, and the landing is allowed only when it will have happened, so no
    // stall can overwrite a column still to be read. The freeing read is always in an odd
    // segment, and the read before it is in the same segment or is the last column of an even
    // one; both are always readable, so the prediction follows the takes alone.
    reg  [5:0] distance;
    wire [5:0] distance_step;
    wire [5:0] distance_kept;
    wire [5:0] distance_issued;
    wire       distance_passed;
    wire       distance_zero;
    wire       distance_one;
    wire       read_after_take;             // a take in the next cycle needs a read

    // Distance from the next read to the one that frees the candidate's row, from -8 to 11. An
    // issue moves the candidate on by one, or by nine past the odd segment at the end of a pair.
    assign distance_step   = (candidate_row == 3'd7) ? 6'd9 : 6'd1;
    assign distance_kept   = read_now ? distance - 6'd1 : distance;
    assign distance_issued = read_now ? distance + distance_step - 6'd1 : distance + distance_step;

    always @(posedge clk) begin
        if (reset) begin
            distance <= 6'd56;              // -8
        end else if (candidate_done) begin
            distance <= distance_issued;
        end else begin
            distance <= distance_kept;
        end
    end

    assign distance_passed = distance[5];
    assign distance_zero   = (distance == 6'd0);
    assign distance_one    = (distance == 6'd1);

    // A read in the next cycle needs a take then (advance_next and current_next). The permit
    // is worked out without and with that take, and current_next, which comes late from the
    // control, picks one.
    assign read_after_take = advance_next && (need_read ? !read_int4 : (take || !stage_hold));
    assign permit_now      = distance_passed || (distance_zero && need_read);
    assign permit_on_take  = permit_now || (read_after_take && (distance_zero || (distance_one && need_read)));
    assign permit          = current_next ? permit_on_take : permit_now;

    // ASSERTIONS
    // The write index, {pair, super-row} of the next issue, is kept for the checks only.
    reg  [4:0] write_index;
    wire [5:0] write_ahead;
    wire [4:0] walk_index;

    always @(posedge clk) begin
        if (reset) begin
            write_index <= 5'd0;
        end else if (candidate_done) begin
            write_index <= write_index + 5'd1;
        end
    end

    assign write_ahead = {write_index[4:3], 1'b0, write_index[2:0]} - read_index;
    assign walk_index  = write_index + {4'd0, candidate_done};

    always @(posedge clk) begin
        if (!reset) begin
            assert (row_take == take);
            assert (write_ahead <= 6'd19);
            assert (landed_ahead <= 5'd16);
            assert (!(!read_odd && (read_column == 3'd7)) || available);
            assert (distance == {write_index[4:3], 1'b0, write_index[2:0]} - 6'd8 - read_index);
            assert (!(candidate_load && walk_valid) || (walk_index == {walk_pair, walk_row}));
            assert (stage_valid_copy == stage_valid);
            assert ((bank_grant & ~bank_request) == 4'd0);
        end
        if (!reset && walk_valid) begin
            assert (line_bank[1:0] != line_bank[3:2]);
            assert (line_bank[1:0] != line_bank[5:4]);
            assert (line_bank[1:0] != line_bank[7:6]);
            assert (line_bank[3:2] != line_bank[5:4]);
            assert (line_bank[3:2] != line_bank[7:6]);
            assert (line_bank[5:4] != line_bank[7:6]);
        end
    end

endmodule
