// Delay commutator that exchanges the lane with bit log2(L) of the position
module fft_shuffle #(
    parameter int W     = 10,
    parameter int L     = 512,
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

    localparam int BIT = (L == 512) ? 9 : (L == 256) ? 8 : (L == 128) ? 7 : (L == 64) ? 6 :
                         (L == 32) ? 5 : (L == 16) ? 4 : (L == 8) ? 3 : (L == 4) ? 2 :
                         (L == 2) ? 1 : 0;

    logic [BIT:0]   count;
    logic           swap;
    logic [2*W-1:0] lane1_delayed;
    logic [2*W-1:0] lane0_switched;

    fft_frame_count #(
        .BITS  (BIT + 1),
        .ALIGN (ALIGN)
    ) u_count (
        .clk        (clk),
        .rst        (rst),
        .frame_sync (frame_sync),
        .count      (count)
    );

    // Lane 1 waits L cycles, the two lanes cross while the position bit is
    // set, and lane 0 then waits L cycles.
    assign swap = count[BIT];
    assign lane0_switched = swap ? lane1_delayed : lane0_in;
    assign lane1_out = swap ? lane0_in : lane1_delayed;

    if (L >= 128) begin : g_packed
        fft_delay_packed #(
            .W (W),
            .L (L)
        ) u_lane1 (
            .clk      (clk),
            .rst      (rst),
            .data_in  (lane1_in),
            .data_out (lane1_delayed)
        );

        fft_delay_packed #(
            .W (W),
            .L (L)
        ) u_lane0 (
            .clk      (clk),
            .rst      (rst),
            .data_in  (lane0_switched),
            .data_out (lane0_out)
        );
    end else if (L >= 32) begin : g_single
        fft_delay_single #(
            .W (W),
            .L (L)
        ) u_lane1 (
            .clk      (clk),
            .rst      (rst),
            .data_in  (lane1_in),
            .data_out (lane1_delayed)
        );

        fft_delay_single #(
            .W (W),
            .L (L)
        ) u_lane0 (
            .clk      (clk),
            .rst      (rst),
            .data_in  (lane0_switched),
            .data_out (lane0_out)
        );
    end else begin : g_registers
        fft_delay_reg #(
            .WIDTH (2 * W),
            .L     (L)
        ) u_lane1 (
            .clk      (clk),
            .data_in  (lane1_in),
            .data_out (lane1_delayed)
        );

        fft_delay_reg #(
            .WIDTH (2 * W),
            .L     (L)
        ) u_lane0 (
            .clk      (clk),
            .data_in  (lane0_switched),
            .data_out (lane0_out)
        );
    end

endmodule
