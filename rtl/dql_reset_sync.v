// Reset synchronizer, asserting and releasing on the clock edge.
module dql_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset
);

    // These two flops stay out of the scan chains, so scan cannot disturb the reset they produce.
    reg reset_n_first;
    reg reset_n_second;

    always @(posedge clk) begin
        reset_n_first  <= reset_n_in;
        reset_n_second <= reset_n_first;
    end

    assign reset = test_mode ? !reset_n_in : !reset_n_second;

endmodule
