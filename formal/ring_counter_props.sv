// Interval-counter properties of the ring, bound into dql_ring.
module ring_counter_props (
    input wire        clk,
    input wire        core_reset,
    input wire        snap_take,
    input wire        taken_reg,
    input wire        stalled_reg,
    input wire [2:0]  core_mode,
    input wire [31:0] rows_count,
    input wire [31:0] stalls_count
);

    localparam [31:0] COUNT_MAX = 32'hFFFF_FFFF;

    wire row_event   = taken_reg && core_mode[2];
    wire stall_event = stalled_reg && core_mode[2];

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

    // PROPERTIES
    // Checked at every solver step, not only at clk edges. Neither the counters nor the copies above
    // move between edges, so each property is an invariant and the induction closes at one step.
    always @(*) begin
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
    end

    // REACHABILITY OF THE CASES
    always @(*) begin
        rows_saturated:     cover (counting && past_rows == COUNT_MAX && past_row_event);
        rows_restart_event: cover (past_valid && !past_reset && past_snap && past_rows > 32'd1 && past_row_event);
        rows_restart_idle:  cover (past_valid && !past_reset && past_snap && past_rows != 32'd0 && !past_row_event);
        rows_reset_at_max:  cover (past_valid && past_reset && past_rows == COUNT_MAX && past_row_event);

        stalls_saturated:     cover (counting && past_stalls == COUNT_MAX && past_stall_event);
        stalls_restart_event: cover (past_valid && !past_reset && past_snap && past_stalls > 32'd1 && past_stall_event);
        stalls_restart_idle:  cover (past_valid && !past_reset && past_snap && past_stalls != 32'd0 && !past_stall_event);
        stalls_reset_at_max:  cover (past_valid && past_reset && past_stalls == COUNT_MAX && past_stall_event);
    end

endmodule

bind dql_ring ring_counter_props u_counter_props (
    .clk          (clk),
    .core_reset   (core_reset),
    .snap_take    (snap_take),
    .taken_reg    (taken_reg),
    .stalled_reg  (stalled_reg),
    .core_mode    (core_mode),
    .rows_count   (rows_count),
    .stalls_count (stalls_count)
);
