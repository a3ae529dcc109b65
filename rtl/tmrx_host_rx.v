// Host packet receiver on host_clk, with the request and acknowledge handshake into the core.
module tmrx_host_rx (
    input  wire        host_clk,
    input  wire        rst_n,            // chip reset, asynchronous
    input  wire        test_mode,
    input  wire        reset_request,    // toggle from core_clk
    input  wire        pad_frame,
    input  wire [3:0]  pad_data,
    output reg         request,
    input  wire        acknowledge,      // core_clk
    output reg         packet_read,      // held while the request is up
    output reg  [7:0]  packet_address,
    output reg  [15:0] packet_data,
    output reg         error_toggle
);

    wire        base_rst_n;
    wire        host_rst_n;
    wire        launching;
    wire        acknowledge_sync;
    reg         frame;
    reg  [3:0]  nibble;
    reg  [3:0]  count;                   // nibbles of this packet, saturating
    reg  [15:0] crc;
    reg         is_write;
    reg         is_read;
    reg  [23:0] fields;                  // address and data
    reg         held;                    // a good packet waits for the request register
    reg         held_read;
    reg  [23:0] held_fields;
    wire [15:0] crc_next;
    wire        packet_end;
    wire        good;
    wire        free;

    // HOST RECEIVER RESET
    tmrx_soft_reset u_soft_reset (
        .clk           (host_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .request       (reset_request),
        .launching     (launching),
        .done          (),
        .base_rst_n    (base_rst_n),
        .domain_rst_n  (host_rst_n)
    );

    // CAPTURE AT THE PADS
    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            frame <= 1'b0;
        end else begin
            frame <= pad_frame;
        end
    end

    always @(posedge host_clk) begin
        nibble <= pad_data;
    end

    // CRC-16/CCITT, FOUR BITS A CYCLE
    function [15:0] crc_step;
        input [15:0] value;
        input [3:0]  bits;
        integer      i;
        reg   [15:0] next;
        begin
            next = value;
            for (i = 3; i >= 0; i = i - 1) begin
                next = {next[14:0], 1'b0} ^ ({16{next[15] ^ bits[i]}} & 16'h1021);
            end
            crc_step = next;
        end
    endfunction

    assign crc_next = crc_step(crc, nibble);

    // PACKET
    // a good packet leaves the CRC register at zero once its own CRC has passed through
    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            count <= 4'd0;
            crc   <= 16'hFFFF;
        end else if (frame) begin
            count <= count + {3'd0, count != 4'd15};
            crc   <= crc_next;
        end else begin
            count <= 4'd0;
            crc   <= 16'hFFFF;
        end
    end

    always @(posedge host_clk) begin
        if (frame && count == 4'd0) begin
            is_write <= (nibble == 4'h1);
            is_read  <= (nibble == 4'h2);
        end
    end

    always @(posedge host_clk) begin
        if (frame && count != 4'd0 && count < 4'd7) begin
            fields <= {fields[19:0], nibble};
        end
    end

    assign packet_end = !frame && count != 4'd0;
    assign good = crc == 16'h0000 && ((is_write && count == 4'd11) || (is_read && count == 4'd7));

    // HANDSHAKE
    tmrx_sync u_acknowledge_sync (
        .clk   (host_clk),
        .rst_n (host_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // nothing is loaded as a soft reset of this receiver starts, so no short request can escape it
    assign free = !request && !acknowledge_sync && !launching;

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            request <= 1'b0;
        end else if (free && (held || (packet_end && good))) begin
            request <= 1'b1;
        end else if (acknowledge_sync) begin
            request <= 1'b0;
        end
    end

    always @(posedge host_clk) begin
        if (free && held) begin
            packet_read    <= held_read;
            packet_address <= held_fields[23:16];
            packet_data    <= held_fields[15:0];
        end else if (free && packet_end) begin
            packet_read    <= is_read;
            packet_address <= fields[23:16];
            packet_data    <= fields[15:0];
        end
    end

    // ONE PACKET HELD
    // a packet that ends while one is held and another is in its handshake is dropped
    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            held <= 1'b0;
        end else if (packet_end && good && (held || !free)) begin
            held <= 1'b1;
        end else if (free) begin
            held <= 1'b0;
        end
    end

    always @(posedge host_clk) begin
        if (packet_end && (held ? free : !free)) begin
            held_read   <= is_read;
            held_fields <= fields;
        end
    end

    // the error toggle survives a soft reset, which would otherwise count a false error
    always @(posedge host_clk or negedge base_rst_n) begin
        if (!base_rst_n) begin
            error_toggle <= 1'b0;
        end else if (packet_end && !(good && (free || !held))) begin
            error_toggle <= ~error_toggle;
        end
    end

endmodule
