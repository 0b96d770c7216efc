// Clocking: clock mux, clk_cfg divider and reset synchronizers
// clk_sel[1] is reserved and left unread. scan_en has no use here, since the
// mux gates keep their test enable low and the flops of this unit stay out of
// the scan chains.
module clock_unit (
    input  logic       clk_a,
    input  logic       clk_b,
    input  logic       scan_clk,
    input  logic [1:0] clk_sel,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic       rst_n,
    input  logic       s_axi_aresetn,
    output logic       clk_core,
    output logic       clk_cfg,
    output logic [3:0] clk_status,
    output logic       rst_core,
    output logic       rst_cfg,
    output logic       rst_axi,
    output logic       cfg_phase
);

    logic on_a;
    logic on_b;
    logic on_scan;

    // clock mux
    clock_mux u_mux (
        .clk_a     (clk_a),
        .clk_b     (clk_b),
        .scan_clk  (scan_clk),
        .select_b  (clk_sel[0]),
        .test_mode (test_mode),
        .clk_core  (clk_core),
        .on_a      (on_a),
        .on_b      (on_b),
        .on_scan   (on_scan)
    );

    // divider, bypassed while the scan source is on
    clock_divider u_divider (
        .clk_core  (clk_core),
        .bypass    (on_scan),
        .clk_cfg   (clk_cfg),
        .cfg_phase (cfg_phase)
    );

    assign clk_status = {clk_core, on_scan, on_b, on_a};

    // reset synchronizers
    clock_reset_sync u_rst_core (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (rst_core)
    );

    clock_reset_sync u_rst_cfg (
        .clk       (clk_cfg),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (rst_cfg)
    );

    clock_reset_sync u_rst_axi (
        .clk       (clk_cfg),
        .rst_n     (s_axi_aresetn),
        .test_mode (test_mode),
        .rst       (rst_axi)
    );

endmodule
