// I/Q pairing: alignment buffers, offset search by envelope ripple, lock and restart.
module tmrx_iq_align (
    input  wire       clk,
    input  wire       rst_n,           // chip reset only, pairing runs through a datapath reset
    input  wire       scan_en,
    input  wire       i_avail,
    input  wire [9:0] i_data,
    output wire       i_pop,
    input  wire       i_restart,
    input  wire       i_hold,          // lane I read side in reset
    input  wire       q_avail,
    input  wire [9:0] q_data,
    output wire       q_pop,
    input  wire       q_restart,
    input  wire       q_hold,
    input  wire       gain_changed,    // agc_gain took a new value
    input  wire       search_restart,
    input  wire       force_enable,
    input  wire [3:0] force_offset,
    output reg        pair_valid,
    output reg  [9:0] pair_i,
    output reg  [9:0] pair_q,
    output reg        locked,
    output wire [3:0] offset
);

    localparam [3:0] COLLECT  = 4'd0;  // window open, pairs measured
    localparam [3:0] DRAIN    = 4'd1;  // last measured pair still in the pipeline
    localparam [3:0] NORMAL   = 4'd2;  // scale the sums down to 12 bits
    localparam [3:0] SQUARE   = 4'd3;
    localparam [3:0] SUBTRACT = 4'd4;
    localparam [3:0] DECIDE   = 4'd5;
    localparam [3:0] FIRST    = 4'd6;  // first cross product
    localparam [3:0] SECOND   = 4'd7;  // second cross product
    localparam [3:0] COMPARE  = 4'd8;
    localparam [3:0] OPEN     = 4'd9;  // clear the sums for the next window

    localparam [1:0] NEW_BEST   = 2'd0;  // window ripple against the best of the pass
    localparam [1:0] NEW_SECOND = 2'd1;  // against the second best
    localparam [1:0] PASS       = 2'd2;  // best by a factor of 4 below the second

    localparam [3:0] OFFSET_FIRST = 4'b1100;  // -4
    localparam [3:0] OFFSET_LAST  = 4'b0100;  // +4

    // RESTART AND FLUSH
    // While a lane is held in reset the other lane is read and discarded,
    // or its FIFO would fill. After a restart both lanes are discarded until
    // the restarted lane has shown its first sample and each lane has run
    // empty. The restarted lane comes out of reset with a backlog of a few
    // samples, and pairing from it would move the offset by that backlog.
    // From two empty FIFOs a restart moves it by one sample at most.
    reg  pending_i;           // lane restarted, no new sample yet
    reg  pending_q;
    reg  drain_i;             // lane holds a backlog to discard
    reg  drain_q;
    wire restart = i_restart | q_restart;
    wire waiting = pending_i | pending_q;
    wire flushing = waiting | drain_i | drain_q | restart | i_hold | q_hold;
    wire pop_pair = ~flushing & i_avail & q_avail;

    assign i_pop = i_avail & (flushing | q_avail);
    assign q_pop = q_avail & (flushing | i_avail);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_i <= 1'b0;
            pending_q <= 1'b0;
            drain_i <= 1'b0;
            drain_q <= 1'b0;
        end else begin
            pending_i <= i_restart | (pending_i & ~i_avail);
            pending_q <= q_restart | (pending_q & ~q_avail);
            drain_i <= restart | (drain_i & (waiting | i_avail));
            drain_q <= restart | (drain_q & (waiting | q_avail));
        end
    end

    // OFFSET IN USE
    // forced offsets from -8 to -5 act as -4, and from +5 to +7 as +4
    reg  [3:0] search_offset;
    wire       force_beyond = force_offset[3] ^ force_offset[2];
    wire [3:0] forced_offset = force_beyond ? {force_offset[3], 3'b100} : force_offset;

    assign offset = force_enable ? forced_offset : search_offset;

    // ALIGNMENT BUFFERS
    wire       pop_clk;
    reg  [9:0] i_delay1;
    reg  [9:0] i_delay2;
    reg  [9:0] i_delay3;
    reg  [9:0] i_delay4;
    reg  [9:0] q_delay1;
    reg  [9:0] q_delay2;
    reg  [9:0] q_delay3;
    reg  [9:0] q_delay4;

    tmrx_clock_gate u_pop_gate (
        .clk     (clk),
        .enable  (pop_pair),
        .scan_en (scan_en),
        .gclk    (pop_clk)
    );

    always @(posedge pop_clk or negedge rst_n) begin
        if (!rst_n) begin
            i_delay1 <= 10'd0;
            i_delay2 <= 10'd0;
            i_delay3 <= 10'd0;
            i_delay4 <= 10'd0;
            q_delay1 <= 10'd0;
            q_delay2 <= 10'd0;
            q_delay3 <= 10'd0;
            q_delay4 <= 10'd0;
        end else begin
            i_delay1 <= i_data;
            i_delay2 <= i_delay1;
            i_delay3 <= i_delay2;
            i_delay4 <= i_delay3;
            q_delay1 <= q_data;
            q_delay2 <= q_delay1;
            q_delay3 <= q_delay2;
            q_delay4 <= q_delay3;
        end
    end

    // a positive offset delays I, a negative one delays Q
    always @(posedge pop_clk) begin
        case (offset)
            4'd1:    pair_i <= i_delay1;
            4'd2:    pair_i <= i_delay2;
            4'd3:    pair_i <= i_delay3;
            4'd4:    pair_i <= i_delay4;
            default: pair_i <= i_data;
        endcase
        case (offset)
            4'b1111: pair_q <= q_delay1;
            4'b1110: pair_q <= q_delay2;
            4'b1101: pair_q <= q_delay3;
            4'b1100: pair_q <= q_delay4;
            default: pair_q <= q_data;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= pop_pair;
        end
    end

    // WINDOW OF 256 MEASURED PAIRS
    reg  [3:0] state;
    reg  [7:0] count;
    reg  [3:0] measure;       // a measured pair in each pipeline stage
    wire       collecting = (state == COLLECT);
    wire       measure_pop = pop_pair & collecting;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 8'd0;
            measure <= 4'd0;
        end else begin
            if (state == OPEN) begin
                count <= 8'd0;
            end else if (measure_pop) begin
                count <= count + 8'd1;
            end
            measure <= {measure[2:0], measure_pop};
        end
    end

    // POWER AND ITS SQUARE
    // P is taken as (I^2 >> 6) + (Q^2 >> 6), so it fits 14 bits
    wire        [2:0]  measure_clk;
    wire signed [9:0]  i_signed = pair_i;
    wire signed [9:0]  q_signed = pair_q;
    wire signed [19:0] i_product = i_signed * i_signed;
    wire signed [19:0] q_product = q_signed * q_signed;
    reg         [12:0] square_i;
    reg         [12:0] square_q;
    reg         [13:0] power;
    wire        [26:0] power_product = power * power;
    reg         [25:0] power_square;  // bit 1 of a square is always 0 and is not stored

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_measure_gate
            tmrx_clock_gate u_gate (
                .clk     (clk),
                .enable  (measure[k]),
                .scan_en (scan_en),
                .gclk    (measure_clk[k])
            );
        end
    endgenerate

    always @(posedge measure_clk[0]) begin
        square_i <= i_product[18:6];
        square_q <= q_product[18:6];
    end

    always @(posedge measure_clk[1]) begin
        power <= square_i + square_q;
    end

    always @(posedge measure_clk[2]) begin
        power_square <= {power_product[26:2], power_product[0]};
    end

    // SUMS OF P AND P^2
    // Both sums hold after the window and are scaled in place, by 2 and by
    // 4 a cycle, until the sum of P is below 2^12.
    wire [1:0]  sum_clk;
    reg  [21:0] sum_power;
    reg  [34:0] sum_square;
    wire        scaling = (state == NORMAL) & (sum_power[21:12] != 10'd0);
    wire        clearing = (state == OPEN);

    tmrx_clock_gate u_sum_power_gate (
        .clk     (clk),
        .enable  (measure[2] | scaling | clearing),
        .scan_en (scan_en),
        .gclk    (sum_clk[0])
    );

    tmrx_clock_gate u_sum_square_gate (
        .clk     (clk),
        .enable  (measure[3] | scaling | clearing),
        .scan_en (scan_en),
        .gclk    (sum_clk[1])
    );

    always @(posedge sum_clk[0]) begin
        if (clearing) begin
            sum_power <= 22'd0;
        end else if (scaling) begin
            sum_power <= {1'b0, sum_power[21:1]};
        end else begin
            sum_power <= sum_power + power;
        end
    end

    always @(posedge sum_clk[1]) begin
        if (clearing) begin
            sum_square <= 35'd0;
        end else if (scaling) begin
            sum_square <= {2'b00, sum_square[34:2]};
        end else begin
            sum_square <= sum_square + {power_square[25:1], 1'b0, power_square[0]};
        end
    end

    // RIPPLE MANTISSAS
    // Ripple R = (256 S2 - S1^2) / S1^2, kept as v / d with 12 bits each.
    // After scaling S2 <= S1^2 < 2^24, so S2 fits its low 24 bits. v
    // saturates near R = 1, which leaves every lock decision unchanged.
    reg  [1:0]  operation;
    reg  [11:0] ripple_v;     // newest window
    reg  [11:0] ripple_d;
    reg  [11:0] best_v;
    reg  [11:0] best_d;
    reg  [3:0]  best_offset;
    reg  [11:0] second_v;
    reg  [11:0] second_d;
    reg  [23:0] product;
    reg  [23:0] held;
    reg  [11:0] factor_a;
    reg  [11:0] factor_b;
    wire [32:0] difference = {1'b0, sum_square[23:0], 8'd0} - {9'd0, product};

    always @(*) begin
        case (state)
            FIRST: begin
                factor_a = (operation == PASS) ? best_v : ripple_v;
                factor_b = (operation == NEW_BEST) ? best_d : second_d;
            end
            SECOND: begin
                factor_a = (operation == NEW_BEST) ? best_v : second_v;
                factor_b = (operation == PASS) ? best_d : ripple_d;
            end
            default: begin
                factor_a = sum_power[11:0];
                factor_b = sum_power[11:0];
            end
        endcase
    end

    always @(posedge clk) begin
        if ((state == SQUARE) | (state == FIRST) | (state == SECOND)) begin
            product <= factor_a * factor_b;
        end
        if (state == SECOND) begin
            held <= product;
        end
        if (state == SUBTRACT) begin
            ripple_d <= product[23:12];
            if (difference[32]) begin
                ripple_v <= 12'd0;
            end else if (difference[31:24] != 8'd0) begin
                ripple_v <= 12'hFFF;
            end else begin
                ripple_v <= difference[23:12];
            end
        end
    end

    // DECISIONS
    // An empty entry is v = 4095, d = 0: no window compares below it and
    // it never passes the 1/16 test. Ties do not lock, which keeps an
    // unmodulated carrier (zero ripple at every offset) unlocked.
    wire        left_shifted = (operation == PASS);
    wire [25:0] left = left_shifted ? {held, 2'b00} : {2'b00, held};
    wire        lower = left < {2'b00, product};
    wire        window_good = {ripple_v, 4'd0} < {4'd0, ripple_d};
    wire        best_good = {best_v, 4'd0} < {4'd0, best_d};
    wire        qualified = lower & best_good;
    reg         previous_qualified;
    reg  [3:0]  previous_offset;
    reg  [1:0]  bad_windows;
    reg         restart_request;
    reg         gain_stepped;  // agc_gain changed since the last decision
    wire        new_pass;

    assign new_pass = ((state == DECIDE) & (restart_request | (locked & ~gain_stepped & ~window_good & (bad_windows == 2'd3))))
                    | ((state == COMPARE) & (operation == PASS) & ~(qualified & previous_qualified & (previous_offset == best_offset)));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= OPEN;
            operation <= NEW_BEST;
            search_offset <= OFFSET_FIRST;
            locked <= 1'b0;
            best_v <= 12'hFFF;
            best_d <= 12'd0;
            best_offset <= OFFSET_FIRST;
            second_v <= 12'hFFF;
            second_d <= 12'd0;
            previous_qualified <= 1'b0;
            previous_offset <= OFFSET_FIRST;
            bad_windows <= 2'd0;
            restart_request <= 1'b0;
            gain_stepped <= 1'b0;
        end else begin
            restart_request <= search_restart | restart | force_enable | (restart_request & (state != DECIDE));
            gain_stepped <= gain_changed | (gain_stepped & (state != DECIDE));

            case (state)
                COLLECT: begin
                    if (measure_pop & (count == 8'd255)) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (measure == 4'd0) begin
                        state <= NORMAL;
                    end
                end
                NORMAL: begin
                    if (!scaling) begin
                        state <= SQUARE;
                    end
                end
                SQUARE: begin
                    state <= SUBTRACT;
                end
                SUBTRACT: begin
                    state <= DECIDE;
                end
                // a window with a gain step is measured again at the same offset
                DECIDE: begin
                    operation <= NEW_BEST;
                    if (restart_request | locked | gain_stepped) begin
                        state <= OPEN;
                    end else begin
                        state <= FIRST;
                    end
                end
                FIRST: begin
                    state <= SECOND;
                end
                SECOND: begin
                    state <= COMPARE;
                end
                COMPARE: begin
                    if ((operation == NEW_BEST) & ~lower) begin
                        operation <= NEW_SECOND;
                        state <= FIRST;
                    end else if ((operation != PASS) & (search_offset == OFFSET_LAST)) begin
                        operation <= PASS;
                        state <= FIRST;
                    end else begin
                        state <= OPEN;
                    end
                end
                default: begin
                    state <= COLLECT;
                end
            endcase

            // ranking within a pass
            if ((state == COMPARE) & (operation != PASS) & lower) begin
                if (operation == NEW_BEST) begin
                    best_v <= ripple_v;
                    best_d <= ripple_d;
                    best_offset <= search_offset;
                    second_v <= best_v;
                    second_d <= best_d;
                end else begin
                    second_v <= ripple_v;
                    second_d <= ripple_d;
                end
            end

            // next offset to measure
            if ((state == COMPARE) & (operation != PASS) & (search_offset != OFFSET_LAST) & ((operation == NEW_SECOND) | lower)) begin
                search_offset <= search_offset + 4'd1;
            end

            // lock after two qualified passes on one offset
            if ((state == COMPARE) & (operation == PASS)) begin
                previous_qualified <= qualified;
                previous_offset <= best_offset;
                if (qualified & previous_qualified & (previous_offset == best_offset)) begin
                    locked <= 1'b1;
                    search_offset <= best_offset;
                    bad_windows <= 2'd0;
                end
            end

            // tracking while locked
            if ((state == DECIDE) & locked & ~restart_request & ~gain_stepped) begin
                if (window_good) begin
                    bad_windows <= 2'd0;
                end else begin
                    bad_windows <= bad_windows + 2'd1;
                end
            end

            if (new_pass) begin
                search_offset <= OFFSET_FIRST;
                best_v <= 12'hFFF;
                best_d <= 12'd0;
                second_v <= 12'hFFF;
                second_d <= 12'd0;
            end

            if (new_pass & (state == DECIDE)) begin
                locked <= 1'b0;
                previous_qualified <= 1'b0;
            end

            // a restart unlocks at once, the search restarts at the window end
            if (search_restart | restart | force_enable) begin
                locked <= 1'b0;
            end
        end
    end

endmodule
