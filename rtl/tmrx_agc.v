// AGC loop: window mean of the pair power against the target, gain code out.
module tmrx_agc (
    input  wire        clk,
    input  wire        rst_n,          // chip reset, alone resets agc_gain
    input  wire        dp_rst_n,       // datapath reset: window and loop
    input  wire        scan_en,
    input  wire        pair_valid,
    input  wire [9:0]  pair_i,
    input  wire [9:0]  pair_q,
    input  wire        manual,
    input  wire [5:0]  manual_gain,
    input  wire [15:0] target,
    output reg  [5:0]  agc_gain,
    output wire        gain_changed    // agc_gain takes a new value at this edge
);

    reg         square_valid;
    reg         window_end;
    reg         compare_valid;
    reg         apply_valid;
    wire [3:0]  stage_enable = {compare_valid, window_end, square_valid, pair_valid};
    wire [3:0]  stage_clk;

    // STAGE CLOCK GATES
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_gate
            tmrx_clock_gate u_gate (
                .clk     (clk),
                .enable  (stage_enable[k]),
                .scan_en (scan_en),
                .gclk    (stage_clk[k])
            );
        end
    endgenerate

    // SQUARES
    wire signed [9:0]  i_signed = pair_i;
    wire signed [9:0]  q_signed = pair_q;
    wire signed [19:0] i_product = i_signed * i_signed;
    wire signed [19:0] q_product = q_signed * q_signed;
    // bit 1 of a square is always 0, so it is not stored
    reg         [17:0] square_i;  // (-512)^2 needs 19 bits
    reg         [17:0] square_q;

    always @(posedge stage_clk[0]) begin
        square_i <= {i_product[18:2], i_product[0]};
        square_q <= {q_product[18:2], q_product[0]};
    end

    // WINDOW SUM OF 256 PAIRS
    reg  [7:0]  count;
    reg  [27:0] sum;
    wire [27:0] sum_base = (count == 8'd0) ? 28'd0 : sum;

    always @(posedge stage_clk[1]) begin
        sum <= sum_base + {square_i[17:1], 1'b0, square_i[0]} + {square_q[17:1], 1'b0, square_q[0]};
    end

    always @(posedge stage_clk[1] or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            count <= 8'd0;
        end else begin
            count <= count + 8'd1;
        end
    end

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            square_valid <= 1'b0;
            window_end <= 1'b0;
            compare_valid <= 1'b0;
            apply_valid <= 1'b0;
        end else begin
            square_valid <= pair_valid;
            window_end <= square_valid & (count == 8'd255);
            compare_valid <= window_end;
            apply_valid <= compare_valid;
        end
    end

    // WINDOW MEAN
    // the mean of (I^2 + Q^2) / 16 over 256 pairs is the sum over 4096, truncated
    reg  [15:0] mean;

    always @(posedge stage_clk[2]) begin
        mean <= sum[27:12];
    end

    // STEP
    // 0.84 and 1.19 are taken exactly as 21/25 and 119/100, each test as the
    // sign of one multi-operand sum
    wire [21:0] low_margin = {mean, 4'd0} + {mean, 3'd0} + mean - {target, 4'd0} - {target, 2'd0} - target;
    wire [23:0] high_margin = {target, 7'd0} - {target, 3'd0} - target - {mean, 6'd0} - {mean, 5'd0} - {mean, 2'd0};
    wire below_quarter = {mean, 2'b00} < {2'b00, target};
    wire below_half = {mean, 1'b0} < {1'b0, target};
    wire below_low = low_margin[21];
    wire above_four = {2'b00, mean} > {target, 2'b00};
    wire above_two = {1'b0, mean} > {target, 1'b0};
    wire above_high = high_margin[23];
    reg  [3:0] step;          // two's complement, -6 to +6

    always @(posedge stage_clk[3]) begin
        if (below_quarter) begin
            step <= 4'd6;
        end else if (below_half) begin
            step <= 4'd3;
        end else if (below_low) begin
            step <= 4'd1;
        end else if (above_four) begin
            step <= -4'd6;
        end else if (above_two) begin
            step <= -4'd3;
        end else if (above_high) begin
            step <= -4'd1;
        end else begin
            step <= 4'd0;
        end
    end

    // GAIN CODE
    // Every load waits until 8 cycles have passed since the last one,
    // because agc_gain is timed as a 4-cycle multicycle path. The counter
    // is reset by rst_n only, so a datapath reset cannot shorten the wait.
    reg  [2:0] quiet;         // cycles since the last load, saturating at 7
    wire       settled = (quiet == 3'd7);
    wire [7:0] stepped = {2'b00, agc_gain} + {{4{step[3]}}, step};
    wire [5:0] loop_gain = stepped[7] ? 6'd0 : (stepped[6] ? 6'd63 : stepped[5:0]);
    wire       load_loop = apply_valid & ~manual & settled;
    wire       load_manual = manual & (manual_gain != agc_gain) & settled;

    assign gain_changed = load_manual | (load_loop & (loop_gain != agc_gain));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            agc_gain <= 6'd32;
            quiet <= 3'd0;
        end else if (load_loop | load_manual) begin
            agc_gain <= manual ? manual_gain : loop_gain;
            quiet <= 3'd0;
        end else if (!settled) begin
            quiet <= quiet + 3'd1;
        end
    end

endmodule
