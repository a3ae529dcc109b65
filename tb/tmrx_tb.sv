`timescale 1ns/1ps

module tmrx_tb;

    // STIMULUS FILES
    localparam int SIGNAL_LENGTH = 16384;         // one period of the nominal signal, 4 samples a bit
    localparam int PERIOD_BITS = 4096;
    localparam real FILE_AMPLITUDE = 8192.0;
    localparam real TARGET_AMPLITUDE = 300.0;     // meets the reset AGC_TARGET at gain code 32

    // PIN TIMING
    localparam real LANE_WINDOW_NS = 1.8;         // ADC data valid before and after the lane clock edge
    localparam real HOST_WINDOW_NS = 5.0;

    // REGISTERS
    localparam logic [7:0] ID = 8'h00, SCRATCH = 8'h01, SOFT_RESET = 8'h02, COMMAND = 8'h03;
    localparam logic [7:0] ALIGN_CTRL = 8'h04, AGC_CTRL = 8'h05, AGC_TARGET = 8'h06, EQ_CTRL = 8'h07;
    localparam logic [7:0] BITSYNC_CTRL = 8'h08, SNAP_CTRL = 8'h09;
    localparam logic [7:0] STATUS = 8'h40, AGC_GAIN = 8'h41, OVERFLOW_I = 8'h42, OVERFLOW_Q = 8'h43;
    localparam logic [7:0] HIGH_WATER = 8'h44, PACKET_ERRORS = 8'h45, PACKETS_OK = 8'h46, BIT_FRAMES = 8'h47;

    localparam logic [15:0] RESET_LANE_I = 16'h0001, RESET_LANE_Q = 16'h0002, RESET_HOST = 16'h0004;
    localparam logic [15:0] RESET_DATAPATH = 16'h0008, RESET_OUTPUT = 16'h0010;
    localparam logic [15:0] COMMAND_STATUS = 16'h0001, COMMAND_SNAPSHOT = 16'h0002, COMMAND_SEARCH = 16'h0004;

    // FRAMES
    localparam logic [7:0] FRAME_BITS = 8'hB1, FRAME_REGISTER = 8'hA2, FRAME_STATUS = 8'h5A, FRAME_SNAPSHOT = 8'hC3;

    // PINS
    logic       core_clk = 1'b0;
    logic       rst_n = 1'b1;
    logic       adc_i_clk = 1'b0;
    logic       adc_q_clk = 1'b0;
    logic [9:0] adc_i_data = '0;
    logic [9:0] adc_q_data = '0;
    logic       host_clk = 1'b0;
    logic       host_frame = 1'b0;
    logic [3:0] host_data = '0;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic [1:0] scan_in = '0;
    wire  [5:0] agc_gain;
    wire        out_clk;
    wire  [7:0] out_data;
    wire        out_frame;
    wire  [1:0] scan_out;

    tmrx_chip dut (
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .adc_i_clk  (adc_i_clk),
        .adc_i_data (adc_i_data),
        .adc_q_clk  (adc_q_clk),
        .adc_q_data (adc_q_data),
        .host_clk   (host_clk),
        .host_frame (host_frame),
        .host_data  (host_data),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .agc_gain   (agc_gain),
        .out_clk    (out_clk),
        .out_data   (out_data),
        .out_frame  (out_frame),
        .scan_out   (scan_out)
    );

    // RUN CONTROL
    // A run holds one test or several (+test=host_reset,out_reset), one after another. A test
    // name may carry a timing, tracking@25, which moves the test's event that many microseconds
    // later than in the test without it. In out_cut_bits@2 the number is instead the frame of a
    // burst that the test cuts.
    string test_name = "workload";
    real   event_delay_us = 0.0;
    bit    event_delay_taken = 1'b0;  // the running test has applied its timing
    string test_names [$];
    int    test_errors [$];          // errors of each test, -1 while it has not run
    int    test_index = 0;
    real   core_period = 8.695;
    bit    core_stopped = 1'b0;      // core_clk held low
    bit    reset_applied = 1'b0;     // rst_n has been asserted once; outputs are judged from then on
    bit    reset_fell = 1'b0;        // rst_n fell since the last core cycle
    bit    test_reset_done = 1'b0;   // the running test has called chip_reset
    int    errors = 0;
    int    reported = 0;
    int    finished = 0;

    task automatic fail(input string message);
        errors++;
        if (reported < 40) begin
            if (test_names.size() > 1) $display("BENCH ERROR %0t: %s: %s", $realtime, test_name, message);
            else $display("BENCH ERROR %0t: %s", $realtime, message);
            reported++;
        end
    endtask

    task automatic note(input string message);
        $display("%0t: %s", $realtime, message);
    endtask

    // PSEUDO-RANDOM NUMBERS
    // The bench keeps its own generators so that every simulator and seed sees the same stimulus.
    logic [31:0] noise_state = 32'h1234_5678;
    logic [31:0] garbage_state = 32'h9E37_79B9;
    logic [31:0] choice_state = 32'h0BAD_5EED;

    function automatic logic [31:0] xorshift(input logic [31:0] state);
        logic [31:0] next;
        next = state ^ (state << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    function automatic logic [31:0] garbage();
        garbage_state = xorshift(garbage_state);
        return garbage_state;
    endfunction

    function automatic real gaussian();
        real u1;
        real u2;
        noise_state = xorshift(noise_state);
        u1 = ($itor(noise_state >> 8) + 1.0) / 16777217.0;
        noise_state = xorshift(noise_state);
        u2 = $itor(noise_state >> 8) / 16777216.0;
        return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
    endfunction

    function automatic int choose(input int low, input int high);
        choice_state = xorshift(choice_state);
        return low + int'(choice_state % (high - low + 1));
    endfunction

    function automatic int wrap(input int value, input int length);
        int result;
        result = value % length;
        if (result < 0) result += length;
        return result;
    endfunction

    function automatic int round_real(input real value);
        if (value >= 0.0) return $rtoi(value + 0.5);
        return -$rtoi(0.5 - value);
    endfunction

    // SIGNAL
    logic [31:0] signal_table [0:SIGNAL_LENGTH-1];
    logic [31:0] fast_table [0:SIGNAL_LENGTH-1];   // the same bits 122 ppm fast, in 16,382 samples
    logic [31:0] margin_table [0:SIGNAL_LENGTH-1]; // a carrier whose ripple qualifies at level 2 only
    localparam int MARGIN_PERIOD = 64;             // samples after which the margin carrier repeats
    logic [31:0] wide_table [0:SIGNAL_LENGTH-1];   // the nominal signal at 1.3 times the deviation
    logic [31:0] band_table [0:SIGNAL_LENGTH-1];   // the nominal signal through a 7.0 MHz IF band limit
    logic [31:0] echo_table [0:SIGNAL_LENGTH-1];   // with an echo of 0.7 two bits late at 90 degrees
    logic [31:0] narrow_table [0:SIGNAL_LENGTH-1]; // through a 7.8 MHz IF band limit
    localparam int CHANNEL_NONE = 0, CHANNEL_BAND = 1, CHANNEL_ECHO = 2, CHANNEL_NARROW = 3;
    int          signal_length = SIGNAL_LENGTH;
    bit          signal_fast = 1'b0;
    bit          signal_margin = 1'b0;
    bit          signal_wide = 1'b0;
    int          signal_channel = CHANNEL_NONE;
    bit          signal_tone = 1'b0;
    localparam int TONE_STEPS [4] = '{0, 1, 0, -1};
    logic        bit_table [0:PERIOD_BITS-1];
    logic [43:0] packet_table [0:5];

    real input_amplitude = TARGET_AMPLITUDE;   // ADC amplitude at gain code 32
    real noise_sigma = 0.0;                    // per component, at the amplifier input, ADC LSB at code 32
    bit  signal_on = 1'b1;
    int  lane_delay [2] = '{0, 0};             // board delay of each lane, in samples

    function automatic real gain_linear(input logic [5:0] code);
        if ($isunknown(code)) return 1.0;
        return $pow(10.0, ($itor(code) - 32.0) / 20.0);
    endfunction

    function automatic int adc_value(input int lane, input int index);
        logic [31:0] word;
        real value;
        word = signal_fast ? fast_table[wrap(index, signal_length)] : signal_table[wrap(index, signal_length)];
        if (signal_margin) word = margin_table[wrap(index, signal_length)];
        if (signal_wide) word = wide_table[wrap(index, signal_length)];
        case (signal_channel)
            CHANNEL_BAND:   word = band_table[wrap(index, signal_length)];
            CHANNEL_ECHO:   word = echo_table[wrap(index, signal_length)];
            CHANNEL_NARROW: word = narrow_table[wrap(index, signal_length)];
            default: ;
        endcase
        value = 0.0;
        if (signal_on) begin
            value = $itor($signed(lane == 0 ? word[31:16] : word[15:0])) * input_amplitude / FILE_AMPLITUDE;
        end
        // a quarter of the sample rate, on the axes only
        if (signal_tone) value = input_amplitude * $itor(TONE_STEPS[wrap(index + (lane == 0 ? 1 : 0), 4)]);
        if (noise_sigma > 0.0) value = value + noise_sigma * gaussian();
        value = value * gain_linear(agc_gain);
        if (value > 511.0) value = 511.0;
        if (value < -511.0) value = -511.0;
        return round_real(value);
    endfunction

    // ADC LANES
    // Each lane drives its data only within the pin window and garbage outside it, and
    // records what it drove by signal index, for the snapshot and latency checks.
    real lane_period = 12.5;
    real lane_ppm = 0.0;
    real lane_start [2] = '{1.3, 6.4};
    real lane_stretch [2] = '{0.0, 0.0};
    bit  lane_stopped [2] = '{1'b0, 1'b0};
    int  lane_edges [2] = '{0, 0};
    int  lane_delay_driven [2] = '{0, 0};
    bit  skew_moving [2] = '{1'b0, 1'b0};
    real skew_moved_at = -1.0;          // edge of the first lane sample at the last new skew
    int  skew_moves = 0;
    int  history [2][SIGNAL_LENGTH];
    real drive_time [SIGNAL_LENGTH];

    task automatic set_lane(input int lane, input logic clock, input logic [9:0] data, input bit set_data);
        if (lane == 0) begin
            adc_i_clk = clock;
            if (set_data) adc_i_data = data;
        end else begin
            adc_q_clk = clock;
            if (set_data) adc_q_data = data;
        end
    endtask

    // CLOCK RESTART
    // Between the tests of a run every clock generator pauses at the top of its cycle, with its
    // clock low, and starts again at clock_origin with the phases that it has at time 0.
    int  clock_epoch = 0;
    real clock_origin = 0.0;

    task automatic clock_pause(inout int epoch, input real start);
        if (epoch == clock_epoch) return;
        epoch = clock_epoch;
        if ($realtime > clock_origin) begin
            fail("a clock generator reached its restart late");
            return;
        end
        #(clock_origin + start - $realtime);
    endtask

    task automatic run_core();
        int epoch;
        epoch = 0;
        forever begin
            #(core_period / 2.0);
            if (!core_stopped || core_clk) core_clk = ~core_clk;
            if (!core_clk) clock_pause(epoch, 0.0);
        end
    endtask

    task automatic run_lane(input int lane);
        int  index;
        int  value;
        real half;
        int  epoch;
        epoch = 0;
        #(lane_start[lane]);
        forever begin
            clock_pause(epoch, lane_start[lane]);
            index = lane_edges[lane] - lane_delay[lane];
            if (lane_delay[lane] != lane_delay_driven[lane]) skew_moving[lane] = 1'b1;
            lane_delay_driven[lane] = lane_delay[lane];
            value = adc_value(lane, index);
            history[lane][wrap(index, signal_length)] = value;
            set_lane(lane, 1'b0, value[9:0], 1'b1);
            #(LANE_WINDOW_NS);
            while (lane_stopped[lane]) #(lane_period);
            if (lane == 0) drive_time[wrap(index, signal_length)] = $realtime;
            if (skew_moving[lane]) begin
                skew_moved_at = $realtime;
                skew_moves++;
                skew_moving[lane] = 1'b0;
            end
            set_lane(lane, 1'b1, '0, 1'b0);
            lane_edges[lane]++;
            #(LANE_WINDOW_NS);
            set_lane(lane, 1'b1, garbage() >> 22, 1'b1);
            half = lane_period * (1.0 + lane_ppm * 1.0e-6) / 2.0;
            #(half - LANE_WINDOW_NS);
            set_lane(lane, 1'b0, '0, 1'b0);
            #(half - LANE_WINDOW_NS + lane_stretch[lane]);
            lane_stretch[lane] = 0.0;
        end
    endtask

    // HOST PORT
    // Nibbles wait in a queue and are driven within the pin window of the edge that takes them.
    real        host_period = 40.0;
    real        host_start = 2.7;
    real        host_stretch = 0.0;    // added once to a low phase, to move the host edges
    logic [4:0] host_queue [$];
    longint     host_edges = 0;
    longint     host_last_edge = 0;    // edge that took the last queued nibble
    int         good_packets = 0;
    int         bad_packets = 0;

    task automatic run_host();
        logic [4:0] entry;
        logic [31:0] noise;
        int epoch;
        epoch = 0;
        #(host_start);
        forever begin
            clock_pause(epoch, host_start);
            host_clk = 1'b1;
            host_edges++;
            #(HOST_WINDOW_NS);
            noise = garbage();
            host_frame = noise[31];
            host_data = noise[30:27];
            #(host_period / 2.0 - HOST_WINDOW_NS);
            host_clk = 1'b0;
            #(host_period / 2.0 - HOST_WINDOW_NS + host_stretch);
            host_stretch = 0.0;
            entry = 5'b0_0000;
            if (host_queue.size() > 0) begin
                entry = host_queue.pop_front();
                host_last_edge = host_edges + 1;
            end
            host_frame = entry[4];
            host_data = entry[3:0];
            #(HOST_WINDOW_NS);
        end
    endtask

    function automatic logic [15:0] crc_nibbles(input logic [3:0] nibbles [16], input int count);
        logic [15:0] crc;
        logic feedback;
        crc = 16'hFFFF;
        for (int k = 0; k < count; k++) begin
            for (int b = 3; b >= 0; b--) begin
                feedback = crc[15] ^ nibbles[k][b];
                crc = {crc[14:0], 1'b0};
                if (feedback) crc = crc ^ 16'h1021;
            end
        end
        return crc;
    endfunction

    // Queue a packet: length nibbles of body followed by its CRC, with the CRC
    // XORed by crc_error; extra adds nibbles after the CRC, and a negative
    // extra drops them from the end.
    task automatic queue_packet(input logic [3:0] body [16], input int length, input logic [15:0] crc_error,
                                input int extra);
        logic [3:0] nibbles [16];
        logic [15:0] crc;
        int count;
        nibbles = body;
        crc = crc_nibbles(body, length) ^ crc_error;
        for (int k = 0; k < 4; k++) nibbles[length + k] = crc[15 - 4 * k -: 4];
        count = length + 4 + extra;
        for (int k = length + 4; k < count; k++) nibbles[k] = 4'(k * 5 + 3);
        for (int k = 0; k < count; k++) host_queue.push_back({1'b1, nibbles[k]});
        host_queue.push_back(5'b0_0000);
    endtask

    task automatic wait_host_drained();
        while (host_queue.size() > 0) @(posedge host_clk);
        @(posedge host_clk);
    endtask

    function automatic void write_body(output logic [3:0] body [16], input logic [3:0] command, input logic [7:0] address,
                                       input logic [15:0] data);
        body = '{default: 4'h0};
        body[0] = command;
        body[1] = address[7:4];
        body[2] = address[3:0];
        body[3] = data[15:12];
        body[4] = data[11:8];
        body[5] = data[7:4];
        body[6] = data[3:0];
    endfunction

    logic [7:0]  reads_pending [$];       // addresses of reads whose frames are awaited
    logic [23:0] register_frames [$];     // address and data of register frames received

    task automatic do_queue_write(input logic [7:0] address, input logic [15:0] data);
        logic [3:0] body [16];
        write_body(body, 4'h1, address, data);
        queue_packet(body, 7, 16'h0000, 0);
        good_packets++;
        track_write(address, data);
    endtask

    task automatic do_queue_read(input logic [7:0] address);
        logic [3:0] body [16];
        write_body(body, 4'h2, address, 16'h0000);
        queue_packet(body, 3, 16'h0000, 0);
        good_packets++;
        reads_pending.push_back(address);
    endtask

    // Wait for the register frame of the oldest read.
    task automatic do_answer(input logic [7:0] address, output logic [15:0] data);
        logic [23:0] frame;
        real deadline;
        deadline = $realtime + 30000.0;
        while (register_frames.size() == 0 && $realtime < deadline) @(posedge core_clk);
        void'(reads_pending.pop_front());
        if (register_frames.size() == 0) begin
            fail($sformatf("no register frame for the read of 0x%02x", address));
            data = 16'h0000;
            return;
        end
        frame = register_frames.pop_front();
        if (frame[23:16] != address) fail($sformatf("register frame for 0x%02x answers a read of 0x%02x", frame[23:16], address));
        data = frame[15:0];
    endtask

    // HOST REQUESTS
    // Tests hand every host transfer to one process, so that its code is built once.
    typedef struct packed {
        logic [7:0]  kind;
        logic [7:0]  address;
        logic [15:0] data;
        logic [15:0] mask;
        logic [3:0]  command;
        logic [7:0]  length;
        logic [15:0] crc_error;
        logic [7:0]  extra;
    } host_call_t;

    host_call_t  host_calls [$];
    int          host_calls_issued = 0;
    int          host_calls_done = 0;
    logic [15:0] host_call_result;

    function automatic host_call_t make_call(input logic [7:0] kind, input logic [7:0] address, input logic [15:0] data,
                                             input logic [15:0] mask);
        host_call_t call;
        call = '0;
        call.kind = kind;
        call.address = address;
        call.data = data;
        call.mask = mask;
        return call;
    endfunction

    task automatic host_call(input host_call_t call, output logic [15:0] result);
        int ticket;
        host_calls.push_back(call);
        host_calls_issued++;
        ticket = host_calls_issued;
        while (host_calls_done < ticket) @(posedge core_clk);
        result = host_call_result;
    endtask

    initial begin : host_engine
        host_call_t call;
        logic [15:0] value;
        logic [3:0] body [16];
        forever begin
            while (host_calls.size() == 0) @(posedge core_clk);
            call = host_calls.pop_front();
            value = 16'h0000;
            case (call.kind)
                "W": begin
                    do_queue_write(call.address, call.data);
                    wait_host_drained();
                    repeat (5) @(posedge host_clk);
                end
                "w": do_queue_write(call.address, call.data);
                "r": do_queue_read(call.address);
                "A": do_answer(call.address, value);
                "R", "E": begin
                    do_queue_read(call.address);
                    do_answer(call.address, value);
                    if (call.kind == "E" && (value & call.mask) !== (call.data & call.mask)) begin
                        fail($sformatf("register 0x%02x reads 0x%04x, expected 0x%04x (mask 0x%04x)", call.address, value,
                                       call.data, call.mask));
                    end
                end
                "P": begin
                    write_body(body, call.command, call.address, call.data);
                    queue_packet(body, int'(call.length), call.crc_error, int'($signed(call.extra)));
                end
                default: fail("unknown host request");
            endcase
            host_call_result = value;
            host_calls_done++;
        end
    end

    task automatic write_register(input logic [7:0] address, input logic [15:0] data);
        logic [15:0] result;
        host_call(make_call("W", address, data, 16'h0000), result);
    endtask

    task automatic queue_write(input logic [7:0] address, input logic [15:0] data);
        logic [15:0] result;
        host_call(make_call("w", address, data, 16'h0000), result);
    endtask

    task automatic queue_read(input logic [7:0] address);
        logic [15:0] result;
        host_call(make_call("r", address, 16'h0000, 16'h0000), result);
    endtask

    task automatic read_register(input logic [7:0] address, output logic [15:0] data);
        host_call(make_call("R", address, 16'h0000, 16'h0000), data);
    endtask

    // the register frame of a read queued before
    task automatic read_register_answer(input logic [7:0] address, output logic [15:0] data);
        host_call(make_call("A", address, 16'h0000, 16'h0000), data);
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask);
        logic [15:0] result;
        host_call(make_call("E", address, expected, mask), result);
    endtask

    // A packet of length body nibbles and its CRC, the CRC XORed with crc_error, with extra
    // nibbles added after it or, if negative, dropped from its end.
    task automatic bad_packet(input logic [3:0] command, input logic [7:0] address, input logic [15:0] data, input int length,
                              input logic [15:0] crc_error, input int extra);
        host_call_t call;
        logic [15:0] result;
        call = make_call("P", address, data, 16'h0000);
        call.command = command;
        call.length = 8'(length);
        call.crc_error = crc_error;
        call.extra = 8'(extra);
        host_call(call, result);
    endtask

    // REGISTER SHADOW
    // What the bench has written, for the checks that depend on it.
    logic [15:0] snap_ctrl_written = 16'h0000;
    logic [15:0] agc_ctrl_written = 16'h0020;
    bit          agc_manual = 1'b0;
    real         manual_changed_at = -1.0e9;
    bit          snapshot_post_detection = 1'b0;

    task automatic track_write(input logic [7:0] address, input logic [15:0] data);
        if (address == SNAP_CTRL) snap_ctrl_written = data;
        if (address == AGC_CTRL) begin
            if (data[6] || agc_ctrl_written[6]) manual_changed_at = $realtime;
            agc_ctrl_written = data;
        end
        if (address == COMMAND && data[1]) begin
            snapshot_post_detection = snap_ctrl_written[0];
        end
    endtask

    // OUTPUT PORT MONITOR
    logic [7:0] frame_bytes [0:299];
    int         frame_length = 0;
    bit         in_frame = 1'b0;
    int         idle_bytes = 1;
    real        frame_start_time = 0.0;
    int         frames_seen = 0;
    int         bit_frames_seen = 0;
    int         snapshot_frames_seen = 0;
    int         status_frames_seen = 0;
    int         cuts_seen = 0;
    real        last_cut_time = -1.0e9;
    // a frame may be cut only if it was being sent inside a window given by the test
    real        cut_from = 1.0e18;
    real        cut_ending = -1.0e18;
    int         cut_budget = 0;
    bit         expect_queued = 1'b0;      // a frame waits to go out when the output port reset ends
    bit         restart_pending = 1'b0;
    bit         cut_by_output_reset = 1'b0;
    logic [15:0] status_frame_words [$];

    function automatic int frame_type_length(input logic [7:0] kind);
        case (kind)
            FRAME_BITS:     return 34;
            FRAME_REGISTER: return 4;
            FRAME_STATUS:   return 17;
            FRAME_SNAPSHOT: return 258;
            default:        return 0;
        endcase
    endfunction

    always @(posedge out_clk) begin
        if (rst_n === 1'b1 && reset_applied) out_byte(out_data, out_frame);
    end

    task automatic out_byte(input logic [7:0] data, input logic frame);
        if (frame === 1'b1) begin
            if (!in_frame) begin
                in_frame = 1'b1;
                frame_length = 0;
                frame_start_time = $realtime;
                if (idle_bytes == 0) fail("two frames without an idle byte between them");
                if (frame_type_length(data) == 0) fail($sformatf("frame starts with 0x%02x, which is no frame type", data));
                if (cut_by_output_reset && $realtime - last_cut_time < 15.5 * core_period) begin
                    fail("a frame starts within the 16 cycles of the output port reset");
                end
                if (restart_pending) begin
                    restart_pending = 1'b0;
                    note($sformatf("first frame %0.0f core cycles after the cut", ($realtime - last_cut_time) / core_period));
                    // 18 cycles of reset, one byte slot to the next launch edge, and the slot in which the cut was seen
                    if ($realtime - last_cut_time > 24.0 * core_period) begin
                        fail($sformatf("a queued frame starts %0.0f core cycles after the output port reset began",
                                       ($realtime - last_cut_time) / core_period));
                    end
                end
            end
            if (frame_length < 300) frame_bytes[frame_length] = data;
            frame_length++;
            if (frame_length == 1) log_frame_start(data);
            if (frame_length == frame_type_length(frame_bytes[0]) + 1) begin
                fail($sformatf("frame of type 0x%02x runs past its length", frame_bytes[0]));
            end
        end else begin
            if (frame !== 1'b0) fail("out_frame is unknown");
            if (data !== 8'h00) fail($sformatf("idle byte is 0x%02x, not 0", data));
            if (in_frame) begin
                in_frame = 1'b0;
                idle_bytes = 0;
                log_frame_end();
                frame_done();
            end
            idle_bytes++;
        end
    endtask

    // FRAME LOG
    // Start, end and length of every frame, and its second byte, for the tests that place a reset
    // on a given byte. The end is the launch of the first idle byte after the frame.
    logic [7:0] log_kind [$];
    real        log_start [$];
    real        log_end [$];
    int         log_length [$];
    logic [7:0] log_second [$];

    real        bit_burst_start = -1.0;    // first bit frame after 10 us without one
    int         bit_bursts = 0;
    real        bit_frame_last_start = -1.0e9;

    task automatic log_frame_start(input logic [7:0] kind);
        if (kind == FRAME_BITS) begin
            if ($realtime - bit_frame_last_start > 10000.0) begin
                bit_burst_start = $realtime;
                bit_bursts++;
            end
            bit_frame_last_start = $realtime;
        end
        log_kind.push_back(kind);
        log_start.push_back($realtime);
        log_end.push_back(-1.0);
        log_length.push_back(0);
        log_second.push_back(8'h00);
    endtask

    task automatic log_frame_end();
        int last;
        last = log_kind.size() - 1;
        if (last < 0) return;
        log_end[last] = $realtime;
        log_length[last] = frame_length;
        if (frame_length > 1) log_second[last] = frame_bytes[1];
    endtask

    task automatic log_clear();
        log_kind.delete();
        log_start.delete();
        log_end.delete();
        log_length.delete();
        log_second.delete();
    endtask

    task automatic frame_done();
        int expected;
        expected = frame_type_length(frame_bytes[0]);
        frames_seen++;
        if (frame_length > expected) return;
        if (frame_length < expected) begin
            if (frame_start_time <= cut_ending && $realtime >= cut_from && cut_budget > 0) begin
                cut_budget--;
                cuts_seen++;
                last_cut_time = $realtime;
                restart_pending = cut_by_output_reset && expect_queued;
                if (frame_bytes[0] == FRAME_BITS) anchor_cut();
                if (frame_bytes[0] == FRAME_BITS) bit_frames_seen++;
                if (frame_bytes[0] == FRAME_SNAPSHOT) snapshot_frames_seen++;
            end else begin
                fail($sformatf("frame of type 0x%02x cut short at %0d bytes", frame_bytes[0], frame_length));
            end
            return;
        end
        case (frame_bytes[0])
            FRAME_BITS: begin
                bit_frames_seen++;
                bit_frame();
            end
            FRAME_REGISTER: register_frames.push_back({frame_bytes[1], frame_bytes[2], frame_bytes[3]});
            FRAME_STATUS: begin
                status_frames_seen++;
                for (int k = 0; k < 8; k++) status_frame_words.push_back({frame_bytes[1 + 2 * k], frame_bytes[2 + 2 * k]});
            end
            FRAME_SNAPSHOT: begin
                snapshot_frames_seen++;
                snapshot_frame();
            end
            default: ;
        endcase
    endtask

    // BIT CHECKER
    // The first frame that matches the sent bits exactly fixes the alignment; from then on
    // every frame must continue it exactly, until a test calls bits_resync after a disruption.
    bit  bits_aligned = 1'b0;
    int  bits_next = 0;                 // bit index of the next frame's first bit
    int  bits_sequence = 0;
    int  bits_good_frames = 0;          // exact frames since the last alignment
    int  bits_unmatched = 0;            // frames seen while searching
    bit  bits_whole_frames = 1'b0;      // a realignment must skip whole frames only
    bit  bits_strict = 1'b1;            // 0 while a test disturbs the signal on purpose
    int  bits_previous_next = 0;
    int  bits_previous_sequence = 0;
    bit  bits_had_alignment = 1'b0;
    int  bits_candidate = -1;           // where a frame must start to confirm the one before
    int  bits_candidate_sequence = 0;
    int  bits_candidate_start = 0;
    real bits_first_time = 0.0;         // when the first checked bit was sent
    real bits_last_time = 0.0;          // when the last checked bit was sent
    int  bits_counted = 0;
    real latency [$];                   // frame start after its last bit was sent
    logic frame_bits [256];

    // the sample at which a bit starts, in either signal file
    function automatic int bit_sample(input int index);
        return int'((longint'(index) * signal_length / PERIOD_BITS) % signal_length);
    endfunction

    function automatic int find_alignment();
        for (int start = 0; start < PERIOD_BITS; start++) begin
            int k;
            k = 0;
            while (k < 256 && frame_bits[k] == bit_table[(start + k) % PERIOD_BITS]) k++;
            if (k == 256) return start;
        end
        return -1;
    endfunction

    task automatic bits_resync(input bit whole_frames);
        bits_previous_next = bits_next;
        bits_previous_sequence = bits_sequence;
        bits_whole_frames = whole_frames && bits_aligned;
        bits_aligned = 1'b0;
        bits_candidate = -1;
        bits_good_frames = 0;
        bits_unmatched = 0;
    endtask

    // RETURN OF THE BITS
    // Exact frames in a row whose first bit was sent at bits_back_from or later, and when the
    // second of them ended at the port; frames of earlier bits, however exact, do not count.
    real bits_back_from = 1.0e18;
    int  bits_back_run = 0;
    int  bits_back_next = 0;
    real bits_back_time = -1.0;

    task automatic back_frame(input bit exact, input int first);
        if (!exact || drive_time[bit_sample(first)] < bits_back_from) begin
            bits_back_run = 0;
            return;
        end
        if (bits_back_run > 0 && first != bits_back_next) bits_back_run = 0;
        bits_back_run++;
        bits_back_next = (first + 256) % PERIOD_BITS;
        if (bits_back_run == 2 && bits_back_time < 0.0) bits_back_time = $realtime;
    endtask

    // SPAN AROUND A SKEW MOVE
    // Bits whose first sample was sent in [bits_span_from, bits_span_until) may be wrong. Bits sent
    // before the span continue the alignment, and bits sent after it continue it at one shift for
    // all, which must be 0 unless bits_shift_free. The shift is found from the first frame with 64
    // or more bits after the span, and a frame before it that reaches past the span is held until
    // then. Frames wholly after the span go through the usual check. A bit carried at a shift of
    // s bits was sent s bit periods from the bit at its place.
    localparam real BIT_NS = 50.0;
    real  bits_span_from = 1.0e18;
    real  bits_span_until = -1.0e18;
    bit   bits_shift_free = 1'b0;
    bit   bits_shift_known = 1'b0;
    bit   bits_shift_taken = 1'b0;     // the shift is in bits_next
    int   bits_shift = 0;
    int   bits_span_wrong = 0;          // bits found wrong inside the span
    int   bits_after_span = 0;          // exact frames wholly after the span
    bit   span_held = 1'b0;
    logic span_held_bits [256];
    int   span_held_first = 0;
    int   span_held_sequence = 0;
    real  span_early_time = 0.0;        // when the last wrong bit before the span was sent

    function automatic real bit_time(input int index);
        return drive_time[bit_sample(wrap(index, PERIOD_BITS))];
    endfunction

    // The span opens four bit periods before the move, since each bit is detected from samples on
    // both sides of it.
    localparam int SPAN_BITS_BEFORE = 4;

    task automatic bits_span(input real from, input real until_time, input bit shift_free);
        bits_span_from = from - SPAN_BITS_BEFORE * BIT_NS;
        bits_span_until = until_time;
        bits_shift_free = shift_free;
        bits_shift_known = 1'b0;
        bits_shift_taken = 1'b0;
        bits_shift = 0;
        bits_span_wrong = 0;
        bits_after_span = 0;
        span_held = 1'b0;
    endtask

    task automatic bits_span_end();
        bits_span_from = 1.0e18;
        bits_span_until = -1.0e18;
    endtask

    // Wrong bits of a frame that starts at bit index first: sent before the span, and, at a
    // shift, inside it and after it, with the number of bits after it.
    task automatic span_compare(input logic bits [256], input int first, input int shift, output int early,
                                output int middle, output int late, output int late_count);
        real sent;
        early = 0;
        middle = 0;
        late = 0;
        late_count = 0;
        for (int k = 0; k < 256; k++) begin
            sent = bit_time(first + k);
            if (sent < bits_span_from) begin
                if (bits[k] != bit_table[wrap(first + k, PERIOD_BITS)]) begin
                    early++;
                    span_early_time = sent;
                end
            end else if (sent + shift * BIT_NS >= bits_span_until) begin
                late_count++;
                if (bits[k] != bit_table[wrap(first + shift + k, PERIOD_BITS)]) late++;
            end else if (bits[k] != bit_table[wrap(first + shift + k, PERIOD_BITS)]) begin
                middle++;
            end
        end
    endtask

    // A frame that starts at bits_next and touches the span is checked here (handled = 1).
    task automatic span_frame(input logic [7:0] sequence_number, output bit handled);
        int early;
        int middle;
        int late;
        int late_count;
        int shift;
        bit found;
        handled = 1'b0;
        if (bits_span_until <= bits_span_from || bit_time(bits_next + 255) < bits_span_from) return;
        if (bits_shift_known && bit_time(bits_next) + bits_shift * BIT_NS >= bits_span_until) begin
            if (!bits_shift_taken) bits_next = wrap(bits_next + bits_shift, PERIOD_BITS);
            bits_shift_taken = 1'b1;
            return;
        end
        handled = 1'b1;
        if (!bits_shift_known) begin
            span_compare(frame_bits, bits_next, 0, early, middle, late, late_count);
            if (late_count >= 64) begin
                // the nearest shift first, over half the signal's period either way
                found = 1'b0;
                for (int step = 0; step < PERIOD_BITS && !found; step++) begin
                    shift = step % 2 ? -(step + 1) / 2 : step / 2;
                    span_compare(frame_bits, bits_next, shift, early, middle, late, late_count);
                    if (late == 0 && late_count >= 64) begin
                        bits_shift = shift;
                        found = 1'b1;
                    end
                end
                if (!found || (bits_shift != 0 && !bits_shift_free)) begin
                    fail($sformatf("bit frame %0d: the bits sent after the span %s", sequence_number,
                                   found ? $sformatf("are shifted by %0d, where the count must be kept", bits_shift)
                                         : "match the sent bits at no shift"));
                    bits_span_end();
                    bits_resync(1'b0);
                    return;
                end
                bits_shift_known = 1'b1;
                if (bits_shift != 0) note($sformatf("bits after the span are shifted by %0d", bits_shift));
                if (span_held) span_release();
            end
        end
        span_compare(frame_bits, bits_next, bits_shift, early, middle, late, late_count);
        if (early > 0) fail($sformatf("bit frame %0d has %0d wrong bits sent before the move, the last %0.1f ns before it",
                                      sequence_number, early, bits_span_from - span_early_time));
        if (late > 0 && bits_shift_known) begin
            fail($sformatf("bit frame %0d has %0d wrong bits sent after the span", sequence_number, late));
        end
        bits_span_wrong += middle;
        if (!bits_shift_known && late_count > 0) begin
            if (span_held) fail("two frames reach past the span before its shift is known");
            span_held = 1'b1;
            span_held_bits = frame_bits;
            span_held_first = bits_next;
            span_held_sequence = sequence_number;
        end
        if (sequence_number != 8'(bits_sequence + 1)) fail($sformatf("bit frame sequence %0d follows %0d", sequence_number,
                                                                     bits_sequence));
        bits_sequence = sequence_number;
        bits_next = wrap(bits_next + 256, PERIOD_BITS);
    endtask

    // the frame held at the span's end, checked now that the shift is known
    task automatic span_release();
        int early;
        int middle;
        int late;
        int late_count;
        span_compare(span_held_bits, span_held_first, bits_shift, early, middle, late, late_count);
        if (late > 0) fail($sformatf("bit frame %0d has %0d wrong bits sent after the span", span_held_sequence, late));
        span_held = 1'b0;
    endtask

    // UNIFORM BITS
    // From bits_uniform_from on, every bit frame must hold zeros only; before it frames are ignored.
    real bits_uniform_from = 1.0e18;
    int  bits_uniform_frames = 0;

    task automatic uniform_frame(input logic [7:0] sequence_number);
        int ones;
        if ($realtime < bits_uniform_from) return;
        ones = 0;
        for (int k = 0; k < 256; k++) if (frame_bits[k] !== 1'b0) ones++;
        if (ones > 0) fail($sformatf("bit frame %0d has %0d ones where the symbol values must all decide 0", sequence_number, ones));
        bits_uniform_frames++;
    endtask

    // FRAME TALLY
    // Bit frames that reach the port in [tally_from, tally_until) are counted whatever the bit
    // checker makes of them. A frame is exact when it continues, by its sequence number, the
    // frame that last set the alignment. A frame that matches the sent bits elsewhere, as after
    // a slip, counts as wrong but sets the alignment for the frames after it.
    real        tally_from = 1.0e18;
    real        tally_until = -1.0e18;
    int         tally_first = -1;          // bit index of the last aligned frame's first bit
    logic [7:0] tally_sequence = '0;
    int         tally_frames = 0;
    int         tally_exact = 0;
    int         tally_wrong_bits = 0;      // of wrong frames, against the alignment before them
    int         tally_unaligned = 0;       // wrong frames with no alignment before them

    task automatic tally_start(input real from, input real until_time);
        tally_from = from;
        tally_until = until_time;
        tally_first = -1;
        tally_frames = 0;
        tally_exact = 0;
        tally_wrong_bits = 0;
        tally_unaligned = 0;
    endtask

    task automatic tally_frame(input logic [7:0] sequence_number);
        int first;
        int wrong;
        if ($realtime >= tally_until) return;
        first = -1;
        wrong = 256;
        if (tally_first >= 0) begin
            first = wrap(tally_first + 256 * int'(8'(sequence_number - tally_sequence)), PERIOD_BITS);
            wrong = 0;
            for (int k = 0; k < 256; k++) if (frame_bits[k] != bit_table[(first + k) % PERIOD_BITS]) wrong++;
        end
        if ($realtime >= tally_from) begin
            tally_frames++;
            if (wrong == 0) tally_exact++;
            else if (first >= 0) tally_wrong_bits += wrong;
            else tally_unaligned++;
        end
        if (wrong > 0) first = find_alignment();
        if (first >= 0) begin
            tally_first = first;
            tally_sequence = sequence_number;
        end
    endtask

    // SEQUENCE ANCHOR
    // While anchor_on, every whole bit frame must hold the sent bits at anchor_position plus 256
    // times its sequence number, counted on without wrapping. The first exact frame fixes the
    // anchor and nothing moves it later, so bits lost or repeated across a cut show. The number
    // after a whole frame is the next one, or the one after that when a cut frame took the next
    // number with it (its number byte left the port).
    bit         anchor_on = 1'b0;
    bit         anchor_alone = 1'b0;       // the anchor alone judges bit frames
    bit         anchor_fixed = 1'b0;
    int         anchor_position = 0;       // bit index of unwrapped number 0
    int         anchor_number = 0;         // unwrapped number of the last whole frame
    bit         anchor_lost = 1'b0;        // a cut frame took a number since the last whole frame
    logic [7:0] anchor_lost_number = '0;
    int         anchor_frames = 0;         // whole frames checked
    int         anchor_wrong = 0;          // whole frames off the anchor
    int         anchor_skips = 0;          // numbers skipped, each with a cut frame

    task automatic anchor_start();
        anchor_on = 1'b1;
        anchor_fixed = 1'b0;
        anchor_lost = 1'b0;
        anchor_frames = 0;
        anchor_wrong = 0;
        anchor_skips = 0;
    endtask

    task automatic anchor_cut();
        if (!anchor_on || !anchor_fixed || frame_length < 2) return;
        if (frame_bytes[1] != 8'(anchor_number + 1) || anchor_lost) begin
            fail($sformatf("cut bit frame carries sequence %0d after whole frame %0d", frame_bytes[1], 8'(anchor_number)));
        end
        anchor_lost = 1'b1;
        anchor_lost_number = frame_bytes[1];
    endtask

    task automatic anchor_frame(input logic [7:0] sequence_number);
        int step;
        int expected_step;
        int number;
        int first;
        int found;
        int offset;
        int wrong;
        if (!anchor_on) return;
        if (!anchor_fixed) begin
            found = find_alignment();
            if (found < 0) return;
            anchor_fixed = 1'b1;
            anchor_number = int'(sequence_number);
            anchor_position = wrap(found - 256 * anchor_number, PERIOD_BITS);
            anchor_frames++;
            note($sformatf("sequence anchor at bit %0d, frame %0d", found, sequence_number));
            return;
        end
        step = int'(8'(sequence_number - 8'(anchor_number)));
        expected_step = anchor_lost ? 2 : 1;
        if (step != expected_step) begin
            fail($sformatf("bit frame sequence %0d follows whole frame %0d with %0s", sequence_number, 8'(anchor_number),
                           anchor_lost ? $sformatf("frame %0d cut after its number", anchor_lost_number)
                                       : "no frame cut after its number"));
        end
        if (step == 2) anchor_skips++;
        number = anchor_number + step;
        first = wrap(anchor_position + 256 * number, PERIOD_BITS);
        wrong = 0;
        for (int k = 0; k < 256; k++) if (frame_bits[k] != bit_table[(first + k) % PERIOD_BITS]) wrong++;
        if (wrong > 0) begin
            anchor_wrong++;
            found = find_alignment();
            offset = wrap(found - first + PERIOD_BITS / 2, PERIOD_BITS) - PERIOD_BITS / 2;
            if (found < 0) fail($sformatf("bit frame %0d has %0d wrong bits and matches no sent bits", sequence_number, wrong));
            else fail($sformatf("bit frame %0d holds the bits %0d %s the place its sequence number gives", sequence_number,
                                offset < 0 ? -offset : offset, offset < 0 ? "before" : "after"));
        end
        anchor_number = number;
        anchor_lost = 1'b0;
        anchor_frames++;
    endtask

    task automatic bit_frame();
        int start;
        int wrong;
        int skipped;
        bit spanned;
        logic [7:0] sequence_number;
        sequence_number = frame_bytes[1];
        for (int k = 0; k < 256; k++) frame_bits[k] = frame_bytes[2 + k / 8][7 - k % 8];
        tally_frame(sequence_number);
        anchor_frame(sequence_number);
        if (anchor_alone) return;
        if (bits_uniform_from < 1.0e18) begin
            uniform_frame(sequence_number);
            return;
        end
        if (!bits_aligned) begin
            start = find_alignment();
            back_frame(start >= 0, start);
            if (start < 0) begin
                bits_unmatched++;
                bits_candidate = -1;
                return;
            end
            if (bits_whole_frames) begin
                skipped = wrap(start - bits_previous_next, PERIOD_BITS);
                if (skipped % 256 != 0) begin
                    fail($sformatf("bits resume %0d bits after the last whole frame, not a whole number of frames", skipped));
                end else if (sequence_number != 8'(bits_previous_sequence + 1 + skipped / 256)) begin
                    fail($sformatf("sequence %0d after %0d with %0d frames lost", sequence_number, bits_previous_sequence,
                                   skipped / 256));
                end
                bits_whole_frames = 1'b0;
            end
            // the alignment needs two exact frames in a row, so that one frame of the acquisition cannot fix it
            if (start != bits_candidate || sequence_number != 8'(bits_candidate_sequence + 1)) begin
                bits_candidate = (start + 256) % PERIOD_BITS;
                bits_candidate_sequence = sequence_number;
                bits_candidate_start = start;
                return;
            end
            bits_aligned = 1'b1;
            bits_candidate = -1;
            if (!bits_had_alignment) bits_first_time = drive_time[bit_sample(bits_candidate_start)];
            bits_had_alignment = 1'b1;
            bits_good_frames++;
            bits_counted += 256;
            bits_next = start;
            note($sformatf("bits aligned at bit %0d, sequence %0d", bits_candidate_start, bits_candidate_sequence));
        end else begin
            span_frame(sequence_number, spanned);
            if (spanned) return;
            if (sequence_number != 8'(bits_sequence + 1) && bits_strict) begin
                fail($sformatf("bit frame sequence %0d follows %0d", sequence_number, bits_sequence));
            end
            wrong = 0;
            for (int k = 0; k < 256; k++) if (frame_bits[k] != bit_table[(bits_next + k) % PERIOD_BITS]) wrong++;
            back_frame(wrong == 0, bits_next);
            if (wrong > 0) begin
                if (bits_strict) fail($sformatf("bit frame %0d has %0d wrong bits", sequence_number, wrong));
                else note($sformatf("bit frame %0d has %0d wrong bits while the signal is disturbed", sequence_number, wrong));
                bits_resync(1'b0);
                return;
            end
        end
        if (bits_shift_taken && bit_time(bits_next) >= bits_span_until) bits_after_span++;
        bits_sequence = sequence_number;
        bits_next = (bits_next + 256) % PERIOD_BITS;
        bits_good_frames++;
        bits_counted += 256;
        bits_last_time = drive_time[bit_sample(bits_next)];
        latency.push_back(frame_start_time - bits_last_time);
    endtask

    `include "tmrx_tb_cordic.svh"

    // SNAPSHOT CHECKER
    // Raw frames must hold what the lanes drove, with I and Q of the same instant.
    // Post-detection frames are placed by an ideal discriminator of the driven pairs,
    // then checked exactly against the CORDIC reference of those pairs and against the
    // FIR of their own discriminator column.
    int  snap_base = -1;                // signal index of sample 0 of the snapshot
    int  snap_next_index = 0;
    int  snap_disc [1024];
    int  snap_fir [1024];
    bit  snap_have [1024];
    int  snap_checked_pairs = 0;
    int  snap_fir_lag = -99;
    int  snap_whole [16];              // whole frames of each index, counted from snap_whole_clear
    real snap_last_whole_time = -1.0;  // when the last whole frame 15 ended
    int  frame_samples = 64;           // variables, not constants, so that loops over them stay loops
    int  fir_taps = 21;
    int  lag_range = 31;
    int  disc_tolerance = 32;          // CORDIC angle error of a 10-bit input, about 0.7 degrees
    bit  snap_after_reset = 1'b0;      // sample 0 is the first pair after a reset, its previous angle 0
    int  snap_q_lag = 0;               // Q of the pairs driven this many samples after I
    int  fir_coef [21] = '{-5, -3, 8, 25, 13, -50, -106, -28, 241, 569, 720, 569, 241, -28, -106, -50, 13, 25, 8, -3, -5};

    function automatic int word16(input int offset);
        return int'($signed({frame_bytes[offset], frame_bytes[offset + 1]}));
    endfunction

    // Where the lanes drove these values; lane 2 asks for both lanes at one index. A lane alone
    // can match twice, because I is the same for a phase path and its mirror image.
    function automatic int find_in_history(input int lane, input int first [64], input int second [64]);
        for (int start = 0; start < signal_length; start++) begin
            int k;
            k = 0;
            while (k < frame_samples && (lane == 1 || history[0][(start + k) % signal_length] == first[k])
                                     && (lane == 0 || history[1][(start + k) % signal_length] == second[k])) k++;
            if (k == frame_samples) return start;
        end
        return -1;
    endfunction

    function automatic int phase_of(input int index);
        real angle;
        int i;
        int q;
        i = history[0][wrap(index, signal_length)];
        q = history[1][wrap(index + snap_q_lag, signal_length)];
        angle = $atan2($itor(q), $itor(i)) / 6.283185307179586 * 16384.0;
        return round_real(angle);
    endfunction

    function automatic int ideal_disc(input int index);
        return wrap(phase_of(index) - phase_of(index - 1) + 8192, 16384) - 8192;
    endfunction

    function automatic int driven_angle(input int index);
        return cordic_angle(history[0][wrap(index, signal_length)], history[1][wrap(index + snap_q_lag, signal_length)]);
    endfunction

    // the step exactly as the discriminator forms it from the pairs driven at index - 1 and index
    function automatic int exact_disc(input int index);
        return disc_step(driven_angle(index), driven_angle(index - 1));
    endfunction

    task automatic snap_whole_clear();
        for (int n = 0; n < 16; n++) snap_whole[n] = 0;
        snap_last_whole_time = -1.0;
    endtask

    task automatic snapshot_start();
        snap_base = -1;
        snap_next_index = 0;
        snap_fir_lag = -99;
        snap_q_lag = 0;
        for (int n = 0; n < 1024; n++) snap_have[n] = 1'b0;
    endtask

    task automatic snapshot_frame();
        int index;
        int first [64];
        int second [64];
        int base_i;
        int base_q;
        index = frame_bytes[1];
        if (index > 15) begin
            fail($sformatf("snapshot frame index %0d", index));
            return;
        end
        if (index == 15) snap_last_whole_time = $realtime;
        snap_whole[index]++;
        if (index == 0) snapshot_start();
        if (index != snap_next_index) begin
            fail($sformatf("snapshot frame %0d follows frame %0d", index, snap_next_index - 1));
        end
        snap_next_index = index + 1;
        for (int k = 0; k < frame_samples; k++) begin
            first[k] = word16(2 + 4 * k);
            second[k] = word16(4 + 4 * k);
            snap_disc[64 * index + k] = first[k];
            snap_fir[64 * index + k] = second[k];
            snap_have[64 * index + k] = 1'b1;
        end
        if (!snapshot_post_detection) begin
            for (int k = 0; k < frame_samples; k++) begin
                if (first[k] < -512 || first[k] > 511 || second[k] < -512 || second[k] > 511) begin
                    fail($sformatf("raw snapshot sample %0d is not a sign-extended 10-bit pair", 64 * index + k));
                    return;
                end
            end
            base_i = find_in_history(2, first, second);
            base_q = base_i;
            if (base_i < 0) begin
                base_i = find_in_history(0, first, second);
                base_q = find_in_history(1, first, second);
            end
            if (base_i < 0 || base_q < 0) begin
                fail($sformatf("raw snapshot frame %0d holds samples that the lanes did not drive (I %0d, Q %0d)",
                               index, base_i, base_q));
            end else if (base_i != base_q) begin
                fail($sformatf("raw snapshot frame %0d pairs I of sample %0d with Q of sample %0d", index, base_i, base_q));
            end else begin
                // the margin carrier repeats, so only its phase shows where a frame lies
                if (snap_base >= 0 && wrap(snap_base + 64 * index - base_i, signal_margin ? MARGIN_PERIOD : signal_length) != 0) begin
                    fail($sformatf("raw snapshot frame %0d is not consecutive with frame 0", index));
                end
                if (snap_base < 0) snap_base = wrap(base_i - 64 * index, signal_length);
                snap_checked_pairs += 64;
            end
        end else begin
            check_post_detection(index);
        end
    endtask

    // Expected FIR output for discriminator sample n, or a value beyond 16 bits where
    // the snapshot does not hold all 21 inputs.
    function automatic int fir_expected(input int n);
        longint sum;
        int result;
        if (n - fir_taps + 1 < 0 || n >= 1024) return 1 << 20;
        sum = 0;
        for (int t = 0; t < fir_taps; t++) begin
            if (!snap_have[n - t]) return 1 << 20;
            sum += longint'(fir_coef[t]) * snap_disc[n - t];
        end
        result = int'((sum + 256) >>> 9);
        if (result > 32767) result = 32767;
        if (result < -32768) result = -32768;
        return result;
    endfunction

    task automatic check_post_detection(input int index);
        int found;
        int worst;
        int compared;
        int expected;
        int first;
        // discriminator column against the driven pairs
        first = frame_samples * index;
        found = -1;
        if (snap_base >= 0) begin
            found = wrap(snap_base + first, signal_length);
        end else begin
            // a restart of both lanes may pair I with the Q of one sample before or after it
            for (int lag = 0; lag < (snap_after_reset ? 3 : 1) && found < 0; lag++) begin
                snap_q_lag = lag == 2 ? -1 : lag;
                for (int start = 0; start < signal_length && found < 0; start++) begin
                    int k;
                    k = snap_after_reset && index == 0 ? 1 : 0;
                    while (k < frame_samples && (ideal_disc(start + k) - snap_disc[first + k] <= disc_tolerance)
                                             && (snap_disc[first + k] - ideal_disc(start + k) <= disc_tolerance)) k++;
                    if (k == frame_samples) found = start;
                end
            end
            if (found < 0) snap_q_lag = 0;
            if (snap_q_lag != 0) note($sformatf("snapshot pairs I of sample n with Q of sample n %s 1", snap_q_lag > 0 ? "+" : "-"));
            if (found < 0 && index == 0) begin
                int best;
                int best_error;
                best = 0;
                best_error = 1 << 30;
                for (int start = 0; start < signal_length; start++) begin
                    int error;
                    error = 0;
                    for (int k = 0; k < frame_samples; k++) begin
                        error += ideal_disc(start + k) > snap_disc[first + k] ? ideal_disc(start + k) - snap_disc[first + k]
                                                                                : snap_disc[first + k] - ideal_disc(start + k);
                    end
                    if (error < best_error) begin
                        best_error = error;
                        best = start;
                    end
                end
                note($sformatf("closest driven samples at %0d, mean error %0d LSB", best, best_error / frame_samples));
                for (int k = 0; k < 8; k++) note($sformatf("  %0d: snapshot %0d, driven %0d", k, snap_disc[first + k],
                                                           ideal_disc(best + k)));
            end
            if (found < 0) begin
                fail($sformatf("post-detection snapshot frame %0d: discriminator column matches no driven samples", index));
                return;
            end
            snap_base = wrap(found - first, signal_length);
        end
        for (int k = 0; k < frame_samples; k++) begin
            expected = exact_disc(found + k);
            if (snap_after_reset && first + k == 0) expected = disc_step(driven_angle(found), 0);
            if (snap_disc[first + k] != expected) begin
                fail($sformatf("post-detection sample %0d: discriminator %0d, the CORDIC of the driven pairs gives %0d",
                               first + k, snap_disc[first + k], expected));
                return;
            end
        end

        // FIR column: the FIR of the discriminator column at a fixed lag, found once
        for (int lag = -lag_range; lag <= lag_range && snap_fir_lag == -99; lag++) begin
            worst = 0;
            compared = 0;
            for (int k = 0; k < frame_samples; k++) begin
                expected = fir_expected(first + k - lag);
                if (expected == (1 << 20)) continue;
                compared++;
                if (snap_fir[first + k] - expected > worst) worst = snap_fir[first + k] - expected;
                if (expected - snap_fir[first + k] > worst) worst = expected - snap_fir[first + k];
            end
            if (compared >= 8 && worst <= 1) snap_fir_lag = lag;
        end
        if (snap_fir_lag == -99) begin
            fail($sformatf("post-detection snapshot frame %0d: FIR column is not the FIR of the discriminator column", index));
            return;
        end
        for (int k = 0; k < frame_samples; k++) begin
            expected = fir_expected(first + k - snap_fir_lag);
            if (expected == (1 << 20)) continue;
            if (snap_fir[first + k] - expected > 1 || expected - snap_fir[first + k] > 1) begin
                fail($sformatf("post-detection sample %0d: FIR %0d, expected %0d", first + k, snap_fir[first + k], expected));
                return;
            end
        end
        snap_checked_pairs += frame_samples;
    endtask

    // ASSERTIONS
    // Sampled in the middle of each core cycle, where nothing changes.
    logic [5:0] agc_previous = 6'd32;
    longint     core_cycles = 0;
    longint     agc_changed_cycle = -100;
    int         agc_changes = 0;
    int         agc_large_steps = 0;
    real        agc_change_times [$];
    int         agc_change_codes [$];
    logic       out_clk_previous = 1'b0;
    logic [8:0] out_previous = '0;
    int         cycles_out_of_reset = 0;

    always @(posedge core_clk) core_cycles++;

    always @(negedge core_clk) begin
        if (rst_n !== 1'b1 || !reset_applied) begin
            cycles_out_of_reset = 0;
        end else begin
            cycles_out_of_reset++;
        end

        if (cycles_out_of_reset > 2 && $isunknown({agc_gain, out_clk, out_data, out_frame, scan_out})) begin
            fail($sformatf("unknown output: agc_gain %b out_clk %b out_data %b out_frame %b scan_out %b",
                           agc_gain, out_clk, out_data, out_frame, scan_out));
        end

        // the launch registers change only where out_clk falls
        // the assertion of rst_n clears them at once
        if ({out_frame, out_data} !== out_previous && !(out_clk_previous === 1'b1 && out_clk === 1'b0) && reset_applied
            && rst_n === 1'b1 && !reset_fell) begin
            fail("out_data or out_frame changed where out_clk did not fall");
        end
        out_previous = {out_frame, out_data};

        // the core reset synchronizer releases out_clk two cycles after rst_n
        if (cycles_out_of_reset > 4 && out_clk === out_clk_previous) fail("out_clk stopped");
        out_clk_previous = out_clk;

        // agc_gain changes at most once in 8 core cycles
        // the assertion of rst_n alone may set 32 at once
        if (!$isunknown(agc_gain) && agc_gain !== agc_previous && reset_applied) begin
            if (core_cycles - agc_changed_cycle < 8 && rst_n === 1'b1 && !reset_fell) begin
                fail($sformatf("agc_gain changed to %0d %0d core cycles after its last change", agc_gain,
                               core_cycles - agc_changed_cycle));
            end
            if (rst_n === 1'b1 && !agc_manual && $realtime - manual_changed_at > 2000.0) begin
                if (int'(agc_gain) - int'(agc_previous) > 6 || int'(agc_previous) - int'(agc_gain) > 6) agc_large_steps++;
            end
            agc_changed_cycle = core_cycles;
            agc_changes++;
            agc_change_times.push_back($realtime);
            agc_change_codes.push_back(int'(agc_gain));
        end
        agc_previous = agc_gain;
        reset_fell = 1'b0;
    end


    always @(negedge rst_n) begin
        reset_fell = 1'b1;
        reset_applied = 1'b1;
    end

    // CHIP CONTROL
    task automatic chip_reset();
        // At power-up rst_n stays high until every clock has run three edges, so that each
        // reset synchronizer holds ones and falls with rst_n. A synchronizer that starts at 0
        // would give no falling edge to the flops behind clock gates, which take their
        // asynchronous reset only from that edge in simulation. Later tests of a run wait as
        // long before their first reset, to keep the timing of a fresh run.
        if (!test_reset_done) #(3.5 * host_period);
        test_reset_done = 1'b1;
        rst_n = 1'b0;
        allow_cut($realtime - 1.0, $realtime + 1.0, 1'b0);
        if (in_frame) begin
            in_frame = 1'b0;
            frame_done();
        end
        idle_bytes = 1;
        #(200.0);
        rst_n = 1'b1;
        good_packets = 0;
        bad_packets = 0;
        agc_manual = 1'b0;
        snap_ctrl_written = 16'h0000;
        agc_ctrl_written = 16'h0020;
        reads_pending.delete();
        register_frames.delete();
        status_frame_words.delete();
        idle_bytes = 1;
        bits_resync(1'b0);
        // the host receiver leaves reset two edges after the release
        repeat (3) @(posedge host_clk);
    endtask

    task automatic wait_time(input real nanoseconds);
        #(nanoseconds);
    endtask

    // Poll STATUS until the pairing is locked; returns the offset in use.
    task automatic wait_locked(input real timeout, output int offset);
        logic [15:0] status;
        real deadline;
        deadline = $realtime + timeout;
        offset = 99;
        forever begin
            read_register(STATUS, status);
            if (status[0] === 1'b1) begin
                offset = int'($signed(status[4:1]));
                return;
            end
            if ($realtime > deadline) begin
                fail($sformatf("pairing not locked after %0.1f us, STATUS 0x%04x", timeout / 1000.0, status));
                return;
            end
            wait_time(4000.0);
        end
    endtask

    task automatic wait_good_frames(input int frames, input real timeout);
        real deadline;
        deadline = $realtime + timeout;
        while (bits_good_frames < frames && $realtime < deadline) @(posedge core_clk);
        if (bits_good_frames < frames) begin
            fail($sformatf("%0d exact bit frames after %0.1f us, expected %0d (%0d frames matched nothing)",
                           bits_good_frames, timeout / 1000.0, frames, bits_unmatched));
        end
    endtask

    // Take a snapshot and wait for its first frames to be checked.
    task automatic snapshot_check(input int frames, input real timeout);
        real deadline;
        int checked;
        logic [15:0] status;
        deadline = $realtime + 200000.0;
        read_register(STATUS, status);
        while (status[5] === 1'b1 && $realtime < deadline) begin
            wait_time(4000.0);
            read_register(STATUS, status);
        end
        checked = snap_checked_pairs;
        snap_next_index = 0;
        write_register(COMMAND, COMMAND_SNAPSHOT);
        deadline = $realtime + timeout;
        while (snap_checked_pairs - checked < 64 * frames && $realtime < deadline) @(posedge core_clk);
        if (snap_checked_pairs - checked < 64 * frames) begin
            fail($sformatf("snapshot: %0d of %0d frames checked", (snap_checked_pairs - checked) / 64, frames));
        end
    endtask

    task automatic wait_snapshot_idle(input real timeout);
        logic [15:0] status;
        real deadline;
        deadline = $realtime + timeout;
        read_register(STATUS, status);
        while (status[5] === 1'b1 && $realtime < deadline) begin
            wait_time(4000.0);
            read_register(STATUS, status);
        end
        if (status[5] === 1'b1) fail("snapshot still busy");
    endtask

    task automatic expect_offset(input int offset, input int skew);
        if (offset - skew > 1 || skew - offset > 1) begin
            fail($sformatf("pairing offset %0d with Q delayed by %0d samples on the board", offset, skew));
        end
    endtask

    // Move the Q lane edges to lag the I lane edges by the given time, 0.1 ns a cycle on one
    // lane, so that no period leaves the lane clock's 1% tolerance.
    real q_lag = 5.1;

    task automatic set_q_lag(input real lag);
        int lane;
        real step;
        lane = lag > q_lag ? 1 : 0;
        while (lag - q_lag > 0.001 || q_lag - lag > 0.001) begin
            step = lag > q_lag ? lag - q_lag : q_lag - lag;
            if (step > 0.1) step = 0.1;
            lane_stretch[lane] = step;
            q_lag = lag > q_lag ? q_lag + step : q_lag - step;
            wait_time(lane_period);
        end
        wait_time(2.0 * lane_period);
    endtask

    task automatic set_skew(input int skew);
        // positive: the Q lane arrives late by skew samples
        lane_delay[0] = 0;
        lane_delay[1] = skew;
    endtask

    // Let a reset window cut the frame in progress.
    task automatic allow_cut(input real from, input real ending, input bit output_reset);
        cut_from = from;
        cut_ending = ending;
        cut_budget = 1;
        cut_by_output_reset = output_reset;
    endtask

    // Soft reset by a write; returns when the reset must have ended in its domain.
    task automatic soft_reset(input logic [15:0] domains);
        real start;
        queue_write(SOFT_RESET, domains);
        wait_host_drained();
        start = $realtime;
        if (domains & (RESET_DATAPATH | RESET_OUTPUT)) allow_cut(start - host_period, start + 6 * host_period + 20 * core_period,
                                                                 (domains & RESET_OUTPUT) != 0);
        repeat (5) @(posedge host_clk);
        if (domains & (RESET_LANE_I | RESET_LANE_Q)) wait_time(20 * lane_period);
        if (domains & RESET_HOST) repeat (20) @(posedge host_clk);
        if (domains & (RESET_DATAPATH | RESET_OUTPUT)) repeat (20) @(posedge core_clk);
    endtask

    // FIGURES
    task automatic report_figures();
        real worst;
        real span;
        worst = 0.0;
        foreach (latency[k]) if (latency[k] > worst) worst = latency[k];
        span = (bits_last_time - bits_first_time) / 1000.0;
        if (bits_counted < 2000 || span <= 0.0) begin
            fail($sformatf("only %0d bits checked", bits_counted));
            return;
        end
        $display("FIGURE bit_rate_mbps %0.3f", $itor(bits_counted) / span);
        $display("FIGURE bit_latency_us %0.2f", worst / 1000.0);
        note($sformatf("%0d bits correct over %0.2f us of signal", bits_counted, span));
    endtask

    `include "tmrx_tb_tests.svh"
    `include "tmrx_tb_pairing.svh"

    // MAIN
    initial begin
        real period;
        string list;
        int errors_before;
        bit timing_valid;
        $timeformat(-9, 1, " ns", 12);
        if ($value$plusargs("period_ns=%f", period)) core_period = period;
        list = test_name;
        void'($value$plusargs("test=%s", list));
        split_tests(list);
        $readmemh("tests/cases/pcmfm_signal.hex", signal_table);
        $readmemh("tests/cases/pcmfm_fast.hex", fast_table, 0, 16381);
        $readmemh("tests/cases/margin_carrier.hex", margin_table);
        $readmemh("tests/cases/wide_deviation.hex", wide_table);
        $readmemh("tests/cases/eq_band_7_0.hex", band_table);
        $readmemh("tests/cases/eq_echo_8.hex", echo_table);
        $readmemh("tests/cases/eq_band_7_8.hex", narrow_table);
        $readmemh("tests/cases/pcmfm_bits.hex", bit_table);
        $readmemh("tests/cases/host_packets.hex", packet_table);
        watchdog_end = $realtime + test_limit_us(test_names[0]) * 1000.0;
        fork
            run_core();
            run_lane(0);
            run_lane(1);
            run_host();
            watchdog();
        join_none
        check_crc_table();
        foreach (test_names[k]) begin
            test_index = k;
            test_name = test_names[k];
            if (k > 0) begin
                restore_bench();
                watchdog_end = $realtime + test_limit_us(test_name) * 1000.0;
            end
            if (test_names.size() > 1) note($sformatf("TEST %s begins", test_name));
            event_delay_us = 0.0;
            event_delay_taken = 1'b0;
            errors_before = errors;
            timing_of(test_name, event_delay_us, timing_valid);
            if (timing_valid) run_test(base_name(test_name));
            // a test that failed before its event may not have reached it
            if (event_delay_us > 0.0 && !event_delay_taken && errors == errors_before) begin
                fail("the test has no event that a timing moves");
            end
            end_test();
        end
        finish_run();
    end

    task automatic split_tests(input string list);
        int first;
        first = 0;
        for (int k = 0; k <= list.len(); k++) begin
            if (k == list.len() || list[k] == ",") begin
                test_names.push_back(list.substr(first, k - 1));
                test_errors.push_back(-1);
                first = k + 1;
            end
        end
    endtask

    function automatic string base_name(input string name);
        for (int k = 0; k < name.len(); k++) if (name[k] == "@") return name.substr(0, k - 1);
        return name;
    endfunction

    // the timing after the @ of a test name, in microseconds; 0 if there is none
    task automatic timing_of(input string name, output real delay_us, output bit valid);
        string digits;
        int at;
        at = -1;
        delay_us = 0.0;
        valid = 1'b1;
        for (int k = 0; k < name.len(); k++) if (name[k] == "@") at = k;
        if (at < 0) return;
        digits = name.substr(at + 1, name.len() - 1);
        valid = digits.len() > 0;
        for (int k = 0; k < digits.len(); k++) if ((digits[k] < "0" || digits[k] > "9") && digits[k] != ".") valid = 1'b0;
        if (!valid) fail({"the timing of ", name, " is not a number of microseconds"});
        else delay_us = digits.atoreal();
    endtask

    // Wait for the running test's timing, at the point where its event may move.
    task automatic event_delay();
        event_delay_taken = 1'b1;
        if (event_delay_us <= 0.0) return;
        note($sformatf("event moved %0.1f us later", event_delay_us));
        wait_time(event_delay_us * 1000.0);
    endtask

    task automatic run_test(input string name);
        case (name)
            "workload":      test_workload();
            "registers":     test_registers();
            "resets":        test_resets();
            "host_reset":    test_host_reset();
            "out_reset":     test_out_reset();
            "snapshot_load": test_snapshot_load();
            "align_restart": test_align_restart();
            "lane_reset":    test_lane_reset();
            "fifo_skew":     test_fifo_skew();
            "noise_first":   test_noise_first();
            "agc_reset":     test_agc_reset();
            "tracking":      test_tracking();
            "pair_threshold":    test_pair_threshold();
            "pair_strong":       test_pair_strong();
            "pair_fade":         test_pair_fade();
            "pair_fade_restart": test_pair_fade_restart();
            "pair_agc":          test_pair_agc();
            "move_strong":       test_move_strong();
            "move_threshold":    test_move_threshold();
            "pair_margin":       test_pair_margin();
            "pair_edge":         test_pair_edge();
            "eq_resets":         test_eq_resets();
            "fir_overdrive":     test_fir_overdrive();
            "lane_hold":         test_lane_hold();
            "eq_bypass":         test_eq_bypass();
            "disc_reset":        test_disc_reset();
            "lane_steps":        test_lane_steps();
            "first_bank":        test_first_bank();
            "farrow_tone":       test_farrow_tone();
            "eq_band":           test_eq_band();
            "eq_echo":           test_eq_echo();
            "eq_narrow":         test_eq_narrow();
            "eq_band_reset":     test_eq_band_reset();
            "out_cut_bits":      test_out_cut_bits();
            "out_cut_snapshot":  test_out_cut_snapshot();
            "out_late_command":  test_out_late_command();
            default:         fail({"unknown test ", name});
        endcase
    endtask

    // Errors of the test just ended, and its frame counts.
    task automatic end_test();
        int earlier;
        earlier = 0;
        for (int k = 0; k < test_index; k++) earlier += test_errors[k];
        test_errors[test_index] = errors - earlier;
        note($sformatf("%0d frames: %0d bit, %0d snapshot, %0d status, %0d cut; %0d bits checked, %0d gain changes",
                       frames_seen, bit_frames_seen, snapshot_frames_seen, status_frames_seen, cuts_seen, bits_counted,
                       agc_changes));
    endtask

    task automatic finish_run();
        string failed;
        string skipped;
        if (finished) return;
        finished = 1;
        failed = "";
        skipped = "";
        if (test_errors[test_index] < 0) end_test();
        foreach (test_names[k]) begin
            if (test_names.size() > 1) begin
                if (test_errors[k] < 0) $display("TEST %s: not run", test_names[k]);
                else if (test_errors[k] == 0) $display("TEST %s: PASS", test_names[k]);
                else $display("TEST %s: FAIL, %0d errors", test_names[k], test_errors[k]);
            end
            if (test_errors[k] > 0) failed = {failed, failed == "" ? "" : ", ", test_names[k]};
            if (test_errors[k] < 0) skipped = {skipped, ", not run: ", test_names[k]};
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors (%s%s)", errors, failed, skipped);
            $error("%0d errors", errors);
        end
        $finish;
    endtask

    // WATCHDOG
    // In simulated time, restarted by each test. The default limits suit the tests; +limit_us
    // sets one limit for every test of the run.
    real watchdog_end = 0.0;

    function automatic real test_limit_us(input string name);
        real limit;
        real delay;
        if ($value$plusargs("limit_us=%f", limit)) return limit;
        delay = 0.0;
        for (int k = 0; k < name.len(); k++) if (name[k] == "@") delay = name.substr(k + 1, name.len() - 1).atoreal();
        return test_limit_base(base_name(name)) + delay;
    endfunction

    function automatic real test_limit_base(input string name);
        case (name)
            "pair_threshold":    return 25000.0;
            "pair_strong":       return 9000.0;
            "pair_fade":         return 10000.0;
            "pair_fade_restart": return 11000.0;
            "pair_agc":          return 5000.0;
            "move_threshold":    return 6000.0;
            "pair_margin":       return 5000.0;
            "pair_edge":         return 4000.0;
            "eq_band":           return 4000.0;
            "eq_echo":           return 4000.0;
            "eq_narrow":         return 4000.0;
            "eq_band_reset":     return 5000.0;
            "out_cut_bits":      return 6000.0;
            default:             return 3000.0;
        endcase
    endfunction

    task automatic watchdog();
        while (watchdog_end - $realtime > 0.01) #(watchdog_end - $realtime);
        fail("watchdog: the test did not end");
        finish_run();
    endtask

    // STATE BETWEEN TESTS
    // Before each test after the first, every bench variable that a test may change is set back
    // to what a fresh run starts with, and the clocks, lane sample indices and random generators
    // start again as at time 0. The test's own chip_reset then resets the chip.
    task automatic restore_bench();
        core_stopped = 1'b0;
        lane_stopped = '{1'b0, 1'b0};
        lane_ppm = 0.0;
        set_skew(0);
        if (q_lag - 5.1 > 0.001 || 5.1 - q_lag > 0.001) set_q_lag(5.1);
        host_stretch = 0.0;
        wait_host_drained();

        // The longest cycle, a host cycle with its largest stretch, is 75 ns.
        clock_origin = $realtime + 200.0;
        clock_epoch++;
        wait_time(clock_origin - $realtime);
        lane_edges = '{0, 0};
        test_reset_done = 1'b0;

        // signal and noise
        signal_fast = 1'b0;
        signal_margin = 1'b0;
        signal_wide = 1'b0;
        signal_channel = CHANNEL_NONE;
        signal_tone = 1'b0;
        signal_length = SIGNAL_LENGTH;
        input_amplitude = TARGET_AMPLITUDE;
        noise_sigma = 0.0;
        signal_on = 1'b1;
        noise_state = 32'h1234_5678;
        garbage_state = 32'h9E37_79B9;
        choice_state = 32'h0BAD_5EED;

        // register shadow, cut windows and output counts
        agc_manual = 1'b0;
        manual_changed_at = -1.0e9;
        snapshot_post_detection = 1'b0;
        snap_after_reset = 1'b0;
        cut_from = 1.0e18;
        cut_ending = -1.0e18;
        cut_budget = 0;
        expect_queued = 1'b0;
        restart_pending = 1'b0;
        cut_by_output_reset = 1'b0;
        last_cut_time = -1.0e9;
        frames_seen = 0;
        bit_frames_seen = 0;
        snapshot_frames_seen = 0;
        status_frames_seen = 0;
        cuts_seen = 0;

        // bit checker
        bits_resync(1'b0);
        bits_next = 0;
        bits_sequence = 0;
        bits_whole_frames = 1'b0;
        bits_strict = 1'b1;
        bits_previous_next = 0;
        bits_previous_sequence = 0;
        bits_had_alignment = 1'b0;
        bits_candidate_sequence = 0;
        bits_candidate_start = 0;
        bits_first_time = 0.0;
        bits_last_time = 0.0;
        bits_counted = 0;
        bits_back_from = 1.0e18;
        bits_back_run = 0;
        bits_back_time = -1.0;
        bits_uniform_from = 1.0e18;
        bits_uniform_frames = 0;
        bits_span(1.0e18, -1.0e18, 0);
        tally_start(1.0e18, -1.0e18);
        skew_moved_at = -1.0;
        latency.delete();

        // snapshot checker, frame log and sequence anchor
        snapshot_start();
        snap_checked_pairs = 0;
        snap_whole_clear();
        log_clear();
        anchor_on = 1'b0;
        anchor_alone = 1'b0;

        // AGC records
        agc_changes = 0;
        agc_large_steps = 0;
        agc_change_times.delete();
        agc_change_codes.delete();

        restore_tests();
        restore_pairing();
        reported = 0;
    endtask

    task automatic check_crc_table();
        logic [3:0] body [16];
        logic [15:0] crc;
        int length;
        for (int p = 0; p < 6; p++) begin
            length = packet_table[p][43:40] == 4'h1 ? 7 : 3;
            body = '{default: 4'h0};
            for (int k = 0; k < length; k++) body[k] = packet_table[p][4 * (length + 4 - k) - 1 -: 4];
            crc = crc_nibbles(body, length);
            if (crc != packet_table[p][15:0]) fail($sformatf("bench CRC 0x%04x differs from the model's 0x%04x", crc,
                                                               packet_table[p][15:0]));
        end
    endtask

endmodule
