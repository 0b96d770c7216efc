// clk_cfg divider and its phase output
// The divider register toggles on clk_core and a kit AO22 cell chooses between
// it and clk_core itself. While the scan source is on, the AO22 passes clk_core
// and the register is held at 0, so the first functional edge after shift is a
// rising edge of clk_cfg and dropping the bypass adds no edge.
module clock_divider (
    input  logic clk_core,
    input  logic bypass,
    output logic clk_cfg,
    output logic cfg_phase
);

    logic divider_q;
    logic phase_q;
    logic bypass_n;

    always_ff @(posedge clk_core) begin
        if (bypass) begin
            divider_q <= 1'b0;
        end else begin
            divider_q <= ~divider_q;
        end
    end

    // high in the clk_core cycle that ends on a rising edge of clk_cfg
    always_ff @(posedge clk_core) begin
        if (bypass) begin
            phase_q <= 1'b1;
        end else begin
            phase_q <= divider_q;
        end
    end

    assign cfg_phase = phase_q;
    assign bypass_n  = ~bypass;

    // clock select
    AO22x2_ASAP7_75t_L u_cfg_mux (
        .A1 (clk_core),
        .A2 (bypass),
        .B1 (divider_q),
        .B2 (bypass_n),
        .Y  (clk_cfg)
    );

endmodule
