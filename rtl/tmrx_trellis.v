// Four-state trellis detector with survivor traceback through two 256x16 banks.
module tmrx_trellis (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         sym_valid,
    input  wire [15:0]  sym_data,
    input  wire [127:0] levels,
    output reg          bits_valid,
    output reg  [15:0]  bits_word,
    input  wire         bits_ready,
    output wire         bits_frame,
    input  wire         port_reset
);

    // ------------------------------------------------------------------
    // CLOCK GATES
    // ------------------------------------------------------------------

    reg  metric_valid;
    reg  relative_valid;
    reg  floor_valid;
    reg  [1:0] symbol_slot;
    reg  store_pending;
    reg  trace_due;
    reg  trace_window;
    reg  trace_bank;
    reg  trace_read1;
    reg  trace_read2;
    reg  decoded_write;
    reg  output_read1;
    reg  output_read2;
    reg  [6:0] words_left;
    reg  [7:0] store_address;

    wire word_done    = relative_valid & (&symbol_slot);
    wire trace_start  = store_pending & trace_due & (store_address == 8'd7);
    wire trace_step   = trace_window | trace_read2;
    wire bank_swap    = store_pending & (&store_address);
    reg  [5:0] output_index;
    wire drop         = port_reset & (|output_index[3:0]);
    wire output_issue = (|words_left) & ~bits_valid & ~output_read1 & ~output_read2;
    wire output_load  = output_read2 & (|words_left) & ~bank_swap & ~drop;

    wire metric_clk;
    wire relative_clk;
    wire select_clk;
    wire floor_clk;
    wire window_clk;
    wire trace_clk;
    wire word_clk;

    tmrx_clock_gate u_gate_metric   (.clk(clk), .enable(sym_valid),      .scan_en(scan_en), .gclk(metric_clk));
    tmrx_clock_gate u_gate_relative (.clk(clk), .enable(metric_valid),   .scan_en(scan_en), .gclk(relative_clk));
    tmrx_clock_gate u_gate_select   (.clk(clk), .enable(relative_valid), .scan_en(scan_en), .gclk(select_clk));
    tmrx_clock_gate u_gate_floor    (.clk(clk), .enable(floor_valid),    .scan_en(scan_en), .gclk(floor_clk));
    tmrx_clock_gate u_gate_window   (.clk(clk), .enable(word_done),      .scan_en(scan_en), .gclk(window_clk));
    tmrx_clock_gate u_gate_trace    (.clk(clk), .enable(trace_start | trace_step), .scan_en(scan_en), .gclk(trace_clk));
    tmrx_clock_gate u_gate_word     (.clk(clk), .enable(output_load),    .scan_en(scan_en), .gclk(word_clk));

    // ------------------------------------------------------------------
    // BRANCH METRICS
    // ------------------------------------------------------------------

    // absolute difference, quartered so that 16-bit path metrics cannot overflow
    reg [13:0] metric [0:7];
    reg [16:0] magnitude [0:7];

    always @(*) begin : branch_magnitude
        integer n;
        reg signed [16:0] above;
        reg signed [16:0] below;
        for (n = 0; n < 8; n = n + 1) begin
            above        = $signed(sym_data) - $signed(levels[16*n +: 16]);
            below        = $signed(levels[16*n +: 16]) - $signed(sym_data);
            magnitude[n] = above[16] ? below : above;
        end
    end

    always @(posedge metric_clk or negedge rst_n) begin : branch_metric
        integer n;
        if (!rst_n) begin
            for (n = 0; n < 8; n = n + 1) begin
                metric[n] <= 14'd0;
            end
        end else begin
            for (n = 0; n < 8; n = n + 1) begin
                metric[n] <= magnitude[n][15:2];
            end
        end
    end

    // ------------------------------------------------------------------
    // ADD AND NORMALISE, COMPARE AND SELECT
    // ------------------------------------------------------------------

    // Symbols arrive at least 3 cycles apart, so path_floor is taken from
    // the new path metrics before the next symbol adds its branches.
    reg [15:0] path_metric [0:3];
    reg [15:0] path_floor;
    reg [15:0] path_relative [0:7];
    reg [3:0]  decision_next;

    wire        low_pair_upper  = path_metric[1] < path_metric[0];
    wire        high_pair_upper = path_metric[3] < path_metric[2];
    wire [15:0] low_pair_min    = low_pair_upper ? path_metric[1] : path_metric[0];
    wire [15:0] high_pair_min   = high_pair_upper ? path_metric[3] : path_metric[2];
    wire        best_high       = high_pair_min < low_pair_min;
    wire [15:0] best_metric     = best_high ? high_pair_min : low_pair_min;
    wire [1:0]  best_state      = best_high ? {1'b1, high_pair_upper} : {1'b0, low_pair_upper};

    always @(posedge floor_clk or negedge rst_n) begin
        if (!rst_n) begin
            path_floor <= 16'd0;
        end else begin
            path_floor <= best_metric;
        end
    end

    always @(posedge relative_clk or negedge rst_n) begin : add_normalise
        integer n;
        if (!rst_n) begin
            for (n = 0; n < 8; n = n + 1) begin
                path_relative[n] <= 16'd0;
            end
        end else begin
            for (n = 0; n < 8; n = n + 1) begin
                path_relative[n] <= path_metric[n >> 1] + metric[n] - path_floor;
            end
        end
    end

    always @(*) begin : next_decision
        integer s;
        for (s = 0; s < 4; s = s + 1) begin
            decision_next[s] = path_relative[s + 4] < path_relative[s];
        end
    end

    // state s = 2 b[k] + b[k+1] is reached from 2 b[k-1] + b[k], branches s and s + 4
    always @(posedge select_clk or negedge rst_n) begin : compare_select
        integer s;
        if (!rst_n) begin
            for (s = 0; s < 4; s = s + 1) begin
                path_metric[s] <= 16'd0;
            end
        end else begin
            for (s = 0; s < 4; s = s + 1) begin
                path_metric[s] <= decision_next[s] ? path_relative[s + 4] : path_relative[s];
            end
        end
    end

    // ------------------------------------------------------------------
    // DECISION WORDS AND RECENT WINDOW
    // ------------------------------------------------------------------

    // window[0] is the newest word, symbol 4w+i in bits 4i+3:4i
    reg [15:0] window [0:7];
    reg [11:0] word_partial;

    always @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_slot  <= 2'd0;
            word_partial <= 12'd0;
        end else begin
            symbol_slot  <= symbol_slot + 2'd1;
            word_partial <= {decision_next, word_partial[11:4]};
        end
    end

    always @(posedge window_clk or negedge rst_n) begin : window_shift
        integer w;
        if (!rst_n) begin
            for (w = 0; w < 8; w = w + 1) begin
                window[w] <= 16'd0;
            end
        end else begin
            window[0] <= {decision_next, word_partial};
            for (w = 1; w < 8; w = w + 1) begin
                window[w] <= window[w-1];
            end
        end
    end

    // ------------------------------------------------------------------
    // BANK CONTROL
    // ------------------------------------------------------------------

    reg        active_bank;
    reg  [2:0] window_step;
    reg  [7:0] trace_address;
    reg  [7:0] trace_address1;
    reg  [7:0] trace_address2;
    reg  [5:0] decoded_word;

    wire trace_issue = trace_bank & ~decoded_write;
    wire take        = bits_valid & bits_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_valid     <= 1'b0;
            relative_valid   <= 1'b0;
            floor_valid      <= 1'b0;
            store_pending    <= 1'b0;
            store_address    <= 8'd0;
            active_bank      <= 1'b0;
            trace_due        <= 1'b0;
            trace_window     <= 1'b0;
            window_step      <= 3'd0;
            trace_bank       <= 1'b0;
            trace_address    <= 8'd0;
            trace_read1      <= 1'b0;
            trace_read2      <= 1'b0;
            trace_address1   <= 8'd0;
            trace_address2   <= 8'd0;
            decoded_write    <= 1'b0;
            decoded_word     <= 6'd0;
        end else begin
            metric_valid     <= sym_valid;
            relative_valid   <= metric_valid;
            floor_valid      <= relative_valid;
            store_pending    <= word_done;

            if (store_pending) begin
                store_address <= store_address + 8'd1;
            end
            if (bank_swap) begin
                active_bank <= ~active_bank;
            end
            trace_due <= bank_swap | (trace_due & ~trace_start);

            // newest 32 symbols from the window, 4 a cycle
            if (trace_start) begin
                trace_window <= 1'b1;
            end else if (&window_step) begin
                trace_window <= 1'b0;
            end
            if (trace_window) begin
                window_step <= window_step + 3'd1;
            end

            // then the full bank from its last word down
            if (trace_window & (&window_step)) begin
                trace_bank    <= 1'b1;
                trace_address <= 8'd255;
            end else if (trace_issue) begin
                trace_bank    <= |trace_address;
                trace_address <= trace_address - 8'd1;
            end

            trace_read1    <= trace_issue;
            trace_read2    <= trace_read1;
            trace_address1 <= trace_address;
            trace_address2 <= trace_address1;

            // each 16 decoded bits go back into the word read last
            decoded_write <= trace_read2 & (trace_address2[1:0] == 2'd0);
            decoded_word  <= trace_address2[7:2];
        end
    end

    // ------------------------------------------------------------------
    // TRACEBACK
    // ------------------------------------------------------------------

    reg  [1:0]  trace_state;
    reg  [15:0] decoded_bits;
    wire [15:0] traced_data;
    wire [15:0] trace_word = trace_window ? window[window_step] : traced_data;

    reg  [1:0] step_state [0:4];
    reg  [3:0] step_bit;

    always @(*) begin : trace_four
        integer i;
        step_state[4] = trace_state;
        for (i = 3; i >= 0; i = i - 1) begin
            step_bit[i]   = step_state[i+1][1];
            step_state[i] = {trace_word[4*i + step_state[i+1]], step_state[i+1][1]};
        end
    end

    always @(posedge trace_clk or negedge rst_n) begin
        if (!rst_n) begin
            trace_state  <= 2'd0;
            decoded_bits <= 16'd0;
        end else if (trace_start) begin
            trace_state <= best_state;
        end else begin
            trace_state <= step_state[0];
            if (trace_read2) begin
                decoded_bits <= {step_bit[0], step_bit[1], step_bit[2], step_bit[3], decoded_bits[15:4]};
            end
        end
    end

    // ------------------------------------------------------------------
    // OUTPUT
    // ------------------------------------------------------------------

    // An output port reset that cuts a bit frame drops the rest of that
    // frame's 16 words, and any word fetched for it, so that the next frame
    // starts on a frame boundary of the bank. The framer has already counted
    // the cut frame, so the loss shows as a gap in the sequence numbers.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            words_left   <= 7'd0;
            output_index <= 6'd0;
            output_read1 <= 1'b0;
            output_read2 <= 1'b0;
            bits_valid   <= 1'b0;
        end else begin
            if (bank_swap) begin
                words_left <= 7'd0;
            end else if (decoded_write & (decoded_word == 6'd0)) begin
                words_left <= 7'd64;
            end else if (drop) begin
                words_left <= {words_left[6:4], 4'd0};
            end else if (take) begin
                words_left <= words_left - 7'd1;
            end
            if (decoded_write & (decoded_word == 6'd0)) begin
                output_index <= 6'd0;
            end else if (drop) begin
                output_index <= {output_index[5:4] + 2'd1, 4'd0};
            end else if (take) begin
                output_index <= output_index + 6'd1;
            end
            output_read1 <= output_issue & ~drop;
            output_read2 <= output_read1 & ~drop;
            bits_valid   <= (bits_valid & ~take & ~bank_swap & ~drop) | output_load;
        end
    end

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            bits_word <= 16'd0;
        end else begin
            bits_word <= traced_data;
        end
    end

    assign bits_frame = |words_left[6:4];

    // ------------------------------------------------------------------
    // SURVIVOR BANKS
    // ------------------------------------------------------------------

    wire        traced_enable  = trace_issue | decoded_write | output_issue;
    wire [7:0]  traced_address = decoded_write ? {decoded_word, 2'b00} : (trace_bank ? trace_address : {output_index, 2'b00});
    wire [15:0] bank0_data;
    wire [15:0] bank1_data;

    assign traced_data = active_bank ? bank0_data : bank1_data;

    tmrx_sram_256x16 u_surv_bank0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (active_bank ? traced_enable : store_pending),
        .write      (active_bank ? decoded_write : 1'b1),
        .address    (active_bank ? traced_address : store_address),
        .write_data (active_bank ? decoded_bits : window[0]),
        .read_data  (bank0_data)
    );

    tmrx_sram_256x16 u_surv_bank1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (active_bank ? store_pending : traced_enable),
        .write      (active_bank ? 1'b1 : decoded_write),
        .address    (active_bank ? store_address : traced_address),
        .write_data (active_bank ? window[0] : decoded_bits),
        .read_data  (bank1_data)
    );

endmodule
