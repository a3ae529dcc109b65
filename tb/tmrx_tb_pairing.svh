    // PAIRING LIMITS
    real pair_threshold_db = 7.9;          // detector threshold in the ADC bandwidth
    real pair_lock_limit_us = 1500.0;      // from the threshold up
    real pair_fast_db = 14.0;              // from here up, no slower than release 1.0
    real pair_fast_limit_us = 71.0;        // release 1.0's slowest lock in this bench
    real pair_fade_depth_db = 10.0;        // fade level below the threshold
    real pair_fade_us = 5000.0;
    real pair_bits_back_us = 300.0;        // two exact bit frames in a row out of the port after a fade

    // skew following: limit by signal level (14 dB up, 7.9 dB up) and move (one, two samples)
    real move_limit_us [2][2] = '{'{40.0, 60.0}, '{300.0, 500.0}};
    real move_span_extra_us = 20.0;        // bits may be wrong until this long after the limit

    function automatic real lock_limit(input real snr_db);
        return snr_db >= pair_fast_db ? pair_fast_limit_us : pair_lock_limit_us;
    endfunction

    // SIGNAL LEVELS
    // SNR is amplitude^2 / (2 sigma^2) at the amplifier input, so the AGC leaves it unchanged.
    function automatic real sigma_for(input real snr_db, input real amplitude);
        return amplitude / $sqrt(2.0 * $pow(10.0, snr_db / 10.0));
    endfunction

    task automatic set_snr(input real snr_db);
        signal_on = 1'b1;
        input_amplitude = TARGET_AMPLITUDE;
        noise_sigma = sigma_for(snr_db, TARGET_AMPLITUDE);
    endtask

    task automatic set_clean();
        signal_on = 1'b1;
        input_amplitude = TARGET_AMPLITUDE;
        noise_sigma = 0.0;
    endtask

    // RESTART TIMES
    real pair_reset_time = 0.0;

    always @(posedge rst_n) pair_reset_time = $realtime;

    // The search restarts after the write's last nibble, which left at most two host edges before
    // the queue ran empty. Counting from that edge makes every lock time an upper bound.
    task automatic command_restart(output real start);
        queue_write(COMMAND, COMMAND_SEARCH);
        wait_host_drained();
        start = $realtime - 2.0 * host_period;
    endtask

    // STATUS POLLING
    // STATUS is read back to back. Lock happened after the request of the last unlocked read
    // and before the answer of the first locked one, which bound the lock time. A read requested
    // after the limit that still shows no lock fails. Polling goes on to 1.5 times the limit, so
    // that a slow lock is still measured.

    task automatic measure_lock(input real start, input real limit_us, input string label, output real lock_us,
                                output int offset);
        logic [15:0] status;
        real asked;
        real last_unlocked;
        real earliest;
        bit  late;
        last_unlocked = start;
        late = 1'b0;
        offset = 99;
        lock_us = -1.0;
        forever begin
            asked = $realtime;
            read_register(STATUS, status);
            if (status[0] === 1'b1) begin
                offset = int'($signed(status[4:1]));
                lock_us = ($realtime - start) / 1000.0;
                earliest = (last_unlocked - start) / 1000.0;
                note($sformatf("%s: locked at offset %0d after %0.1f to %0.1f us (limit %0.0f us)", label, offset,
                               earliest, lock_us, limit_us));
                return;
            end
            last_unlocked = asked;
            if (!late && asked - start > limit_us * 1000.0) begin
                late = 1'b1;
                fail($sformatf("%s: not locked %0.1f us after the restart, limit %0.0f us, STATUS 0x%04x", label,
                               (asked - start) / 1000.0, limit_us, status));
            end
            if (asked - start > 1.5 * limit_us * 1000.0) begin
                note($sformatf("%s: still not locked after %0.1f us", label, (asked - start) / 1000.0));
                return;
            end
        end
    endtask

    // STATUS read back to back for a time. Lock must hold at the offset given, or stay off when the
    // offset is 99.
    task automatic watch_status(input real duration, input int offset, input string label);
        logic [15:0] status;
        real ending;
        int  reads;
        int  wrong;
        ending = $realtime + duration;
        reads = 0;
        wrong = 0;
        while ($realtime < ending) begin
            read_register(STATUS, status);
            reads++;
            if (offset == 99 && status[0] !== 1'b0) begin
                if (wrong == 0) fail($sformatf("%s: locked at offset %0d, STATUS 0x%04x", label, $signed(status[4:1]),
                                               status));
                wrong++;
            end
            if (offset != 99 && (status[0] !== 1'b1 || int'($signed(status[4:1])) != offset)) begin
                if (wrong == 0) fail($sformatf("%s: STATUS 0x%04x, locked at offset %0d before", label, status, offset));
                wrong++;
            end
        end
        note($sformatf("%s: %0d STATUS reads over %0.1f us, %0d wrong", label, reads, duration / 1000.0, wrong));
    endtask

    // The pairs in use must be of one instant: a raw snapshot frame is compared with what the
    // lanes drove, noise included.
    task automatic check_pairs(input int offset, input int skew, input bit wait_idle);
        int checked;
        checked = snap_checked_pairs;
        snapshot_check(1, 60000.0);
        if (snap_checked_pairs > checked) note($sformatf("  offset %0d pairs I and Q of one instant at a skew of %0d",
                                                         offset, skew));
        expect_offset(offset, skew);
        if (wait_idle) wait_snapshot_idle(200000.0);
    endtask

    // BIT ERROR COUNT
    // Every bit frame is compared with the sent bits from the place that the bit checker found,
    // so that a wrong bit costs no realignment. A frame with more than a quarter wrong is a slip,
    // is left out, and the count starts again from the checker's next alignment.
    bit     ber_counting = 1'b0;
    bit     ber_anchored = 1'b0;
    int     ber_start = 0;                 // first bit of the frame numbered ber_sequence
    int     ber_sequence = 0;
    longint ber_bits = 0;
    longint ber_errors = 0;
    int     ber_frames = 0;
    int     ber_slips = 0;
    logic [7:0] ber_bytes [34];
    int     ber_length = 0;

    always @(posedge out_clk) begin
        if (ber_counting && rst_n === 1'b1 && out_frame === 1'b1) begin
            if (ber_length < 34) ber_bytes[ber_length] = out_data;
            ber_length++;
        end else begin
            if (ber_counting && ber_length == 34 && ber_bytes[0] == FRAME_BITS) ber_frame();
            ber_length = 0;
        end
    end

    task automatic ber_frame();
        int first;
        int wrong;
        logic [7:0] distance;
        if (!ber_anchored) begin
            if (!bits_aligned) return;
            ber_start = bits_next;
            ber_sequence = bits_sequence + 1;
            ber_anchored = 1'b1;
        end
        distance = ber_bytes[1] - 8'(ber_sequence);
        first = (ber_start + 256 * int'(distance)) % PERIOD_BITS;
        wrong = 0;
        for (int k = 0; k < 256; k++) if (ber_bytes[2 + k / 8][7 - k % 8] != bit_table[(first + k) % PERIOD_BITS]) wrong++;
        if (wrong > 64) begin
            ber_slips++;
            ber_anchored = 1'b0;
            note($sformatf("bit frame %0d has %0d wrong bits against the last alignment: a slip", ber_bytes[1], wrong));
            return;
        end
        ber_frames++;
        ber_bits += 256;
        ber_errors += wrong;
    endtask

    task automatic report_ber(input real snr_db);
        real rate;
        rate = ber_bits > 0 ? $itor(ber_errors) / $itor(ber_bits) : 0.0;
        note($sformatf("bit errors at %0.2f dB: %0d wrong in %0d bits (%0d frames), BER %0.2e, %0d slips", snr_db,
                       ber_errors, ber_bits, ber_frames, rate, ber_slips));
        if (ber_bits == 0) fail("no bit frame was counted for the error rate");
    endtask

    // LEVEL FOLLOWING
    // After every gain update the input level moves by the same step the other way, so the
    // ADC sees a steady level while agc_gain changes at the end of every AGC window. The
    // window power is held at 0.65 of the target (one code up) or 1.55 (one code down), clear
    // of the rule's thresholds, and the direction turns near the ends of the range.
    bit  pair_follow = 1'b0;
    bit  pair_follow_rising = 1'b1;
    real pair_follow_snr_db = 0.0;

    task automatic follow_level(input real ratio);
        real snr;
        snr = $pow(10.0, pair_follow_snr_db / 10.0);
        input_amplitude = TARGET_AMPLITUDE * $sqrt(ratio / (1.0 + 1.0 / snr)) / gain_linear(agc_gain);
        noise_sigma = sigma_for(pair_follow_snr_db, input_amplitude);
    endtask

    always @(agc_gain) begin
        if (pair_follow && !$isunknown(agc_gain)) begin
            if (agc_gain > 6'd50) pair_follow_rising = 1'b0;
            if (agc_gain < 6'd14) pair_follow_rising = 1'b1;
            follow_level(pair_follow_rising ? 0.65 : 1.55);
        end
    end

    // SKEW FOLLOWING
    // The board skew moves by one or two samples while locked. From the first lane sample at the
    // new skew, STATUS is read back to back: STATUS[0] must stay 1, the offset may only step from
    // the old offset toward the new one, and it must reach the new one within the limit. The new
    // offset must pair I and Q of one instant. From 14 dB up every bit sent outside the span of
    // the limit plus 20 us after the move is checked exact, those after it at one shift, which
    // must be 0 after a move of one sample. At 7.9 dB the bits are aligned again after the span,
    // as after a restart, and must give two exact frames in a row within the bench's 250 us of the
    // span's end.
    task automatic follow_skew(input int skew, input int offset, input bit strong_signal, output int followed);
        logic [15:0] status;
        int  samples;
        int  target;
        int  moves;
        int  seen;
        int  dropped;
        int  astray;
        bit  late;
        bit  polling;
        real limit;
        real moved;
        real asked;
        real last_unlocked;
        real ending;
        string label;
        samples = skew > lane_delay[1] ? skew - lane_delay[1] : lane_delay[1] - skew;
        target = offset + skew - lane_delay[1];
        limit = move_limit_us[strong_signal ? 0 : 1][samples == 2 ? 1 : 0];
        label = $sformatf("skew %0d to %0d at %0.1f dB", lane_delay[1], skew, strong_signal ? pair_fast_db : pair_threshold_db);
        if (noise_sigma == 0.0) label = $sformatf("skew %0d to %0d without noise", lane_delay[1], skew);
        followed = 99;
        if (samples < 1 || samples > 2) begin
            fail($sformatf("%s: the specification bounds moves of one and two samples", label));
            return;
        end
        moves = skew_moves;
        set_skew(skew);
        while (skew_moves == moves) @(posedge core_clk);
        moved = skew_moved_at;
        ending = moved + (limit + move_span_extra_us) * 1000.0;
        if (strong_signal) bits_span(moved, ending, samples == 2);

        // lock on the way
        last_unlocked = moved;
        late = 1'b0;
        seen = 0;
        dropped = 0;
        astray = 0;
        polling = 1'b1;
        while (polling) begin
            asked = $realtime;
            read_register(STATUS, status);
            seen++;
            if (status[0] !== 1'b1) begin
                if (dropped == 0) fail($sformatf("%s: STATUS 0x%04x, the lock dropped while following", label, status));
                dropped++;
            end else if (int'($signed(status[4:1])) == target) begin
                followed = target;
                polling = 1'b0;
                note($sformatf("%s: on offset %0d after %0.1f to %0.1f us (limit %0.0f us), %0d reads", label, target,
                               (last_unlocked - moved) / 1000.0, ($realtime - moved) / 1000.0, limit, seen));
            end else if ((int'($signed(status[4:1])) - offset) * (int'($signed(status[4:1])) - target) > 0) begin
                if (astray == 0) fail($sformatf("%s: lock on offset %0d, outside %0d to %0d", label,
                                                $signed(status[4:1]), offset, target));
                astray++;
            end
            if (polling) begin
                last_unlocked = asked;
                if (!late && asked - moved > limit * 1000.0) begin
                    late = 1'b1;
                    fail($sformatf("%s: offset %0d %0.1f us after the move, %0d not reached within %0.0f us", label,
                                   $signed(status[4:1]), (asked - moved) / 1000.0, target, limit));
                end
                if (asked - moved > 1.5 * limit * 1000.0) begin
                    note($sformatf("%s: still not on offset %0d after %0.1f us", label, target, (asked - moved) / 1000.0));
                    polling = 1'b0;
                end
            end
        end
        if (followed == 99) return;
        check_pairs(followed, skew, 1'b1);

        // bits after the span
        if (strong_signal) begin
            while (bits_after_span < 2 && bits_span_until > bits_span_from && $realtime < ending + 200000.0) @(posedge core_clk);
            if (bits_after_span < 2) fail($sformatf("%s: %0d exact bit frames wholly after the span", label, bits_after_span));
            else note($sformatf("%s: %0d bits wrong inside the span, every bit outside it exact", label, bits_span_wrong));
            bits_span_end();
        end else begin
            while ($realtime < ending) @(posedge core_clk);
            bits_back_from = ending;
            bits_back_run = 0;
            bits_back_time = -1.0;
            bits_resync(1'b0);
            while (bits_back_time < 0.0 && $realtime < ending + 250000.0) @(posedge core_clk);
            if (bits_back_time < 0.0) fail($sformatf("%s: no two exact bit frames in a row of bits sent after the span", label));
        end
    endtask

    // TESTS

    // At the threshold: noise alone first, then a restart by rst_n at every board skew from -3 to
    // +3, each locking within the limit on an offset that pairs I and Q of one instant, then the
    // bit errors over the time that +ber_us gives.
    task automatic test_pair_threshold();
        int  offset;
        real lock_us;
        real worst;
        real ber_us;
        ber_us = 1500.0;
        void'($value$plusargs("ber_us=%f", ber_us));
        bits_strict = 1'b0;

        // noise alone, at the threshold's noise level
        set_skew(0);
        set_snr(pair_threshold_db);
        signal_on = 1'b0;
        chip_reset();
        watch_status(1000000.0, 99, "noise alone");

        worst = 0.0;
        for (int skew = -3; skew <= 3; skew++) begin
            set_skew(skew);
            set_snr(pair_threshold_db);
            chip_reset();
            measure_lock(pair_reset_time, pair_lock_limit_us, $sformatf("%0.1f dB, skew %0d", pair_threshold_db, skew),
                         lock_us, offset);
            if (lock_us > worst) worst = lock_us;
            if (offset != 99) check_pairs(offset, skew, skew == 3);
        end
        note($sformatf("slowest lock at %0.1f dB: %0.1f us", pair_threshold_db, worst));

        // bit errors at the last skew
        if (offset != 99) begin
            bits_resync(1'b0);
            ber_counting = 1'b1;
            wait_time(ber_us * 1000.0);
            ber_counting = 1'b0;
            report_ber(pair_threshold_db);
        end
    endtask

    // Lock times from rst_n and from COMMAND[2] at 23 dB at five skews, and at 11, 14 and 30 dB
    // and without noise at one skew each.
    task automatic test_pair_strong();
        int  offset;
        real lock_us;
        real start;
        int  skews [9] = '{-3, -1, 0, 2, 3, 1, -3, 3, -2};
        real levels [9] = '{23.0, 23.0, 23.0, 23.0, 23.0, 11.0, 14.0, 30.0, 99.0};
        string label;
        bits_strict = 1'b0;
        for (int n = 0; n < 9; n++) begin
            set_skew(skews[n]);
            if (levels[n] > 90.0) set_clean();
            else set_snr(levels[n]);
            label = levels[n] > 90.0 ? $sformatf("no noise, skew %0d", skews[n])
                                     : $sformatf("%0.0f dB, skew %0d", levels[n], skews[n]);
            chip_reset();
            measure_lock(pair_reset_time, lock_limit(levels[n]), {label, ", rst_n"}, lock_us, offset);
            if (offset == 99) continue;
            check_pairs(offset, skews[n], 1'b1);
            command_restart(start);
            measure_lock(start, lock_limit(levels[n]), {label, ", COMMAND[2]"}, lock_us, offset);
            if (offset != 99) check_pairs(offset, skews[n], 1'b0);
        end
        set_clean();
        bits_resync(1'b0);
        bits_strict = 1'b1;
        wait_good_frames(2, 250000.0);
    endtask

    // Locked at the level that +fade_from_db gives (the threshold unless set), the signal falls
    // to the fade level below the threshold, the noise unchanged, and comes back after the fade.
    real pair_fade_from_db = 0.0;

    task automatic fade_setup(input int skew, output int offset);
        real lock_us;
        pair_fade_from_db = pair_threshold_db;
        void'($value$plusargs("fade_from_db=%f", pair_fade_from_db));
        bits_strict = 1'b0;
        set_skew(skew);
        set_snr(pair_fade_from_db);
        chip_reset();
        measure_lock(pair_reset_time, lock_limit(pair_fade_from_db), $sformatf("%0.1f dB, skew %0d", pair_fade_from_db,
                                                                              skew), lock_us, offset);
        if (offset == 99) return;
        check_pairs(offset, skew, 1'b1);
        wait_good_frames(2, 250000.0);
    endtask

    task automatic fade_start();
        input_amplitude = TARGET_AMPLITUDE * $pow(10.0, (pair_threshold_db - pair_fade_depth_db - pair_fade_from_db) / 20.0);
        note($sformatf("fade to %0.1f dB", pair_threshold_db - pair_fade_depth_db));
    endtask

    task automatic fade_end();
        input_amplitude = TARGET_AMPLITUDE;
        note($sformatf("signal back at %0.1f dB", pair_fade_from_db));
    endtask

    // The time of the last gain change once agc_gain has held for two windows.
    task automatic wait_gain_settled(input real since, output real settled);
        real window;
        window = 256.0 * lane_period;
        settled = since;
        forever begin
            if (agc_change_times.size() > 0 && agc_change_times[agc_change_times.size() - 1] > settled) begin
                settled = agc_change_times[agc_change_times.size() - 1];
            end
            if ($realtime - settled > 2.0 * window) return;
            wait_time(1000.0);
        end
    endtask

    // Two exact bit frames in a row of bits sent after the signal's return must have left the port
    // within the bound.
    task automatic wait_bits_back(input real back);
        while (bits_back_time < 0.0 && $realtime < back + pair_bits_back_us * 1000.0) @(posedge core_clk);
        if (bits_back_time >= 0.0) note($sformatf("two exact bit frames in a row %0.1f us after the signal's return",
                                                  (bits_back_time - back) / 1000.0));
        else fail($sformatf("no two exact bit frames in a row within %0.0f us of the signal's return", pair_bits_back_us));
    endtask

    // Lock and offset hold through the fade and after it, and exact bit frames come back.
    task automatic test_pair_fade();
        int  offset;
        int  gains;
        real back;
        fade_setup(2, offset);
        if (offset == 99) return;
        event_delay();
        gains = agc_changes;
        fade_start();
        watch_status(pair_fade_us * 1000.0, offset, "in the fade");
        note($sformatf("%0d gain changes in the fade, agc_gain %0d at its end", agc_changes - gains, agc_gain));
        fade_end();
        back = $realtime;
        bits_back_from = back;
        bits_back_run = 0;
        bits_back_time = -1.0;
        bits_resync(1'b0);
        watch_status(100000.0, offset, "after the fade");
        wait_bits_back(back);
        wait_good_frames(2, 900000.0);
        if (bits_good_frames >= 2) note($sformatf("two exact bit frames in a row %0.1f us after the fade",
                                                  ($realtime - back) / 1000.0));
        watch_status(20000.0, offset, "with bits back");
    endtask

    // A search restart by command early in the fade: unlocked at once, no lock for the rest of
    // the fade, then lock within the limit of the signal's level, counted from its return, on an
    // offset that pairs I and Q of one instant.
    task automatic test_pair_fade_restart();
        int  offset;
        real start;
        real back;
        real settled;
        real lock_us;
        logic [15:0] status;
        fade_setup(-2, offset);
        if (offset == 99) return;
        event_delay();
        fade_start();
        wait_time(500000.0);
        command_restart(start);
        read_register(STATUS, status);
        if (status[0] !== 1'b0) fail($sformatf("STATUS 0x%04x after a search restart in the fade", status));
        watch_status(pair_fade_us * 1000.0 - ($realtime - start), 99, "in the fade after the restart");
        fade_end();
        back = $realtime;
        measure_lock(back, lock_limit(pair_fade_from_db), "after the fade", lock_us, offset);
        settled = agc_change_times[agc_change_times.size() - 1];
        note($sformatf("last gain change %0.1f us after the fade", (settled - back) / 1000.0));
        if (offset == 99) return;
        check_pairs(offset, -2, 1'b1);
        bits_resync(1'b0);
        wait_good_frames(2, 250000.0);
    endtask

    // Gain changes in every AGC window while searching at the threshold: every pairing window
    // holds a change, so no lock may be taken. The ADC level stays steady, so a unit that
    // counted those windows would see no ripple from the steps. Then the level holds, and the
    // unit must lock within the limit of the AGC's last change.
    task automatic test_pair_agc();
        int  offset;
        int  first;
        int  gaps;
        real follow_us;
        real lock_us;
        real window;
        real settled;
        pair_follow_snr_db = pair_threshold_db;
        void'($value$plusargs("agc_snr_db=%f", pair_follow_snr_db));
        follow_us = 1000.0;
        window = 256.0 * lane_period;
        bits_strict = 1'b0;
        set_skew(-3);
        set_snr(pair_follow_snr_db);
        chip_reset();
        first = agc_change_times.size();
        pair_follow_rising = 1'b1;
        follow_level(0.65);
        pair_follow = 1'b1;
        watch_status(follow_us * 1000.0, 99, "agc_gain changing every window");
        pair_follow = 1'b0;
        follow_level(1.0);

        // every window of the search held a change
        gaps = 0;
        for (int k = first + 1; k < agc_change_times.size(); k++) begin
            if (agc_change_times[k] - agc_change_times[k - 1] > 1.05 * window) gaps++;
        end
        note($sformatf("%0d gain changes while following, %0d gaps over one window", agc_change_times.size() - first,
                       gaps));
        if (agc_change_times.size() - first < int'(0.9 * follow_us * 1000.0 / window)) begin
            fail($sformatf("only %0d gain changes in %0.0f us", agc_change_times.size() - first, follow_us));
        end
        if (gaps > 0) fail($sformatf("%0d windows passed without a gain change while following", gaps));

        // the level holds: lock from the last change
        wait_gain_settled(agc_change_times[agc_change_times.size() - 1], settled);
        measure_lock(settled, lock_limit(pair_follow_snr_db), $sformatf("%0.1f dB, from the AGC settled",
                                                                       pair_follow_snr_db), lock_us, offset);
        if (offset != 99) check_pairs(offset, -3, 1'b1);
    endtask

    // From 14 dB: a move of one sample, then one of two samples back past the start.
    task automatic test_move_strong();
        int  offset;
        real lock_us;
        set_skew(0);
        set_snr(pair_fast_db);
        chip_reset();
        measure_lock(pair_reset_time, lock_limit(pair_fast_db), $sformatf("%0.1f dB, skew 0", pair_fast_db), lock_us, offset);
        if (offset == 99) return;
        check_pairs(offset, 0, 1'b1);
        wait_good_frames(2, 250000.0);
        event_delay();
        follow_skew(1, offset, 1'b1, offset);
        if (offset == 99) return;
        follow_skew(-1, offset, 1'b1, offset);
    endtask

    // At the threshold: the same moves, the second as a datapath reset ends, with the bits aligned
    // again after each span.
    task automatic test_move_threshold();
        int  offset;
        real lock_us;
        bits_strict = 1'b0;
        set_skew(-1);
        set_snr(pair_threshold_db);
        chip_reset();
        measure_lock(pair_reset_time, lock_limit(pair_threshold_db), $sformatf("%0.1f dB, skew -1", pair_threshold_db),
                     lock_us, offset);
        if (offset == 99) return;
        check_pairs(offset, -1, 1'b1);
        wait_good_frames(2, 250000.0);
        event_delay();
        follow_skew(-2, offset, 1'b0, offset);
        if (offset == 99) return;

        // A datapath reset leaves the lock and its check as they are, so a move that comes as
        // the reset ends is followed within the same limit.
        allow_cut($realtime, $realtime + 18 * host_period + 4 * core_period, 1'b0);
        queue_write(SOFT_RESET, RESET_DATAPATH);
        wait_host_drained();
        repeat (5) @(posedge host_clk);
        follow_skew(0, offset, 1'b0, offset);
    endtask

    // The carrier of tests/cases/margin_carrier.hex: the second-best ripple lies 1.18 times above
    // the best in every window, so no pass qualifies at level 0 or 1 (margins 1/2 and 1/4) and
    // every pass at level 2 (1/8). After COMMAND[2] the search must therefore lock on the second
    // pass at level 2, after nine windows at each of 256, 1,024 and twice 4,096 pairs with 9 to 22
    // pairs between windows, and on the offset that pairs one instant. Two skews put the right
    // offset at two places in the order in which a pass measures the offsets.
    task automatic test_pair_margin();
        int  offset;
        int  changes;
        int  skews [2] = '{-1, 3};
        real start;
        real lock_us;
        real earliest_us;
        real latest_us;
        earliest_us = (9.0 * (256 + 1024 + 2 * 4096) + 35.0 * 9.0) * lane_period / 1000.0;
        latest_us = (9.0 * (256 + 1024 + 2 * 4096) + 36.0 * 22.0) * lane_period / 1000.0 + 5.0;
        bits_strict = 1'b0;
        signal_margin = 1'b1;
        foreach (skews[k]) begin
            set_skew(skews[k]);
            chip_reset();
            wait_time(100000.0);
            changes = agc_changes;
            command_restart(start);
            measure_lock(start, latest_us, $sformatf("amplitude-modulated carrier, skew %0d, COMMAND[2]", skews[k]), lock_us,
                         offset);
            if (agc_changes != changes) fail("agc_gain changed in the search, which measures windows again");
            if (offset == 99) continue;
            if (lock_us < earliest_us) fail($sformatf("locked after %0.1f us, before two passes at level 2 can end (%0.1f us)",
                                                      lock_us, earliest_us));
            check_pairs(offset, skews[k], 1'b1);
            watch_status(100000.0, offset, "held on the carrier");
        end
    endtask

    // A board skew whose right offset may lie one beyond the search, as after a lane clock fault:
    // the search then locks on the offset at its end, one sample off, and the check moves the lock
    // to the right offset within the limit of a move of one sample, counted from the lock, with
    // STATUS[0] at 1 all the while. Which offset is right after a restart hangs on the lanes'
    // arrival, so the snapshot decides it.
    task automatic edge_lock(input real start, input int edge_offset, input int skew, input string label);
        logic [15:0] status;
        real lock_us;
        real locked_at;
        real asked;
        real last_edge;
        int  offset;
        int  beyond;
        bit  dropped;
        beyond = edge_offset + (edge_offset > 0 ? 1 : -1);
        measure_lock(start, pair_lock_limit_us, label, lock_us, offset);
        if (offset == 99) return;
        if (offset != edge_offset && offset != beyond) fail($sformatf("%s: lock on %0d, not %0d or %0d", label, offset,
                                                                   edge_offset, beyond));
        locked_at = $realtime;
        last_edge = locked_at;
        dropped = 1'b0;
        while ($realtime - locked_at < 1.5 * move_limit_us[0][0] * 1000.0) begin
            asked = $realtime;
            read_register(STATUS, status);
            if (status[0] !== 1'b1 && !dropped) begin
                fail($sformatf("%s: STATUS 0x%04x, the lock dropped", label, status));
                dropped = 1'b1;
            end
            if (int'($signed(status[4:1])) == offset) last_edge = asked;
            if (int'($signed(status[4:1])) != offset && offset == edge_offset) begin
                offset = int'($signed(status[4:1]));
                note($sformatf("%s: on offset %0d %0.1f to %0.1f us after the lock", label, offset,
                               (last_edge - locked_at) / 1000.0, ($realtime - locked_at) / 1000.0));
                if (offset != beyond) fail($sformatf("%s: the lock moved to %0d", label, offset));
                if (last_edge - locked_at > move_limit_us[0][0] * 1000.0) begin
                    fail($sformatf("%s: the lock moved to %0d later than %0.0f us after it was taken", label, offset,
                                   move_limit_us[0][0]));
                end
            end
        end
        check_pairs(offset, skew, 1'b1);
    endtask

    // The check's reach beyond the search through each reset alone in mid-traffic, without noise:
    // rst_n and COMMAND[2] end the lock and start the search again, and a datapath reset leaves
    // the lock, its offset and its check as they are, seen by a read queued right behind the reset.
    task automatic test_pair_edge();
        int  skews [2] = '{-6, 5};
        int  edges [2] = '{-4, 4};
        int  offset;
        real start;
        logic [15:0] status;
        bits_strict = 1'b0;
        foreach (skews[k]) begin
            set_skew(skews[k]);
            set_clean();
            chip_reset();
            edge_lock(pair_reset_time, edges[k], skews[k], $sformatf("skew %0d, rst_n", skews[k]));

            // datapath
            read_register(STATUS, status);
            offset = int'($signed(status[4:1]));
            allow_cut($realtime, $realtime + 18 * host_period + 4 * core_period, 1'b0);
            queue_write(SOFT_RESET, RESET_DATAPATH);
            queue_read(STATUS);
            wait_host_drained();
            read_register_answer(STATUS, status);
            if (status[0] !== 1'b1 || int'($signed(status[4:1])) != offset) begin
                fail($sformatf("skew %0d: STATUS 0x%04x right after a datapath reset, locked on %0d before", skews[k], status,
                               offset));
            end
            watch_status(30000.0, offset, $sformatf("skew %0d, after a datapath reset", skews[k]));

            // COMMAND[2]
            command_restart(start);
            read_register(STATUS, status);
            if (status[0] !== 1'b0) fail($sformatf("skew %0d: STATUS 0x%04x after COMMAND[2]", skews[k], status));
            edge_lock(start, edges[k], skews[k], $sformatf("skew %0d, COMMAND[2]", skews[k]));
        end
    endtask

    // STATE BETWEEN TESTS
    task automatic restore_pairing();
        ber_counting = 1'b0;
        ber_anchored = 1'b0;
        ber_start = 0;
        ber_sequence = 0;
        ber_bits = 0;
        ber_errors = 0;
        ber_frames = 0;
        ber_slips = 0;
        ber_length = 0;
        pair_follow = 1'b0;
        pair_follow_rising = 1'b1;
        pair_follow_snr_db = 0.0;
        pair_fade_from_db = 0.0;
    endtask
