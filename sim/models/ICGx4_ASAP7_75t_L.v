// The larger clock gate that the flow puts on clk_cfg's branches, for gate-level simulation
module ICGx4_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);
    ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
