`timescale 1ns/1ps

module tmrx_iq_align_tb;

    localparam real CORE_PERIOD_NS = 8.695;
    localparam int  MAX_SAMPLES = 1 << 19;
    localparam int  CORE_RATE = 115;
    localparam int  LANE_RATE = 80;
    localparam int  BACKLOG = 3;              // samples queued when a lane leaves reset
    localparam int  RESET_CYCLES = 4;
    localparam logic [3:0] DECIDE = 4'd5;

    // DUT
    logic       clk = 1'b0;
    logic       rst_n = 1'b1;
    logic       i_avail = 1'b0;
    logic [9:0] i_data = '0;
    logic       i_restart = 1'b0;
    logic       i_hold = 1'b1;
    logic       q_avail = 1'b0;
    logic [9:0] q_data = '0;
    logic       q_restart = 1'b0;
    logic       q_hold = 1'b1;
    logic       gain_changed = 1'b0;
    logic       search_restart = 1'b0;
    logic       force_enable = 1'b0;
    logic [3:0] force_offset = '0;
    wire        i_pop;
    wire        q_pop;
    wire        pair_valid;
    wire  [9:0] pair_i;
    wire  [9:0] pair_q;
    wire        locked;
    wire  [3:0] offset;

    tmrx_iq_align dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .i_avail        (i_avail),
        .i_data         (i_data),
        .i_pop          (i_pop),
        .i_restart      (i_restart),
        .i_hold         (i_hold),
        .q_avail        (q_avail),
        .q_data         (q_data),
        .q_pop          (q_pop),
        .q_restart      (q_restart),
        .q_hold         (q_hold),
        .gain_changed   (gain_changed),
        .search_restart (search_restart),
        .force_enable   (force_enable),
        .force_offset   (force_offset),
        .pair_valid     (pair_valid),
        .pair_i         (pair_i),
        .pair_q         (pair_q),
        .locked         (locked),
        .offset         (offset)
    );

    always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

    // a falling edge, so that the asynchronous resets act behind the clock gates too
    initial #1 rst_n = 1'b0;

    // VECTORS
    logic [19:0] lanes [0:MAX_SAMPLES-1];
    string       folder;
    int          log_file;
    int          event_file;
    int          samples;
    int          stop_cycle;
    int          locks_to_stop;
    int          after_lock;
    int          phase_i;
    int          phase_q;
    int          lane_start;
    int          lane_hold;
    int          next_cycle;
    string       next_kind;
    int          next_value;
    bit          events_left;

    // LANE AND LOG STATE
    int cycle = 0;
    int i_made = 0;
    int q_made = 0;
    int i_read = 0;
    int q_read = 0;
    int i_hold_left = 0;
    int q_hold_left = 0;
    bit i_popped;
    bit q_popped;
    int   pairs = 0;
    int   segment_i = -2;
    int   segment_q = -2;
    int   locks = 0;
    int   lock_cycle = 0;
    int   errors = 0;
    int   measured = 0;
    bit   was_locked = 1'b0;
    logic [3:0] was_offset = '0;
    bit   was_forced = 1'b0;
    logic [9:0] history_i [0:5];
    logic [9:0] history_q [0:5];
    logic [9:0] expect_i;
    logic [9:0] expect_q;
    bit   expect_valid = 1'b0;
    int   lag;

    task automatic read_event();
        int count;
        count = $fscanf(event_file, "%d %s %d\n", next_cycle, next_kind, next_value);
        events_left = (count == 3);
    endtask

    initial begin
        int setup_file;
        int count;
        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "UNIT FAIL no +vectors=FOLDER");
        end
        setup_file = $fopen({folder, "/setup.txt"}, "r");
        if (setup_file == 0) begin
            $fatal(1, "UNIT FAIL no %s/setup.txt", folder);
        end
        count = $fscanf(setup_file, "%d %d %d %d %d %d %d %d", samples, stop_cycle, locks_to_stop, after_lock,
                        phase_i, phase_q, lane_start, lane_hold);
        if (count != 8 || samples > MAX_SAMPLES) begin
            $fatal(1, "UNIT FAIL setup.txt unreadable or over %0d samples", MAX_SAMPLES);
        end
        $fclose(setup_file);
        $readmemh({folder, "/lanes.hex"}, lanes, 0, samples - 1);
        event_file = $fopen({folder, "/events.txt"}, "r");
        if (event_file == 0) begin
            $fatal(1, "UNIT FAIL no %s/events.txt", folder);
        end
        read_event();
        log_file = $fopen({folder, "/unit.log"}, "w");
        i_hold_left = RESET_CYCLES + lane_hold;
        q_hold_left = RESET_CYCLES + lane_hold;
        for (int k = 0; k < 6; k++) begin
            history_i[k] = '0;
            history_q[k] = '0;
        end
    end

    // LANES
    // Each lane makes a sample at 80 MS/s into an unbounded FIFO. In a lane
    // reset the lane shows nothing and its samples are lost, and it leaves
    // reset with a backlog of three samples and a restart pulse.

    function automatic int made(int at, int phase);
        if (at < lane_start) return 0;
        return (phase + LANE_RATE * (at - lane_start + 1)) / CORE_RATE;
    endfunction

    always @(posedge clk) begin
        i_popped <= i_pop;
        q_popped <= q_pop;
    end

    always @(negedge clk) begin
        if (cycle == RESET_CYCLES) rst_n <= 1'b1;
        i_restart <= 1'b0;
        q_restart <= 1'b0;
        gain_changed <= 1'b0;
        search_restart <= 1'b0;
        if (i_popped && rst_n) i_read = i_read + 1;
        if (q_popped && rst_n) q_read = q_read + 1;
        i_made = made(cycle - 1, phase_i);
        q_made = made(cycle - 1, phase_q);

        while (events_left && next_cycle == cycle) begin
            if (next_kind == "gain") begin
                gain_changed <= 1'b1;
            end else if (next_kind == "restart") begin
                search_restart <= 1'b1;
            end else if (next_kind == "hold_i") begin
                i_hold_left = next_value;
            end else if (next_kind == "hold_q") begin
                q_hold_left = next_value;
            end else if (next_kind == "force") begin
                force_enable <= next_value[4];
                force_offset <= next_value[3:0];
            end else begin
                $fatal(1, "UNIT FAIL unknown event %s", next_kind);
            end
            read_event();
        end

        if (i_hold_left > 0) begin
            i_hold_left = i_hold_left - 1;
            i_hold <= 1'b1;
            if (i_hold_left == 0) begin
                i_restart <= 1'b1;
                i_read = (i_made > i_read + BACKLOG) ? i_made - BACKLOG : i_read;
            end
        end else begin
            i_hold <= 1'b0;
        end
        if (q_hold_left > 0) begin
            q_hold_left = q_hold_left - 1;
            q_hold <= 1'b1;
            if (q_hold_left == 0) begin
                q_restart <= 1'b1;
                q_read = (q_made > q_read + BACKLOG) ? q_made - BACKLOG : q_read;
            end
        end else begin
            q_hold <= 1'b0;
        end

        i_avail <= (i_hold_left == 0) && (i_read < i_made);
        q_avail <= (q_hold_left == 0) && (q_read < q_made);
        i_data <= lanes[i_read][19:10];
        q_data <= lanes[q_read][9:0];
    end

    // LOG
    // W window start, D decision, P pass end, L lock, M lock moved, G gain
    // change, R restart or force, S pairs no longer consecutive in the lanes,
    // E end

    function automatic logic [3:0] clamp(logic [3:0] value);
        return (value[3] ^ value[2]) ? {value[3], 3'b100} : value;
    endfunction

    task automatic fail(string message);
        errors = errors + 1;
        if (errors <= 10) $display("UNIT FAIL cycle %0d: %s", cycle, message);
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            if ($isunknown({i_pop, q_pop, pair_valid, locked, offset})) begin
                fail("control output unknown after reset");
            end

            // the pair of the last pop, at the offset in use then
            if (pair_valid !== expect_valid) begin
                fail("pair_valid does not follow the pops");
            end else if (expect_valid && (pair_i !== expect_i || pair_q !== expect_q)) begin
                fail($sformatf("pair %h %h, expected %h %h", pair_i, pair_q, expect_i, expect_q));
            end
            if (force_enable && offset !== clamp(force_offset)) begin
                fail("forced offset not in use");
            end
            if (was_forced && locked) begin
                fail("locked while forced");
            end
            was_forced = force_enable;

            expect_valid = dut.pop_pair;
            if (dut.pop_pair) begin
                for (int k = 5; k > 0; k--) begin
                    history_i[k] = history_i[k - 1];
                    history_q[k] = history_q[k - 1];
                end
                history_i[0] = i_data;
                history_q[0] = q_data;
                lag = offset[3] ? 16 - int'(offset) : int'(offset);
                expect_i = offset[3] ? i_data : history_i[lag];
                expect_q = offset[3] ? history_q[lag] : q_data;
                if (i_read != segment_i + 1 || q_read != segment_q + 1) begin
                    $fdisplay(log_file, "S %0d %0d %0d", pairs, i_read, q_read);
                end
                segment_i = i_read;
                segment_q = q_read;
            end

            if (i_restart || q_restart || search_restart || force_enable) begin
                $fdisplay(log_file, "R %0d", cycle);
            end
            if (gain_changed) begin
                $fdisplay(log_file, "G %0d %0d", cycle, pairs + dut.pop_pair);
            end
            if (dut.measure_pop && dut.count == 0) begin
                $fdisplay(log_file, "W %0d %0d %0d %0d %0d", cycle, pairs, dut.level, dut.search_offset, offset);
            end
            if (dut.measure_pop) measured = measured + 1;
            if (dut.state == DECIDE) begin
                $fdisplay(log_file, "D %0d %0d %0d %0d %0d %0d", cycle, pairs, dut.restart_request, dut.gain_stepped,
                          dut.ripple_v, dut.ripple_d);
            end
            if (dut.pass_end) begin
                $fdisplay(log_file, "P %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, dut.qualified,
                          dut.lock_now, dut.best_offset, dut.best_v, dut.best_d, dut.second_v, dut.second_d, dut.level,
                          dut.lower, locked);
            end
            if (locked && !was_locked) begin
                $fdisplay(log_file, "L %0d %0d %0d", cycle, pairs, offset);
                locks = locks + 1;
                lock_cycle = cycle;
            end
            if (locked && was_locked && !force_enable && offset !== was_offset) begin
                $fdisplay(log_file, "M %0d %0d %0d", cycle, pairs, offset);
            end
            was_locked = locked;
            was_offset = offset;
            if (dut.pop_pair) pairs = pairs + 1;
        end

        if (cycle >= stop_cycle || (locks_to_stop > 0 && locks >= locks_to_stop && cycle >= lock_cycle + after_lock)) begin
            $fdisplay(log_file, "E %0d %0d %0d %0d", cycle, pairs, locked, offset);
            $fclose(log_file);
            $display("UNIT %s: %0d cycles, %0d pairs, %0d measured, %0d locks, locked %0d offset %0d, %0d errors",
                     errors == 0 ? "DONE" : "FAIL", cycle, pairs, measured, locks, locked, $signed(offset), errors);
            if (errors != 0) $fatal(1, "UNIT FAIL %0d port errors", errors);
            $finish;
        end
        cycle <= cycle + 1;
    end

endmodule
