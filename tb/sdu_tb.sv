// Self-checking top-level testbench of Reticulum-SDU, driven by tests/cases
`timescale 1ns/1ps

module sdu_tb;

    localparam int MAX_CYCLES = 65536;
    localparam int MAX_EVENTS = 4096;
    localparam int LATENCY = 2618;
    localparam int FRAME = 1024;
    localparam int TICK = 496;
    localparam int PREROLL = 64;
    localparam int MAX_ERRORS = 20;

    // timing tolerances, in clk_core cycles
    localparam int PENDING_BLUR = 24;
    localparam int IDLE_COMMIT_BLUR = 8;

    // BVALID and RVALID rise one clk_cfg edge after the handshake edge
    localparam int RESPONSE_LAG = 1;
    localparam int RESET_BLUR = 8;

    // event kinds
    localparam logic [7:0] EV_END = 8'h00;
    localparam logic [7:0] EV_INIT = 8'h01;
    localparam logic [7:0] EV_RST_N = 8'h02;
    localparam logic [7:0] EV_ARESETN = 8'h03;
    localparam logic [7:0] EV_MARKER_EXTRA = 8'h04;
    localparam logic [7:0] EV_MARKER_DROP = 8'h05;
    localparam logic [7:0] EV_T0 = 8'h06;
    localparam logic [7:0] EV_CLK_SEL = 8'h07;
    localparam logic [7:0] EV_TEST_MODE = 8'h08;
    localparam logic [7:0] EV_BREADY = 8'h09;
    localparam logic [7:0] EV_RREADY = 8'h0A;
    localparam logic [7:0] EV_SKEW = 8'h0B;
    localparam logic [7:0] EV_ALIGN = 8'h0C;

    // ports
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

    wire clk_obs = clk_status[3];

    // source clocks, always running, at 1 ps resolution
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

    realtime rise_a;
    realtime rise_b;
    realtime rise_scan;

    always @(posedge clk_a) rise_a = $realtime;
    always @(posedge clk_b) rise_b = $realtime;
    always @(posedge scan_clk) rise_scan = $realtime;

    // case files
    logic [7:0]  samples [MAX_CYCLES];
    logic [19:0] expect_words [MAX_CYCLES];
    logic [79:0] events [MAX_EVENTS];

    // cycle count: next_cycle is the index of the coming clk_core rising edge
    int next_cycle = -1000000;

    always @(posedge clk_obs) next_cycle <= next_cycle + 1;

    string test_name;
    int    end_cycle;
    int    event_count;
    int    errors = 0;
    int    first_error_cycle;

    task automatic fail(input string message);
        errors++;
        if (errors == 1)
            first_error_cycle = next_cycle - 1;
        if (errors <= MAX_ERRORS)
            $display("MISMATCH cycle %0d: %s", next_cycle - 1, message);
        if (errors == MAX_ERRORS) begin
            $display("BENCH FAIL %s: %0d mismatches, first at cycle %0d", test_name, errors, first_error_cycle);
            $finish;
        end
    endtask

    function automatic logic [31:0] ev_cycle(input int i);
        return events[i][79:48];
    endfunction

    function automatic logic [7:0] ev_kind(input int i);
        return events[i][47:40];
    endfunction

    function automatic logic [7:0] ev_addr(input int i);
        return events[i][39:32];
    endfunction

    function automatic logic [31:0] ev_data(input int i);
        return events[i][31:0];
    endfunction

    function automatic bit is_write(input int i);
        return ev_kind(i)[7:6] == 2'b01;
    endfunction

    function automatic bit is_read(input int i);
        return ev_kind(i)[7:6] == 2'b10;
    endfunction


    // clock request state
    int  request;
    int  previous_mode;
    logic previous_cfg_phase;
    bit  switching = 1'b0;
    bit  settled = 1'b0;
    real switch_worst = 0.0;
    real min_phase_ps = 1.0e9;
    realtime last_edge;

    function automatic logic [2:0] onehot(input int source);
        return 3'b001 << source;
    endfunction

    function automatic real period_of(input int source);
        return source == 0 ? 0.889 : source == 1 ? 0.977 : 10.0;
    endfunction

    // shortest clk_core phase
    always @(clk_obs) begin
        if (settled) begin
            real phase;
            phase = $floor(($realtime - last_edge) * 1000.0 + 0.5);
            if (phase < min_phase_ps)
                min_phase_ps = phase;
        end
        last_edge = $realtime;
    end

    // never two sources on at once
    always @(clk_status[2:0]) begin
        if (settled && $countones(clk_status[2:0]) > 1)
            fail($sformatf("clk_status %03b has two sources on", clk_status[2:0]));
    end

    bit timed_out;

    task automatic clock_switch(input bit to_test, input bit value, input int offset);
        int  target;
        real slow;
        real cycles;
        realtime requested;
        realtime first_edge;
        if (switching || clk_status[2:0] != onehot(request))
            fail($sformatf("clock request changed while clk_status is %03b", clk_status[2:0]));
        #(offset * 0.01);
        switching = 1'b1;
        requested = $realtime;
        if (to_test)
            test_mode = value;
        else
            clk_sel = {1'b0, value};
        target = test_mode ? 2 : int'(clk_sel[0]);
        slow = period_of(target) > period_of(request) ? period_of(target) : period_of(request);
        timed_out = 1'b0;
        fork
            begin
                #(20 * slow);
                timed_out = 1'b1;
            end
        join_none
        wait (clk_status[2:0] == onehot(target) || timed_out);
        if (timed_out) begin
            fail($sformatf("switch to source %0d not complete in 20 cycles", target));
        end else begin
            @(posedge clk_obs);
        end
        first_edge = $realtime;
        #0.001;
        if (!timed_out && (target == 0 && rise_a != first_edge || target == 1 && rise_b != first_edge || target == 2 && rise_scan != first_edge))
            fail($sformatf("first clk_core edge after the switch is not from source %0d", target));
        cycles = (first_edge - requested) / slow;
        $display("switch %0d -> %0d at %0.3f ns: %0.2f cycles of the slower clock", request, target, requested, cycles);
        if (cycles > switch_worst)
            switch_worst = cycles;
        if (cycles > 7.0)
            fail($sformatf("switch took %0.2f cycles", cycles));
        request = target;
        switching = 1'b0;
    endtask

    event switch_go;
    bit   switch_to_test;
    bit   switch_value;
    int   switch_offset;

    initial begin
        forever begin
            @(switch_go);
            clock_switch(switch_to_test, switch_value, switch_offset);
        end
    end

    // AXI4-Lite master state
    int  write_next;
    int  read_next;
    int  write_event;
    int  read_event;
    bit  write_busy;
    bit  read_busy;
    int  write_start;
    int  read_start;
    int  skew_count;
    int  skew_pending;
    bit  skew_pending_aw_first;
    bit  b_level;
    bit  r_level;
    bit  align;
    bit  align_now;

    // expected slave state: 0 no, 1 yes, 2 either
    int  exp_bvalid;
    int  exp_rvalid;
    logic [1:0]  exp_bresp;
    logic [1:0]  exp_rresp;
    logic [31:0] exp_rdata;
    logic [7:0]  b_addr;
    logic [7:0]  r_addr;
    int  b_delay;
    int  r_delay;
    bit  b_abandoned;
    bit  r_abandoned;
    int  pending;
    int  pending_until;
    bit  running;

    bit  hs_aw;
    bit  hs_b;
    bit  hs_ar;
    bit  hs_r;

    // READY registers as loaded at the coming clk_cfg edge
    int  aw_ready_next;
    int  ar_ready_next;

    // reset state seen by the slave, counted in clk_cfg edges
    bit  core_reset_low;
    bit  axi_reset_low;
    bit  axi_reset_keep;
    bit  core_reset_change;
    bit  axi_reset_change;
    int  core_reset_edges;
    int  axi_reset_edges;
    int  axi_reset_end;

    // In shift the resets follow their pins, so a reset holds exactly in the
    // cycles where its pin is low. Otherwise two synchronizer stages hold it
    // from the second clk_cfg edge after the port falls until the second edge
    // after it rises.
    function automatic bit resets_direct();
        return request == 2 && !switching;
    endfunction

    function automatic int reset_block(input bit low, input int edges, input bit ever);
        if (resets_direct())
            return low ? 1 : 0;
        if (low)
            return edges >= 2 ? 1 : 0;
        if (ever && edges < 2)
            return 1;
        return 0;
    endfunction

    bit core_reset_ever;
    bit axi_reset_ever;

    function automatic int or3(input int a, input int b);
        if (a == 1 || b == 1)
            return 1;
        if (a == 2 || b == 2)
            return 2;
        return 0;
    endfunction

    function automatic int and_not(input bit valid, input int blocked);
        if (!valid || blocked == 1)
            return 0;
        return blocked == 2 ? 2 : 1;
    endfunction

    task automatic check_ready(input string name, input logic ready, input int expected);
        if (ready !== 1'b0 && ready !== 1'b1 || expected != 2 && ready !== expected[0])
            fail($sformatf("%s is %b, expected %0d", name, ready, expected));
    endtask

    // A READY register loads only from low, so it is high for one cycle at a
    // time. The slave is judged on the READY value it showed, which keeps the
    // model exact after a cycle where either value was allowed.
    function automatic int ready_load(input logic ready, input bit valid, input int blocked);
        if (ready === 1'b1)
            return 0;
        return and_not(valid, blocked);
    endfunction

    bit axi_trace;

    task automatic axi_step();
        int blocked;
        int axi_held;

        // effects of the clk_cfg edge that just passed
        if (core_reset_edges < 1000)
            core_reset_edges++;
        if (axi_reset_edges < 1000)
            axi_reset_edges++;
        if (core_reset_change) begin
            core_reset_low = !rst_n;
            core_reset_edges = 0;
            core_reset_ever = 1'b1;
            core_reset_change = 1'b0;
        end
        if (axi_reset_change) begin
            axi_reset_low = !s_axi_aresetn;
            axi_reset_edges = 0;
            axi_reset_ever = 1'b1;
            axi_reset_change = 1'b0;
        end

        if (hs_aw) begin
            b_delay = RESPONSE_LAG + 1;
            exp_bresp = ev_kind(write_event)[5] ? 2'b10 : 2'b00;
            b_addr = ev_addr(write_event);
            b_abandoned = 1'b0;
            // with no frame timing a commit applies at once
            if (ev_addr(write_event) == 8'h04 && ev_kind(write_event)[0] && ev_data(write_event)[0] && !ev_kind(write_event)[5]) begin
                if (running) begin
                    pending = 1;
                end else begin
                    pending = 2;
                    pending_until = next_cycle + IDLE_COMMIT_BLUR;
                end
            end
            write_busy = 1'b0;
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
        end
        if (hs_b)
            exp_bvalid = 0;
        if (hs_ar) begin
            r_delay = RESPONSE_LAG + 1;
            exp_rresp = ev_kind(read_event)[5] ? 2'b10 : 2'b00;
            exp_rdata = ev_data(read_event);
            r_addr = ev_addr(read_event);
            r_abandoned = 1'b0;
            read_busy = 1'b0;
            s_axi_arvalid = 1'b0;
        end
        if (hs_r)
            exp_rvalid = 0;
        if (b_delay > 0) begin
            b_delay--;
            if (b_delay == 0)
                exp_bvalid = 1;
        end
        if (r_delay > 0) begin
            r_delay--;
            if (r_delay == 0)
                exp_rvalid = 1;
        end
        hs_aw = 1'b0;
        hs_b = 1'b0;
        hs_ar = 1'b0;
        hs_r = 1'b0;

        // s_axi_aresetn abandons every transfer; the synchronized reset
        // clears the response registers at the third clk_cfg edge, the
        // direct one in shift at the first
        if (axi_reset_low) begin
            if (axi_reset_edges >= (resets_direct() ? 1 : 3)) begin
                exp_bvalid = 0;
                exp_rvalid = 0;
            end else begin
                if (exp_bvalid != 0)
                    exp_bvalid = 2;
                if (exp_rvalid != 0)
                    exp_rvalid = 2;
            end
            b_abandoned = 1'b1;
            r_abandoned = 1'b1;
            b_delay = 0;
            r_delay = 0;
        end

        // next write
        if (write_busy && skew_count > 0) begin
            skew_count--;
            if (skew_count == 0) begin
                s_axi_awvalid = 1'b1;
                s_axi_wvalid = 1'b1;
            end
        end
        // A transfer presented in the cycle where rst_n falls has its READY
        // cycle just before rst_cfg takes hold and its handshake at that edge.
        if (align && core_reset_low && core_reset_edges == 0)
            align_now = 1'b1;
        if (!write_busy && (!axi_reset_low || axi_reset_keep) && (!align || align_now) && write_next < event_count && int'(ev_cycle(write_next)) <= next_cycle) begin
            write_event = write_next;
            write_busy = 1'b1;
            write_start = next_cycle;
            s_axi_awaddr = ev_addr(write_event);
            s_axi_wdata = ev_data(write_event);
            s_axi_wstrb = ev_kind(write_event)[3:0];
            if (skew_pending > 0) begin
                skew_count = skew_pending;
                s_axi_awvalid = skew_pending_aw_first;
                s_axi_wvalid = !skew_pending_aw_first;
                skew_pending = 0;
            end else begin
                s_axi_awvalid = 1'b1;
                s_axi_wvalid = 1'b1;
            end
            write_next++;
            while (write_next < event_count && !is_write(write_next))
                write_next++;
        end
        if (!read_busy && (!axi_reset_low || axi_reset_keep) && (!align || align_now) && read_next < event_count && int'(ev_cycle(read_next)) <= next_cycle) begin
            read_event = read_next;
            read_busy = 1'b1;
            read_start = next_cycle;
            s_axi_araddr = ev_addr(read_event);
            s_axi_arvalid = 1'b1;
            read_next++;
            while (read_next < event_count && !is_read(read_next))
                read_next++;
        end
        if (align_now) begin
            align = 1'b0;
            align_now = 1'b0;
        end
        s_axi_bready = b_level;
        s_axi_rready = r_level;

        if (write_busy && next_cycle - write_start > 4 * FRAME)
            fail($sformatf("write event %0d to %02h never accepted", write_event, ev_addr(write_event)));
        if (read_busy && next_cycle - read_start > 4 * FRAME)
            fail($sformatf("read event %0d of %02h never accepted", read_event, ev_addr(read_event)));

        #0.05;
        if (axi_trace)
            $display("axi %0d: aw %b%b w %b%b b %b%b/%0d r %b%b/%0d ar %b%b pend %0d", next_cycle, s_axi_awvalid, s_axi_awready,
                     s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, exp_bvalid, s_axi_rvalid, s_axi_rready, exp_rvalid,
                     s_axi_arvalid, s_axi_arready, pending);

        // s_axi_aresetn at the coming edge drops a handshake made there
        axi_held = reset_block(axi_reset_low, axi_reset_edges, axi_reset_ever);

        // write channel
        check_ready("AWREADY", s_axi_awready, aw_ready_next);
        check_ready("WREADY", s_axi_wready, aw_ready_next);
        if (s_axi_awready !== s_axi_wready)
            fail("AWREADY and WREADY differ");
        if (s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready && axi_held == 0)
            hs_aw = 1'b1;
        blocked = or3(reset_block(core_reset_low, core_reset_edges, core_reset_ever), axi_held);
        blocked = or3(blocked, pending);
        blocked = or3(blocked, b_delay > 0 ? 1 : exp_bvalid);
        aw_ready_next = ready_load(s_axi_awready, s_axi_awvalid && s_axi_wvalid, blocked);
        if (exp_bvalid != 2 && s_axi_bvalid !== exp_bvalid[0])
            fail($sformatf("BVALID is %b, expected %0d", s_axi_bvalid, exp_bvalid));
        // an OKAY response holds steady; one that the reset turns into SLVERR is judged at its handshake
        if (s_axi_bvalid && exp_bvalid != 0 && !b_abandoned && (s_axi_bready || exp_bresp == 2'b00)) begin
            if (s_axi_bresp !== exp_bresp)
                fail($sformatf("BRESP %0d, expected %0d for the write of %02h", s_axi_bresp, exp_bresp, b_addr));
        end
        if (s_axi_bvalid && s_axi_bready && exp_bvalid != 0)
            hs_b = 1'b1;

        // read channel
        check_ready("ARREADY", s_axi_arready, ar_ready_next);
        if (s_axi_arvalid && s_axi_arready && axi_held == 0)
            hs_ar = 1'b1;
        blocked = or3(reset_block(core_reset_low, core_reset_edges, core_reset_ever), axi_held);
        blocked = or3(blocked, r_delay > 0 ? 1 : exp_rvalid);
        ar_ready_next = ready_load(s_axi_arready, s_axi_arvalid, blocked);
        if (exp_rvalid != 2 && s_axi_rvalid !== exp_rvalid[0])
            fail($sformatf("RVALID is %b, expected %0d", s_axi_rvalid, exp_rvalid));
        if (s_axi_rvalid && exp_rvalid != 0 && !r_abandoned && (s_axi_rready || exp_rresp == 2'b00)) begin
            if (s_axi_rresp !== exp_rresp || s_axi_rdata !== exp_rdata)
                fail($sformatf("read of %02h gave %08h resp %0d, expected %08h resp %0d", r_addr,
                               s_axi_rdata, s_axi_rresp, exp_rdata, exp_rresp));
        end
        if (s_axi_rvalid && s_axi_rready && exp_rvalid != 0)
            hs_r = 1'b1;
    endtask

    // core events of one cycle, applied before its rising edge
    int core_next;
    int reset_until;
    int last_frame;
    int frame_interval;
    bit frame_interval_bad;

    task automatic drive_cycle(input int n);
        bit marker;
        marker = n >= 0 && n < end_cycle && n % FRAME == 0;
        while (core_next < event_count && int'(ev_cycle(core_next)) <= n) begin
            if (!is_write(core_next) && !is_read(core_next)) begin
                case (ev_kind(core_next))
                    EV_RST_N: begin
                        rst_n = 1'b0;
                        core_reset_change = 1'b1;
                        reset_until = n + int'(ev_data(core_next));
                        running = 1'b0;
                        pending = 2;
                        pending_until = n + RESET_BLUR;
                    end
                    EV_ARESETN: begin
                        s_axi_aresetn = 1'b0;
                        axi_reset_change = 1'b1;
                        axi_reset_end = n + int'(ev_data(core_next));
                        axi_reset_keep = ev_addr(core_next)[0];
                        if (!axi_reset_keep) begin
                            s_axi_awvalid = 1'b0;
                            s_axi_wvalid = 1'b0;
                            s_axi_arvalid = 1'b0;
                            write_busy = 1'b0;
                            read_busy = 1'b0;
                            skew_count = 0;
                        end
                        pending = 2;
                        pending_until = n + RESET_BLUR;
                    end
                    EV_MARKER_EXTRA: marker = 1'b1;
                    EV_MARKER_DROP: marker = 1'b0;
                    EV_T0: running = 1'b1;
                    EV_CLK_SEL, EV_TEST_MODE: begin
                        switch_to_test = ev_kind(core_next) == EV_TEST_MODE;
                        switch_value = ev_data(core_next)[0];
                        switch_offset = int'(ev_addr(core_next));
                        -> switch_go;
                    end
                    EV_BREADY: b_level = ev_data(core_next)[0];
                    EV_RREADY: r_level = ev_data(core_next)[0];
                    EV_ALIGN: align = 1'b1;
                    EV_SKEW: begin
                        skew_pending = int'(ev_data(core_next));
                        skew_pending_aw_first = ev_addr(core_next) == 0;
                    end
                    default: ;
                endcase
            end
            core_next++;
        end
        // the first marker after reset starts the frame timing
        if (marker && rst_n)
            running = 1'b1;

        if (n == reset_until) begin
            rst_n = 1'b1;
            core_reset_change = 1'b1;
        end
        if (n == axi_reset_end) begin
            s_axi_aresetn = 1'b1;
            axi_reset_change = 1'b1;
        end

        // frame tick ends a pending commit
        if (running && n >= 0 && n % FRAME == TICK && pending == 1) begin
            pending = 2;
            pending_until = n + PENDING_BLUR;
        end
        if (pending == 2 && n >= pending_until)
            pending = 0;

        samp_data = n >= 0 && n < end_cycle ? samples[n] : 8'h00;
        samp_frame = marker;
    endtask

    // spectra, frame markers and clock status of one cycle
    task automatic check_cycle(input int n);
        logic [19:0] word;
        int          mode;
        word = n >= LATENCY ? expect_words[n - LATENCY] : 20'h00000;
        if (word[19:16] == 4'h1) begin
            if (spec_valid !== 1'b1 || spec_data !== word[15:0] || spec_frame !== ((n - LATENCY) % FRAME == 0))
                fail($sformatf("spectrum valid %b frame %b data %04h, expected 1 %b %04h", spec_valid, spec_frame,
                               spec_data, (n - LATENCY) % FRAME == 0, word[15:0]));
        end else if (word[19:16] == 4'h0) begin
            if (spec_valid !== 1'b0 || spec_frame !== 1'b0 || spec_data !== 16'h0000)
                fail($sformatf("spectrum valid %b frame %b data %04h, expected idle", spec_valid, spec_frame, spec_data));
        end

        // code 1000 is never sent
        if (spec_valid === 1'b1 && (spec_data[3:0] === 4'b1000 || spec_data[7:4] === 4'b1000 ||
                                    spec_data[11:8] === 4'b1000 || spec_data[15:12] === 4'b1000))
            fail($sformatf("spectrum data %04h carries code 1000", spec_data));

        if (spec_frame === 1'b1) begin
            if (last_frame >= 0) begin
                frame_interval = n - last_frame;
                if (frame_interval != FRAME)
                    frame_interval_bad = 1'b1;
            end
            last_frame = n;
        end

        // divided clock phase and steady clock status
        if (!switching) begin
            mode = request;
            if (clk_status[2:0] !== onehot(request))
                fail($sformatf("clk_status %03b, expected %03b", clk_status[2:0], onehot(request)));
            if (mode == 2) begin
                if (cfg_phase !== 1'b1)
                    fail("cfg_phase low in shift");
            end else if (previous_mode == 2) begin
                if (cfg_phase !== 1'b0)
                    fail("cfg_phase high in the first functional cycle after shift");
            end else if (previous_mode >= 0 && cfg_phase === previous_cfg_phase) begin
                fail("cfg_phase does not alternate");
            end
            previous_mode = mode;
        end
        previous_cfg_phase = cfg_phase;
    endtask

    // watchdog
    realtime last_rise;

    always @(posedge clk_obs) last_rise = $realtime;

    initial begin
        forever begin
            #200;
            if (settled && $realtime - last_rise > 1000.0) begin
                $display("BENCH FAIL %s: clk_core stopped at %0.3f ns, cycle %0d", test_name, last_rise, next_cycle);
                $finish;
            end
            if ($realtime > 5.0e6) begin
                $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, next_cycle);
                $finish;
            end
        end
    end

    task automatic clear_state();
        errors = 0;
        first_error_cycle = 0;
        settled = 1'b0;
        switching = 1'b0;
        min_phase_ps = 1.0e9;
        switch_worst = 0.0;
        last_frame = -1;
        frame_interval = 0;
        frame_interval_bad = 1'b0;
        previous_mode = -1;
        previous_cfg_phase = 1'b0;
        reset_until = -1;
        axi_reset_end = -1;
        pending = 0;
        running = 1'b0;
        b_level = 1'b1;
        r_level = 1'b1;
        align = 1'b0;
        align_now = 1'b0;
        exp_bvalid = 0;
        exp_rvalid = 0;
        b_delay = 0;
        r_delay = 0;
        hs_aw = 1'b0;
        hs_b = 1'b0;
        hs_ar = 1'b0;
        hs_r = 1'b0;
        aw_ready_next = 0;
        ar_ready_next = 0;
        skew_count = 0;
        skew_pending = 0;
        write_busy = 1'b0;
        read_busy = 1'b0;
        core_reset_low = 1'b0;
        axi_reset_low = 1'b0;
        axi_reset_keep = 1'b0;
        core_reset_change = 1'b0;
        axi_reset_change = 1'b0;
        core_reset_edges = 1000;
        axi_reset_edges = 1000;
        core_reset_ever = 1'b0;
        axi_reset_ever = 1'b0;
    endtask

    // inputs at rest, both resets asserted
    task automatic rest_inputs();
        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 4'b0000;
        samp_data = 8'h00;
        samp_frame = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 8'h00;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 32'h0;
        s_axi_wstrb = 4'h0;
        s_axi_bready = 1'b1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 8'h00;
        s_axi_rready = 1'b1;
    endtask

    task automatic load_case(input string name);
        string dir;
        int    n;
        test_name = name;
        dir = {"tests/cases/", test_name, "/"};
        for (n = 0; n < MAX_EVENTS; n++)
            events[n] = '1;
        for (n = 0; n < MAX_CYCLES; n++)
            expect_words[n] = 20'hEEEEE;
        $readmemh({dir, "samples.hex"}, samples);
        $readmemh({dir, "expect.hex"}, expect_words);
        $readmemh({dir, "events.hex"}, events);
        event_count = 0;
        end_cycle = -1;
        for (n = 0; n < MAX_EVENTS; n++) begin
            if (events[n] === '1)
                break;
            event_count = n + 1;
            if (ev_kind(n) == EV_END)
                end_cycle = int'(ev_cycle(n));
            if (ev_kind(n) == EV_INIT)
                clk_sel = {1'b0, ev_data(n)[0]};
        end
        if (end_cycle < LATENCY || end_cycle > MAX_CYCLES || expect_words[end_cycle - LATENCY - 1][19:16] == 4'hE) begin
            $display("BENCH FAIL %s: case files in %s missing or short", test_name, dir);
            $finish;
        end
        write_next = 0;
        while (write_next < event_count && !is_write(write_next))
            write_next++;
        read_next = 0;
        while (read_next < event_count && !is_read(read_next))
            read_next++;
        core_next = 0;
        request = int'(clk_sel[0]);
        $display("test %s: %0d cycles, %0d events, clk_sel %0d", test_name, end_cycle, event_count, clk_sel[0]);
    endtask

    // one case from the release of both resets to its last cycle
    task automatic run_case();
        int n;

        // The mux has no reset and settles within three cycles of each
        // source, so nothing is judged before five scan_clk cycles.
        repeat (5) @(posedge scan_clk);
        for (n = 0; n < 1000 && clk_status[2:0] !== onehot(request); n++)
            #0.5;
        if (clk_status[2:0] !== onehot(request)) begin
            $display("BENCH FAIL %s: clk_status %03b after 500 ns", test_name, clk_status[2:0]);
            $finish;
        end
        repeat (4) @(negedge clk_obs);
        settled = 1'b1;
        repeat (32) @(negedge clk_obs);

        // release both resets between clk_cfg edges
        next_cycle = -PREROLL;
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        core_reset_change = 1'b1;
        axi_reset_change = 1'b1;

        forever begin
            @(negedge clk_obs);
            check_cycle(next_cycle - 1);
            if (next_cycle >= end_cycle)
                break;
            drive_cycle(next_cycle);
            if (cfg_phase)
                axi_step();
        end

        // all transfers done
        if (write_next < event_count || read_next < event_count || write_busy || read_busy)
            fail("transfers left at the end of the run");
        if (test_name == "workload") begin
            $display("FIGURE frame_cycles %0d", frame_interval);
            if (frame_interval_bad || frame_interval != FRAME)
                fail("spec_frame interval is not 1024 cycles");
        end
        if (test_name == "clock_switch") begin
            $display("FIGURE clk_min_phase_ps %0d", int'(min_phase_ps));
            $display("FIGURE clk_switch_cycles %0.2f", switch_worst);
        end
        if (min_phase_ps < 444.0)
            fail($sformatf("clk_core phase of %0.1f ps", min_phase_ps));
    endtask

    // A run can hold several cases, as +test=NAME,NAME. Each later case starts
    // from both resets held for 64 cycles, and its clock is selected while
    // they are still held.
    initial begin
        string list;
        string names[$];
        int    first;
        int    failed;
        int    n;

        clear_state();
        rest_inputs();
        clk_sel = 2'b00;
        axi_trace = $test$plusargs("axi_trace");

        if (!$value$plusargs("test=%s", list)) begin
            $display("BENCH FAIL: no +test=NAME");
            $finish;
        end
        first = 0;
        for (n = 0; n <= list.len(); n++) begin
            if (n == list.len() || list.getc(n) == ",") begin
                names.push_back(list.substr(first, n - 1));
                first = n + 1;
            end
        end

        failed = 0;
        foreach (names[i]) begin
            if (i > 0) begin
                settled = 1'b0;
                rest_inputs();
                repeat (64) @(negedge clk_obs);
                clear_state();
            end
            load_case(names[i]);
            run_case();
            if (errors == 0) begin
                $display("case %s passed", test_name);
            end else begin
                $display("BENCH FAIL %s: %0d mismatches, first at cycle %0d", test_name, errors, first_error_cycle);
                failed++;
            end
        end
        if (failed == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d of %0d cases failed", failed, names.size());
        $finish;
    end

endmodule
