// I/Q pairing: alignment buffers, offset search by envelope ripple over growing windows, skew-following lock check and restart.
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
    localparam [1:0] PASS       = 2'd2;  // best against the second with the level's margin

    localparam [3:0] OFFSET_FIRST = 4'b1100;  // -4, first offset of a search
    localparam [3:0] OFFSET_LAST  = 4'b0100;  // +4
    localparam [3:0] REACH_FIRST  = 4'b1011;  // -5, furthest offset of a lock check
    localparam [3:0] REACH_LAST   = 4'b0101;  // +5

    localparam [6:0] SETTLE_PAIRS = 7'd64;    // gain-to-sample latency allowed outside the chip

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
    reg  [3:0] search_offset;     // measured offset, also issued while searching
    reg  [3:0] locked_offset;     // issued offset while locked
    wire       force_beyond = force_offset[3] ^ force_offset[2];
    wire [3:0] forced_offset = force_beyond ? {force_offset[3], 3'b100} : force_offset;

    assign offset = force_enable ? forced_offset : (locked ? locked_offset : search_offset);

    // ALIGNMENT BUFFERS
    wire       pop_clk;
    reg  [9:0] i_delay1;
    reg  [9:0] i_delay2;
    reg  [9:0] i_delay3;
    reg  [9:0] i_delay4;
    reg  [9:0] i_delay5;
    reg  [9:0] i_delay6;      // older sample of the sum of two at +5
    reg  [9:0] q_delay1;
    reg  [9:0] q_delay2;
    reg  [9:0] q_delay3;
    reg  [9:0] q_delay4;
    reg  [9:0] q_delay5;
    reg  [9:0] q_delay6;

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
            i_delay5 <= 10'd0;
            i_delay6 <= 10'd0;
            q_delay1 <= 10'd0;
            q_delay2 <= 10'd0;
            q_delay3 <= 10'd0;
            q_delay4 <= 10'd0;
            q_delay5 <= 10'd0;
            q_delay6 <= 10'd0;
        end else begin
            i_delay1 <= i_data;
            i_delay2 <= i_delay1;
            i_delay3 <= i_delay2;
            i_delay4 <= i_delay3;
            i_delay5 <= i_delay4;
            i_delay6 <= i_delay5;
            q_delay1 <= q_data;
            q_delay2 <= q_delay1;
            q_delay3 <= q_delay2;
            q_delay4 <= q_delay3;
            q_delay5 <= q_delay4;
            q_delay6 <= q_delay5;
        end
    end

    // a positive offset delays I, a negative one delays Q
    // The issued pair follows the offset in use, the measured pair the
    // search offset. They differ only while the lock is checked.
    reg  [9:0] i_issued;
    reg  [9:0] q_issued;
    reg  [9:0] i_newer;       // measured pair
    reg  [9:0] i_older;       // sample before it, for the sum of two
    reg  [9:0] q_newer;
    reg  [9:0] q_older;

    always @(*) begin
        case (offset)
            4'd1:    i_issued = i_delay1;
            4'd2:    i_issued = i_delay2;
            4'd3:    i_issued = i_delay3;
            4'd4:    i_issued = i_delay4;
            4'd5:    i_issued = i_delay5;
            default: i_issued = i_data;
        endcase
        case (offset)
            4'b1111: q_issued = q_delay1;
            4'b1110: q_issued = q_delay2;
            4'b1101: q_issued = q_delay3;
            4'b1100: q_issued = q_delay4;
            4'b1011: q_issued = q_delay5;
            default: q_issued = q_data;
        endcase
        case (search_offset)
            4'd1:    {i_newer, i_older} = {i_delay1, i_delay2};
            4'd2:    {i_newer, i_older} = {i_delay2, i_delay3};
            4'd3:    {i_newer, i_older} = {i_delay3, i_delay4};
            4'd4:    {i_newer, i_older} = {i_delay4, i_delay5};
            4'd5:    {i_newer, i_older} = {i_delay5, i_delay6};
            default: {i_newer, i_older} = {i_data, i_delay1};
        endcase
        case (search_offset)
            4'b1111: {q_newer, q_older} = {q_delay1, q_delay2};
            4'b1110: {q_newer, q_older} = {q_delay2, q_delay3};
            4'b1101: {q_newer, q_older} = {q_delay3, q_delay4};
            4'b1100: {q_newer, q_older} = {q_delay4, q_delay5};
            4'b1011: {q_newer, q_older} = {q_delay5, q_delay6};
            default: {q_newer, q_older} = {q_data, q_delay1};
        endcase
    end

    always @(posedge pop_clk) begin
        pair_i <= i_issued;
        pair_q <= q_issued;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= pop_pair;
        end
    end

    // WINDOW OF 256, 1,024, 4,096 OR 16,384 MEASURED PAIRS
    reg  [3:0]  state;
    reg  [1:0]  level;
    reg  [13:0] count;
    reg  [3:0]  measure;      // a measured pair in each pipeline stage
    reg         restart_request;
    wire        collecting = (state == COLLECT);
    wire        measure_pop = pop_pair & collecting & ~restart_request;
    wire        window_last = (count[7:0] == 8'hFF)
                            & ((level == 2'd0) | ((count[9:8] == 2'b11)
                            & ((level == 2'd1) | ((count[11:10] == 2'b11)
                            & ((level == 2'd2) | (count[13:12] == 2'b11))))));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 14'd0;
            measure <= 4'd0;
        end else begin
            if (state == OPEN) begin
                count <= 14'd0;
            end else if (measure_pop) begin
                count <= count + 14'd1;
            end
            measure <= {measure[2:0], measure_pop};
        end
    end

    // POWER AND ITS SQUARE
    // I and Q are each summed over two adjacent samples at the offset in use.
    // P is taken as (I'^2 >> 8) + (Q'^2 >> 8). A lane at -512 gives I' of
    // -1,024 and 4,096 after the shift, so P needs 14 bits.
    wire               smooth_clk;
    wire        [2:0]  measure_clk;
    reg         [10:0] smooth_i;
    reg         [10:0] smooth_q;
    wire signed [10:0] i_signed = smooth_i;
    wire signed [10:0] q_signed = smooth_q;
    wire signed [21:0] i_product = i_signed * i_signed;
    wire signed [21:0] q_product = q_signed * q_signed;
    reg         [12:0] square_i;
    reg         [12:0] square_q;
    reg         [13:0] power;
    wire        [26:0] power_product = power * power;
    reg         [25:0] power_square;  // bit 1 of a square is always 0 and is not stored

    tmrx_clock_gate u_smooth_gate (
        .clk     (clk),
        .enable  (measure_pop),
        .scan_en (scan_en),
        .gclk    (smooth_clk)
    );

    always @(posedge smooth_clk) begin
        smooth_i <= {i_newer[9], i_newer} + {i_older[9], i_older};
        smooth_q <= {q_newer[9], q_newer} + {q_older[9], q_older};
    end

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
        square_i <= i_product[20:8];
        square_q <= q_product[20:8];
    end

    always @(posedge measure_clk[1]) begin
        power <= square_i + square_q;
    end

    always @(posedge measure_clk[2]) begin
        power_square <= {power_product[26:2], power_product[0]};
    end

    // SUMS OF P AND P^2
    // Both sums hold after the window and are scaled in place, S1 by 2 a
    // cycle until it is below 2^12. The window length N = 2^(8 + 2 level)
    // is folded into S2 on the way: its first 4 + level quarterings are
    // left out, and where S1 needed fewer steps S2 is quadrupled instead,
    // so N S2 keeps every bit. A quadrupling stops once S2 reaches 2^25,
    // which already saturates v.
    wire [1:0]  sum_clk;
    reg  [27:0] sum_power;
    reg  [40:0] sum_square;
    reg  [2:0]  credit;       // quarterings of S2 still to leave out
    wire        normalizing = (state == NORMAL);
    wire        scaling = normalizing & (sum_power[27:12] != 16'd0);
    wire        square_high = (sum_square[40:25] != 16'd0);
    wire        square_shift = normalizing & (scaling ? (credit == 3'd0) : (credit != 3'd0));
    wire        clearing = (state == OPEN);

    tmrx_clock_gate u_sum_power_gate (
        .clk     (clk),
        .enable  (measure[2] | scaling | clearing),
        .scan_en (scan_en),
        .gclk    (sum_clk[0])
    );

    tmrx_clock_gate u_sum_square_gate (
        .clk     (clk),
        .enable  (measure[3] | square_shift | clearing),
        .scan_en (scan_en),
        .gclk    (sum_clk[1])
    );

    always @(posedge sum_clk[0]) begin
        if (clearing) begin
            sum_power <= 28'd0;
        end else if (scaling) begin
            sum_power <= {1'b0, sum_power[27:1]};
        end else begin
            sum_power <= sum_power + {14'd0, power};
        end
    end

    always @(posedge sum_clk[1]) begin
        if (clearing) begin
            sum_square <= 41'd0;
        end else if (normalizing) begin
            if (scaling) begin
                sum_square <= {2'b00, sum_square[40:2]};
            end else if (!square_high) begin
                sum_square <= {sum_square[38:0], 2'b00};
            end
        end else begin
            sum_square <= sum_square + {14'd0, power_square[25:1], 1'b0, power_square[0]};
        end
    end

    // RIPPLE MANTISSAS
    // Ripple R = (N S2 - S1^2) / S1^2, kept as v / d with 12 bits each,
    // from the scaled sums. v saturates near R = 1, which leaves every
    // lock decision unchanged.
    reg  [1:0]  operation;
    reg  [11:0] ripple_v;     // newest window
    reg  [11:0] ripple_d;
    reg  [11:0] best_v;
    reg  [11:0] best_d;
    reg  [3:0]  best_offset;
    reg  [11:0] second_v;
    reg  [11:0] second_d;
    reg  [23:0] product;
    reg  [24:0] held;         // first product, with the margin added for a pass
    reg  [11:0] factor_a;
    reg  [11:0] factor_b;
    reg  [23:0] margin;
    wire [25:0] difference = {1'b0, sum_square[24:0]} - {2'b00, product};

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
        case (level)
            2'd0:    margin = {1'b0, product[23:1]};
            2'd1:    margin = {2'b00, product[23:2]};
            2'd2:    margin = {3'b000, product[23:3]};
            default: margin = {4'b0000, product[23:4]};
        endcase
    end

    always @(posedge clk) begin
        if ((state == SQUARE) | (state == FIRST) | (state == SECOND)) begin
            product <= factor_a * factor_b;
        end
        if (state == SECOND) begin
            held <= (operation == PASS) ? {1'b0, product} + {1'b0, margin} : {1'b0, product};
        end
        if (state == SUBTRACT) begin
            ripple_d <= product[23:12];
            if (square_high) begin
                ripple_v <= 12'hFFF;
            end else if (difference[25]) begin
                ripple_v <= 12'd0;
            end else if (difference[24]) begin
                ripple_v <= 12'hFFF;
            end else begin
                ripple_v <= difference[23:12];
            end
        end
    end

    // DECISIONS
    // An empty entry is v = 4095, d = 0: no window compares below it and it
    // never passes. A pass qualifies when the best is below the second by
    // the level's margin, the best is below 1/4 and the second is at least
    // 1/16. The last test keeps an unmodulated carrier unlocked, whose tiny
    // ripples differ by single steps of v.
    // While locked a pass covers the locked offset and its neighbours inside
    // -5 .. +5, and two qualified passes on one neighbour move the lock to
    // it. Two on the locked offset rewrite it with its own value.
    // The checking passes stay on levels 0 and 1. A qualified pass on the
    // offset locked after it, the lock itself included, returns to level 0.
    // A failed pass with its best below 1/4 sets the strike and keeps the
    // level, and raises it only if the strike was set already, so the pass
    // that straddles a skew move does not lengthen the windows alone.
    wire        lower = held < {1'b0, product};
    wire        best_good = {best_v, 2'b00} < {2'b00, best_d};
    wire        second_good = {second_v, 4'd0} >= {4'd0, second_d};
    wire        qualified = lower & best_good & second_good;
    reg         previous_qualified;
    reg  [3:0]  previous_offset;
    reg         strike;        // the last checking pass at this level did not qualify
    reg         gain_stepped;  // agc_gain changed in the window or just before it
    reg  [6:0]  settle;        // pairs left in which a gain change may still reach the samples
    wire        pass_end = (state == COMPARE) & (operation == PASS);
    wire        lock_now = qualified & previous_qualified & (previous_offset == best_offset);
    wire        new_pass = ((state == DECIDE) & restart_request) | pass_end;
    wire        pass_last = locked ? ((search_offset == locked_offset + 4'd1) | (search_offset == REACH_LAST))
                                   : (search_offset == OFFSET_LAST);
    wire [3:0]  best_first = (best_offset == REACH_FIRST) ? REACH_FIRST : best_offset - 4'd1;
    wire [3:0]  locked_first = (locked_offset == REACH_FIRST) ? REACH_FIRST : locked_offset - 4'd1;
    wire        confirmed = qualified & (lock_now | (locked & (best_offset == locked_offset)));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= OPEN;
            operation <= NEW_BEST;
            level <= 2'd0;
            credit <= 3'd0;
            search_offset <= OFFSET_FIRST;
            locked_offset <= OFFSET_FIRST;
            locked <= 1'b0;
            best_v <= 12'hFFF;
            best_d <= 12'd0;
            best_offset <= OFFSET_FIRST;
            second_v <= 12'hFFF;
            second_d <= 12'd0;
            previous_qualified <= 1'b0;
            previous_offset <= OFFSET_FIRST;
            strike <= 1'b0;
            restart_request <= 1'b0;
            gain_stepped <= 1'b0;
            settle <= 7'd0;
        end else begin
            restart_request <= search_restart | restart | force_enable | (restart_request & (state != DECIDE));
            gain_stepped <= gain_changed | (measure_pop & (count == 14'd0) & (settle != 7'd0))
                          | (gain_stepped & ~clearing);

            if (gain_changed) begin
                settle <= SETTLE_PAIRS;
            end else if (pop_pair & (settle != 7'd0)) begin
                settle <= settle - 7'd1;
            end

            if (clearing) begin
                credit <= 3'd4 + {1'b0, level};
            end else if (normalizing & (credit != 3'd0)) begin
                credit <= credit - 3'd1;
            end

            case (state)
                // A restart abandons the window. While the offset is forced
                // the unit waits here and measures nothing.
                COLLECT: begin
                    if (restart_request & ~force_enable) begin
                        state <= DRAIN;
                    end else if (measure_pop & window_last) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (measure == 4'd0) begin
                        state <= restart_request ? DECIDE : NORMAL;
                    end
                end
                NORMAL: begin
                    if (!scaling & (credit == 3'd0)) begin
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
                    if (restart_request | gain_stepped) begin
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
                    end else if ((operation != PASS) & pass_last) begin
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
            if ((state == COMPARE) & (operation != PASS) & ~pass_last & ((operation == NEW_SECOND) | lower)) begin
                search_offset <= search_offset + 4'd1;
            end

            // lock or move after two qualified passes on one offset
            if (pass_end) begin
                previous_qualified <= qualified;
                previous_offset <= best_offset;
                strike <= locked & best_good & ~qualified & ~strike;
                if (lock_now) begin
                    locked <= 1'b1;
                    locked_offset <= best_offset;
                end
                if (!best_good | confirmed) begin
                    level <= 2'd0;
                end else if (!qualified & (!locked | strike)) begin
                    level <= (locked & (level != 2'd0)) ? 2'd0 : level + 2'd1;
                end
            end

            // a checking pass starts one below the locked offset
            if (new_pass) begin
                if (pass_end & lock_now) begin
                    search_offset <= best_first;
                end else if (pass_end & locked) begin
                    search_offset <= locked_first;
                end else begin
                    search_offset <= OFFSET_FIRST;
                end
                best_v <= 12'hFFF;
                best_d <= 12'd0;
                best_offset <= OFFSET_FIRST;
                second_v <= 12'hFFF;
                second_d <= 12'd0;
            end

            if (new_pass & (state == DECIDE)) begin
                locked <= 1'b0;
                level <= 2'd0;
                previous_qualified <= 1'b0;
                strike <= 1'b0;
            end

            // a restart unlocks at once, the search restarts once the window is abandoned
            if (search_restart | restart | force_enable) begin
                locked <= 1'b0;
            end
        end
    end

endmodule
