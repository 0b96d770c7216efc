// Read sequence of the reorder banks and the word and point selects
module reorder_read #(
    parameter int READ_LAG = 1026
) (
    input  logic       clk,
    input  logic       rst,
    input  logic       frame_closing,
    input  logic       closing_bank,
    input  logic       closing_good,
    output logic [3:0] read_enable,
    output logic [7:0] read_address_low,
    output logic [7:0] read_address_high,
    output logic [9:0] select_count,
    output logic       select_bank,
    output logic       select_own_high,
    output logic       select_mirror_high,
    output logic       select_own_upper,
    output logic       select_mirror_top,
    output logic       select_first,
    output logic       select_on,
    output logic       select_good
);

    logic       start;
    logic       start_bank;
    logic       start_good;
    logic [9:0] count;
    logic       on;
    logic       bank;
    logic       good;
    logic [7:0] mirror_address;
    logic [9:0] count1;
    logic       on1;
    logic       bank1;
    logic       good1;
    logic [9:0] count2;
    logic       on2;
    logic       bank2;
    logic       good2;

    // READ_LAG counts from in_frame to the first read at the macro pins, and
    // it can be 1,025 to 1,027. At 1,025 the frame's last write (word 511)
    // meets the first read in the high macro and wins, which is harmless
    // because cycle 0 only uses word 0. At 1,028 the last read would meet
    // the first write of the frame after next.
    localparam int START_DELAY = READ_LAG - 1025;

    if (START_DELAY == 0) begin : g_direct
        assign start      = frame_closing;
        assign start_bank = closing_bank;
        assign start_good = closing_good;
    end else begin : g_delay
        logic [START_DELAY-1:0] pulse;
        logic [START_DELAY-1:0] pulse_bank;
        logic [START_DELAY-1:0] pulse_good;

        always_ff @(posedge clk) begin
            if (rst) begin
                pulse <= '0;
            end else begin
                pulse <= START_DELAY'({pulse, frame_closing});
            end
        end

        always_ff @(posedge clk) begin
            pulse_bank <= START_DELAY'({pulse_bank, closing_bank});
            pulse_good <= START_DELAY'({pulse_good, closing_good});
        end

        assign start      = pulse[START_DELAY-1];
        assign start_bank = pulse_bank[START_DELAY-1];
        assign start_good = pulse_good[START_DELAY-1];
    end

    // output cycle c
    always_ff @(posedge clk) begin
        if (rst) begin
            count <= '0;
            on    <= 1'b0;
            bank  <= 1'b0;
            good  <= 1'b0;
        end else if (start) begin
            count <= '0;
            on    <= 1'b1;
            bank  <= start_bank;
            good  <= start_good;
        end else begin
            count <= count + 10'd1;
            if (count == 10'd1023) begin
                on <= 1'b0;
            end
        end
    end

    // words c mod 512 and -c mod 512 lie in different macros of the bank
    assign mirror_address    = 8'd0 - count[7:0];
    assign read_address_low  = count[8] ? mirror_address : count[7:0];
    assign read_address_high = count[8] ? count[7:0] : mirror_address;
    assign read_enable       = {on && bank, on && bank, on && !bank, on && !bank};

    // two cycles through the macro and its output register
    always_ff @(posedge clk) begin
        if (rst) begin
            on1 <= 1'b0;
            on2 <= 1'b0;
        end else begin
            on1 <= on;
            on2 <= on1;
        end
    end

    always_ff @(posedge clk) begin
        count1 <= count;
        bank1  <= bank;
        good1  <= good;
        count2 <= count1;
        bank2  <= bank1;
        good2  <= good1;
    end

    // word and point selects
    always_ff @(posedge clk) begin
        if (rst) begin
            select_first <= 1'b0;
            select_on    <= 1'b0;
        end else begin
            select_first <= on2 && (count2 == 10'd0);
            select_on    <= on2;
        end
    end

    always_ff @(posedge clk) begin
        select_count       <= count2;
        select_bank        <= bank2;
        select_own_high    <= count2[8];
        select_mirror_high <= count2[8] ^ (count2[7:0] != 8'd0);
        select_own_upper   <= count2[9];
        select_mirror_top  <= (count2 != 10'd0) && (count2 <= 10'd512);
        select_good        <= good2;
    end

endmodule
