// Fill path: input register, code write buffer and scale-beat packer.
module dql_fill (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // fill port
    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire [127:0] fill_data,
    input  wire [9:0]   fill_addr,
    input  wire         fill_scale,

    // ring configuration
    input  wire         config_landed,
    input  wire         fill_enable,
    input  wire [2:0]   fill_credit,

    // interlock
    output wire [1:0]   pending,            // a stage holds data of the tile
    output wire [5:0]   code_wait,          // per tile, code writes up to its last held beat
    output wire [3:0]   scale_wait,         // per tile, scale beat writes up to its last held beat
    output wire         code_written,
    output wire         scale_written,

    // code bank writes
    output wire [3:0]   bank_request,
    output wire [7:0]   bank_address,
    output wire [127:0] bank_write_data,
    input  wire [3:0]   bank_grant,

    // scale bank writes
    output wire         scale_request,
    output wire         scale_tile,
    output wire [7:0]   scale_address,
    output wire [31:0]  scale_write_data,
    input  wire         scale_grant
);

    // INPUT REGISTER
    reg          input_valid;
    reg  [127:0] input_data;
    reg  [9:0]   input_addr;
    reg          input_scale;
    reg          room;

    wire         accept;
    wire         input_clock;
    wire         input_to_buffer;
    wire         input_to_packer;
    wire         input_leaves;

    assign fill_ready = !reset & config_landed & fill_enable & room;
    assign accept     = fill_valid & fill_ready;

    dql_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (input_clock)
    );

    always @(posedge input_clock) begin
        input_data  <= fill_data;
        input_addr  <= fill_addr;
        input_scale <= fill_scale;
    end

    // WRITE BUFFER
    wire [511:0] buffer_data;
    wire [31:0]  buffer_address;
    wire [7:0]   buffer_bank;
    wire [3:0]   buffer_tile;
    reg  [3:0]   buffer_valid;
    reg  [1:0]   buffer_read;
    reg  [1:0]   buffer_write;

    wire [1:0]   input_bank;
    wire [7:0]   input_line_address;
    wire [1:0]   head_bank;
    wire         buffer_pop;
    wire [2:0]   buffer_count;

    dql_line_map u_input_map (
        .line    (input_addr),
        .bank    (input_bank),
        .address (input_line_address)
    );

    assign input_to_buffer = input_valid & !input_scale;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_buffer
            wire entry_clock;

            dql_clock_gate u_gate (
                .clk         (clk),
                .enable      (input_to_buffer & (buffer_write == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            reg [127:0] data;
            reg [7:0]   address;
            reg [1:0]   bank;
            reg         tile;

            always @(posedge entry_clock) begin
                data    <= input_data;
                address <= input_line_address;
                bank    <= input_bank;
                tile    <= input_addr[9];
            end

            assign buffer_data[128*entry +: 128] = data;
            assign buffer_address[8*entry +: 8]  = address;
            assign buffer_bank[2*entry +: 2]     = bank;
            assign buffer_tile[entry]            = tile;
        end
    endgenerate

    assign head_bank    = buffer_bank[2*buffer_read +: 2];
    assign buffer_pop   = (bank_grant != 4'd0);

    // HEAD REQUEST
    // The head entry's bank request and line address are registers, loaded
    // from the entry that heads the buffer after the edge, so the chip
    // enables, the write gate and the address pins start from flops and not
    // from the read pointer's multiplexers.
    reg  [3:0]   head_request;
    reg  [7:0]   head_address;

    wire [1:0]   read_next;
    wire [3:0]   valid_next;
    wire         head_written;
    wire [1:0]   head_bank_next;

    assign read_next      = buffer_pop ? (buffer_read + 2'd1) : buffer_read;
    assign valid_next     = (buffer_valid | ({3'd0, input_to_buffer} << buffer_write)) & ~({3'd0, buffer_pop} << buffer_read);
    assign head_written   = input_to_buffer & (buffer_write == read_next);
    assign head_bank_next = head_written ? input_bank : buffer_bank[2*read_next +: 2];

    always @(posedge clk) begin
        if (reset) begin
            head_request <= 4'd0;
        end else begin
            head_request <= {4{valid_next[read_next]}} & (4'd1 << head_bank_next);
        end
    end

    always @(posedge clk) begin
        head_address <= head_written ? input_line_address : buffer_address[8*read_next +: 8];
    end

    assign bank_request = head_request;
    assign bank_address = head_address;

    // WRITE DATA
    // The head entry's data is copied into a register of its own, so that
    // the 512 data pins of the banks hang on flops and not on the read
    // pointer's multiplexer. The copy loads the entry behind the head on a
    // pop, or the beat that goes into an empty head slot. That entry is
    // either held or written now, which is known early, so the late grant
    // only enables the clock.
    reg  [127:0] write_data;

    wire [1:0]   read_after_pop;
    wire         write_behind;
    wire         write_load;
    wire         write_clock;

    assign read_after_pop = buffer_read + 2'd1;
    assign write_behind   = input_to_buffer & ((buffer_write == buffer_read) | (buffer_write == read_after_pop));
    assign write_load     = buffer_pop | (input_to_buffer & (buffer_write == buffer_read));

    dql_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_load),
        .test_enable (scan_en),
        .gated_clk   (write_clock)
    );

    always @(posedge write_clock) begin
        write_data <= write_behind ? input_data : buffer_data[128*read_after_pop +: 128];
    end

    assign bank_write_data = write_data;

    assign buffer_count = {2'd0, buffer_valid[0]} + {2'd0, buffer_valid[1]} + {2'd0, buffer_valid[2]} + {2'd0, buffer_valid[3]};

    always @(posedge clk) begin
        if (reset) begin
            buffer_valid <= 4'd0;
            buffer_read  <= 2'd0;
            buffer_write <= 2'd0;
        end else begin
            if (input_to_buffer) begin
                buffer_write <= buffer_write + 2'd1;
            end
            if (buffer_pop) begin
                buffer_read <= buffer_read + 2'd1;
            end
            buffer_valid <= valid_next;
        end
    end

    // SCALE PACKER
    // A beat of eight scales is written as four words, two scales a word,
    // and stays pending until its fourth word is written.
    reg          packer_valid;
    reg  [127:0] packer_data;
    reg          packer_tile;
    reg  [5:0]   packer_beat;
    reg  [1:0]   packer_word;

    wire         packer_done;
    wire         packer_free;
    wire         packer_clock;

    assign packer_done     = packer_valid & scale_grant & (packer_word == 2'd3);
    assign packer_free     = !packer_valid | packer_done;
    assign input_to_packer = input_valid & input_scale & packer_free;
    assign input_leaves    = input_to_buffer | input_to_packer;

    dql_clock_gate u_packer_gate (
        .clk         (clk),
        .enable      (input_to_packer),
        .test_enable (scan_en),
        .gated_clk   (packer_clock)
    );

    always @(posedge packer_clock) begin
        packer_data <= input_data;
        packer_tile <= input_addr[9];
        packer_beat <= input_addr[5:0];
    end

    always @(posedge clk) begin
        if (reset) begin
            packer_valid <= 1'b0;
            packer_word  <= 2'd0;
        end else begin
            packer_valid <= input_to_packer | (packer_valid & !packer_done);
            if (input_to_packer) begin
                packer_word <= 2'd0;
            end else if (packer_valid && scale_grant) begin
                packer_word <= packer_word + 2'd1;
            end
        end
    end

    assign scale_request    = packer_valid;
    assign scale_tile       = packer_tile;
    assign scale_address    = {packer_beat, packer_word};
    assign scale_write_data = packer_data[32*packer_word +: 32];

    // CREDIT AND INTERLOCK
    // Both are registered. The port's valid and the bank grants arrive late,
    // so each next value is worked out for every outcome and they only pick
    // one. Beats held after this edge are the beats held now, plus the one
    // taken, less the ones written.
    wire [2:0] held;
    wire [2:0] held_taken;
    wire [1:0] writes;
    wire [2:0] room_kept;
    wire [2:0] room_taken;
    wire       room_next;
    wire       stuck_written;
    wire       stuck_kept;
    wire       stuck_next;
    wire [1:0] pending_base;
    wire [1:0] pending_packer;
    wire [1:0] pending_head;
    wire [3:0] buffer_rest;
    reg  [1:0] pending_held;

    assign held       = {2'd0, input_valid} + {2'd0, packer_valid} + buffer_count;
    assign held_taken = held + 3'd1;
    assign writes     = {1'b0, buffer_pop} + {1'b0, packer_done};

    assign room_kept[0]  = (held < fill_credit);
    assign room_kept[1]  = (held - 3'd1 < fill_credit);
    assign room_kept[2]  = (held - 3'd2 < fill_credit);
    assign room_taken[0] = (held_taken < fill_credit);
    assign room_taken[1] = (held < fill_credit);
    assign room_taken[2] = (held - 3'd1 < fill_credit);

    // A scale beat that waits for the packer also holds the port, so a taken
    // beat always finds the input register free.
    assign stuck_written = accept & fill_scale & input_valid & input_scale;
    assign stuck_kept    = accept ? (fill_scale & ((input_valid & input_scale) | packer_valid)) : (input_valid & input_scale & packer_valid);
    assign stuck_next    = packer_done ? stuck_written : stuck_kept;
    assign room_next     = (accept ? room_taken[writes] : room_kept[writes]) & !stuck_next;

    assign buffer_rest = buffer_valid & ~(4'd1 << buffer_read);

    assign pending_base[0]   = (accept & !fill_addr[9]) | (input_valid & !input_addr[9]) | ((buffer_rest & ~buffer_tile) != 4'd0);
    assign pending_base[1]   = (accept & fill_addr[9])  | (input_valid & input_addr[9])  | ((buffer_rest & buffer_tile) != 4'd0);
    assign pending_packer[0] = packer_valid & !packer_tile;
    assign pending_packer[1] = packer_valid & packer_tile;
    assign pending_head[0]   = buffer_valid[buffer_read] & !buffer_tile[buffer_read];
    assign pending_head[1]   = buffer_valid[buffer_read] & buffer_tile[buffer_read];

    always @(posedge clk) begin
        if (reset) begin
            input_valid  <= 1'b0;
            room         <= 1'b0;
            pending_held <= 2'd0;
        end else begin
            input_valid  <= accept | (input_valid & !input_leaves);
            room         <= room_next;
            pending_held <= pending_base | (pending_packer & {2{!packer_done}}) | (pending_head & {2{!buffer_pop}});
        end
    end

    assign pending = pending_held;

    // STREAM POSITIONS
    // Code beats are written in order through the write buffer and scale
    // beats in order through the packer, but either stream can overtake the
    // other. Each tile therefore keeps, per stream, the position of its last
    // held beat, counted from that stream's next write. A descriptor takes
    // its tile's positions as they stand after its own edge and waits for
    // that many writes of each stream, so later beats never hold it.
    wire [2:0] code_held;
    wire [1:0] scale_held;

    assign code_held  = buffer_count + {2'd0, input_valid & !input_scale};
    assign scale_held = {1'b0, packer_valid} + {1'b0, input_valid & input_scale};

    genvar tile;
    generate
        for (tile = 0; tile < 2; tile = tile + 1) begin : g_position
            reg  [2:0] code_position;
            reg  [1:0] scale_position;

            wire       code_taken;
            wire       scale_taken;
            wire [2:0] code_lower;
            wire [1:0] scale_lower;
            wire [2:0] code_next;
            wire [1:0] scale_next;

            assign code_taken  = accept & !fill_scale & (fill_addr[9] == tile);
            assign scale_taken = accept & fill_scale & (fill_addr[9] == tile);
            assign code_lower  = code_position - {2'd0, code_position != 3'd0};
            assign scale_lower = scale_position - {1'b0, scale_position != 2'd0};

            assign code_next  = code_taken ? (buffer_pop ? code_held : code_held + 3'd1) :
                                             (buffer_pop ? code_lower : code_position);
            assign scale_next = scale_taken ? (packer_done ? scale_held : scale_held + 2'd1) :
                                              (packer_done ? scale_lower : scale_position);

            always @(posedge clk) begin
                if (reset) begin
                    code_position  <= 3'd0;
                    scale_position <= 2'd0;
                end else begin
                    code_position  <= code_next;
                    scale_position <= scale_next;
                end
            end

            assign code_wait[3*tile +: 3]  = code_position;
            assign scale_wait[2*tile +: 2] = scale_position;
        end
    endgenerate

    assign code_written  = buffer_pop;
    assign scale_written = packer_done;

    // CHECKS
    // Each tile's positions name its last held beat in each stream, counted
    // from the stream's next write.
    function automatic [2:0] last_code(input target);
        reg [2:0] step;
        reg [1:0] index;
        begin
            last_code = 3'd0;
            index     = buffer_read;
            for (step = 3'd1; step <= 3'd4; step = step + 3'd1) begin
                if (step <= buffer_count && buffer_tile[index] == target) begin
                    last_code = step;
                end
                index = index + 2'd1;
            end
            if (input_valid && !input_scale && input_addr[9] == target) begin
                last_code = code_held;
            end
        end
    endfunction

    function automatic [1:0] last_scale(input target);
        begin
            last_scale = 2'd0;
            if (packer_valid && packer_tile == target) begin
                last_scale = 2'd1;
            end
            if (input_valid && input_scale && input_addr[9] == target) begin
                last_scale = scale_held;
            end
        end
    endfunction

    always @(posedge clk) begin
        if (!reset) begin
            assert (!input_to_buffer || (buffer_count != 3'd4));
            assert (!buffer_valid[buffer_read] || (write_data == buffer_data[128*buffer_read +: 128]));
            assert (head_request == ({4{buffer_valid[buffer_read]}} & (4'd1 << head_bank)));
            assert (!buffer_valid[buffer_read] || (head_address == buffer_address[8*buffer_read +: 8]));
            assert (!accept || !input_valid || input_leaves);
            assert (pending[0] == ((input_valid & !input_addr[9]) | ((buffer_valid & ~buffer_tile) != 4'd0) | (packer_valid & !packer_tile)));
            assert (pending[1] == ((input_valid & input_addr[9]) | ((buffer_valid & buffer_tile) != 4'd0) | (packer_valid & packer_tile)));
            assert (code_wait[2:0] == last_code(1'b0));
            assert (code_wait[5:3] == last_code(1'b1));
            assert (scale_wait[1:0] == last_scale(1'b0));
            assert (scale_wait[3:2] == last_scale(1'b1));
            assert (pending[0] == ((code_wait[2:0] != 3'd0) | (scale_wait[1:0] != 2'd0)));
            assert (pending[1] == ((code_wait[5:3] != 3'd0) | (scale_wait[3:2] != 2'd0)));
        end
    end

endmodule
