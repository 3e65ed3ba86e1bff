// Scale table: one scale bank per tile and their port multiplexers.
module dql_stab (
    input  wire        clk,

    input  wire [1:0]  enable,              // one bit per tile
    input  wire [1:0]  write,
    input  wire [1:0]  unpack_select,
    input  wire [7:0]  unpack_address,
    input  wire [1:0]  cturn_select,
    input  wire [7:0]  cturn_address,
    input  wire [7:0]  fill_address,
    input  wire [31:0] fill_data,

    output wire [63:0] read_data            // {tile 1, tile 0}
);

    // PORT MULTIPLEXERS
    wire [15:0] address;

    genvar tile;
    generate
        for (tile = 0; tile < 2; tile = tile + 1) begin : g_port
            wire [7:0] other_address;

            assign other_address        = cturn_select[tile] ? cturn_address : fill_address;
            assign address[8*tile +: 8] = unpack_select[tile] ? unpack_address : other_address;
        end
    endgenerate

    // BANKS
    dql_sram_256x32 u_scale0 (
        .clk          (clk),
        .chip_enable  (enable[0]),
        .write_enable (write[0]),
        .address      (address[7:0]),
        .write_data   (fill_data),
        .read_data    (read_data[31:0])
    );

    dql_sram_256x32 u_scale1 (
        .clk          (clk),
        .chip_enable  (enable[1]),
        .write_enable (write[1]),
        .address      (address[15:8]),
        .write_data   (fill_data),
        .read_data    (read_data[63:32])
    );

endmodule
