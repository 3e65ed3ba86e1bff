// Corner-turn cells and holding buffer of the transposed engine, with the column read.
module dql_cturn_array (
    input  wire         clk,
    input  wire         scan_en,
    // landing
    input  wire         land_valid,
    input  wire [2:0]   land_row,           // super-row
    input  wire [3:0]   land_lanes,         // banks whose lines land
    input  wire [511:0] bank_data,
    input  wire         copy,               // the holding buffer moves into the cells by columns
    // column read
    input  wire [2:0]   read_column,        // next cycle's read, registered here
    input  wire         read_by_rows,       // next cycle's segment came from the holding buffer
    input  wire         read_int8,
    input  wire [1:0]   read_rotate_even,   // bank of stored row 0 in even super-rows
    input  wire [1:0]   read_rotate_odd,    // bank of stored row 0 in odd super-rows
    input  wire [5:0]   read_lanes,         // lanes at or above this read as 0
    output wire [255:0] column_codes        // lane l in [8l+7:8l]
);

    // Byte lanes of a cell and of a holding entry are indexed by bank, not by stored row, so a
    // landing line needs no crossbar. The column read rotates them back.
    wire [2047:0] cells;                    // cell (i, j) at [256i+32j +: 32]
    wire [2047:0] holding;                  // entry r at [256r +: 256], bank k at [64k +: 64]

    genvar row;
    genvar bank;
    genvar group;
    genvar lane;

    // CELLS AND HOLDING BUFFER
    // A line of super-row i from bank k writes its low half into byte lane k of physical row i
    // and its high half into holding entry i. The copy rewrites every cell, so a row and bank
    // lane needs one clock gate and no hold path. The copy also clocks the holding buffer, which
    // then takes whatever the banks drive. That is harmless, because the copy is the last read
    // of the entries before the next pair lands in them.
    generate
        for (row = 0; row < 8; row = row + 1) begin : gen_row
            localparam [2:0] ROW = row;

            for (bank = 0; bank < 4; bank = bank + 1) begin : gen_bank
                wire       write_enable;
                wire       write_clk;
                reg [63:0] cell_bytes;      // byte j is cell (row, j)
                reg [63:0] entry;
                integer    column;

                assign write_enable = copy || (land_valid && (land_row == ROW) && land_lanes[bank]);

                dql_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (write_enable),
                    .test_enable (scan_en),
                    .gated_clk   (write_clk)
                );

                always @(posedge write_clk) begin
                    for (column = 0; column < 8; column = column + 1) begin
                        if (copy) begin
                            cell_bytes[8*column +: 8] <= holding[256*column + 64*bank + 8*row +: 8];
                        end else begin
                            cell_bytes[8*column +: 8] <= bank_data[128*bank + 8*column +: 8];
                        end
                    end
                end

                always @(posedge write_clk) begin
                    entry <= bank_data[128*bank + 64 +: 64];
                end

                for (group = 0; group < 8; group = group + 1) begin : gen_cell
                    assign cells[256*row + 32*group + 8*bank +: 8] = cell_bytes[8*group +: 8];
                end

                assign holding[256*row + 64*bank +: 64] = entry;
            end
        end
    endgenerate

    // COLUMN READ
    // Group r of the column comes from physical column c, cell (r, c), for a segment from the
    // banks and from physical row c, cell (c, r), for one from the holding buffer. Each group
    // has its own kept register of the decoded selects, so that no select drives more than one
    // group's 32 bits.
    wire [255:0] picked;                    // byte 4r+k is bank lane k of group r
    wire [255:0] ordered;                   // byte 4r+m is stored row m of super-row r

    generate
        for (group = 0; group < 8; group = group + 1) begin : gen_group
            (* keep *) reg [7:0] select_column;   // cell (r, c) for read column c
            (* keep *) reg [7:0] select_row;      // cell (c, r) for read column c
            reg [31:0] group_bits;
            integer    column;

            (* keep *)
            always @(posedge clk) begin
                select_column <= {8{!read_by_rows}} & (8'd1 << read_column);
                select_row    <= {8{read_by_rows}} & (8'd1 << read_column);
            end

            always @(*) begin
                group_bits = 32'd0;
                for (column = 0; column < 8; column = column + 1) begin
                    group_bits = group_bits |
                                 ({32{select_column[column]}} & cells[256*group + 32*column +: 32]) |
                                 ({32{select_row[column]}} & cells[256*column + 32*group +: 32]);
                end
            end

            assign picked[32*group +: 32] = group_bits;
        end
    endgenerate

    // BANK TO STORED ROW
    wire [3:0] rotate_even;                 // one-hot bank of stored row 0
    wire [3:0] rotate_odd;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : gen_rotate
            localparam [1:0] BANK = bank;

            assign rotate_even[bank] = (read_rotate_even == BANK);
            assign rotate_odd[bank]  = (read_rotate_odd == BANK);
        end
    endgenerate

    // Stored row m of a super-row sits in bank (rotate - m), so it is the bank one-hot shifted
    // down by m.
    generate
        for (group = 0; group < 8; group = group + 1) begin : gen_unrotate
            wire [3:0] rotate;

            assign rotate = (group % 2 == 1) ? rotate_odd : rotate_even;

            for (lane = 0; lane < 4; lane = lane + 1) begin : gen_stored
                reg [7:0] stored_byte;
                integer   source;

                always @(*) begin
                    stored_byte = 8'd0;
                    for (source = 0; source < 4; source = source + 1) begin
                        stored_byte = stored_byte |
                                      ({8{rotate[(source + lane) % 4]}} & picked[32*group + 8*source +: 8]);
                    end
                end

                assign ordered[32*group + 8*lane +: 8] = stored_byte;
            end
        end
    endgenerate

    // LANE ORDER AND ZEROING
    // INT8 super-row r holds lanes 4r+m; INT4 and FP4 super-row r holds lanes 8(r/2)+(r%2)+2m.
    generate
        for (lane = 0; lane < 32; lane = lane + 1) begin : gen_lane
            localparam [5:0] LANE        = lane;
            localparam       SOURCE_INT8 = lane;
            localparam       SOURCE_INT4 = 4 * (2 * (lane / 8) + (lane % 2)) + ((lane / 2) % 4);

            wire lane_valid;
            wire take_int8;
            wire take_int4;

            assign lane_valid = (LANE < read_lanes);
            assign take_int8  = lane_valid && read_int8;
            assign take_int4  = lane_valid && !read_int8;

            assign column_codes[8*lane +: 8] = ({8{take_int8}} & ordered[8*SOURCE_INT8 +: 8]) |
                                               ({8{take_int4}} & ordered[8*SOURCE_INT4 +: 8]);
        end
    endgenerate

endmodule
