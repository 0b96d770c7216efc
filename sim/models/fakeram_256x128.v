// Simulation model of the kit's fakeram_256x128 (single port, synchronous read)
// A write replaces the whole word and the read port returns the old contents
// of the address. With ce_in low the read port gives X.
module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output [127:0] rd_out;
    input  [7:0]   addr_in;
    input          we_in;
    input  [127:0] wd_in;
    input          clk;
    input          ce_in;

    reg    [127:0] rd_out;
    reg    [127:0] memory [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
