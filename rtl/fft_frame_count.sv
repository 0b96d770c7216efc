// Position within the frame of the point at one pipeline stage
module fft_frame_count #(
    parameter int BITS  = 10,
    parameter int ALIGN = 1
) (
    input  logic            clk,
    input  logic            rst,
    input  logic            frame_sync,
    output logic [BITS-1:0] count
);

    // The stage sees point 0 ALIGN cycles after frame_sync, so the count
    // restarts one cycle after frame_sync at 1 - ALIGN.
    localparam int PERIOD = 1 << BITS;
    localparam logic [BITS-1:0] START = BITS'((PERIOD - (ALIGN - 1) % PERIOD) % PERIOD);

    always_ff @(posedge clk) begin
        if (rst) begin
            count <= '0;
        end else if (frame_sync) begin
            count <= START;
        end else begin
            count <= count + 1'b1;
        end
    end

endmodule
