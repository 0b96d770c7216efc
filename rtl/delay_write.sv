// Write packing and held write word of the delay buffer
module delay_write (
    input  logic        clk,
    input  logic        rst,
    input  logic [7:0]  in_data,
    input  logic [9:0]  phase,
    input  logic [3:0]  frame,
    input  logic        write_go,
    output logic        write_pending,
    output logic [10:0] write_word,
    output logic [63:0] write_data
);

    logic [55:0] pack;

    // first seven cycles of a word
    always_ff @(posedge clk) begin
        pack <= {in_data, pack[55:8]};
    end

    // The word waits here until its bank is free, at most until the next
    // word is complete eight cycles later.
    always_ff @(posedge clk) begin
        if (phase[2:0] == 3'd7) begin
            write_data <= {in_data, pack};
            write_word <= {frame, phase[9:3]};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pending <= 1'b0;
        end else if (phase[2:0] == 3'd7) begin
            write_pending <= 1'b1;
        end else if (write_go) begin
            write_pending <= 1'b0;
        end
    end

endmodule
