// Gardner bit synchronizer with a cubic Farrow interpolator, PI loop filter and NCO.
module tmrx_bitsync (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         eq_valid,
    input  wire [15:0]  eq_data,
    input  wire [3:0]   kp_shift,
    input  wire [3:0]   ki_shift,
    input  wire [127:0] levels,
    output wire         sym_valid,
    output wire [15:0]  sym_data,
    output reg          train_valid,
    output reg  [4:0]   train_index,
    output reg  [5:0]   train_error    // symbol value minus level, in 64 LSB units
);

    // NCO step of half a symbol in 24 fractional bits
    localparam [23:0] HALF_SYMBOL = 24'h800000;

    // 1/6 in 16 fractional bits
    localparam signed [15:0] ONE_SIXTH = 16'sd10923;

    // ------------------------------------------------------------------
    // CLOCK GATES
    // ------------------------------------------------------------------

    reg  strobe_valid;
    reg  f1_valid;
    reg  f2_valid;
    reg  interp_valid;
    reg  interp_centre;
    reg  error_valid;
    reg  product_valid;
    reg  terms_valid;

    wire centre_event = interp_valid & interp_centre;

    wire sample_clk;
    wire f1_clk;
    wire f2_clk;
    wire interp_clk;
    wire hold_clk;
    wire centre_clk;
    wire product_clk;
    wire terms_clk;
    wire step_clk;

    tmrx_clock_gate u_gate_sample  (.clk(clk), .enable(eq_valid),      .scan_en(scan_en), .gclk(sample_clk));
    tmrx_clock_gate u_gate_f1      (.clk(clk), .enable(strobe_valid),  .scan_en(scan_en), .gclk(f1_clk));
    tmrx_clock_gate u_gate_f2      (.clk(clk), .enable(f1_valid),      .scan_en(scan_en), .gclk(f2_clk));
    tmrx_clock_gate u_gate_interp  (.clk(clk), .enable(f2_valid),      .scan_en(scan_en), .gclk(interp_clk));
    tmrx_clock_gate u_gate_hold    (.clk(clk), .enable(interp_valid),  .scan_en(scan_en), .gclk(hold_clk));
    tmrx_clock_gate u_gate_centre  (.clk(clk), .enable(centre_event),  .scan_en(scan_en), .gclk(centre_clk));
    tmrx_clock_gate u_gate_product (.clk(clk), .enable(error_valid),   .scan_en(scan_en), .gclk(product_clk));
    tmrx_clock_gate u_gate_terms   (.clk(clk), .enable(product_valid), .scan_en(scan_en), .gclk(terms_clk));
    tmrx_clock_gate u_gate_step    (.clk(clk), .enable(terms_valid),   .scan_en(scan_en), .gclk(step_clk));

    // ------------------------------------------------------------------
    // VALID PIPELINE
    // ------------------------------------------------------------------

    reg  [23:0] nco_phase;
    reg  [23:0] nco_step;
    wire [24:0] nco_next = {1'b0, nco_phase} - {1'b0, nco_step};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_valid  <= 1'b0;
            f1_valid      <= 1'b0;
            f2_valid      <= 1'b0;
            interp_valid  <= 1'b0;
            error_valid   <= 1'b0;
            product_valid <= 1'b0;
            terms_valid   <= 1'b0;
        end else begin
            strobe_valid  <= eq_valid & nco_next[24];
            f1_valid      <= strobe_valid;
            f2_valid      <= f1_valid;
            interp_valid  <= f2_valid;
            error_valid   <= centre_event;
            product_valid <= error_valid;
            terms_valid   <= product_valid;
        end
    end

    // ------------------------------------------------------------------
    // SAMPLE WINDOW, FARROW BRANCHES AND NCO
    // ------------------------------------------------------------------

    reg signed [15:0] window0;             // newest sample
    reg signed [15:0] window1;
    reg signed [15:0] window2;
    reg signed [15:0] window3;
    reg signed [19:0] branch1_sum;         // 6 c1
    reg signed [16:0] branch2_sum;         // c2
    reg signed [18:0] branch3_sum;         // 6 c3
    reg signed [15:0] branch0_sample;
    reg signed [18:0] coef1;
    reg signed [16:0] coef2;
    reg signed [17:0] coef3;
    reg signed [15:0] coef0;
    reg         [4:0] sample_count;
    reg         [7:0] mu;
    reg         [4:0] strobe_index;

    wire signed [17:0] branch2_full = window3 - 2 * window2 + window1;
    wire signed [35:0] coef1_full = branch1_sum * ONE_SIXTH;
    wire signed [34:0] coef3_full = branch3_sum * ONE_SIXTH;

    always @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            window0        <= 16'sd0;
            window1        <= 16'sd0;
            window2        <= 16'sd0;
            window3        <= 16'sd0;
            branch1_sum    <= 20'sd0;
            branch2_sum    <= 17'sd0;
            branch3_sum    <= 19'sd0;
            branch0_sample <= 16'sd0;
            coef0          <= 16'sd0;
            coef1          <= 19'sd0;
            coef2          <= 17'sd0;
            coef3          <= 18'sd0;
            sample_count   <= 5'd0;
            nco_phase      <= 24'd0;
            mu             <= 8'd0;
            strobe_index   <= 5'd0;
        end else begin
            window0 <= eq_data;
            window1 <= window0;
            window2 <= window1;
            window3 <= window2;

            // Lagrange branches around window2, c1 and c3 times 6
            branch1_sum    <= 6 * window1 - 2 * window3 - 3 * window2 - window0;
            branch2_sum    <= branch2_full[17:1];
            branch3_sum    <= 3 * window2 - 3 * window1 + window0 - window3;
            branch0_sample <= window2;

            coef1 <= coef1_full[34:16];
            coef2 <= branch2_sum;
            coef3 <= coef3_full[33:16];
            coef0 <= branch0_sample;

            sample_count <= sample_count + 5'd1;

            // the interpolant lies between the samples 4 and 3 before this one
            nco_phase    <= nco_next[23:0];
            mu           <= nco_phase[23] ? 8'hFF : nco_phase[22:15];
            strobe_index <= sample_count - 5'd4 + {4'd0, nco_phase[23] | nco_phase[22]};
        end
    end

    // ------------------------------------------------------------------
    // FARROW PRODUCTS
    // ------------------------------------------------------------------

    reg signed [18:0] f1_term1;
    reg signed [17:0] f1_coef3_mu;
    reg         [7:0] f1_mu_square;
    reg signed [16:0] f1_coef2;
    reg signed [15:0] f1_coef0;
    reg         [4:0] f1_index;

    wire signed [27:0] term1_full     = coef1 * $signed({1'b0, mu});
    wire signed [26:0] coef3_mu_full  = coef3 * $signed({1'b0, mu});
    wire        [15:0] mu_square_full = mu * mu;

    always @(posedge f1_clk or negedge rst_n) begin
        if (!rst_n) begin
            f1_term1     <= 19'sd0;
            f1_coef3_mu  <= 18'sd0;
            f1_mu_square <= 8'd0;
            f1_coef2     <= 17'sd0;
            f1_coef0     <= 16'sd0;
            f1_index     <= 5'd0;
        end else begin
            f1_term1     <= term1_full[26:8];
            f1_coef3_mu  <= coef3_mu_full[25:8];
            f1_mu_square <= mu_square_full[15:8];
            f1_coef2     <= coef2;
            f1_coef0     <= coef0;
            f1_index     <= strobe_index;
        end
    end

    reg signed [18:0] f2_partial;
    reg signed [16:0] f2_term2;
    reg signed [17:0] f2_term3;
    reg         [4:0] f2_index;

    wire signed [25:0] term2_full = f1_coef2 * $signed({1'b0, f1_mu_square});
    wire signed [26:0] term3_full = f1_coef3_mu * $signed({1'b0, f1_mu_square});

    always @(posedge f2_clk or negedge rst_n) begin
        if (!rst_n) begin
            f2_partial <= 19'sd0;
            f2_term2   <= 17'sd0;
            f2_term3   <= 18'sd0;
            f2_index   <= 5'd0;
        end else begin
            f2_partial <= f1_coef0 + f1_term1;
            f2_term2   <= term2_full[24:8];
            f2_term3   <= term3_full[25:8];
            f2_index   <= f1_index;
        end
    end

    // ------------------------------------------------------------------
    // INTERPOLATOR OUTPUT (loop cycle 1)
    // ------------------------------------------------------------------

    reg signed [15:0] interp;
    reg         [4:0] interp_index;

    wire signed [19:0] interp_sum = f2_partial + f2_term2 + f2_term3;
    wire               interp_high = ~interp_sum[19] & (|interp_sum[18:15]);
    wire               interp_low  = interp_sum[19] & ~(&interp_sum[18:15]);

    always @(posedge interp_clk or negedge rst_n) begin
        if (!rst_n) begin
            interp       <= 16'sd0;
            interp_index <= 5'd0;
        end else begin
            interp       <= interp_high ? 16'sh7FFF : (interp_low ? 16'sh8000 : interp_sum[15:0]);
            interp_index <= f2_index;
        end
    end

    // interpolants alternate between symbol centre and midpoint
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interp_centre <= 1'b0;
        end else if (f2_valid) begin
            interp_centre <= ~interp_centre;
        end
    end

    assign sym_valid = centre_event;
    assign sym_data  = interp;

    // ------------------------------------------------------------------
    // HELD CENTRE AND MIDPOINT
    // ------------------------------------------------------------------

    reg signed [15:0] centre_last;
    reg signed [11:0] midpoint_last;       // upper 12 bits
    reg         [4:0] centre_index;
    reg               centre_sign_before;  // sign of the centre ahead of centre_last

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            centre_last        <= 16'sd0;
            midpoint_last      <= 12'sd0;
            centre_index       <= 5'd0;
            centre_sign_before <= 1'b0;
        end else if (interp_centre) begin
            centre_last        <= interp;
            centre_index       <= interp_index;
            centre_sign_before <= centre_last[15];
        end else begin
            midpoint_last <= interp[15:4];
        end
    end

    // ------------------------------------------------------------------
    // GARDNER ERROR (loop cycles 2 and 3) AND TRAINING ERROR
    // ------------------------------------------------------------------

    reg signed [11:0] gardner_difference;
    reg signed [11:0] gardner_midpoint;

    wire signed [16:0] centre_difference = interp - centre_last;

    // tentative bits b[k-1], b[k], b[k+1] select the level for centre_last
    wire        [2:0]  pattern = {~centre_sign_before, ~centre_last[15], ~interp[15]};
    wire signed [15:0] level   = levels[{pattern, 4'd0} +: 16];
    wire signed [15:0] level_error = centre_last - level;

    // an error of 2,048 or more is not used for training: no signal, or no lock yet
    wire               error_trusted = (&level_error[15:11]) | ~(|level_error[15:11]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            train_valid <= 1'b0;
        end else begin
            train_valid <= centre_event & error_trusted;
        end
    end

    always @(posedge centre_clk or negedge rst_n) begin
        if (!rst_n) begin
            gardner_difference <= 12'sd0;
            gardner_midpoint   <= 12'sd0;
            train_error        <= 6'd0;
            train_index        <= 5'd0;
        end else begin
            gardner_difference <= centre_difference[16:5];
            gardner_midpoint   <= midpoint_last;
            train_error        <= level_error[11:6];
            train_index        <= centre_index;
        end
    end

    reg signed [23:0] timing_error;

    always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            timing_error <= 24'sd0;
        end else begin
            timing_error <= gardner_difference * gardner_midpoint;
        end
    end

    // ------------------------------------------------------------------
    // LOOP FILTER (loop cycles 4 and 5)
    // ------------------------------------------------------------------

    // The timing loop is bounded at 7 registers from interp to mu: interp,
    // gardner_difference, timing_error, proportional and integral, nco_step,
    // nco_phase, then mu and strobe_valid. The multiply and the filter sum
    // therefore stay one register each.
    reg signed [22:0] proportional;        // saturated at 1/4
    reg signed [14:0] integral;            // saturated at +-2^14, +-1,953 ppm of the bit rate

    wire signed [31:0] error_scaled   = {timing_error[23], timing_error, 7'd0};
    wire signed [31:0] error_prop     = error_scaled >>> kp_shift;
    wire signed [31:0] integral_sum   = integral + (error_scaled >>> ki_shift);
    wire               prop_high      = ~error_prop[31] & (|error_prop[30:22]);
    wire               prop_low       = error_prop[31] & ~(&error_prop[30:22]);
    // The integrator is limited near the clock tolerance of +-1,000 ppm rather than far
    // beyond it. In a fade it sees noise alone, and from a wider limit the loop cannot pull in.
    wire               integral_high  = ~integral_sum[31] & (|integral_sum[30:14]);
    wire               integral_low   = integral_sum[31] & ~(&integral_sum[30:14]);

    always @(posedge terms_clk or negedge rst_n) begin
        if (!rst_n) begin
            proportional <= 23'sd0;
            integral     <= 15'sd0;
        end else begin
            proportional <= prop_high ? 23'sh3FFFFF : (prop_low ? 23'sh400000 : error_prop[22:0]);
            integral     <= integral_high ? 15'sh3FFF : (integral_low ? 15'sh4000 : integral_sum[14:0]);
        end
    end

    // a correction limit of 1/8 keeps symbol centres at least 3 samples apart
    wire signed [23:0] correction = proportional + integral;
    wire               step_high  = ~correction[23] & (|correction[22:21]);
    wire               step_low   = correction[23] & ~(&correction[22:21]);

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_step <= HALF_SYMBOL;
        end else if (step_high) begin
            nco_step <= HALF_SYMBOL + 24'h1FFFFF;
        end else if (step_low) begin
            nco_step <= HALF_SYMBOL - 24'h200000;
        end else begin
            nco_step <= HALF_SYMBOL + correction;
        end
    end

endmodule
