// fakeregfile_32x46 behind a registered read port
module sram_rf_32x46 (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [4:0]  write_address,
    input  logic [45:0] write_data,
    input  logic        read_enable,
    input  logic [4:0]  read_address,
    output logic [45:0] read_data
);

    logic [45:0] macro_data;

    fakeregfile_32x46 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .rdata_out (macro_data),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({46{1'b1}})
    );

    // the macro's clock-to-output leaves no room for logic in its cycle
    always_ff @(posedge clk) begin
        read_data <= macro_data;
    end

endmodule
