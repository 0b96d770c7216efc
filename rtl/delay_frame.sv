// Sample port registers and frame timing of the delay buffer
module delay_frame (
    input  logic       clk,
    input  logic       rst,
    input  logic [7:0] samp_data,
    input  logic       samp_frame,
    output logic [7:0] in_data,
    output logic [9:0] phase,
    output logic [3:0] frame,
    output logic       frame_wrapped,
    output logic       running,
    output logic       marker_error,
    output logic       frame_tick
);

    logic in_frame;

    // port registers
    always_ff @(posedge clk) begin
        in_data <= samp_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            in_frame <= 1'b0;
        end else begin
            in_frame <= samp_frame;
        end
    end

    // Phase and frame count the samples in in_data. The phase stays at zero
    // until the first marker, so the marker's cycle is phase 0 without a
    // separate start state.
    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            phase <= 10'd0;
            frame <= 4'd0;
            frame_wrapped <= 1'b0;
        end else if (running || in_frame) begin
            running <= 1'b1;
            phase <= phase + 10'd1;
            if (phase == 10'd1023) begin
                frame <= frame + 4'd1;
            end
            if (phase == 10'd1023 && frame == 4'd15) begin
                frame_wrapped <= 1'b1;
            end
        end
    end

    // marker check
    always_ff @(posedge clk) begin
        if (rst) begin
            marker_error <= 1'b0;
        end else begin
            marker_error <= running && in_frame && phase != 10'd0;
        end
    end

    // Tick in port phase 496, which is phase 495 here.
    always_ff @(posedge clk) begin
        if (rst) begin
            frame_tick <= 1'b0;
        end else begin
            frame_tick <= running && phase == 10'd494;
        end
    end

endmodule
