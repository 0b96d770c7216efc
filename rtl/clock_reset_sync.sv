// Reset synchronizer with test-mode bypass, active-high output
module clock_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst
);

    logic rst_n_sync;

    // assertion and release both wait for a clock edge
    clock_sync u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_n_sync)
    );

    // in test mode the pin drives the reset directly
    assign rst = test_mode ? ~rst_n : ~rst_n_sync;

endmodule
