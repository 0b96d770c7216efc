// Real split of the 2,048-point complex spectrum into X[c] and X[2048-c].
// Each cycle picks Z[c] and Z[2048-c] out of the two words read, forms U and
// V, and multiplies V by the twiddle of channel c. Lane 1 needs no multiplier
// of its own: its T is -conj(T) of lane 0, except in cycle 0, where channel
// 1,024 has C = 0 and S = 1,024 and T reduces to a shift.
module reorder_split #(
    parameter int W = 10
) (
    input  logic           clk,
    input  logic           rst,
    input  logic [8*W-1:0] read_data0,
    input  logic [8*W-1:0] read_data1,
    input  logic [8*W-1:0] read_data2,
    input  logic [8*W-1:0] read_data3,
    input  logic [9:0]     select_count,
    input  logic           select_bank,
    input  logic           select_own_high,
    input  logic           select_mirror_high,
    input  logic           select_own_upper,
    input  logic           select_mirror_top,
    input  logic           select_first,
    input  logic           select_on,
    input  logic           select_good,
    output logic           out_frame,
    output logic           out_good,
    output logic [2*W-1:0] out_lane0,
    output logic [2*W-1:0] out_lane1
);

    localparam int TW = W + 12;

    function automatic logic [W-1:0] saturate(input logic [W+1:0] value);
        if (value[W+1:W-1] == 3'b000 || value[W+1:W-1] == 3'b111) begin
            saturate = value[W-1:0];
        end else if (value[W+1]) begin
            saturate = {1'b1, {(W-1){1'b0}}};
        end else begin
            saturate = {1'b0, {(W-1){1'b1}}};
        end
    endfunction

    logic [8*W-1:0] own_word;
    logic [8*W-1:0] mirror_word;
    logic [2*W-1:0] own_point;
    logic [2*W-1:0] mirror_point;

    logic [2*W-1:0] own0;
    logic [2*W-1:0] mirror0;
    logic [2*W-1:0] own1;
    logic [2*W-1:0] mirror1;
    logic [9:0]     twiddle_index;
    logic           twiddle_swap;
    logic           first_a;
    logic           on_a;
    logic           good_a;

    logic signed [W:0]   u0_re;
    logic signed [W:0]   u0_im;
    logic signed [W:0]   v0_re;
    logic signed [W:0]   v0_im;
    logic signed [W:0]   n0_re;
    logic signed [W:0]   u1_re;
    logic signed [W:0]   u1_im;
    logic signed [W+1:0] n1_im;
    logic [10:0]         rom_cos;
    logic [10:0]         rom_sin;
    logic [10:0]         cos_b;
    logic [10:0]         sin_b;
    logic                first_b;
    logic                on_b;
    logic                good_b;

    logic signed [W+6:0] im_cos_low;
    logic signed [W+5:0] im_cos_high;
    logic signed [W+6:0] re_sin_low;
    logic signed [W+5:0] re_sin_high;
    logic signed [W+6:0] nre_cos_low;
    logic signed [W+5:0] nre_cos_high;
    logic signed [W+6:0] im_sin_low;
    logic signed [W+5:0] im_sin_high;
    logic signed [W:0]   u0_re_c;
    logic signed [W:0]   u0_im_c;
    logic signed [W:0]   u1_re_c;
    logic signed [W:0]   u1_im_c;
    logic signed [W+1:0] n1_im_c;
    logic                first_c;
    logic                on_c;
    logic                good_c;

    logic signed [TW-1:0] im_cos;
    logic signed [TW-1:0] re_sin;
    logic signed [TW-1:0] nre_cos;
    logic signed [TW-1:0] im_sin;
    logic signed [TW-11:0] n1_im_wide;
    logic signed [TW-1:0] t0_re;
    logic signed [TW-1:0] t0_im;
    logic signed [TW-1:0] t1_re;
    logic [TW-11:0]       t0_re_d;
    logic [TW-11:0]       t0_im_d;
    logic [TW-11:0]       t1_re_d;
    logic [TW-11:0]       t1_im_d;
    logic signed [W:0]    u0_re_d;
    logic signed [W:0]    u0_im_d;
    logic signed [W:0]    u1_re_d;
    logic signed [W:0]    u1_im_d;
    logic                 first_d;
    logic                 on_d;
    logic                 good_d;

    logic signed [W+2:0] sum0_re;
    logic signed [W+2:0] sum0_im;
    logic signed [W+2:0] sum1_re;
    logic signed [W+2:0] sum1_im;

    // word select: Z[c] is in word c mod 512, Z[2048-c] in word -c mod 512
    assign own_word    = select_bank ? (select_own_high ? read_data3 : read_data2)
                                     : (select_own_high ? read_data1 : read_data0);
    assign mirror_word = select_bank ? (select_mirror_high ? read_data3 : read_data2)
                                     : (select_mirror_high ? read_data1 : read_data0);

    // point select within {Z[j], Z[j+512], Z[j+1024], Z[j+1536]}
    assign own_point    = select_own_upper ? own_word[6*W-1:4*W] : own_word[8*W-1:6*W];
    assign mirror_point = select_mirror_top ? mirror_word[2*W-1:0] : mirror_word[4*W-1:2*W];

    // cycle 0 pairs Z[0] with itself and Z[1024] with itself
    always_ff @(posedge clk) begin
        own0    <= own_point;
        mirror0 <= select_first ? own_point : mirror_point;
        own1    <= mirror_point;
        mirror1 <= select_first ? mirror_point : own_point;
    end

    // twiddle address, folded at channel 512
    always_ff @(posedge clk) begin
        twiddle_index <= select_count[9] ? 10'd0 - select_count : select_count;
        twiddle_swap  <= select_count[9];
    end

    // U = A + conj(mirror) and V = A - conj(mirror), and -V.re for T.im
    always_ff @(posedge clk) begin
        u0_re <= $signed(own0[W-1:0]) + $signed(mirror0[W-1:0]);
        u0_im <= $signed(own0[2*W-1:W]) - $signed(mirror0[2*W-1:W]);
        v0_re <= $signed(own0[W-1:0]) - $signed(mirror0[W-1:0]);
        v0_im <= $signed(own0[2*W-1:W]) + $signed(mirror0[2*W-1:W]);
        n0_re <= $signed(mirror0[W-1:0]) - $signed(own0[W-1:0]);
        u1_re <= $signed(own1[W-1:0]) + $signed(mirror1[W-1:0]);
        u1_im <= $signed(own1[2*W-1:W]) - $signed(mirror1[2*W-1:W]);
        n1_im <= -$signed(own1[2*W-1:W]) - $signed(mirror1[2*W-1:W]);
    end

    reorder_twiddle_rom u_rom (
        .index     (twiddle_index),
        .cos_value (rom_cos),
        .sin_value (rom_sin)
    );

    always_ff @(posedge clk) begin
        cos_b <= twiddle_swap ? rom_sin : rom_cos;
        sin_b <= twiddle_swap ? rom_cos : rom_sin;
    end

    // first multiplier stage: six-bit and five-bit slices of C and S
    always_ff @(posedge clk) begin
        im_cos_low   <= v0_im * $signed({1'b0, cos_b[5:0]});
        im_cos_high  <= v0_im * $signed({1'b0, cos_b[10:6]});
        re_sin_low   <= v0_re * $signed({1'b0, sin_b[5:0]});
        re_sin_high  <= v0_re * $signed({1'b0, sin_b[10:6]});
        nre_cos_low  <= n0_re * $signed({1'b0, cos_b[5:0]});
        nre_cos_high <= n0_re * $signed({1'b0, cos_b[10:6]});
        im_sin_low   <= v0_im * $signed({1'b0, sin_b[5:0]});
        im_sin_high  <= v0_im * $signed({1'b0, sin_b[10:6]});
        u0_re_c      <= u0_re;
        u0_im_c      <= u0_im;
        u1_re_c      <= u1_re;
        u1_im_c      <= u1_im;
        n1_im_c      <= n1_im;
    end

    // second multiplier stage: T for both lanes
    assign im_cos  = (im_cos_high <<< 6) + im_cos_low;
    assign re_sin  = (re_sin_high <<< 6) + re_sin_low;
    assign nre_cos = (nre_cos_high <<< 6) + nre_cos_low;
    assign im_sin  = (im_sin_high <<< 6) + im_sin_low;

    assign n1_im_wide = n1_im_c;

    assign t0_re = im_cos - re_sin;
    assign t0_im = nre_cos - im_sin;
    assign t1_re = re_sin - im_cos;

    // only T >> 10 is kept, and channel 1024 has T = (0, -1024 V.im)
    always_ff @(posedge clk) begin
        t0_re_d <= t0_re[TW-1:10];
        t0_im_d <= t0_im[TW-1:10];
        t1_re_d <= first_c ? '0 : t1_re[TW-1:10];
        t1_im_d <= first_c ? n1_im_wide : t0_im[TW-1:10];
        u0_re_d <= u0_re_c;
        u0_im_d <= u0_im_c;
        u1_re_d <= u1_re_c;
        u1_im_d <= u1_im_c;
    end

    // (1024 U + T + 1024) >> 11, done as ((T >> 10) + U + 1) >> 1
    assign sum0_re = $signed(t0_re_d) + u0_re_d + 1;
    assign sum0_im = $signed(t0_im_d) + u0_im_d + 1;
    assign sum1_re = $signed(t1_re_d) + u1_re_d + 1;
    assign sum1_im = $signed(t1_im_d) + u1_im_d + 1;

    always_ff @(posedge clk) begin
        out_lane0 <= {saturate(sum0_im[W+2:1]), saturate(sum0_re[W+2:1])};
        out_lane1 <= {saturate(sum1_im[W+2:1]), saturate(sum1_re[W+2:1])};
    end

    // frame and valid flags
    always_ff @(posedge clk) begin
        if (rst) begin
            first_a   <= 1'b0;
            on_a      <= 1'b0;
            first_b   <= 1'b0;
            on_b      <= 1'b0;
            first_c   <= 1'b0;
            on_c      <= 1'b0;
            first_d   <= 1'b0;
            on_d      <= 1'b0;
            out_frame <= 1'b0;
            out_good  <= 1'b0;
        end else begin
            first_a   <= select_first;
            on_a      <= select_on;
            first_b   <= first_a;
            on_b      <= on_a;
            first_c   <= first_b;
            on_c      <= on_b;
            first_d   <= first_c;
            on_d      <= on_c;
            out_frame <= first_d;
            out_good  <= on_d && good_d;
        end
    end

    always_ff @(posedge clk) begin
        good_a <= select_good;
        good_b <= good_a;
        good_c <= good_b;
        good_d <= good_c;
    end

endmodule
