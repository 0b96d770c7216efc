// Reticulum-SDU: station delay and fringe-tracking unit
module sdu #(
    parameter int FFT_WIDTH = 8
) (
    input  logic        clk_a,
    input  logic        clk_b,
    input  logic        scan_clk,
    input  logic [1:0]  clk_sel,
    output logic [3:0]  clk_status,

    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    input  logic [7:0]  samp_data,
    input  logic        samp_frame,

    output logic [15:0] spec_data,
    output logic        spec_valid,
    output logic        spec_frame,
    output logic        cfg_phase,

    input  logic        s_axi_aresetn,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [7:0]  s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [7:0]  s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp
);

    localparam int W = FFT_WIDTH;

    logic clk_core;
    logic clk_cfg;
    logic rst_core;
    logic rst_cfg;
    logic rst_axi;

    // clocks and resets
    clock_unit u_clock (
        .clk_a         (clk_a),
        .clk_b         (clk_b),
        .scan_clk      (scan_clk),
        .clk_sel       (clk_sel),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .rst_n         (rst_n),
        .s_axi_aresetn (s_axi_aresetn),
        .clk_core      (clk_core),
        .clk_cfg       (clk_cfg),
        .clk_status    (clk_status),
        .rst_core      (rst_core),
        .rst_cfg       (rst_cfg),
        .rst_axi       (rst_axi),
        .cfg_phase     (cfg_phase)
    );

    // scan chains are stitched after placement
    assign scan_out = 4'b0000;

    logic        frame_tick;
    logic        running;
    logic        marker_error;
    logic [15:0] win_delay;
    logic        param_pop;
    logic [31:0] param_phase;
    logic [19:0] param_slope;
    logic [4:0]  param_shift;

    // model unit and AXI4-Lite slave
    model_unit u_model (
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .clk_cfg       (clk_cfg),
        .rst_cfg       (rst_cfg),
        .rst_axi       (rst_axi),
        .scan_en       (scan_en),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .frame_tick    (frame_tick),
        .running       (running),
        .marker_error  (marker_error),
        .cfg_phase     (cfg_phase),
        .win_delay     (win_delay),
        .param_pop     (param_pop),
        .param_phase   (param_phase),
        .param_slope   (param_slope),
        .param_shift   (param_shift)
    );

    logic       fft_in_frame;
    logic       fft_in_good;
    logic [3:0] fft_in_lane0;
    logic [3:0] fft_in_lane1;

    // input registers and delay buffer
    delay_buffer u_delay (
        .clk          (clk_core),
        .rst          (rst_core),
        .samp_data    (samp_data),
        .samp_frame   (samp_frame),
        .win_delay    (win_delay),
        .frame_tick   (frame_tick),
        .running      (running),
        .marker_error (marker_error),
        .out_frame    (fft_in_frame),
        .out_good     (fft_in_good),
        .out_lane0    (fft_in_lane0),
        .out_lane1    (fft_in_lane1)
    );

    logic           fft_out_frame;
    logic           fft_out_good;
    logic [2*W-1:0] fft_out_lane0;
    logic [2*W-1:0] fft_out_lane1;

    // 2,048-point FFT
    fft_core #(
        .W (W)
    ) u_fft (
        .clk       (clk_core),
        .rst       (rst_core),
        .in_frame  (fft_in_frame),
        .in_good   (fft_in_good),
        .in_lane0  (fft_in_lane0),
        .in_lane1  (fft_in_lane1),
        .out_frame (fft_out_frame),
        .out_good  (fft_out_good),
        .out_lane0 (fft_out_lane0),
        .out_lane1 (fft_out_lane1)
    );

    logic           split_frame;
    logic           split_good;
    logic [2*W-1:0] split_lane0;
    logic [2*W-1:0] split_lane1;

    // reorder buffer and real split
    reorder_unit #(
        .W (W)
    ) u_reorder (
        .clk       (clk_core),
        .rst       (rst_core),
        .in_frame  (fft_out_frame),
        .in_good   (fft_out_good),
        .in_lane0  (fft_out_lane0),
        .in_lane1  (fft_out_lane1),
        .out_frame (split_frame),
        .out_good  (split_good),
        .out_lane0 (split_lane0),
        .out_lane1 (split_lane1)
    );

    // fringe rotator and requantizer
    rotator_unit #(
        .W (W)
    ) u_rotator (
        .clk         (clk_core),
        .rst         (rst_core),
        .in_frame    (split_frame),
        .in_good     (split_good),
        .in_lane0    (split_lane0),
        .in_lane1    (split_lane1),
        .param_pop   (param_pop),
        .param_phase (param_phase),
        .param_slope (param_slope),
        .param_shift (param_shift),
        .spec_data   (spec_data),
        .spec_valid  (spec_valid),
        .spec_frame  (spec_frame)
    );

endmodule
