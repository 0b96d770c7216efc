// Register map of the model unit on clk_cfg
// Holds the shadow model, the commit request and the sticky marker error, and
// forms the read data for the registered read address. A commit request stays
// high until the clk_core side acknowledges it, and the slave accepts no write
// meanwhile, so the shadow model cannot change under a pending commit.
module model_regs (
    input  logic        clk_cfg,
    input  logic        rst_cfg,
    input  logic        rst_axi,
    input  logic        scan_en,

    input  logic        write_fire,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strb,
    output logic        write_mapped,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_data,
    output logic        read_mapped,

    output logic        commit_request,
    input  logic        commit_ack,
    input  logic        running,
    input  logic        marker_seen,

    output logic [15:0] shadow_delay_int,
    output logic [31:0] shadow_delay_frac,
    output logic [31:0] shadow_delay_rate,
    output logic [31:0] shadow_phase,
    output logic [31:0] shadow_phase_rate,
    output logic [4:0]  shadow_shift,

    input  logic [15:0] active_delay_int,
    input  logic [31:0] active_delay_frac,
    input  logic [31:0] active_phase,
    input  logic [31:0] frame_count
);

    localparam logic [31:0] ID_VALUE = 32'h5344_5531;

    localparam logic [5:0] ADDR_ID                = 6'h00;
    localparam logic [5:0] ADDR_CONTROL           = 6'h01;
    localparam logic [5:0] ADDR_STATUS            = 6'h02;
    localparam logic [5:0] ADDR_DELAY_INT         = 6'h04;
    localparam logic [5:0] ADDR_DELAY_FRAC        = 6'h05;
    localparam logic [5:0] ADDR_DELAY_RATE        = 6'h06;
    localparam logic [5:0] ADDR_PHASE             = 6'h07;
    localparam logic [5:0] ADDR_PHASE_RATE        = 6'h08;
    localparam logic [5:0] ADDR_SHIFT             = 6'h09;
    localparam logic [5:0] ADDR_ACTIVE_DELAY_INT  = 6'h0C;
    localparam logic [5:0] ADDR_ACTIVE_DELAY_FRAC = 6'h0D;
    localparam logic [5:0] ADDR_ACTIVE_PHASE      = 6'h0E;
    localparam logic [5:0] ADDR_FRAME_COUNT       = 6'h0F;

    logic       shadow_rst;
    logic [5:0] write_index;
    logic [5:0] read_index;
    logic       write_aligned;
    logic       read_aligned;
    logic       commit_write;
    logic       clear_write;
    logic       marker_error_q;

    assign shadow_rst = rst_cfg | rst_axi;

    // address decode
    assign write_index   = write_addr[7:2];
    assign read_index    = read_addr[7:2];
    assign write_aligned = (write_addr[1:0] == 2'b00);
    assign read_aligned  = (read_addr[1:0] == 2'b00);

    always_comb begin
        case (write_index)
            ADDR_ID, ADDR_CONTROL, ADDR_STATUS,
            ADDR_DELAY_INT, ADDR_DELAY_FRAC, ADDR_DELAY_RATE,
            ADDR_PHASE, ADDR_PHASE_RATE, ADDR_SHIFT,
            ADDR_ACTIVE_DELAY_INT, ADDR_ACTIVE_DELAY_FRAC,
            ADDR_ACTIVE_PHASE, ADDR_FRAME_COUNT: write_mapped = write_aligned;
            default:                             write_mapped = 1'b0;
        endcase
    end

    // shadow model
    model_shadow_word #(
        .WIDTH (16),
        .RESET (32'h0000_0840)
    ) u_delay_int (
        .clk     (clk_cfg),
        .rst     (shadow_rst),
        .scan_en (scan_en),
        .write   (write_fire & write_aligned & (write_index == ADDR_DELAY_INT)),
        .strb    (write_strb),
        .data    (write_data),
        .value   (shadow_delay_int)
    );

    model_shadow_word #(
        .WIDTH (32),
        .RESET (32'd0)
    ) u_delay_frac (
        .clk     (clk_cfg),
        .rst     (shadow_rst),
        .scan_en (scan_en),
        .write   (write_fire & write_aligned & (write_index == ADDR_DELAY_FRAC)),
        .strb    (write_strb),
        .data    (write_data),
        .value   (shadow_delay_frac)
    );

    model_shadow_word #(
        .WIDTH (32),
        .RESET (32'd0)
    ) u_delay_rate (
        .clk     (clk_cfg),
        .rst     (shadow_rst),
        .scan_en (scan_en),
        .write   (write_fire & write_aligned & (write_index == ADDR_DELAY_RATE)),
        .strb    (write_strb),
        .data    (write_data),
        .value   (shadow_delay_rate)
    );

    model_shadow_word #(
        .WIDTH (32),
        .RESET (32'd0)
    ) u_phase (
        .clk     (clk_cfg),
        .rst     (shadow_rst),
        .scan_en (scan_en),
        .write   (write_fire & write_aligned & (write_index == ADDR_PHASE)),
        .strb    (write_strb),
        .data    (write_data),
        .value   (shadow_phase)
    );

    model_shadow_word #(
        .WIDTH (32),
        .RESET (32'd0)
    ) u_phase_rate (
        .clk     (clk_cfg),
        .rst     (shadow_rst),
        .scan_en (scan_en),
        .write   (write_fire & write_aligned & (write_index == ADDR_PHASE_RATE)),
        .strb    (write_strb),
        .data    (write_data),
        .value   (shadow_phase_rate)
    );

    model_shadow_word #(
        .WIDTH (5),
        .RESET (32'd8)
    ) u_shift (
        .clk     (clk_cfg),
        .rst     (shadow_rst),
        .scan_en (scan_en),
        .write   (write_fire & write_aligned & (write_index == ADDR_SHIFT)),
        .strb    (write_strb),
        .data    (write_data),
        .value   (shadow_shift)
    );

    // commit request, held until the clk_core side acknowledges it
    assign commit_write = write_fire & write_aligned & (write_index == ADDR_CONTROL)
                        & write_strb[0] & write_data[0];

    always_ff @(posedge clk_cfg) begin
        if (shadow_rst) begin
            commit_request <= 1'b0;
        end else if (commit_ack) begin
            commit_request <= 1'b0;
        end else if (commit_write) begin
            commit_request <= 1'b1;
        end
    end

    // sticky marker error, where a new marker wins over the clearing write
    assign clear_write = write_fire & write_aligned & (write_index == ADDR_STATUS)
                       & write_strb[0] & write_data[2];

    always_ff @(posedge clk_cfg) begin
        if (shadow_rst) begin
            marker_error_q <= 1'b0;
        end else if (marker_seen) begin
            marker_error_q <= 1'b1;
        end else if (clear_write) begin
            marker_error_q <= 1'b0;
        end
    end

    // read data
    always_comb begin
        read_data   = 32'd0;
        read_mapped = read_aligned;
        case (read_index)
            ADDR_ID:                read_data = ID_VALUE;
            ADDR_CONTROL:           read_data = {31'd0, commit_request};
            ADDR_STATUS:            read_data = {29'd0, marker_error_q, running, commit_request};
            ADDR_DELAY_INT:         read_data = {16'd0, shadow_delay_int};
            ADDR_DELAY_FRAC:        read_data = shadow_delay_frac;
            ADDR_DELAY_RATE:        read_data = shadow_delay_rate;
            ADDR_PHASE:             read_data = shadow_phase;
            ADDR_PHASE_RATE:        read_data = shadow_phase_rate;
            ADDR_SHIFT:             read_data = {27'd0, shadow_shift};
            ADDR_ACTIVE_DELAY_INT:  read_data = {16'd0, active_delay_int};
            ADDR_ACTIVE_DELAY_FRAC: read_data = active_delay_frac;
            ADDR_ACTIVE_PHASE:      read_data = active_phase;
            ADDR_FRAME_COUNT:       read_data = frame_count;
            default:                read_mapped = 1'b0;
        endcase
        if (!read_aligned) begin
            read_data = 32'd0;
        end
    end

endmodule
