// One lane of the rotator: phasor multiply, rounding shift and 4-bit output.
// The quadrant is applied to the sample as a rotation by j^Q, so the table
// values stay positive and the multiplier only sees 9-bit unsigned factors.
// The output register drives the spectrum port and holds zero when the
// frame is not valid.
module rotator_lane #(
    parameter int W = 10
) (
    input  logic           clk,
    input  logic           rst,
    input  logic [2*W-1:0] sample,
    input  logic [9:0]     phase,
    input  logic [W+10:0]  round,
    input  logic [4:0]     shift,
    input  logic           valid,
    output logic [7:0]     result
);

    // Symmetric range [-7, 7]: code 1000 is never sent, so that the
    // cross-multiply array sees no offset from the negative side.
    function automatic logic [3:0] saturate(input logic [W+10:0] value);
        if (value[W+10:3] == '0 || (value[W+10:3] == '1 && value[2:0] != '0)) begin
            saturate = value[3:0];
        end else if (value[W+10]) begin
            saturate = 4'b1001;
        end else begin
            saturate = 4'b0111;
        end
    endfunction

    logic [2*W-1:0]      sample_hold;
    logic [2*W-1:0]      sample_wait;
    logic signed [W-1:0] sample_re;
    logic signed [W-1:0] sample_im;
    logic [1:0]          quadrant;
    logic [7:0]          index;
    logic [6:0]          fold;
    logic [8:0]          rom_cos;
    logic [8:0]          rom_sin;

    logic signed [W:0] turned_re;
    logic signed [W:0] turned_im;
    logic [8:0]        coef_a;
    logic [8:0]        coef_b;

    logic signed [W+4:0] re_a_low;
    logic signed [W+3:0] re_a_high;
    logic signed [W+4:0] im_b_low;
    logic signed [W+3:0] im_b_high;
    logic signed [W+4:0] re_b_low;
    logic signed [W+3:0] re_b_high;
    logic signed [W+4:0] im_a_low;
    logic signed [W+3:0] im_a_high;

    logic signed [W+9:0]  re_a;
    logic signed [W+9:0]  im_b;
    logic signed [W+9:0]  re_b;
    logic signed [W+9:0]  im_a;
    logic signed [W+9:0]  y_re;
    logic signed [W+9:0]  y_im;
    logic signed [W+10:0] rounded_re;
    logic signed [W+10:0] rounded_im;
    logic signed [W+10:0] shifted_re;
    logic signed [W+10:0] shifted_im;

    // wait for the phase
    always_ff @(posedge clk) begin
        sample_hold <= sample;
        sample_wait <= sample_hold;
    end

    assign sample_re = sample_wait[W-1:0];
    assign sample_im = sample_wait[2*W-1:W];
    assign quadrant  = phase[9:8];
    assign index     = phase[7:0];

    // sample times j^Q
    always_ff @(posedge clk) begin
        case (quadrant)
            2'd0: begin
                turned_re <= sample_re;
                turned_im <= sample_im;
            end
            2'd1: begin
                turned_re <= -sample_im;
                turned_im <= sample_re;
            end
            2'd2: begin
                turned_re <= -sample_re;
                turned_im <= -sample_im;
            end
            default: begin
                turned_re <= sample_im;
                turned_im <= -sample_re;
            end
        endcase
    end

    // a = t[255-i] and b = t[i] from the folded table
    assign fold = index[7] ? ~index[6:0] : index[6:0];

    rotator_sine_rom u_rom (
        .index     (fold),
        .cos_value (rom_cos),
        .sin_value (rom_sin)
    );

    always_ff @(posedge clk) begin
        coef_a <= index[7] ? rom_sin : rom_cos;
        coef_b <= index[7] ? rom_cos : rom_sin;
    end

    // first multiplier stage: five-bit and four-bit slices of a and b
    always_ff @(posedge clk) begin
        re_a_low  <= turned_re * $signed({1'b0, coef_a[4:0]});
        re_a_high <= turned_re * $signed({1'b0, coef_a[8:5]});
        im_b_low  <= turned_im * $signed({1'b0, coef_b[4:0]});
        im_b_high <= turned_im * $signed({1'b0, coef_b[8:5]});
        re_b_low  <= turned_re * $signed({1'b0, coef_b[4:0]});
        re_b_high <= turned_re * $signed({1'b0, coef_b[8:5]});
        im_a_low  <= turned_im * $signed({1'b0, coef_a[4:0]});
        im_a_high <= turned_im * $signed({1'b0, coef_a[8:5]});
    end

    // second multiplier stage: Y = turned sample times (a + jb)
    assign re_a = (re_a_high <<< 5) + re_a_low;
    assign im_b = (im_b_high <<< 5) + im_b_low;
    assign re_b = (re_b_high <<< 5) + re_b_low;
    assign im_a = (im_a_high <<< 5) + im_a_low;

    always_ff @(posedge clk) begin
        y_re <= re_a - im_b;
        y_im <= re_b + im_a;
    end

    // rounding
    always_ff @(posedge clk) begin
        rounded_re <= y_re + $signed(round);
        rounded_im <= y_im + $signed(round);
    end

    // shift, saturation and the port register
    assign shifted_re = rounded_re >>> shift;
    assign shifted_im = rounded_im >>> shift;

    always_ff @(posedge clk) begin
        if (rst || !valid) begin
            result <= '0;
        end else begin
            result <= {saturate(shifted_im), saturate(shifted_re)};
        end
    end

endmodule
