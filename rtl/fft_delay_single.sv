// Delay line of L = 32 or 64 cycles in one regfile macro, one point a word
module fft_delay_single #(
    parameter int W = 10,
    parameter int L = 64
) (
    input  logic           clk,
    input  logic           rst,
    input  logic [2*W-1:0] data_in,
    output logic [2*W-1:0] data_out
);

    localparam int ADDRESS_BITS = (L == 64) ? 6 : 5;
    localparam int DATA_BITS = (L == 64) ? 64 : 46;

    logic [ADDRESS_BITS-1:0] write_address;
    logic [ADDRESS_BITS-1:0] read_address;
    logic [2*W-1:0]          write_data;
    logic [DATA_BITS-1:0]    macro_write_data;
    logic [DATA_BITS-1:0]    read_data;

    // A point written at edge t + 2 is read at edge t + L - 1 and leaves the
    // read register at t + L. The read address therefore runs three words
    // ahead of the write address, and the two never meet.
    always_ff @(posedge clk) begin
        if (rst) begin
            write_address <= '0;
            read_address  <= ADDRESS_BITS'(3);
        end else begin
            write_address <= write_address + 1'b1;
            read_address  <= read_address + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        write_data <= data_in;
    end

    assign macro_write_data = {{(DATA_BITS - 2*W){1'b0}}, write_data};

    if (L == 64) begin : g_64
        sram_rf_64x64 u_ram (
            .clk           (clk),
            .write_enable  (1'b1),
            .write_address (write_address),
            .write_data    (macro_write_data),
            .read_enable   (1'b1),
            .read_address  (read_address),
            .read_data     (read_data)
        );
    end else begin : g_32
        sram_rf_32x46 u_ram (
            .clk           (clk),
            .write_enable  (1'b1),
            .write_address (write_address),
            .write_data    (macro_write_data),
            .read_enable   (1'b1),
            .read_address  (read_address),
            .read_data     (read_data)
        );
    end

    assign data_out = read_data[2*W-1:0];

endmodule
