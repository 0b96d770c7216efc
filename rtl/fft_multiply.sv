// Complex multiply by C - jS with rounding and saturation, three stages
module fft_multiply #(
    parameter int W = 10
) (
    input  logic           clk,
    input  logic [2*W-1:0] data_in,
    input  logic [11:0]    cos_value,
    input  logic [11:0]    sin_value,
    output logic [2*W-1:0] data_out
);

    // Each coefficient is split into a signed upper and an unsigned lower
    // six bits, so that the first stage holds only W x 6 products.
    localparam int SUM_BITS = W + 12;
    localparam logic signed [SUM_BITS-1:0] ROUND = 512;
    localparam logic signed [SUM_BITS-11:0] MAXIMUM = (1 <<< (W - 1)) - 1;
    localparam logic signed [SUM_BITS-11:0] MINIMUM = -(1 <<< (W - 1));

    function automatic logic [W-1:0] saturate(input logic signed [SUM_BITS-11:0] value);
        if (value > MAXIMUM) begin
            saturate = MAXIMUM[W-1:0];
        end else if (value < MINIMUM) begin
            saturate = MINIMUM[W-1:0];
        end else begin
            saturate = value[W-1:0];
        end
    endfunction

    logic signed [W-1:0] real_part;
    logic signed [W-1:0] imaginary_part;
    logic signed [5:0]   cos_high;
    logic signed [6:0]   cos_low;
    logic signed [5:0]   sin_high;
    logic signed [6:0]   sin_low;

    assign real_part = data_in[W-1:0];
    assign imaginary_part = data_in[2*W-1:W];
    assign cos_high = cos_value[11:6];
    assign cos_low = {1'b0, cos_value[5:0]};
    assign sin_high = sin_value[11:6];
    assign sin_low = {1'b0, sin_value[5:0]};

    logic signed [W+5:0] real_cos_high;
    logic signed [W+6:0] real_cos_low;
    logic signed [W+5:0] imaginary_sin_high;
    logic signed [W+6:0] imaginary_sin_low;
    logic signed [W+5:0] imaginary_cos_high;
    logic signed [W+6:0] imaginary_cos_low;
    logic signed [W+5:0] real_sin_high;
    logic signed [W+6:0] real_sin_low;

    // stage 1: partial products
    always_ff @(posedge clk) begin
        real_cos_high      <= real_part * cos_high;
        real_cos_low       <= real_part * cos_low;
        imaginary_sin_high <= imaginary_part * sin_high;
        imaginary_sin_low  <= imaginary_part * sin_low;
        imaginary_cos_high <= imaginary_part * cos_high;
        imaginary_cos_low  <= imaginary_part * cos_low;
        real_sin_high      <= real_part * sin_high;
        real_sin_low       <= real_part * sin_low;
    end

    logic signed [SUM_BITS-1:0] real_sum;
    logic signed [SUM_BITS-1:0] imaginary_sum;

    // stage 2: re C + im S and im C - re S, plus the rounding half
    always_ff @(posedge clk) begin
        real_sum      <= (SUM_BITS'(real_cos_high) <<< 6) + SUM_BITS'(real_cos_low)
                       + (SUM_BITS'(imaginary_sin_high) <<< 6) + SUM_BITS'(imaginary_sin_low) + ROUND;
        imaginary_sum <= (SUM_BITS'(imaginary_cos_high) <<< 6) + SUM_BITS'(imaginary_cos_low)
                       - (SUM_BITS'(real_sin_high) <<< 6) - SUM_BITS'(real_sin_low) + ROUND;
    end

    // stage 3: drop ten fraction bits and saturate
    always_ff @(posedge clk) begin
        data_out <= {saturate(imaginary_sum[SUM_BITS-1:10]), saturate(real_sum[SUM_BITS-1:10])};
    end

endmodule
