// Radix-2 butterfly with halving, rounding and saturation
module fft_butterfly #(
    parameter int W = 10
) (
    input  logic           clk,
    input  logic [2*W-1:0] a,
    input  logic [2*W-1:0] b,
    output logic [2*W-1:0] sum,
    output logic [2*W-1:0] difference
);

    localparam logic signed [W+1:0] ONE = 1;
    localparam logic signed [W:0]   MAXIMUM = (1 <<< (W - 1)) - 1;
    localparam logic signed [W:0]   MINIMUM = -(1 <<< (W - 1));

    function automatic logic [W-1:0] saturate(input logic signed [W:0] value);
        if (value > MAXIMUM) begin
            saturate = MAXIMUM[W-1:0];
        end else if (value < MINIMUM) begin
            saturate = MINIMUM[W-1:0];
        end else begin
            saturate = value[W-1:0];
        end
    endfunction

    // real part in bits [W-1:0], imaginary part above
    for (genvar part = 0; part < 2; part++) begin : g_part
        logic signed [W-1:0] a_value;
        logic signed [W-1:0] b_value;
        logic signed [W+1:0] a_part;
        logic signed [W+1:0] b_part;
        logic signed [W+1:0] sum_full;
        logic signed [W+1:0] difference_full;

        assign a_value = a[part*W +: W];
        assign b_value = b[part*W +: W];
        assign a_part = (W + 2)'(a_value);
        assign b_part = (W + 2)'(b_value);
        assign sum_full = a_part + b_part + ONE;
        assign difference_full = a_part - b_part + ONE;

        always_ff @(posedge clk) begin
            sum[part*W +: W]        <= saturate(sum_full[W+1:1]);
            difference[part*W +: W] <= saturate(difference_full[W+1:1]);
        end
    end

endmodule
