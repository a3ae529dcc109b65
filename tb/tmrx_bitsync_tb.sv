`timescale 1ns/1ps

module tmrx_bitsync_tb;

    localparam real CORE_PERIOD_NS = 8.695;
    localparam int  START_RESET_CYCLES = 4;
    localparam int  DRAIN_CYCLES = 32;
    localparam int  LOOP_REGISTERS = 7;       // interp to mu, both included
    localparam int  TRIALS = 16;
    localparam int  TRIAL_START = 2000;       // cycles, after the loop has locked
    localparam int  TRIAL_SPACING = 400;
    localparam int  TRIAL_WINDOW = 64;        // cycles a trial waits for mu to move

    // DUT
    logic          clk = 1'b0;
    logic          rst_n = 1'b1;
    logic          eq_valid = 1'b0;
    logic [15:0]   eq_data = '0;
    logic [3:0]    kp_shift = 4'd5;
    logic [3:0]    ki_shift = 4'd10;
    logic [127:0]  levels = '0;
    wire           sym_valid;
    wire  [15:0]   sym_data;
    wire           train_valid;
    wire  [4:0]    train_index;
    wire  [5:0]    train_error;

    tmrx_bitsync dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .eq_valid    (eq_valid),
        .eq_data     (eq_data),
        .kp_shift    (kp_shift),
        .ki_shift    (ki_shift),
        .levels      (levels),
        .sym_valid   (sym_valid),
        .sym_data    (sym_data),
        .train_valid (train_valid),
        .train_index (train_index),
        .train_error (train_error)
    );

    always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

    // VECTORS
    string folder;
    int    input_file;
    int    output_file;
    int    loop_on;
    int    errors = 0;
    int    cycle = 0;
    bit    running = 1'b0;
    bit    finished = 1'b0;
    int    drain_left = DRAIN_CYCLES;
    int    samples = 0;
    int    resets = 0;
    int    start_left = START_RESET_CYCLES;

    // the line in hand: a sample after gap idle cycles, or a reset after idle cycles
    bit    line_valid = 1'b0;
    bit    line_reset = 1'b0;
    int    line_wait;
    int    line_value;
    int    reset_left = 0;

    task automatic fail(string message);
        errors = errors + 1;
        if (errors <= 10) $display("BITSYNC FAIL cycle %0d: %s", cycle, message);
    endtask

    task automatic read_line();
        string kind;
        int    first;
        int    second;
        int    count;
        line_valid = 1'b0;
        count = $fscanf(input_file, "%s", kind);
        if (count != 1) return;
        if (kind == "R") begin
            count = $fscanf(input_file, "%d %d\n", first, second);
            if (count != 2) $fatal(1, "BITSYNC FAIL unreadable reset line after sample %0d", samples);
            line_reset = 1'b1;
            line_wait = first;
            line_value = second;
        end else begin
            count = $sscanf(kind, "%d", first);
            if (count != 1 || $fscanf(input_file, "%d\n", second) != 1) begin
                $fatal(1, "BITSYNC FAIL unreadable sample line after sample %0d", samples);
            end
            line_reset = 1'b0;
            line_wait = first;
            line_value = second;
        end
        line_valid = 1'b1;
    endtask

    initial begin
        int config_file;
        int count;
        int kp;
        int ki;
        int level;
        if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "BITSYNC FAIL no +vectors=FOLDER");
        config_file = $fopen({folder, "/config.txt"}, "r");
        if (config_file == 0) $fatal(1, "BITSYNC FAIL no %s/config.txt", folder);
        count = $fscanf(config_file, "%d %d", kp, ki);
        for (int k = 0; k < 8; k++) begin
            count += $fscanf(config_file, "%d", level);
            levels[16 * k +: 16] = 16'(level);
        end
        count += $fscanf(config_file, "%d", loop_on);
        if (count != 11) $fatal(1, "BITSYNC FAIL config.txt unreadable");
        $fclose(config_file);
        kp_shift = 4'(kp);
        ki_shift = 4'(ki);
        input_file = $fopen({folder, "/input.txt"}, "r");
        if (input_file == 0) $fatal(1, "BITSYNC FAIL no %s/input.txt", folder);
        output_file = $fopen({folder, "/outputs.txt"}, "w");
        read_line();

        // a falling edge first, so that the asynchronous resets act behind the clock gates too
        #1 rst_n = 1'b0;
    end

    always @(posedge clk) begin
        if (running) cycle <= cycle + 1;
    end

    // STIMULUS AND LOG
    // Cycle k runs from one rising edge to the next. At its falling edge the
    // outputs that the edge before loaded are logged, then the inputs of
    // cycle k are driven.
    always @(negedge clk) begin
        if (!running && start_left > 0) begin
            start_left = start_left - 1;
            if (start_left == 0) begin
                rst_n = 1'b1;
                running = 1'b1;
            end
        end
        if (running && !finished) begin
            if ($isunknown({sym_valid, train_valid})) fail("output valid unknown after reset");
            if (sym_valid) $fdisplay(output_file, "S %0d %0d", cycle, $signed(sym_data));
            if (train_valid) $fdisplay(output_file, "T %0d %0d %0d", cycle, train_index, train_error);
            if (dut.terms_valid) $fdisplay(output_file, "I %0d %0d %0d", cycle, dut.integral, dut.proportional);

            eq_valid = 1'b0;
            if (reset_left > 0) begin
                reset_left = reset_left - 1;
                if (reset_left == 0) rst_n = 1'b1;
            end
            if (reset_left == 0) begin
                if (!line_valid) begin
                    drain_left = drain_left - 1;
                end else if (line_wait > 0) begin
                    line_wait = line_wait - 1;
                end else if (line_reset) begin
                    rst_n = 1'b0;
                    reset_left = line_value;
                    resets = resets + 1;
                    read_line();
                end else begin
                    eq_valid = 1'b1;
                    eq_data = 16'(line_value);
                    samples = samples + 1;
                    read_line();
                end
            end

            if (drain_left == 0) begin
                finished = 1'b1;
                $fclose(output_file);
                loop_report();
                $display("BITSYNC %s: %0d samples, %0d resets, %0d cycles, %0d errors", errors == 0 ? "DONE" : "FAIL",
                         samples, resets, cycle, errors);
                if (errors != 0) $fatal(1, "BITSYNC FAIL %0d errors", errors);
                $finish;
            end
        end
    end

    // LOOP REGISTER COUNT
    // Each trial runs a copy of the unit on the same samples and moves its
    // interpolant at one symbol centre. The first cycle in which the copy's
    // mu differs, counted from the cycle of the moved interpolant, gives the
    // registers from interp to mu. mu shows the NCO phase only below one half,
    // so a trial moves a centre only where five samples at the present step
    // leave the phase a quarter away from either end of that half, and only
    // where the proportional term and the step are well inside their limits,
    // which would absorb the change. A trial can still see the change later
    // than it arrives, never earlier, so the least count of the trials is the
    // loop's, and a trial that sees no change fails.
    int  trial_interp [TRIALS];
    int  trial_mu [TRIALS];

    for (genvar k = 0; k < TRIALS; k++) begin : trial
        wire               shadow_sym_valid;
        wire        [15:0] shadow_sym_data;
        wire               shadow_train_valid;
        wire         [4:0] shadow_train_index;
        wire         [5:0] shadow_train_error;
        logic signed [15:0] moved;
        logic        [23:0] ahead;
        bit                 held = 1'b0;

        tmrx_bitsync shadow (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (1'b0),
            .eq_valid    (eq_valid),
            .eq_data     (eq_data),
            .kp_shift    (kp_shift),
            .ki_shift    (ki_shift),
            .levels      (levels),
            .sym_valid   (shadow_sym_valid),
            .sym_data    (shadow_sym_data),
            .train_valid (shadow_train_valid),
            .train_index (shadow_train_index),
            .train_error (shadow_train_error)
        );

        initial begin
            trial_interp[k] = -1;
            trial_mu[k] = -1;
        end

        always @(negedge clk) begin
            if (loop_on != 0 && running && !finished && rst_n) begin
                if (held) begin
                    release shadow.interp;
                    held = 1'b0;
                end
                if (trial_interp[k] >= 0 && cycle <= trial_interp[k] + TRIAL_WINDOW) begin
                    if (trial_mu[k] < 0 && shadow.mu !== dut.mu) trial_mu[k] = cycle;
                end
                ahead = 24'(dut.nco_phase - 24'd5 * dut.nco_step);
                if (trial_interp[k] < 0 && cycle >= TRIAL_START + k * TRIAL_SPACING && dut.interp_valid
                    && dut.interp_centre && (dut.midpoint_last > 12'sd63 || dut.midpoint_last < -12'sd63)
                    && ahead >= 24'h400000 && ahead < 24'h400000 + 24'h400000
                    && dut.proportional < 23'sh100000 && dut.proportional > -23'sh100000
                    && dut.nco_step > 24'h700000 && dut.nco_step < 24'h900000) begin
                    moved = dut.interp > 16'sd0 ? dut.interp - 16'sd8192 : dut.interp + 16'sd8192;
                    force shadow.interp = moved;
                    held = 1'b1;
                    trial_interp[k] = cycle;
                end
            end
        end
    end

    task automatic loop_report();
        int least;
        string counts;
        if (loop_on == 0) return;
        least = 0;
        counts = "";
        for (int k = 0; k < TRIALS; k++) begin
            if (trial_interp[k] < 0) begin
                fail($sformatf("loop trial %0d found no symbol centre to move", k));
                continue;
            end
            if (trial_mu[k] >= 0) begin
                counts = {counts, $sformatf(" %0d", trial_mu[k] - trial_interp[k] + 1)};
                if (least == 0 || trial_mu[k] - trial_interp[k] + 1 < least) least = trial_mu[k] - trial_interp[k] + 1;
            end else begin
                counts = {counts, " none"};
                fail($sformatf("loop trial %0d: mu did not change within %0d cycles of the moved centre", k,
                               TRIAL_WINDOW));
            end
        end
        $display("BITSYNC LOOP registers from interp to mu: %0d (trials:%s)", least, counts);
        if (least == 0) fail("no loop trial moved mu");
        else if (least > LOOP_REGISTERS) fail($sformatf("%0d registers from interp to mu, over %0d", least, LOOP_REGISTERS));
    endtask

endmodule
