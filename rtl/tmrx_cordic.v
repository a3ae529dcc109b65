// Vectoring CORDIC that turns an I/Q pair into its angle, 2^14 to a turn.
module tmrx_cordic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [9:0]  in_i,
    input  wire [9:0]  in_q,
    output wire        phase_valid,
    output wire [13:0] phase
);

    // The datapath follows the 14-bit arithmetic exactly. I and Q enter the
    // iterations scaled by 4, so the truncated shifts lose less of the angle.
    // For every input x stays within 0..4770 and y within the widths below,
    // so the sign bits above them are never stored. Every angle is a sum of
    // +-atan terms, so its bit 0 is fixed at each stage (0, 1, 1, 1, 0) and
    // only bits 13:1 are stored. The angle out is always even.

    reg  [5:0]  valid;        // one bit a stage
    wire [5:0]  stage_enable = {valid[4:0], in_valid};
    wire [5:0]  stage_clk;

    // STAGE CLOCK GATES
    genvar s;
    generate
        for (s = 0; s < 6; s = s + 1) begin : g_gate
            tmrx_clock_gate u_gate (
                .clk     (clk),
                .enable  (stage_enable[s]),
                .scan_en (scan_en),
                .gclk    (stage_clk[s])
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 6'd0;
        end else begin
            valid <= stage_enable;
        end
    end

    assign phase_valid = valid[5];

    // PRE-ROTATION AND ITERATION 0
    // Rotating the left half plane by a quarter turn and then by 45 degrees
    // gives x = |i| + |q|, so both steps share one adder.
    wire        i_negative = in_i[9];
    wire        q_negative = in_q[9];
    wire        q_positive = ~in_q[9];
    wire [10:0] i_wide = {in_i[9], in_i};
    wire [10:0] q_wide = {in_q[9], in_q};
    wire [10:0] x1_next = (i_wide ^ {11{i_negative}}) + (q_wide ^ {11{q_negative}}) + i_negative + q_negative;
    wire [10:0] y1_next = (i_wide ^ {11{q_positive}}) + (q_wide ^ {11{i_negative}}) + q_positive + i_negative;

    reg  [10:0] x1;
    reg  [10:0] y1;
    reg  [1:0]  quadrant;     // angle bits 13:12, bit 11 is always set here

    always @(posedge stage_clk[0]) begin
        x1 <= x1_next;
        y1 <= y1_next;
        quadrant <= {q_negative, i_negative ^ q_negative};
    end

    // ITERATIONS 1 AND 2
    // the scaling by 4 is applied here, so the pre-rotation registers hold no constant bits
    wire [12:0] x1_scaled = {x1, 2'b00};
    wire [12:0] y1_scaled = {y1, 2'b00};
    wire        d1 = ~y1[10];
    wire [12:0] y1_shift = {y1_scaled[12], y1_scaled[12:1]};
    wire [12:0] x2 = d1 ? x1_scaled + y1_shift : x1_scaled - y1_shift;
    wire [11:0] y2 = d1 ? y1_scaled[11:0] - x1_scaled[12:1] : y1_scaled[11:0] + x1_scaled[12:1];
    wire        d2 = ~y2[11];
    wire [12:0] y2_shift = {{3{y2[11]}}, y2[11:2]};
    wire [12:0] x3_next = d2 ? x2 + y2_shift : x2 - y2_shift;
    wire [10:0] y3_next = d2 ? y2[10:0] - x2[12:2] : y2[10:0] + x2[12:2];
    wire [13:0] z1 = {quadrant, 1'b1, 11'd0};
    wire [13:0] z3_next = z1 + (d1 ? 14'd1209 : -14'd1209) + (d2 ? 14'd639 : -14'd639);

    reg  [12:0] x3;
    reg  [10:0] y3;
    reg  [12:0] z3;           // angle bits 13:1, bit 0 is 0

    always @(posedge stage_clk[1]) begin
        x3 <= x3_next;
        y3 <= y3_next;
        z3 <= z3_next[13:1];
    end

    // ITERATIONS 3 AND 4
    wire        d3 = ~y3[10];
    wire [12:0] y3_shift = {{5{y3[10]}}, y3[10:3]};
    wire [12:0] x4 = d3 ? x3 + y3_shift : x3 - y3_shift;
    wire [9:0]  y4 = d3 ? y3[9:0] - x3[12:3] : y3[9:0] + x3[12:3];
    wire        d4 = ~y4[9];
    wire [12:0] y4_shift = {{7{y4[9]}}, y4[9:4]};
    wire [12:0] x5_next = d4 ? x4 + y4_shift : x4 - y4_shift;
    wire [9:0]  y5_next = d4 ? y4 - {1'b0, x4[12:4]} : y4 + {1'b0, x4[12:4]};
    wire [13:0] z5_next = {z3, 1'b0} + (d3 ? 14'd324 : -14'd324) + (d4 ? 14'd163 : -14'd163);

    reg  [12:0] x5;
    reg  [9:0]  y5;
    reg  [12:0] z5;           // bit 0 is 1

    always @(posedge stage_clk[2]) begin
        x5 <= x5_next;
        y5 <= y5_next;
        z5 <= z5_next[13:1];
    end

    // ITERATIONS 5 AND 6
    wire        d5 = ~y5[9];
    wire [12:0] y5_shift = {{8{y5[9]}}, y5[9:5]};
    wire [12:0] x6 = d5 ? x5 + y5_shift : x5 - y5_shift;
    wire [8:0]  y6 = d5 ? y5[8:0] - {1'b0, x5[12:5]} : y5[8:0] + {1'b0, x5[12:5]};
    wire        d6 = ~y6[8];
    wire [12:0] y6_shift = {{10{y6[8]}}, y6[8:6]};
    wire [12:0] x7_next = d6 ? x6 + y6_shift : x6 - y6_shift;
    wire [7:0]  y7_next = d6 ? y6[7:0] - {1'b0, x6[12:6]} : y6[7:0] + {1'b0, x6[12:6]};
    wire [13:0] z7_next = {z5, 1'b1} + (d5 ? 14'd81 : -14'd81) + (d6 ? 14'd41 : -14'd41);

    reg  [12:0] x7;
    reg  [7:0]  y7;
    reg  [12:0] z7;           // bit 0 is 1

    always @(posedge stage_clk[3]) begin
        x7 <= x7_next;
        y7 <= y7_next;
        z7 <= z7_next[13:1];
    end

    // ITERATIONS 7 AND 8
    wire        d7 = ~y7[7];
    wire [12:0] y7_shift = {13{y7[7]}};
    wire [12:0] x8 = d7 ? x7 + y7_shift : x7 - y7_shift;
    wire [6:0]  y8 = d7 ? y7[6:0] - {1'b0, x7[12:7]} : y7[6:0] + {1'b0, x7[12:7]};
    wire        d8 = ~y8[6];
    wire [12:0] y8_shift = {13{y8[6]}};
    wire [12:0] x9_next = d8 ? x8 + y8_shift : x8 - y8_shift;
    wire [5:0]  y9_next = d8 ? y8[5:0] - {1'b0, x8[12:8]} : y8[5:0] + {1'b0, x8[12:8]};
    wire [13:0] z9_next = {z7, 1'b1} + (d7 ? 14'd20 : -14'd20) + (d8 ? 14'd10 : -14'd10);

    reg  [12:0] x9;
    reg  [5:0]  y9;
    reg  [12:0] z9;           // bit 0 is 1

    always @(posedge stage_clk[4]) begin
        x9 <= x9_next;
        y9 <= y9_next;
        z9 <= z9_next[13:1];
    end

    // ITERATIONS 9 TO 11
    // x and y are not needed after iteration 10, so the last step only
    // takes the sign of y11 into the angle.
    wire        d9 = ~y9[5];
    wire [12:0] y9_shift = {13{y9[5]}};
    wire [12:0] x10 = d9 ? x9 + y9_shift : x9 - y9_shift;
    wire [4:0]  y10 = d9 ? y9[4:0] - {1'b0, x9[12:9]} : y9[4:0] + {1'b0, x9[12:9]};
    wire        d10 = ~y10[4];
    wire [4:0]  y11 = d10 ? y10 - {2'b00, x10[12:10]} : y10 + {2'b00, x10[12:10]};
    wire        d11 = ~y11[4];
    wire [13:0] phase_next = {z9, 1'b1} + (d9 ? 14'd5 : -14'd5) + (d10 ? 14'd3 : -14'd3) + (d11 ? 14'd1 : -14'd1);

    reg  [12:0] angle;

    always @(posedge stage_clk[5]) begin
        angle <= phase_next[13:1];
    end

    assign phase = {angle, 1'b0};

endmodule
