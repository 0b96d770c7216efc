// Glitch-free mux of clk_a, clk_b and scan_clk
// Each source has a kit clock gate, and the three gated clocks are ORed into
// clk_core. A gate's enable is formed in its own source's domain from
// synchronized copies of the request and of the other two on flags, so it opens
// only after both other sources have stopped. The on flag is the enable taken
// on the falling edge, which is the state of the gate's latch while the source
// is high, so it falls exactly when the last gated pulse ends.
module clock_mux (
    input  logic clk_a,
    input  logic clk_b,
    input  logic scan_clk,
    input  logic select_b,
    input  logic test_mode,
    output logic clk_core,
    output logic on_a,
    output logic on_b,
    output logic on_scan
);

    logic a_test;
    logic a_select;
    logic a_sees_b;
    logic a_sees_scan;
    logic b_test;
    logic b_select;
    logic b_sees_a;
    logic b_sees_scan;
    logic scan_test;
    logic scan_sees_a;
    logic scan_sees_b;
    logic enable_a;
    logic enable_b;
    logic enable_scan;
    logic gated_a;
    logic gated_b;
    logic gated_scan;

    // clk_a domain
    clock_sync u_sync_a_test (
        .clk (clk_a),
        .d   (test_mode),
        .q   (a_test)
    );

    clock_sync u_sync_a_select (
        .clk (clk_a),
        .d   (select_b),
        .q   (a_select)
    );

    clock_sync u_sync_a_on_b (
        .clk (clk_a),
        .d   (on_b),
        .q   (a_sees_b)
    );

    clock_sync u_sync_a_on_scan (
        .clk (clk_a),
        .d   (on_scan),
        .q   (a_sees_scan)
    );

    assign enable_a = ~a_test & ~a_select & ~a_sees_b & ~a_sees_scan;

    always_ff @(negedge clk_a) begin
        on_a <= enable_a;
    end

    clock_gate u_gate_a (
        .clk         (clk_a),
        .enable      (enable_a),
        .test_enable (1'b0),
        .gated_clk   (gated_a)
    );

    // clk_b domain
    clock_sync u_sync_b_test (
        .clk (clk_b),
        .d   (test_mode),
        .q   (b_test)
    );

    clock_sync u_sync_b_select (
        .clk (clk_b),
        .d   (select_b),
        .q   (b_select)
    );

    clock_sync u_sync_b_on_a (
        .clk (clk_b),
        .d   (on_a),
        .q   (b_sees_a)
    );

    clock_sync u_sync_b_on_scan (
        .clk (clk_b),
        .d   (on_scan),
        .q   (b_sees_scan)
    );

    assign enable_b = ~b_test & b_select & ~b_sees_a & ~b_sees_scan;

    always_ff @(negedge clk_b) begin
        on_b <= enable_b;
    end

    clock_gate u_gate_b (
        .clk         (clk_b),
        .enable      (enable_b),
        .test_enable (1'b0),
        .gated_clk   (gated_b)
    );

    // scan_clk domain, where clk_sel plays no part
    clock_sync u_sync_scan_test (
        .clk (scan_clk),
        .d   (test_mode),
        .q   (scan_test)
    );

    clock_sync u_sync_scan_on_a (
        .clk (scan_clk),
        .d   (on_a),
        .q   (scan_sees_a)
    );

    clock_sync u_sync_scan_on_b (
        .clk (scan_clk),
        .d   (on_b),
        .q   (scan_sees_b)
    );

    assign enable_scan = scan_test & ~scan_sees_a & ~scan_sees_b;

    always_ff @(negedge scan_clk) begin
        on_scan <= enable_scan;
    end

    clock_gate u_gate_scan (
        .clk         (scan_clk),
        .enable      (enable_scan),
        .test_enable (1'b0),
        .gated_clk   (gated_scan)
    );

    // clk_core
    OR3x4_ASAP7_75t_L u_core_or (
        .A (gated_a),
        .B (gated_b),
        .C (gated_scan),
        .Y (clk_core)
    );

endmodule
