// Shadow register with one clock gate per written byte
module model_shadow_word #(
    parameter int          WIDTH = 32,
    parameter logic [31:0] RESET = 32'd0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             write,
    input  logic [3:0]       strb,
    input  logic [31:0]      data,
    output logic [WIDTH-1:0] value
);

    localparam int BYTES = (WIDTH + 7) / 8;

    for (genvar i = 0; i < BYTES; i++) begin : gen_byte
        localparam int LOW  = 8 * i;
        localparam int HIGH = (8 * i + 7 < WIDTH) ? 8 * i + 7 : WIDTH - 1;

        logic            byte_enable;
        logic            byte_clk;
        logic [HIGH:LOW] byte_q;

        assign byte_enable = rst | (write & strb[i]);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (byte_enable),
            .test_enable (scan_en),
            .gated_clk   (byte_clk)
        );

        always_ff @(posedge byte_clk) begin
            if (rst) begin
                byte_q <= RESET[HIGH:LOW];
            end else begin
                byte_q <= data[HIGH:LOW];
            end
        end

        assign value[HIGH:LOW] = byte_q;
    end

endmodule
