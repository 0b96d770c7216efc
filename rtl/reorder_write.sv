// Pairing of FFT output cycles into reorder words and their write requests
module reorder_write #(
    parameter int W = 10
) (
    input  logic           clk,
    input  logic           rst,
    input  logic           in_frame,
    input  logic           in_good,
    input  logic [2*W-1:0] in_lane0,
    input  logic [2*W-1:0] in_lane1,
    output logic [3:0]     write_enable,
    output logic [7:0]     write_address,
    output logic [8*W-1:0] write_data,
    output logic           frame_closing,
    output logic           closing_bank,
    output logic           closing_good
);

    logic [2*W-1:0] lane0;
    logic [2*W-1:0] lane1;
    logic [2*W-1:0] held0;
    logic [2*W-1:0] held1;
    logic [9:0]     count;
    logic           active;
    logic           bank;
    logic           good;
    logic [1:0]     target;

    // input registers
    always_ff @(posedge clk) begin
        lane0 <= in_lane0;
        lane1 <= in_lane1;
    end

    // position in the frame, 0 when point 0 is in the input register
    always_ff @(posedge clk) begin
        if (rst) begin
            count  <= '0;
            active <= 1'b0;
            bank   <= 1'b0;
            good   <= 1'b0;
        end else if (in_frame) begin
            count  <= '0;
            active <= 1'b1;
            bank   <= ~bank;
            good   <= in_good;
        end else begin
            count <= count + 10'd1;
            if (count == 10'd1023) begin
                active <= 1'b0;
            end
        end
    end

    // even cycles wait for their odd partner
    always_ff @(posedge clk) begin
        if (!count[0]) begin
            held0 <= lane0;
            held1 <= lane1;
        end
    end

    // word j = bitrev10(count - 1): bit 8 picks the macro, bits 7:0 the address
    assign write_data = {held0, lane0, held1, lane1};
    assign target     = {bank, count[1]};

    for (genvar k = 0; k < 8; k++) begin : g_address
        assign write_address[k] = count[9-k];
    end

    for (genvar m = 0; m < 4; m++) begin : g_enable
        assign write_enable[m] = active && count[0] && (target == 2'(m));
    end

    // second-last cycle of the frame
    assign frame_closing = active && (count == 10'd1022);
    assign closing_bank  = bank;
    assign closing_good  = good;

endmodule
