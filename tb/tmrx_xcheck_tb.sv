`timescale 1ns/1ps

module tmrx_xcheck_tb;

    // CLOCKS
    localparam real CORE_PERIOD_NS = 8.695;
    localparam real LANE_PERIOD_NS = 12.5;
    localparam real HOST_PERIOD_NS = 40.0;

    // RUN
    localparam real RESET_NS = 200.0;
    localparam real SETTLE_NS = 400.0;        // ten host cycles, the slowest clock
    localparam real TRAFFIC_NS = 100000.0;

    // SIGNAL
    localparam int SIGNAL_LENGTH = 16384;
    localparam real FILE_AMPLITUDE = 8192.0;
    localparam real ADC_AMPLITUDE = 300.0;    // the AGC target at gain code 32

    // REGISTERS
    localparam logic [7:0] ID = 8'h00, COMMAND = 8'h03;
    localparam logic [15:0] COMMAND_STATUS = 16'h0001, COMMAND_SNAPSHOT = 16'h0002;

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
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (2'b00),
        .agc_gain   (agc_gain),
        .out_clk    (out_clk),
        .out_data   (out_data),
        .out_frame  (out_frame),
        .scan_out   (scan_out)
    );

    // The variant with +no_reset never asserts rst_n, so the chip must keep unknown outputs.
    bit no_reset;

    initial begin
        no_reset = $test$plusargs("no_reset");
        if (!no_reset) begin
            #1.0;
            rst_n = 1'b0;
            #(RESET_NS);
            rst_n = 1'b1;
        end
    end

    always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

    initial begin
        #3.1;
        forever #(HOST_PERIOD_NS / 2.0) host_clk = ~host_clk;
    end

    // ADC LANES
    // Each lane changes its data on the falling edge, in the middle of the window around the rising edge.
    logic [31:0] signal [SIGNAL_LENGTH];

    function automatic logic [9:0] adc_value(input int index, input bit quadrature);
        logic [31:0] word;
        real value;
        word = signal[index % SIGNAL_LENGTH];
        value = $itor($signed(quadrature ? word[15:0] : word[31:16])) * ADC_AMPLITUDE / FILE_AMPLITUDE;
        return 10'($rtoi(value));
    endfunction

    initial begin
        $readmemh("tests/cases/pcmfm_signal.hex", signal);
        if ($isunknown(signal[SIGNAL_LENGTH - 1])) $fatal(1, "XCHECK no signal file");
    end

    initial begin
        #1.3;
        for (int index = 0; ; index++) begin
            adc_i_data = adc_value(index, 1'b0);
            #(LANE_PERIOD_NS / 2.0) adc_i_clk = 1'b1;
            #(LANE_PERIOD_NS / 2.0) adc_i_clk = 1'b0;
        end
    end

    initial begin
        #6.4;
        for (int index = 0; ; index++) begin
            adc_q_data = adc_value(index, 1'b1);
            #(LANE_PERIOD_NS / 2.0) adc_q_clk = 1'b1;
            #(LANE_PERIOD_NS / 2.0) adc_q_clk = 1'b0;
        end
    end

    // HOST PACKETS
    function automatic logic [15:0] crc(input logic [3:0] nibbles [16], input int count);
        logic [15:0] value;
        value = 16'hFFFF;
        for (int k = 0; k < count; k++) begin
            for (int b = 3; b >= 0; b--) begin
                if (value[15] ^ nibbles[k][b]) value = {value[14:0], 1'b0} ^ 16'h1021;
                else value = {value[14:0], 1'b0};
            end
        end
        return value;
    endfunction

    // Nibbles change on the falling edge of host_clk, half a period from the edge that takes them.
    task automatic send(input logic [3:0] body [16], input int count);
        logic [3:0] nibbles [16];
        logic [15:0] check;
        nibbles = body;
        check = crc(body, count);
        for (int k = 0; k < 4; k++) nibbles[count + k] = check[15 - 4 * k -: 4];
        for (int k = 0; k < count + 4; k++) begin
            @(negedge host_clk);
            host_frame = 1'b1;
            host_data = nibbles[k];
        end
        @(negedge host_clk);
        host_frame = 1'b0;
        host_data = 4'h0;
        repeat (8) @(negedge host_clk);
    endtask

    task automatic write_register(input logic [7:0] address, input logic [15:0] value);
        logic [3:0] body [16];
        body = '{default: 4'h0};
        body[0:6] = '{4'h1, address[7:4], address[3:0], value[15:12], value[11:8], value[7:4], value[3:0]};
        send(body, 7);
    endtask

    task automatic read_register(input logic [7:0] address);
        logic [3:0] body [16];
        body = '{default: 4'h0};
        body[0:2] = '{4'h2, address[7:4], address[3:0]};
        send(body, 3);
    endtask

    // OUTPUT CHECK
    // Every output is strobed on each falling edge of core_clk, half a cycle after the edge that launches it.
    bit   checking = 1'b0;
    int   samples = 0;
    int   frame_bytes = 0;
    int   frame_starts = 0;
    int   unknown [string];
    real  first_unknown [string];
    logic last_frame = 1'b0;

    function automatic void note(input string name, input logic [7:0] value);
        if ($isunknown(value)) begin
            if (!unknown.exists(name)) begin
                unknown[name] = 0;
                first_unknown[name] = $realtime;
            end
            unknown[name]++;
        end
    endfunction

    always @(negedge core_clk) begin
        if (checking) begin
            samples++;
            note("out_clk", {7'd0, out_clk});
            note("out_frame", {7'd0, out_frame});
            note("agc_gain", {2'd0, agc_gain});
            note("scan_out", {6'd0, scan_out});
            if (out_frame === 1'b1) begin
                note("out_data", out_data);
            end
        end
    end

    // Bytes are counted where out_clk rises, once each.
    int frame_types [string];

    function automatic string frame_name(input logic [7:0] first);
        case (first)
            8'hB1: return "bit";
            8'h5A: return "status";
            8'hA2: return "register";
            8'hC3: return "snapshot";
            default: return $sformatf("%h", first);
        endcase
    endfunction

    always @(posedge out_clk) begin
        if (checking && out_frame === 1'b1) begin
            frame_bytes++;
            if (last_frame !== 1'b1) begin
                frame_starts++;
                if (!frame_types.exists(frame_name(out_data))) frame_types[frame_name(out_data)] = 0;
                frame_types[frame_name(out_data)]++;
            end
        end
        last_frame = out_frame;
    end

    // TRAFFIC
    initial begin
        int failures;
        #(1.0 + RESET_NS + SETTLE_NS);
        checking = 1'b1;
        $display("XCHECK checking outputs from %0.1f ns", $realtime);
        write_register(COMMAND, COMMAND_SNAPSHOT);
        write_register(COMMAND, COMMAND_STATUS);
        read_register(ID);
        #(TRAFFIC_NS);
        write_register(COMMAND, COMMAND_STATUS);
        read_register(ID);
        #(5000.0);

        failures = 0;
        foreach (unknown[name]) begin
            $display("XCHECK %s unknown in %0d of %0d samples, first at %0.1f ns",
                     name, unknown[name], samples, first_unknown[name]);
            failures++;
        end
        $display("XCHECK %0d samples, %0d frames of %0d bytes in all, agc_gain %b at the end",
                 samples, frame_starts, frame_bytes, agc_gain);
        foreach (frame_types[name]) $display("XCHECK frames of type %s: %0d", name, frame_types[name]);
        if (frame_starts == 0) begin
            $display("XCHECK no frame left the output port, so out_data went unchecked");
            failures++;
        end
        if (failures == 0) begin
            $display("XCHECK PASS");
        end else begin
            $error("XCHECK FAIL: %0d findings", failures);
        end
        $finish;
    end

endmodule
