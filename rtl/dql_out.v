// Operand skid buffer and the pipeline advance decided one cycle ahead.
module dql_out (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         row_valid,
    input  wire [511:0] row_data,
    input  wire [7:0]   row_tag,
    input  wire         row_last,
    output wire         advance,
    output wire         advance_next,
    output wire         op_valid,
    input  wire         op_ready,
    output wire [511:0] op_data,
    output wire [7:0]   op_tag,
    output wire         op_last,
    output wire         row_taken,
    output wire         row_stalled
);

    localparam WIDTH = 521;         // last, tag, data

    // SKID CONTROL
    // The head entry drives the port. The two entries behind it are a circular buffer (slots 0 and 1), so
    // the head has the only data multiplexer and its selects come from registers, never from op_ready.
    reg        head_valid;
    reg  [1:0] buffer_count;
    reg        read_pointer;        // older buffer slot
    wire       pop;
    wire       push;
    wire       head_from_buffer;
    wire       head_from_row;
    wire       buffer_write;
    wire       write_pointer;
    wire       head_valid_next;
    wire [1:0] buffer_count_next;
    wire [1:0] occupancy_next;

    assign pop  = head_valid & op_ready;
    assign push = row_valid;

    assign head_from_buffer = pop & (buffer_count != 2'd0);
    assign head_from_row    = push & (!head_valid | (pop & (buffer_count == 2'd0)));
    assign buffer_write     = push & !head_from_row;
    assign write_pointer    = read_pointer ^ (buffer_count == 2'd1);

    assign head_valid_next   = head_from_buffer | head_from_row | (head_valid & !pop);
    assign buffer_count_next = buffer_count + {1'b0, buffer_write} - {1'b0, head_from_buffer};
    assign occupancy_next    = buffer_count_next + {1'b0, head_valid_next};

    // ADVANCE
    // The pipeline may move in the cycle after next only if the skid can still take a row then, even with no pop.
    reg advance_reg;
    reg advance_next_reg;

    always @(posedge clk) begin
        if (reset) begin
            head_valid       <= 1'b0;
            buffer_count     <= 2'd0;
            read_pointer     <= 1'b0;
            advance_reg      <= 1'b0;
            advance_next_reg <= 1'b0;
        end else begin
            head_valid       <= head_valid_next;
            buffer_count     <= buffer_count_next;
            read_pointer     <= read_pointer ^ head_from_buffer;
            advance_reg      <= advance_next_reg;
            advance_next_reg <= advance_next_reg ? (occupancy_next <= 2'd1) : (occupancy_next <= 2'd2);
        end
    end

    assign advance      = advance_reg;
    assign advance_next = advance_next_reg;

    // SKID ENTRIES
    wire [2:0]       entry_load;
    wire [2:0]       entry_clk;
    wire             take_slot0;
    wire             take_slot1;
    wire             take_row;
    wire [WIDTH-1:0] incoming;
    reg  [WIDTH-1:0] head;
    reg  [WIDTH-1:0] slot0;
    reg  [WIDTH-1:0] slot1;

    assign entry_load[0] = head_from_buffer | head_from_row;
    assign entry_load[1] = buffer_write & !write_pointer;
    assign entry_load[2] = buffer_write & write_pointer;

    genvar index;
    generate
        for (index = 0; index < 3; index = index + 1) begin : g_entry_gate
            dql_clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_load[index]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[index])
            );
        end
    endgenerate

    assign incoming   = {row_last, row_tag, row_data};
    assign take_row   = (buffer_count == 2'd0);
    assign take_slot0 = !take_row & !read_pointer;
    assign take_slot1 = !take_row & read_pointer;

    always @(posedge entry_clk[0]) begin
        head <= ({WIDTH{take_row}} & incoming) | ({WIDTH{take_slot0}} & slot0) | ({WIDTH{take_slot1}} & slot1);
    end

    always @(posedge entry_clk[1]) begin
        slot0 <= incoming;
    end

    always @(posedge entry_clk[2]) begin
        slot1 <= incoming;
    end

    // OPERAND PORT
    assign op_valid    = head_valid & !reset;
    assign op_data     = head[511:0];
    assign op_tag      = head[519:512];
    assign op_last     = head[520] & op_valid;
    assign row_taken   = op_valid & op_ready;
    assign row_stalled = op_valid & !op_ready;

endmodule
