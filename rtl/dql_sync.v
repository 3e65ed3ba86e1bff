// Two-flop synchronizer for a single-bit level or toggle.
module dql_sync (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    reg sync_first;
    reg sync_second;

    always @(posedge clk) begin
        sync_first  <= data_in;
        sync_second <= sync_first;
    end

    assign data_out = sync_second;

endmodule
