// Core of the demodulator: lanes, host port, datapath, snapshot and output port.
module tmrx_core #(
    parameter EQ_TAPS    = 4,
    parameter EQ_SPACING = 2,
    parameter EQ_CENTRE  = 1
) (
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

    // RESETS
    wire core_rst_n;
    wire datapath_rst_n;
    wire port_rst_n;
    wire datapath_reset;
    wire port_reset;

    tmrx_reset_sync u_core_rst_sync (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    // soft reset pulses are kept off the reset nets in scan test
    tmrx_reset_sync u_datapath_rst_sync (
        .clk        (core_clk),
        .rst_n      (rst_n & (test_mode | ~datapath_reset)),
        .test_mode  (test_mode),
        .rst_sync_n (datapath_rst_n)
    );

    tmrx_reset_sync u_port_rst_sync (
        .clk        (core_clk),
        .rst_n      (rst_n & (test_mode | ~port_reset)),
        .test_mode  (test_mode),
        .rst_sync_n (port_rst_n)
    );

    // SCAN
    // the chains are stitched after placement and drive scan_out then
    assign scan_out = 2'b00;

    // I LANE
    wire         lane_i_reset_request;
    wire         lane_i_reset_done;
    wire         lane_i_hold;
    wire [4:0]   lane_i_write_pointer;
    wire [4:0]   lane_i_read_pointer;
    wire [159:0] lane_i_storage;
    wire         lane_i_overflow_toggle;
    wire         lane_i_overflow;
    wire [4:0]   lane_i_occupancy;
    wire         i_avail;
    wire [9:0]   i_data;
    wire         i_pop;
    wire         i_restart;

    tmrx_lane_rx u_lane_i_rx (
        .lane_clk        (adc_i_clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .reset_request   (lane_i_reset_request),
        .reset_done      (lane_i_reset_done),
        .pad_data        (adc_i_data),
        .read_pointer    (lane_i_read_pointer),
        .write_pointer   (lane_i_write_pointer),
        .storage         (lane_i_storage),
        .overflow_toggle (lane_i_overflow_toggle)
    );

    tmrx_lane_fifo u_lane_i_fifo (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .hold            (lane_i_hold),
        .write_pointer   (lane_i_write_pointer),
        .storage         (lane_i_storage),
        .read_pointer    (lane_i_read_pointer),
        .avail           (i_avail),
        .data            (i_data),
        .pop             (i_pop),
        .restart         (i_restart),
        .occupancy       (lane_i_occupancy),
        .overflow_toggle (lane_i_overflow_toggle),
        .overflow        (lane_i_overflow)
    );

    // Q LANE
    wire         lane_q_reset_request;
    wire         lane_q_reset_done;
    wire         lane_q_hold;
    wire [4:0]   lane_q_write_pointer;
    wire [4:0]   lane_q_read_pointer;
    wire [159:0] lane_q_storage;
    wire         lane_q_overflow_toggle;
    wire         lane_q_overflow;
    wire [4:0]   lane_q_occupancy;
    wire         q_avail;
    wire [9:0]   q_data;
    wire         q_pop;
    wire         q_restart;

    tmrx_lane_rx u_lane_q_rx (
        .lane_clk        (adc_q_clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .reset_request   (lane_q_reset_request),
        .reset_done      (lane_q_reset_done),
        .pad_data        (adc_q_data),
        .read_pointer    (lane_q_read_pointer),
        .write_pointer   (lane_q_write_pointer),
        .storage         (lane_q_storage),
        .overflow_toggle (lane_q_overflow_toggle)
    );

    tmrx_lane_fifo u_lane_q_fifo (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .hold            (lane_q_hold),
        .write_pointer   (lane_q_write_pointer),
        .storage         (lane_q_storage),
        .read_pointer    (lane_q_read_pointer),
        .avail           (q_avail),
        .data            (q_data),
        .pop             (q_pop),
        .restart         (q_restart),
        .occupancy       (lane_q_occupancy),
        .overflow_toggle (lane_q_overflow_toggle),
        .overflow        (lane_q_overflow)
    );

    // HOST PORT
    wire        host_reset_request;
    wire        host_request;
    wire        host_acknowledge;
    wire        host_read;
    wire [7:0]  host_address;
    wire [15:0] host_write_data;
    wire        host_error_toggle;

    tmrx_host_rx u_host_rx (
        .host_clk       (host_clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .reset_request  (host_reset_request),
        .pad_frame      (host_frame),
        .pad_data       (host_data),
        .request        (host_request),
        .acknowledge    (host_acknowledge),
        .packet_read    (host_read),
        .packet_address (host_address),
        .packet_data    (host_write_data),
        .error_toggle   (host_error_toggle)
    );

    // REGISTERS
    wire         search_restart;
    wire         snapshot_start;
    wire         align_force;
    wire [3:0]   align_force_offset;
    wire         agc_manual;
    wire [5:0]   agc_manual_gain;
    wire [15:0]  agc_target;
    wire         eq_adapt;
    wire         eq_bypass;
    wire [3:0]   eq_step_shift;
    wire [3:0]   kp_shift;
    wire [3:0]   ki_shift;
    wire         snap_source;
    wire [131:0] fir_coefs;
    wire [127:0] levels;
    wire         pair_locked;
    wire [3:0]   pair_offset;
    wire         snap_busy;
    wire         reg_frame_pending;
    wire [7:0]   reg_frame_address;
    wire [15:0]  reg_frame_data;
    wire         reg_frame_taken;
    wire         status_frame_pending;
    wire         status_frame_taken;
    wire [2:0]   status_index;
    wire [15:0]  status_value;
    wire         bit_frame_sent;
    wire [7:0]   bit_frame_count;

    tmrx_regs u_regs (
        .clk                  (core_clk),
        .rst_n                (core_rst_n),
        .host_request         (host_request),
        .host_acknowledge     (host_acknowledge),
        .host_read            (host_read),
        .host_address         (host_address),
        .host_data            (host_write_data),
        .host_error_toggle    (host_error_toggle),
        .lane_i_reset_request (lane_i_reset_request),
        .lane_i_reset_done    (lane_i_reset_done),
        .lane_i_hold          (lane_i_hold),
        .lane_q_reset_request (lane_q_reset_request),
        .lane_q_reset_done    (lane_q_reset_done),
        .lane_q_hold          (lane_q_hold),
        .host_reset_request   (host_reset_request),
        .datapath_reset       (datapath_reset),
        .port_reset           (port_reset),
        .search_restart       (search_restart),
        .snapshot_start       (snapshot_start),
        .align_force          (align_force),
        .align_force_offset   (align_force_offset),
        .agc_manual           (agc_manual),
        .agc_manual_gain      (agc_manual_gain),
        .agc_target           (agc_target),
        .eq_adapt             (eq_adapt),
        .eq_bypass            (eq_bypass),
        .eq_step_shift        (eq_step_shift),
        .kp_shift             (kp_shift),
        .ki_shift             (ki_shift),
        .snap_source          (snap_source),
        .fir_coefs            (fir_coefs),
        .levels               (levels),
        .pair_locked          (pair_locked),
        .pair_offset          (pair_offset),
        .snap_busy            (snap_busy),
        .agc_gain             (agc_gain),
        .lane_i_overflow      (lane_i_overflow),
        .lane_q_overflow      (lane_q_overflow),
        .lane_i_occupancy     (lane_i_occupancy),
        .lane_q_occupancy     (lane_q_occupancy),
        .reg_frame_pending    (reg_frame_pending),
        .reg_frame_address    (reg_frame_address),
        .reg_frame_data       (reg_frame_data),
        .reg_frame_taken      (reg_frame_taken),
        .status_frame_pending (status_frame_pending),
        .status_frame_taken   (status_frame_taken),
        .status_index         (status_index),
        .status_value         (status_value),
        .bit_frame_sent       (bit_frame_sent),
        .bit_frame_count      (bit_frame_count)
    );

    // PAIRING
    wire       pair_valid;
    wire [9:0] pair_i;
    wire [9:0] pair_q;
    wire       gain_changed;

    tmrx_iq_align u_iq_align (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .i_avail        (i_avail),
        .i_data         (i_data),
        .i_pop          (i_pop),
        .i_restart      (i_restart),
        .i_hold         (lane_i_hold),
        .q_avail        (q_avail),
        .q_data         (q_data),
        .q_pop          (q_pop),
        .q_restart      (q_restart),
        .q_hold         (lane_q_hold),
        .gain_changed   (gain_changed),
        .search_restart (search_restart),
        .force_enable   (align_force),
        .force_offset   (align_force_offset),
        .pair_valid     (pair_valid),
        .pair_i         (pair_i),
        .pair_q         (pair_q),
        .locked         (pair_locked),
        .offset         (pair_offset)
    );

    // AGC
    tmrx_agc u_agc (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .dp_rst_n     (datapath_rst_n),
        .scan_en      (scan_en),
        .pair_valid   (pair_valid),
        .pair_i       (pair_i),
        .pair_q       (pair_q),
        .manual       (agc_manual),
        .manual_gain  (agc_manual_gain),
        .target       (agc_target),
        .agc_gain     (agc_gain),
        .gain_changed (gain_changed)
    );

    // LIMITER AND DISCRIMINATOR
    wire        phase_valid;
    wire [13:0] phase;
    wire        disc_valid;
    wire [15:0] disc_data;

    tmrx_cordic u_cordic (
        .clk         (core_clk),
        .rst_n       (datapath_rst_n),
        .scan_en     (scan_en),
        .in_valid    (pair_valid),
        .in_i        (pair_i),
        .in_q        (pair_q),
        .phase_valid (phase_valid),
        .phase       (phase)
    );

    tmrx_discriminator u_discriminator (
        .clk         (core_clk),
        .rst_n       (datapath_rst_n),
        .scan_en     (scan_en),
        .phase_valid (phase_valid),
        .phase       (phase),
        .disc_valid  (disc_valid),
        .disc_data   (disc_data)
    );

    // POST-DETECTION FIR
    wire        fir_valid;
    wire [15:0] fir_data;

    tmrx_pd_fir u_pd_fir (
        .clk        (core_clk),
        .rst_n      (datapath_rst_n),
        .scan_en    (scan_en),
        .disc_valid (disc_valid),
        .disc_data  (disc_data),
        .coefs      (fir_coefs),
        .fir_valid  (fir_valid),
        .fir_data   (fir_data)
    );

    // EQUALIZER AND BIT SYNCHRONIZER
    wire        eq_valid;
    wire [15:0] eq_data;
    wire        sym_valid;
    wire [15:0] sym_data;
    wire        train_valid;
    wire [4:0]  train_index;
    wire [5:0]  train_error;

    tmrx_equalizer #(
        .EQ_TAPS    (EQ_TAPS),
        .EQ_SPACING (EQ_SPACING),
        .EQ_CENTRE  (EQ_CENTRE)
    ) u_equalizer (
        .clk         (core_clk),
        .rst_n       (datapath_rst_n),
        .scan_en     (scan_en),
        .fir_valid   (fir_valid),
        .fir_data    (fir_data),
        .adapt       (eq_adapt),
        .bypass      (eq_bypass),
        .step_shift  (eq_step_shift),
        .train_valid (train_valid),
        .train_index (train_index),
        .train_error (train_error),
        .eq_valid    (eq_valid),
        .eq_data     (eq_data)
    );

    tmrx_bitsync u_bitsync (
        .clk         (core_clk),
        .rst_n       (datapath_rst_n),
        .scan_en     (scan_en),
        .eq_valid    (eq_valid),
        .eq_data     (eq_data),
        .kp_shift    (kp_shift),
        .ki_shift    (ki_shift),
        .levels      (levels),
        .sym_valid   (sym_valid),
        .sym_data    (sym_data),
        .train_valid (train_valid),
        .train_index (train_index),
        .train_error (train_error)
    );

    // TRELLIS
    wire        bits_valid;
    wire [15:0] bits_word;
    wire        bits_ready;
    wire        bits_frame;

    tmrx_trellis u_trellis (
        .clk        (core_clk),
        .rst_n      (datapath_rst_n),
        .scan_en    (scan_en),
        .sym_valid  (sym_valid),
        .sym_data   (sym_data),
        .levels     (levels),
        .bits_valid (bits_valid),
        .bits_word  (bits_word),
        .bits_ready (bits_ready),
        .bits_frame (bits_frame),
        .port_reset (port_reset)
    );

    // SNAPSHOT
    wire        snap_valid;
    wire [31:0] snap_word;
    wire        snap_ready;
    wire        snap_sent;
    wire        snap_frame;
    wire [3:0]  snap_index;

    tmrx_snapshot u_snapshot (
        .clk        (core_clk),
        .rst_n      (datapath_rst_n),
        .start      (snapshot_start),
        .source     (snap_source),
        .pair_valid (pair_valid),
        .pair_i     (pair_i),
        .pair_q     (pair_q),
        .disc_data  (disc_data),
        .fir_valid  (fir_valid),
        .fir_data   (fir_data),
        .rewind     (port_reset),
        .busy       (snap_busy),
        .snap_valid (snap_valid),
        .snap_word  (snap_word),
        .snap_ready (snap_ready),
        .snap_sent  (snap_sent),
        .snap_frame (snap_frame),
        .snap_index (snap_index)
    );

    // OUTPUT FRAMER AND PORT
    wire       out_phase;
    wire [7:0] frame_byte;
    wire       frame_flag;

    tmrx_out_framer u_out_framer (
        .clk                  (core_clk),
        .rst_n                (port_rst_n),
        .phase                (out_phase),
        .byte_data            (frame_byte),
        .byte_frame           (frame_flag),
        .bits_valid           (bits_valid),
        .bits_word            (bits_word),
        .bits_ready           (bits_ready),
        .bits_frame           (bits_frame),
        .bit_frame_sent       (bit_frame_sent),
        .bit_frame_count      (bit_frame_count),
        .reg_frame_pending    (reg_frame_pending),
        .reg_frame_address    (reg_frame_address),
        .reg_frame_data       (reg_frame_data),
        .reg_frame_taken      (reg_frame_taken),
        .status_frame_pending (status_frame_pending),
        .status_frame_taken   (status_frame_taken),
        .status_index         (status_index),
        .status_value         (status_value),
        .snap_valid           (snap_valid),
        .snap_word            (snap_word),
        .snap_ready           (snap_ready),
        .snap_sent            (snap_sent),
        .snap_frame           (snap_frame),
        .snap_index           (snap_index)
    );

    tmrx_out_port u_out_port (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .byte_data  (frame_byte),
        .byte_frame (frame_flag),
        .phase      (out_phase),
        .out_clk    (out_clk),
        .out_data   (out_data),
        .out_frame  (out_frame)
    );

endmodule
