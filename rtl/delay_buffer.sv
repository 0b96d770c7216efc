// Input and delay buffer unit
//
// Samples are registered at the port, packed eight cycles to a 64-bit word and
// written to eight single-port banks that hold the last 65,536 samples. Each
// frame the window at the model's integer delay is read back as two streams
// 2,048 samples apart, two samples a cycle each, which the FFT takes as
// z[m] and z[m + 1024]. The timing is fixed by the first marker, and
// out_frame follows a port marker cycle by exactly LATENCY cycles (plus a
// whole number of frames) for every delay.
module delay_buffer (
    input  logic        clk,
    input  logic        rst,
    input  logic [7:0]  samp_data,
    input  logic        samp_frame,
    input  logic [15:0] win_delay,
    output logic        frame_tick,
    output logic        running,
    output logic        marker_error,
    output logic        out_frame,
    output logic        out_good,
    output logic [3:0]  out_lane0,
    output logic [3:0]  out_lane1
);

    localparam int LATENCY = 524;

    logic [7:0]  in_data;
    logic [9:0]  phase;
    logic [3:0]  frame;
    logic        frame_wrapped;

    // port registers and frame timing
    delay_frame u_frame (
        .clk           (clk),
        .rst           (rst),
        .samp_data     (samp_data),
        .samp_frame    (samp_frame),
        .in_data       (in_data),
        .phase         (phase),
        .frame         (frame),
        .frame_wrapped (frame_wrapped),
        .running       (running),
        .marker_error  (marker_error),
        .frame_tick    (frame_tick)
    );

    logic        write_go;
    logic        write_pending;
    logic [10:0] write_word;
    logic [63:0] write_data;

    // write packing
    delay_write u_write (
        .clk           (clk),
        .rst           (rst),
        .in_data       (in_data),
        .phase         (phase),
        .frame         (frame),
        .write_go      (write_go),
        .write_pending (write_pending),
        .write_word    (write_word),
        .write_data    (write_data)
    );

    logic        read_request;
    logic [10:0] read_word;
    logic        load0;
    logic        restart0;
    logic        shift0;
    logic [5:0]  select0;
    logic        load1;
    logic        restart1;
    logic        shift1;
    logic [5:0]  select1;

    // read sequencer
    delay_read #(
        .LATENCY (LATENCY)
    ) u_read (
        .clk           (clk),
        .rst           (rst),
        .phase         (phase),
        .frame         (frame),
        .frame_wrapped (frame_wrapped),
        .running       (running),
        .win_delay     (win_delay),
        .read_request  (read_request),
        .read_word     (read_word),
        .load0         (load0),
        .restart0      (restart0),
        .shift0        (shift0),
        .select0       (select0),
        .load1         (load1),
        .restart1      (restart1),
        .shift1        (shift1),
        .select1       (select1),
        .out_frame     (out_frame),
        .out_good      (out_good)
    );

    logic [63:0] return_data;

    // banks
    delay_bank u_bank (
        .clk           (clk),
        .rst           (rst),
        .read_request  (read_request),
        .read_word     (read_word),
        .write_pending (write_pending),
        .write_word    (write_word),
        .write_data    (write_data),
        .write_go      (write_go),
        .return_data   (return_data)
    );

    logic [3:0] pair0;

    // stream 0, samples 2m and 2m + 1 of the window
    delay_stream u_stream0 (
        .clk         (clk),
        .load        (load0),
        .restart     (restart0),
        .shift       (shift0),
        .select      (select0),
        .return_data (return_data),
        .pair        (pair0)
    );

    // stream 1, samples 2,048 later, one cycle behind stream 0
    delay_stream u_stream1 (
        .clk         (clk),
        .load        (load1),
        .restart     (restart1),
        .shift       (shift1),
        .select      (select1),
        .return_data (return_data),
        .pair        (out_lane1)
    );

    // realign stream 0
    always_ff @(posedge clk) begin
        out_lane0 <= pair0;
    end

endmodule
