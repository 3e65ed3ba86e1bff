// Maps a weight-buffer line to its code bank and bank address.
module dql_line_map (
    input  wire [9:0] line,     // bit 9 is the tile
    output wire [1:0] bank,
    output wire [7:0] address
);

    wire [1:0] line_pair;
    wire       majority;

    // bank = (line + line / 2) mod 4
    assign line_pair = line[2:1];
    assign bank      = line[1:0] + line_pair;

    // two lines of each group of eight share a bank; the majority of the low bits tells them apart
    assign majority = (line[0] & line[1]) | (line[0] & line[2]) | (line[1] & line[2]);
    assign address  = {line[9:3], majority};

endmodule
