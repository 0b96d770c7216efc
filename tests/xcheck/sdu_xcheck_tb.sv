// Four-state check: no control output of sdu is unknown after both resets
`timescale 1ns/1ps

module sdu_xcheck_tb;

    localparam int RUN_CYCLES = 3000;
    localparam int MAX_REPORTS = 10;

    logic        clk_a;
    logic        clk_b;
    logic        scan_clk;
    logic [1:0]  clk_sel;
    logic [3:0]  clk_status;
    logic        rst_n;
    logic        test_mode;
    logic        scan_en;
    logic [3:0]  scan_in;
    logic [3:0]  scan_out;
    logic [7:0]  samp_data;
    logic        samp_frame;
    logic [15:0] spec_data;
    logic        spec_valid;
    logic        spec_frame;
    logic        cfg_phase;
    logic        s_axi_aresetn;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [7:0]  s_axi_awaddr;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [7:0]  s_axi_araddr;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;

    sdu dut (
        .clk_a         (clk_a),
        .clk_b         (clk_b),
        .scan_clk      (scan_clk),
        .clk_sel       (clk_sel),
        .clk_status    (clk_status),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .samp_data     (samp_data),
        .samp_frame    (samp_frame),
        .spec_data     (spec_data),
        .spec_valid    (spec_valid),
        .spec_frame    (spec_frame),
        .cfg_phase     (cfg_phase),
        .s_axi_aresetn (s_axi_aresetn),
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
        .s_axi_rresp   (s_axi_rresp)
    );

    // source clocks
    initial begin
        clk_a = 1'b0;
        forever begin
            #0.445 clk_a = 1'b1;
            #0.444 clk_a = 1'b0;
        end
    end

    initial begin
        clk_b = 1'b0;
        #0.137;
        forever begin
            #0.489 clk_b = 1'b1;
            #0.488 clk_b = 1'b0;
        end
    end

    initial begin
        scan_clk = 1'b0;
        #1.3;
        forever begin
            #5 scan_clk = 1'b1;
            #5 scan_clk = 1'b0;
        end
    end

    wire clk_obs = clk_status[3];

    // clk_cfg edges, seen from the ports
    // cfg_phase is high in the clk_core cycle that ends on a clk_cfg edge, so
    // the bench decides a handshake on the falling edge of clk_core ahead of it.
    int core_edges = 0;
    int cfg_edges = 0;

    always @(posedge clk_obs) begin
        core_edges++;
    end

    always @(posedge clk_obs) begin
        if (cfg_phase === 1'b1) begin
            cfg_edges++;
        end
    end

    // checker
    bit checking = 1'b0;
    int samples = 0;
    int unknowns = 0;

    task automatic report_unknown(input string name, input string value);
        unknowns++;
        if (unknowns <= MAX_REPORTS) begin
            $display("UNKNOWN at %.3f ns: %s = %s", $realtime, name, value);
        end
    endtask

    task automatic check_outputs;
        samples++;
        if ($isunknown(spec_valid)) report_unknown("spec_valid", $sformatf("%b", spec_valid));
        if ($isunknown(spec_frame)) report_unknown("spec_frame", $sformatf("%b", spec_frame));
        if ($isunknown(cfg_phase)) report_unknown("cfg_phase", $sformatf("%b", cfg_phase));
        if ($isunknown(clk_status)) report_unknown("clk_status", $sformatf("%b", clk_status));
        if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
        if ($isunknown(s_axi_awready)) report_unknown("s_axi_awready", $sformatf("%b", s_axi_awready));
        if ($isunknown(s_axi_wready)) report_unknown("s_axi_wready", $sformatf("%b", s_axi_wready));
        if ($isunknown(s_axi_bvalid)) report_unknown("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
        if ($isunknown(s_axi_bresp)) report_unknown("s_axi_bresp", $sformatf("%b", s_axi_bresp));
        if ($isunknown(s_axi_arready)) report_unknown("s_axi_arready", $sformatf("%b", s_axi_arready));
        if ($isunknown(s_axi_rvalid)) report_unknown("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
        if ($isunknown(s_axi_rresp)) report_unknown("s_axi_rresp", $sformatf("%b", s_axi_rresp));
        if (spec_valid === 1'b0 && $isunknown(spec_data)) report_unknown("spec_data", $sformatf("%b", spec_data));
    endtask

    // Sampled half a phase away from each clk_a edge, where zero-delay
    // evaluation has settled.
    always @(negedge clk_a) begin
        #0.2;
        if (checking) check_outputs;
    end

    always @(posedge clk_a) begin
        #0.2;
        if (checking) check_outputs;
    end

    // AXI4-Lite master
    localparam int MAX_WAIT = 64;

    bit axi_failed = 1'b0;

    // An unknown cfg_phase would hold the bench here, so the wait gives up
    // after a few cycles and the handshake test below sees no ready.
    task automatic wait_cfg_setup;
        int cycles;
        cycles = 0;
        do begin
            @(negedge clk_obs);
            cycles++;
        end while (cfg_phase !== 1'b1 && cycles < 4);
    endtask

    task automatic after_edge;
        @(posedge clk_obs);
        #0.05;
    endtask

    task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
        bit done;
        int tries;
        after_edge;
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        done = 1'b0;
        tries = 0;
        while (!done && tries < MAX_WAIT) begin
            wait_cfg_setup;
            tries++;
            done = (s_axi_awready === 1'b1) && (s_axi_wready === 1'b1);
            after_edge;
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        done = 1'b0;
        tries = 0;
        while (!done && tries < MAX_WAIT) begin
            wait_cfg_setup;
            tries++;
            done = (s_axi_bvalid === 1'b1);
            after_edge;
        end
        if (done) begin
            $display("write 0x%02h: done, bresp %b", address, s_axi_bresp);
        end else begin
            $display("write 0x%02h: no handshake", address);
            axi_failed = 1'b1;
        end
    endtask

    task automatic axi_read(input logic [7:0] address);
        bit done;
        int tries;
        logic [31:0] data;
        after_edge;
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        done = 1'b0;
        tries = 0;
        while (!done && tries < MAX_WAIT) begin
            wait_cfg_setup;
            tries++;
            done = (s_axi_arready === 1'b1);
            after_edge;
        end
        s_axi_arvalid = 1'b0;
        done = 1'b0;
        tries = 0;
        while (!done && tries < MAX_WAIT) begin
            wait_cfg_setup;
            tries++;
            done = (s_axi_rvalid === 1'b1);
            data = s_axi_rdata;
            after_edge;
        end
        if (done) begin
            $display("read 0x%02h: done, rresp %b, data %h", address, s_axi_rresp, data);
        end else begin
            $display("read 0x%02h: no handshake", address);
            axi_failed = 1'b1;
        end
    endtask

    // samples and frame markers
    int sample_count = 0;

    always @(posedge clk_a) begin
        #0.1;
        samp_data <= $urandom;
        samp_frame <= (sample_count % 1024) == 100;
        sample_count++;
    end

    // watchdog, in simulated time
    initial begin
        #10000;
        $display("XCHECK FAIL: watchdog at %.3f ns", $realtime);
        $finish;
    end

    bit failed;

    // sequence
    initial begin
        clk_sel = 2'b00;
        test_mode = 1'b1;
        scan_en = 1'b0;
        scan_in = 4'b0000;
        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 8'h00;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 32'h0;
        s_axi_wstrb = 4'h0;
        s_axi_bready = 1'b1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 8'h00;
        s_axi_rready = 1'b1;

        // The divider toggles and has no reset, so four-state simulation can
        // only resolve it by a pass through shift, which holds it at 0. We
        // start in shift for ten scan_clk periods and then request clk_a.
        test_mode = 1'b1;
        #100;
        test_mode = 1'b0;

        // Both resets stay low for 20 more scan_clk periods, which covers the
        // mux settling and the synchronizers.
        #200;
        rst_n = 1'b1;
        #20;
        s_axi_aresetn = 1'b1;
        checking = 1'b1;
        $display("resets released at %.3f ns, clk_status %b", $realtime, clk_status);

        axi_write(8'h1C, 32'h1234_5678);
        axi_write(8'h04, 32'h0000_0001);
        axi_read(8'h00);
        axi_read(8'h08);
        axi_read(8'h38);

        repeat (RUN_CYCLES) @(posedge clk_a);
        checking = 1'b0;

        $display("checked %0d samples, %0d unknown values, over %0d clk_core and %0d clk_cfg edges",
                 samples, unknowns, core_edges, cfg_edges);

        // the run must have selected clk_a and clocked both domains
        failed = 1'b0;
        if (unknowns > 0) begin
            $display("XCHECK FAIL: unknown control outputs");
            failed = 1'b1;
        end
        if (clk_status[2:0] !== 3'b001) begin
            $display("XCHECK FAIL: clk_status %b, clk_a not selected", clk_status);
            failed = 1'b1;
        end
        if (core_edges < RUN_CYCLES || cfg_edges < RUN_CYCLES / 2 - 10) begin
            $display("XCHECK FAIL: too few clock edges");
            failed = 1'b1;
        end
        if (axi_failed) begin
            $display("XCHECK FAIL: an AXI4-Lite transfer did not complete");
            failed = 1'b1;
        end
        if (!failed) begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
