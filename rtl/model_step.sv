// Active model on clk_core, stepped or committed at each frame tick
// The tick starts a short sequence: the low half of the 48-bit delay sum is
// formed in the cycle after the tick, and the active registers load once, two
// cycles after it, with either the shadow model or the stepped model. The next
// cycle the clamped integer delay goes to the delay buffer and the frame's
// phase, slope and shift are pushed to the rotator's queue. While no frame
// timing runs, no window uses the active model, so a commit is applied at
// once, one cycle after its request is seen.
module model_step (
    input  logic        clk_core,
    input  logic        rst_core,
    input  logic        scan_en,
    input  logic        frame_tick,
    input  logic        running,
    input  logic        marker_error,
    input  logic        cfg_phase,

    input  logic        commit_request,
    output logic        commit_ack,
    input  logic [15:0] shadow_delay_int,
    input  logic [31:0] shadow_delay_frac,
    input  logic [31:0] shadow_delay_rate,
    input  logic [31:0] shadow_phase,
    input  logic [31:0] shadow_phase_rate,
    input  logic [4:0]  shadow_shift,

    output logic [15:0] active_delay_int,
    output logic [31:0] active_delay_frac,
    output logic [31:0] active_phase,
    output logic [31:0] frame_count,
    output logic        marker_seen,

    output logic [15:0] win_delay,
    output logic        push,
    output logic [56:0] push_entry
);

    localparam logic [15:0] DELAY_MIN = 16'd2112;
    localparam logic [15:0] DELAY_MAX = 16'd61312;
    localparam logic [15:0] DELAY_RESET = 16'h0840;
    localparam logic [4:0]  SHIFT_RESET = 5'd8;

    logic        tick_q;
    logic        apply_q;
    logic        step_q;
    logic        commit_q;
    logic        idle_q;
    logic        apply;
    logic        marker_q;
    logic        marker_d;
    logic        cfg_phase_q;
    logic [31:0] delay_rate;
    logic [31:0] phase_rate;
    logic [4:0]  shift;
    logic [24:0] low_sum;
    logic [23:0] high_sum;
    logic [15:0] delay_clamped;
    logic        low_enable;
    logic        count_enable;
    logic        model_enable;
    logic        rate_enable;
    logic        window_enable;
    logic        low_clk;
    logic        count_clk;
    logic        model_clk;
    logic        rate_clk;
    logic        window_clk;

    // tick sequence
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            tick_q   <= 1'b0;
            apply_q  <= 1'b0;
            step_q   <= 1'b0;
            commit_q <= 1'b0;
            idle_q   <= 1'b0;
            push     <= 1'b0;
        end else begin
            tick_q   <= frame_tick;
            apply_q  <= frame_tick & commit_request & ~commit_ack;
            step_q   <= tick_q;
            commit_q <= apply_q;
            idle_q   <= ~running & commit_request & ~commit_ack;
            push     <= step_q;
        end
    end

    // A cancelled request leaves the model to step. The first tick comes 496
    // cycles after running rises, long after an idle commit has been applied.
    assign apply = (step_q & commit_q & commit_request)
                 | (idle_q & commit_request & ~commit_ack);

    // commit acknowledge, held until the request falls
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            commit_ack <= 1'b0;
        end else if (apply) begin
            commit_ack <= 1'b1;
        end else if (!commit_request) begin
            commit_ack <= 1'b0;
        end
    end

    // low half of the delay step
    assign low_enable = tick_q;

    clock_gate u_gate_low (
        .clk         (clk_core),
        .enable      (low_enable),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
        low_sum <= {1'b0, active_delay_frac[23:0]} + {1'b0, delay_rate[23:0]};
    end

    assign high_sum = {active_delay_int, active_delay_frac[31:24]}
                    + {{16{delay_rate[31]}}, delay_rate[31:24]}
                    + {23'd0, low_sum[24]};

    // frame count
    assign count_enable = tick_q | rst_core;

    clock_gate u_gate_count (
        .clk         (clk_core),
        .enable      (count_enable),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (rst_core) begin
            frame_count <= 32'd0;
        end else begin
            frame_count <= frame_count + 32'd1;
        end
    end

    // delay and phase
    assign model_enable = step_q | apply | rst_core;

    clock_gate u_gate_model (
        .clk         (clk_core),
        .enable      (model_enable),
        .test_enable (scan_en),
        .gated_clk   (model_clk)
    );

    always_ff @(posedge model_clk) begin
        if (rst_core) begin
            active_delay_int  <= DELAY_RESET;
            active_delay_frac <= 32'd0;
            active_phase      <= 32'd0;
        end else if (apply) begin
            active_delay_int  <= shadow_delay_int;
            active_delay_frac <= shadow_delay_frac;
            active_phase      <= shadow_phase;
        end else begin
            active_delay_int  <= high_sum[23:8];
            active_delay_frac <= {high_sum[7:0], low_sum[23:0]};
            active_phase      <= active_phase + phase_rate;
        end
    end

    // rates and shift, loaded by a commit alone
    assign rate_enable = apply | rst_core;

    clock_gate u_gate_rate (
        .clk         (clk_core),
        .enable      (rate_enable),
        .test_enable (scan_en),
        .gated_clk   (rate_clk)
    );

    always_ff @(posedge rate_clk) begin
        if (rst_core) begin
            delay_rate <= 32'd0;
            phase_rate <= 32'd0;
            shift      <= SHIFT_RESET;
        end else begin
            delay_rate <= shadow_delay_rate;
            phase_rate <= shadow_phase_rate;
            shift      <= shadow_shift;
        end
    end

    // window delay for the delay buffer
    always_comb begin
        if (active_delay_int < DELAY_MIN) begin
            delay_clamped = DELAY_MIN;
        end else if (active_delay_int > DELAY_MAX) begin
            delay_clamped = DELAY_MAX;
        end else begin
            delay_clamped = active_delay_int;
        end
    end

    assign window_enable = push | rst_core;

    clock_gate u_gate_window (
        .clk         (clk_core),
        .enable      (window_enable),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        if (rst_core) begin
            win_delay <= DELAY_MIN;
        end else begin
            win_delay <= delay_clamped;
        end
    end

    // parameters of the frame for the rotator
    assign push_entry = {active_phase, active_delay_frac[31:12], shift};

    // Marker error, for one clk_cfg edge. In func_a and func_b it stands for
    // two clk_core cycles, so that clk_cfg takes it at one edge at either
    // divider phase. In shift, where clk_cfg is clk_core and cfg_phase stays
    // high, it stands for one cycle, so that it is not taken twice.
    always_ff @(posedge clk_core) begin
        marker_q    <= marker_error;
        marker_d    <= marker_q;
        cfg_phase_q <= cfg_phase;
    end

    assign marker_seen = marker_q | (marker_d & ~(cfg_phase & cfg_phase_q));

endmodule
