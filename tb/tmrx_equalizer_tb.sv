`timescale 1ns/1ps

module tmrx_equalizer_tb #(
    parameter int TAPS    = 4,
    parameter int SPACING = 2,
    parameter int CENTRE  = 1
);

    localparam real CORE_PERIOD_NS = 8.695;
    localparam int  BLOCK = 512;
    localparam int  MAX_BLOCKS = 512;
    localparam int  MAX_EVENTS = MAX_BLOCKS * 192;
    localparam int  CORE_RATE = 115;
    localparam int  SAMPLE_RATE = 80;
    localparam int  RESET_CYCLES = 18;      // a soft reset's 16 cycles and the synchronizer's 2
    localparam int  TAP_CHECK = 600;        // cycles after a pass start, after the last tap is written
    localparam int  OUTPUT_DELAY = 5;       // first output of a pass, in cycles after its start

    // DUT
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        fir_valid = 1'b0;
    logic [15:0] fir_data = '0;
    logic        adapt = 1'b1;
    logic        bypass = 1'b0;
    logic [3:0]  step_shift = 4'd10;
    logic        train_valid = 1'b0;
    logic [4:0]  train_index = '0;
    logic [5:0]  train_error = '0;
    wire         eq_valid;
    wire  [15:0] eq_data;

    tmrx_equalizer #(
        .EQ_TAPS    (TAPS),
        .EQ_SPACING (SPACING),
        .EQ_CENTRE  (CENTRE)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .fir_valid   (fir_valid),
        .fir_data    (fir_data),
        .adapt       (adapt),
        .bypass      (bypass),
        .step_shift  (step_shift),
        .train_valid (train_valid),
        .train_index (train_index),
        .train_error (train_error),
        .eq_valid    (eq_valid),
        .eq_data     (eq_data)
    );

    always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

    // a falling edge, so that the asynchronous resets act behind the clock gates too
    initial #1 rst_n = 1'b0;

    // VECTORS
    logic [15:0] samples [0:MAX_BLOCKS*BLOCK-1];
    logic [15:0] outputs [0:MAX_BLOCKS*BLOCK-1];
    int          block_shift [MAX_BLOCKS];
    int          block_adapt [MAX_BLOCKS];
    int          block_bypass [MAX_BLOCKS];
    int          block_reset [MAX_BLOCKS];
    int          block_taps [MAX_BLOCKS][TAPS];
    int          output_first [MAX_BLOCKS + 1];
    int          event_first [MAX_BLOCKS + 1];
    int          event_offset [MAX_EVENTS];
    int          event_index [MAX_EVENTS];
    int          event_error [MAX_EVENTS];
    int          blocks;
    string       folder;

    initial begin
        int file;
        int count;
        int outputs_in_block;
        int events_in_block;
        if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "UNIT FAIL no +vectors=FOLDER");
        file = $fopen({folder, "/blocks.txt"}, "r");
        if (file == 0) $fatal(1, "UNIT FAIL no %s/blocks.txt", folder);
        blocks = 0;
        output_first[0] = 0;
        event_first[0] = 0;
        while (!$feof(file) && blocks < MAX_BLOCKS) begin
            count = $fscanf(file, "%d %d %d %d %d %d", block_shift[blocks], block_adapt[blocks],
                            block_bypass[blocks], block_reset[blocks], outputs_in_block, events_in_block);
            if (count != 6) break;
            for (int t = 0; t < TAPS; t++) begin
                count += $fscanf(file, "%d", block_taps[blocks][t]);
            end
            if (count != 6 + TAPS) break;
            output_first[blocks + 1] = output_first[blocks] + outputs_in_block;
            event_first[blocks + 1] = event_first[blocks] + events_in_block;
            blocks++;
        end
        $fclose(file);
        if (blocks == 0 || event_first[blocks] > MAX_EVENTS) $fatal(1, "UNIT FAIL blocks.txt unreadable or too long");
        $readmemh({folder, "/samples.hex"}, samples, 0, blocks * BLOCK - 1);
        $readmemh({folder, "/outputs.hex"}, outputs, 0, output_first[blocks] - 1);
        file = $fopen({folder, "/events.txt"}, "r");
        if (file == 0) $fatal(1, "UNIT FAIL no %s/events.txt", folder);
        for (int k = 0; k < event_first[blocks]; k++) begin
            count = $fscanf(file, "%d %d %d\n", event_offset[k], event_index[k], event_error[k]);
            if (count != 3) $fatal(1, "UNIT FAIL events.txt ends at line %0d", k + 1);
        end
        $fclose(file);
    end

    // STIMULUS
    // Samples arrive at 80 MS/s, 512 in every 736 cycles. A block's pass
    // starts in the cycle after its last sample; its settings apply from then
    // and its errors come at their cycles from the pass start. A reset cuts
    // the pass or follows it, and the next block is written from its first
    // sample in the first cycle after the reset.

    int cycle = 0;
    int write_block = 0;
    int write_sample = 0;
    int rate = 0;
    int pass_block = -1;
    int pass_start = 0;
    int next_event = 0;
    int reset_left = 0;
    int errors = 0;
    int taps_checked = 0;
    int outputs_checked = 0;
    int output_count = 0;
    int resets_checked = 0;
    bit released = 1'b0;
    bit done = 1'b0;

    task automatic fail(string message);
        errors++;
        if (errors <= 10) $display("UNIT FAIL cycle %0d block %0d: %s", cycle, pass_block, message);
    endtask

    always @(negedge clk) begin
        fir_valid <= 1'b0;
        train_valid <= 1'b0;

        if (cycle == RESET_CYCLES && reset_left == 0 && !rst_n) rst_n <= 1'b1;

        if (reset_left > 0) begin
            reset_left--;
            if (reset_left == 0) rst_n <= 1'b1;
        end else if (rst_n) begin
            if (pass_block >= 0 && block_reset[pass_block] >= 0 && cycle == pass_start + block_reset[pass_block]) begin
                // datapath reset: the unit drops its block, errors and taps
                rst_n <= 1'b0;
                reset_left = RESET_CYCLES;
                check_outputs_done();
                write_block = pass_block + 1;
                write_sample = 0;
                rate = 0;
                next_event = event_first[pass_block + 1];
                pass_block = -1;
            end else begin
                rate += SAMPLE_RATE;
                if (rate >= CORE_RATE && write_block < blocks) begin
                    rate -= CORE_RATE;
                    fir_valid <= 1'b1;
                    fir_data <= samples[write_block * BLOCK + write_sample];
                    write_sample++;
                    if (write_sample == BLOCK) begin
                        start_pass(write_block, cycle + 1);
                        write_block++;
                        write_sample = 0;
                    end
                end
                if (pass_block >= 0 && next_event < event_first[pass_block + 1]
                    && cycle == pass_start + event_offset[next_event]) begin
                    train_valid <= 1'b1;
                    train_index <= 5'(event_index[next_event]);
                    train_error <= 6'(event_error[next_event]);
                    next_event++;
                end
            end
        end
    end

    task automatic start_pass(int block, int start);
        if (pass_block >= 0) check_outputs_done();
        pass_block = block;
        pass_start = start;
        output_count = 0;
        next_event = event_first[block];
        step_shift <= 4'(block_shift[block]);
        adapt <= block_adapt[block][0];
        bypass <= block_bypass[block][0];
    endtask

    task automatic check_outputs_done();
        int expected;
        expected = output_first[pass_block + 1] - output_first[pass_block];
        if (output_count != expected) fail($sformatf("%0d outputs in the pass, expected %0d", output_count, expected));
    endtask

    // CHECKS
    int tap_now [TAPS];

    for (genvar g = 0; g < TAPS; g++) begin : g_tap_copy
        always_comb tap_now[g] = int'($signed(dut.g_tap[g].tap));
    end

    function automatic int tap_value(int t);
        return tap_now[t];
    endfunction

    always @(posedge clk) begin
        if (rst_n && cycle > RESET_CYCLES) begin
            if ($isunknown(eq_valid) || (eq_valid && $isunknown(eq_data))) fail("output unknown");
            if (eq_valid) begin
                if (pass_block < 0 || output_count >= output_first[pass_block + 1] - output_first[pass_block]) begin
                    fail("output outside a pass");
                end else begin
                    if (output_count == 0 && cycle != pass_start + OUTPUT_DELAY) begin
                        fail($sformatf("first output %0d cycles after the pass start", cycle - pass_start));
                    end
                    if (eq_data !== outputs[output_first[pass_block] + output_count]) begin
                        fail($sformatf("output %0d is %0d, the model gives %0d", output_count, $signed(eq_data),
                                       $signed(outputs[output_first[pass_block] + output_count])));
                    end
                    outputs_checked++;
                end
                output_count++;
            end
            if (pass_block >= 0 && cycle == pass_start + TAP_CHECK) begin
                for (int t = 0; t < TAPS; t++) begin
                    if (tap_value(t) != block_taps[pass_block][t]) begin
                        fail($sformatf("tap %0d is %0d after the update, the model gives %0d", t, tap_value(t),
                                       block_taps[pass_block][t]));
                    end
                end
                taps_checked++;
                if (pass_block == blocks - 1) done = 1'b1;
            end
        end
        // in the first cycle after a reset the taps are the identity and the sums empty
        if (rst_n && released) begin
            for (int t = 0; t < TAPS; t++) begin
                if (tap_value(t) != (t == CENTRE ? 16384 : 0)) fail($sformatf("tap %0d is %0d after a reset", t, tap_value(t)));
            end
            if (dut.gradient_flat !== '0) fail("gradient sums not cleared by the reset");
            resets_checked++;
        end
        released = !rst_n;
        if (cycle > 2 * MAX_BLOCKS * 736 + 1000) begin
            fail("timed out");
            done = 1'b1;
        end
        if (done) begin
            $display("UNIT %s: %0d blocks, %0d outputs and %0d tap sets compared, %0d resets, %0d errors",
                     errors == 0 ? "DONE" : "FAIL", blocks, outputs_checked, taps_checked, resets_checked, errors);
            if (errors != 0) $fatal(1, "UNIT FAIL %0d mismatches with the model", errors);
            $finish;
        end
        cycle <= cycle + 1;
    end

endmodule
