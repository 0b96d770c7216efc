// Reorder buffer and real split. Two FFT cycles are gathered into one word
// {Z[j], Z[j+512], Z[j+1024], Z[j+1536]}, and a whole frame is written into
// one bank of two macros while the other bank is read. Output cycle c reads
// words c mod 512 and -c mod 512, one from each macro, and the split sends
// X[c] on lane 0 and X[2048-c] on lane 1 (X[0] and X[1024] in cycle 0).
module reorder_unit #(
    parameter int W = 10,
    parameter int READ_LAG = 1026
) (
    input  logic           clk,
    input  logic           rst,
    input  logic           in_frame,
    input  logic           in_good,
    input  logic [2*W-1:0] in_lane0,
    input  logic [2*W-1:0] in_lane1,
    output logic           out_frame,
    output logic           out_good,
    output logic [2*W-1:0] out_lane0,
    output logic [2*W-1:0] out_lane1
);

    logic [3:0]     write_enable;
    logic [7:0]     write_address;
    logic [8*W-1:0] write_data;
    logic           frame_closing;
    logic           closing_bank;
    logic           closing_good;
    logic [3:0]     read_enable;
    logic [7:0]     read_address_low;
    logic [7:0]     read_address_high;
    logic [8*W-1:0] read_data0;
    logic [8*W-1:0] read_data1;
    logic [8*W-1:0] read_data2;
    logic [8*W-1:0] read_data3;
    logic [9:0]     select_count;
    logic           select_bank;
    logic           select_own_high;
    logic           select_mirror_high;
    logic           select_own_upper;
    logic           select_mirror_top;
    logic           select_first;
    logic           select_on;
    logic           select_good;

    // write side
    reorder_write #(
        .W (W)
    ) u_write (
        .clk           (clk),
        .rst           (rst),
        .in_frame      (in_frame),
        .in_good       (in_good),
        .in_lane0      (in_lane0),
        .in_lane1      (in_lane1),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .frame_closing (frame_closing),
        .closing_bank  (closing_bank),
        .closing_good  (closing_good)
    );

    // read side
    reorder_read #(
        .READ_LAG (READ_LAG)
    ) u_read (
        .clk                (clk),
        .rst                (rst),
        .frame_closing      (frame_closing),
        .closing_bank       (closing_bank),
        .closing_good       (closing_good),
        .read_enable        (read_enable),
        .read_address_low   (read_address_low),
        .read_address_high  (read_address_high),
        .select_count       (select_count),
        .select_bank        (select_bank),
        .select_own_high    (select_own_high),
        .select_mirror_high (select_mirror_high),
        .select_own_upper   (select_own_upper),
        .select_mirror_top  (select_mirror_top),
        .select_first       (select_first),
        .select_on          (select_on),
        .select_good        (select_good)
    );

    // bank 0 words 0-255 and 256-511, then bank 1
    reorder_port #(
        .W (W)
    ) u_port0 (
        .clk           (clk),
        .rst           (rst),
        .write_enable  (write_enable[0]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable[0]),
        .read_address  (read_address_low),
        .read_data     (read_data0)
    );

    reorder_port #(
        .W (W)
    ) u_port1 (
        .clk           (clk),
        .rst           (rst),
        .write_enable  (write_enable[1]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable[1]),
        .read_address  (read_address_high),
        .read_data     (read_data1)
    );

    reorder_port #(
        .W (W)
    ) u_port2 (
        .clk           (clk),
        .rst           (rst),
        .write_enable  (write_enable[2]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable[2]),
        .read_address  (read_address_low),
        .read_data     (read_data2)
    );

    reorder_port #(
        .W (W)
    ) u_port3 (
        .clk           (clk),
        .rst           (rst),
        .write_enable  (write_enable[3]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable[3]),
        .read_address  (read_address_high),
        .read_data     (read_data3)
    );

    // real split
    reorder_split #(
        .W (W)
    ) u_split (
        .clk                (clk),
        .rst                (rst),
        .read_data0         (read_data0),
        .read_data1         (read_data1),
        .read_data2         (read_data2),
        .read_data3         (read_data3),
        .select_count       (select_count),
        .select_bank        (select_bank),
        .select_own_high    (select_own_high),
        .select_mirror_high (select_mirror_high),
        .select_own_upper   (select_own_upper),
        .select_mirror_top  (select_mirror_top),
        .select_first       (select_first),
        .select_on          (select_on),
        .select_good        (select_good),
        .out_frame          (out_frame),
        .out_good           (out_good),
        .out_lane0          (out_lane0),
        .out_lane1          (out_lane1)
    );

endmodule
