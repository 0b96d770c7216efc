// Model unit: AXI4-Lite slave, shadow and active model, parameter queue
// The slave and the shadow model run on clk_cfg, the active model and the
// queue on clk_core. The two clocks share one root, so values cross between
// them without synchronizers, and the commit is a request held until its
// acknowledge, which works at either clock ratio.
module model_unit (
    input  logic        clk_core,
    input  logic        rst_core,
    input  logic        clk_cfg,
    input  logic        rst_cfg,
    input  logic        rst_axi,
    input  logic        scan_en,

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
    output logic [1:0]  s_axi_rresp,

    input  logic        frame_tick,
    input  logic        running,
    input  logic        marker_error,
    input  logic        cfg_phase,
    output logic [15:0] win_delay,
    input  logic        param_pop,
    output logic [31:0] param_phase,
    output logic [19:0] param_slope,
    output logic [4:0]  param_shift
);

    logic        write_fire;
    logic [7:0]  write_addr;
    logic [31:0] write_data;
    logic [3:0]  write_strb;
    logic        write_mapped;
    logic [7:0]  read_addr;
    logic [31:0] read_data;
    logic        read_mapped;
    logic        commit_request;
    logic        commit_ack;
    logic        marker_seen;
    logic [15:0] shadow_delay_int;
    logic [31:0] shadow_delay_frac;
    logic [31:0] shadow_delay_rate;
    logic [31:0] shadow_phase;
    logic [31:0] shadow_phase_rate;
    logic [4:0]  shadow_shift;
    logic [15:0] active_delay_int;
    logic [31:0] active_delay_frac;
    logic [31:0] active_phase;
    logic [31:0] frame_count;
    logic        push;
    logic [56:0] push_entry;

    // AXI4-Lite handshake
    model_axi u_axi (
        .clk_cfg        (clk_cfg),
        .rst_cfg        (rst_cfg),
        .rst_axi        (rst_axi),
        .scan_en        (scan_en),
        .commit_pending (commit_request),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .write_fire     (write_fire),
        .write_addr     (write_addr),
        .write_data     (write_data),
        .write_strb     (write_strb),
        .write_mapped   (write_mapped),
        .read_addr      (read_addr),
        .read_data      (read_data),
        .read_mapped    (read_mapped)
    );

    // register map and shadow model
    model_regs u_regs (
        .clk_cfg           (clk_cfg),
        .rst_cfg           (rst_cfg),
        .rst_axi           (rst_axi),
        .scan_en           (scan_en),
        .write_fire        (write_fire),
        .write_addr        (write_addr),
        .write_data        (write_data),
        .write_strb        (write_strb),
        .write_mapped      (write_mapped),
        .read_addr         (read_addr),
        .read_data         (read_data),
        .read_mapped       (read_mapped),
        .commit_request    (commit_request),
        .commit_ack        (commit_ack),
        .running           (running),
        .marker_seen       (marker_seen),
        .shadow_delay_int  (shadow_delay_int),
        .shadow_delay_frac (shadow_delay_frac),
        .shadow_delay_rate (shadow_delay_rate),
        .shadow_phase      (shadow_phase),
        .shadow_phase_rate (shadow_phase_rate),
        .shadow_shift      (shadow_shift),
        .active_delay_int  (active_delay_int),
        .active_delay_frac (active_delay_frac),
        .active_phase      (active_phase),
        .frame_count       (frame_count)
    );

    // active model and frame stepping
    model_step u_step (
        .clk_core          (clk_core),
        .rst_core          (rst_core),
        .scan_en           (scan_en),
        .frame_tick        (frame_tick),
        .running           (running),
        .marker_error      (marker_error),
        .cfg_phase         (cfg_phase),
        .commit_request    (commit_request),
        .commit_ack        (commit_ack),
        .shadow_delay_int  (shadow_delay_int),
        .shadow_delay_frac (shadow_delay_frac),
        .shadow_delay_rate (shadow_delay_rate),
        .shadow_phase      (shadow_phase),
        .shadow_phase_rate (shadow_phase_rate),
        .shadow_shift      (shadow_shift),
        .active_delay_int  (active_delay_int),
        .active_delay_frac (active_delay_frac),
        .active_phase      (active_phase),
        .frame_count       (frame_count),
        .marker_seen       (marker_seen),
        .win_delay         (win_delay),
        .push              (push),
        .push_entry        (push_entry)
    );

    // parameter queue to the rotator
    model_queue u_queue (
        .clk_core    (clk_core),
        .rst_core    (rst_core),
        .scan_en     (scan_en),
        .push        (push),
        .push_entry  (push_entry),
        .param_pop   (param_pop),
        .param_phase (param_phase),
        .param_slope (param_slope),
        .param_shift (param_shift)
    );

endmodule
