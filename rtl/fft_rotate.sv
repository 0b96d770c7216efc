// Rotation by -j of the last quarter of each radix-2^2 block
module fft_rotate #(
    parameter int W     = 10,
    parameter int BIT   = 9,
    parameter int ALIGN = 1
) (
    input  logic           clk,
    input  logic           rst,
    input  logic           frame_sync,
    input  logic [2*W-1:0] lane0_in,
    input  logic [2*W-1:0] lane1_in,
    output logic [2*W-1:0] lane0_out,
    output logic [2*W-1:0] lane1_out
);

    localparam logic signed [W:0] MAXIMUM = (1 <<< (W - 1)) - 1;

    logic [BIT:0]        count;
    logic signed [W-1:0] real_part;
    logic signed [W:0]   negated;
    logic [W-1:0]        negated_saturated;

    fft_frame_count #(
        .BITS  (BIT + 1),
        .ALIGN (ALIGN)
    ) u_count (
        .clk        (clk),
        .rst        (rst),
        .frame_sync (frame_sync),
        .count      (count)
    );

    // (re, im) becomes (im, -re), and only -re can leave the range
    assign real_part = lane1_in[W-1:0];
    assign negated = -real_part;
    assign negated_saturated = (negated > MAXIMUM) ? MAXIMUM[W-1:0] : negated[W-1:0];

    always_ff @(posedge clk) begin
        lane0_out <= lane0_in;
        if (count[BIT]) begin
            lane1_out <= {negated_saturated, lane1_in[2*W-1:W]};
        end else begin
            lane1_out <= lane1_in;
        end
    end

endmodule
