// Symmetric 21-tap post-detection FIR with the tap pairs added ahead of the products.
module tmrx_pd_fir (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         disc_valid,
    input  wire [15:0]  disc_data,
    input  wire [131:0] coefs,
    output reg          fir_valid,
    output reg  [15:0]  fir_data
);

    // disc_data is a 14-bit phase step, sign-extended, and always even
    // because every CORDIC angle is even. The filter keeps bits 13:1 and
    // shifts by 8 instead of 9, which gives the same rounded result.

    reg  [2:0] valid;         // pre-add, product and partial sum stages
    wire [3:0] stage_enable = {valid, disc_valid};
    wire [3:0] stage_clk;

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

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 3'd0;
            fir_valid <= 1'b0;
        end else begin
            valid <= stage_enable[2:0];
            fir_valid <= valid[2];
        end
    end

    // DELAY LINE
    // tap[0] is the incoming sample, tap[n] the sample n steps back
    wire signed [12:0] tap [0:20];

    assign tap[0] = disc_data[13:1];

    generate
        for (k = 1; k <= 20; k = k + 1) begin : g_line
            reg signed [12:0] sample;

            always @(posedge stage_clk[0] or negedge rst_n) begin
                if (!rst_n) begin
                    sample <= 13'sd0;
                end else begin
                    sample <= tap[k-1];
                end
            end

            assign tap[k] = sample;
        end
    endgenerate

    // PRE-ADD AND PRODUCTS
    wire signed [25:0] product [0:10];

    generate
        for (k = 0; k < 10; k = k + 1) begin : g_pair
            reg signed [13:0] pair_sum;
            reg signed [25:0] pair_product;
            wire signed [11:0] coefficient = coefs[12*k +: 12];

            always @(posedge stage_clk[0]) begin
                pair_sum <= tap[k] + tap[20-k];
            end

            always @(posedge stage_clk[1]) begin
                pair_product <= pair_sum * coefficient;
            end

            assign product[k] = pair_product;
        end
    endgenerate

    reg signed [12:0] centre;
    reg signed [24:0] centre_product;
    wire signed [11:0] centre_coefficient = coefs[131:120];

    always @(posedge stage_clk[0]) begin
        centre <= tap[10];
    end

    always @(posedge stage_clk[1]) begin
        centre_product <= centre * centre_coefficient;
    end

    assign product[10] = centre_product;

    // PARTIAL SUMS
    // the half LSB for rounding rides in the first group
    reg signed [27:0] sum_low;
    reg signed [27:0] sum_high;

    always @(posedge stage_clk[2]) begin
        sum_low <= product[0] + product[1] + product[2] + product[3] + product[4] + product[5] + 28'sd128;
        sum_high <= product[6] + product[7] + product[8] + product[9] + product[10];
    end

    // ROUNDING AND SATURATION
    wire signed [28:0] total = sum_low + sum_high;
    wire        [20:0] scaled = total[28:8];
    wire               in_range = (scaled[20:15] == {6{scaled[15]}});

    always @(posedge stage_clk[3]) begin
        fir_data <= in_range ? scaled[15:0] : {scaled[20], {15{~scaled[20]}}};
    end

endmodule
