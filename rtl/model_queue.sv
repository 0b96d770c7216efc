// Three-entry parameter queue from the frame tick to the rotator
// Entry 0 is the head and drives the rotator directly from its register. A pop
// moves the entries down by one, and a push writes the first free entry after
// any pop of the same cycle. A pop of an empty queue and a push into a full
// one are ignored.
module model_queue (
    input  logic        clk_core,
    input  logic        rst_core,
    input  logic        scan_en,
    input  logic        push,
    input  logic [56:0] push_entry,
    input  logic        param_pop,
    output logic [31:0] param_phase,
    output logic [19:0] param_slope,
    output logic [4:0]  param_shift
);

    logic [1:0]  count;
    logic        pop;
    logic        write;
    logic [1:0]  write_slot;
    logic [56:0] entry0;
    logic [56:0] entry1;
    logic [56:0] entry2;
    logic        enable0;
    logic        enable1;
    logic        enable2;
    logic        clk0;
    logic        clk1;
    logic        clk2;

    assign pop        = param_pop & (count != 2'd0);
    assign write      = push & (pop | (count != 2'd3));
    assign write_slot = pop ? count - 2'd1 : count;

    // occupancy
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            count <= 2'd0;
        end else if (write & !pop) begin
            count <= count + 2'd1;
        end else if (pop & !write) begin
            count <= count - 2'd1;
        end
    end

    // entry enables
    assign enable0 = (pop & (count > 2'd1)) | (write & (write_slot == 2'd0));
    assign enable1 = (pop & (count > 2'd2)) | (write & (write_slot == 2'd1));
    assign enable2 = write & (write_slot == 2'd2);

    clock_gate u_gate_entry0 (
        .clk         (clk_core),
        .enable      (enable0),
        .test_enable (scan_en),
        .gated_clk   (clk0)
    );

    clock_gate u_gate_entry1 (
        .clk         (clk_core),
        .enable      (enable1),
        .test_enable (scan_en),
        .gated_clk   (clk1)
    );

    clock_gate u_gate_entry2 (
        .clk         (clk_core),
        .enable      (enable2),
        .test_enable (scan_en),
        .gated_clk   (clk2)
    );

    // entries
    always_ff @(posedge clk0) begin
        if (write & (write_slot == 2'd0)) begin
            entry0 <= push_entry;
        end else begin
            entry0 <= entry1;
        end
    end

    always_ff @(posedge clk1) begin
        if (write & (write_slot == 2'd1)) begin
            entry1 <= push_entry;
        end else begin
            entry1 <= entry2;
        end
    end

    always_ff @(posedge clk2) begin
        entry2 <= push_entry;
    end

    assign param_phase = entry0[56:25];
    assign param_slope = entry0[24:5];
    assign param_shift = entry0[4:0];

endmodule
