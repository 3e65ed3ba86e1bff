// Register ring node, its registers and the crossings to and from the core clock.
module dql_ring (
    input  wire       ring_clk,
    input  wire       ring_reset,
    input  wire       ring_in_valid,
    input  wire [7:0] ring_in_data,
    output wire       ring_out_valid,
    output wire [7:0] ring_out_data,
    input  wire       clk,
    input  wire       core_reset,
    input  wire       scan_en,
    input  wire       row_taken,
    input  wire       row_stalled,
    output wire       config_landed,
    output wire       desc_enable,
    output wire       fill_enable,
    output wire [2:0] desc_credit,
    output wire [2:0] fill_credit
);

    localparam [1:0] PHASE_HOP  = 2'd0;
    localparam [1:0] PHASE_CMD  = 2'd1;
    localparam [1:0] PHASE_DATA = 2'd2;

    localparam [4:0] ADDRESS_ID     = 5'h00;
    localparam [4:0] ADDRESS_MODE   = 5'h01;
    localparam [4:0] ADDRESS_CREDIT = 5'h02;
    localparam [4:0] ADDRESS_SNAP   = 5'h03;

    localparam [8:0] CONFIG_RESET = {3'b111, 3'd4, 3'd4};     // MODE 0x07, CREDIT 0x0F

    // PACKET PARSING
    reg  [1:0] phase;
    reg        hop_zero;
    reg        serve;
    reg        serve_write;
    reg  [4:0] serve_address;
    wire       byte_hop;
    wire       byte_cmd;
    wire       byte_data;
    wire       serve_now;
    wire       write_strobe;

    assign byte_hop     = ring_in_valid && (phase == PHASE_HOP);
    assign byte_cmd     = ring_in_valid && (phase == PHASE_CMD);
    assign byte_data    = ring_in_valid && (phase == PHASE_DATA);
    assign serve_now    = hop_zero && !ring_in_data[6];
    assign write_strobe = byte_data && serve && serve_write;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            phase         <= PHASE_HOP;
            hop_zero      <= 1'b0;
            serve         <= 1'b0;
            serve_write   <= 1'b0;
            serve_address <= 5'd0;
        end else begin
            if (byte_hop) begin
                phase    <= PHASE_CMD;
                hop_zero <= (ring_in_data == 8'd0);
            end
            if (byte_cmd) begin
                phase         <= PHASE_DATA;
                serve         <= serve_now;
                serve_write   <= ring_in_data[7];
                serve_address <= ring_in_data[4:0];
            end
            if (byte_data) begin
                phase <= PHASE_HOP;
            end
        end
    end

    // REGISTERS
    reg  [2:0]  mode;
    reg  [3:0]  credit;
    reg  [31:0] ring_rows;
    reg  [31:0] ring_stalls;
    wire        snap_in_flight;
    reg  [7:0]  read_value;
    wire        write_mode;
    wire        write_credit;
    wire        write_snap;

    assign write_mode   = write_strobe && (serve_address == ADDRESS_MODE);
    assign write_credit = write_strobe && (serve_address == ADDRESS_CREDIT);
    assign write_snap   = write_strobe && (serve_address == ADDRESS_SNAP);

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            mode   <= 3'b111;
            credit <= 4'hF;
        end else begin
            if (write_mode) begin
                mode <= ring_in_data[2:0];
            end
            if (write_credit) begin
                credit <= ring_in_data[3:0];
            end
        end
    end

    always @(*) begin
        case (serve_address)
            ADDRESS_ID:     read_value = 8'hD2;
            ADDRESS_MODE:   read_value = {5'd0, mode};
            ADDRESS_CREDIT: read_value = {4'd0, credit};
            ADDRESS_SNAP:   read_value = {7'd0, snap_in_flight};
            5'h04:          read_value = ring_rows[7:0];
            5'h05:          read_value = ring_rows[15:8];
            5'h06:          read_value = ring_rows[23:16];
            5'h07:          read_value = ring_rows[31:24];
            5'h08:          read_value = ring_stalls[7:0];
            5'h09:          read_value = ring_stalls[15:8];
            5'h0A:          read_value = ring_stalls[23:16];
            5'h0B:          read_value = ring_stalls[31:24];
            default:        read_value = 8'd0;
        endcase
    end

    // RING OUTPUT
    reg  [7:0] out_byte;
    reg        out_valid;
    reg  [7:0] out_data;

    always @(*) begin
        if (phase == PHASE_HOP) begin
            out_byte = (ring_in_data == 8'd0) ? 8'd0 : ring_in_data - 8'd1;
        end else if (phase == PHASE_CMD) begin
            out_byte = {ring_in_data[7], ring_in_data[6] | serve_now, ring_in_data[5:0]};
        end else if (serve && !serve_write) begin
            out_byte = read_value;
        end else begin
            out_byte = ring_in_data;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= ring_in_valid;
        end
        out_data <= out_byte;
    end

    assign ring_out_valid = out_valid & !ring_reset;
    assign ring_out_data  = out_data;

    // CONFIGURATION TRANSFER, RING SIDE
    // The held copy changes only while no transfer is in flight, and always with a request toggle.
    // A transfer is forced when the ring reset ends and when the core is seen to leave its reset.
    reg  [8:0] config_hold;         // {mode, fill credit, descriptor credit}
    reg        config_request;
    reg        config_pending;
    reg        core_alive_seen;
    wire       config_ack_sync;
    wire       core_alive_sync;
    wire       config_in_flight;
    wire       config_start;
    wire       core_alive_rise;
    wire [2:0] desc_credit_ring;
    wire [2:0] fill_credit_ring;

    assign config_in_flight = config_request ^ config_ack_sync;
    assign config_start     = config_pending && !config_in_flight;
    assign core_alive_rise  = core_alive_sync && !core_alive_seen;
    assign desc_credit_ring = {1'b0, credit[1:0]} + 3'd1;
    assign fill_credit_ring = {1'b0, credit[3:2]} + 3'd1;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            config_hold     <= CONFIG_RESET;
            config_request  <= 1'b0;
            config_pending  <= 1'b1;
            core_alive_seen <= 1'b1;
        end else begin
            if (config_start) begin
                config_hold    <= {mode, fill_credit_ring, desc_credit_ring};
                config_request <= !config_request;
            end
            config_pending  <= write_mode || write_credit || core_alive_rise || (config_pending && !config_start);
            core_alive_seen <= core_alive_sync;
        end
    end

    // SNAPSHOT, RING SIDE
    // A core reset that starts while a snapshot is in flight must give the counters' value after the reset,
    // yet the core's held copy may already hold the counts from before it. The ring therefore waits
    // SNAP_WAIT cycles after the acknowledge arrives, long enough for a reset that started before the
    // acknowledge to pass the core-alive synchronizer, and then takes zero if the core was seen in reset.
    localparam [1:0] SNAP_WAIT = 2'd3;

    reg       snap_request;
    reg       snap_ack_seen;
    reg [1:0] snap_wait;        // ring cycles since the acknowledge arrived
    reg       snap_core_reset;  // the core was seen in reset during this snapshot
    wire      snap_ack_sync;
    wire      snap_arrived;
    wire      snap_copy;
    wire      snap_zero;
    wire      snap_copy_clk;

    assign snap_in_flight = snap_request ^ snap_ack_seen;
    assign snap_arrived   = snap_ack_sync ^ snap_ack_seen;
    assign snap_copy      = snap_arrived && (snap_wait == SNAP_WAIT);
    assign snap_zero      = snap_core_reset || !core_alive_sync;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            // A running core would take a request toggled back to 0 as a snapshot and restart its
            // counters, so the reset keeps the toggle and drops only a request still in flight.
            snap_request    <= snap_request & core_alive_sync;
            snap_ack_seen   <= snap_request & core_alive_sync;
            snap_wait       <= 2'd0;
            snap_core_reset <= 1'b0;
        end else begin
            if (write_snap && !snap_in_flight) begin
                snap_request    <= !snap_request;
                snap_core_reset <= !core_alive_sync;
            end else if (snap_in_flight && !core_alive_sync) begin
                snap_core_reset <= 1'b1;
            end
            if (snap_copy) begin
                snap_ack_seen <= snap_ack_sync;
                snap_wait     <= 2'd0;
            end else if (snap_arrived) begin
                snap_wait <= snap_wait + 2'd1;
            end
        end
    end

    dql_clock_gate u_snap_copy_gate (
        .clk         (ring_clk),
        .enable      (snap_copy | ring_reset),
        .test_enable (scan_en),
        .gated_clk   (snap_copy_clk)
    );

    // ROWS and STALLS take the core's held snapshot only once its acknowledge has passed the synchronizer,
    // so the held value has been stable for at least one ring period.
    reg [31:0] snap_hold_rows;
    reg [31:0] snap_hold_stalls;

    always @(posedge snap_copy_clk) begin
        if (ring_reset || snap_zero) begin
            ring_rows   <= 32'd0;
            ring_stalls <= 32'd0;
        end else begin
            ring_rows   <= snap_hold_rows;
            ring_stalls <= snap_hold_stalls;
        end
    end

    // CROSSINGS INTO THE RING DOMAIN
    wire config_ack;
    wire snap_ack;
    reg  core_alive;

    dql_sync u_config_ack_sync (
        .clk      (ring_clk),
        .data_in  (config_ack),
        .data_out (config_ack_sync)
    );

    dql_sync u_snap_ack_sync (
        .clk      (ring_clk),
        .data_in  (snap_ack),
        .data_out (snap_ack_sync)
    );

    dql_sync u_core_alive_sync (
        .clk      (ring_clk),
        .data_in  (core_alive),
        .data_out (core_alive_sync)
    );

    // CROSSINGS INTO THE CORE DOMAIN
    wire config_request_sync;
    wire snap_request_sync;

    dql_sync u_config_request_sync (
        .clk      (clk),
        .data_in  (config_request),
        .data_out (config_request_sync)
    );

    dql_sync u_snap_request_sync (
        .clk      (clk),
        .data_in  (snap_request),
        .data_out (snap_request_sync)
    );

    // CONFIGURATION TRANSFER, CORE SIDE
    // The acknowledge follows the request with no reset, so a core reset starts no transfer of its own.
    // A copy that arrives during a core reset is dropped, and the forced transfer after it supplies the values.
    reg       config_ack_reg;
    reg [2:0] core_mode;
    reg [2:0] core_credit_desc;
    reg [2:0] core_credit_fill;
    reg       config_landed_reg;
    wire      config_take;

    assign config_take = config_request_sync ^ config_ack_reg;

    always @(posedge clk) begin
        config_ack_reg <= config_request_sync;
    end

    always @(posedge clk) begin
        core_alive <= !core_reset;
    end

    always @(posedge clk) begin
        if (core_reset) begin
            core_mode         <= 3'b000;
            core_credit_desc  <= 3'd1;
            core_credit_fill  <= 3'd1;
            config_landed_reg <= 1'b0;
        end else if (config_take) begin
            core_mode         <= config_hold[8:6];
            core_credit_fill  <= config_hold[5:3];
            core_credit_desc  <= config_hold[2:0];
            config_landed_reg <= 1'b1;
        end
    end

    assign config_ack    = config_ack_reg;
    assign config_landed = config_landed_reg;
    assign desc_enable   = core_mode[0];
    assign fill_enable   = core_mode[1];
    assign desc_credit   = core_credit_desc;
    assign fill_credit   = core_credit_fill;

    // SNAPSHOT, CORE SIDE
    // The acknowledge follows the request like the configuration one. A request seen during a core reset
    // is answered with zero, the counters' value after the reset.
    reg  snap_ack_reg;
    wire snap_take;
    wire snap_take_clk;

    assign snap_take = snap_request_sync ^ snap_ack_reg;
    assign snap_ack  = snap_ack_reg;

    always @(posedge clk) begin
        snap_ack_reg <= snap_request_sync;
    end

    // COUNTERS
    // A snapshot restarts both counters from the event of its own edge, so ROWS and STALLS read the
    // counts since the previous snapshot. A counter stops at 0xFFFF_FFFF, and only a restart or a core
    // reset takes it back.
    // Each counter steps as four bytes, each with a registered flag that is set while the byte is 0xFF.
    // A byte steps with the event when the flags of all bytes below it are set. The count is therefore
    // exact at every edge, and the saturation test and the carries use only the flags. A flag must
    // change on the same edge as its byte.
    reg        taken_reg;
    reg        stalled_reg;
    reg [31:0] rows_count;
    reg [31:0] stalls_count;
    reg [3:0]  rows_full;       // byte of rows_count is 0xFF
    reg [3:0]  stalls_full;     // byte of stalls_count is 0xFF
    wire       row_event;
    wire       stall_event;
    wire [3:0] rows_step;       // byte of rows_count steps at this edge
    wire [3:0] stalls_step;     // byte of stalls_count steps at this edge
    integer    part;

    assign row_event   = taken_reg && core_mode[2];
    assign stall_event = stalled_reg && core_mode[2];

    assign rows_step[0] = row_event && !(&rows_full);
    assign rows_step[1] = rows_step[0] && rows_full[0];
    assign rows_step[2] = rows_step[1] && rows_full[1];
    assign rows_step[3] = rows_step[2] && rows_full[2];

    assign stalls_step[0] = stall_event && !(&stalls_full);
    assign stalls_step[1] = stalls_step[0] && stalls_full[0];
    assign stalls_step[2] = stalls_step[1] && stalls_full[1];
    assign stalls_step[3] = stalls_step[2] && stalls_full[2];

    always @(posedge clk) begin
        if (core_reset) begin
            taken_reg    <= 1'b0;
            stalled_reg  <= 1'b0;
            rows_count   <= 32'd0;
            stalls_count <= 32'd0;
            rows_full    <= 4'd0;
            stalls_full  <= 4'd0;
        end else begin
            taken_reg   <= row_taken;
            stalled_reg <= row_stalled;
            if (snap_take) begin
                rows_count   <= {31'd0, row_event};
                stalls_count <= {31'd0, stall_event};
                rows_full    <= 4'd0;
                stalls_full  <= 4'd0;
            end else begin
                for (part = 0; part < 4; part = part + 1) begin
                    if (rows_step[part]) begin
                        rows_count[part * 8 +: 8] <= rows_count[part * 8 +: 8] + 8'd1;
                        rows_full[part]           <= (rows_count[part * 8 +: 8] == 8'hFE);
                    end
                    if (stalls_step[part]) begin
                        stalls_count[part * 8 +: 8] <= stalls_count[part * 8 +: 8] + 8'd1;
                        stalls_full[part]           <= (stalls_count[part * 8 +: 8] == 8'hFE);
                    end
                end
            end
        end
    end

    dql_clock_gate u_snap_take_gate (
        .clk         (clk),
        .enable      (snap_take),
        .test_enable (scan_en),
        .gated_clk   (snap_take_clk)
    );

    always @(posedge snap_take_clk) begin
        if (core_reset) begin
            snap_hold_rows   <= 32'd0;
            snap_hold_stalls <= 32'd0;
        end else begin
            snap_hold_rows   <= rows_count;
            snap_hold_stalls <= stalls_count;
        end
    end

endmodule
