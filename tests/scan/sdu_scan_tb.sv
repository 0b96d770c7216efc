// Scan shift bench for the stitched sdu netlist
`timescale 1ns/1ps

module sdu_scan_tb;

    localparam int CHAINS = 4;
    localparam int MAX_CYCLES = 4000;
    localparam int EXTRA_CYCLES = 128;
    localparam int STATUS_WAIT = 2000;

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

    // clocks
    initial begin
        clk_a = 1'b0;
        forever #0.4445 clk_a = ~clk_a;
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

    // expected length and inversions of each chain, from the runner
    int length [CHAINS];
    int inversions [CHAINS];
    int cycles;

    initial begin
        cycles = 0;
        for (int i = 0; i < CHAINS; i++) begin
            int value;
            if (!$value$plusargs($sformatf("length%0d=%%d", i), value)) begin
                $display("SCAN FAIL: no length for chain %0d", i);
                $finish;
            end
            length[i] = value;
            if (!$value$plusargs($sformatf("inversions%0d=%%d", i), value)) begin
                $display("SCAN FAIL: no inversion count for chain %0d", i);
                $finish;
            end
            inversions[i] = value;
            if (length[i] < 1 || length[i] + EXTRA_CYCLES > MAX_CYCLES) begin
                $display("SCAN FAIL: chain %0d length %0d out of range", i, length[i]);
                $finish;
            end
            if (length[i] + EXTRA_CYCLES > cycles) begin
                cycles = length[i] + EXTRA_CYCLES;
            end
        end
    end

    // watchdog, in simulated time
    initial begin
        #100000;
        $display("SCAN FAIL: watchdog at %.3f ns", $realtime);
        $finish;
    end

    // pattern: one 31-bit LFSR a chain, x^31 + x^28 + 1
    logic [30:0] lfsr [CHAINS];
    logic        pattern [CHAINS][MAX_CYCLES];
    logic        seen [CHAINS][MAX_CYCLES];

    function automatic logic [30:0] lfsr_next(input logic [30:0] state);
        return {state[29:0], state[30] ^ state[27]};
    endfunction

    // Waits up to STATUS_WAIT scan_clk periods for clk_status[2:0] to show one source
    task automatic wait_status(input logic [2:0] status);
        int waited;
        waited = 0;
        while (clk_status[2:0] !== status && waited < STATUS_WAIT) begin
            @(negedge scan_clk);
            waited++;
        end
        if (clk_status[2:0] !== status) begin
            $display("SCAN FAIL: clk_status[2:0] %b, waited for %b", clk_status[2:0], status);
            $finish;
        end
        $display("clk_status[2:0] %b at %.1f ns", status, $realtime);
    endtask

    int failures;
    int unknowns;
    int mismatches;

    // Finds the delay in cycles, 1 to the longest chain, at which scan_out
    // repeats the pattern with either polarity, or 0 if none fits.
    task automatic find_delay(input int i, output int delay, output logic inverted);
        delay = 0;
        inverted = 1'b0;
        for (int candidate = 1; candidate <= cycles - EXTRA_CYCLES / 2 && delay == 0; candidate++) begin
            for (int polarity = 0; polarity < 2 && delay == 0; polarity++) begin
                bit fits;
                fits = 1'b1;
                for (int k = candidate - 1; k < cycles && fits; k++) begin
                    if (seen[i][k] !== (pattern[i][k - candidate + 1] ^ polarity[0])) begin
                        fits = 1'b0;
                    end
                end
                if (fits) begin
                    delay = candidate;
                    inverted = polarity[0];
                end
            end
        end
    endtask

    // sequence
    initial begin
        clk_sel = 2'b00;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 4'b0000;
        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        samp_data = 8'h00;
        samp_frame = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 8'h00;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 32'h0;
        s_axi_wstrb = 4'h0;
        s_axi_bready = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 8'h00;
        s_axi_rready = 1'b0;
        for (int i = 0; i < CHAINS; i++) begin
            lfsr[i] = 31'h1234_5678 ^ (31'h0101_0101 * (i + 1));
        end

        // Select sequence: clk_a alone after power-up, then test_mode, and
        // shift once the scan source alone runs.
        #1;
        wait_status(3'b001);
        @(negedge scan_clk);
        test_mode = 1'b1;
        wait_status(3'b100);
        @(negedge scan_clk);
        scan_en = 1'b1;

        // Shift: scan_in changes at the falling edge of scan_clk, and
        // scan_out is sampled there after each rising edge.
        for (int k = 0; k <= cycles; k++) begin
            @(negedge scan_clk);
            for (int i = 0; i < CHAINS; i++) begin
                if (k > 0) begin
                    seen[i][k - 1] = scan_out[i];
                end
                if (k < cycles) begin
                    pattern[i][k] = lfsr[i][0];
                    scan_in[i] = lfsr[i][0];
                    lfsr[i] = lfsr_next(lfsr[i]);
                end
            end
        end
        $display("shifted %0d cycles, %.1f ns", cycles, $realtime);

        // The bit shifted in ahead of edge k shows at scan_out after edge
        // k + length - 1, inverted once a flop and once an inverter.
        failures = 0;
        for (int i = 0; i < CHAINS; i++) begin
            logic expected;
            logic inverted;
            int delay;
            unknowns = 0;
            mismatches = 0;
            for (int k = length[i] - 1; k < cycles; k++) begin
                expected = pattern[i][k - length[i] + 1] ^ inversions[i][0];
                if (seen[i][k] !== 1'b0 && seen[i][k] !== 1'b1) begin
                    unknowns++;
                end else if (seen[i][k] !== expected) begin
                    mismatches++;
                end
            end
            if (unknowns == 0 && mismatches == 0) begin
                $display("chain %0d: %0d flops, %0d inversions, %0d bits compared, all match",
                         i, length[i], inversions[i], cycles - length[i] + 1);
            end else begin
                failures++;
                find_delay(i, delay, inverted);
                $display("chain %0d: %0d flops, %0d inversions: %0d unknown and %0d wrong of %0d bits",
                         i, length[i], inversions[i], unknowns, mismatches, cycles - length[i] + 1);
                if (delay > 0 && inverted) begin
                    $display("chain %0d: the pattern shows inverted after %0d cycles", i, delay);
                end else if (delay > 0) begin
                    $display("chain %0d: the pattern shows after %0d cycles", i, delay);
                end else begin
                    $display("chain %0d: the pattern shows at no delay", i);
                end
            end
        end

        if (failures == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL: %0d chains", failures);
        end
        $finish;
    end

endmodule
