// Self-timed soft reset of one clock domain, joined with rst_n ahead of its synchronizer.
module tmrx_soft_reset (
    input  wire clk,
    input  wire rst_n,          // chip reset, asynchronous
    input  wire test_mode,
    input  wire request,        // toggle from core_clk
    output wire launching,      // a new request is seen this cycle
    output reg  done,           // toggle, follows request once the domain is out of reset
    output wire base_rst_n,     // chip reset alone, synchronized
    output wire domain_rst_n
);

    wire       request_sync;
    reg        taken;
    reg        active;
    reg        released;
    reg  [3:0] count;

    tmrx_reset_sync u_base_rst_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (base_rst_n)
    );

    tmrx_sync u_request_sync (
        .clk   (clk),
        .rst_n (base_rst_n),
        .d     (request),
        .q     (request_sync)
    );

    assign launching = request_sync ^ taken;

    // PULSE OF 16 CYCLES
    // the count wraps back to 0 as the pulse ends
    always @(posedge clk or negedge base_rst_n) begin
        if (!base_rst_n) begin
            taken  <= 1'b0;
            active <= 1'b0;
            count  <= 4'd0;
        end else begin
            taken <= request_sync;
            if (launching) begin
                active <= 1'b1;
            end else if (count == 4'd15) begin
                active <= 1'b0;
            end
            if (active) begin
                count <= count + 4'd1;
            end
        end
    end

    // the pulse is kept off the reset net in scan test
    tmrx_reset_sync u_domain_rst_sync (
        .clk        (clk),
        .rst_n      (rst_n & (test_mode | ~active)),
        .test_mode  (test_mode),
        .rst_sync_n (domain_rst_n)
    );

    // ANSWER
    // done follows in the second cycle after the domain has been released
    always @(posedge clk or negedge domain_rst_n) begin
        if (!domain_rst_n) begin
            released <= 1'b0;
        end else begin
            released <= 1'b1;
        end
    end

    always @(posedge clk or negedge base_rst_n) begin
        if (!base_rst_n) begin
            done <= 1'b0;
        end else if (released) begin
            done <= taken;
        end
    end

endmodule
