// Simulation model of the kit macro fakeram_256x64 with plain writes
module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg  [63:0] rd_out;
    input  wire [7:0]  addr_in;
    input  wire        we_in;
    input  wire [63:0] wd_in;
    input  wire        clk;
    input  wire        ce_in;

    reg [63:0] mem [0:255];

    integer i;

    // An unknown address or write enable corrupts the whole array, as the
    // macro gives no guarantee then. The read returns the old word, and an
    // idle cycle leaves the output unknown.
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^addr_in === 1'bx) || (we_in === 1'bx)) begin
                for (i = 0; i < 256; i = i + 1)
                    mem[i] <= {64{1'bx}};
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
