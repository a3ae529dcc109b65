// Chip top: the 64-pad ring around tmrx_core.
module tmrx_chip (
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       adc_i_clk,
    input  wire [9:0] adc_i_data,
    input  wire       adc_q_clk,
    input  wire [9:0] adc_q_data,
    input  wire       host_clk,
    input  wire       host_frame,
    input  wire [3:0] host_data,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire [1:0] scan_in,
    output wire [5:0] agc_gain,
    output wire       out_clk,
    output wire [7:0] out_data,
    output wire       out_frame,
    output wire [1:0] scan_out
);

    wire       core_clk_core;
    wire       rst_n_core;
    wire       adc_i_clk_core;
    wire [9:0] adc_i_data_core;
    wire       adc_q_clk_core;
    wire [9:0] adc_q_data_core;
    wire       host_clk_core;
    wire       host_frame_core;
    wire [3:0] host_data_core;
    wire       test_mode_core;
    wire       scan_en_core;
    wire [1:0] scan_in_core;
    wire [5:0] agc_gain_core;
    wire       out_clk_core;
    wire [7:0] out_data_core;
    wire       out_frame_core;
    wire [1:0] scan_out_core;

    // INPUT PAD NETS
    // each input port reaches its pad through a net of its own, since Verilator refuses an input port on an inout pin
    wire       core_clk_pad;
    wire       rst_n_pad;
    wire       adc_i_clk_pad;
    wire [9:0] adc_i_data_pad;
    wire       adc_q_clk_pad;
    wire [9:0] adc_q_data_pad;
    wire       host_clk_pad;
    wire       host_frame_pad;
    wire [3:0] host_data_pad;
    wire       test_mode_pad;
    wire       scan_en_pad;
    wire [1:0] scan_in_pad;

    assign core_clk_pad = core_clk;
    assign rst_n_pad = rst_n;
    assign adc_i_clk_pad = adc_i_clk;
    assign adc_i_data_pad = adc_i_data;
    assign adc_q_clk_pad = adc_q_clk;
    assign adc_q_data_pad = adc_q_data;
    assign host_clk_pad = host_clk;
    assign host_frame_pad = host_frame;
    assign host_data_pad = host_data;
    assign test_mode_pad = test_mode;
    assign scan_en_pad = scan_en;
    assign scan_in_pad = scan_in;

    // CORE
    tmrx_core u_core (
        .core_clk   (core_clk_core),
        .rst_n      (rst_n_core),
        .adc_i_clk  (adc_i_clk_core),
        .adc_i_data (adc_i_data_core),
        .adc_q_clk  (adc_q_clk_core),
        .adc_q_data (adc_q_data_core),
        .host_clk   (host_clk_core),
        .host_frame (host_frame_core),
        .host_data  (host_data_core),
        .test_mode  (test_mode_core),
        .scan_en    (scan_en_core),
        .scan_in    (scan_in_core),
        .agc_gain   (agc_gain_core),
        .out_clk    (out_clk_core),
        .out_data   (out_data_core),
        .out_frame  (out_frame_core),
        .scan_out   (scan_out_core)
    );

    // SOUTH PADS, LEFT TO RIGHT
    sg13g2_IOPadIn u_pad_core_clk (
        .pad (core_clk_pad),
        .p2c (core_clk_core)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_s ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_s ();

    sg13g2_IOPadIn u_pad_host_clk (
        .pad (host_clk_pad),
        .p2c (host_clk_core)
    );

    sg13g2_IOPadIn u_pad_host_frame (
        .pad (host_frame_pad),
        .p2c (host_frame_core)
    );

    sg13g2_IOPadIn u_pad_host_data0 (
        .pad (host_data_pad[0]),
        .p2c (host_data_core[0])
    );

    sg13g2_IOPadIn u_pad_host_data1 (
        .pad (host_data_pad[1]),
        .p2c (host_data_core[1])
    );

    sg13g2_IOPadIn u_pad_host_data2 (
        .pad (host_data_pad[2]),
        .p2c (host_data_core[2])
    );

    sg13g2_IOPadIn u_pad_host_data3 (
        .pad (host_data_pad[3]),
        .p2c (host_data_core[3])
    );

    sg13g2_IOPadOut4mA u_pad_agc_gain0 (
        .pad (agc_gain[0]),
        .c2p (agc_gain_core[0])
    );

    sg13g2_IOPadOut4mA u_pad_agc_gain1 (
        .pad (agc_gain[1]),
        .c2p (agc_gain_core[1])
    );

    sg13g2_IOPadOut4mA u_pad_agc_gain2 (
        .pad (agc_gain[2]),
        .c2p (agc_gain_core[2])
    );

    sg13g2_IOPadOut4mA u_pad_agc_gain3 (
        .pad (agc_gain[3]),
        .c2p (agc_gain_core[3])
    );

    sg13g2_IOPadOut4mA u_pad_agc_gain4 (
        .pad (agc_gain[4]),
        .c2p (agc_gain_core[4])
    );

    sg13g2_IOPadOut4mA u_pad_agc_gain5 (
        .pad (agc_gain[5]),
        .c2p (agc_gain_core[5])
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n_pad),
        .p2c (rst_n_core)
    );

    // WEST PADS, BOTTOM TO TOP
    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode_pad),
        .p2c (test_mode_core)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en_pad),
        .p2c (scan_en_core)
    );

    sg13g2_IOPadIn u_pad_scan_in0 (
        .pad (scan_in_pad[0]),
        .p2c (scan_in_core[0])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_w ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_w ();

    sg13g2_IOPadIn u_pad_adc_q_data0 (
        .pad (adc_q_data_pad[0]),
        .p2c (adc_q_data_core[0])
    );

    sg13g2_IOPadIn u_pad_adc_q_data1 (
        .pad (adc_q_data_pad[1]),
        .p2c (adc_q_data_core[1])
    );

    sg13g2_IOPadIn u_pad_adc_q_data2 (
        .pad (adc_q_data_pad[2]),
        .p2c (adc_q_data_core[2])
    );

    sg13g2_IOPadIn u_pad_adc_q_data3 (
        .pad (adc_q_data_pad[3]),
        .p2c (adc_q_data_core[3])
    );

    sg13g2_IOPadIn u_pad_adc_q_data4 (
        .pad (adc_q_data_pad[4]),
        .p2c (adc_q_data_core[4])
    );

    sg13g2_IOPadIn u_pad_adc_q_clk (
        .pad (adc_q_clk_pad),
        .p2c (adc_q_clk_core)
    );

    sg13g2_IOPadIn u_pad_adc_q_data5 (
        .pad (adc_q_data_pad[5]),
        .p2c (adc_q_data_core[5])
    );

    sg13g2_IOPadIn u_pad_adc_q_data6 (
        .pad (adc_q_data_pad[6]),
        .p2c (adc_q_data_core[6])
    );

    sg13g2_IOPadIn u_pad_adc_q_data7 (
        .pad (adc_q_data_pad[7]),
        .p2c (adc_q_data_core[7])
    );

    sg13g2_IOPadIn u_pad_adc_q_data8 (
        .pad (adc_q_data_pad[8]),
        .p2c (adc_q_data_core[8])
    );

    sg13g2_IOPadIn u_pad_adc_q_data9 (
        .pad (adc_q_data_pad[9]),
        .p2c (adc_q_data_core[9])
    );

    // NORTH PADS, LEFT TO RIGHT
    sg13g2_IOPadIn u_pad_scan_in1 (
        .pad (scan_in_pad[1]),
        .p2c (scan_in_core[1])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_n ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_n ();

    sg13g2_IOPadIn u_pad_adc_i_data0 (
        .pad (adc_i_data_pad[0]),
        .p2c (adc_i_data_core[0])
    );

    sg13g2_IOPadIn u_pad_adc_i_data1 (
        .pad (adc_i_data_pad[1]),
        .p2c (adc_i_data_core[1])
    );

    sg13g2_IOPadIn u_pad_adc_i_data2 (
        .pad (adc_i_data_pad[2]),
        .p2c (adc_i_data_core[2])
    );

    sg13g2_IOPadIn u_pad_adc_i_data3 (
        .pad (adc_i_data_pad[3]),
        .p2c (adc_i_data_core[3])
    );

    sg13g2_IOPadIn u_pad_adc_i_data4 (
        .pad (adc_i_data_pad[4]),
        .p2c (adc_i_data_core[4])
    );

    sg13g2_IOPadIn u_pad_adc_i_clk (
        .pad (adc_i_clk_pad),
        .p2c (adc_i_clk_core)
    );

    sg13g2_IOPadIn u_pad_adc_i_data5 (
        .pad (adc_i_data_pad[5]),
        .p2c (adc_i_data_core[5])
    );

    sg13g2_IOPadIn u_pad_adc_i_data6 (
        .pad (adc_i_data_pad[6]),
        .p2c (adc_i_data_core[6])
    );

    sg13g2_IOPadIn u_pad_adc_i_data7 (
        .pad (adc_i_data_pad[7]),
        .p2c (adc_i_data_core[7])
    );

    sg13g2_IOPadIn u_pad_adc_i_data8 (
        .pad (adc_i_data_pad[8]),
        .p2c (adc_i_data_core[8])
    );

    sg13g2_IOPadIn u_pad_adc_i_data9 (
        .pad (adc_i_data_pad[9]),
        .p2c (adc_i_data_core[9])
    );

    sg13g2_IOPadOut16mA u_pad_scan_out0 (
        .pad (scan_out[0]),
        .c2p (scan_out_core[0])
    );

    sg13g2_IOPadOut16mA u_pad_scan_out1 (
        .pad (scan_out[1]),
        .c2p (scan_out_core[1])
    );

    // EAST PADS, BOTTOM TO TOP
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_e0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_e ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_e ();

    sg13g2_IOPadOut16mA u_pad_out_data0 (
        .pad (out_data[0]),
        .c2p (out_data_core[0])
    );

    sg13g2_IOPadOut16mA u_pad_out_data1 (
        .pad (out_data[1]),
        .c2p (out_data_core[1])
    );

    sg13g2_IOPadOut16mA u_pad_out_data2 (
        .pad (out_data[2]),
        .c2p (out_data_core[2])
    );

    sg13g2_IOPadOut16mA u_pad_out_data3 (
        .pad (out_data[3]),
        .c2p (out_data_core[3])
    );

    sg13g2_IOPadOut16mA u_pad_out_clk (
        .pad (out_clk),
        .c2p (out_clk_core)
    );

    sg13g2_IOPadOut16mA u_pad_out_data4 (
        .pad (out_data[4]),
        .c2p (out_data_core[4])
    );

    sg13g2_IOPadOut16mA u_pad_out_data5 (
        .pad (out_data[5]),
        .c2p (out_data_core[5])
    );

    sg13g2_IOPadOut16mA u_pad_out_data6 (
        .pad (out_data[6]),
        .c2p (out_data_core[6])
    );

    sg13g2_IOPadOut16mA u_pad_out_data7 (
        .pad (out_data[7]),
        .c2p (out_data_core[7])
    );

    sg13g2_IOPadOut16mA u_pad_out_frame (
        .pad (out_frame),
        .c2p (out_frame_core)
    );

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_e1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();

endmodule
