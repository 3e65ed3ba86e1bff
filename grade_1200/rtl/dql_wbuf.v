// Weight buffer: four code banks and their port multiplexers.
module dql_wbuf (
    input  wire         clk,

    input  wire [3:0]   enable,
    input  wire [3:0]   write,
    input  wire [3:0]   unpack_select,
    input  wire [31:0]  unpack_address,     // bank b in [8b+7:8b]
    input  wire [3:0]   cturn_select,
    input  wire [31:0]  cturn_address,
    input  wire [7:0]   fill_address,
    input  wire [127:0] fill_data,

    output wire [511:0] read_data           // bank b in [128b+127:128b]
);

    // PORT MULTIPLEXERS
    // The untransposed engine's select comes last out of its request loop,
    // so it drives the final stage of each multiplexer. The fill and
    // corner-turn address is kept as a net of its own, so that synthesis
    // leaves the final stage a plain 2:1 per bank and the flow can place the
    // banks' hold buffers on that branch, off the loop.
    wire [31:0] address;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_port
            (* keep *) wire [7:0] other_address;

            assign other_address            = cturn_select[bank] ? cturn_address[8*bank +: 8] : fill_address;
            assign address[8*bank +: 8]     = unpack_select[bank] ? unpack_address[8*bank +: 8] : other_address;
        end
    endgenerate

    // BANKS
    dql_sram_256x128 u_bank0 (
        .clk          (clk),
        .chip_enable  (enable[0]),
        .write_enable (write[0]),
        .address      (address[7:0]),
        .write_data   (fill_data),
        .read_data    (read_data[127:0])
    );

    dql_sram_256x128 u_bank1 (
        .clk          (clk),
        .chip_enable  (enable[1]),
        .write_enable (write[1]),
        .address      (address[15:8]),
        .write_data   (fill_data),
        .read_data    (read_data[255:128])
    );

    dql_sram_256x128 u_bank2 (
        .clk          (clk),
        .chip_enable  (enable[2]),
        .write_enable (write[2]),
        .address      (address[23:16]),
        .write_data   (fill_data),
        .read_data    (read_data[383:256])
    );

    dql_sram_256x128 u_bank3 (
        .clk          (clk),
        .chip_enable  (enable[3]),
        .write_enable (write[3]),
        .address      (address[31:24]),
        .write_data   (fill_data),
        .read_data    (read_data[511:384])
    );

endmodule
