// Lane FIFO read side on core_clk, with a show-ahead head under the synchronized write pointer.
module tmrx_lane_fifo (
    input  wire         clk,
    input  wire         rst_n,            // chip reset, asynchronous
    input  wire         test_mode,
    input  wire         hold,             // lane reset in progress
    input  wire [4:0]   write_pointer,    // Gray, lane clock
    input  wire [159:0] storage,
    output reg  [4:0]   read_pointer,     // Gray
    output wire         avail,
    output wire [9:0]   data,
    input  wire         pop,
    output reg          restart,
    output reg  [4:0]   occupancy,
    input  wire         overflow_toggle,  // lane clock
    output wire         overflow
);

    wire       read_rst_n;
    wire [4:0] write_pointer_sync;
    wire [4:0] write_binary;
    wire [4:0] read_binary;
    wire [4:0] read_next;
    wire       overflow_sync;
    reg        overflow_seen;
    reg        started;

    // READ SIDE RESET
    // held from the request until the lane has left its own reset, so no stale word survives
    tmrx_reset_sync u_read_rst_sync (
        .clk        (clk),
        .rst_n      (rst_n & (test_mode | ~hold)),
        .test_mode  (test_mode),
        .rst_sync_n (read_rst_n)
    );

    // POINTERS
    tmrx_sync #(
        .WIDTH (5)
    ) u_write_pointer_sync (
        .clk   (clk),
        .rst_n (read_rst_n),
        .d     (write_pointer),
        .q     (write_pointer_sync)
    );

    assign write_binary[4] = write_pointer_sync[4];
    assign write_binary[3] = write_binary[4] ^ write_pointer_sync[3];
    assign write_binary[2] = write_binary[3] ^ write_pointer_sync[2];
    assign write_binary[1] = write_binary[2] ^ write_pointer_sync[1];
    assign write_binary[0] = write_binary[1] ^ write_pointer_sync[0];

    assign read_binary[4] = read_pointer[4];
    assign read_binary[3] = read_binary[4] ^ read_pointer[3];
    assign read_binary[2] = read_binary[3] ^ read_pointer[2];
    assign read_binary[1] = read_binary[2] ^ read_pointer[1];
    assign read_binary[0] = read_binary[1] ^ read_pointer[0];
    assign read_next = read_binary + 5'd1;

    assign avail = (read_pointer != write_pointer_sync);

    always @(posedge clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= 5'd0;
        end else if (pop) begin
            read_pointer <= read_next ^ {1'b0, read_next[4:1]};
        end
    end

    // OCCUPANCY
    // registered, because the high-water compare sits in the registers far from here
    always @(posedge clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            occupancy <= 5'd0;
        end else begin
            occupancy <= write_binary - read_binary;
        end
    end

    // HEAD ENTRY
    assign data = storage[10*read_binary[3:0] +: 10];

    // RESTART
    always @(posedge clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            started <= 1'b0;
            restart <= 1'b0;
        end else begin
            started <= 1'b1;
            restart <= ~started;
        end
    end

    // OVERFLOW EVENTS
    tmrx_sync u_overflow_sync (
        .clk   (clk),
        .rst_n (read_rst_n),
        .d     (overflow_toggle),
        .q     (overflow_sync)
    );

    always @(posedge clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            overflow_seen <= 1'b0;
        end else begin
            overflow_seen <= overflow_sync;
        end
    end

    assign overflow = overflow_sync ^ overflow_seen;

endmodule
