// Frame alignment of the FFT and its output frame and valid flags
module fft_control #(
    parameter int LATENCY = 1055
) (
    input  logic clk,
    input  logic rst,
    input  logic in_frame,
    input  logic in_good,
    output logic frame_sync,
    output logic out_frame,
    output logic out_good
);

    // The latency lies between one and two frames, so the output frame of
    // input frame q starts while frame q + 1 enters. We keep two valid flags.
    localparam logic [9:0] OUTPUT_START = 10'((LATENCY - 2) % 1024);

    logic [9:0] count;
    logic [1:0] frames_seen;
    logic       good_latest;
    logic       good_previous;
    logic       output_start;

    // input position, 0 when point 0 is in the input register
    always_ff @(posedge clk) begin
        if (rst) begin
            count <= '0;
        end else if (in_frame) begin
            count <= '0;
        end else begin
            count <= count + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_sync <= 1'b0;
        end else begin
            frame_sync <= in_frame;
        end
    end

    // valid flags of the last two input frames
    always_ff @(posedge clk) begin
        if (rst) begin
            frames_seen   <= '0;
            good_latest   <= 1'b0;
            good_previous <= 1'b0;
        end else if (in_frame) begin
            frames_seen   <= (frames_seen == 2'd2) ? 2'd2 : frames_seen + 1'b1;
            good_latest   <= in_good;
            good_previous <= good_latest;
        end
    end

    assign output_start = (count == OUTPUT_START) && (frames_seen == 2'd2);

    always_ff @(posedge clk) begin
        if (rst) begin
            out_frame <= 1'b0;
            out_good  <= 1'b0;
        end else begin
            out_frame <= output_start;
            if (output_start) begin
                out_good <= good_previous;
            end
        end
    end

endmodule
