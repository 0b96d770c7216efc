// AXI4-Lite slave handshake of the model unit
// READY comes from registers, so no port path runs from VALID to READY within
// a clk_cfg cycle. When both halves of a request are valid and the slave is
// free, READY rises for one cycle and the request is registered at the edge
// that ends it. The request is carried out at the next edge, where BVALID or
// RVALID rises. A request whose second edge finds rst_cfg active is answered
// with SLVERR and has no effect.
module model_axi (
    input  logic        clk_cfg,
    input  logic        rst_cfg,
    input  logic        rst_axi,
    input  logic        scan_en,
    input  logic        commit_pending,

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

    output logic        write_fire,
    output logic [7:0]  write_addr,
    output logic [31:0] write_data,
    output logic [3:0]  write_strb,
    input  logic        write_mapped,
    output logic [7:0]  read_addr,
    input  logic [31:0] read_data,
    input  logic        read_mapped
);

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    logic write_ready;
    logic read_ready;
    logic write_busy;
    logic read_busy;
    logic write_accept;
    logic read_accept;
    logic write_clk;
    logic read_clk;
    logic rdata_clk;
    logic rdata_enable;

    // ready
    always_ff @(posedge clk_cfg) begin
        if (rst_axi) begin
            write_ready <= 1'b0;
            read_ready  <= 1'b0;
        end else begin
            write_ready <= ~write_ready & s_axi_awvalid & s_axi_wvalid & ~write_busy
                         & ~s_axi_bvalid & ~commit_pending & ~rst_cfg;
            read_ready  <= ~read_ready & s_axi_arvalid & ~read_busy & ~s_axi_rvalid & ~rst_cfg;
        end
    end

    assign s_axi_awready = write_ready;
    assign s_axi_wready  = write_ready;
    assign s_axi_arready = read_ready;

    // handshake
    assign write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;
    assign read_accept  = read_ready & s_axi_arvalid;

    // write request
    clock_gate u_gate_write (
        .clk         (clk_cfg),
        .enable      (write_accept),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_addr <= s_axi_awaddr;
        write_data <= s_axi_wdata;
        write_strb <= s_axi_wstrb;
    end

    // write response
    always_ff @(posedge clk_cfg) begin
        if (rst_axi) begin
            write_busy   <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp  <= RESP_OKAY;
        end else begin
            write_busy <= write_accept;
            if (write_busy) begin
                s_axi_bvalid <= 1'b1;
                s_axi_bresp  <= (rst_cfg | ~write_mapped) ? RESP_SLVERR : RESP_OKAY;
            end else if (s_axi_bready) begin
                s_axi_bvalid <= 1'b0;
            end
        end
    end

    assign write_fire = write_busy & ~rst_cfg;

    // read request
    clock_gate u_gate_read (
        .clk         (clk_cfg),
        .enable      (read_accept),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_addr <= s_axi_araddr;
    end

    // read response
    always_ff @(posedge clk_cfg) begin
        if (rst_axi) begin
            read_busy    <= 1'b0;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp  <= RESP_OKAY;
        end else begin
            read_busy <= read_accept;
            if (read_busy) begin
                s_axi_rvalid <= 1'b1;
                s_axi_rresp  <= (rst_cfg | ~read_mapped) ? RESP_SLVERR : RESP_OKAY;
            end else if (s_axi_rready) begin
                s_axi_rvalid <= 1'b0;
            end
        end
    end

    assign rdata_enable = read_busy | rst_axi;

    clock_gate u_gate_rdata (
        .clk         (clk_cfg),
        .enable      (rdata_enable),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (rst_axi | rst_cfg) begin
            s_axi_rdata <= 32'd0;
        end else begin
            s_axi_rdata <= read_data;
        end
    end

endmodule
