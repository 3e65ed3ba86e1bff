// Simulation model of the fakeram_256x128 macro that replaces on write and loses its output when idle.
module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] mem [0:255];
    integer     index;

    wire address_known;
    wire write_unknown;

    assign address_known = (^addr_in !== 1'bx);
    assign write_unknown = (we_in !== 1'b0) && ((we_in !== 1'b1) || !address_known);

    // An unknown enable or a write to an unknown place leaves every word unknown, so the bench sees it.
    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            if (write_unknown) begin
                for (index = 0; index < 256; index = index + 1) begin
                    mem[index] <= {128{1'bx}};
                end
            end else if (we_in === 1'b1) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else if (ce_in === 1'b0) begin
            rd_out <= {128{1'bx}};
        end else begin
            if (we_in !== 1'b0) begin
                for (index = 0; index < 256; index = index + 1) begin
                    mem[index] <= {128{1'bx}};
                end
            end
            rd_out <= {128{1'bx}};
        end
    end

endmodule
