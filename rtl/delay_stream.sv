// One read stream of the delay buffer: two-word window, prefetch word and barrel
//
// In read cycle m the window holds words m / 16 and m / 16 + 1 of the stream,
// and the prefetch word holds the next one until the window shifts. The pair
// starts at sample select = s + 2 (m mod 16) of the window, where s is the
// window's misalignment (0 to 31), so the barrel picks a nine-sample group
// first and the pair from it a cycle later.
module delay_stream (
    input  logic        clk,
    input  logic        load,
    input  logic        restart,
    input  logic        shift,
    input  logic [5:0]  select,
    input  logic [63:0] return_data,
    output logic [3:0]  pair
);

    logic [63:0]  word_low;
    logic [63:0]  word_high;
    logic [63:0]  prefetch;
    logic [129:0] window;
    logic [17:0]  group;
    logic [2:0]   pick;

    // window and prefetch
    always_ff @(posedge clk) begin
        if (load) begin
            prefetch <= return_data;
        end
    end

    always_ff @(posedge clk) begin
        if (restart) begin
            word_low <= prefetch;
            word_high <= return_data;
        end else if (shift) begin
            word_low <= word_high;
            word_high <= prefetch;
        end
    end

    // barrel, group of samples 8a to 8a + 8
    assign window = {2'b00, word_high, word_low};

    always_ff @(posedge clk) begin
        group <= window[16 * select[5:3] +: 18];
        pick <= select[2:0];
    end

    // barrel, pair of samples r and r + 1 of the group
    always_ff @(posedge clk) begin
        pair <= group[2 * pick +: 4];
    end

endmodule
