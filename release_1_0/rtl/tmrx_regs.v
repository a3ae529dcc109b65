// Configuration and status registers, host handshake, soft resets and frame requests.
module tmrx_regs (
    input  wire         clk,
    input  wire         rst_n,

    // host handshake, fields held while host_request is up
    input  wire         host_request,
    output reg          host_acknowledge,
    input  wire         host_read,
    input  wire [7:0]   host_address,
    input  wire [15:0]  host_data,
    input  wire         host_error_toggle,

    // soft resets
    output reg          lane_i_reset_request,
    input  wire         lane_i_reset_done,
    output reg          lane_i_hold,
    output reg          lane_q_reset_request,
    input  wire         lane_q_reset_done,
    output reg          lane_q_hold,
    output reg          host_reset_request,
    output reg          datapath_reset,
    output reg          port_reset,

    // commands and configuration
    output reg          search_restart,
    output reg          snapshot_start,
    output wire         align_force,
    output wire [3:0]   align_force_offset,
    output wire         agc_manual,
    output wire [5:0]   agc_manual_gain,
    output reg  [15:0]  agc_target,
    output wire         eq_adapt,
    output wire         eq_bypass,
    output wire [3:0]   eq_step_shift,
    output wire [3:0]   kp_shift,
    output wire [3:0]   ki_shift,
    output reg          snap_source,
    output wire [131:0] fir_coefs,
    output wire [127:0] levels,

    // status
    input  wire         pair_locked,
    input  wire [3:0]   pair_offset,
    input  wire         snap_busy,
    input  wire [5:0]   agc_gain,
    input  wire         lane_i_overflow,
    input  wire         lane_q_overflow,
    input  wire [4:0]   lane_i_occupancy,
    input  wire [4:0]   lane_q_occupancy,

    // frame requests to the framer
    output reg          reg_frame_pending,
    output reg  [7:0]   reg_frame_address,
    output reg  [15:0]  reg_frame_data,
    input  wire         reg_frame_taken,
    output reg          status_frame_pending,
    input  wire         status_frame_taken,
    input  wire [2:0]   status_index,
    output wire [15:0]  status_value,
    input  wire         bit_frame_sent,
    output wire [7:0]   bit_frame_count
);

    `include "tmrx_defaults.vh"

    localparam [131:0] FIR_DEFAULTS = {
        DEFAULT_FIR_COEF10, DEFAULT_FIR_COEF9, DEFAULT_FIR_COEF8, DEFAULT_FIR_COEF7,
        DEFAULT_FIR_COEF6, DEFAULT_FIR_COEF5, DEFAULT_FIR_COEF4, DEFAULT_FIR_COEF3,
        DEFAULT_FIR_COEF2, DEFAULT_FIR_COEF1, DEFAULT_FIR_COEF0
    };

    localparam [127:0] LEVEL_DEFAULTS = {
        DEFAULT_LEVEL7, DEFAULT_LEVEL6, DEFAULT_LEVEL5, DEFAULT_LEVEL4,
        DEFAULT_LEVEL3, DEFAULT_LEVEL2, DEFAULT_LEVEL1, DEFAULT_LEVEL0
    };

    wire        request_sync;
    wire        take;
    wire        complete;
    wire        write;
    wire        launch;
    reg  [15:0] read_value;

    reg  [15:0] scratch;
    reg  [4:0]  align_ctrl;
    reg  [6:0]  agc_ctrl;
    reg  [5:0]  eq_ctrl;
    reg  [7:0]  bitsync_ctrl;

    wire        lane_i_done_sync;
    wire        lane_q_done_sync;
    reg  [3:0]  reset_count;

    wire        error_sync;
    reg         error_seen;
    reg  [15:0] overflow_i;
    reg  [15:0] overflow_q;
    reg  [4:0]  high_water_i;
    reg  [4:0]  high_water_q;
    reg  [15:0] packet_errors;
    reg  [15:0] packets_ok;
    reg  [15:0] bit_frames;
    wire [15:0] status_read;
    wire [15:0] status_words [0:7];

    // HOST HANDSHAKE
    // a read waits for the frame of the read before it to start
    tmrx_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (host_request),
        .q     (request_sync)
    );

    assign take = request_sync && !host_acknowledge && !(host_read && reg_frame_pending);
    assign complete = !request_sync && host_acknowledge;
    assign write = take && !host_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_acknowledge <= 1'b0;
        end else if (take) begin
            host_acknowledge <= 1'b1;
        end else if (complete) begin
            host_acknowledge <= 1'b0;
        end
    end

    // CONFIGURATION
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch      <= 16'h0000;
            align_ctrl   <= 5'h00;
            agc_ctrl     <= 7'h20;
            agc_target   <= 16'h15F9;
            eq_ctrl      <= 6'h29;
            bitsync_ctrl <= 8'hA5;
            snap_source  <= 1'b0;
        end else if (write) begin
            case (host_address)
                8'h01: scratch      <= host_data;
                8'h04: align_ctrl   <= host_data[4:0];
                8'h05: agc_ctrl     <= host_data[6:0];
                8'h06: agc_target   <= host_data;
                8'h07: eq_ctrl      <= host_data[5:0];
                8'h08: bitsync_ctrl <= host_data[7:0];
                8'h09: snap_source  <= host_data[0];
                default: ;
            endcase
        end
    end

    assign align_force        = align_ctrl[0];
    assign align_force_offset = align_ctrl[4:1];
    assign agc_manual_gain    = agc_ctrl[5:0];
    assign agc_manual         = agc_ctrl[6];
    assign eq_adapt           = eq_ctrl[0];
    assign eq_bypass          = eq_ctrl[1];
    assign eq_step_shift      = eq_ctrl[5:2];
    assign kp_shift           = bitsync_ctrl[3:0];
    assign ki_shift           = bitsync_ctrl[7:4];

    genvar k;
    generate
        for (k = 0; k < 11; k = k + 1) begin : g_fir_coef
            reg [11:0] coef;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    coef <= FIR_DEFAULTS[12*k+11:12*k];
                end else if (write && host_address == 8'h10 + k) begin
                    coef <= host_data[11:0];
                end
            end

            assign fir_coefs[12*k+11:12*k] = coef;
        end

        for (k = 0; k < 8; k = k + 1) begin : g_level
            reg [15:0] level;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    level <= LEVEL_DEFAULTS[16*k+15:16*k];
                end else if (write && host_address == 8'h20 + k) begin
                    level <= host_data;
                end
            end

            assign levels[16*k+15:16*k] = level;
        end
    endgenerate

    // COMMANDS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_restart <= 1'b0;
            snapshot_start <= 1'b0;
        end else begin
            search_restart <= write && host_address == 8'h03 && host_data[2];
            snapshot_start <= write && host_address == 8'h03 && host_data[1];
        end
    end

    // a request made as a frame starts is queued for the next frame
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_frame_pending <= 1'b0;
        end else if (write && host_address == 8'h03 && host_data[0]) begin
            status_frame_pending <= 1'b1;
        end else if (status_frame_taken) begin
            status_frame_pending <= 1'b0;
        end
    end

    // SOFT RESETS
    // launched as the handshake of the write completes, so a reset of the host receiver cannot hold it off
    assign launch = complete && !host_read && host_address == 8'h02;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_i_reset_request <= 1'b0;
            lane_q_reset_request <= 1'b0;
            host_reset_request   <= 1'b0;
        end else if (launch) begin
            lane_i_reset_request <= lane_i_reset_request ^ host_data[0];
            lane_q_reset_request <= lane_q_reset_request ^ host_data[1];
            host_reset_request   <= host_reset_request ^ host_data[2];
        end
    end

    tmrx_sync u_lane_i_done_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (lane_i_reset_done),
        .q     (lane_i_done_sync)
    );

    tmrx_sync u_lane_q_done_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (lane_q_reset_done),
        .q     (lane_q_done_sync)
    );

    // each lane read side is held from the request until the lane answers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_i_hold <= 1'b0;
            lane_q_hold <= 1'b0;
        end else begin
            lane_i_hold <= lane_i_reset_request ^ lane_i_done_sync;
            lane_q_hold <= lane_q_reset_request ^ lane_q_done_sync;
        end
    end

    // datapath and output port pulses share one count, because two writes are always more than 16 cycles apart
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            datapath_reset <= 1'b0;
            port_reset     <= 1'b0;
        end else if (launch) begin
            datapath_reset <= host_data[3];
            port_reset     <= host_data[4];
        end else if (reset_count == 4'd15) begin
            datapath_reset <= 1'b0;
            port_reset     <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_count <= 4'd0;
        end else if (datapath_reset || port_reset) begin
            reset_count <= reset_count + 4'd1;
        end
    end

    // STATUS COUNTERS
    tmrx_sync u_error_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (host_error_toggle),
        .q     (error_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_seen <= 1'b0;
        end else begin
            error_seen <= error_sync;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_i    <= 16'h0000;
            overflow_q    <= 16'h0000;
            packet_errors <= 16'h0000;
            packets_ok    <= 16'h0000;
            bit_frames    <= 16'h0000;
        end else begin
            if (lane_i_overflow && overflow_i != 16'hFFFF) begin
                overflow_i <= overflow_i + 16'd1;
            end
            if (lane_q_overflow && overflow_q != 16'hFFFF) begin
                overflow_q <= overflow_q + 16'd1;
            end
            if (error_sync != error_seen && packet_errors != 16'hFFFF) begin
                packet_errors <= packet_errors + 16'd1;
            end
            if (take) begin
                packets_ok <= packets_ok + 16'd1;
            end
            if (bit_frame_sent) begin
                bit_frames <= bit_frames + 16'd1;
            end
        end
    end

    assign bit_frame_count = bit_frames[7:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_water_i <= 5'd0;
            high_water_q <= 5'd0;
        end else begin
            if (lane_i_occupancy > high_water_i) begin
                high_water_i <= lane_i_occupancy;
            end
            if (lane_q_occupancy > high_water_q) begin
                high_water_q <= lane_q_occupancy;
            end
        end
    end

    // STATUS WORDS
    // The status registers form a table read by address, with every source a
    // visible net, so event-driven simulation sees each change.
    assign status_words[0] = {7'd0, datapath_reset, lane_q_hold, lane_i_hold, snap_busy, pair_offset, pair_locked};
    assign status_words[1] = {10'd0, agc_gain};
    assign status_words[2] = overflow_i;
    assign status_words[3] = overflow_q;
    assign status_words[4] = {3'd0, high_water_q, 3'd0, high_water_i};
    assign status_words[5] = packet_errors;
    assign status_words[6] = packets_ok;
    assign status_words[7] = bit_frames;

    assign status_value = status_words[status_index];
    assign status_read = status_words[host_address[2:0]];

    // REGISTER READ
    always @(*) begin
        case (host_address)
            8'h00: read_value = 16'h7431;
            8'h01: read_value = scratch;
            8'h04: read_value = {11'd0, align_ctrl};
            8'h05: read_value = {9'd0, agc_ctrl};
            8'h06: read_value = agc_target;
            8'h07: read_value = {10'd0, eq_ctrl};
            8'h08: read_value = {8'd0, bitsync_ctrl};
            8'h09: read_value = {15'd0, snap_source};
            8'h10: read_value = {{4{fir_coefs[11]}}, fir_coefs[11:0]};
            8'h11: read_value = {{4{fir_coefs[23]}}, fir_coefs[23:12]};
            8'h12: read_value = {{4{fir_coefs[35]}}, fir_coefs[35:24]};
            8'h13: read_value = {{4{fir_coefs[47]}}, fir_coefs[47:36]};
            8'h14: read_value = {{4{fir_coefs[59]}}, fir_coefs[59:48]};
            8'h15: read_value = {{4{fir_coefs[71]}}, fir_coefs[71:60]};
            8'h16: read_value = {{4{fir_coefs[83]}}, fir_coefs[83:72]};
            8'h17: read_value = {{4{fir_coefs[95]}}, fir_coefs[95:84]};
            8'h18: read_value = {{4{fir_coefs[107]}}, fir_coefs[107:96]};
            8'h19: read_value = {{4{fir_coefs[119]}}, fir_coefs[119:108]};
            8'h1A: read_value = {{4{fir_coefs[131]}}, fir_coefs[131:120]};
            8'h20: read_value = levels[15:0];
            8'h21: read_value = levels[31:16];
            8'h22: read_value = levels[47:32];
            8'h23: read_value = levels[63:48];
            8'h24: read_value = levels[79:64];
            8'h25: read_value = levels[95:80];
            8'h26: read_value = levels[111:96];
            8'h27: read_value = levels[127:112];
            8'h40, 8'h41, 8'h42, 8'h43, 8'h44, 8'h45, 8'h46, 8'h47: read_value = status_read;
            default: read_value = 16'h0000;
        endcase
    end

    // READ RESPONSE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_frame_pending <= 1'b0;
        end else if (take && host_read) begin
            reg_frame_pending <= 1'b1;
        end else if (reg_frame_taken) begin
            reg_frame_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (take && host_read) begin
            reg_frame_address <= host_address;
            reg_frame_data    <= read_value;
        end
    end

endmodule
