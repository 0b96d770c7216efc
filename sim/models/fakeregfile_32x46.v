// Simulation model of the kit's fakeregfile_32x46 (1R1W, synchronous read)
// Enables and mask bits are active high. A read and a write of one address at
// the same edge return the old data. With ren_in low the read port gives X.
module fakeregfile_32x46 (
    rclk,
    wclk,
    rdata_out,
    wen_in,
    ren_in,
    raddr_in,
    waddr_in,
    wdata_in,
    wmask_in
);

    input          rclk;
    input          wclk;
    output [45:0]  rdata_out;
    input          wen_in;
    input          ren_in;
    input  [4:0]   raddr_in;
    input  [4:0]   waddr_in;
    input  [45:0]  wdata_in;
    input  [45:0]  wmask_in;

    reg    [45:0]  rdata_out;
    reg    [45:0]  memory [0:31];

    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end

    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= memory[raddr_in];
        else
            rdata_out <= {46{1'bx}};
    end

endmodule
