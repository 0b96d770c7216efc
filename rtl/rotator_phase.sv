// Channel phases of a frame: rising for channel c, falling for 2048 - c
// Channel k turns by phase - k * slope, so that the fractional delay turns
// each channel the same way as the integer delay. The negated slope is
// registered at the load, and each recurrence stays one 32-bit add.
module rotator_phase (
    input  logic        clk,
    input  logic        load,
    input  logic [31:0] phase,
    input  logic [19:0] slope,
    output logic [31:0] rising,
    output logic [31:0] falling
);

    logic [31:0] slope_wide;
    logic [31:0] slope_neg;
    logic [31:0] step;

    assign slope_wide = {12'd0, slope};

    // Lane 1 starts at channel 1,024 and then jumps to channel 2,047, so its
    // first step is minus 1,023 slopes and every later one is plus a slope.
    always_ff @(posedge clk) begin
        if (load) begin
            rising    <= phase;
            falling   <= phase - (slope_wide << 10);
            step      <= slope_wide - (slope_wide << 10);
            slope_neg <= 32'd0 - slope_wide;
        end else begin
            rising  <= rising + slope_neg;
            falling <= falling + step;
            step    <= slope_wide;
        end
    end

endmodule
