// Untransposed engine that turns consecutive stored rows into staged rows through a four-line window.
module dql_unpack (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // descriptor hand-over
    input  wire         desc_valid,
    output wire         desc_take,
    input  wire         desc_tile,
    input  wire [8:0]   desc_line,          // desc_base[10:2]
    input  wire [1:0]   desc_offset,        // desc_base[1:0]
    input  wire [1:0]   desc_format,
    input  wire [8:0]   desc_width,
    input  wire [8:0]   desc_groups,
    input  wire [8:0]   desc_scale_base,
    input  wire [7:0]   desc_tag,
    input  wire         desc_single,        // N * G = 1
    input  wire [1:0]   desc_lines,         // lines of the first row
    input  wire [3:0]   desc_bank_mask,     // banks of the first row's lines
    input  wire [31:0]  desc_bank_address,

    // pipeline
    input  wire         current,
    input  wire         current_next,
    input  wire         advance_next,

    // code banks
    output wire [3:0]   bank_request,
    output wire [31:0]  bank_address,
    input  wire         grant,              // every bank and scale request of this cycle
    input  wire [511:0] bank_data,

    // scale banks
    output wire         scale_request,
    output wire         scale_tile,
    output wire [7:0]   scale_address,
    input  wire [63:0]  scale_data,

    // staged row
    output wire         row_valid,
    input  wire         row_take,
    output wire [255:0] row_codes,
    output wire [15:0]  row_scale,
    output wire [1:0]   row_format,
    output wire [7:0]   row_tag,
    output wire         row_last
);

    // REQUEST CONTEXT
    // The context holds the next row to request. With no context the row
    // comes straight from the queue head, so a fragment's first read goes
    // out in the cycle the descriptor reaches the head.
    (* keep *) reg request_active;
    reg        request_first;
    reg        request_last;
    reg        request_tile;
    reg [1:0]  request_format;
    reg [7:0]  request_tag;
    reg [8:0]  request_width;
    reg [8:0]  request_groups;
    reg [8:0]  request_column;
    reg [8:0]  request_group;
    reg [8:0]  request_line;
    reg [1:0]  request_lines;
    reg [3:0]  request_mask;
    reg [31:0] request_address;
    reg [1:0]  request_offset;
    reg [3:0]  request_pointer;
    reg [8:0]  request_scale;

    wire       candidate_first;
    wire       candidate_last;
    wire       candidate_tile;
    wire [1:0] candidate_format;
    wire [7:0] candidate_tag;
    wire [8:0] candidate_line;
    wire [1:0] candidate_lines;
    wire [1:0] candidate_offset;
    wire [3:0] candidate_pointer;
    wire [8:0] candidate_scale;
    wire       candidate_new_word;
    wire [1:0] candidate_free;

    reg  [1:0] write_slot;              // next window line to allocate

    // The row source multiplexer has its own copy of request_active, so its
    // fanout stays off the request decision, and each code bank has one for
    // its address and request. Every copy and request_active itself carry
    // keep, because yosys merges equal flops unless all of them do.
    (* keep *) reg       from_context;
    (* keep *) reg [3:0] from_context_bank;

    wire [8:0] successor_line;
    wire [8:0] successor_line_plus;
    wire [1:0] successor_lines;
    wire [1:0] successor_bank;
    wire [7:0] successor_line_address;
    wire [1:0] successor_bank_plus;
    wire [7:0] successor_line_address_plus;
    wire [3:0] successor_mask;
    wire [31:0] successor_address;
    wire [8:0] successor_column;
    wire [8:0] successor_group;
    wire       successor_last;

    // CANDIDATE ROW
    // The row that may be requested this cycle, from the context or from
    // the queue head.
    assign candidate_first   = from_context ? request_first   : 1'b1;
    assign candidate_last    = from_context ? request_last    : desc_single;
    assign candidate_tile    = from_context ? request_tile    : desc_tile;
    assign candidate_format  = from_context ? request_format  : desc_format;
    assign candidate_tag     = from_context ? request_tag     : desc_tag;
    assign candidate_line    = from_context ? request_line    : desc_line;
    assign candidate_lines   = from_context ? request_lines   : desc_lines;
    assign candidate_offset  = from_context ? request_offset  : desc_offset;
    assign candidate_scale   = from_context ? request_scale   : desc_scale_base;

    assign candidate_pointer  = candidate_first ? {write_slot, candidate_offset} : request_pointer;
    assign candidate_new_word = candidate_first | !candidate_scale[0];

    // A row frees the lines it leaves behind, and the last row of a
    // misaligned fragment also frees the line it ends in.
    assign candidate_free = (candidate_format[1] ? 2'd2 : 2'd1) + {1'b0, candidate_last & (candidate_offset != 2'd0)};

    // WINDOW ACCOUNTING
    // reserved counts the lines held in the window plus those in flight. A
    // read issued now lands two edges later, in lines freed by the rows
    // that leave the window at the next two edges. Whether those rows leave
    // is known now from the staged row, the advance and the current engine
    // and their values for the next cycle, which gives four cases. The fit
    // of the next row in each case is registered, so that only the case
    // selection lies on the path from these flops to the bank pins. A row
    // taken straight from the queue head is counted as three lines.
    reg  [2:0] reserved;
    reg  [2:0] landed_count;             // landed rows in the window
    reg  [7:0] landed_free;         // lines each landed row frees, head first
    reg        land_valid;
    reg  [1:0] land_free;
    reg        staged_valid;
    reg        head_valid;              // a landed row heads the list
    reg        head_keep;               // a row heads the list next cycle if none leaves now
    reg        head_pop;                // a row heads the list next cycle if one leaves now
    reg  [3:0] fit_context;             // indexed by {consume, consume_next}
    reg  [3:0] fit_head;

    wire       consume;
    wire       staged_after;
    wire       next_pop;
    wire       next_keep;
    wire       consume_next;
    wire [1:0] scenario;
    wire [1:0] head_free;
    wire       propose;
    wire       issue;

    assign consume      = head_valid & (!staged_valid | row_take);
    assign staged_after = consume | (staged_valid & !row_take);
    assign next_pop     = head_pop & advance_next & current_next;
    assign next_keep    = head_keep & (!staged_valid | row_take | (advance_next & current_next));
    assign consume_next = consume ? next_pop : next_keep;
    assign scenario     = {consume, consume_next};
    assign head_free    = landed_free[1:0];

    // The take and the next advance come last, so the fit is worked out
    // for each of their four values from registers and they pick one.
    function [3:0] fit_by_move;
        input [3:0] fit;
        input       valid;
        input       staged;
        input       keep;
        input       pop;
        begin
            fit_by_move[0] = (valid & !staged) ? fit[2'b10]          : fit[{1'b0, keep & !staged}];
            fit_by_move[1] = (valid & !staged) ? fit[{1'b1, pop}]    : fit[{1'b0, keep}];
            fit_by_move[2] = valid             ? fit[2'b10]          : fit[{1'b0, keep}];
            fit_by_move[3] = valid             ? fit[{1'b1, pop}]    : fit[{1'b0, keep}];
        end
    endfunction

    wire [3:0] context_by_move;
    wire [3:0] head_by_move;
    wire [3:0] propose_by_move;
    wire [3:0] scale_by_move;
    wire       head_ready;
    wire       move;

    assign context_by_move = fit_by_move(fit_context, head_valid, staged_valid, head_keep, head_pop);
    assign head_by_move    = fit_by_move(fit_head, head_valid, staged_valid, head_keep, head_pop);
    assign head_ready      = desc_valid & current;
    assign move            = advance_next & current_next;

    // A row taken straight from the queue head goes out only while this
    // engine is current, when its grant is certain. Otherwise it waits a
    // cycle in the context, so that the late all-or-nothing grant steers
    // only the register enables.
    assign propose_by_move = from_context ? context_by_move : (head_by_move & {4{head_ready}});
    assign propose         = propose_by_move[{row_take, move}];
    assign issue           = propose & grant;

    assign desc_take = !request_active & desc_valid;

    // Next-cycle values of the fit inputs. Everything but the issue is
    // settled early in the cycle, so both outcomes are worked out and the
    // issue picks one.
    wire [2:0] count_after;
    wire [2:0] reserved_kept;
    wire [2:0] reserved_issued;
    wire [1:0] head_free_after;
    wire [1:0] second_free_after;
    wire [1:0] lines_kept;
    wire [3:0] fit_context_kept;
    wire [3:0] fit_context_issued;
    wire [3:0] fit_head_kept;
    wire [3:0] fit_head_issued;

    assign count_after     = landed_count - {2'd0, consume} + {2'd0, land_valid};
    assign reserved_kept   = reserved - (consume ? {1'b0, head_free} : 3'd0);
    assign reserved_issued = reserved_kept + {1'b0, candidate_lines};

    assign head_free_after   = consume ? ((landed_count >= 3'd2) ? landed_free[3:2] : land_free) :
                                         ((landed_count >= 3'd1) ? landed_free[1:0] : land_free);
    assign second_free_after = consume ? ((landed_count >= 3'd3) ? landed_free[5:4] : land_free) :
                                         ((landed_count >= 3'd2) ? landed_free[3:2] : land_free);

    assign lines_kept = desc_take ? desc_lines : request_lines;

    // fit[i] for case i = {consume, consume_next}: lines held and in flight,
    // plus the new row, stay within the window after the freed lines.
    function [3:0] fit_cases;
        input [2:0] held;
        input [1:0] lines;
        input [2:0] count;
        input [1:0] head;
        input [1:0] second;
        input [1:0] landing;
        reg   [3:0] need;
        reg   [2:0] keep_free;
        reg   [2:0] pop_free;
        reg   [2:0] both_free;
        begin
            need         = {1'b0, held} + {2'd0, lines};
            keep_free    = (count != 3'd0) ? {1'b0, head} : {1'b0, landing};
            pop_free     = {1'b0, head};
            both_free    = {1'b0, head} + ((count >= 3'd2) ? {1'b0, second} : {1'b0, landing});
            fit_cases[0] = (need <= 4'd4);
            fit_cases[1] = (need <= 4'd4 + {1'b0, keep_free});
            fit_cases[2] = (need <= 4'd4 + {1'b0, pop_free});
            fit_cases[3] = (need <= 4'd4 + {1'b0, both_free});
        end
    endfunction

    assign fit_context_kept   = fit_cases(reserved_kept,   lines_kept,      count_after, head_free_after, second_free_after, land_free);
    assign fit_context_issued = fit_cases(reserved_issued, successor_lines, count_after, head_free_after, second_free_after, candidate_free);
    assign fit_head_kept      = fit_cases(reserved_kept,   2'd3,            count_after, head_free_after, second_free_after, land_free);
    assign fit_head_issued    = fit_cases(reserved_issued, 2'd3,            count_after, head_free_after, second_free_after, candidate_free);

    always @(posedge clk) begin
        if (reset) begin
            reserved    <= 3'd0;
            head_valid  <= 1'b0;
            head_keep   <= 1'b0;
            head_pop    <= 1'b0;
            fit_context <= 4'd0;
            fit_head    <= 4'd0;
        end else begin
            reserved    <= issue ? reserved_issued : reserved_kept;
            head_valid  <= (count_after != 3'd0);
            head_keep   <= (count_after != 3'd0) | issue;
            head_pop    <= (count_after >= 3'd2) | issue;
            fit_context <= issue ? fit_context_issued : fit_context_kept;
            fit_head    <= issue ? fit_head_issued : fit_head_kept;
        end
    end

    // REQUESTS
    // Each bank's request is formed for the four outcomes from its own copy
    // of the context flag, and the take and the advance pick one last.
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_request
            wire [3:0] request_by_move;

            assign request_by_move = from_context_bank[bank] ? (context_by_move & {4{request_mask[bank]}}) :
                                                                (head_by_move & {4{head_ready & desc_bank_mask[bank]}});

            assign bank_request[bank]        = request_by_move[{row_take, move}];
            assign bank_address[8*bank +: 8] = from_context_bank[bank] ? request_address[8*bank +: 8] : desc_bank_address[8*bank +: 8];
        end
    endgenerate

    assign scale_by_move = propose_by_move & {4{candidate_new_word}};
    assign scale_request = scale_by_move[{row_take, move}];
    assign scale_tile    = candidate_tile;
    assign scale_address = candidate_scale[8:1];

    // NEXT ROW
    assign successor_line      = candidate_line + {7'd0, candidate_lines};
    assign successor_line_plus = successor_line + 9'd1;
    assign successor_lines     = candidate_format[1] ? 2'd2 : 2'd1;

    dql_line_map u_successor_map (
        .line    ({candidate_tile, successor_line}),
        .bank    (successor_bank),
        .address (successor_line_address)
    );

    dql_line_map u_successor_map_plus (
        .line    ({candidate_tile, successor_line_plus}),
        .bank    (successor_bank_plus),
        .address (successor_line_address_plus)
    );

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_successor
            wire first_here;
            wire second_here;

            assign first_here  = (successor_bank == bank);
            assign second_here = candidate_format[1] & (successor_bank_plus == bank);

            assign successor_mask[bank]          = first_here | second_here;
            assign successor_address[8*bank +: 8] = first_here ? successor_line_address : successor_line_address_plus;
        end
    endgenerate

    // The next position is worked out from the context's registers and
    // from the head's descriptor, and the row source picks one, so that
    // request_last is two multiplexers from from_context.
    wire       context_wrap;
    wire [8:0] context_column;
    wire [8:0] context_group;
    wire       context_last;
    wire       head_wrap;
    wire       head_last;

    assign context_wrap   = (request_column == request_width);
    assign context_column = context_wrap ? 9'd0 : request_column + 9'd1;
    assign context_group  = context_wrap ? request_group + 9'd1 : request_group;
    assign context_last   = (context_column == request_width) & (context_group == request_groups);

    assign head_wrap = (desc_width == 9'd0);
    assign head_last = head_wrap ? (desc_groups == 9'd1) : ((desc_width == 9'd1) & (desc_groups == 9'd0));

    assign successor_column = from_context ? context_column : {8'd0, !head_wrap};
    assign successor_group  = from_context ? context_group  : {8'd0, head_wrap};
    assign successor_last   = from_context ? context_last   : head_last;

    (* keep *)
    always @(posedge clk) begin
        if (reset) begin
            request_active <= 1'b0;
        end else if (issue) begin
            request_active <= !candidate_last;
        end else if (desc_take) begin
            request_active <= 1'b1;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (reset) begin
            from_context <= 1'b0;
        end else if (issue) begin
            from_context <= !candidate_last;
        end else if (desc_take) begin
            from_context <= 1'b1;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (reset) begin
            from_context_bank <= 4'd0;
        end else if (issue) begin
            from_context_bank <= {4{!candidate_last}};
        end else if (desc_take) begin
            from_context_bank <= 4'hf;
        end
    end

    // The context loads the row after the one issued, or on a take the
    // taken descriptor's first row when it could not go at once. Without a
    // context an issue is certain once proposed, so the data select does
    // not wait for the grant.
    wire request_clock;
    wire descriptor_clock;
    wire successor_select;

    assign successor_select = request_active | propose;

    dql_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (issue | desc_take),
        .test_enable (scan_en),
        .gated_clk   (request_clock)
    );

    dql_clock_gate u_descriptor_gate (
        .clk         (clk),
        .enable      (desc_take),
        .test_enable (scan_en),
        .gated_clk   (descriptor_clock)
    );

    always @(posedge descriptor_clock) begin
        request_tile   <= desc_tile;
        request_format <= desc_format;
        request_tag    <= desc_tag;
        request_width  <= desc_width;
        request_groups <= desc_groups;
        request_offset <= desc_offset;
    end

    always @(posedge request_clock) begin
        if (successor_select) begin
            request_first   <= 1'b0;
            request_last    <= successor_last;
            request_column  <= successor_column;
            request_group   <= successor_group;
            request_line    <= successor_line;
            request_lines   <= successor_lines;
            request_mask    <= successor_mask;
            request_address <= successor_address;
            request_pointer <= candidate_pointer + (candidate_format[1] ? 4'd8 : 4'd4);
            request_scale   <= candidate_scale + 9'd1;
        end else begin
            request_first   <= 1'b1;
            request_last    <= desc_single;
            request_column  <= 9'd0;
            request_group   <= 9'd0;
            request_line    <= desc_line;
            request_lines   <= desc_lines;
            request_mask    <= desc_bank_mask;
            request_address <= desc_bank_address;
            request_scale   <= desc_scale_base;
        end
    end

    // LANDING STAGE
    // Line i of an issued row goes to window line write_slot + i, from the
    // bank that line i maps to. The bank of a line depends on its three low
    // bits only.
    reg  [3:0]  land_slot_enable;
    reg  [15:0] land_slot_bank;         // one-hot source bank per window line
    reg  [3:0]  land_pointer;
    reg         land_last;
    reg  [1:0]  land_format;
    reg  [7:0]  land_tag;
    reg         land_new_word;
    reg         land_half;
    reg         land_tile;

    wire [3:0]  issue_slot_enable;
    wire [15:0] issue_slot_bank;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_issue_slot
            localparam [1:0] SLOT = slot;

            wire [1:0] line_number;
            wire [2:0] line_low;

            assign line_number = SLOT - write_slot;
            assign line_low    = candidate_line[2:0] + {1'b0, line_number};

            assign issue_slot_enable[slot]     = (line_number < candidate_lines);
            assign issue_slot_bank[4*slot +: 4] = 4'd1 << (line_low[1:0] + line_low[2:1]);
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            land_valid <= 1'b0;
            write_slot <= 2'd0;
        end else begin
            land_valid <= issue;
            if (issue) begin
                write_slot <= write_slot + candidate_lines;
            end
        end
    end

    wire land_clock;

    dql_clock_gate u_land_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (land_clock)
    );

    always @(posedge land_clock) begin
        land_slot_enable <= issue_slot_enable;
        land_slot_bank   <= issue_slot_bank;
        land_pointer     <= candidate_pointer;
        land_free        <= candidate_free;
        land_last        <= candidate_last;
        land_format      <= candidate_format;
        land_tag         <= candidate_tag;
        land_new_word    <= candidate_new_word;
        land_half        <= candidate_scale[0];
        land_tile        <= candidate_tile;
    end

    // WINDOW LINES
    wire [511:0] window;
    wire [3:0]   window_clock;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_window
            wire [3:0]   source;
            wire [127:0] landing;

            assign source  = land_slot_bank[4*slot +: 4];
            assign landing = ({128{source[0]}} & bank_data[127:0])   | ({128{source[1]}} & bank_data[255:128]) |
                             ({128{source[2]}} & bank_data[383:256]) | ({128{source[3]}} & bank_data[511:384]);

            dql_clock_gate u_gate (
                .clk         (clk),
                .enable      (land_valid & land_slot_enable[slot]),
                .test_enable (scan_en),
                .gated_clk   (window_clock[slot])
            );

            reg [127:0] line;

            always @(posedge window_clock[slot]) begin
                line <= landing;
            end

            assign window[128*slot +: 128] = line;
        end
    endgenerate

    // LANDED ROWS
    // A landed row waits in a four-entry list, head in entry 0. A row shares
    // its scale word with the row before it when its scale index is odd.
    reg  [15:0] landed_pointer;
    reg  [3:0]  landed_last;
    reg  [7:0]  landed_format;
    reg  [31:0] landed_tag;
    reg  [63:0] landed_scale;
    reg  [31:0] scale_word;

    wire [31:0] fresh_word;
    wire [31:0] land_word;
    wire [15:0] land_scale;
    wire [2:0]  count_after_pop;
    wire [3:0]  head_pointer_next;
    wire        head_load;

    assign fresh_word = land_tile ? scale_data[63:32] : scale_data[31:0];
    assign land_word  = land_new_word ? fresh_word : scale_word;
    assign land_scale = land_half ? land_word[31:16] : land_word[15:0];

    assign count_after_pop   = landed_count - {2'd0, consume};
    assign head_load         = consume | (land_valid & !head_valid);
    assign head_pointer_next = (consume && (landed_count >= 3'd2)) ? landed_pointer[7:4] : land_pointer;

    always @(posedge clk) begin
        if (reset) begin
            landed_count <= 3'd0;
        end else begin
            landed_count <= count_after;
        end
    end

    always @(posedge clk) begin
        if (land_valid && land_new_word) begin
            scale_word <= fresh_word;
        end
    end

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_list
            wire        load;
            wire [3:0]  pointer_above;
            wire [1:0]  free_above;
            wire        last_above;
            wire [1:0]  format_above;
            wire [7:0]  tag_above;
            wire [15:0] scale_above;

            assign load = land_valid & (count_after_pop == slot);

            if (slot < 3) begin : g_above
                assign pointer_above = landed_pointer[4*slot + 4 +: 4];
                assign free_above    = landed_free[2*slot + 2 +: 2];
                assign last_above    = landed_last[slot + 1];
                assign format_above  = landed_format[2*slot + 2 +: 2];
                assign tag_above     = landed_tag[8*slot + 8 +: 8];
                assign scale_above   = landed_scale[16*slot + 16 +: 16];
            end else begin : g_top
                assign pointer_above = land_pointer;
                assign free_above    = land_free;
                assign last_above    = land_last;
                assign format_above  = land_format;
                assign tag_above     = land_tag;
                assign scale_above   = land_scale;
            end

            always @(posedge clk) begin
                if (load) begin
                    landed_pointer[4*slot +: 4]  <= land_pointer;
                    landed_free[2*slot +: 2]     <= land_free;
                    landed_last[slot]            <= land_last;
                    landed_format[2*slot +: 2]   <= land_format;
                    landed_tag[8*slot +: 8]      <= land_tag;
                    landed_scale[16*slot +: 16]  <= land_scale;
                end else if (consume) begin
                    landed_pointer[4*slot +: 4]  <= pointer_above;
                    landed_free[2*slot +: 2]     <= free_above;
                    landed_last[slot]            <= last_above;
                    landed_format[2*slot +: 2]   <= format_above;
                    landed_tag[8*slot +: 8]      <= tag_above;
                    landed_scale[16*slot +: 16]  <= scale_above;
                end
            end
        end
    endgenerate

    // FUNNEL SHIFTER
    // Each 32-bit output group has its own one-hot copy of the head pointer,
    // loaded exactly like entry 0 of the pointer list, so the selects fan
    // out from eight registers and each group is a single AND-OR level.
    wire [255:0] funnel;

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_funnel
            (* keep *) reg [15:0] select;
            reg [31:0] picked;
            integer word;

            (* keep *)
            always @(posedge clk) begin
                if (head_load) begin
                    select <= 16'd1 << head_pointer_next;
                end
            end

            always @(*) begin
                picked = 32'd0;
                for (word = 0; word < 16; word = word + 1) begin
                    picked = picked | ({32{select[word]}} & window[32*((word + group) % 16) +: 32]);
                end
            end

            assign funnel[32*group +: 32] = picked;

            always @(posedge clk) begin
                if (!reset && head_valid) begin
                    assert (select == (16'd1 << landed_pointer[3:0]));
                end
            end
        end
    endgenerate

    // STAGED ROW
    // INT4 and FP4 codes move to the low nibble of their lane's byte.
    reg  [255:0] staged_codes;
    reg  [15:0]  staged_scale;
    reg  [1:0]   staged_format;
    reg  [7:0]   staged_tag;
    reg          staged_last;
    wire [255:0] spread_codes;
    wire         staged_clock;

    genvar lane;
    generate
        for (lane = 0; lane < 32; lane = lane + 1) begin : g_spread
            assign spread_codes[8*lane +: 8] = landed_format[1] ? funnel[8*lane +: 8] : {4'd0, funnel[4*lane +: 4]};
        end
    endgenerate

    dql_clock_gate u_staged_gate (
        .clk         (clk),
        .enable      (consume),
        .test_enable (scan_en),
        .gated_clk   (staged_clock)
    );

    always @(posedge staged_clock) begin
        staged_codes  <= spread_codes;
        staged_scale  <= landed_scale[15:0];
        staged_format <= landed_format[1:0];
        staged_tag    <= landed_tag[7:0];
        staged_last   <= landed_last[0];
    end

    always @(posedge clk) begin
        if (reset) begin
            staged_valid <= 1'b0;
        end else begin
            staged_valid <= staged_after;
        end
    end

    assign row_valid  = staged_valid;
    assign row_codes  = staged_codes;
    assign row_scale  = staged_scale;
    assign row_format = staged_format;
    assign row_tag    = staged_tag;
    assign row_last   = staged_last;

    // CHECKS
    // Lines held after the next edge, the landing included, never exceed
    // the window.
    wire [2:0] held_next;

    assign held_next = reserved - (consume ? {1'b0, head_free} : 3'd0);

    always @(posedge clk) begin
        if (!reset) begin
            assert (held_next <= 3'd4);
            assert (!row_take || staged_valid);
            assert (from_context == request_active);
            assert (from_context_bank == {4{request_active}});
            assert (propose == ((request_active | (desc_valid & current)) & (request_active ? fit_context[scenario] : fit_head[scenario])));
            assert (bank_request == ({4{propose}} & (request_active ? request_mask : desc_bank_mask)));
        end
    end

endmodule
