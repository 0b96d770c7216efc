// Window read sequencer of the delay buffer
//
// The integer delay of window q is sampled in port phase 512 of frame q and
// gives the first word and the misalignment of both streams. The schedule is
// fixed within the frame: stream 0 fetches words 0 and 1 of a window in the
// last period of the window before, then each further word in the cycle after
// its window shifts, and stream 1 does everything one cycle later. The
// fetches thus never share a cycle, and every returned word goes straight to
// the register that the schedule says.
module delay_read #(
    parameter int LATENCY = 524
) (
    input  logic        clk,
    input  logic        rst,
    input  logic [9:0]  phase,
    input  logic [3:0]  frame,
    input  logic        frame_wrapped,
    input  logic        running,
    input  logic [15:0] win_delay,
    output logic        read_request,
    output logic [10:0] read_word,
    output logic        load0,
    output logic        restart0,
    output logic        shift0,
    output logic [5:0]  select0,
    output logic        load1,
    output logic        restart1,
    output logic        shift1,
    output logic [5:0]  select1,
    output logic        out_frame,
    output logic        out_good
);

    // Phases count the samples in the input register, one behind the port.
    // Stream 0 has m = 0 in its window registers at WINDOW_PHASE, and the
    // barrel, the stream stagger and the output register add three cycles.
    localparam int SAMPLE_PHASE = 511;
    localparam int WINDOW_PHASE = LATENCY - 4;
    localparam int FIRST_PHASE  = WINDOW_PHASE - 6;
    localparam int SECOND_PHASE = WINDOW_PHASE - 4;
    localparam int END_PHASE    = WINDOW_PHASE - 16;
    localparam int OUT_PHASE    = WINDOW_PHASE + 2;
    localparam logic [3:0] PERIOD_END = 4'((WINDOW_PHASE - 1) % 16);

    logic        reading;
    logic [15:0] delay;
    logic [16:0] start;
    logic [10:0] pointer0;
    logic [10:0] pointer1;
    logic [4:0]  offset;
    logic        good_next;
    logic [4:0]  request;
    logic [4:0]  first;
    logic        request_next;

    // Fetches start with window 0, so no read is made before the pointers
    // hold a window.
    always_ff @(posedge clk) begin
        if (rst) begin
            reading <= 1'b0;
        end else if (running && phase == 10'(SAMPLE_PHASE)) begin
            reading <= 1'b1;
        end
    end

    // window start
    assign start = {1'b0, frame, 12'd0} - {1'b0, delay};

    always_ff @(posedge clk) begin
        if (phase == 10'(SAMPLE_PHASE)) begin
            delay <= win_delay;
        end
        if (phase == 10'(SAMPLE_PHASE + 1)) begin
            offset <= start[4:0];
            good_next <= frame_wrapped || !start[16];
        end
    end

    // word pointers
    always_ff @(posedge clk) begin
        if (phase == 10'(SAMPLE_PHASE + 1)) begin
            pointer0 <= start[15:5];
        end else if (request[0]) begin
            pointer0 <= pointer0 + 11'd1;
        end
        if (phase == 10'(SAMPLE_PHASE + 2)) begin
            pointer1 <= pointer0 + 11'd64;
        end else if (request[1]) begin
            pointer1 <= pointer1 + 11'd1;
        end
    end

    // Fetch schedule, decided a cycle ahead. Word 65 would fall in the slot
    // at END_PHASE, which is skipped.
    assign request_next = phase == 10'(FIRST_PHASE - 1)
                       || phase == 10'(SECOND_PHASE - 1)
                       || (phase[3:0] == PERIOD_END && phase != 10'(END_PHASE - 1));

    always_ff @(posedge clk) begin
        if (rst) begin
            request <= 5'd0;
        end else begin
            request <= {request[3:0], reading && request_next};
        end
    end

    always_ff @(posedge clk) begin
        first <= {first[3:0], phase == 10'(SECOND_PHASE - 1)};
    end

    assign read_request = request[0] || request[1];
    assign read_word = request[0] ? pointer0 : pointer1;

    // returned words, three cycles after the fetch
    assign load0 = request[3] && !first[3];
    assign restart0 = request[3] && first[3];
    assign load1 = request[4] && !first[4];
    assign restart1 = request[4] && first[4];

    // window shifts and barrel select
    always_ff @(posedge clk) begin
        shift0 <= phase[3:0] == PERIOD_END - 4'd1 && phase != 10'(WINDOW_PHASE - 2);
        shift1 <= shift0;
    end

    always_ff @(posedge clk) begin
        if (phase == 10'(WINDOW_PHASE - 1)) begin
            select0 <= {1'b0, offset};
        end else if (phase[3:0] == PERIOD_END) begin
            select0 <= select0 - 6'd30;
        end else begin
            select0 <= select0 + 6'd2;
        end
        select1 <= select0;
    end

    // output frame and valid flag
    always_ff @(posedge clk) begin
        if (rst) begin
            out_frame <= 1'b0;
            out_good <= 1'b0;
        end else begin
            out_frame <= reading && phase == 10'(OUT_PHASE);
            if (reading && phase == 10'(OUT_PHASE)) begin
                out_good <= good_next;
            end
        end
    end

endmodule
