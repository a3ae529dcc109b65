// Lane capture and FIFO write side on the lane's forwarded clock.
module tmrx_lane_rx (
    input  wire         lane_clk,
    input  wire         rst_n,            // chip reset, asynchronous
    input  wire         test_mode,
    input  wire         reset_request,    // toggle from core_clk
    output wire         reset_done,       // toggle to core_clk
    input  wire [9:0]   pad_data,
    input  wire [4:0]   read_pointer,     // Gray, core_clk
    output reg  [4:0]   write_pointer,    // Gray
    output wire [159:0] storage,
    output reg          overflow_toggle
);

    wire        lane_rst_n;
    wire [4:0]  read_pointer_sync;
    reg  [9:0]  capture;
    wire [4:0]  write_binary;
    wire [4:0]  write_next;
    wire        full;
    wire [15:0] write_select;

    // LANE RESET
    tmrx_soft_reset u_soft_reset (
        .clk           (lane_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .request       (reset_request),
        .launching     (),
        .done          (reset_done),
        .base_rst_n    (),
        .domain_rst_n  (lane_rst_n)
    );

    // CAPTURE AT THE PADS
    always @(posedge lane_clk) begin
        capture <= pad_data;
    end

    // WRITE POINTER
    tmrx_sync #(
        .WIDTH (5)
    ) u_read_pointer_sync (
        .clk   (lane_clk),
        .rst_n (lane_rst_n),
        .d     (read_pointer),
        .q     (read_pointer_sync)
    );

    assign write_binary[4] = write_pointer[4];
    assign write_binary[3] = write_binary[4] ^ write_pointer[3];
    assign write_binary[2] = write_binary[3] ^ write_pointer[2];
    assign write_binary[1] = write_binary[2] ^ write_pointer[1];
    assign write_binary[0] = write_binary[1] ^ write_pointer[0];
    assign write_next = write_binary + 5'd1;

    assign full = (write_pointer == {~read_pointer_sync[4:3], read_pointer_sync[2:0]});

    // a full FIFO drops the sample and reports it by a toggle
    always @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            write_pointer   <= 5'd0;
            overflow_toggle <= 1'b0;
        end else if (full) begin
            overflow_toggle <= ~overflow_toggle;
        end else begin
            write_pointer <= write_next ^ {1'b0, write_next[4:1]};
        end
    end

    // STORAGE
    // the entries hold no reset because they are read only under the write pointer
    assign write_select = 16'd1 << write_binary[3:0];

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_entry
            reg [9:0] entry;

            always @(posedge lane_clk) begin
                if (write_select[k] && !full) begin
                    entry <= capture;
                end
            end

            assign storage[10*k+9:10*k] = entry;
        end
    endgenerate

endmodule
