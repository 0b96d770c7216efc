// Behavioural model of the kit OR3 cell for RTL simulation
module OR3x4_ASAP7_75t_L (
    input  A,
    input  B,
    input  C,
    output Y
);
    assign Y = A | B | C;
endmodule
