// Twiddle factor W_M^e for one lane from an octant table, three stages
module fft_twiddle_table #(
    parameter int  M     = 2048,
    localparam int LOG_M = (M == 2048) ? 11 : (M == 512) ? 9 : (M == 128) ? 7 : (M == 32) ? 5 : 3
) (
    input  logic                clk,
    input  logic [LOG_M-1:0]    exponent,
    output logic signed [11:0]  cos_value,
    output logic signed [11:0]  sin_value
);

    localparam int OFFSET_BITS = LOG_M - 2;
    localparam logic [OFFSET_BITS:0] QUARTER = 1 << OFFSET_BITS;
    localparam logic [OFFSET_BITS-1:0] EIGHTH = OFFSET_BITS'(M / 8);

    logic [OFFSET_BITS-1:0] offset;
    logic [1:0]             quadrant;
    logic [1:0]             table_quadrant;
    logic                   swap;
    logic [OFFSET_BITS-1:0] index;
    logic [10:0]            table_cos;
    logic [10:0]            table_sin;
    logic [10:0]            octant_cos;
    logic [10:0]            octant_sin;

    // stage 1: quadrant, and the octant index mirrored above M/8
    assign offset = exponent[OFFSET_BITS-1:0];

    always_ff @(posedge clk) begin
        quadrant <= exponent[LOG_M-1:OFFSET_BITS];
    end

    if (M > 8) begin : g_mirror
        logic [OFFSET_BITS:0] mirrored;

        assign mirrored = QUARTER - offset;

        always_ff @(posedge clk) begin
            swap <= offset > EIGHTH;
            if (offset > EIGHTH) begin
                index <= mirrored[OFFSET_BITS-1:0];
            end else begin
                index <= offset;
            end
        end
    end else begin : g_direct
        // W_8 needs only entries 0 and 1, which is e mod 2
        assign swap = 1'b0;

        always_ff @(posedge clk) begin
            index <= offset;
        end
    end

    // stage 2: table, with cos and sin exchanged above M/8
    if (M == 2048) begin : g_2048
        fft_twiddle_rom2048 u_rom (.index(index), .cos_value(table_cos), .sin_value(table_sin));
    end else if (M == 512) begin : g_512
        fft_twiddle_rom512 u_rom (.index(index), .cos_value(table_cos), .sin_value(table_sin));
    end else if (M == 128) begin : g_128
        fft_twiddle_rom128 u_rom (.index(index), .cos_value(table_cos), .sin_value(table_sin));
    end else if (M == 32) begin : g_32
        fft_twiddle_rom32 u_rom (.index(index), .cos_value(table_cos), .sin_value(table_sin));
    end else begin : g_8
        fft_twiddle_rom8 u_rom (.index(index), .cos_value(table_cos), .sin_value(table_sin));
    end

    always_ff @(posedge clk) begin
        table_quadrant <= quadrant;
        octant_cos     <= swap ? table_sin : table_cos;
        octant_sin     <= swap ? table_cos : table_sin;
    end

    // stage 3: turn into the quadrant, which is 0, 1 or 2 as e < 3M/4
    always_ff @(posedge clk) begin
        case (table_quadrant)
            2'd0: begin
                cos_value <= 12'(octant_cos);
                sin_value <= 12'(octant_sin);
            end
            2'd1: begin
                cos_value <= -12'(octant_sin);
                sin_value <= 12'(octant_cos);
            end
            default: begin
                cos_value <= -12'(octant_cos);
                sin_value <= -12'(octant_sin);
            end
        endcase
    end

endmodule
