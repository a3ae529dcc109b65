`timescale 1ns/1ps

module tmrx_scan_tb;

    localparam int CHAINS = 2;
    localparam real PERIOD_NS = 40.0;   // shift clock, 25 MHz
    localparam int MAX_BITS = 16384;

    // PINS
    // Every clock pin takes the one shift clock, so all domains shift in phase.
    logic       clock = 1'b0;
    logic       rst_n = 1'b1;
    logic       test_mode = 1'b1;
    logic       scan_en = 1'b1;
    logic [1:0] scan_in = '0;
    wire  [5:0] agc_gain;
    wire        out_clk;
    wire  [7:0] out_data;
    wire        out_frame;
    wire  [1:0] scan_out;

    tmrx_chip dut (
        .core_clk   (clock),
        .rst_n      (rst_n),
        .adc_i_clk  (clock),
        .adc_i_data (10'd0),
        .adc_q_clk  (clock),
        .adc_q_data (10'd0),
        .host_clk   (clock),
        .host_frame (1'b0),
        .host_data  (4'd0),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .agc_gain   (agc_gain),
        .out_clk    (out_clk),
        .out_data   (out_data),
        .out_frame  (out_frame),
        .scan_out   (scan_out)
    );

    // CHAINS FROM THE CHAIN FILE
    int length [CHAINS];      // flops, which is the shift depth: lockup latches add none
    bit invert [CHAINS];      // odd count of Q_N links
    int pattern_bits;
    int cycles;
    int seed = 1;

    bit pattern [CHAINS][MAX_BITS];
    bit observed [CHAINS][2 * MAX_BITS];

    // The state is passed by value: Verilator does not write back an inout
    // argument of a call inside an expression.
    function automatic int unsigned next_random(input int unsigned state);
        int unsigned next;
        next = state ^ (state << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    // An alternating run, a run of pairs, then random bits.
    task automatic make_pattern(input int chain);
        int unsigned state;
        state = 32'h9E3779B9 ^ (seed * 2 + chain + 1);
        for (int k = 0; k < pattern_bits; k++) begin
            if (k < 64) pattern[chain][k] = k[0];
            else if (k < 128) pattern[chain][k] = k[1];
            else begin
                state = next_random(state);
                pattern[chain][k] = state[31];
            end
        end
    endtask

    function automatic int mismatches(input int chain, input int depth, input bit inverted, output int first);
        int count;
        count = 0;
        first = -1;
        for (int k = 0; k < pattern_bits; k++) begin
            if (depth + k >= cycles) return count + (pattern_bits - k);
            if (observed[chain][depth + k] != (pattern[chain][k] ^ inverted)) begin
                if (first < 0) first = k;
                count++;
            end
        end
        return count;
    endfunction

    function automatic string polarity(input bit inverted);
        return inverted ? "inverted" : "not inverted";
    endfunction

    // CLOCK
    initial begin
        forever begin
            #(PERIOD_NS / 2.0);
            clock = ~clock;
        end
    end

    // SHIFT
    // Inputs change and outputs are strobed in the low half of the cycle,
    // a quarter period before the rising edge.
    initial begin
        int failures;
        int first;
        int errors;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain])) $fatal(1, "SCAN missing +length%0d", chain);
            name = $sformatf("invert%0d=%%d", chain);
            if (!$value$plusargs(name, invert[chain])) $fatal(1, "SCAN missing +invert%0d", chain);
        end
        void'($value$plusargs("seed=%d", seed));
        pattern_bits = (length[0] > length[1] ? length[0] : length[1]) + 256;
        cycles = 2 * pattern_bits + 64;
        if (cycles > 2 * MAX_BITS) $fatal(1, "SCAN chains of %0d and %0d flops are over the bench's limit", length[0], length[1]);
        for (int chain = 0; chain < CHAINS; chain++) make_pattern(chain);

        #(PERIOD_NS / 4.0);
        for (int n = 0; n < cycles; n++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][n] = scan_out[chain];
                scan_in[chain] = n < pattern_bits ? pattern[chain][n] : 1'b0;
            end
            #(PERIOD_NS);
        end

        // CHECK
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            errors = mismatches(chain, length[chain], invert[chain], first);
            if (errors == 0) begin
                $display("SCAN chain %0d: %0d bits returned after %0d cycles, %0s, as the chain file gives",
                         chain, pattern_bits, length[chain], polarity(invert[chain]));
                continue;
            end
            failures++;
            $display("SCAN chain %0d: %0d of %0d bits wrong after %0d cycles, %0s, as the chain file gives, first at bit %0d",
                     chain, errors, pattern_bits, length[chain], polarity(invert[chain]), first);
            begin
                bit found;
                found = 1'b0;
                for (int depth = 1; depth < cycles - pattern_bits && !found; depth++) begin
                    for (int inverted = 0; inverted < 2 && !found; inverted++) begin
                        if (mismatches(chain, depth, inverted[0], first) == 0) begin
                            $display("SCAN chain %0d: the pattern returns after %0d cycles, %0s, instead",
                                     chain, depth, polarity(inverted[0]));
                            found = 1'b1;
                        end
                    end
                end
                if (!found) $display("SCAN chain %0d: the pattern returns after no depth", chain);
            end
        end
        if (failures == 0) $display("SCAN PASS");
        else $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
        $finish;
    end

endmodule
