// Fringe rotator and requantizer. Each frame takes its phase, slope and
// shift from the head of the model unit's queue in the cycle its first
// channel arrives, and pops the queue in that cycle. Lane 0 carries channel
// c and lane 1 channel 2048 - c (1,024 in cycle 0), each rotated by its own
// phase and requantized to 4-bit real and imaginary parts.
module rotator_unit #(
    parameter int W = 10
) (
    input  logic           clk,
    input  logic           rst,
    input  logic           in_frame,
    input  logic           in_good,
    input  logic [2*W-1:0] in_lane0,
    input  logic [2*W-1:0] in_lane1,
    output logic           param_pop,
    input  logic [31:0]    param_phase,
    input  logic [19:0]    param_slope,
    input  logic [4:0]     param_shift,
    output logic [15:0]    spec_data,
    output logic           spec_valid,
    output logic           spec_frame
);

    // A shift above W + 10 gives the same result as W + 10, because Y is
    // then smaller than h and every output is zero. We clamp it there so
    // that the rounding constant fits the datapath.
    localparam logic [4:0] SHIFT_LIMIT = 5'(W + 10);

    logic [31:0]   phase;
    logic [19:0]   slope;
    logic [4:0]    shift;
    logic          good;
    logic          active;
    logic [9:0]    count;
    logic [6:1]    frame_pipe;
    logic [6:2]    valid_pipe;
    logic          valid1;
    logic [4:0]    shift_clamped;
    logic [W+10:0] round_value;
    logic [W+10:0] round_stage;
    logic [4:0]    shift_stage4;
    logic [4:0]    shift_stage5;
    logic [31:0]   phase_rising;
    logic [31:0]   phase_falling;

    assign param_pop = in_frame;

    // frame parameters
    always_ff @(posedge clk) begin
        if (in_frame) begin
            phase <= param_phase;
            slope <= param_slope;
            shift <= param_shift;
        end
    end

    // frame window, aligned with the input register
    always_ff @(posedge clk) begin
        if (rst) begin
            good   <= 1'b0;
            active <= 1'b0;
            count  <= '0;
        end else if (in_frame) begin
            good   <= in_good;
            active <= 1'b1;
            count  <= '0;
        end else begin
            count <= count + 10'd1;
            if (count == 10'd1023) begin
                active <= 1'b0;
            end
        end
    end

    assign valid1 = active && good;

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_pipe <= '0;
            valid_pipe <= '0;
        end else begin
            frame_pipe <= {frame_pipe[5:1], in_frame};
            valid_pipe <= {valid_pipe[5:2], valid1};
        end
    end

    // phase recurrences, channel c in cycle c + 2
    rotator_phase u_phase (
        .clk     (clk),
        .load    (frame_pipe[1]),
        .phase   (phase),
        .slope   (slope),
        .rising  (phase_rising),
        .falling (phase_falling)
    );

    // rounding constant and shift, loaded as the frame reaches their stages
    assign shift_clamped = (shift > SHIFT_LIMIT) ? SHIFT_LIMIT : shift;
    assign round_value   = (shift_clamped == 5'd0) ? '0 : (W+11)'(1) << (shift_clamped - 5'd1);

    always_ff @(posedge clk) begin
        if (frame_pipe[4]) begin
            round_stage  <= round_value;
            shift_stage4 <= shift_clamped;
        end
        if (frame_pipe[5]) begin
            shift_stage5 <= shift_stage4;
        end
    end

    // lanes
    rotator_lane #(
        .W (W)
    ) u_lane0 (
        .clk    (clk),
        .rst    (rst),
        .sample (in_lane0),
        .phase  (phase_rising[31:22]),
        .round  (round_stage),
        .shift  (shift_stage5),
        .valid  (valid_pipe[6]),
        .result (spec_data[7:0])
    );

    rotator_lane #(
        .W (W)
    ) u_lane1 (
        .clk    (clk),
        .rst    (rst),
        .sample (in_lane1),
        .phase  (phase_falling[31:22]),
        .round  (round_stage),
        .shift  (shift_stage5),
        .valid  (valid_pipe[6]),
        .result (spec_data[15:8])
    );

    // port flags
    always_ff @(posedge clk) begin
        if (rst) begin
            spec_valid <= 1'b0;
            spec_frame <= 1'b0;
        end else begin
            spec_valid <= valid_pipe[6];
            spec_frame <= frame_pipe[6] && valid_pipe[6];
        end
    end

endmodule
