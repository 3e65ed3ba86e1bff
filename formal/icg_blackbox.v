// Kit clock-gating cell left as a black box for the proof.
module ICGx2_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);
endmodule
