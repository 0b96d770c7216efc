// Pin registers of one reorder macro, placed next to it
module reorder_port #(
    parameter int W = 10
) (
    input  logic           clk,
    input  logic           rst,
    input  logic           write_enable,
    input  logic [7:0]     write_address,
    input  logic [8*W-1:0] write_data,
    input  logic           read_enable,
    input  logic [7:0]     read_address,
    output logic [8*W-1:0] read_data
);

    logic           chip_enable_pin;
    logic           write_enable_pin;
    logic [7:0]     address_pin;
    logic [8*W-1:0] data_pin;
    logic [127:0]   macro_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            chip_enable_pin  <= 1'b0;
            write_enable_pin <= 1'b0;
        end else begin
            chip_enable_pin  <= write_enable || read_enable;
            write_enable_pin <= write_enable;
        end
    end

    always_ff @(posedge clk) begin
        address_pin <= write_enable ? write_address : read_address;
        if (write_enable) begin
            data_pin <= write_data;
        end
    end

    sram_256x128 u_sram (
        .clk          (clk),
        .chip_enable  (chip_enable_pin),
        .write_enable (write_enable_pin),
        .address      (address_pin),
        .write_data   ({{(128-8*W){1'b0}}, data_pin}),
        .read_data    (macro_data)
    );

    assign read_data = macro_data[8*W-1:0];

endmodule
