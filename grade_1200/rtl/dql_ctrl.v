// Descriptor queue, dispatch, order FIFO and bank arbitration.
module dql_ctrl #(
    parameter MERGE_COPIES = 8
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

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

    // ring configuration
    input  wire         config_landed,
    input  wire         desc_enable,
    input  wire [2:0]   desc_credit,

    // fill interlock
    input  wire [1:0]   fill_pending,       // a fill stage holds data of the tile
    input  wire [5:0]   fill_code_wait,     // per tile, code writes up to its last held beat
    input  wire [3:0]   fill_scale_wait,    // per tile, scale beat writes up to its last held beat
    input  wire         fill_code_written,
    input  wire         fill_scale_written,

    // queue head
    output wire         head_tile,
    output wire [8:0]   head_line,
    output wire [1:0]   head_offset,
    output wire [1:0]   head_format,
    output wire [8:0]   head_width,
    output wire [8:0]   head_groups,
    output wire [8:0]   head_scale_base,
    output wire [7:0]   head_tag,
    output wire         head_single,
    output wire [1:0]   head_lines,
    output wire [3:0]   head_bank_mask,
    output wire [31:0]  head_bank_address,
    output wire         unpack_desc_valid,
    input  wire         unpack_desc_take,
    output wire         cturn_desc_valid,
    input  wire         cturn_desc_take,

    // order and merge
    input  wire         advance,
    input  wire         unpack_row_valid,
    input  wire         unpack_row_last,
    input  wire         cturn_row_valid,
    input  wire         cturn_row_last,
    output wire         unpack_row_take,
    output wire         cturn_row_take,
    output wire [MERGE_COPIES-1:0] merge_cturn, // the lanes take the corner-turn's staged row
    output wire         unpack_current,
    output wire         unpack_current_next,
    output wire         cturn_current,
    output wire         cturn_current_next,

    // code bank arbitration
    input  wire [3:0]   unpack_bank_request,
    input  wire [3:0]   cturn_bank_request,
    input  wire [3:0]   fill_bank_request,
    output wire         unpack_grant,
    output wire [3:0]   cturn_bank_grant,
    output wire [3:0]   fill_bank_grant,    // also the banks' write enables
    output wire [3:0]   bank_enable,
    output wire [3:0]   unpack_bank_select, // address multiplexer selects
    output wire [3:0]   cturn_bank_select,

    // scale bank arbitration
    input  wire         unpack_scale_request,
    input  wire         unpack_scale_tile,
    input  wire         cturn_scale_request,
    input  wire         cturn_scale_tile,
    input  wire         fill_scale_request,
    input  wire         fill_scale_tile,
    output wire         cturn_scale_grant,
    output wire         fill_scale_grant,
    output wire [1:0]   fill_scale_write,   // one bit per tile
    output wire [1:0]   scale_enable,
    output wire [1:0]   unpack_scale_select,
    output wire [1:0]   cturn_scale_select
);

    localparam ENTRY_BITS = 50;

    // QUEUE
    // Four entries: a head register that the engines read directly and
    // three behind it. A descriptor that finds the queue empty goes straight
    // to the head, so it can be dispatched right after the accepting edge.
    reg                   head_valid;
    reg  [ENTRY_BITS-1:0] head_entry;
    reg  [1:0]            head_first_lines;
    reg  [3:0]            head_first_mask;
    reg  [31:0]           head_first_address;
    reg                   head_first_single;

    wire [3*ENTRY_BITS-1:0] queue_entry;
    wire [2:0]            queue_fresh;
    wire [8:0]            queue_code_wait;
    wire [5:0]            queue_scale_wait;
    wire [8:0]            queue_code_kept;
    wire [5:0]            queue_scale_kept;
    reg  [1:0]            queue_read;
    reg  [1:0]            queue_write;
    reg  [1:0]            queue_count;
    reg                   room;

    wire                  accept;
    wire                  head_pop;
    wire                  head_free;
    wire                  head_load;
    wire                  queue_pop;
    wire                  queue_push;
    wire [ENTRY_BITS-1:0] port_entry;
    wire [ENTRY_BITS-1:0] source_entry;
    wire                  head_valid_next;
    wire [1:0]            queue_count_next;
    wire [2:0]            count_next;

    assign port_entry = {desc_transpose, desc_tile, desc_base, desc_format, desc_width, desc_groups, desc_scale_base, desc_tag};

    assign desc_ready = !reset & config_landed & desc_enable & room;
    assign accept     = desc_valid & desc_ready;

    assign head_pop   = unpack_desc_take | cturn_desc_take;
    assign head_free  = !head_valid | head_pop;
    assign queue_pop  = head_free & (queue_count != 2'd0);
    assign head_load  = queue_pop | (head_free & accept);
    assign queue_push = accept & !(head_free & (queue_count == 2'd0));

    assign source_entry = (queue_count != 2'd0) ? queue_entry[ENTRY_BITS*queue_read +: ENTRY_BITS] : port_entry;

    assign head_valid_next  = head_load | (head_valid & !head_pop);
    assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    assign count_next       = {2'd0, head_valid_next} + {1'b0, queue_count_next};

    always @(posedge clk) begin
        if (reset) begin
            head_valid  <= 1'b0;
            queue_read  <= 2'd0;
            queue_write <= 2'd0;
            queue_count <= 2'd0;
            room        <= 1'b0;
        end else begin
            head_valid  <= head_valid_next;
            queue_count <= queue_count_next;
            room        <= (count_next < desc_credit);
            if (queue_pop) begin
                queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
            end
            if (queue_push) begin
                queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
            end
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : g_queue
            wire entry_clock;

            dql_clock_gate u_gate (
                .clk         (clk),
                .enable      (queue_push & (queue_write == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            reg [ENTRY_BITS-1:0] stored;

            always @(posedge entry_clock) begin
                stored <= port_entry;
            end

            assign queue_entry[ENTRY_BITS*entry +: ENTRY_BITS] = stored;

            // fill beats this descriptor waits for
            reg        fresh;               // taken at the last edge
            reg  [2:0] code_wait;
            reg  [1:0] scale_wait;

            wire [2:0] code_kept;
            wire [1:0] scale_kept;

            assign code_kept  = fresh ? fill_code_wait[3*stored[48] +: 3] : code_wait;
            assign scale_kept = fresh ? fill_scale_wait[2*stored[48] +: 2] : scale_wait;

            always @(posedge clk) begin
                if (reset) begin
                    fresh      <= 1'b0;
                    code_wait  <= 3'd0;
                    scale_wait <= 2'd0;
                end else begin
                    fresh      <= queue_push & (queue_write == entry);
                    code_wait  <= code_kept - {2'd0, fill_code_written & (code_kept != 3'd0)};
                    scale_wait <= scale_kept - {1'b0, fill_scale_written & (scale_kept != 2'd0)};
                end
            end

            assign queue_fresh[entry]            = fresh;
            assign queue_code_wait[3*entry +: 3]  = code_wait;
            assign queue_scale_wait[2*entry +: 2] = scale_wait;
            assign queue_code_kept[3*entry +: 3]  = code_kept;
            assign queue_scale_kept[2*entry +: 2] = scale_kept;
        end
    endgenerate

    // FILL INTERLOCK
    // A descriptor waits only for the fill beats of its tile taken on or
    // before its own edge. In the cycle after that edge its counts are the
    // fill's positions for the tile; after that it keeps its own and lowers
    // them on each write of the matching stream. The head keeps a flag of
    // whether it still waits, so dispatch starts from flops.
    reg  [1:0] head_fresh;              // by tile, taken from the port at the last edge
    reg  [2:0] head_code_wait;
    reg  [1:0] head_scale_wait;
    reg        head_waits;

    wire       head_from_port;
    wire [2:0] head_code_kept;
    wire [1:0] head_scale_kept;
    wire       head_code_busy;
    wire       head_scale_busy;
    wire       head_waiting;

    assign head_from_port  = head_load & !queue_pop;
    assign head_code_kept  = queue_pop ? queue_code_kept[3*queue_read +: 3] :
                             (head_fresh != 2'd0) ? fill_code_wait[3*head_tile +: 3] : head_code_wait;
    assign head_scale_kept = queue_pop ? queue_scale_kept[2*queue_read +: 2] :
                             (head_fresh != 2'd0) ? fill_scale_wait[2*head_tile +: 2] : head_scale_wait;

    // written last, because the grants arrive late
    assign head_code_busy  = fill_code_written ? (head_code_kept > 3'd1) : (head_code_kept != 3'd0);
    assign head_scale_busy = fill_scale_written ? (head_scale_kept > 2'd1) : (head_scale_kept != 2'd0);

    always @(posedge clk) begin
        if (reset) begin
            head_fresh      <= 2'd0;
            head_code_wait  <= 3'd0;
            head_scale_wait <= 2'd0;
            head_waits      <= 1'b0;
        end else begin
            head_fresh      <= {2{head_from_port}} & {desc_tile, !desc_tile};
            head_code_wait  <= {3{!head_from_port}} & (head_code_kept - {2'd0, fill_code_written & (head_code_kept != 3'd0)});
            head_scale_wait <= {2{!head_from_port}} & (head_scale_kept - {1'b0, fill_scale_written & (head_scale_kept != 2'd0)});
            head_waits      <= !head_from_port & (head_code_busy | head_scale_busy);
        end
    end

    assign head_waiting = head_waits | ((head_fresh & fill_pending) != 2'd0);

    // FIRST ROW OF AN UNTRANSPOSED FRAGMENT
    // The banks and addresses of the first row's lines are worked out as
    // the head loads, so the opening read leaves from registers.
    wire       source_tile;
    wire [8:0] source_line;
    wire [1:0] source_offset;
    wire       source_int8;
    wire [1:0] source_lines;
    wire [5:0] source_upper;
    wire [5:0] source_upper_next;
    wire [3:0] source_mask;
    wire [31:0] source_address;

    assign source_tile       = source_entry[48];
    assign source_line       = source_entry[47:39];
    assign source_offset     = source_entry[38:37];
    assign source_int8       = source_entry[36];
    assign source_lines      = (source_int8 ? 2'd2 : 2'd1) + {1'b0, source_offset != 2'd0};
    assign source_upper      = source_line[8:3];
    assign source_upper_next = source_line[8:3] + 6'd1;

    // A line's bank and the low bit of its bank address depend only on the
    // low three bits of the line. The descriptor port arrives late, so the
    // increment of the upper bits runs beside that small logic and a carry
    // picks the result at the end.
    wire [2:0] first_low   [0:2];
    wire       first_carry [0:2];
    wire [1:0] first_bank  [0:2];
    wire       first_half  [0:2];

    genvar line;
    generate
        for (line = 0; line < 3; line = line + 1) begin : g_first_line
            assign {first_carry[line], first_low[line]} = {1'b0, source_line[2:0]} + line;
            assign first_bank[line] = first_low[line][1:0] + first_low[line][2:1];
            assign first_half[line] = (first_low[line][0] & first_low[line][1]) | (first_low[line][0] & first_low[line][2]) | (first_low[line][1] & first_low[line][2]);
        end
    endgenerate

    // Three consecutive lines sit in three different banks.
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_first_bank
            wire hit0;
            wire hit1;
            wire hit2;
            wire carry;
            wire half;

            assign hit0 = (first_bank[0] == bank);
            assign hit1 = (first_bank[1] == bank) & (source_lines >= 2'd2);
            assign hit2 = (first_bank[2] == bank) & (source_lines == 2'd3);

            assign carry = hit0 ? first_carry[0] : (hit1 ? first_carry[1] : first_carry[2]);
            assign half  = hit0 ? first_half[0] : (hit1 ? first_half[1] : first_half[2]);

            assign source_mask[bank]           = hit0 | hit1 | hit2;
            assign source_address[8*bank +: 8] = {source_tile, carry ? source_upper_next : source_upper, half};
        end
    endgenerate

    wire head_clock;

    dql_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
    );

    always @(posedge head_clock) begin
        head_entry         <= source_entry;
        head_first_lines   <= source_lines;
        head_first_mask    <= source_mask;
        head_first_address <= source_address;
        head_first_single  <= (source_entry[34:26] == 9'd0) & (source_entry[25:17] == 9'd0);
    end

    wire head_transpose;

    assign head_transpose    = head_entry[49];
    assign head_tile         = head_entry[48];
    assign head_line         = head_entry[47:39];
    assign head_offset       = head_entry[38:37];
    assign head_format       = head_entry[36:35];
    assign head_width        = head_entry[34:26];
    assign head_groups       = head_entry[25:17];
    assign head_scale_base   = head_entry[16:8];
    assign head_tag          = head_entry[7:0];
    assign head_single       = head_first_single;
    assign head_lines        = head_first_lines;
    assign head_bank_mask    = head_first_mask;
    assign head_bank_address = head_first_address;

    // ORDER FIFO
    // One entry per dispatched descriptor, 1 for the corner-turn, head in
    // entry 0. The head names the current engine; with the FIFO empty the
    // untransposed engine counts as current, which only gives it priority
    // at the banks. A shift register keeps the next current engine two
    // gates from flops, because both engines' bank requests depend on it.
    reg  [15:0] order_valid;            // thermometer
    reg  [15:0] order;
    (* keep *) reg current_cturn;

    wire        push;
    wire        pop;
    wire [15:0] valid_after_pop;
    wire [15:0] order_after_pop;
    wire [15:0] push_slot;
    wire        current_early;
    wire        current_cturn_next;
    wire        order_full;
    wire [15:0] order_valid_next;

    assign order_full = order_valid[15];

    assign unpack_row_take = advance & !current_cturn & unpack_row_valid;
    assign cturn_row_take  = advance & current_cturn & cturn_row_valid;

    assign push = unpack_desc_take | cturn_desc_take;
    assign pop  = (unpack_row_take & unpack_row_last) | (cturn_row_take & cturn_row_last);

    assign valid_after_pop = pop ? {1'b0, order_valid[15:1]} : order_valid;
    assign order_after_pop = pop ? {1'b0, order[15:1]} : order;
    assign push_slot       = {16{push}} & ~valid_after_pop & {valid_after_pop[14:0], 1'b1};

    // The untransposed engine looks at the next current engine only when
    // its staged row can be valid then. That row's descriptor is already in
    // the FIFO, so the early value, which ignores this cycle's push, is
    // exact where it is used and keeps the take off the engine's read loop.
    assign current_early      = pop ? (order_valid[1] & order[1]) : current_cturn;
    assign current_cturn_next = pop ? (order_valid[1] ? order[1] : cturn_desc_take) :
                                      (order_valid[0] ? current_cturn : cturn_desc_take);

    assign order_valid_next = valid_after_pop | push_slot;

    always @(posedge clk) begin
        if (reset) begin
            order_valid <= 16'd0;
        end else begin
            order_valid <= order_valid_next;
        end
    end

    // Kept apart from the merge selects below, which hold the same value.
    (* keep *)
    always @(posedge clk) begin
        if (reset) begin
            current_cturn <= 1'b0;
        end else begin
            current_cturn <= current_cturn_next;
        end
    end

    always @(posedge clk) begin
        order <= (order_after_pop & ~push_slot) | ({16{cturn_desc_take}} & push_slot);
    end

    // Every lane group's merge multiplexer has its own copy of the current
    // engine, so their fanout stays off the bank request paths and each copy
    // can sit by its lanes.
    genvar copy;
    generate
        for (copy = 0; copy < MERGE_COPIES; copy = copy + 1) begin : g_merge_select
            (* keep *) reg merge_select;

            (* keep *)
            always @(posedge clk) begin
                if (reset) begin
                    merge_select <= 1'b0;
                end else begin
                    merge_select <= current_cturn_next;
                end
            end

            assign merge_cturn[copy] = merge_select;
        end
    endgenerate

    assign unpack_current      = !current_cturn;
    assign unpack_current_next = !current_early;
    assign cturn_current       = current_cturn;
    assign cturn_current_next  = current_cturn_next;

    // DISPATCH
    // Whether the head may go to an engine, apart from the fill interlock,
    // is registered from its next value, so the engines' take logic starts
    // at flops. Only the interlock's flags come through logic.
    reg  unpack_open;
    reg  cturn_open;
    wire transpose_next;
    wire open_next;

    assign transpose_next = head_load ? source_entry[49] : head_transpose;
    assign open_next      = head_valid_next & !order_valid_next[15];

    always @(posedge clk) begin
        if (reset) begin
            unpack_open <= 1'b0;
            cturn_open  <= 1'b0;
        end else begin
            unpack_open <= open_next & !transpose_next;
            cturn_open  <= open_next & transpose_next;
        end
    end

    assign unpack_desc_valid = unpack_open & !head_waiting;
    assign cturn_desc_valid  = cturn_open & !head_waiting;

    // BANK ARBITRATION
    // The current engine gets all it asks for. The other engine gets what
    // is left, the untransposed engine all or nothing and the corner-turn
    // bank by bank. A fill write takes a bank that neither engine asks for,
    // so a refused untransposed request leaves its banks idle for a cycle.
    // In return the address selects never wait for the all-or-nothing
    // grant, which arrives last, and only the chip enables do.
    wire [1:0] unpack_scale_bank;
    wire [1:0] cturn_scale_bank;
    wire [1:0] fill_scale_bank;
    wire       unpack_conflict;
    wire [3:0] unpack_bank_won;
    wire [1:0] unpack_scale_won;
    wire [1:0] cturn_scale_won;

    assign unpack_scale_bank = {2{unpack_scale_request}} & {unpack_scale_tile, !unpack_scale_tile};
    assign cturn_scale_bank  = {2{cturn_scale_request}} & {cturn_scale_tile, !cturn_scale_tile};
    assign fill_scale_bank   = {2{fill_scale_request}} & {fill_scale_tile, !fill_scale_tile};

    assign unpack_conflict = ((unpack_bank_request & cturn_bank_request) != 4'd0) | ((unpack_scale_bank & cturn_scale_bank) != 2'd0);
    assign unpack_grant    = !current_cturn | !unpack_conflict;

    assign cturn_bank_grant   = current_cturn ? cturn_bank_request : (cturn_bank_request & ~unpack_bank_request);
    assign fill_bank_grant    = fill_bank_request & ~unpack_bank_request & ~cturn_bank_request;
    assign unpack_bank_won    = unpack_bank_request & {4{unpack_grant}};
    assign bank_enable        = unpack_bank_won | cturn_bank_grant | fill_bank_grant;
    assign unpack_bank_select = unpack_bank_request & ~({4{current_cturn}} & cturn_bank_request);
    assign cturn_bank_select  = cturn_bank_request;

    assign cturn_scale_won     = current_cturn ? cturn_scale_bank : (cturn_scale_bank & ~unpack_scale_bank);
    assign cturn_scale_grant   = (cturn_scale_won != 2'd0);
    assign fill_scale_write    = fill_scale_bank & ~unpack_scale_bank & ~cturn_scale_bank;
    assign fill_scale_grant    = (fill_scale_write != 2'd0);
    assign unpack_scale_won    = unpack_scale_bank & {2{unpack_grant}};
    assign scale_enable        = unpack_scale_won | cturn_scale_won | fill_scale_write;
    assign unpack_scale_select = unpack_scale_bank & ~({2{current_cturn}} & cturn_scale_bank);
    assign cturn_scale_select  = cturn_scale_bank;

    // CHECKS
    // No bank goes to two requesters, and the address multiplexer follows
    // the requester that won. The head is held while the fill still holds
    // a beat that it counts.
    wire head_holds;

    assign head_holds = (head_fresh != 2'd0) ? fill_pending[head_tile] : ((head_code_wait != 3'd0) | (head_scale_wait != 2'd0));

    always @(posedge clk) begin
        if (!reset) begin
            assert ((unpack_bank_won & cturn_bank_grant) == 4'd0);
            assert (((unpack_bank_won | cturn_bank_grant) & fill_bank_grant) == 4'd0);
            assert ((unpack_scale_won & cturn_scale_won) == 2'd0);
            assert (((unpack_scale_won | cturn_scale_won) & fill_scale_write) == 2'd0);
            assert ((unpack_bank_won & ~unpack_bank_select) == 4'd0);
            assert ((cturn_bank_grant & unpack_bank_select) == 4'd0);
            assert ((unpack_scale_won & ~unpack_scale_select) == 2'd0);
            assert ((cturn_scale_won & unpack_scale_select) == 2'd0);
            assert (!(unpack_desc_take && cturn_desc_take));
            assert (!push || !order_full);
            assert (current_cturn == (order_valid[0] & order[0]));
            assert (merge_cturn == {MERGE_COPIES{current_cturn}});
            assert (unpack_desc_valid == (head_valid & !head_holds & !order_full & !head_transpose));
            assert (cturn_desc_valid == (head_valid & !head_holds & !order_full & head_transpose));
        end
    end

    // A descriptor waits for no more writes than the fill holds of its tile,
    // and the head's flag follows its counts.
    always @(posedge clk) begin
        if (!reset) begin
            assert ((head_fresh == 2'd0) || (head_fresh == {head_tile, !head_tile}));
            assert (head_waits == ((head_code_wait != 3'd0) | (head_scale_wait != 2'd0)));
            if (head_valid) begin
                assert (head_code_wait <= fill_code_wait[3*head_tile +: 3]);
                assert (head_scale_wait <= fill_scale_wait[2*head_tile +: 2]);
            end
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_queue_check
            localparam [1:0] SLOT = slot;

            wire [1:0] distance;
            wire       tile;

            assign distance = SLOT + ((queue_read <= SLOT) ? 2'd0 : 2'd3) - queue_read;
            assign tile     = queue_entry[ENTRY_BITS*slot + 48];

            always @(posedge clk) begin
                if (!reset && (distance < queue_count) && !queue_fresh[slot]) begin
                    assert (queue_code_wait[3*slot +: 3] <= fill_code_wait[3*tile +: 3]);
                    assert (queue_scale_wait[2*slot +: 2] <= fill_scale_wait[2*tile +: 2]);
                end
            end
        end
    endgenerate

endmodule
