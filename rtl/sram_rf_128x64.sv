// fakeregfile_128x64 behind a registered read port
module sram_rf_128x64 (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data
);

    logic [63:0] macro_data;

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .rdata_out (macro_data),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

    // the macro's clock-to-output leaves no room for logic in its cycle
    always_ff @(posedge clk) begin
        read_data <= macro_data;
    end

endmodule
