// 2,048-point complex FFT, radix-2^2 feedforward with two lanes
//
// Cycle m of a frame brings z[m] on lane 0 and z[m + 1,024] on lane 1. Five
// radix-2^2 pairs and a final radix-2 butterfly work on both lanes at once,
// and a delay commutator of L = 512 down to 1 cycles between the stages moves
// the next position bit onto the lane. Output cycle m carries the two points
// 2m and 2m + 1 of the bit-reversed result, Z[r] and Z[r + 1,024].
module fft_core #(
    parameter int W = 10
) (
    input  logic           clk,
    input  logic           rst,
    input  logic           in_frame,
    input  logic           in_good,
    input  logic [3:0]     in_lane0,
    input  logic [3:0]     in_lane1,
    output logic           out_frame,
    output logic           out_good,
    output logic [2*W-1:0] out_lane0,
    output logic [2*W-1:0] out_lane1
);

    // Cycles from in_frame to out_frame. Pair p starts 6 p + 1,024 - 4^(5-p)
    // cycles after the input register holds point 0, and the final butterfly
    // adds one cycle after the last shuffle.
    localparam int LAST_SHUFFLE_END = 6 * 5 + 1024 - 1;
    localparam int LATENCY = LAST_SHUFFLE_END + 2;

    logic           frame_sync;
    logic [2*W-1:0] pair_lane0 [6];
    logic [2*W-1:0] pair_lane1 [6];

    fft_control #(
        .LATENCY (LATENCY)
    ) u_control (
        .clk        (clk),
        .rst        (rst),
        .in_frame   (in_frame),
        .in_good    (in_good),
        .frame_sync (frame_sync),
        .out_frame  (out_frame),
        .out_good   (out_good)
    );

    // sample code c to level (2c - 3) 2^(W-3)
    function automatic logic [W-1:0] level(input logic [1:0] code);
        level = {~code[1], code[0], 1'b1, {(W - 3){1'b0}}};
    endfunction

    always_ff @(posedge clk) begin
        pair_lane0[0] <= {level(in_lane0[3:2]), level(in_lane0[1:0])};
        pair_lane1[0] <= {level(in_lane1[3:2]), level(in_lane1[1:0])};
    end

    for (genvar p = 0; p < 5; p++) begin : g_pair
        localparam int M = 2048 >> (2 * p);
        localparam int L_A = M / 4;
        localparam int L_B = M / 8;
        localparam int PAIR_ALIGN = 6 * p + 1024 - (1 << (10 - 2 * p));

        logic [2*W-1:0] sum_a;
        logic [2*W-1:0] difference_a;
        logic [2*W-1:0] rotated_lane0;
        logic [2*W-1:0] rotated_lane1;
        logic [2*W-1:0] shuffled_lane0;
        logic [2*W-1:0] shuffled_lane1;
        logic [2*W-1:0] sum_b;
        logic [2*W-1:0] difference_b;
        logic [2*W-1:0] twiddled_lane0;
        logic [2*W-1:0] twiddled_lane1;

        // stage A on position bit 10 - 2p
        fft_butterfly #(
            .W (W)
        ) u_stage_a (
            .clk        (clk),
            .a          (pair_lane0[p]),
            .b          (pair_lane1[p]),
            .sum        (sum_a),
            .difference (difference_a)
        );

        fft_rotate #(
            .W     (W),
            .BIT   (9 - 2 * p),
            .ALIGN (PAIR_ALIGN + 1)
        ) u_rotate (
            .clk        (clk),
            .rst        (rst),
            .frame_sync (frame_sync),
            .lane0_in   (sum_a),
            .lane1_in   (difference_a),
            .lane0_out  (rotated_lane0),
            .lane1_out  (rotated_lane1)
        );

        fft_shuffle #(
            .W     (W),
            .L     (L_A),
            .ALIGN (PAIR_ALIGN + 2)
        ) u_shuffle_a (
            .clk        (clk),
            .rst        (rst),
            .frame_sync (frame_sync),
            .lane0_in   (rotated_lane0),
            .lane1_in   (rotated_lane1),
            .lane0_out  (shuffled_lane0),
            .lane1_out  (shuffled_lane1)
        );

        // stage B on position bit 9 - 2p
        fft_butterfly #(
            .W (W)
        ) u_stage_b (
            .clk        (clk),
            .a          (shuffled_lane0),
            .b          (shuffled_lane1),
            .sum        (sum_b),
            .difference (difference_b)
        );

        fft_twiddle #(
            .W     (W),
            .M     (M),
            .ALIGN (PAIR_ALIGN + 3 + L_A)
        ) u_twiddle (
            .clk        (clk),
            .rst        (rst),
            .frame_sync (frame_sync),
            .lane0_in   (sum_b),
            .lane1_in   (difference_b),
            .lane0_out  (twiddled_lane0),
            .lane1_out  (twiddled_lane1)
        );

        fft_shuffle #(
            .W     (W),
            .L     (L_B),
            .ALIGN (PAIR_ALIGN + 6 + L_A)
        ) u_shuffle_b (
            .clk        (clk),
            .rst        (rst),
            .frame_sync (frame_sync),
            .lane0_in   (twiddled_lane0),
            .lane1_in   (twiddled_lane1),
            .lane0_out  (pair_lane0[p+1]),
            .lane1_out  (pair_lane1[p+1])
        );
    end

    // final radix-2 stage on position bit 0
    fft_butterfly #(
        .W (W)
    ) u_stage_last (
        .clk        (clk),
        .a          (pair_lane0[5]),
        .b          (pair_lane1[5]),
        .sum        (out_lane0),
        .difference (out_lane1)
    );

endmodule
