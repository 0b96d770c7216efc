// Delay line of L = 128, 256 or 512 cycles in regfile macros, two points a word
module fft_delay_packed #(
    parameter int W = 10,
    parameter int L = 256
) (
    input  logic           clk,
    input  logic           rst,
    input  logic [2*W-1:0] data_in,
    output logic [2*W-1:0] data_out
);

    // L = 512 spans two 128-word macros, selected by the top address bit
    localparam int BANKS = (L == 512) ? 2 : 1;
    localparam int ADDRESS_BITS = (L == 512) ? 8 : (L == 256) ? 7 : 6;

    logic                    phase;
    logic                    write_enable;
    logic [ADDRESS_BITS-1:0] write_address;
    logic [ADDRESS_BITS-1:0] read_address;
    logic [2*W-1:0]          held;
    logic [4*W-1:0]          write_data;
    logic [63:0]             macro_write_data;
    logic [63:0]             read_data [BANKS];
    logic [4*W-1:0]          word;
    logic [2*W-1:0]          upper;

    // A word is packed in phase 1, written in the next cycle and read in
    // phase 1 again, L - 5 cycles later. The read address therefore runs two
    // words ahead of the write address, and reads and writes never share a
    // cycle.
    always_ff @(posedge clk) begin
        if (rst) begin
            phase         <= 1'b0;
            write_enable  <= 1'b0;
            write_address <= '0;
            read_address  <= ADDRESS_BITS'(2);
        end else begin
            phase        <= ~phase;
            write_enable <= phase;
            if (write_enable) begin
                write_address <= write_address + 1'b1;
            end
            if (phase) begin
                read_address <= read_address + 1'b1;
            end
        end
    end

    // pack two points
    always_ff @(posedge clk) begin
        held <= data_in;
        if (phase) begin
            write_data <= {data_in, held};
        end
    end

    assign macro_write_data = {{(64 - 4*W){1'b0}}, write_data};

    if (BANKS == 2) begin : g_two_banks
        logic [1:0] read_bank;

        for (genvar bank = 0; bank < 2; bank++) begin : g_bank
            sram_rf_128x64 u_ram (
                .clk           (clk),
                .write_enable  (write_enable && (write_address[7] == bank[0])),
                .write_address (write_address[6:0]),
                .write_data    (macro_write_data),
                .read_enable   (phase && (read_address[7] == bank[0])),
                .read_address  (read_address[6:0]),
                .read_data     (read_data[bank])
            );
        end

        // bank of the word now in the read registers
        always_ff @(posedge clk) begin
            read_bank <= {read_bank[0], read_address[7]};
        end

        assign word = read_data[read_bank[1]][4*W-1:0];
    end else if (L == 256) begin : g_256
        sram_rf_128x64 u_ram (
            .clk           (clk),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (macro_write_data),
            .read_enable   (phase),
            .read_address  (read_address),
            .read_data     (read_data[0])
        );

        assign word = read_data[0][4*W-1:0];
    end else begin : g_128
        sram_rf_64x64 u_ram (
            .clk           (clk),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (macro_write_data),
            .read_enable   (phase),
            .read_address  (read_address),
            .read_data     (read_data[0])
        );

        assign word = read_data[0][4*W-1:0];
    end

    // unpack, first point in phase 1
    always_ff @(posedge clk) begin
        if (phase) begin
            data_out <= word[2*W-1:0];
            upper    <= word[4*W-1:2*W];
        end else begin
            data_out <= upper;
        end
    end

endmodule
