// Two abutted nembus_aoa instances for flat timing, with the test controls at the top

module nembus_aoa_pair_flat (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          test_mode,
    input  [127:0] sin_data,
    input          sin_valid,
    input          sin_dwell,
    input          sin_pkt,
    output [127:0] sout_data,
    output         sout_valid,
    output         sout_dwell,
    output         sout_pkt
);

    wire [127:0] stream_data;
    wire         stream_valid;
    wire         stream_dwell;
    wire         stream_pkt;

    nembus_aoa west_aoa (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .sin_data   (sin_data),
        .sin_valid  (sin_valid),
        .sin_dwell  (sin_dwell),
        .sin_pkt    (sin_pkt),
        .sout_data  (stream_data),
        .sout_valid (stream_valid),
        .sout_dwell (stream_dwell),
        .sout_pkt   (stream_pkt)
    );

    nembus_aoa east_aoa (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .sin_data   (stream_data),
        .sin_valid  (stream_valid),
        .sin_dwell  (stream_dwell),
        .sin_pkt    (stream_pkt),
        .sout_data  (sout_data),
        .sout_valid (sout_valid),
        .sout_dwell (sout_dwell),
        .sout_pkt   (sout_pkt)
    );

endmodule
