    // AGC STEP RULES
    // Each loop update is checked against the gain rule, using the mean power of the pairs that
    // the lanes drove in the window before it, where that mean is clear of a threshold.
    // agc_follow moves the input level after each update so that the loop keeps moving.
    bit  agc_check_steps = 1'b0;
    bit  agc_follow = 1'b0;
    bit  agc_rising = 1'b1;
    int  agc_seen = 0;
    real agc_previous_update = 0.0;

    task automatic restore_tests();
        agc_check_steps = 1'b0;
        agc_follow = 1'b0;
        agc_rising = 1'b1;
        agc_seen = 0;
        agc_previous_update = 0.0;
        fir_coef = '{-5, -3, 8, 25, 13, -50, -106, -28, 241, 569, 720, 569, 241, -28, -106, -50, 13, 25, 8, -3, -5};
    endtask

    function automatic real window_ratio(input real ending);
        real sum;
        int count;
        int index;
        sum = 0.0;
        count = 0;
        index = wrap(lane_edges[0] - lane_delay[0] - 1, signal_length);
        for (int k = 0; k < 2000 && count < 256; k++) begin
            if (drive_time[index] < ending) begin
                sum += $itor(history[0][index] * history[0][index] + history[1][index] * history[1][index]);
                count++;
            end
            index = wrap(index - 1, signal_length);
        end
        return sum / 256.0 / 16.0 / 5625.0;
    endfunction

    function automatic int rule_step(input real ratio);
        if (ratio < 0.25) return 6;
        if (ratio < 0.5) return 3;
        if (ratio < 0.84) return 1;
        if (ratio > 4.0) return -6;
        if (ratio > 2.0) return -3;
        if (ratio > 1.19) return -1;
        return 0;
    endfunction

    function automatic bit near_threshold(input real ratio);
        real thresholds [6] = '{0.25, 0.5, 0.84, 1.19, 2.0, 4.0};
        foreach (thresholds[k]) if (ratio > thresholds[k] * 0.85 && ratio < thresholds[k] * 1.15) return 1'b1;
        return 1'b0;
    endfunction

    always @(negedge core_clk) begin
        if (agc_change_times.size() > agc_seen) begin
            real now;
            int step;
            real ratio;
            now = agc_change_times[agc_change_times.size() - 1];
            step = agc_change_codes[agc_change_codes.size() - 1] - (agc_change_codes.size() > 1 ?
                   agc_change_codes[agc_change_codes.size() - 2] : 32);
            agc_seen = agc_change_times.size();
            if (agc_check_steps) begin
                ratio = window_ratio(now - 150.0);
                // at the ends of the range a step stops at the end
                if (!near_threshold(ratio) && step != rule_step(ratio)
                    && !(agc_gain == 6'd63 && step > 0 && step < rule_step(ratio))
                    && !(agc_gain == 6'd0 && step < 0 && step > rule_step(ratio))) begin
                    fail($sformatf("gain step %0d at a window power of %0.3f of the target, the rule gives %0d", step, ratio,
                                   rule_step(ratio)));
                end
                if (now - agc_previous_update < 256.0 * lane_period * 0.98) begin
                    fail($sformatf("gain updates %0.0f ns apart, under one window", now - agc_previous_update));
                end
            end
            agc_previous_update = now;
            if (agc_follow) begin
                if (agc_gain > 6'd52) agc_rising = 1'b0;
                if (agc_gain < 6'd12) agc_rising = 1'b1;
                // next window at 0.35 (+3) or 2.5 (-3) times the target
                input_amplitude = TARGET_AMPLITUDE * $sqrt(agc_rising ? 0.35 : 2.5) / gain_linear(agc_gain);
            end
        end
    end

    // TESTS

    // Sustained traffic at 80 MS/s, the throughput figure and the activity for power.
    task automatic test_workload();
        int offset;
        set_skew(1);
        chip_reset();
        wait_locked(150000.0, offset);
        expect_offset(offset, 1);
        wait_good_frames(8, 400000.0);
        report_figures();
        expect_register(OVERFLOW_I, 16'h0000, 16'hFFFF);
        expect_register(OVERFLOW_Q, 16'h0000, 16'hFFFF);
        if (agc_large_steps > 0) fail("the AGC loop moved the gain by more than 6 codes");
    endtask

    task automatic check_status_frame(input int frames_before);
        logic [15:0] words [8];
        real deadline;
        deadline = $realtime + 30000.0;
        while (status_frame_words.size() < 8 && $realtime < deadline) @(posedge core_clk);
        if (status_frame_words.size() < 8) begin
            fail("no status frame");
            return;
        end
        for (int k = 0; k < 8; k++) words[k] = status_frame_words.pop_front();
        if (words[0][15:9] !== 7'h00) fail($sformatf("status frame STATUS 0x%04x has unlisted bits", words[0]));
        if (words[1] !== {10'h000, agc_gain}) fail($sformatf("status frame AGC_GAIN 0x%04x, pins %0d", words[1], agc_gain));
        if (words[2] !== 16'h0000 || words[3] !== 16'h0000) fail("status frame shows overflows");
        if (words[4][7:5] !== 3'b000 || words[4][15:13] !== 3'b000 || words[4][4:0] > 5'd16 || words[4][12:8] > 5'd16) begin
            fail($sformatf("status frame HIGH_WATER 0x%04x", words[4]));
        end
        if (words[5] != 16'(bad_packets)) fail($sformatf("status frame PACKET_ERRORS %0d, %0d sent", words[5], bad_packets));
        if (words[6] != 16'(good_packets) && words[6] != 16'(good_packets - 1)) begin
            fail($sformatf("status frame PACKETS_OK %0d, %0d sent", words[6], good_packets));
        end
        if (int'(words[7]) < frames_before || int'(words[7]) > bit_frames_seen + 1) begin
            fail($sformatf("status frame BIT_FRAMES %0d, %0d to %0d seen", words[7], frames_before, bit_frames_seen));
        end
    endtask

    // Every register: reset value, read and write, read-only and unused addresses, bad packets.
    task automatic test_registers();
        logic [15:0] value;
        logic [15:0] errors_before;
        logic [15:0] ok_before;
        logic [15:0] levels [8] = '{16'hEA0F, 16'hE99D, 16'h14E0, 16'h1468, 16'hEB9E, 16'hEB20, 16'h1666, 16'h15EB};
        logic [15:0] coefs [11] = '{16'hFFFB, 16'hFFFD, 16'h0008, 16'h0019, 16'h000D, 16'hFFCE, 16'hFF96, 16'hFFE4,
                                    16'h00F1, 16'h0239, 16'h02D0};
        logic [7:0] unused [10] = '{8'h0A, 8'h0F, 8'h1B, 8'h1F, 8'h28, 8'h30, 8'h3F, 8'h48, 8'h80, 8'hFF};
        logic [15:0] manual_code;
        int offset;
        int frames_before;
        int bad_before;
        int snapshots_before;
        logic [15:0] overflows;
        int stopped;
        set_skew(0);
        chip_reset();

        // reset values
        expect_register(ID, 16'h7431, 16'hFFFF);
        expect_register(SCRATCH, 16'h0000, 16'hFFFF);
        expect_register(SOFT_RESET, 16'h0000, 16'hFFFF);
        expect_register(COMMAND, 16'h0000, 16'hFFFF);
        expect_register(ALIGN_CTRL, 16'h0000, 16'hFFFF);
        expect_register(AGC_CTRL, 16'h0020, 16'hFFFF);
        expect_register(AGC_TARGET, 16'h15F9, 16'hFFFF);
        expect_register(EQ_CTRL, 16'h0029, 16'hFFFF);
        expect_register(BITSYNC_CTRL, 16'h00A5, 16'hFFFF);
        expect_register(SNAP_CTRL, 16'h0000, 16'hFFFF);
        for (int k = 0; k < 11; k++) expect_register(8'h10 + 8'(k), coefs[k], 16'hFFFF);
        for (int k = 0; k < 8; k++) expect_register(8'h20 + 8'(k), levels[k], 16'hFFFF);
        expect_register(STATUS, 16'h0000, 16'hFE21);
        expect_register(AGC_GAIN, 16'h0020, 16'hFFFF);
        expect_register(OVERFLOW_I, 16'h0000, 16'hFFFF);
        expect_register(OVERFLOW_Q, 16'h0000, 16'hFFFF);
        expect_register(HIGH_WATER, 16'h0000, 16'hE0E0);
        expect_register(PACKET_ERRORS, 16'h0000, 16'hFFFF);
        read_register(PACKETS_OK, value);
        if (value != 16'(good_packets) && value != 16'(good_packets - 1)) begin
            fail($sformatf("PACKETS_OK %0d after %0d packets", value, good_packets));
        end
        read_register(BIT_FRAMES, value);
        if (int'(value) > bit_frames_seen + 1) fail($sformatf("BIT_FRAMES %0d, %0d seen", value, bit_frames_seen));
        foreach (unused[k]) expect_register(unused[k], 16'h0000, 16'hFFFF);

        // distinct values everywhere, then all read back
        // From here coefficients, levels, forced offsets and stopped lanes make wrong bits on
        // purpose, so the bits are checked again only after the closing rst_n.
        bits_strict = 1'b0;
        write_register(SCRATCH, 16'hA55A);
        write_register(ALIGN_CTRL, 16'h001E);
        write_register(AGC_CTRL, 16'h002A);
        write_register(AGC_TARGET, 16'h1600);
        write_register(EQ_CTRL, 16'h0015);
        write_register(BITSYNC_CTRL, 16'h0094);
        write_register(SNAP_CTRL, 16'h0001);
        for (int k = 0; k < 11; k++) write_register(8'h10 + 8'(k), 16'(k * 293 + 5));
        for (int k = 0; k < 8; k++) write_register(8'h20 + 8'(k), 16'(16'h8421 + k * 16'h1357));
        expect_register(SCRATCH, 16'hA55A, 16'hFFFF);
        expect_register(ALIGN_CTRL, 16'h001E, 16'hFFFF);
        expect_register(AGC_CTRL, 16'h002A, 16'hFFFF);
        expect_register(AGC_TARGET, 16'h1600, 16'hFFFF);
        expect_register(EQ_CTRL, 16'h0015, 16'hFFFF);
        expect_register(BITSYNC_CTRL, 16'h0094, 16'hFFFF);
        expect_register(SNAP_CTRL, 16'h0001, 16'hFFFF);
        for (int k = 0; k < 11; k++) begin
            value = 16'(k * 293 + 5);
            expect_register(8'h10 + 8'(k), {{4{value[11]}}, value[11:0]}, 16'hFFFF);
        end
        for (int k = 0; k < 8; k++) expect_register(8'h20 + 8'(k), 16'(16'h8421 + k * 16'h1357), 16'hFFFF);

        // all ones and all zeros, with the unlisted fields reading 0
        write_register(SCRATCH, 16'hFFFF);
        write_register(ALIGN_CTRL, 16'hFFE0);
        manual_code = 16'(agc_gain);
        write_register(AGC_CTRL, 16'hFF80 | manual_code);
        write_register(AGC_TARGET, 16'hFFFF);
        write_register(EQ_CTRL, 16'hFFFF);
        write_register(BITSYNC_CTRL, 16'hFFFF);
        write_register(SNAP_CTRL, 16'hFFFF);
        for (int k = 0; k < 11; k++) write_register(8'h10 + 8'(k), k % 2 ? 16'hF7FF : 16'h0800);
        for (int k = 0; k < 8; k++) write_register(8'h20 + 8'(k), 16'hFFFF);
        expect_register(SCRATCH, 16'hFFFF, 16'hFFFF);
        expect_register(ALIGN_CTRL, 16'h0000, 16'hFFFF);
        expect_register(AGC_CTRL, manual_code, 16'hFFFF);
        expect_register(AGC_TARGET, 16'hFFFF, 16'hFFFF);
        expect_register(EQ_CTRL, 16'h003F, 16'hFFFF);
        expect_register(BITSYNC_CTRL, 16'h00FF, 16'hFFFF);
        expect_register(SNAP_CTRL, 16'h0001, 16'hFFFF);
        for (int k = 0; k < 11; k++) expect_register(8'h10 + 8'(k), k % 2 ? 16'h07FF : 16'hF800, 16'hFFFF);
        for (int k = 0; k < 8; k++) expect_register(8'h20 + 8'(k), 16'hFFFF, 16'hFFFF);
        write_register(SCRATCH, 16'h0000);
        expect_register(SCRATCH, 16'h0000, 16'hFFFF);
        write_register(SNAP_CTRL, 16'h0000);
        expect_register(SNAP_CTRL, 16'h0000, 16'hFFFF);

        // back to the reset values
        write_register(AGC_CTRL, 16'h0020);
        write_register(AGC_TARGET, 16'h15F9);
        write_register(EQ_CTRL, 16'h0029);
        write_register(BITSYNC_CTRL, 16'h00A5);
        for (int k = 0; k < 11; k++) write_register(8'h10 + 8'(k), coefs[k]);
        for (int k = 0; k < 8; k++) write_register(8'h20 + 8'(k), levels[k]);

        // read-only and unused addresses ignore writes and alias nothing
        read_register(PACKET_ERRORS, errors_before);
        for (int k = 8'h40; k <= 8'h47; k++) write_register(8'(k), 16'h5A5A);
        write_register(ID, 16'h0000);
        foreach (unused[k]) write_register(unused[k], 16'hFFFF);
        expect_register(ID, 16'h7431, 16'hFFFF);
        expect_register(OVERFLOW_I, 16'h0000, 16'hFFFF);
        expect_register(OVERFLOW_Q, 16'h0000, 16'hFFFF);
        expect_register(PACKET_ERRORS, errors_before, 16'hFFFF);
        expect_register(AGC_GAIN, 16'(agc_gain), 16'hFFFF);
        foreach (unused[k]) expect_register(unused[k], 16'h0000, 16'hFFFF);
        expect_register(SCRATCH, 16'h0000, 16'hFFFF);
        expect_register(SOFT_RESET, 16'h0000, 16'hFFFF);
        expect_register(COMMAND, 16'h0000, 16'hFFFF);
        expect_register(8'h10, coefs[0], 16'hFFFF);
        expect_register(8'h1A, coefs[10], 16'hFFFF);
        expect_register(8'h20, levels[0], 16'hFFFF);
        expect_register(8'h27, levels[7], 16'hFFFF);
        expect_register(AGC_TARGET, 16'h15F9, 16'hFFFF);

        // bad packets are dropped and counted
        write_register(SCRATCH, 16'h1111);
        read_register(PACKETS_OK, ok_before);
        read_register(PACKET_ERRORS, errors_before);
        bad_before = bad_packets;
        bad_packet(4'h1, SCRATCH, 16'h2222, 7, 16'h0001, 0);   // CRC error
        bad_packet(4'h1, SCRATCH, 16'h2222, 7, 16'h8000, 0);   // CRC error in the first bit
        bad_packet(4'h1, SCRATCH, 16'h2222, 7, 16'h0000, 1);   // one nibble too many
        bad_packet(4'h1, SCRATCH, 16'h2222, 7, 16'h0000, -1);  // one nibble short
        bad_packet(4'h1, SCRATCH, 16'h2222, 3, 16'h0000, 0);   // a write with the length of a read
        bad_packet(4'h2, SCRATCH, 16'h0000, 3, 16'h0000, 1);   // read, one nibble too many
        bad_packet(4'h2, SCRATCH, 16'h0000, 3, 16'h0000, -1);  // read, one nibble short
        bad_packet(4'h2, SCRATCH, 16'h0000, 3, 16'h0100, 0);   // read, CRC error
        bad_packet(4'h2, SCRATCH, 16'h0000, 7, 16'h0000, 0);   // a read with the length of a write
        bad_packet(4'h3, SCRATCH, 16'h2222, 7, 16'h0000, 0);   // unknown command
        bad_packet(4'h0, SCRATCH, 16'h2222, 3, 16'h0000, 0);   // unknown command
        bad_packet(4'hF, SCRATCH, 16'h2222, 7, 16'h0000, 0);   // unknown command
        host_queue.push_back(5'b1_0001);               // one nibble
        host_queue.push_back(5'b0_0000);
        bad_packets += 13;
        wait_host_drained();
        repeat (10) @(posedge host_clk);
        wait_time(6000.0);
        if (register_frames.size() != 0) fail("a bad read packet was answered");
        register_frames.delete();
        expect_register(SCRATCH, 16'h1111, 16'hFFFF);
        expect_register(PACKET_ERRORS, errors_before + 16'(bad_packets - bad_before), 16'hFFFF);
        expect_register(PACKETS_OK, ok_before + 16'd4, 16'hFFFF);

        // a read after a write to the same address returns the written value
        queue_write(SCRATCH, 16'h3C3C);
        queue_read(SCRATCH);
        read_register_answer(SCRATCH, value);
        if (value !== 16'h3C3C) fail($sformatf("a read right behind a write returns 0x%04x", value));

        // manual gain, then back to the loop
        write_register(AGC_CTRL, 16'h0040 | 16'd45);
        agc_manual = 1'b1;
        wait_time(1000.0);
        if (agc_gain !== 6'd45) fail($sformatf("manual gain 45 drives agc_gain %0d", agc_gain));
        expect_register(AGC_GAIN, 16'd45, 16'hFFFF);
        write_register(AGC_CTRL, 16'h0040 | 16'd10);
        wait_time(1000.0);
        if (agc_gain !== 6'd10) fail($sformatf("manual gain 10 drives agc_gain %0d", agc_gain));
        write_register(AGC_CTRL, 16'h0020);
        wait_time(2000.0);
        agc_manual = 1'b0;
        wait_time(40000.0);
        if (agc_gain < 6'd31 || agc_gain > 6'd33) fail($sformatf("AGC loop settles at %0d, not near 32", agc_gain));
        if (agc_large_steps > 0) fail("the AGC loop moved the gain by more than 6 codes");

        // forced pairing offsets, -8 acting as -4 and +7 as +4
        write_register(ALIGN_CTRL, 16'h0005);
        expect_register(STATUS, 16'h0004, 16'h001E);
        write_register(ALIGN_CTRL, 16'h001B);
        expect_register(STATUS, 16'h001A, 16'h001E);
        write_register(ALIGN_CTRL, 16'h0011);
        expect_register(ALIGN_CTRL, 16'h0011, 16'hFFFF);
        expect_register(STATUS, 16'h0018, 16'h001E);
        write_register(ALIGN_CTRL, 16'h000F);
        expect_register(STATUS, 16'h0008, 16'h001E);
        write_register(ALIGN_CTRL, 16'h0000);
        wait_locked(150000.0, offset);
        expect_offset(offset, 0);

        // status frame
        frames_before = bit_frames_seen;
        write_register(COMMAND, COMMAND_STATUS);
        check_status_frame(frames_before);

        // snapshot busy, and a second command while busy is ignored
        write_register(SNAP_CTRL, 16'h0000);
        snapshots_before = snapshot_frames_seen;
        snapshot_check(1, 40000.0);
        expect_register(STATUS, 16'h0020, 16'h0020);
        write_register(COMMAND, COMMAND_SNAPSHOT);
        wait_snapshot_idle(200000.0);
        wait_time(6000.0);
        if (snapshot_frames_seen - snapshots_before != 16) begin
            fail($sformatf("%0d snapshot frames for one snapshot", snapshot_frames_seen - snapshots_before));
        end
        if (snap_checked_pairs != 1024) fail($sformatf("%0d raw snapshot pairs checked", snap_checked_pairs));

        // A read waits for the frame of the read before it. Behind it one packet is held, and the
        // next one to end is dropped and counted.
        write_register(SCRATCH, 16'h0A0A);
        read_register(PACKET_ERRORS, errors_before);
        write_register(COMMAND, COMMAND_SNAPSHOT);
        wait_frame_type(FRAME_SNAPSHOT, 8, 40000.0);
        queue_read(SCRATCH);
        queue_read(AGC_TARGET);
        queue_write(SCRATCH, 16'h0B0B);
        queue_write(SCRATCH, 16'h0C0C);
        good_packets--;
        bad_packets++;
        read_register_answer(SCRATCH, value);
        if (value !== 16'h0A0A) fail($sformatf("first of two reads returns 0x%04x, not 0x0a0a", value));
        read_register_answer(AGC_TARGET, value);
        if (value !== 16'h15F9) fail($sformatf("second of two reads returns 0x%04x, not 0x15f9", value));
        expect_register(SCRATCH, 16'h0B0B, 16'hFFFF);
        expect_register(PACKET_ERRORS, errors_before + 16'd1, 16'hFFFF);
        wait_snapshot_idle(200000.0);

        // a lane that stops fills the other lane's FIFO
        lane_stopped[1] = 1'b1;
        wait_time(40 * lane_period);
        lane_stopped[1] = 1'b0;
        wait_time(2000.0);
        read_register(OVERFLOW_I, value);
        if (value == 16'h0000) fail("OVERFLOW_I stays 0 while lane Q stops");
        expect_register(OVERFLOW_Q, 16'h0000, 16'hFFFF);
        expect_register(HIGH_WATER, 16'h0010, 16'h001F);
        soft_reset(RESET_LANE_Q);

        // Lane Q stops again, a period longer each time, until lane I has an odd number of overflows,
        // so that the lane I overflow toggle is at 1 when lane I is reset below. Lane I then stops
        // as long as lane Q did in all, which keeps the sample indices of the two lanes together.
        stopped = 40;
        read_register(OVERFLOW_I, overflows);
        for (int trial = 0; trial < 6 && overflows[0] === 1'b0; trial++) begin
            lane_stopped[1] = 1'b1;
            wait_time((17 + trial) * lane_period);
            lane_stopped[1] = 1'b0;
            stopped += 17 + trial;
            wait_time(2000.0);
            soft_reset(RESET_LANE_Q);
            read_register(OVERFLOW_I, overflows);
        end
        if (overflows[0] !== 1'b1) fail($sformatf("OVERFLOW_I stays even, at %0d", overflows));
        lane_stopped[0] = 1'b1;
        wait_time(stopped * lane_period);
        lane_stopped[0] = 1'b0;
        wait_time(2000.0);
        read_register(OVERFLOW_Q, value);
        if (value == 16'h0000) fail("OVERFLOW_Q stays 0 while lane I stops");
        expect_register(HIGH_WATER, 16'h1010, 16'h1F1F);

        // a lane reset counts no overflow
        expect_register(OVERFLOW_I, overflows, 16'hFFFF);
        soft_reset(RESET_LANE_I);
        expect_register(OVERFLOW_I, overflows, 16'hFFFF);
        wait_locked(150000.0, offset);
        expect_offset(offset, 0);

        // the status registers survive every soft reset and are cleared by rst_n
        read_register(PACKET_ERRORS, errors_before);
        read_register(OVERFLOW_I, value);
        soft_reset(RESET_DATAPATH | RESET_OUTPUT | RESET_HOST);
        wait_time(2000.0);
        expect_register(PACKET_ERRORS, errors_before, 16'hFFFF);
        expect_register(OVERFLOW_I, value, 16'hFFFF);
        expect_register(HIGH_WATER, 16'h1010, 16'h1F1F);
        chip_reset();
        wait_time(20000.0);
        expect_register(OVERFLOW_I, 16'h0000, 16'hFFFF);
        expect_register(OVERFLOW_Q, 16'h0000, 16'hFFFF);
        expect_register(PACKET_ERRORS, 16'h0000, 16'hFFFF);
        read_register(HIGH_WATER, value);
        if (value[4:0] >= 5'd16 || value[12:8] >= 5'd16) fail($sformatf("HIGH_WATER 0x%04x after rst_n", value));
        read_register(BIT_FRAMES, value);
        if (int'(value) > bit_frames_seen) fail($sformatf("BIT_FRAMES %0d after rst_n", value));
        bits_strict = 1'b1;
        wait_good_frames(2, 250000.0);
    endtask

    // Each reset alone in mid-traffic, then an access in the first cycle after it ends.
    task automatic test_resets();
        int offset;
        logic [15:0] status;
        logic [15:0] value;
        int changes;
        int cuts;
        int edge_gap;
        set_skew(2);
        chip_reset();
        wait_locked(150000.0, offset);
        expect_offset(offset, 2);
        wait_good_frames(1, 200000.0);

        // rst_n with the core and lane clocks stopped, after a lane reset has left its handshake
        // toggles at 1, released just after a host edge: a packet from the third edge on is taken.
        // Lane I's clock starts only after the first accesses, so the lane I handshake is still
        // as the lane reset left it when the core leaves reset.
        note("rst_n");
        soft_reset(RESET_LANE_I);
        wait_time(choose(100, 3000));
        @(posedge adc_q_clk);
        wait_time(1.0);
        edge_gap = lane_edges[1] - lane_edges[0];
        lane_stopped[0] = 1'b1;
        lane_stopped[1] = 1'b1;
        core_stopped = 1'b1;
        wait_time(2.0 * lane_period);
        rst_n = 1'b0;
        allow_cut($realtime - 1.0, $realtime + 1.0, 1'b0);
        if (in_frame) begin
            in_frame = 1'b0;
            frame_done();
        end
        idle_bytes = 1;
        wait_time(1.0);
        if (agc_gain !== 6'd32) fail($sformatf("agc_gain %0d in reset with the clocks stopped, not 32", agc_gain));
        if (out_frame !== 1'b0 || out_data !== 8'h00) fail("output port not idle in reset with the clocks stopped");
        wait_time(100.0);
        core_stopped = 1'b0;
        wait_time(200.0);
        @(posedge host_clk);
        wait_time(1.0);
        rst_n = 1'b1;
        wait_time(3.0 * lane_period);
        lane_stopped[1] = 1'b0;
        good_packets = 0;
        bad_packets = 0;
        reads_pending.delete();
        register_frames.delete();
        bits_resync(1'b0);
        @(posedge host_clk);
        @(posedge host_clk);
        wait_time(1.0);
        queue_write(SCRATCH, 16'h600D);
        wait_host_drained();
        expect_register(SCRATCH, 16'h600D, 16'hFFFF);
        expect_register(ALIGN_CTRL, 16'h0000, 16'hFFFF);
        expect_register(PACKET_ERRORS, 16'h0000, 16'hFFFF);

        // lane I still without a clock: no lane reset is pending, and lane Q is read and discarded
        expect_register(STATUS, 16'h0000, 16'h00C1);
        expect_register(OVERFLOW_Q, 16'h0000, 16'hFFFF);

        // lane I resumes at the index that lane Q has reached, after one stale sample
        @(posedge adc_q_clk);
        wait_time(1.0);
        lane_edges[0] = lane_edges[1] - edge_gap;
        lane_stopped[0] = 1'b0;
        wait_locked(150000.0, offset);
        expect_offset(offset, 2);
        bits_strict = 1'b0;

        // lane I, then lane Q: the search starts again and locks
        for (int lane = 0; lane < 2; lane++) begin
            note(lane == 0 ? "lane I reset" : "lane Q reset");
            wait_time(choose(100, 2000));
            soft_reset(lane == 0 ? RESET_LANE_I : RESET_LANE_Q);
            read_register(STATUS, status);
            if (status[0] !== 1'b0) fail("pairing still locked just after a lane reset");
            wait_locked(150000.0, offset);
            expect_offset(offset, 2);
        end

        // host receiver: a packet cut by the reset is lost, one after it is taken
        note("host receiver reset");
        write_register(SCRATCH, 16'h1234);
        queue_write(SOFT_RESET, RESET_HOST);
        queue_write(SCRATCH, 16'hDEAD);
        good_packets--;
        wait_host_drained();
        repeat (24) @(posedge host_clk);
        write_register(AGC_TARGET, 16'h15F9);
        expect_register(SCRATCH, 16'h1234, 16'hFFFF);
        expect_register(PACKET_ERRORS, 16'(bad_packets), 16'hFFFF);

        // datapath: pairing stays locked, agc_gain holds, a read right after is answered
        note("datapath reset");
        wait_time(choose(100, 2000));
        changes = agc_changes;
        bits_resync(1'b0);
        allow_cut($realtime, $realtime + 18 * host_period + 4 * core_period, 1'b0);
        queue_write(SOFT_RESET, RESET_DATAPATH);
        queue_read(STATUS);
        wait_host_drained();
        read_register_answer(STATUS, status);
        if (status[0] !== 1'b1) fail("datapath reset unlocked the pairing");
        if (agc_changes != changes) fail("agc_gain changed through a datapath reset");

        // output port: the cut frame is dropped, a queued read is still answered
        note("output port reset");
        wait_time(choose(100, 2000));
        write_register(COMMAND, COMMAND_SNAPSHOT);
        wait_frame_type(FRAME_SNAPSHOT, 8, 40000.0);
        cuts = cuts_seen;
        bits_resync(1'b1);
        allow_cut($realtime, $realtime + 26 * host_period + 4 * core_period, 1'b1);
        expect_queued = 1'b1;
        queue_read(SCRATCH);
        queue_write(SOFT_RESET, RESET_OUTPUT);
        wait_host_drained();
        read_register_answer(SCRATCH, value);
        expect_queued = 1'b0;
        if (value !== 16'h1234) fail($sformatf("read across an output port reset returns 0x%04x", value));
        if (cuts_seen != cuts + 1) fail("output port reset in a snapshot frame cut no frame");

        bits_strict = 1'b1;
        wait_good_frames(2, 300000.0);
    endtask

    task automatic wait_frame_type(input logic [7:0] kind, input int bytes, input real timeout);
        real deadline;
        deadline = $realtime + timeout;
        while (!(in_frame && frame_bytes[0] == kind && frame_length >= bytes) && $realtime < deadline) @(posedge core_clk);
        if (!in_frame) fail($sformatf("no frame of type 0x%02x", kind));
    endtask

    task automatic wait_gain_change(input real timeout);
        int changes;
        real deadline;
        changes = agc_changes;
        deadline = $realtime + timeout;
        while (agc_changes == changes && $realtime < deadline) @(posedge core_clk);
        if (agc_changes == changes) fail("agc_gain does not change");
    endtask

    // Host receiver reset in mid-packet, then packets at each distance from the reset write.
    task automatic test_host_reset();
        logic [15:0] value;
        logic [15:0] errors_before;
        logic [15:0] errors_after;
        bit accepted [40];
        longint last;
        set_skew(0);
        chip_reset();
        wait_time(2000.0);

        // the reset cuts the packet that follows its request
        write_register(SCRATCH, 16'h0001);
        queue_write(SOFT_RESET, RESET_HOST);
        queue_write(SCRATCH, 16'h0BAD);
        good_packets--;
        wait_host_drained();
        repeat (30) @(posedge host_clk);
        expect_register(SCRATCH, 16'h0001, 16'hFFFF);

        // a long frame across the end of the reset: its rest is one bad packet
        read_register(PACKET_ERRORS, errors_before);
        queue_write(SOFT_RESET, RESET_HOST);
        wait_host_drained();
        for (int k = 0; k < 30; k++) host_queue.push_back({1'b1, 4'(k)});
        host_queue.push_back(5'b0_0000);
        bad_packets++;
        wait_host_drained();
        write_register(SCRATCH, 16'h0002);
        expect_register(SCRATCH, 16'h0002, 16'hFFFF);
        expect_register(PACKET_ERRORS, errors_before + 16'd1, 16'hFFFF);

        // packets starting gap edges after the reset request's last nibble: the reset starts
        // 8 edges after it and lasts 18, so a packet from edge 27 on is taken
        for (int gap = 12; gap <= 30; gap++) begin
            read_register(PACKET_ERRORS, errors_before);
            queue_write(SOFT_RESET, RESET_HOST);
            while (host_queue.size() > 0) @(posedge host_clk);
            last = host_last_edge;
            while (host_edges < last + gap - 1) @(posedge host_clk);
            wait_time(1.0);
            queue_write(SCRATCH, 16'(16'h4000 + gap));
            wait_host_drained();
            repeat (30) @(posedge host_clk);
            read_register(SCRATCH, value);
            accepted[gap] = (value == 16'(16'h4000 + gap));
            if (!accepted[gap]) good_packets--;
            read_register(PACKET_ERRORS, errors_after);
            note($sformatf("host reset, packet %0d edges after the request: %s, %0d errors", gap,
                           accepted[gap] ? "taken" : "dropped", errors_after - errors_before));
            bad_packets += int'(errors_after - errors_before);
            if (gap >= 27 && !accepted[gap]) fail($sformatf("packet %0d edges after a host receiver reset request is dropped", gap));
            if (gap <= 25 && accepted[gap]) fail($sformatf("packet %0d edges after a host receiver reset request is taken", gap));
            // the rest of a packet still running as the reset ends is one bad packet
            if ((gap >= 27 || gap <= 15) && errors_after != errors_before) fail($sformatf("gap %0d: %0d packet errors", gap,
                                                                                           errors_after - errors_before));
            if (gap >= 18 && gap <= 25 && errors_after != errors_before + 16'd1) begin
                fail($sformatf("gap %0d: %0d packet errors for the rest of a cut packet", gap, errors_after - errors_before));
            end
        end
        write_register(COMMAND, COMMAND_STATUS);
        check_status_frame(0);
    endtask

    // Output port reset in the middle of frames of each kind.
    task automatic test_out_reset();
        int offset;
        int cuts;
        logic [15:0] value;
        set_skew(0);
        chip_reset();
        wait_locked(150000.0, offset);
        wait_good_frames(1, 200000.0);

        // in a snapshot frame, with a read and a status request queued behind it
        write_register(SCRATCH, 16'h5EED);
        write_register(COMMAND, COMMAND_SNAPSHOT);
        wait_frame_type(FRAME_SNAPSHOT, 8, 40000.0);
        cuts = cuts_seen;
        bits_resync(1'b1);
        allow_cut($realtime, $realtime + 38 * host_period + 4 * core_period, 1'b1);
        expect_queued = 1'b1;
        queue_read(SCRATCH);
        queue_write(COMMAND, COMMAND_STATUS);
        queue_write(SOFT_RESET, RESET_OUTPUT);
        wait_host_drained();
        read_register_answer(SCRATCH, value);
        expect_queued = 1'b0;
        if (value !== 16'h5EED) fail($sformatf("read across an output port reset returns 0x%04x", value));
        check_status_frame(0);
        if (cuts_seen != cuts + 1) fail("output port reset in a snapshot frame cut no frame");

        // in bit frames: wait for a burst, reset in its first frames
        for (int trial = 0; trial < 2; trial++) begin
            wait_good_frames(1, 200000.0);
            wait_frame_type(FRAME_BITS, 1, 200000.0);
            cuts = cuts_seen;
            wait_time(trial * 200.0);
            bits_resync(1'b1);
            allow_cut($realtime, $realtime + 18 * host_period + 4 * core_period, 1'b1);
            queue_write(SOFT_RESET, RESET_OUTPUT);
            wait_host_drained();
            repeat (40) @(posedge core_clk);
            note($sformatf("output port reset in a burst of bit frames: %0d frames cut", cuts_seen - cuts));
        end
        wait_snapshot_idle(200000.0);
        wait_good_frames(2, 200000.0);
    endtask

    // Raw and post-detection snapshots while bits flow, then bits with trellis levels of +-2.
    task automatic test_snapshot_load();
        int offset;
        real baseline;
        int first_loaded;
        set_skew(-1);
        chip_reset();
        wait_locked(150000.0, offset);
        expect_offset(offset, -1);
        wait_good_frames(4, 300000.0);
        baseline = 0.0;
        foreach (latency[k]) if (latency[k] > baseline) baseline = latency[k];
        first_loaded = latency.size();

        // raw, with SNAP_CTRL written during its readout for the next one
        write_register(SNAP_CTRL, 16'h0000);
        snapshot_check(2, 40000.0);
        write_register(SNAP_CTRL, 16'h0001);
        wait_snapshot_idle(200000.0);
        if (snap_checked_pairs != 1024) fail($sformatf("%0d raw snapshot pairs checked of 1024", snap_checked_pairs));

        // post-detection
        snapshot_check(1, 40000.0);
        wait_snapshot_idle(200000.0);
        if (snap_checked_pairs != 2048) fail($sformatf("%0d snapshot samples checked of 2048", snap_checked_pairs));
        wait_good_frames(12, 200000.0);

        for (int k = first_loaded; k < latency.size(); k++) begin
            if (latency[k] > baseline + 520.0 * core_period) begin
                fail($sformatf("bit frame %0d waited %0.0f ns more than without snapshots", k, latency[k] - baseline));
            end
        end

        // trellis levels of +-2 by the middle bit
        // Each wrong bit then costs exactly one step of |y - level| >> 2, so the detector must
        // still return the sent bits exactly, with no margin to spare.
        // The survivor bank that was filling during the writes is sent within two bank fills.
        bits_strict = 1'b0;
        for (int k = 0; k < 8; k++) write_register(8'h20 + 8'(k), k & 2 ? 16'h0002 : 16'hFFFE);
        wait_time(2.0 * 4096.0 * lane_period);
        bits_resync(1'b0);
        bits_strict = 1'b1;
        wait_good_frames(4, 250000.0);
    endtask

    // Lane restarts at many phases of the two lane clocks and board skews. A search restart by
    // command keeps the skew, since only a lane restart takes new first samples.
    task automatic test_align_restart();
        int offset;
        int skews [6] = '{1, 2, 2, -3, 3, 3};
        real lags [6] = '{0.3, 12.2, 6.25, 2.0, 9.4, 4.7};
        set_skew(0);
        chip_reset();
        wait_locked(150000.0, offset);
        expect_offset(offset, 0);
        snapshot_check(1, 40000.0);
        bits_strict = 1'b0;
        for (int n = 0; n < 6; n++) begin
            set_q_lag(lags[n]);
            set_skew(skews[n]);
            wait_time(choose(0, 12) * 3.1);
            repeat (choose(0, 4)) @(posedge host_clk);
            case (n % 3)
                0: soft_reset(RESET_LANE_I);
                1: soft_reset(RESET_LANE_Q);
                default: write_register(COMMAND, COMMAND_SEARCH);
            endcase
            wait_locked(150000.0, offset);
            note($sformatf("restart %0d: Q edges %0.2f ns after I, skew %0d, offset %0d", n, lags[n], skews[n], offset));
            expect_offset(offset, skews[n]);
            snapshot_check(1, 120000.0);
        end
        bits_strict = 1'b1;
        bits_resync(1'b0);
        wait_good_frames(2, 250000.0);
        expect_register(OVERFLOW_I, 16'h0000, 16'hFFFF);
        expect_register(OVERFLOW_Q, 16'h0000, 16'hFFFF);
    endtask

    // A lane reset in mid-traffic, with the FIFOs at arbitrary pointers.
    task automatic test_lane_reset();
        int offset;
        set_skew(2);
        chip_reset();
        wait_locked(150000.0, offset);
        wait_good_frames(2, 250000.0);
        for (int lane = 1; lane >= 0; lane--) begin
            wait_time(choose(100, 5000));
            bits_resync(1'b0);
            soft_reset(lane == 0 ? RESET_LANE_I : RESET_LANE_Q);
            wait_locked(150000.0, offset);
            expect_offset(offset, 2);
            snapshot_check(1, 120000.0);
            wait_good_frames(2, 250000.0);
        end

        // a skew that moves by two samples without a restart, followed by the lock check
        // STATUS is read back to back from the move, so no snapshot frame may hold the reads up.
        wait_snapshot_idle(200000.0);
        event_delay();
        follow_skew(0, offset, 1'b1, offset);
        expect_register(OVERFLOW_I, 16'h0000, 16'hFFFF);
        expect_register(OVERFLOW_Q, 16'h0000, 16'hFFFF);
    endtask

    // Three samples of board skew at the worst lane clock phases.
    task automatic test_fifo_skew();
        int offset;
        logic [15:0] water;
        real lead [3] = '{0.1, 6.25, 12.3};
        lane_ppm = 100.0;
        for (int run = 0; run < 2; run++) begin
            set_skew(run == 0 ? 3 : -3);
            set_q_lag(lead[run]);
            chip_reset();
            wait_locked(150000.0, offset);
            expect_offset(offset, run == 0 ? 3 : -3);
            for (int n = 0; n < 3; n++) begin
                set_q_lag(lead[(n + run) % 3]);
                wait_time(15000.0);
            end
            snapshot_check(1, 40000.0);
            read_register(HIGH_WATER, water);
            note($sformatf("HIGH_WATER lane I %0d, lane Q %0d", water[4:0], water[12:8]));
            if (water[4:0] >= 5'd16 || water[12:8] >= 5'd16) fail($sformatf("HIGH_WATER 0x%04x reaches 16", water));
            expect_register(OVERFLOW_I, 16'h0000, 16'hFFFF);
            expect_register(OVERFLOW_Q, 16'h0000, 16'hFFFF);
            wait_snapshot_idle(200000.0);
        end
    endtask

    // Noise alone from reset on: no lock until the signal arrives.
    task automatic test_noise_first();
        int offset;
        logic [15:0] status;
        set_skew(1);
        signal_on = 1'b0;
        // 23 dB in the ADC bandwidth: the lock rule needs about 20 dB
        noise_sigma = 15.0;
        chip_reset();
        for (int n = 0; n < 8; n++) begin
            wait_time(15000.0);
            read_register(STATUS, status);
            if (status[0] !== 1'b0) fail($sformatf("pairing locked on noise at offset %0d", $signed(status[4:1])));
        end
        note("signal on");
        signal_on = 1'b1;
        wait_locked(200000.0, offset);
        expect_offset(offset, 1);
        snapshot_check(1, 40000.0);
        bits_resync(1'b0);
        wait_good_frames(3, 250000.0);
    endtask

    // Datapath resets placed 0 to 8 core cycles after gain updates.
    // The reset start cannot be seen at the pins. It is estimated from the update of the window
    // that the reset restarted: the reset holds the datapath for 18 cycles, the window takes
    // 256 pairs and the word changes 4 cycles after it. The delay from the write's last nibble to
    // the reset is learnt from the trials before, and each trial aims at one offset.
    task automatic test_agc_reset();
        int offset;
        real window;
        real update;
        real aim;
        real written;
        real start;
        real delay;
        real latency;
        real before_start;
        int estimate;
        int hits [48];
        int covered;
        set_skew(0);
        chip_reset();
        wait_locked(150000.0, offset);
        bits_strict = 1'b0;
        agc_follow = 1'b1;
        window = 256.0 * lane_period;
        latency = 10.0 * host_period;
        for (int k = 0; k < 48; k++) hits[k] = 0;
        input_amplitude = TARGET_AMPLITUDE * $sqrt(0.35);
        for (int trial = 0; trial < 45; trial++) begin
            // move the host edges against the core edges, which a window of 80 host cycles would keep
            host_stretch = (trial * 7 % 9) * 4.4;
            wait_gain_change(20000.0);
            update = agc_change_times[agc_change_times.size() - 1];
            aim = update + window + (trial % 15 - 6) * core_period;
            // the first nibble goes out at the next host edge and the last one 10 edges later
            delay = aim - latency - 11.0 * host_period - $realtime;
            if (delay > 0.0) wait_time(delay);
            queue_write(SOFT_RESET, RESET_DATAPATH);
            while (host_queue.size() > 0) @(posedge host_clk);
            written = $realtime;
            wait_time(window + 2000.0);
            start = agc_change_times[agc_change_times.size() - 1] - window - 22.0 * core_period;
            if (start < written) begin
                fail("no gain update from the window that a datapath reset restarted");
                continue;
            end
            latency = 0.75 * latency + 0.25 * (start - written);
            before_start = -1.0e9;
            foreach (agc_change_times[k]) if (agc_change_times[k] < start + 0.5 * core_period) before_start = agc_change_times[k];
            estimate = round_real((start - before_start) / core_period);
            if (estimate >= -8 && estimate < 40) hits[estimate + 8]++;
            note($sformatf("aim %0d, estimate %0d, latency %0.1f", trial % 15 - 6, estimate, latency));
        end
        agc_follow = 1'b0;
        covered = 0;
        for (int k = 8; k <= 16; k++) if (hits[k] > 0) covered++;
        for (int k = 0; k < 48; k++) if (hits[k] > 0) note($sformatf("  offset %0d: %0d resets", k - 8, hits[k]));
        if (covered < 9) fail($sformatf("datapath resets reached %0d of the offsets 0 to 8 after an update", covered));
        if (agc_large_steps > 0) fail("the AGC loop moved the gain by more than 6 codes");
    endtask

    // The signal 122 ppm fast against the lane clocks, so the bit synchronizer must track a drift
    // of a whole symbol, with steps in the input level that take the AGC to both ends of its range.
    task automatic test_tracking();
        int offset;
        int first;
        signal_fast = 1'b1;
        signal_length = 16382;
        set_skew(0);
        chip_reset();
        // a faster equalizer step, so that adaptation in the wrong direction shows in the bits
        write_register(EQ_CTRL, 16'h0011);
        wait_locked(150000.0, offset);
        event_delay();
        bits_strict = 1'b0;
        agc_check_steps = 1'b1;
        first = agc_change_times.size();
        input_amplitude = TARGET_AMPLITUDE * $pow(10.0, -28.0 / 20.0);
        wait_agc_settled(120000.0);
        if (agc_gain < 6'd59 || agc_gain > 6'd61) fail($sformatf("AGC settles at %0d after a 28 dB drop", agc_gain));
        input_amplitude = TARGET_AMPLITUDE * $pow(10.0, -2.0 / 20.0);
        wait_agc_settled(120000.0);
        if (agc_gain < 6'd33 || agc_gain > 6'd35) fail($sformatf("AGC settles at %0d after a 26 dB rise", agc_gain));
        expect_register(AGC_GAIN, 16'(agc_gain), 16'hFFFF);
        input_amplitude = TARGET_AMPLITUDE * $pow(10.0, -40.0 / 20.0);
        wait_agc_settled(150000.0);
        if (agc_gain !== 6'd63) fail($sformatf("AGC stops at %0d, not 63, with the input 40 dB low", agc_gain));
        input_amplitude = TARGET_AMPLITUDE * $pow(10.0, 40.0 / 20.0);
        wait_agc_settled(150000.0);
        if (agc_gain !== 6'd0) fail($sformatf("AGC stops at %0d, not 0, with the input 40 dB high", agc_gain));
        input_amplitude = TARGET_AMPLITUDE;
        wait_agc_settled(120000.0);
        if (agc_gain < 6'd31 || agc_gain > 6'd33) fail($sformatf("AGC settles at %0d with the input at its target", agc_gain));
        agc_check_steps = 1'b0;
        probe_agc_thresholds();
        if (agc_change_times.size() - first < 30) fail("too few gain updates");
        bits_strict = 1'b1;
        bits_resync(1'b0);
        wait_good_frames(6, 300000.0);
        if (agc_large_steps > 0) fail("the AGC loop moved the gain by more than 6 codes");
    endtask

    // The equalizer's update shift through each reset alone in mid-traffic. EQ_CTRL asks for
    // shifts below 7, which act as 7, and the level steps then make the taps move at that step.
    // A datapath reset restarts the taps from the identity with EQ_CTRL written right behind it,
    // the lane, host receiver and output port resets keep EQ_CTRL, and rst_n sets it back to
    // 0x0029 for the first read after it. The bits must be exact again after each.
    task automatic test_eq_resets();
        int offset;
        set_skew(0);
        chip_reset();
        write_register(EQ_CTRL, 16'h0011);
        wait_locked(150000.0, offset);
        wait_good_frames(2, 250000.0);

        note("datapath reset");
        bits_resync(1'b0);
        allow_cut($realtime, $realtime + 26 * host_period + 4 * core_period, 1'b0);
        queue_write(SOFT_RESET, RESET_DATAPATH);
        queue_write(EQ_CTRL, 16'h0005);
        wait_host_drained();
        expect_register(EQ_CTRL, 16'h0005, 16'hFFFF);
        bits_strict = 1'b0;
        input_amplitude = TARGET_AMPLITUDE * $pow(10.0, -28.0 / 20.0);
        wait_agc_settled(120000.0);
        input_amplitude = TARGET_AMPLITUDE;
        wait_agc_settled(120000.0);
        bits_strict = 1'b1;
        bits_resync(1'b0);
        wait_good_frames(2, 400000.0);

        // the bits are wrong until the pairing has locked again
        note("lane I reset");
        bits_strict = 1'b0;
        soft_reset(RESET_LANE_I);
        expect_register(EQ_CTRL, 16'h0005, 16'hFFFF);
        wait_locked(150000.0, offset);
        wait_time(60000.0);
        bits_strict = 1'b1;
        bits_resync(1'b0);
        wait_good_frames(2, 250000.0);

        note("host receiver and output port resets");
        soft_reset(RESET_HOST);
        expect_register(EQ_CTRL, 16'h0005, 16'hFFFF);
        bits_resync(1'b1);
        soft_reset(RESET_OUTPUT);
        expect_register(EQ_CTRL, 16'h0005, 16'hFFFF);
        wait_good_frames(2, 250000.0);

        note("rst_n");
        chip_reset();
        expect_register(EQ_CTRL, 16'h0029, 16'hFFFF);
        wait_locked(150000.0, offset);
        wait_good_frames(2, 250000.0);
    endtask

    // FIR coefficients at their largest drive the filter far past 16 bits, and a post-detection
    // snapshot must show each clipped sample at exactly +32,767 or -32,768.
    task automatic test_fir_overdrive();
        int offset;
        int clipped;
        set_skew(0);
        chip_reset();
        wait_locked(150000.0, offset);
        bits_strict = 1'b0;
        for (int k = 0; k < 11; k++) begin
            write_register(8'h10 + 8'(k), 16'h07FF);
            fir_coef[k] = 2047;
            fir_coef[20 - k] = 2047;
        end
        write_register(SNAP_CTRL, 16'h0001);
        snapshot_check(16, 200000.0);
        clipped = 0;
        for (int n = 0; n < 1024; n++) if (snap_fir[n] == 32767 || snap_fir[n] == -32768) clipped++;
        note($sformatf("%0d of 1024 FIR samples at full scale", clipped));
        if (clipped < 100) fail($sformatf("only %0d FIR samples clipped, too few to check the saturation", clipped));
    endtask

    // Lane I's clock stops in the middle of its soft reset. The FIFO read side stays held until
    // the lane's reset has ended, so STATUS[6] must read 1 for as long as the clock is stopped,
    // and 0 once it runs again and the reset has ended.
    task automatic test_lane_hold();
        int offset;
        int edges;
        int edge_gap;
        logic [15:0] status;
        set_skew(0);
        chip_reset();
        wait_locked(150000.0, offset);
        bits_strict = 1'b0;
        queue_write(SOFT_RESET, RESET_LANE_I);
        wait_host_drained();
        // the request reaches the lane about five lane cycles after the last nibble's edge, and
        // the lane is in reset for the 18 cycles after its synchronizer has taken it
        edges = lane_edges[0];
        while (lane_edges[0] < edges + 14) @(posedge adc_i_clk);
        edge_gap = lane_edges[1] - lane_edges[0];
        lane_stopped[0] = 1'b1;
        wait_time(2000.0);
        for (int k = 0; k < 4; k++) begin
            read_register(STATUS, status);
            if (status[6] !== 1'b1) fail($sformatf("STATUS 0x%04x with lane I stopped in its reset", status));
        end
        // lane I resumes at the index that lane Q has reached
        @(posedge adc_q_clk);
        wait_time(1.0);
        lane_edges[0] = lane_edges[1] - edge_gap;
        lane_stopped[0] = 1'b0;
        wait_time(2000.0);
        read_register(STATUS, status);
        if (status[6] !== 1'b0) fail($sformatf("STATUS 0x%04x after lane I's reset has ended", status));
        wait_locked(150000.0, offset);
        expect_offset(offset, 0);
    endtask

    // The signal at 1.3 times the deviation pulls the centre tap to about 0.9. A bypass with
    // adaptation left on must keep every tap, so the bits stay exact through the bypass and once it
    // is cleared. A centre tap that moved in the bypass would have followed the identity output
    // downward in every block.
    task automatic test_eq_bypass();
        int offset;
        int frames_before;
        real start;
        signal_wide = 1'b1;
        set_skew(0);
        chip_reset();
        start = $realtime;
        wait_locked(150000.0, offset);
        wait_good_frames(2, 250000.0);
        wait_time(start + 600000.0 - $realtime);

        note("bypass with adaptation on");
        write_register(EQ_CTRL, 16'h002B);
        wait_time(1000000.0);
        frames_before = bits_good_frames;
        write_register(EQ_CTRL, 16'h0029);
        note("bypass cleared");
        wait_good_frames(frames_before + 16, 400000.0);
    endtask

    // EQUALIZER CHANNELS
    // The channel tables of the equalizer's runs. Frames are tallied by the time they reach the
    // port, from well after the model's training time (0.37 ms on the 7.0 MHz band limit,
    // 0.22 ms on the echo) to 1.5 ms after the reset.
    // From rst_n on a channel table the pairing locked after 0.27 to 1.2 ms, or not within
    // 1.4 ms, where the model locks after 62 us. Each run therefore starts on the clean signal
    // and turns the channel on once the pairing has locked, about 65 us after the reset.
    localparam real FRAME_NS = 256 * BIT_NS;
    localparam real TRAINED_FROM_US = 800.0;
    localparam real NARROW_FROM_US = 350.0;
    localparam real WINDOW_UNTIL_US = 1500.0;
    localparam real TRAINING_RESET_US = 250.0;

    task automatic tally_wait(input string label, input real origin);
        int expected;
        wait_time(tally_until - $realtime);
        expected = int'((tally_until - tally_from) / FRAME_NS) - 1;
        note($sformatf("%s: %0d frames from %0.0f to %0.0f us, %0d exact, %0d wrong bits, %0d wrong frames with no alignment",
                       label, tally_frames, (tally_from - origin) / 1000.0, (tally_until - origin) / 1000.0, tally_exact,
                       tally_wrong_bits, tally_unaligned));
        if (tally_frames < expected) fail($sformatf("%s: %0d bit frames in the window, expected %0d", label, tally_frames, expected));
    endtask

    // the lock must hold through the channel at the offset taken on the clean signal
    task automatic expect_lock_kept(input string label, input int offset);
        logic [15:0] status;
        read_register(STATUS, status);
        if (status[0] !== 1'b1 || int'($signed(status[4:1])) != offset) begin
            fail($sformatf("%s: STATUS 0x%04x after the window, locked at %0d before it", label, status, offset));
        end
    endtask

    // A run from rst_n, with EQ_CTRL written in the first host access unless it keeps its
    // reset value; returns when the pairing has locked and the channel is on.
    // The lock may lie one off the board skew after a restart, and on the clean signal a pairing
    // one sample off still gives exact bits. A raw snapshot shows that every pair is I and Q of
    // one sample before the channel is turned on.
    task automatic channel_pairs_checked();
        int checked_before;
        checked_before = snap_checked_pairs;
        write_register(SNAP_CTRL, 16'h0000);
        snapshot_check(1, 40000.0);
        wait_snapshot_idle(200000.0);
        if (snap_checked_pairs - checked_before != 1024) begin
            fail($sformatf("%0d raw snapshot pairs right of 1024 before the channel", snap_checked_pairs - checked_before));
        end
    endtask

    task automatic channel_start(input int channel, input logic [15:0] eq_ctrl, output real start, output int offset);
        set_skew(0);
        chip_reset();
        start = $realtime;
        if (eq_ctrl != 16'h0029) write_register(EQ_CTRL, eq_ctrl);
        wait_locked(150000.0, offset);
        expect_offset(offset, 0);
        channel_pairs_checked();
        signal_channel = channel;
        bits_strict = 1'b0;
        note($sformatf("locked at offset %0d, channel on", offset));
    endtask

    task automatic channel_run(input int channel, input logic [15:0] eq_ctrl, input real from_us, input string label);
        int offset;
        real start;
        channel_start(channel, eq_ctrl, start, offset);
        tally_start(start + from_us * 1000.0, start + WINDOW_UNTIL_US * 1000.0);
        tally_wait(label, start);
        expect_lock_kept(label, offset);
        signal_channel = CHANNEL_NONE;
    endtask

    // Trained at the default EQ_CTRL, every frame of the window must be exact. Through the
    // bypass the same table must leave wrong frames there, or the channel would not show what
    // the equalizer does.
    task automatic channel_gain(input int channel);
        channel_run(channel, 16'h0029, TRAINED_FROM_US, "trained");
        if (tally_exact != tally_frames) begin
            fail($sformatf("trained: %0d of %0d frames exact in the window", tally_exact, tally_frames));
        end
        channel_run(channel, 16'h002B, TRAINED_FROM_US, "bypass");
        if (tally_frames > 0 && tally_exact == tally_frames) begin
            fail("bypass: every frame of the window is exact, so the channel needs no equalizer");
        end
    endtask

    task automatic test_eq_band();
        channel_gain(CHANNEL_BAND);
    endtask

    task automatic test_eq_echo();
        channel_gain(CHANNEL_ECHO);
    endtask

    // At the 7.8 MHz band limit the bits are exact from the first frame with the bypass and
    // while the taps train, so neither run may have a wrong frame, and the trained run no more
    // than the bypass.
    task automatic test_eq_narrow();
        int trained_wrong;
        channel_run(CHANNEL_NARROW, 16'h0029, NARROW_FROM_US, "trained");
        trained_wrong = tally_frames - tally_exact;
        channel_run(CHANNEL_NARROW, 16'h002B, NARROW_FROM_US, "bypass");
        if (trained_wrong > tally_frames - tally_exact) begin
            fail($sformatf("trained: %0d wrong frames in the window, the bypass %0d", trained_wrong, tally_frames - tally_exact));
        end
        if (trained_wrong > 0) fail($sformatf("trained: %0d wrong frames in the window", trained_wrong));
        if (tally_exact != tally_frames) fail($sformatf("bypass: %0d of %0d frames exact in the window", tally_exact, tally_frames));
    endtask

    // Datapath reset with EQ_CTRL written in the first host access after it; returns when the
    // write has gone out.
    task automatic datapath_reset_with(input logic [15:0] eq_ctrl, output real done);
        allow_cut($realtime, $realtime + 26 * host_period + 4 * core_period, 1'b0);
        queue_write(SOFT_RESET, RESET_DATAPATH);
        queue_write(EQ_CTRL, eq_ctrl);
        wait_host_drained();
        done = $realtime;
    endtask

    // A datapath reset while the taps train on the 7.0 MHz band limit. The shift of 15 written
    // after it acts as 10, so the taps train again as from rst_n and the window after the reset
    // must be exact. A second datapath reset with adaptation off must then leave the identity
    // taps, whose frames are those of the bypass and not exact. The bypass itself is not used
    // there because it hides the taps.
    task automatic test_eq_band_reset();
        int offset;
        real start;
        channel_start(CHANNEL_BAND, 16'h0029, start, offset);
        wait_time(start + TRAINING_RESET_US * 1000.0 - $realtime);

        note("datapath reset in training, EQ_CTRL 0x003D");
        datapath_reset_with(16'h003D, start);
        tally_start(start + TRAINED_FROM_US * 1000.0, start + WINDOW_UNTIL_US * 1000.0);
        tally_wait("trained after the reset", start);
        if (tally_exact != tally_frames) begin
            fail($sformatf("trained after the reset: %0d of %0d frames exact in the window", tally_exact, tally_frames));
        end
        expect_register(EQ_CTRL, 16'h003D, 16'hFFFF);

        note("datapath reset, adaptation off");
        datapath_reset_with(16'h0028, start);
        tally_start(start + TRAINED_FROM_US * 1000.0, start + WINDOW_UNTIL_US * 1000.0);
        tally_wait("identity taps after the reset", start);
        if (tally_frames > 0 && tally_exact == tally_frames) begin
            fail("adaptation off after a datapath reset: every frame of the window is exact, so the trained taps survived it");
        end
        expect_lock_kept("identity taps after the reset", offset);
    endtask

    localparam real FIRST_BANK_US = 80.0;

    // A datapath reset with the pairing locked on a clean signal. The first survivor bank after
    // the reset is traced back in full, so two exact frames in a row must come from it.
    task automatic test_first_bank();
        int  offset;
        real reset_time;
        set_skew(0);
        chip_reset();
        wait_locked(150000.0, offset);
        wait_good_frames(2, 250000.0);
        bits_resync(1'b0);
        allow_cut($realtime, $realtime + 18 * host_period + 4 * core_period, 1'b0);
        queue_write(SOFT_RESET, RESET_DATAPATH);
        wait_host_drained();
        reset_time = $realtime;
        bits_back_from = reset_time;
        bits_back_run = 0;
        bits_back_time = -1.0;
        while (bits_back_time < 0.0 && $realtime < reset_time + 250000.0) @(posedge core_clk);
        if (bits_back_time < 0.0) begin
            fail("no two exact bit frames in a row within 250 us of a datapath reset");
        end else begin
            note($sformatf("two exact bit frames in a row %0.1f us after the datapath reset", (bits_back_time - reset_time) / 1000.0));
            if (bits_back_time - reset_time > FIRST_BANK_US * 1000.0) begin
                fail($sformatf("two exact bit frames in a row only %0.1f us after a datapath reset, not from the first survivor bank",
                               (bits_back_time - reset_time) / 1000.0));
            end
        end
        wait_good_frames(2, 250000.0);
    endtask

    // A tone at a quarter of the sample rate gives a discriminator sequence of period 4, which
    // FIR taps of equal weight at -4 to -1 and +1 to +4 turn into the constant 64 x weight. The
    // interpolator returns that constant at every mu, and the levels put the decision 40 above it,
    // so every bit must be 0.
    localparam int TONE_WEIGHT = 80;
    localparam int TONE_MARGIN = 40;

    task automatic test_farrow_tone();
        int offset;
        int constant;
        int wrong;
        signal_fast = 1'b1;
        signal_length = 16382;
        set_skew(0);
        chip_reset();
        write_register(EQ_CTRL, 16'h002A);
        wait_locked(150000.0, offset);
        wait_good_frames(2, 250000.0);

        // frames of the change-over are not checked
        bits_uniform_from = 1.0e17;
        signal_tone = 1'b1;
        constant = 64 * TONE_WEIGHT;
        for (int k = 0; k < 11; k++) begin
            fir_coef[k] = (k >= 6 && k <= 9) ? TONE_WEIGHT : 0;
            fir_coef[20 - k] = fir_coef[k];
            write_register(8'h10 + 8'(k), 16'(fir_coef[k]));
        end
        for (int n = 0; n < 8; n++) begin
            write_register(8'h20 + 8'(n), 16'(n[1] ? constant + 3 * TONE_MARGIN : constant - TONE_MARGIN));
        end
        bits_uniform_from = $realtime + 120000.0;
        write_register(SNAP_CTRL, 16'h0001);
        snapshot_check(16, 200000.0);
        wrong = 0;
        for (int n = fir_taps; n < 1024; n++) if (snap_fir[n] != constant) wrong++;
        if (wrong > 0) fail($sformatf("%0d FIR samples of the tone differ from %0d", wrong, constant));
        wait_time(bits_uniform_from + 300000.0 - $realtime);
        note($sformatf("%0d bit frames of the tone checked", bits_uniform_frames));
        if (bits_uniform_frames < 12) fail($sformatf("only %0d bit frames of the tone", bits_uniform_frames));
    endtask

    // Each threshold of the gain rule, probed 1% below and above by moving AGC_TARGET against the
    // measured window power.
    // Lane Q's reset stepped one lane clock edge at a time: the read side must stay held through
    // the 22nd edge after the write and be released after the 23rd.
    task automatic test_lane_steps();
        int offset;
        int edges;
        int edge_gap;
        int released;
        logic [15:0] status;
        set_skew(0);
        chip_reset();
        wait_locked(150000.0, offset);
        bits_strict = 1'b0;
        // both lanes stop, so that lane I's FIFO does not fill while lane Q steps
        @(posedge adc_q_clk);
        lane_stopped = '{1'b1, 1'b1};
        wait_time(100.0);
        edges = lane_edges[1];
        edge_gap = lane_edges[0] - lane_edges[1];
        queue_write(SOFT_RESET, RESET_LANE_Q);
        wait_host_drained();
        wait_time(2000.0);
        if (lane_edges[1] != edges) fail("lane Q ran while stopped");
        released = 0;
        for (int step = 0; step <= 30 && released == 0; step++) begin
            if (step > 0) begin
                lane_stopped[1] = 1'b0;
                @(posedge adc_q_clk);
                lane_stopped[1] = 1'b1;
            end
            wait_time(1000.0);
            read_register(STATUS, status);
            if (status[7] === 1'b0) released = step;
            else if (status[7] !== 1'b1) fail($sformatf("STATUS 0x%04x after %0d lane Q edges", status, step));
        end
        if (released != 23) fail($sformatf("lane Q's read side released after %0d lane clock edges, expected 23", released));
        else note("lane Q's read side released after the 23rd lane clock edge");
        // lane Q resumes at the index that lane I holds
        lane_edges[1] = lane_edges[0] - edge_gap;
        lane_stopped = '{1'b0, 1'b0};
        wait_locked(150000.0, offset);
        expect_offset(offset, 0);
    endtask

    task automatic probe_agc_thresholds();
        real thresholds [6] = '{0.25, 0.5, 0.84, 1.19, 2.0, 4.0};
        real window;
        real ratio;
        real mean;
        int changes;
        int step;
        logic [5:0] gain_before;
        window = 256.0 * lane_period;
        foreach (thresholds[k]) begin
            for (int side = 0; side < 2; side++) begin
                wait_agc_settled(120000.0);
                mean = window_ratio($realtime) * 5625.0;
                ratio = thresholds[k] * (side == 1 ? 1.01 : 0.99);
                changes = agc_changes;
                gain_before = agc_gain;
                write_register(AGC_TARGET, 16'(round_real(mean / ratio)));
                wait_time(2.0 * window);
                step = agc_changes > changes ? agc_change_codes[changes] - int'(gain_before) : 0;
                if (step != rule_step(ratio)) begin
                    fail($sformatf("window power %0.3f of the target moves the gain by %0d, the rule gives %0d", ratio, step,
                                   rule_step(ratio)));
                end
                write_register(AGC_TARGET, 16'h15F9);
            end
        end
        wait_agc_settled(120000.0);
    endtask

    // settled: no gain change for 4.5 windows since the input level changed
    task automatic wait_agc_settled(input real timeout);
        real deadline;
        real since;
        deadline = $realtime + timeout;
        since = $realtime;
        while ($realtime < deadline) begin
            wait_time(1000.0);
            if (agc_change_times[agc_change_times.size() - 1] > since) since = agc_change_times[agc_change_times.size() - 1];
            if ($realtime - since > 4.5 * 256.0 * lane_period) return;
        end
        fail("AGC does not settle");
    endtask

    // The first discriminator sample after a datapath reset and after rst_n must be the first
    // angle itself. Both lanes stop before the reset and run again only once a post-detection
    // snapshot is capturing, so sample 0 of the snapshot is the first pair after the reset.
    // The envelope is nearly constant, so each amplitude holds some bits of the CORDIC's x
    // still. The test runs at half the usual amplitude, with the AGC target matched to it, to
    // set those bits the other way.
    localparam logic [15:0] HALF_TARGET = 16'd1406;

    task automatic test_disc_reset();
        int offset;
        set_skew(0);
        input_amplitude = TARGET_AMPLITUDE / 2.0;
        chip_reset();
        write_register(AGC_TARGET, HALF_TARGET);
        wait_locked(150000.0, offset);
        expect_offset(offset, 0);
        bits_strict = 1'b0;
        note("datapath reset");
        first_after_reset(1'b0);
        note("rst_n");
        first_after_reset(1'b1);
    endtask

    task automatic first_after_reset(input bit chip);
        int checked;
        real deadline;
        logic [15:0] status;

        // both lanes stop at the same sample, and the pairing empties their FIFOs
        @(posedge adc_q_clk);
        wait_time(1.0);
        lane_stopped[0] = 1'b1;
        lane_stopped[1] = 1'b1;
        wait_time(20.0 * lane_period);

        // after rst_n the offset is forced, so that pairs leave at once and pair one instant
        if (chip) begin
            chip_reset();
            write_register(AGC_TARGET, HALF_TARGET);
            write_register(ALIGN_CTRL, 16'h0001);
        end else begin
            soft_reset(RESET_DATAPATH);
        end
        write_register(SNAP_CTRL, 16'h0001);
        snap_after_reset = 1'b1;
        checked = snap_checked_pairs;
        snap_next_index = 0;
        write_register(COMMAND, COMMAND_SNAPSHOT);
        read_register(STATUS, status);
        if (status[5] !== 1'b1) fail($sformatf("STATUS 0x%04x, no snapshot under way before the lanes run", status));
        lane_stopped[0] = 1'b0;
        lane_stopped[1] = 1'b0;

        deadline = $realtime + 200000.0;
        while (snap_checked_pairs - checked < 1024 && $realtime < deadline) @(posedge core_clk);
        if (snap_checked_pairs - checked < 1024) begin
            fail($sformatf("snapshot after the reset: %0d of 16 frames checked", (snap_checked_pairs - checked) / 64));
        end
        snap_after_reset = 1'b0;
        wait_snapshot_idle(200000.0);
    endtask

    // PLACED WRITES
    // A write whose last nibble the host port takes at edge_time. The host clock's low phase is
    // stretched once to put an edge there, so the host port must be idle and edge_time at least
    // 13 host cycles ahead.
    task automatic place_write(input logic [7:0] address, input logic [15:0] data, input real edge_time);
        real now_edge;
        real stretch;
        @(posedge host_clk);
        now_edge = $realtime;
        if (host_queue.size() > 0 || host_calls.size() > 0 || edge_time - now_edge < 13.0 * host_period) begin
            fail($sformatf("a write %0.1f ns ahead cannot be placed", edge_time - now_edge));
            return;
        end
        stretch = edge_time - now_edge - host_period;
        stretch = stretch - host_period * $floor(stretch / host_period);
        host_stretch = stretch;
        wait_time(edge_time - 10.0 * host_period - 25.0 - $realtime);
        queue_write(address, data);
    endtask

    // RESET LANDING
    // A placed output port reset is seen at the port as the first idle byte where a frame is cut,
    // or, where no byte was cut, as a first frame that starts restart_delay after that slot.
    // landing_mean is the mean time from the write's last nibble to that slot.
    real landing_mean = 0.0;
    int  landings = 0;
    real restart_delay = -1.0;

    task automatic landing_seen(input real write_edge, input real slot_time);
        landing_mean = (landing_mean * landings + (slot_time - write_edge)) / (landings + 1);
        landings++;
    endtask

    task automatic restart_seen(input real delay);
        if (restart_delay < 0.0) restart_delay = delay;
        if (delay - restart_delay > core_period || restart_delay - delay > core_period) begin
            fail($sformatf("the first frame after an output port reset starts %0.1f ns after the cut, once %0.1f ns", delay,
                           restart_delay));
        end
    endtask

    // OUTPUT PORT RESET IN BIT FRAMES
    // A reset placed on each byte 0 to 33 of frame F of a bank's burst of four, one bank at a
    // time. Byte b is cut when bytes 0 to b - 1 left the port and byte b did not. The sequence
    // anchor judges every whole frame across the cuts: a frame cut after its number byte takes its
    // number with it, and one cut before is sent again whole under the same number.
    // Byte 0 of frame 0 leaves no trace at the port, and the burst's start is predicted from an
    // earlier one only to within a slot. A landing counts as byte 0 there only when it is too late
    // for the slot before the frame by the latest start seen against the prediction, and the
    // test aims it so.
    task automatic test_out_cut_bits();
        localparam int FRAME_SLOTS = 35;      // 34 bytes and an idle byte
        int    target_frame;
        int    offset;
        real   slot;
        real   bank_period;
        real   reference;
        real   predicted;
        real   expected_start;
        real   target_time;
        real   write_edge;
        real   landing;
        real   residual_worst;
        real   residual_late;              // latest burst start against its prediction
        int    residuals;
        int    hits [34];
        int    missing;
        int    target;
        int    hit;
        int    burst [$];
        int    cut_entry;
        int    whole;
        string hit_list;
        event_delay_taken = 1'b1;
        target_frame = int'(event_delay_us);
        if (target_frame < 0 || target_frame > 3 || $itor(target_frame) != event_delay_us) begin
            fail($sformatf("out_cut_bits takes a frame of 0 to 3, not %0.1f", event_delay_us));
            return;
        end
        set_skew(0);
        chip_reset();
        wait_locked(150000.0, offset);
        wait_good_frames(4, 300000.0);
        anchor_start();
        anchor_alone = 1'b1;
        slot = 2.0 * core_period;
        bank_period = 4096.0 * lane_period;     // 1,024 bits of 4 samples
        landing_mean = 250.0;
        landings = 0;
        restart_delay = -1.0;
        residual_worst = 0.0;
        residual_late = -1.0e9;
        residuals = 0;
        foreach (hits[k]) hits[k] = 0;
        hit_list = "";
        missing = 34;

        // reference burst
        begin
            int bursts;
            bursts = bit_bursts;
            while (bit_bursts == bursts) @(posedge core_clk);
            reference = bit_burst_start;
        end

        for (int attempt = 0; attempt < 80 && missing > 0; attempt++) begin
            // lowest byte not yet cut, landing in the middle of its slot on average
            // byte 0 last, once a cut at byte 1 has shown how long the restart takes
            target = 1;
            while (target < 34 && hits[target] > 0) target++;
            if (target == 34) target = 0;
            predicted = reference;
            while (predicted - $realtime < 3000.0) predicted += bank_period;
            expected_start = predicted + target_frame * FRAME_SLOTS * slot;
            target_time = expected_start + target * slot;
            if (target_frame == 0 && target == 0) target_time = expected_start + residual_late - slot / 2.0;
            // the first landing in the middle of the frame
            if (landings == 0) target_time = expected_start + 17 * slot;
            write_edge = target_time - landing_mean;
            log_clear();
            allow_cut(target_time - 1000.0, target_time + 1000.0, 1'b1);
            place_write(SOFT_RESET, RESET_OUTPUT, write_edge);
            wait_time(predicted + 6 * FRAME_SLOTS * slot + 1000.0 - $realtime);

            // the bit frames of this burst, in order
            burst.delete();
            foreach (log_kind[k]) if (log_kind[k] == FRAME_BITS && log_start[k] > predicted - 2000.0) burst.push_back(k);
            if (burst.size() == 0) begin
                fail("no bit frame in a burst with an output port reset");
                continue;
            end
            cut_entry = -1;
            whole = 0;
            foreach (burst[n]) begin
                if (log_length[burst[n]] < 34) cut_entry = n;
                else whole++;
            end

            // where the reset landed
            hit = -99;
            landing = -1.0;
            if (cut_entry >= 0) begin
                landing = log_end[burst[cut_entry]];
                if (cut_entry + 1 < burst.size()) restart_seen(log_start[burst[cut_entry + 1]] - landing);
                if (cut_entry == target_frame) hit = log_length[burst[cut_entry]];
                else hit = -cut_entry - 10;
            end else if (restart_delay > 0.0 && burst.size() > target_frame) begin
                if (target_frame > 0) expected_start = log_start[burst[target_frame - 1]] + FRAME_SLOTS * slot;
                if (log_start[burst[target_frame]] - expected_start > 4.0 * slot) begin
                    landing = log_start[burst[target_frame]] - restart_delay;
                    hit = $rtoi((landing - expected_start) / slot + 100.5) - 100;
                    if (target_frame == 0) hit = residuals >= 8 && landing > expected_start + residual_late - slot + 1.0 ? 0 : -1;
                end
            end
            if (landing > 0.0) landing_seen(write_edge, landing);

            // the burst's first frame sets the reference when the reset came after its start
            if (landing > log_start[burst[0]] || (landing < 0.0 && log_start[burst[0]] - predicted < 2.0 * slot
                                                                && predicted - log_start[burst[0]] < 2.0 * slot)) begin
                if (log_start[burst[0]] - predicted > residual_worst) residual_worst = log_start[burst[0]] - predicted;
                if (predicted - log_start[burst[0]] > residual_worst) residual_worst = predicted - log_start[burst[0]];
                if (log_start[burst[0]] - predicted > residual_late) residual_late = log_start[burst[0]] - predicted;
                residuals++;
                reference = log_start[burst[0]];
            end

            // every frame of the bank arrives whole but the one cut after its number byte
            if (whole != (cut_entry >= 0 && log_length[burst[cut_entry]] >= 2 ? 3 : 4)) begin
                fail($sformatf("%0d whole bit frames in a burst whose frame %0d was cut at byte %0d", whole, cut_entry,
                               cut_entry >= 0 ? log_length[burst[cut_entry]] : -1));
            end
            if (hit >= 0 && hit <= 33) begin
                if (hits[hit] == 0) missing--;
                hits[hit]++;
            end
            hit_list = {hit_list, $sformatf(" %0d", hit)};
            note($sformatf("out_cut_bits: frame %0d, byte %0d aimed, %0s, landing mean %0.1f ns", target_frame, target,
                           hit >= 0 ? $sformatf("byte %0d cut", hit) : hit == -99 ? "no landing seen"
                                    : hit <= -10 ? $sformatf("frame %0d cut", -hit - 10) : $sformatf("slot %0d before the frame", -hit),
                           landing_mean));
        end
        note($sformatf("out_cut_bits: frame %0d, bytes cut in order:%s", target_frame, hit_list));
        note($sformatf("out_cut_bits: %0d burst starts within %0.1f ns of the prediction, at most %0.1f ns late; restart %0.1f ns after the cut",
                       residuals, residual_worst, residual_late, restart_delay));
        for (int k = 0; k < 34; k++) if (hits[k] == 0) fail($sformatf("byte %0d of bit frame %0d was never cut", k, target_frame));

        // whole frames again after the last cut
        whole = anchor_frames;
        wait_time(2.0 * bank_period);
        if (anchor_frames - whole < 4) fail($sformatf("%0d whole bit frames in two banks after the last cut", anchor_frames - whole));
        if (anchor_frames < 40) fail($sformatf("only %0d whole bit frames checked against the sequence anchor", anchor_frames));
        note($sformatf("%0d whole bit frames on the anchor, %0d numbers taken by cut frames", anchor_frames, anchor_skips));
    endtask

    // OUTPUT PORT RESET IN SNAPSHOT FRAMES
    // Raw and post-detection snapshots with a reset placed on one of bytes 250 to 257 of every
    // odd frame, frame 15 included, until each byte has been cut in both kinds and frame 15 in
    // each of its last four. Every index must then arrive whole exactly once, and STATUS[5] must
    // read 1 until frame 15 has been sent whole. A reset placed on byte 258, the slot after the
    // last byte, leaves the frame whole, and it must not be sent again.
    task automatic test_out_cut_snapshot();
        int    offset;
        real   slot;
        real   start;
        real   target_time;
        real   write_edge;
        real   landing;
        real   previous_start;
        int    index;
        int    last_index;
        int    target;
        int    hit;
        int    entry;
        int    hits [2][9];
        int    last_hits [4];
        int    missing;
        bit    post;
        logic [15:0] status;
        real   deadline;
        string hit_list;
        set_skew(0);
        chip_reset();
        wait_locked(150000.0, offset);
        wait_good_frames(2, 200000.0);
        anchor_start();
        anchor_alone = 1'b1;
        slot = 2.0 * core_period;
        landing_mean = 250.0;
        landings = 0;
        restart_delay = -1.0;
        foreach (hits[k, n]) hits[k][n] = 0;
        foreach (last_hits[k]) last_hits[k] = 0;
        missing = 22;
        hit_list = "";

        for (int pass = 0; pass < 8 && missing > 0; pass++) begin
            post = pass % 2;
            write_register(SNAP_CTRL, {15'h0000, post});
            snap_whole_clear();
            log_clear();
            snap_next_index = 0;
            write_register(COMMAND, COMMAND_SNAPSHOT);
            last_index = -1;
            previous_start = $realtime;
            while (last_index < 15) begin
                // the first start of the next index; a frame sent again is let through
                deadline = $realtime + 40000.0;
                while (!(in_frame && frame_bytes[0] == FRAME_SNAPSHOT && frame_length >= 2 && frame_start_time > previous_start)
                       && $realtime < deadline) @(posedge core_clk);
                if ($realtime >= deadline) begin
                    fail($sformatf("no snapshot frame after frame %0d", last_index));
                    break;
                end
                start = frame_start_time;
                previous_start = start;
                index = frame_bytes[1];
                if (index <= last_index) continue;
                last_index = index;
                if (index % 2 == 0) continue;

                // lowest byte not yet cut in this kind; frame 15 takes its last four first
                target = 0;
                while (target < 8 && hits[post][target] > 0) target++;
                if (index == 15) begin
                    for (int k = 7; k >= 4; k--) if (last_hits[k - 4] == 0) target = k;
                end
                target_time = start + (250 + target) * slot;
                write_edge = target_time - landing_mean;
                allow_cut(start - 1.0, target_time + 1000.0, 1'b1);
                place_write(SOFT_RESET, RESET_OUTPUT, write_edge);
                wait_time(target_time + 2000.0 - $realtime);

                // the frame aimed at, and the first frame after it
                entry = -1;
                foreach (log_start[k]) if (log_start[k] == start) entry = k;
                hit = -99;
                landing = -1.0;
                if (entry < 0) begin
                    fail("the snapshot frame aimed at is not in the frame log");
                end else if (log_length[entry] < 258) begin
                    landing = log_end[entry];
                    hit = log_length[entry];
                    if (entry + 1 < log_start.size()) restart_seen(log_start[entry + 1] - landing);
                end else if (restart_delay > 0.0 && entry + 1 < log_start.size()
                             && log_start[entry + 1] - log_end[entry] > 4.0 * slot) begin
                    landing = log_start[entry + 1] - restart_delay;
                    hit = $rtoi((landing - start) / slot + 0.5);
                end
                if (landing > 0.0) landing_seen(write_edge, landing);
                if (hit >= 250 && hit <= 258) begin
                    if (hits[post][hit - 250] == 0) missing--;
                    hits[post][hit - 250]++;
                    if (index == 15 && hit >= 254 && hit <= 257) begin
                        if (last_hits[hit - 254] == 0) missing--;
                        last_hits[hit - 254]++;
                    end
                end
                hit_list = {hit_list, $sformatf(" %0d:%0d", index, hit)};
                note($sformatf("out_cut_snapshot: %0s frame %0d, byte %0d aimed, %0s, landing mean %0.1f ns",
                               post ? "post-detection" : "raw", index, 250 + target,
                               hit == -99 ? "no landing seen" : hit < 258 ? $sformatf("byte %0d cut", hit)
                                          : $sformatf("reset %0d slots after the frame's start", hit), landing_mean));
            end

            // STATUS[5] falls only once frame 15 has been sent whole
            deadline = $realtime + 40000.0;
            status = 16'h0020;
            while (status[5] === 1'b1 && $realtime < deadline) begin
                read_register(STATUS, status);
                if (status[5] === 1'b0 && snap_whole[15] == 0) begin
                    fail("STATUS[5] reads 0 before snapshot frame 15 was sent whole");
                end
            end
            if (status[5] !== 1'b0) fail("STATUS[5] still reads 1 after snapshot frame 15");
            wait_time(2000.0);
            for (int n = 0; n < 16; n++) begin
                if (snap_whole[n] != 1) fail($sformatf("%0s snapshot frame %0d arrived whole %0d times",
                                                       post ? "post-detection" : "raw", n, snap_whole[n]));
            end
        end
        note($sformatf("out_cut_snapshot: frame:byte cut in order:%s", hit_list));
        for (int k = 0; k < 2; k++) begin
            for (int n = 0; n < 9; n++) begin
                if (hits[k][n] == 0) fail($sformatf("byte %0d of %0s snapshot frames was never cut", 250 + n,
                                                    k ? "post-detection" : "raw"));
            end
        end
        for (int n = 0; n < 4; n++) if (last_hits[n] == 0) fail($sformatf("byte %0d of snapshot frame 15 was never cut", 254 + n));
        if (snap_checked_pairs < 4096) fail($sformatf("only %0d snapshot samples checked", snap_checked_pairs));
    endtask

    // A snapshot command that lands while bytes 254 to 256 of frame 15 are on the port is ignored.
    // A command is placed by the time from its last nibble to the start of a status frame, which
    // a status request starts one byte slot after the first launch edge that sees it while the port
    // is idle. A snapshot command is seen at that edge too.
    task automatic test_out_late_command();
        int    offset;
        real   slot;
        real   command_mean;
        real   write_edge;
        real   start;
        int    entry;
        int    frames;
        logic [15:0] status;
        real   deadline;
        set_skew(0);
        chip_reset();
        wait_locked(150000.0, offset);
        wait_good_frames(2, 200000.0);
        anchor_start();
        anchor_alone = 1'b1;
        slot = 2.0 * core_period;

        // status requests on an idle port, between bursts of bit frames
        command_mean = 0.0;
        for (int trial = 0; trial < 4; trial++) begin
            frames = bit_bursts;
            while (bit_bursts == frames) @(posedge core_clk);
            log_clear();
            write_edge = bit_burst_start + 20000.0 + trial * 7.3;
            place_write(COMMAND, COMMAND_STATUS, write_edge);
            wait_time(write_edge + 3000.0 - $realtime);
            entry = -1;
            foreach (log_kind[k]) if (log_kind[k] == FRAME_STATUS && entry < 0) entry = k;
            if (entry < 0) begin
                fail("no status frame for a status request on an idle port");
                return;
            end
            command_mean += (log_start[entry] - slot - write_edge) / 4.0;
        end
        status_frame_words.delete();
        note($sformatf("snapshot command: a command is seen %0.1f ns after its last nibble", command_mean));

        // and one after frame 15 has ended, which must start a snapshot
        for (int target = 254; target <= 259; target++) begin
            if (target == 257 || target == 258) continue;
            write_register(SNAP_CTRL, 16'h0000);
            snap_whole_clear();
            log_clear();
            snap_next_index = 0;
            write_register(COMMAND, COMMAND_SNAPSHOT);
            deadline = $realtime + 200000.0;
            while (!(in_frame && frame_bytes[0] == FRAME_SNAPSHOT && frame_length >= 2 && frame_bytes[1] == 8'd15)
                   && $realtime < deadline) @(posedge core_clk);
            if ($realtime >= deadline) begin
                fail("no snapshot frame 15");
                return;
            end
            start = frame_start_time;
            write_edge = start + target * slot - command_mean;
            place_write(COMMAND, COMMAND_SNAPSHOT, write_edge);
            wait_time(start + 258 * slot + 40000.0 - $realtime);
            frames = 0;
            entry = -1;
            foreach (log_kind[k]) begin
                if (log_kind[k] == FRAME_SNAPSHOT && log_start[k] == start) entry = k;
                if (log_kind[k] == FRAME_SNAPSHOT && log_start[k] > start) frames++;
            end
            note($sformatf("snapshot command placed on %0s of frame 15: %0d snapshot frames in the next 40 us",
                           target < 258 ? $sformatf("byte %0d", target) : "the slot after the end", frames));
            if (entry < 0 || log_length[entry] != 258) begin
                fail($sformatf("snapshot frame 15 with a command on byte %0d is not whole", target));
            end
            if (target < 258 && frames > 0) fail($sformatf("a snapshot command placed on byte %0d of frame 15 started a snapshot", target));
            if (target > 258 && frames == 0) fail("a snapshot command placed after frame 15 started no snapshot");
            read_register(STATUS, status);
            if (status[5] !== 1'b0 && target < 258) begin
                fail($sformatf("STATUS[5] reads 1 after a snapshot command placed on byte %0d of frame 15", target));
            end
            wait_snapshot_idle(200000.0);
        end
    endtask
