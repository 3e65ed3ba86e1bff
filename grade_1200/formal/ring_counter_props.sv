// Interval-counter properties of the revision 2.0 ring, bound into dql_ring.
module ring_counter_props (
    input wire        clk,
    input wire        core_reset,
    input wire        snap_take,
    input wire        taken_reg,
    input wire        stalled_reg,
    input wire [2:0]  core_mode,
    input wire [31:0] rows_count,
    input wire [31:0] stalls_count,
    input wire [3:0]  rows_full,
    input wire [3:0]  stalls_full,
    input wire [31:0] snap_hold_rows,
    input wire [31:0] snap_hold_stalls
);

    localparam [31:0] COUNT_MAX = 32'hFFFF_FFFF;

    wire row_event   = taken_reg && core_mode[2];
    wire stall_event = stalled_reg && core_mode[2];

    // A flag per byte, set while the byte is 0xFF
    wire [3:0] rows_bytes_full   = {&rows_count[31:24], &rows_count[23:16], &rows_count[15:8], &rows_count[7:0]};
    wire [3:0] stalls_bytes_full = {&stalls_count[31:24], &stalls_count[23:16], &stalls_count[15:8], &stalls_count[7:0]};

    // STATE BEFORE THE LAST CLK EDGE
    reg        past_valid = 1'b0;
    reg        past_reset;
    reg        past_snap;
    reg        past_row_event;
    reg        past_stall_event;
    reg [31:0] past_rows;
    reg [31:0] past_stalls;

    always @(posedge clk) begin
        past_valid       <= 1'b1;
        past_reset       <= core_reset;
        past_snap        <= snap_take;
        past_row_event   <= row_event;
        past_stall_event <= stall_event;
        past_rows        <= rows_count;
        past_stalls      <= stalls_count;
    end

    wire counting = past_valid && !past_reset && !past_snap;

    // START STATE
    // The counts start free, but the flags must agree with them, as they do after a reset or a restart.
    always @(*) begin
        if (!past_valid) begin
            assume (rows_full == rows_bytes_full);
            assume (stalls_full == stalls_bytes_full);
        end
    end

    // PROPERTIES
    // The counts are what the snapshot copies. Every property is checked at every solver step.
    always @(*) begin
        rows_flags:   assert (rows_full == rows_bytes_full);
        stalls_flags: assert (stalls_full == stalls_bytes_full);

        if (past_valid && past_reset) begin
            rows_reset:   assert (rows_count == 32'd0);
            stalls_reset: assert (stalls_count == 32'd0);
        end

        if (past_valid && !past_reset && past_snap) begin
            rows_restart:   assert (rows_count == {31'd0, past_row_event});
            stalls_restart: assert (stalls_count == {31'd0, past_stall_event});
        end

        if (counting && past_rows == COUNT_MAX) begin
            rows_hold_at_max: assert (rows_count == COUNT_MAX);
        end
        if (counting && past_stalls == COUNT_MAX) begin
            stalls_hold_at_max: assert (stalls_count == COUNT_MAX);
        end

        if (counting && past_rows != COUNT_MAX) begin
            rows_step: assert (rows_count == past_rows + {31'd0, past_row_event});
        end
        if (counting && past_stalls != COUNT_MAX) begin
            stalls_step: assert (stalls_count == past_stalls + {31'd0, past_stall_event});
        end

        if (past_valid && past_snap) begin
            rows_copy:   assert (snap_hold_rows == (past_reset ? 32'd0 : past_rows));
            stalls_copy: assert (snap_hold_stalls == (past_reset ? 32'd0 : past_stalls));
        end
    end

    // REACHABILITY OF THE CASES
    always @(*) begin
        rows_saturated:     cover (counting && past_rows == COUNT_MAX && past_row_event);
        rows_restart_event: cover (past_valid && !past_reset && past_snap && past_rows > 32'd1 && past_row_event);
        rows_restart_idle:  cover (past_valid && !past_reset && past_snap && past_rows != 32'd0 && !past_row_event);
        rows_reset_at_max:  cover (past_valid && past_reset && past_rows == COUNT_MAX && past_row_event);
        rows_carry:         cover (counting && past_rows == 32'h00FF_FFFF && past_row_event);

        stalls_saturated:     cover (counting && past_stalls == COUNT_MAX && past_stall_event);
        stalls_restart_event: cover (past_valid && !past_reset && past_snap && past_stalls > 32'd1 && past_stall_event);
        stalls_restart_idle:  cover (past_valid && !past_reset && past_snap && past_stalls != 32'd0 && !past_stall_event);
        stalls_reset_at_max:  cover (past_valid && past_reset && past_stalls == COUNT_MAX && past_stall_event);
        stalls_carry:         cover (counting && past_stalls == 32'hFFFE_FFFF && past_stall_event);
    end

endmodule

bind dql_ring ring_counter_props u_counter_props (
    .clk              (clk),
    .core_reset       (core_reset),
    .snap_take        (snap_take),
    .taken_reg        (taken_reg),
    .stalled_reg      (stalled_reg),
    .core_mode        (core_mode),
    .rows_count       (rows_count),
    .stalls_count     (stalls_count),
    .rows_full        (rows_full),
    .stalls_full      (stalls_full),
    .snap_hold_rows   (snap_hold_rows),
    .snap_hold_stalls (snap_hold_stalls)
);
