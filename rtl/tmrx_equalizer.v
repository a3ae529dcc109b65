// Block LMS post-detection equalizer over two ping-pong blocks of 512 samples.
module tmrx_equalizer #(
    parameter EQ_TAPS    = 4,
    parameter EQ_SPACING = 2,    // input samples between taps
    parameter EQ_CENTRE  = 1     // the identity tap
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        fir_valid,
    input  wire [15:0] fir_data,
    input  wire        adapt,
    input  wire        bypass,
    input  wire [3:0]  step_shift,
    input  wire        train_valid,
    input  wire [4:0]  train_index,
    input  wire [5:0]  train_error,
    output reg         eq_valid,
    output reg  [15:0] eq_data
);

    // a training error is applied when its sample is this many samples old
    localparam TRAIN_DELAY = 20;
    localparam SPAN        = (EQ_TAPS - 1) * EQ_SPACING;
    localparam LINE_LENGTH = TRAIN_DELAY + SPAN + 1;
    localparam signed [15:0] UNITY = 16'sd16384;

    // Step shift limits: the low end keeps the update's worst-case block gain below 1.
    // The trace of the line's correlation grows with the taps, so 5 to 8 taps need 8
    // and 9 or 10 need 9.
    localparam [3:0] SHIFT_LOW  = (EQ_TAPS > 8) ? 4'd9 : ((EQ_TAPS > 4) ? 4'd8 : 4'd7);
    localparam [3:0] SHIFT_HIGH = 4'd10;

    // ------------------------------------------------------------------
    // CLOCK GATES
    // ------------------------------------------------------------------

    reg  read_valid1;
    reg  read_valid2;
    reg  read_last1;
    reg  read_last2;
    reg  read_bank1;
    reg  read_bank2;
    reg  line_valid;
    reg  line_last;
    reg  product_valid;
    reg  gradient_fire;
    reg  gradient_valid;
    reg  update_wait;
    reg  update_active;

    wire train_match;

    wire line_clk;
    wire product_clk;
    wire output_clk;
    wire queue_clk;
    wire fire_clk;
    wire gradient_clk;

    tmrx_clock_gate u_gate_line     (.clk(clk), .enable(read_valid2),   .scan_en(scan_en), .gclk(line_clk));
    tmrx_clock_gate u_gate_product  (.clk(clk), .enable(line_valid),    .scan_en(scan_en), .gclk(product_clk));
    tmrx_clock_gate u_gate_output   (.clk(clk), .enable(product_valid), .scan_en(scan_en), .gclk(output_clk));
    tmrx_clock_gate u_gate_queue    (.clk(clk), .enable(train_valid),   .scan_en(scan_en), .gclk(queue_clk));
    tmrx_clock_gate u_gate_fire     (.clk(clk), .enable(train_match),   .scan_en(scan_en), .gclk(fire_clk));
    tmrx_clock_gate u_gate_gradient (.clk(clk), .enable(gradient_fire), .scan_en(scan_en), .gclk(gradient_clk));

    // ------------------------------------------------------------------
    // BANK FILL AND READ PASS
    // ------------------------------------------------------------------

    reg        write_bank;
    reg  [8:0] write_address;
    reg        pass_active;
    reg        read_bank;
    reg  [8:0] read_address;

    wire block_full = fir_valid & (&write_address);
    wire read_end   = &read_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank    <= 1'b0;
            write_address <= 9'd0;
        end else if (fir_valid) begin
            write_address <= write_address + 9'd1;
            write_bank    <= write_bank ^ block_full;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_active  <= 1'b0;
            read_bank    <= 1'b0;
            read_address <= 9'd0;
        end else if (block_full) begin
            pass_active  <= 1'b1;
            read_bank    <= write_bank;
            read_address <= 9'd0;
        end else if (pass_active) begin
            pass_active  <= ~read_end;
            read_address <= read_address + 9'd1;
        end
    end

    wire        bank0_enable  = (fir_valid & ~write_bank) | (pass_active & ~read_bank);
    wire        bank1_enable  = (fir_valid & write_bank) | (pass_active & read_bank);
    wire [8:0]  bank0_address = write_bank ? read_address : write_address;
    wire [8:0]  bank1_address = write_bank ? write_address : read_address;
    wire [15:0] bank0_data;
    wire [15:0] bank1_data;

    tmrx_sram_512x16 u_eq_bank0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (bank0_enable),
        .write      (~write_bank),
        .address    (bank0_address),
        .write_data (fir_data),
        .read_data  (bank0_data)
    );

    tmrx_sram_512x16 u_eq_bank1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (bank1_enable),
        .write      (write_bank),
        .address    (bank1_address),
        .write_data (fir_data),
        .read_data  (bank1_data)
    );

    // ------------------------------------------------------------------
    // VALID PIPELINE
    // ------------------------------------------------------------------

    reg [3:0] update_tap;

    wire update_end = update_active & (update_tap == EQ_TAPS - 1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid1    <= 1'b0;
            read_valid2    <= 1'b0;
            read_last1     <= 1'b0;
            read_last2     <= 1'b0;
            read_bank1     <= 1'b0;
            read_bank2     <= 1'b0;
            line_valid     <= 1'b0;
            line_last      <= 1'b0;
            product_valid  <= 1'b0;
            eq_valid       <= 1'b0;
            gradient_fire  <= 1'b0;
            gradient_valid <= 1'b0;
            update_wait    <= 1'b0;
        end else begin
            read_valid1    <= pass_active;
            read_valid2    <= read_valid1;
            read_last1     <= pass_active & read_end;
            read_last2     <= read_last1;
            read_bank1     <= read_bank;
            read_bank2     <= read_bank1;
            line_valid     <= read_valid2;
            line_last      <= read_last2;
            product_valid  <= line_valid;
            eq_valid       <= product_valid;
            gradient_fire  <= train_match;
            gradient_valid <= gradient_fire;
            update_wait    <= line_last;
        end
    end

    // taps are updated one a cycle once the last error of the block is summed
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_active <= 1'b0;
            update_tap    <= 4'd0;
        end else if (update_wait) begin
            update_active <= 1'b1;
            update_tap    <= 4'd0;
        end else if (update_active) begin
            update_active <= ~update_end;
            update_tap    <= update_tap + 4'd1;
        end
    end

    // ------------------------------------------------------------------
    // UPDATE SHIFT
    // ------------------------------------------------------------------

    // limited step shift plus 3, registered so that the limit stays off the update path
    reg  [4:0] update_shift;
    wire [3:0] shift_limited = (step_shift < SHIFT_LOW) ? SHIFT_LOW :
                               ((step_shift > SHIFT_HIGH) ? SHIFT_HIGH : step_shift);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_shift <= 5'd13;
        end else begin
            update_shift <= {1'b0, shift_limited} + 5'd3;
        end
    end

    // ------------------------------------------------------------------
    // SAMPLE LINE
    // ------------------------------------------------------------------

    // line_sample feeds the filter, line_coarse only the gradient
    reg signed [15:0] line_sample [0:SPAN];
    reg signed [11:0] line_coarse [SPAN+1:LINE_LENGTH-1];
    reg        [4:0]  line_index;

    wire [15:0] read_data = read_bank2 ? bank1_data : bank0_data;

    always @(posedge line_clk or negedge rst_n) begin : line_shift
        integer k;
        if (!rst_n) begin
            for (k = 0; k <= SPAN; k = k + 1) begin
                line_sample[k] <= 16'sd0;
            end
            for (k = SPAN + 1; k < LINE_LENGTH; k = k + 1) begin
                line_coarse[k] <= 12'sd0;
            end
            line_index <= 5'd0;
        end else begin
            line_sample[0] <= read_data;
            for (k = 1; k <= SPAN; k = k + 1) begin
                line_sample[k] <= line_sample[k-1];
            end
            line_coarse[SPAN+1] <= line_sample[SPAN][15:4];
            for (k = SPAN + 2; k < LINE_LENGTH; k = k + 1) begin
                line_coarse[k] <= line_coarse[k-1];
            end
            line_index <= line_index + 5'd1;
        end
    end

    // ------------------------------------------------------------------
    // TRAINING QUEUE
    // ------------------------------------------------------------------

    // errors wait here until their sample is TRAIN_DELAY samples down the line
    reg [4:0] queue_index [0:7];
    reg [5:0] queue_error [0:7];
    reg [3:0] queue_write;
    reg [3:0] queue_read;

    wire [4:0] head_index = queue_index[queue_read[2:0]];
    wire [5:0] head_error = queue_error[queue_read[2:0]];
    wire [4:0] head_age   = line_index - head_index;

    // An error 21 to 31 samples old is dropped. Ages wrap at 32, so one older than that
    // would be applied to the wrong sample; the bit synchronizer returns every error
    // within 19 samples.
    wire queue_pop = read_valid2 & (queue_write != queue_read) & (head_age >= TRAIN_DELAY);
    assign train_match = queue_pop & (head_age == TRAIN_DELAY);

    always @(posedge queue_clk or negedge rst_n) begin : queue_store
        integer k;
        if (!rst_n) begin
            for (k = 0; k < 8; k = k + 1) begin
                queue_index[k] <= 5'd0;
                queue_error[k] <= 6'd0;
            end
        end else begin
            queue_index[queue_write[2:0]] <= train_index;
            queue_error[queue_write[2:0]] <= train_error;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 4'd0;
            queue_read  <= 4'd0;
        end else begin
            queue_write <= queue_write + {3'd0, train_valid};
            queue_read  <= queue_read + {3'd0, queue_pop};
        end
    end

    reg signed [5:0] gradient_error;

    always @(posedge fire_clk or negedge rst_n) begin
        if (!rst_n) begin
            gradient_error <= 6'sd0;
        end else begin
            gradient_error <= head_error;
        end
    end

    // ------------------------------------------------------------------
    // TAPS, PRODUCTS AND GRADIENTS
    // ------------------------------------------------------------------

    wire [32*EQ_TAPS-1:0] product_flat;
    wire [16*EQ_TAPS-1:0] tap_flat;
    wire [26*EQ_TAPS-1:0] gradient_flat;
    wire signed [15:0]    tap_update;

    genvar t;
    generate
        for (t = 0; t < EQ_TAPS; t = t + 1) begin : g_tap
            reg  signed [15:0] tap;
            reg  signed [31:0] product;
            reg  signed [17:0] gradient_product;
            reg  signed [25:0] gradient;

            wire signed [15:0] tap_identity = (t == EQ_CENTRE) ? UNITY : 16'sd0;
            wire signed [15:0] tap_sample   = line_sample[t*EQ_SPACING];
            wire signed [11:0] train_sample;
            wire               update_this  = update_active & (update_tap == t);

            // Bypass picks the identity's product after the multiplier, so the select and
            // its fanout stay off the multiply path.
            wire signed [31:0] tap_product      = tap * tap_sample;
            wire signed [31:0] identity_product = (t == EQ_CENTRE) ? {{2{tap_sample[15]}}, tap_sample, 14'd0} : 32'sd0;

            if (TRAIN_DELAY + t * EQ_SPACING > SPAN) begin : g_train_coarse
                assign train_sample = line_coarse[TRAIN_DELAY + t*EQ_SPACING];
            end else begin : g_train_full
                assign train_sample = line_sample[TRAIN_DELAY + t*EQ_SPACING][15:4];
            end

            wire tap_clk;
            wire accumulate_clk;

            tmrx_clock_gate u_gate_tap (
                .clk     (clk),
                .enable  (update_this & adapt & ~bypass),
                .scan_en (scan_en),
                .gclk    (tap_clk)
            );

            tmrx_clock_gate u_gate_accumulate (
                .clk     (clk),
                .enable  (gradient_valid | update_this),
                .scan_en (scan_en),
                .gclk    (accumulate_clk)
            );

            always @(posedge product_clk or negedge rst_n) begin
                if (!rst_n) begin
                    product <= 32'sd0;
                end else begin
                    product <= bypass ? identity_product : tap_product;
                end
            end

            always @(posedge gradient_clk or negedge rst_n) begin
                if (!rst_n) begin
                    gradient_product <= 18'sd0;
                end else begin
                    gradient_product <= gradient_error * train_sample;
                end
            end

            // The next block's sum opens with 16 times the tap's distance from the identity,
            // taken before this update: the leak. An error applied during the update adds to it.
            wire signed [16:0] tap_distance  = tap - tap_identity;
            wire signed [25:0] gradient_leak = {{5{tap_distance[16]}}, tap_distance, 4'd0};
            wire signed [25:0] gradient_base = update_this ? gradient_leak : gradient;
            wire signed [17:0] gradient_step = gradient_valid ? gradient_product : 18'sd0;

            always @(posedge accumulate_clk or negedge rst_n) begin
                if (!rst_n) begin
                    gradient <= 26'sd0;
                end else begin
                    gradient <= gradient_base + gradient_step;
                end
            end

            always @(posedge tap_clk or negedge rst_n) begin
                if (!rst_n) begin
                    tap <= tap_identity;
                end else begin
                    tap <= tap_update;
                end
            end

            assign product_flat[32*t +: 32]  = product;
            assign tap_flat[16*t +: 16]      = tap;
            assign gradient_flat[26*t +: 26] = gradient;
        end
    endgenerate

    // ------------------------------------------------------------------
    // FILTER OUTPUT
    // ------------------------------------------------------------------

    // sum of products, rounded at bit 13, then the Q2.14 result saturated to 16 bits
    reg signed [35:0] filter_sum;

    always @(*) begin : filter_add
        integer k;
        filter_sum = 36'sd8192;
        for (k = 0; k < EQ_TAPS; k = k + 1) begin
            filter_sum = filter_sum + $signed(product_flat[32*k +: 32]);
        end
    end

    wire filter_high = ~filter_sum[35] & (|filter_sum[34:29]);
    wire filter_low  = filter_sum[35] & ~(&filter_sum[34:29]);

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            eq_data <= 16'd0;
        end else begin
            eq_data <= filter_high ? 16'h7FFF : (filter_low ? 16'h8000 : filter_sum[29:14]);
        end
    end

    // ------------------------------------------------------------------
    // TAP UPDATE
    // ------------------------------------------------------------------

    // a select bounded by EQ_TAPS, so no index runs past the last tap
    reg  signed [15:0] tap_selected;
    reg  signed [25:0] gradient_selected;
    integer            select_index;

    always @(*) begin
        tap_selected = 16'sd0;
        gradient_selected = 26'sd0;
        for (select_index = 0; select_index < EQ_TAPS; select_index = select_index + 1) begin
            if (update_tap == select_index) begin
                tap_selected = tap_flat[16*select_index +: 16];
                gradient_selected = gradient_flat[26*select_index +: 26];
            end
        end
    end

    wire signed [26:0] tap_next          = tap_selected - (gradient_selected >>> update_shift);
    wire               tap_high          = ~tap_next[26] & (|tap_next[25:15]);
    wire               tap_low           = tap_next[26] & ~(&tap_next[25:15]);

    assign tap_update = tap_high ? 16'sh7FFF : (tap_low ? 16'sh8000 : tap_next[15:0]);

endmodule
